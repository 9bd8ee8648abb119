"""Plants three faults in a copy of the ECO's database, for the hold check to find: a fill
cell moved by one site, an untouched net's wire removed, and a touched net cut after its
first path."""

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_eco_wires  # noqa: E402

source, target, touched_list = sys.argv[-3:]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
with open(touched_list) as handle:
    touched = handle.read().split()

fill = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("FILLER"))
x, y = fill.getOrigin()
fill.setOrigin(x + block.getRows()[0].getSite().getWidth(), y)
print(f"planted: {fill.getName()} moved by one site")

held = next(net for net in block.getNets() if not net.isSpecial() and net.getName() not in touched
            and net.getWire() is not None)
odb.dbWire_destroy(held.getWire())
print(f"planted: the wire of {held.getName()} removed")

for name in touched:
    net = block.findNet(name)
    if net.getWire() is None or len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    scratch = odb.dbDatabase.create()
    odb.read_db(scratch, source)
    odb.dbWire_destroy(net.getWire())
    metal_eco_wires.copy_wire(scratch.getChip().getBlock().findNet(name).getWire(), net, paths=1)
    print(f"planted: {name} cut after its first path")
    break

odb.write_db(database, target)
