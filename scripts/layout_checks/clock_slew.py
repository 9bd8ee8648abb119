#!/usr/bin/env python3
"""Clock-pin slew of one level in modes func and shift at the slow and fast corners."""

import argparse
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def fail(level, reason):
    print(f"FAIL {level} clock-pin slew: {reason}")
    sys.exit(1)


def sdc_limit(level, path):
    """The tightest set_max_transition of the SDC that can reach a clock pin, or None.

    Each one is taken to hold every clock pin, which is never looser than the SDC. A value that
    is not a plain number (a Tcl variable) cannot be read here, and the check then fails.
    """
    limits = []
    with open(path) as sdc:
        for line in sdc:
            line = line.split("#", 1)[0].strip()
            if not re.match(r"set_max_transition\b", line):
                continue
            words = line.split()[1:]
            if "-data_path" in words and "-clock_path" not in words:
                continue
            values = [word for word in words if not word.startswith("-")]
            try:
                limits.append(float(values[0]))
            except (IndexError, ValueError):
                fail(level, f"cannot read the limit of '{line}' in {path}")
    return min(limits) if limits else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--source", default="")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    if not os.path.exists(args.sdc):
        fail(args.level, f"constraints {args.sdc} missing")
    limit_sdc = sdc_limit(args.level, args.sdc)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
    os.makedirs(args.out, exist_ok=True)

    # One session a mode, since each reads the SDC with its own SIGNOFF_MODE
    worst = {}
    over = []
    free = {}
    pins = {}
    database = parasitics = None
    for mode in MODES:
        result = os.path.join(args.out, f"clock_slew_{mode}.txt")
        log = os.path.join(args.out, f"clock_slew_{mode}.log")
        if os.path.exists(result):
            os.remove(result)
        env = dict(os.environ, LEVEL=args.level, MODE=mode, DB=args.db, SOURCE=args.source,
                   SDC=args.sdc, SETTINGS=args.settings, RESULT=result)
        with open(log, "w") as out:
            run = subprocess.run([args.openroad, "-exit", "-no_init", "-no_splash", "-threads", "1",
                                  script], env=env, stdout=out, stderr=subprocess.STDOUT)
        if run.returncode != 0 or not os.path.exists(result):
            with open(log) as out:
                last = [line.strip() for line in out if line.strip()][-1:]
            fail(args.level, f"the {mode} session stopped ({' '.join(last)}), log {log}")
        checked = {corner: 0 for corner in CORNERS}
        unlimited = {}
        with open(result) as text:
            for line in text:
                key, _, value = line.strip().partition(" ")
                if key == "database":
                    database = value
                elif key == "parasitics":
                    parasitics = value
                elif key == "pins":
                    pins[mode] = int(value)
                elif key == "unlimited":
                    corner, pin, slew = value.split()
                    unlimited.setdefault(corner, set()).add(pin)
                    free[pin] = max(free.get(pin, 0.0), float(slew))
                    if limit_sdc is not None and float(slew) > limit_sdc:
                        over.append((mode, corner, pin))
                elif key == "pin":
                    corner, pin, slew, limit = value.split()
                    slew = float(slew)
                    limit = float(limit) if limit_sdc is None else min(float(limit), limit_sdc)
                    checked[corner] += 1
                    if slew > limit:
                        over.append((mode, corner, pin))
                    key = (mode, corner)
                    if key not in worst or limit - slew < worst[key][2] - worst[key][1]:
                        worst[key] = (pin, slew, limit)
        # A corner with no pin checked proves nothing
        for corner in CORNERS:
            if checked[corner] == 0:
                fail(args.level, f"no clock pin has a slew limit at {corner} {mode}, on {database}")
            if checked[corner] + len(unlimited.get(corner, ())) != pins[mode]:
                fail(args.level, f"{checked[corner]} of {pins[mode]} clock pins read at {corner} {mode}, "
                     f"log {log}")

    if limit_sdc is None:
        basis = (f"{args.sdc} sets no clock-pin slew limit (no set_max_transition), "
                 "so the pins are held to Liberty max_transition only")
    else:
        basis = f"{args.sdc} limits slew to {limit_sdc:g} ps, taken at every clock pin with Liberty's"
    (mode, corner), (pin, slew, limit) = min(worst.items(),
                                             key=lambda item: item[1][2] - item[1][1])
    # Pins with no limit on the pin in Liberty (the tile's view, the SRAM's clocks) are held to
    # the SDC's limit when there is one, and otherwise only named with their worst slew.
    if free:
        free_pin, free_slew = max(free.items(), key=lambda item: item[1])
        judged = "held to the SDC's only" if limit_sdc is not None else "not judged"
        basis += (f"; {len(free)} pins have no Liberty limit and are {judged} "
                  f"(worst {free_slew:.1f} ps on {free_pin})")
    figures = (f"{max(pins.values())} clock pins, worst {slew:.1f} ps against {limit:.1f} ps "
               f"at {corner} {mode} on {pin}, {len(over)} over (a pin counts once a mode and corner), "
               f"{' and '.join(CORNERS)} in {' and '.join(MODES)}, {parasitics}")
    verdict = "pass" if not over else "FAIL"
    print(f"{verdict} {args.level} clock-pin slew: {basis}: {figures}, on {database}")
    sys.exit(0 if not over else 1)


if __name__ == "__main__":
    main()
