#!/usr/bin/env python3
"""Scan shift simulation of the tile and top netlists against chain lengths counted from them."""

import argparse
import glob
import os
import re
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
FLAVORS = ("R", "L", "SL")
TILE_CHAINS = 8
TOP_CHAINS = 21
MARGIN = 100

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
SPARE_FLOP = re.compile(r"^spare_g\d+_flop\d+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Failure(Exception):
    pass


# Netlist reading
# OpenROAD writes one statement per instance, with escaped names ending in a space
# and bus pins of macros as concatenations from the top bit down.

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+|[^,{}\s]+", expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    match = re.fullmatch(r"(\d+)'[bB]([01xXzZ]+)", expression)
    if match:
        return [f"1'b{value}" for value in match.group(2)]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.loads = {}
        self.aliases = []
        self.by_name = {}

    def load_map(self):
        for name, cell, pins in self.instances:
            self.by_name[name] = (cell, pins)
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    pin_name = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    self.loads.setdefault(net, []).append((name, cell, pin_name))
        for left, right in self.aliases:
            self.loads.setdefault(right, []).append((None, "assign", left))


def read_netlist(path):
    if not os.path.exists(path):
        raise Failure(f"netlist {path} is missing")
    text = strip_comments(open(path).read())
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        header, _, rest = body.partition(";")
        module = Module(header.split("(")[0].strip())
        for statement in rest.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            match = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if match:
                for name in match.group(5).split(","):
                    name = name.strip()
                    if match.group(2):
                        module.widths[name] = (int(match.group(3)), int(match.group(4)))
                    if match.group(1) != "wire":
                        module.ports[name] = match.group(1)
                continue
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement)
            if match:
                lefts = split_bits(match.group(1), module.widths)
                rights = split_bits(match.group(2), module.widths)
                module.aliases.extend(zip(lefts, rights))
                continue
            match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$", statement)
            if not match:
                raise Failure(f"{path}: cannot read '{statement[:80]}'")
            cell, name, connections = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.([\w$]+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
                if net.strip():
                    pins[pin] = [bit.strip() for bit in split_bits(net, module.widths)]
            module.instances.append((name, cell, pins))
        module.load_map()
        modules[module.name] = module
    return modules


# Chain counting
# A stage ends on a scan flop's SI, a tile's scan input or the chain's output port,
# reached from the previous stage through buffers and inverters only.

def port_bit(name, bit):
    return f"{name}[{bit}]"


def next_stages(module, net, arcs, terminals):
    found = []
    seen = set()
    pending = [(net, 0, 0)]
    while pending:
        current, inversions, depth = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in terminals:
            found.append(("port", current, inversions))
        for inst, cell, pin in module.loads.get(current, []):
            if cell == "assign":
                pending.append((pin, inversions, depth + 1))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((output_net(module, inst, "Y"), inversions, depth + 1))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((output_net(module, inst, "Y"), inversions + 1, depth + 1))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", inst, inversions))
            elif cell in arcs and pin in arcs[cell]:
                found.append(("arc", (inst, cell, pin), inversions))
    return found


def output_net(module, inst, pin):
    nets = module.by_name[inst][1].get(pin)
    return nets[0] if nets else None


def instance_pin_net(module, inst, pin):
    base, _, bit = pin.partition("[")
    nets = module.by_name[inst][1].get(base)
    if not nets:
        return None
    if not bit:
        return nets[0]
    return list(reversed(nets))[int(bit.rstrip("]"))]


def trace_chain(module, start, end, arcs, terminals, members=None):
    """Flops and inversions from port bit start to port bit end."""
    flops = 0
    inversions = 0
    net = start
    visited = set()
    while True:
        stages = next_stages(module, net, arcs, terminals)
        if len(stages) != 1:
            names = ", ".join(str(stage[1]) for stage in stages) or "nothing"
            raise Failure(f"{module.name}: chain {start} reaches {names} after {flops} flops")
        kind, target, path_inversions = stages[0]
        inversions += path_inversions
        if kind == "port":
            if target != end:
                raise Failure(f"{module.name}: chain {start} ends on {target}, not {end}")
            return flops, inversions % 2
        if kind == "flop":
            if target in visited:
                raise Failure(f"{module.name}: chain {start} loops at {target}")
            visited.add(target)
            if members is not None:
                if target in members:
                    raise Failure(f"{module.name}: flop {target} sits on two chains")
                members.add(target)
            flops += 1
            inversions += 1
            net = output_net(module, target, "QN")
        else:
            inst, cell, pin = target
            out_pin, arc_flops, arc_inversions = arcs[cell][pin]
            flops += arc_flops
            inversions += arc_inversions
            net = instance_pin_net(module, inst, out_pin)
        if net is None:
            raise Failure(f"{module.name}: chain {start} stops at an open output after {flops} flops")


# Scan enable
# Every scan flop and clock gate must see the scan enable port through buffers (or
# an even count of inverters), and at the top every tile's inner_scan_en too, where
# a tile's outer_scan_en counts as a copy of its inner_scan_en.

# A spare flop whose output drives nothing is left out of the chains and of the
# enable check. Once a metal change puts it to use, it must be on a chain.
def unused_spares(module):
    unused = set()
    for name, cell, pins in module.instances:
        if not SCAN_FLOP.match(cell) or not SPARE_FLOP.match(name):
            continue
        outputs = pins.get("QN", []) + pins.get("Q", [])
        if all(inst == name for net in outputs for inst, _, _ in module.loads.get(net, [])):
            unused.add(name)
    return unused


def check_scan_enable(module, port, tile_ports=None):
    sources = {}
    for name, cell, pins in module.instances:
        if (BUFFER.match(cell) or INVERTER.match(cell)) and pins.get("A") and pins.get("Y"):
            sources[pins["Y"][0]] = (pins["A"][0], 1 if INVERTER.match(cell) else 0)
        elif cell == "sdfec_tile" and pins.get("outer_scan_en") and pins.get("inner_scan_en"):
            sources[pins["outer_scan_en"][0]] = (pins["inner_scan_en"][0], 0)
    for left, right in module.aliases:
        sources[left] = (right, 0)

    def reaches(net):
        inversions = 0
        for _ in range(len(sources) + 1):
            if net == port:
                return inversions % 2 == 0
            if net not in sources:
                return False
            net, inverted = sources[net]
            inversions += inverted
        return False

    checked = 0
    spares = unused_spares(module)
    for name, cell, pins in module.instances:
        if name in spares:
            continue
        pin = "SE" if SCAN_FLOP.match(cell) or cell.startswith("ICG") else None
        if cell == "sdfec_tile":
            pin = "inner_scan_en"
        if pin is None:
            continue
        nets = pins.get(pin)
        if not nets or not reaches(nets[0]):
            raise Failure(f"{module.name}: {pin} of {name} ({cell}) does not follow {port}")
        checked += 1
    for output in tile_ports or []:
        if not reaches(output):
            raise Failure(f"{module.name}: {output} does not follow {port}")
    return checked


def check_members(module, members):
    flops = {name for name, cell, _ in module.instances if SCAN_FLOP.match(cell)}
    left = sorted(flops - members - unused_spares(module))
    if left:
        raise Failure(f"{module.name}: {len(left)} scan flops on no chain, {left[0]} first")
    return len(flops)


def tile_paths(module):
    """Chains inner_scan_in to outer_scan_out, and return paths outer_scan_in to inner_scan_out."""
    terminals = {port_bit(name, bit) for name in ("outer_scan_out", "inner_scan_out")
                 for bit in range(TILE_CHAINS)}
    paths = {}
    members = set()
    for chain in range(TILE_CHAINS):
        paths[("chain", chain)] = trace_chain(module, port_bit("inner_scan_in", chain),
                                              port_bit("outer_scan_out", chain), {}, terminals,
                                              members)
        paths[("return", chain)] = trace_chain(module, port_bit("outer_scan_in", chain),
                                               port_bit("inner_scan_out", chain), {}, terminals,
                                               members)
    check_members(module, members)
    return paths, check_scan_enable(module, "inner_scan_en", ["outer_scan_en"])


def top_paths(module, tile):
    arcs = {"sdfec_tile": {}}
    for chain in range(TILE_CHAINS):
        flops, inversions = tile[("chain", chain)]
        arcs["sdfec_tile"][f"inner_scan_in[{chain}]"] = (f"outer_scan_out[{chain}]", flops, inversions)
        flops, inversions = tile[("return", chain)]
        arcs["sdfec_tile"][f"outer_scan_in[{chain}]"] = (f"inner_scan_out[{chain}]", flops, inversions)
    terminals = {port_bit("scan_out", bit) for bit in range(TOP_CHAINS)}
    members = set()
    paths = {chain: trace_chain(module, port_bit("scan_in", chain), port_bit("scan_out", chain),
                                arcs, terminals, members)
             for chain in range(TOP_CHAINS)}
    check_members(module, members)
    return paths, check_scan_enable(module, "scan_en")


# Cell models
# The kit ships RVT models only, so every module is repeated for the LVT and SLVT
# names. Flops get 20 ps from clock to output: with zero delay, a flop behind a
# clock gate or a clock buffer would take its neighbour's new value on the same edge.

def write_cells(path, netlists):
    sources = sorted(glob.glob(os.path.join(CELL_DIR, "asap7sc7p5t_*.v")))
    if not sources:
        raise Failure(f"no cell models under {CELL_DIR}")
    text = "".join(open(source).read() + "\n" for source in sources)
    text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.02) (\1, \2);", text)
    with open(path, "w") as handle:
        for flavor in FLAVORS:
            handle.write(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ")
                         .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}("))
        defined = set(re.findall(r"^module (\w+)", text, flags=re.M))
        defined = {name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}")
                   for name in defined for flavor in FLAVORS}
        missing = set()
        for modules in netlists:
            for module in modules.values():
                for _, cell, _ in module.instances:
                    if cell not in defined and cell not in modules and cell != "sdfec_tile" \
                       and cell != "fakeregfile_128x64":
                        missing.add(cell)
        for cell in sorted(missing):
            if not PHYSICAL.match(cell):
                raise Failure(f"no model for cell {cell}")
            handle.write(f"module {cell};\nendmodule\n")


