#!/usr/bin/env python3
"""Window loop of sdfec_top from simulation, with Verilator."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
BENCH = "tb/window_loop/window_loop_tb.sv"


def apply_fault(fault, rtl_dir):
    target = None
    for line in open(fault):
        match = re.match(r"#\s*file:\s*(\S+)", line)
        if match:
            target = match.group(1)
    copy = os.path.join(rtl_dir, target or "")
    if target is None or not os.path.isfile(copy):
        sys.exit(f"window-loop: {fault} names no source file of the top (# file: ...)")
    before = open(copy).read()
    subprocess.run(["sed", "-i", "-f", fault, copy], check=True)
    if open(copy).read() == before:
        sys.exit(f"window-loop: {fault} changed nothing in {target}")
    print(f"window-loop: fault {os.path.basename(fault)} applied to a copy of {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", help="sed script whose '# file:' line names the RTL file it edits")
    parser.add_argument("--plusargs", default="", help="extra plusargs of the monitor")
    parser.add_argument("--jobs", default="2")
    args = parser.parse_args()
    out = os.path.abspath(args.out)

    # sources, copied so that a fault touches only the copy
    rtl_dir = os.path.join(out, "rtl")
    shutil.rmtree(rtl_dir, ignore_errors=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    copies = []
    for name in files:
        copy = os.path.join(rtl_dir, name)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), copy)
        copies.append(copy)
    if args.fault:
        apply_fault(os.path.abspath(args.fault), rtl_dir)

    build_log = os.path.join(out, "verilator.log")
    command = ["verilator", "--binary", "--timing", "-j", args.jobs, "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
               "--top-module", "window_loop_tb", "--Mdir", os.path.join(out, "obj"),
               "-o", "window_loop"] + copies + [
               os.path.join(ROOT, "tb/models/fakeregfile_128x64.sv"), os.path.join(ROOT, BENCH),
               CELL_MODELS]
    with open(build_log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            print(f"window-loop: Verilator failed, log in {build_log}")
            print("window-loop: FAIL")
            sys.exit(1)

    log = os.path.join(out, "bench.log")
    command = [os.path.join(out, "obj", "window_loop"), f"+cases={ROOT}/tests/cases"] + args.plusargs.split()
    try:
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    except subprocess.TimeoutExpired:
        print(f"window-loop: simulation timed out, log in {log}")
        print("window-loop: FAIL")
        sys.exit(1)

    text = open(log).read()
    for line in text.splitlines():
        if line.startswith(("ERROR", "u_tile_", "monitor:")):
            print(f"  {line}")
    summary = re.search(r"^WINDOW LOOP (\d+ decodes.*)$", text, re.M)
    verdict = re.search(r"^WINDOW LOOP (PASS|FAIL)$", text, re.M)
    if not summary or not verdict:
        print(f"window-loop: no verdict in {log}")
        print("window-loop: FAIL")
        sys.exit(1)
    print(f"window-loop: {summary.group(1)}: {verdict.group(1)}")
    sys.exit(0 if verdict.group(1) == "PASS" else 1)


if __name__ == "__main__":
    main()
