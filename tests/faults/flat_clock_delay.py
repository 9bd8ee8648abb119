#!/usr/bin/env python3
"""Copy of the top netlist with a chain of delay cells on one tile's clock input, for the skew fault."""

import re
import sys

source, target, tile, length = sys.argv[1:5]
length = int(length)
text = open(source).read()

instance = re.compile(r"^\s*\\?sdfec_tile\s+\\?" + re.escape(tile) + r"\s*\(.*?\);", re.S | re.M)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f"{source}: found {len(found)} instances {tile}, expected one")
block = found[0].group(0)
clock = re.search(r"\.clk\(\s*([^()]*?)\s*\)", block)
if not clock:
    sys.exit(f"{source}: {tile} has no clk connection")
net = clock.group(1)

names = [f"flat_fault_clk_{index}" for index in range(length + 1)]
names[0] = net
cells = "".join(
    f" HB4xp67_ASAP7_75t_R flat_fault_delay_{index} (.A({names[index]} ), .Y({names[index + 1]} ));\n"
    for index in range(length))
wires = "".join(f" wire {name};\n" for name in names[1:])
block = block[:clock.start()] + f".clk({names[-1]} )" + block[clock.end():]
text = text[:found[0].start()] + block + text[found[0].end():]

# Declarations go right after the port list, the cells before endmodule.
header = re.search(r"^module\s+\\?sdfec_top\b.*?\);\s*$", text, re.S | re.M)
if not header:
    sys.exit(f"{source}: no module sdfec_top")
text = text[:header.end()] + "\n" + wires + text[header.end():]
end = text.rindex("endmodule")
text = text[:end] + cells + text[end:]
open(target, "w").write(text)
print(f"{target}: {length} HB4xp67 cells between {net} and {tile}/clk")
