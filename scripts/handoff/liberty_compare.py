"""Compares the tile's Liberty view of one corner with the tile's own timing, arc by arc."""

import argparse
import bisect
import csv
import re
import sys

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02
LIBRARY_CORNER = {"SS": "slow", "FF": "fast", "TT": "typical"}

KINDS = [
    ("setup", "max", "input setup"),
    ("hold", "min", "input hold"),
    ("clock_to_output", "max", "clock to output, late"),
    ("clock_to_output", "min", "clock to output, early"),
    ("feedthrough", "max", "feedthrough, late"),
    ("feedthrough", "min", "feedthrough, early"),
    ("clock_tree", "min", "clock tree, earliest register"),
    ("clock_tree", "max", "clock tree, latest register"),
]


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Liberty reader
TOKEN = re.compile(r'[ \t\r\f]*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([(){}:;,\n])|([^\s(){}:;,"]+))', re.S)


def tokens(text):
    text = re.sub(r"\\\r?\n", " ", text)
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise LibertyError(f"unreadable text at character {position}")
            return
        position = match.end()
        comment, string, mark, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("word", string[1:-1])
        elif mark is not None:
            yield ("mark", mark)
        elif word is not None:
            yield ("word", word)


def parse_liberty(text):
    stream = list(tokens(text))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def skip_lines():
        while peek() == ("mark", "\n"):
            take()

    def body(group, closing):
        while True:
            skip_lines()
            kind, value = take()
            if kind == "end":
                if closing:
                    raise LibertyError(f"group {group.kind} is not closed")
                return
            if (kind, value) == ("mark", "}"):
                if not closing:
                    raise LibertyError("unbalanced }")
                return
            if kind != "word":
                raise LibertyError(f"unexpected {value!r} in {group.kind}")
            name = value
            if peek() == ("mark", ":"):
                take()
                words = []
                while peek()[0] == "word":
                    words.append(take()[1])
                if peek() in (("mark", ";"), ("mark", "\n")):
                    take()
                else:
                    raise LibertyError(f"attribute {name} in {group.kind} is not ended")
                group.attributes[name] = " ".join(words)
            elif peek() == ("mark", "("):
                take()
                args = []
                while peek() != ("mark", ")"):
                    kind, value = take()
                    if kind == "end":
                        raise LibertyError(f"{name}( is not closed")
                    if kind == "word":
                        args.append(value)
                take()
                skip_lines()
                if peek() == ("mark", "{"):
                    take()
                    child = Group(name, args)
                    body(child, True)
                    group.groups.append(child)
                else:
                    if peek() == ("mark", ";"):
                        take()
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise LibertyError(f"{name} in {group.kind} is neither an attribute nor a group")

    top = Group("file", [])
    body(top, False)
    return top


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, group):
        values = group.attributes.get("values")
        if not values:
            raise LibertyError(f"{group.kind} has no values")
        self.values = [value for row in values[0] for value in numbers(row)]
        index = group.attributes.get("index_1")
        self.index = numbers(index[0][0]) if index else []
        if group.attributes.get("index_2") or (self.index and len(self.index) != len(self.values)):
            raise LibertyError(f"{group.kind} is not a one-axis table")
        if not self.index and len(self.values) != 1:
            raise LibertyError(f"{group.kind} has {len(self.values)} values and no index")

    def at(self, load):
        if not self.index:
            return self.values[0], "scalar"
        if load in self.index:
            return self.values[self.index.index(load)], "index"
        right = min(max(bisect.bisect(self.index, load), 1), len(self.index) - 1)
        x0, x1 = self.index[right - 1], self.index[right]
        y0, y1 = self.values[right - 1], self.values[right]
        return y0 + (y1 - y0) * (load - x0) / (x1 - x0), "interpolated"


TIMING_TABLES = {
    "setup_rising": ("setup", {"rise_constraint": "rise", "fall_constraint": "fall"}),
    "hold_rising": ("hold", {"rise_constraint": "rise", "fall_constraint": "fall"}),
    "rising_edge": ("clock_to_output", {"cell_rise": "rise", "cell_fall": "fall"}),
    "combinational": ("feedthrough", {"cell_rise": "rise", "cell_fall": "fall"}),
    "min_clock_tree_path": ("clock_tree", {"cell_rise": "rise", "cell_fall": "fall"}),
    "max_clock_tree_path": ("clock_tree", {"cell_rise": "rise", "cell_fall": "fall"}),
}
SKIPPED_TABLES = {"rise_transition", "fall_transition"}
PATHS = {"setup": ["max"], "hold": ["min"], "clock_to_output": ["max", "min"], "feedthrough": ["max", "min"]}


