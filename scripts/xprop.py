#!/usr/bin/env python3
"""Four-state reset check of both levels' RTL in Icarus Verilog."""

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

LEVELS = {
    "top": ("design.json", "sdfec_top", "tb/xprop/xprop_top_tb.sv", "xprop_top_tb"),
    "tile": ("designs/sdfec_tile.json", "sdfec_tile", "tb/xprop/xprop_tile_tb.sv", "xprop_tile_tb"),
}

# The RTL's cell and macro instances stay black boxes in Yosys, and Icarus takes
# the kit's clock gate model and the SRAM's behavioural model for them.
STUBS = """(* blackbox *)
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out,
  input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
"""


def run(command, log, cwd=ROOT, timeout=900):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
    return result.returncode


def apply_fault(fault, rtl_dir):
    target = None
    with open(fault) as handle:
        for line in handle:
            match = re.match(r"#\s*file:\s*(\S+)", line)
            if match:
                target = match.group(1)
    if target is None:
        sys.exit(f"xprop: {fault} names no target file (# file: ...)")
    copy = os.path.join(rtl_dir, target)
    if not os.path.exists(copy):
        sys.exit(f"xprop: {target} is not a source of this level")
    before = open(copy).read()
    subprocess.run(["sed", "-i", "-f", fault, copy], check=True)
    if open(copy).read() == before:
        sys.exit(f"xprop: {fault} changed nothing in {target}")
    print(f"xprop: fault {os.path.basename(fault)} applied to a copy of {target}")


def check_level(level, out, fault):
    design_file, top, bench, bench_top = LEVELS[level]
    work = os.path.join(out, level)
    shutil.rmtree(work, ignore_errors=True)
    rtl_dir = os.path.join(work, "rtl")
    os.makedirs(rtl_dir)

    # sources, copied so that a fault touches only the copy
    with open(os.path.join(ROOT, design_file)) as handle:
        files = json.load(handle)["files"]
    copies = []
    for name in files:
        copy = os.path.join(rtl_dir, name)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copy(os.path.join(ROOT, name), copy)
        copies.append(copy)
    if fault:
        apply_fault(fault, rtl_dir)

    # Icarus 13 cannot read the RTL as written (packed array parameters, and
    # variable indices into multi-dimensional packed arrays), so Yosys elaborates
    # it into plain Verilog first. Processes become multiplexers, which merge both
    # arms on an unknown condition where the RTL would take the else arm.
    with open(os.path.join(work, "stubs.v"), "w") as handle:
        handle.write(STUBS)
    with open(os.path.join(work, "timescale.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
    elaborated = os.path.join(work, f"{top}_rtl.v")
    script = (f"read_verilog -lib {work}/stubs.v; "
              f"read_slang --ignore-assertions --top {top} {' '.join(copies)}; "
              f"hierarchy -top {top}; proc; opt_clean; write_verilog -noattr {elaborated}")
    if run(["yosys", "-q", "-p", script], os.path.join(work, "yosys.log")) != 0:
        print(f"xprop {top}: Yosys failed, log in {work}/yosys.log")
        return None

    image = os.path.join(work, "bench.vvp")
    sources = [os.path.join(work, "timescale.v"), elaborated, os.path.join(ROOT, bench),
               os.path.join(ROOT, "tb/models/fakeregfile_128x64.sv"), CELL_MODELS]
    if run(["iverilog", "-g2012", "-o", image, "-s", bench_top] + sources,
           os.path.join(work, "iverilog.log")) != 0:
        print(f"xprop {top}: iverilog failed, log in {work}/iverilog.log")
        return None

    log = os.path.join(work, "bench.log")
    try:
        run(["vvp", "-n", image, f"+cases={ROOT}/tests/cases"], log)
    except subprocess.TimeoutExpired:
        print(f"xprop {top}: simulation timed out, log in {log}")
        return None
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("unknown ") or line.startswith("ERROR"):
            print(f"  {top}: {line}")
    summary = re.search(r"^XPROP \S+: (.*)$", text, re.M)
    verdict = re.search(r"^XPROP (PASS|FAIL)$", text, re.M)
    if not summary or not verdict:
        print(f"xprop {top}: no verdict in {log}")
        return None
    return verdict.group(1) == "PASS", summary.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", default="top,tile")
    parser.add_argument("--fault", help="sed script whose '# file:' line names the RTL file it edits")
    args = parser.parse_args()
    fault = os.path.abspath(args.fault) if args.fault else None

    results = []
    for level in args.levels.split(","):
        outcome = check_level(level, os.path.abspath(args.out), fault)
        results.append((LEVELS[level][1], outcome))

    passed = all(outcome is not None and outcome[0] for _, outcome in results)
    parts = [f"{top} {outcome[1] if outcome else 'did not run'}" for top, outcome in results]
    print(f"xprop: {'; '.join(parts)}: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
