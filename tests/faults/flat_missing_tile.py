#!/usr/bin/env python3
"""Copy of the top netlist with one tile instance left out, for the flat timing fault."""

import re
import sys

source, target, tile = sys.argv[1:4]
text = open(source).read()
instance = re.compile(r"^\s*\\?sdfec_tile\s+\\?" + re.escape(tile) + r"\s*\(.*?\);\s*$", re.S | re.M)
text, count = instance.subn("", text)
if count != 1:
    sys.exit(f"{source}: found {count} instances {tile}, expected one")
open(target, "w").write(text)
print(f"{target}: {tile} removed")