def liberty_arcs(path):
    """Library name and the arcs {(kind, pin, related, edge): Table} of the one cell."""
    with open(path) as file:
        top = parse_liberty(file.read())
    libraries = top.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups")
    cells = libraries[0].find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            if timing_type not in TIMING_TABLES:
                raise LibertyError(f"{name}: timing type {timing_type} is not compared")
            kind, tables = TIMING_TABLES[timing_type]
            related = timing.attributes.get("related_pin", "")
            if kind == "clock_tree":
                related = timing_type.split("_")[0]
            for group in timing.groups:
                if group.kind in SKIPPED_TABLES:
                    continue
                if group.kind not in tables:
                    raise LibertyError(f"{name}: table {group.kind} of {timing_type} is not compared")
                key = (kind, name, related, tables[group.kind])
                if key in arcs:
                    raise LibertyError(f"{name}: two {kind} arcs from {related}")
                arcs[key] = Table(group)
    return libraries[0].args[0], arcs


# Tile timing
def read_tile_timing(path):
    header = {}
    rows = []
    complete = False
    with open(path) as file:
        lines = []
        for line in file:
            if line.startswith("# complete"):
                complete = True
            elif line.startswith("# "):
                key, _, value = line[2:].strip().partition(" ")
                header[key] = value
            else:
                lines.append(line)
        rows = list(csv.DictReader(lines))
    if not complete:
        raise LibertyError(f"{path} is not complete")
    return header, rows


class Arc:
    def __init__(self, kind, path, pin, related, edge):
        self.kind = kind
        self.path = path
        self.pin = pin
        self.related = related
        self.edge = edge
        self.liberty = None
        self.lookup = ""
        self.tile = None
        self.writer = None
        self.load = None
        self.clock = None
        self.node = ""
        self.cause = ""

    @property
    def difference(self):
        return self.liberty - self.tile

    @property
    def tolerance(self):
        return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(self.tile))

    @property
    def off(self):
        if self.liberty is None or self.tile is None:
            return True
        return abs(self.difference) > self.tolerance

    def within(self, value):
        return value is not None and abs(self.liberty - value) <= self.tolerance


def build_arcs(arcs, rows):
    tile = {}
    loads = {}
    driven = {}
    for row in rows:
        kind = row["kind"]
        if kind == "output_load":
            loads[row["pin"]] = float(row["load_ff"])
            continue
        key = (kind, row["path"], row["pin"], row["related"] or row["path"], row["edge"])
        if kind == "clock_driven":
            driven[(row["path"], row["edge"])] = float(row["value_ps"])
            continue
        entry = tile.setdefault(key, {})
        entry[row["state"]] = row
    compared = {}
    for (kind, path, pin, related, edge), states in tile.items():
        arc = Arc(kind, path, pin, related, edge)
        if kind in ("setup", "hold"):
            arc.tile = float(states["derated"]["value_ps"])
            arc.writer = float(states["underated"]["value_ps"])
            arc.node = states["derated"]["node"]
            arc.clock = float(states["underated"]["clock_ps"])
        else:
            arc.tile = float(states["underated"]["value_ps"])
            arc.node = states["underated"]["node"]
            if states["underated"]["load_ff"]:
                arc.load = float(states["underated"]["load_ff"])
        compared[(kind, path, pin, related, edge)] = arc
    for (kind, pin, related, edge), table in arcs.items():
        for path in [related] if kind == "clock_tree" else PATHS[kind]:
            key = (kind, path, pin, related if kind != "clock_tree" else path, edge)
            arc = compared.get(key)
            if arc is None:
                arc = compared[key] = Arc(kind, path, pin, key[3], edge)
            if table.index and arc.load is None:
                arc.load = loads.get(pin)
            if table.index and arc.load is None:
                arc.lookup = "no load"
                continue
            arc.liberty, arc.lookup = table.at(arc.load)
    return compared, driven


# Causes that would move every arc of a kind alike; one that fits only some arcs is a coincidence.
KIND_WIDE = {"ideal clock", "clock driver"}


