#!/usr/bin/env python3
"""Idle power against full load, from two sign-off power runs of one level."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("workload", help="report.json of the run with the workload's activity")
    parser.add_argument("idle", help="report.json of the run with the idle run's activity")
    args = parser.parse_args()

    try:
        full, name = standard_cell_power(args.workload)
        idle, _ = standard_cell_power(args.idle)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL idle power: {error}")
        return 1
    if full <= 0:
        print(f"FAIL idle power {name}: full-load standard-cell power is {full:.3f} mW")
        return 1

    ratio = idle / full
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print(f"{verdict} idle power {name}: {idle:.3f} mW idle against {full:.3f} mW at full load, "
          f"{100 * ratio:.1f}% (limit {100 * LIMIT:.0f}%), standard cells only")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
