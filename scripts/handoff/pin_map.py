"""Pin map of sdfec_tile from its abstract LEF and its track grid."""

import argparse
import csv
import re
import sys

from lef import read_macro

# Lane fields in the order the pin plan counts a lane's bits
LANE_FIELDS = {
    "inner_rd": ["data", "valid", "start", "scale", "pass", "bypass"],
    "outer_rd": ["data", "valid", "start", "scale", "pass", "bypass"],
    "inner_wb": ["data", "decision", "valid", "start", "corrections"],
    "outer_wb": ["data", "decision", "valid", "start", "corrections"],
}
EDGE_ORDER = {"inner": 0, "outer": 1, "south": 2, "north": 3, "core": 4}
COLUMNS = ["pin", "direction", "edge", "layer", "track", "x", "y", "x_my", "y_my", "lane", "lane_bit", "faces"]


def bus_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def lane_positions(names):
    """{pin: (lane, bit)} for every lane pin, the bit counted through the lane's fields."""
    positions = {}
    for prefix, fields in LANE_FIELDS.items():
        bits = {field: sorted(index for base, index in map(bus_name, names) if base == f"{prefix}_{field}")
                for field in fields}
        lanes = len(bits["valid"])
        if lanes == 0:
            continue
        offset = 0
        for field in fields:
            width = len(bits[field]) // lanes
            for index in bits[field]:
                positions[f"{prefix}_{field}[{index}]"] = (index // width, offset + index % width)
            offset += width
    return positions


def read_tracks(path):
    units = None
    tracks = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[0] == "units":
                units = int(words[1])
            else:
                tracks[words[0]] = {int(y): index for index, y in enumerate(words[1:])}
    return units, tracks


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0:
        return "inner"
    if x1 >= width:
        return "outer"
    if y0 <= 0:
        return "south"
    if y1 >= height:
        return "north"
    return "core"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="sdfec_tile")
    args = parser.parse_args()

    macro = read_macro(args.lef, args.macro)
    width, height = macro["size"]
    units, tracks = read_tracks(args.tracks)
    positions = lane_positions(macro["pins"])

    rows = []
    problems = []
    for pin in macro["pins"].values():
        if not pin.shapes:
            problems.append(f"{pin.name} has no shape")
        for shape in pin.shapes:
            layer, x0, y0, x1, y1 = shape
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            edge = edge_of(shape, width, height)
            track = ""
            if pin.use == "SIGNAL":
                track = tracks.get(layer, {}).get(round(y * units), "")
                if track == "":
                    problems.append(f"{pin.name} at y {y:.3f} on {layer} is on no track")
            lane, bit = positions.get(pin.name, ("", ""))
            rows.append({"pin": pin.name, "direction": pin.direction.lower(), "edge": edge, "layer": layer,
                         "track": track, "x": f"{x:.3f}", "y": f"{y:.3f}", "x_my": f"{width - x:.3f}",
                         "y_my": f"{y:.3f}", "lane": lane, "lane_bit": bit, "faces": "", "_y": round(y * units)})

    # Facing pins
    # A tile's outer pins meet the next tile's inner pins on one track, so the same layer and y.
    by_place = {}
    for row in rows:
        if row["edge"] in ("inner", "outer"):
            by_place.setdefault((row["edge"], row["layer"], row["_y"]), []).append(row["pin"])
    for place, names in by_place.items():
        if len(names) > 1:
            problems.append(f"{' and '.join(names)} share {place[1]} at y {place[2] / units:.3f} on the {place[0]} edge")
    for row in rows:
        other = {"inner": "outer", "outer": "inner"}.get(row["edge"])
        if other:
            row["faces"] = by_place.get((other, row["layer"], row["_y"]), [""])[0]

    if problems:
        for problem in problems:
            print(f"FAIL pin map: {problem}")
        sys.exit(1)

    rows.sort(key=lambda row: (EDGE_ORDER[row["edge"]], row["_y"], row["layer"], row["pin"]))
    with open(args.out, "w", newline="") as out:
        out.write(f"# {args.macro} pin map, generated from the abstract LEF by scripts/handoff/pin_map.py "
                  "(make handoff); do not edit\n")
        out.write(f"# outline {width:.3f} x {height:.3f} um; x_my and y_my are in the frame of a tile placed MY\n")
        writer = csv.DictWriter(out, fieldnames=COLUMNS, extrasaction="ignore", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    edges = {}
    for row in rows:
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    print(f"pin map of {args.macro}: {len(macro['pins'])} pins, {len(rows)} shapes, "
          + ", ".join(f"{edges[edge]} {edge}" for edge in sorted(edges, key=EDGE_ORDER.get)))


if __name__ == "__main__":
    main()