def find_cause(arc, compared, driven):
    """The first stated cause that accounts for the difference, as (name, text), or None."""
    late = compared.get((arc.kind, "max", arc.pin, arc.related, arc.edge))
    if arc.liberty is None:
        if arc.tile is not None and arc.path == "min" and (late is None or late.tile is None):
            return "no late arc", "no arc in the view: the tile has an early path only (its SDC false-paths " \
                "the late one), and the writer keeps late paths only"
        return None
    if arc.tile is None:
        return None

    base = compared.get(("clock_tree", "max", "clk", "max", "rise"))
    driver = None
    if ("max", "rise") in driven and base is not None and base.tile is not None:
        driver = driven[("max", "rise")] - base.tile

    if arc.kind in ("setup", "hold"):
        if arc.within(arc.writer):
            return "derates", f"the writer times the tile without its derates and port loads, which moves " \
                f"the arc {arc.writer - arc.tile:+.1f} ps, and the view is {arc.liberty - arc.writer:+.1f} ps from that"
        sign = 1 if arc.kind == "hold" else -1
        if arc.within(arc.writer - sign * arc.clock):
            return "ideal clock", "ideal clock: the view leaves out the tile's own clock latency"
        if driver is not None and arc.within(arc.writer + sign * driver):
            return "clock driver", f"the clock port's driving cell is counted into the arc ({driver:.1f} ps)"
        return None
    if arc.kind == "clock_tree":
        return None
    if arc.path == "min" and late is not None and late.tile is not None and arc.within(late.tile):
        return "late only", f"the view holds the late arrival only, and the tile's early arrival is " \
            f"{late.tile - arc.tile:.1f} ps less"
    if driver is not None and arc.within(arc.tile + driver):
        return "clock driver", f"the clock port's driving cell is counted into the arc ({driver:.1f} ps)"
    if arc.lookup == "interpolated":
        return "interpolation", "table interpolation between two load indexes"
    return None


def assign_causes(compared, driven):
    found = {key: find_cause(arc, compared, driven) for key, arc in compared.items() if arc.off}
    names = {}
    for key, cause in found.items():
        names.setdefault(key[:2], set()).add(cause[0] if cause else None)
    for key, cause in found.items():
        if cause and (cause[0] not in KIND_WIDE or names[key[:2]] == {cause[0]}):
            compared[key].cause = cause[1]


def compare(liberty, timing, corner):
    findings = []
    library, arcs = liberty_arcs(liberty)
    if library != f"sdfec_tile_{LIBRARY_CORNER[corner]}":
        findings.append(f"the view's library is {library}, not the {corner} one")
    header, rows = read_tile_timing(timing)
    if header.get("corner") != corner:
        findings.append(f"the tile timing is of corner {header.get('corner')}, not {corner}")
    compared, driven = build_arcs(arcs, rows)
    header["outputs"] = {row["pin"] for row in rows if row["kind"] == "output_load"}
    assign_causes(compared, driven)
    return header, compared, findings


def describe(arc):
    related = "" if arc.kind == "clock_tree" else f" from {arc.related}"
    return f"{arc.kind} {arc.path} {arc.pin}{related} {arc.edge}"


def report(corner, liberty, timing, header, compared, findings):
    """The summary lines, the lines of every arc off, and whether the view passes."""
    summary = [f"Liberty {liberty} against the tile's own timing ({timing})",
               f"corner {corner}, parasitics {header.get('parasitics')}",
               f"database {header.get('database')}, constraints {header.get('constraints')}",
               f"tolerance {TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the tile's value, whichever is larger",
               f"drivers without parasitics: {header.get('unannotated', '?')}",
               f"outputs with no arc in the view and no path in the tile: "
               f"{len(header['outputs'] - {arc.pin for arc in compared.values()})} of {len(header['outputs'])}", "",
               f"{'kind':32} {'arcs':>6} {'worst (ps)':>11} {'off':>5} {'cause':>6} {'none':>5}  worst arc"]
    for kind, path, title in KINDS:
        group = [arc for arc in compared.values() if arc.kind == kind and arc.path == path]
        timed = [arc for arc in group if arc.liberty is not None and arc.tile is not None]
        off = [arc for arc in group if arc.off]
        explained = [arc for arc in off if arc.cause]
        worst_text, worst_name = f"{'-':>11}", ""
        if timed:
            worst = max(timed, key=lambda arc: abs(arc.difference))
            worst_text = f"{worst.difference:+11.1f}"
            worst_name = f"{worst.pin} {worst.edge}" + (f" at {worst.load:g} fF" if worst.load else "")
        summary.append(f"{title:32} {len(group):6d} {worst_text} {len(off):5d} {len(explained):6d} "
                       f"{len(off) - len(explained):5d}  {worst_name}")

    details = []
    off = sorted((arc for arc in compared.values() if arc.off),
                 key=lambda arc: (arc.kind, arc.path, arc.pin, arc.related, arc.edge))
    for arc in off:
        liberty_text = "none" if arc.liberty is None else f"{arc.liberty:.1f}"
        tile_text = "none" if arc.tile is None else f"{arc.tile:.1f}"
        difference = "" if arc.liberty is None or arc.tile is None else f" ({arc.difference:+.1f} ps)"
        details.append(f"off {describe(arc)}: view {liberty_text}, tile {tile_text}{difference}; "
                       f"{arc.cause or 'no known cause'}")

    # A stated cause explains an arc but does not excuse it: the top times the tile from the view,
    # so an arc off by a known amount is as wrong there as one off for no known reason.
    unexplained = [arc for arc in off if not arc.cause]
    verdict = []
    for finding in findings:
        verdict.append(f"FAIL handoff-liberty {corner}: {finding}")
    if off:
        verdict.append(f"FAIL handoff-liberty {corner}: {len(off)} of {len(compared)} arcs off, "
                       f"{len(unexplained)} with no known cause")
    passed = not off and not findings
    if passed:
        verdict.append(f"PASS handoff-liberty {corner}: all {len(compared)} arcs within tolerance")
    return summary, details, verdict, passed


