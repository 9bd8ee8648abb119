#!/usr/bin/env python3
"""Idle power against full load, of one level or of the whole block, from sign-off power runs."""
import argparse
import json
import sys

LIMIT = 0.15


def standard_cell_power(path):
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if power is None or power.get("status") != "pass":
        status = "missing" if power is None else power.get("status")
        raise ValueError(f"{path}: power check is {status}")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        raise ValueError(f"{path}: no power_mw figure")
    return figures["power_mw"] - figures.get("macro_power_mw", 0.0), report.get("name", "?")


def judge(name, idle, full, detail):
    if full <= 0:
        print(f"FAIL idle power {name}: full-load power is {full:.3f} mW")
        return 1
    ratio = idle / full
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"{verdict} idle power {name}: {idle:.3f} mW idle against {full:.3f} mW at full load, "
          f"{100 * ratio:.1f}% (limit {100 * LIMIT:.0f}%), {detail}")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("workload", help="report.json of the run with the workload's activity")
    parser.add_argument("idle", help="report.json of the run with the idle run's activity")
    parser.add_argument("--block", nargs=2, metavar=("TILE_WORKLOAD", "TILE_IDLE"),
                        help="judge the whole block instead: the top's own cells and the tiles of these two runs")
    parser.add_argument("--tiles", type=int, default=0, help="tiles in the block")
    args = parser.parse_args()

    try:
        full, name = standard_cell_power(args.workload)
        idle, _ = standard_cell_power(args.idle)
        if args.block:
            tile_full, _ = standard_cell_power(args.block[0])
            tile_idle, _ = standard_cell_power(args.block[1])
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL idle power: {error}")
        return 1

    if not args.block:
        return judge(name, idle, full, "standard cells only")

    # Tiles count with their own runs here, in place of the full-load power
    # that the top's macro figure gives every copy.
    if args.tiles < 1:
        print(f"FAIL idle power of the block: {args.tiles} tiles")
        return 1
    detail = (f"top's own cells {idle:.3f} of {full:.3f} mW and {args.tiles} tiles "
              f"{args.tiles * tile_idle:.3f} of {args.tiles * tile_full:.3f} mW, SRAMs left out")
    return judge("of the block", idle + args.tiles * tile_idle, full + args.tiles * tile_full, detail)


if __name__ == "__main__":
    sys.exit(main())
