"""Reads the hand-off views back and fails on any mismatch between them."""

import argparse
import csv
import os
import re
import sys
import tomllib

import klayout.db

from lef import read_macro

LEVELS = ["sdfec_tile", "sdfec_top"]
TILE_INSTANCES = 8
EMPTY_ALLOWED = "fakeregfile_"


class Findings:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, ok, text):
        (self.passes if ok else self.failures).append(text)
        return ok


def listed(names, limit=5):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def compare(findings, what, left_name, left, right_name, right):
    only_left = set(left) - set(right)
    only_right = set(right) - set(left)
    if only_left:
        findings.check(False, f"{what}: {len(only_left)} in {left_name} but not in {right_name} ({listed(only_left)})")
    if only_right:
        findings.check(False, f"{what}: {len(only_right)} in {right_name} but not in {left_name} ({listed(only_right)})")
    if not only_left and not only_right:
        findings.check(True, f"{what}: the {len(left)} of {left_name} and {right_name} agree")


def read_pin_map(path):
    with open(path) as file:
        return list(csv.DictReader(line for line in file if not line.startswith("#")))


def liberty_pins(path):
    pins = set()
    name = voltage = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pins.add(match.group(1))
                continue
            match = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*nom_voltage\s*:\s*([\d.]+)", line)
            if match:
                voltage = float(match.group(1))
    return name, voltage, pins


def netlist_ports(path, module):
    ports = set()
    inside = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = words[1].split("(")[0] == module
                continue
            if inside and words[0] == "endmodule":
                break
            if inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;", line)
                if match:
                    name = match.group(4)
                    if match.group(2) is None:
                        ports.add(name)
                    else:
                        high, low = int(match.group(2)), int(match.group(3))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports.add(f"{name}[{bit}]")
    return ports