def write_arcs(path, compared):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["kind", "path", "pin", "related", "edge", "load_ff", "view_ps", "lookup", "tile_ps",
                         "writer_ps", "difference_ps", "tolerance_ps", "off", "cause", "node"])
        for arc in sorted(compared.values(), key=lambda arc: (arc.kind, arc.path, arc.pin, arc.related, arc.edge)):
            def number(value):
                return "" if value is None else f"{value:.4f}"
            difference = arc.difference if arc.liberty is not None and arc.tile is not None else None
            writer.writerow([arc.kind, arc.path, arc.pin, arc.related, arc.edge, number(arc.load),
                             number(arc.liberty), arc.lookup, number(arc.tile), number(arc.writer),
                             number(difference), number(arc.tolerance if arc.tile is not None else None),
                             int(arc.off), arc.cause, arc.node])


# Planted fault
def perturb(liberty, out, pin, related, table, delta):
    """Copy of the view with every value of one table of one arc moved by delta ps."""
    changed = 0
    current_pin = current_related = current_table = None
    lines = []
    with open(liberty) as file:
        for line in file:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                current_pin = match.group(1)
                current_related = None
            match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
            if match:
                current_related = match.group(1)
            match = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
            if match:
                current_table = match.group(1)
            match = re.match(r'(\s*values\s*\(\s*")([^"]*)(".*)', line, re.S)
            if match and (current_pin, current_related, current_table) == (pin, related, table):
                values = ",".join(f"{value + delta:.5f}" for value in numbers(match.group(2)))
                line = match.group(1) + values + match.group(3)
                changed += 1
            lines.append(line)
    if changed != 1:
        raise LibertyError(f"{changed} tables {table} of {pin} from {related} in {liberty}, not 1")
    with open(out, "w") as file:
        file.writelines(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--timing", help="the tile's timing from liberty_compare.tcl")
    parser.add_argument("--corner", choices=sorted(LIBRARY_CORNER))
    parser.add_argument("--report")
    parser.add_argument("--arcs")
    parser.add_argument("--perturb", nargs=4, metavar=("PIN", "RELATED", "TABLE", "PS"),
                        help="write a copy of the view to --out with one table moved, and stop")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        if args.perturb:
            pin, related, table, delta = args.perturb
            perturb(args.liberty, args.out, pin, related, table, float(delta))
            print(f"{args.out}: {table} of {pin} from {related} moved by {float(delta):+g} ps")
            return 0
        if not args.timing or not args.corner:
            parser.error("--timing and --corner are needed for a comparison")
        header, compared, findings = compare(args.liberty, args.timing, args.corner)
    except (OSError, LibertyError, KeyError, ValueError) as error:
        print(f"FAIL handoff-liberty {args.corner or ''}: cannot compare: {error}")
        return 1

    if args.arcs:
        write_arcs(args.arcs, compared)
    summary, details, verdict, passed = report(args.corner, args.liberty, args.timing, header, compared, findings)
    if args.report:
        with open(args.report, "w") as file:
            file.write("\n".join(summary + [""] + details + verdict) + "\n")
        print("\n".join(summary + verdict))
    else:
        print("\n".join(summary + [""] + details + verdict))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
