#!/usr/bin/env python3
"""Tables and verdicts of the flat timing sessions, from their figures.txt."""

import argparse
import sys
from pathlib import Path

TILES = ["u_tile_e0", "u_tile_e1", "u_tile_e2", "u_tile_e3",
         "u_tile_w0", "u_tile_w1", "u_tile_w2", "u_tile_w3"]
NEIGHBOURS = [("center", "u_tile_e0"), ("u_tile_e0", "u_tile_e1"), ("u_tile_e1", "u_tile_e2"),
              ("u_tile_e2", "u_tile_e3"), ("center", "u_tile_w0"), ("u_tile_w0", "u_tile_w1"),
              ("u_tile_w1", "u_tile_w2"), ("u_tile_w2", "u_tile_w3")]


class Broken(Exception):
    pass


def read_figures(folder):
    path = Path(folder) / "figures.txt"
    if not path.is_file():
        raise Broken(f"{path} is missing: the session did not run")
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    if figures.get("complete") != "1":
        raise Broken(f"{path} is incomplete: the session stopped, see its log")
    return figures


def number(figures, key, folder):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        raise Broken(f"{folder}: no figure {key}")


def numbers(figures, key, folder, count):
    try:
        values = [float(word) for word in figures[key].split()]
    except (KeyError, ValueError):
        raise Broken(f"{folder}: no figure {key}")
    if len(values) != count:
        raise Broken(f"{folder}: figure {key} has {len(values)} values, not {count}")
    return values


def inputs(figures):
    lines = [f"  netlists: {figures.get('top_netlist')} with {figures.get('tile_netlist')}"]
    if figures.get("parasitics") == "spef":
        lines.append(f"  SPEF: {figures.get('top_spef')} with {figures.get('tile_spef')} for each tile")
    else:
        lines.append("  SPEF: none (no wire parasitics)")
    lines.append(f"  clocks {figures.get('clocks')}, SDC {figures.get('sdc')}")
    return lines


def timing(folders):
    failures = []
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold THS':>10}  (ps)")
    shown = set()
    for folder in folders:
        figures = read_figures(folder)
        setup_wns = number(figures, "setup_wns_ps", folder)
        setup_tns = number(figures, "setup_tns_ps", folder)
        hold_wns = number(figures, "hold_wns_ps", folder)
        hold_tns = number(figures, "hold_tns_ps", folder)
        print(f"{figures['mode']:6} {figures['corner']:6} {setup_wns:10.1f} {setup_tns:11.1f} "
              f"{hold_wns:9.1f} {hold_tns:10.1f}")
        name = f"{figures['mode']} {figures['corner']}"
        if setup_wns < 0:
            failures.append(f"{name}: setup WNS {setup_wns:.1f} ps, TNS {setup_tns:.1f} ps")
        if hold_wns < 0:
            failures.append(f"{name}: hold WNS {hold_wns:.1f} ps, THS {hold_tns:.1f} ps")
        if figures.get("parasitics") == "spef":
            unannotated = number(figures, "unannotated_drivers", folder)
            partial = number(figures, "partially_annotated_drivers", folder)
            if unannotated > 0 or partial > 0:
                failures.append(f"{name}: {unannotated:.0f} loaded drivers without parasitics and "
                                f"{partial:.0f} partly without, see {folder}/annotation.txt")
        key = tuple(inputs(figures))
        if key not in shown:
            shown.add(key)
            print("\n".join(key))
    return failures


def skew(folders, limit, neighbour_plan):
    failures = []
    for folder in folders:
        figures = read_figures(folder)
        if figures.get("mode") != "func":
            raise Broken(f"{folder}: skew is judged in func mode, this session is {figures.get('mode')}")
        if figures.get("clocks") != "propagated":
            raise Broken(f"{folder}: skew needs propagated clocks on netlists with their clock trees")
        corner = figures["corner"]
        print(f"clk arrival at register clock pins, func {corner} (ps)")
        print(f"  {'block':10} {'registers':>9} {'earliest':>9} {'mean':>7} {'latest':>7}")
        for block in ["center"] + TILES:
            count = number(figures, f"registers_{block}", folder)
            low, mean, high = numbers(figures, f"arrival_{block}_ps", folder, 3)
            print(f"  {block:10} {count:9.0f} {low:9.1f} {mean:7.1f} {high:7.1f}")
        low, mean, high = numbers(figures, "arrival_all_ps", folder, 3)
        spread = number(figures, "skew_ps", folder)
        print(f"  {'all':10} {'':9} {low:9.1f} {mean:7.1f} {high:7.1f}")
        print(f"  skew across the hierarchy {spread:.1f} ps (limit {limit:.0f})")
        print(f"  neighbours: {'pair':22} {'mean offset':>11} {'spread':>7}")
        for near, far in NEIGHBOURS:
            offset, both = numbers(figures, f"neighbour_{near}_{far}_ps", folder, 2)
            note = f"  over {neighbour_plan:.0f}" if abs(offset) > neighbour_plan else ""
            print(f"              {near + ' to ' + far:22} {offset:11.1f} {both:7.1f}{note}")
        gates = number(figures, "clock_gate_pins", folder)
        srams = number(figures, "sram_clock_pins", folder)
        others = number(figures, "pins_without_clk", folder)
        print(f"  {srams:.0f} SRAM clock pins among the center's; left out: {gates:.0f} clock gates, "
              f"{others:.0f} pins without clk (on apb_pclk, or gated off by a constant)")
        print("\n".join(inputs(figures)))
        if spread > limit:
            failures.append(f"func {corner}: skew {spread:.1f} ps over {limit:.0f} ps")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["timing", "skew"])
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--limit", type=float, default=100.0)
    parser.add_argument("--neighbour", type=float, default=30.0)
    arguments = parser.parse_args()
    try:
        if arguments.check == "timing":
            failures = timing(arguments.folders)
        else:
            failures = skew(arguments.folders, arguments.limit, arguments.neighbour)
    except Broken as problem:
        print(f"FAIL flat {arguments.check}: {problem}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS flat {arguments.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
