"""The touched nets' new wires, copied from the route session into the edited database."""

import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_eco_wires  # noqa: E402

results = os.environ["RESULTS_DIR"]
started = time.time()

tech = Tech()
design = Design(tech)
metal_eco_wires.tcl(design, f"set_thread_count {os.environ['NUM_CORES']}")
metal_eco_wires.tcl(design, "source $::env(SCRIPTS_DIR)/load.tcl")
metal_eco_wires.tcl(design, "source $::env(SCRIPTS_DIR)/util.tcl")
metal_eco_wires.tcl(design, "load_design metal_eco_edited.odb metal_eco_start.sdc")
block = design.getBlock()

routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, os.path.join(results, "metal_eco_routed.odb"))
routed = routed_db.getChip().getBlock()

with open(os.path.join(results, "metal_eco_touched.txt")) as handle:
    touched = handle.read().split()

copied = 0
for name in touched:
    net = block.findNet(name)
    source = routed.findNet(name)
    if net is None or source is None:
        sys.exit(f"metal-eco splice: touched net {name} is missing from one of the databases")
    if net.getWire() is not None:
        sys.exit(f"metal-eco splice: touched net {name} already has a wire in the edited database")
    if source.getWire() is None:
        continue
    metal_eco_wires.copy_wire(source.getWire(), net)
    if metal_eco_wires.shape_keys(net.getWire()) != metal_eco_wires.shape_keys(source.getWire()):
        sys.exit(f"metal-eco splice: the copy of {name} differs from the routed wire")
    copied += 1

# Nets beside the touched ones that the router moved take their new wires too.
with open(os.path.join(results, "metal_eco_beside.txt")) as handle:
    beside = handle.read().split()
rerouted = []
for name in beside:
    net = block.findNet(name)
    source = routed.findNet(name).getWire()
    if metal_eco_wires.shape_keys(source) == metal_eco_wires.shape_keys(net.getWire()):
        continue
    odb.dbWire_destroy(net.getWire())
    metal_eco_wires.copy_wire(source, net)
    if metal_eco_wires.shape_keys(net.getWire()) != metal_eco_wires.shape_keys(source):
        sys.exit(f"metal-eco splice: the copy of {name} differs from the routed wire")
    rerouted.append(name)
with open(os.path.join(results, "metal_eco_rerouted.txt"), "w") as handle:
    handle.write("\n".join(rerouted))
print(f"metal-eco splice: {copied} of {len(touched)} touched nets' wires copied, and {len(rerouted)} of "
      f"{len(beside)} nets beside them that the router moved, in {time.time() - started:.1f} s", flush=True)

# Spare gates and their tie nets were freed for the edits; they are dont_touch again.
with open(os.path.join(results, "metal_eco_edits.txt")) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "use":
            inst = block.findInst(fields[1])
            if not inst.getMaster().getName().startswith("SDF"):
                inst.setDoNotTouch(True)
            tie = block.findNet(fields[1].rsplit("_", 1)[0] + "_low")
            if tie is not None:
                tie.setDoNotTouch(True)

# Boxes for the router's checker: the cells of a 20 um grid that the touched wires reach, a
# micron wider all round. The checker's memory grows with its box (24 GB over the whole tile).
units = block.getDbUnitsPerMicron()
cell = 20 * units
cells = set()
for name in touched + rerouted:
    wire = block.findNet(name).getWire()
    for kind, _, *coordinates in metal_eco_wires.shapes(wire) if wire else []:
        xs, ys = coordinates[0::2], coordinates[1::2]
        for column in range(min(xs) // cell, max(xs) // cell + 1):
            for row in range(min(ys) // cell, max(ys) // cell + 1):
                cells.add((column, row))
with open(os.path.join(results, "metal_eco_boxes.txt"), "w") as handle:
    for column, row in sorted(cells):
        handle.write(f"{column * cell - units} {row * cell - units} {(column + 1) * cell + units} "
                     f"{(row + 1) * cell + units}\n")

metal_eco_wires.tcl(design, "source flow/sdfec_top/metal_eco_finish.tcl")