# Simulation

def simulate(name, bench, top, sources, cycles, out):
    image = os.path.join(out, f"{name}.vvp")
    trace = os.path.join(out, f"{name}_trace.txt")
    log = os.path.join(out, f"{name}_iverilog.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", top, f"-DSCAN_CYCLES={cycles}",
               f"-DSCAN_ACTIVE={MARGIN}",
               f'-DSCAN_TRACE="{trace}"', os.path.join(ROOT, bench)] + sources
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            raise Failure(f"iverilog failed on the {name} netlist, log in {log}")
    if os.path.exists(trace):
        os.remove(trace)
    log = os.path.join(out, f"{name}_sim.log")
    with open(log, "w") as handle:
        result = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=1800)
    if result.returncode != 0 or not os.path.exists(trace):
        raise Failure(f"the {name} simulation failed, log in {log}")
    return read_trace(trace, cycles)


def read_trace(path, cycles):
    """Rows of the trace as arrays of input and output bits, LSB first, -1 for unknown."""
    columns = []
    for line in open(path):
        fields = line.split()
        if fields:
            columns.append(fields)
    if len(columns) != cycles:
        raise Failure(f"{path} holds {len(columns)} cycles, {cycles} expected")
    groups = []
    for group in range(len(columns[0])):
        rows = [[{"0": 0, "1": 1}.get(char, -1) for char in reversed(fields[group])]
                for fields in columns]
        groups.append(np.array(rows, dtype=np.int8).T)
    return groups