def gds_cells(path, level):
    """Top cell names, how often the tile is placed in the level's top cell, its extent and the empty cells."""
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    placed = 0
    if level in tops and layout.has_cell("sdfec_tile") and level != "sdfec_tile":
        tile = layout.cell("sdfec_tile").cell_index()
        for instance in layout.cell(level).each_inst():
            if instance.cell_index == tile:
                placed += instance.size()
    box = layout.cell(level).dbbox() if level in tops else None
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    return tops, placed, box, empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--pin-map", help="the tile pin map, if not the one in --dir")
    parser.add_argument("--doc-pin-map", help="the committed copy of the pin map")
    parser.add_argument("--lib-SS", dest="lib_SS", help="the tile's SS Liberty, if not the one in --dir")
    parser.add_argument("--lib-FF", dest="lib_FF", help="the tile's FF Liberty, if not the one in --dir")
    parser.add_argument("--gds", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's GDS, if not the one in --dir")
    parser.add_argument("--summary", help="where to write the outline and pin counts")
    args = parser.parse_args()

    findings = Findings()
    view = lambda level, suffix: os.path.join(args.dir, level, level + suffix)
    gds_paths = {level: view(level, ".gds") for level in LEVELS}
    gds_paths.update(dict(entry.split("=", 1) for entry in args.gds))
    lib_paths = {"SS": args.lib_SS or view("sdfec_tile", "_SS.lib"), "FF": args.lib_FF or view("sdfec_tile", "_FF.lib")}
    pin_map_path = args.pin_map or view("sdfec_tile", "_pins.csv")

    # Every view must be there before anything is compared.
    needed = list(gds_paths.values()) + list(lib_paths.values()) + [pin_map_path]
    for level in LEVELS:
        needed += [view(level, suffix) for suffix in (".lef", ".v", ".spef")]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL handoff: {path} is missing")
        sys.exit(1)

    macros = {level: read_macro(view(level, ".lef"), level) for level in LEVELS}
    tile_pins = macros["sdfec_tile"]["pins"]
    summary = []

    # Pin map against the tile's LEF
    rows = read_pin_map(pin_map_path)
    compare(findings, "tile pins", "the LEF", tile_pins, "the pin map", {row["pin"] for row in rows})
    placed_wrong = []
    for row in rows:
        pin = tile_pins.get(row["pin"])
        if pin is None:
            continue
        centres = {(layer, round((x0 + x1) / 2, 3), round((y0 + y1) / 2, 3)) for layer, x0, y0, x1, y1 in pin.shapes}
        if (row["layer"], float(row["x"]), float(row["y"])) not in centres:
            placed_wrong.append(row["pin"])
    findings.check(not placed_wrong, f"pin map places {len(placed_wrong)} pins elsewhere than the LEF"
                   + (f" ({listed(placed_wrong)})" if placed_wrong else ""))
    if args.doc_pin_map:
        same = os.path.isfile(args.doc_pin_map) and open(args.doc_pin_map).read() == open(pin_map_path).read()
        findings.check(same, f"{args.doc_pin_map} {'matches' if same else 'differs from'} the generated pin map"
                       + ("" if same else " (make handoff-doc copies it)"))

    # Liberty of both corners against the LEF
    corners = {}
    for corner, path in lib_paths.items():
        name, voltage, pins = liberty_pins(path)
        corners[corner] = (name, voltage)
        compare(findings, f"tile pins at {corner}", "the LEF", tile_pins, "the Liberty", pins)
    (slow_name, slow_voltage), (fast_name, fast_voltage) = corners["SS"], corners["FF"]
    findings.check(slow_name == "sdfec_tile_slow" and fast_name == "sdfec_tile_fast"
                   and None not in (slow_voltage, fast_voltage) and slow_voltage < fast_voltage,
                   f"Liberty corners: SS is {slow_name} at {slow_voltage} V, FF is {fast_name} at {fast_voltage} V")

    # Netlists, SPEF and GDS of each level
    for level in LEVELS:
        macro = macros[level]
        signals = {name for name, pin in macro["pins"].items() if pin.use not in ("POWER", "GROUND")}
        compare(findings, f"{level} ports", "the LEF", signals, "the netlist", netlist_ports(view(level, ".v"), level))

        with open(view(level, ".spef")) as spef:
            head = spef.read(4096)
        match = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
        design = match.group(1) if match else None
        findings.check(design == level, f"{level} SPEF is of design {design}")

        try:
            tops, placed, box, empty = gds_cells(gds_paths[level], level)
        except Exception as error:
            findings.check(False, f"{level} GDS could not be read: {error}")
            continue
        findings.check(tops == [level], f"{level} GDS has top cells {', '.join(tops) or 'none'}")
        if level != "sdfec_tile":
            findings.check(placed == TILE_INSTANCES, f"{level} GDS places sdfec_tile {placed} times")
        # The SRAM model ships no layout, so its cell is the one cell allowed to stay empty.
        unfilled = [name for name in empty if not name.startswith(EMPTY_ALLOWED)]
        findings.check(not unfilled, f"{level} GDS has {len(unfilled)} empty cells besides {EMPTY_ALLOWED}*"
                       + (f" ({listed(unfilled)})" if unfilled else ""))
        width, height = macro["size"]
        if box is not None:
            inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
            findings.check(inside, f"{level} GDS extent {box.width():.3f} x {box.height():.3f} um "
                           f"{'lies within' if inside else 'exceeds'} the LEF outline {width:.3f} x {height:.3f} um")
        summary.append(f"{level} outline {width:.3f} x {height:.3f} um ({width * height:,.1f} um2)")

    # Mode constraints: one a mode of the sign-off file, the scan enable held as that mode holds it
    for level in LEVELS:
        with open(f"signoff/{level}.toml", "rb") as file:
            config = tomllib.load(file)
        modes = [mode["name"] for mode in config.get("mode", [])]
        held = [entry["hold"] for entry in config.get("inserted", []) if "hold" in entry]
        findings.check(bool(modes) and bool(held), f"signoff/{level}.toml names modes {modes} and a held port")
        for port, func_value in (held[0].items() if held else []):
            for mode in modes:
                expected = {"func": func_value, "shift": 1 - func_value}.get(mode)
                path = view(level, f"_{mode}.sdc")
                if not os.path.isfile(path):
                    findings.check(False, f"{level} {mode} SDC {path} is missing")
                    continue
                text = open(path).read()
                found = re.findall(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?" + re.escape(port) + r"\}?\]", text, re.M)
                design = re.search(r"^current_design\s+(\S+)", text, re.M)
                findings.check(design is not None and design.group(1) == level and found == [str(expected)],
                               f"{level} {mode} SDC holds {port} at {', '.join(found) or 'nothing'} (expected {expected})")

    # Pin counts by edge and layer
    counts = {}
    for row in rows:
        key = (row["edge"], row["layer"])
        counts[key] = counts.get(key, 0) + 1
    summary.append("tile pin shapes: " + ", ".join(f"{edge} {layer} {count}" for (edge, layer), count in sorted(counts.items())))
    top = macros["sdfec_top"]
    width, height = top["size"]
    groups = {}
    for name, pin in top["pins"].items():
        for layer, x0, y0, x1, y1 in pin.shapes:
            if pin.use in ("POWER", "GROUND"):
                key = (name, layer, "")
            else:
                key = (re.sub(r"\[\d+\]$", "", name), layer, "north" if y1 >= height else "south" if y0 <= 0 else "inside")
            groups.setdefault(key, []).append((x0 + x1) / 2)
    for (name, layer, side), places in sorted(groups.items(), key=lambda item: (item[0][2], item[0][0])):
        summary.append(f"top {name} {side + ' ' if side else ''}{layer} {len(places)} shapes, "
                       f"x {min(places):.3f} to {max(places):.3f} um")

    for text in summary:
        print(text)
    if args.summary:
        with open(args.summary, "w") as out:
            out.write("\n".join(summary) + "\n")
    for text in findings.failures:
        print(f"FAIL handoff: {text}")
    if findings.failures:
        print(f"FAIL handoff: {len(findings.failures)} of {len(findings.failures) + len(findings.passes)} checks failed")
        sys.exit(1)
    print(f"PASS handoff: {len(findings.passes)} checks on the views of {' and '.join(LEVELS)}")


if __name__ == "__main__":
    main()