def measure(stimulus, response):
    """Smallest delay and inversion that explain every known output bit, or None."""
    cycles = len(stimulus)
    for delay in range(cycles - MARGIN // 2):
        later = response[delay:]
        earlier = stimulus[:cycles - delay]
        known = later >= 0
        if not known.all():
            continue
        for inversion in (0, 1):
            if np.array_equal(later, earlier ^ inversion):
                return delay, inversion
    return None


def compare(label, counted, stimulus, response, rows):
    measured = measure(stimulus, response)
    flops, inversions = counted
    ok = measured == (flops, inversions)
    shown = f"{measured[0]} cycles, {'inverted' if measured[1] else 'true'}" if measured \
        else "no consistent delay"
    rows.append((label, flops, "inverted" if inversions else "true", shown, "ok" if ok else "MISS"))
    return ok


def report(rows, path):
    with open(path, "w") as handle:
        handle.write(f"{'path':<28} {'counted':>8} {'polarity':>9}  simulated\n")
        for label, flops, polarity, shown, verdict in rows:
            handle.write(f"{label:<28} {flops:>8} {polarity:>9}  {shown}  {verdict}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", default="tile,top")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    levels = args.levels.split(",")

    try:
        tile_modules = read_netlist(args.tile_netlist)
        if "sdfec_tile" not in tile_modules:
            raise Failure(f"{args.tile_netlist} has no module sdfec_tile")
        tile, tile_enables = tile_paths(tile_modules["sdfec_tile"])
        netlists = [tile_modules]
        top = None
        if "top" in levels:
            top_modules = read_netlist(args.top_netlist)
            if "sdfec_top" not in top_modules:
                raise Failure(f"{args.top_netlist} has no module sdfec_top")
            top, top_enables = top_paths(top_modules["sdfec_top"], tile)
            netlists.append(top_modules)
        cells = os.path.join(out, "cells.v")
        write_cells(cells, netlists)

        rows = []
        passed = True
        summary = []
        tile_sources = [os.path.abspath(args.tile_netlist), cells]
        if "tile" in levels:
            longest = max(flops for flops, _ in tile.values())
            cycles = longest + MARGIN
            ins, outer_ins, outs, inner_outs = simulate(
                "tile", "tb/scan/scan_tile_tb.sv", "scan_tile_tb", tile_sources, cycles, out)
            for chain in range(TILE_CHAINS):
                passed &= compare(f"tile chain {chain}", tile[("chain", chain)],
                                  ins[chain], outs[chain], rows)
                passed &= compare(f"tile return {chain}", tile[("return", chain)],
                                  outer_ins[chain], inner_outs[chain], rows)
            summary.append(f"tile {TILE_CHAINS} chains of {min(f for f, _ in tile.values() if f)}"
                           f" to {longest} flops, {tile_enables} scan enable pins")
        if top is not None:
            longest = max(flops for flops, _ in top.values())
            cycles = longest + MARGIN
            ins, outs = simulate(
                "top", "tb/scan/scan_top_tb.sv", "scan_top_tb",
                [os.path.abspath(args.top_netlist), os.path.join(ROOT, "tb/models/fakeregfile_128x64.sv")]
                + tile_sources, cycles, out)
            for chain in range(TOP_CHAINS):
                passed &= compare(f"top chain {chain}", top[chain], ins[chain], outs[chain], rows)
            summary.append(f"top {TOP_CHAINS} chains of {min(f for f, _ in top.values())}"
                           f" to {longest} flops, {top_enables} scan enable pins")
        if not rows:
            raise Failure(f"no level simulated (levels '{args.levels}')")
        report(rows, os.path.join(out, "chains.txt"))
        for row in rows:
            if row[4] != "ok":
                print(f"scan-shift: {row[0]} counted {row[1]} flops ({row[2]}), simulated {row[3]}")
    except (Failure, subprocess.TimeoutExpired) as error:
        print(f"scan-shift: {error}")
        print("scan-shift: FAIL")
        sys.exit(1)

    misses = sum(1 for row in rows if row[4] != "ok")
    print(f"scan-shift: {', '.join(summary)}; {len(rows) - misses} of {len(rows)} paths shift "
          f"exactly their counted length and polarity: {'PASS' if passed else 'FAIL'}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
