"""Detailed route of the touched nets of a metal-only ECO, every other wire held."""

import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_eco_wires  # noqa: E402

# The route runs in a scratch session built from the edited design's DEF. On the routed
# database itself the router rerouted neighbours and clock trunks, and with the other nets
# held it routed clean but crashed in its write-back of pin access points. Only the touched
# nets' wires leave this session (metal_eco_splice.py copies them into the edited database).
results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
started = time.time()


def elapsed(since):
    return f"{time.time() - since:.1f} s"


# The Tech object must outlive the session; a temporary one is freed under the design.
tech = Tech()
step = time.time()
for lef in [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(results, "metal_eco_edited.def"))
# The command line's thread count does not reach a Python session's router.
metal_eco_wires.tcl(design, f"set_thread_count {os.environ['NUM_CORES']}")
block = design.getBlock()
print(f"metal-eco route: read the edited DEF in {elapsed(step)}", flush=True)

with open(os.path.join(results, "metal_eco_touched.txt")) as handle:
    touched = set(handle.read().split())
missing = sorted(name for name in touched if block.findNet(name) is None)
if missing:
    sys.exit(f"metal-eco route: touched nets {', '.join(missing[:5])} are not in the DEF")

# guides, by net
guides = {}
with open(os.path.join(results, "metal_eco_guides.txt")) as handle:
    name = None
    for line in handle:
        line = line.strip()
        if line == "(":
            continue
        if line == ")":
            name = None
        elif name is None:
            name = line
            guides[name] = []
        else:
            guides[name].append(line)

# nets that an earlier round's check named beside a touched net
release_list = os.path.join(results, "metal_eco_release.txt")
released = set()
if os.path.exists(release_list):
    with open(release_list) as handle:
        released = set(handle.read().split()) - touched

# hold
# Every other signal net becomes special, its wire copied shape for shape into special wires,
# so that the router sees it as fixed metal of that net. The router's checker then skips corner
# spacing against those wires, so a net that the check named beside a touched net stays
# routable in the next round, with its wire and guides, and the router sees the rule against it.
# Leaving every net near the touched ones routable failed: on the tile 3,002 such nets gave the
# router 1,037 violations in its first iteration and 10 GB.
step = time.time()
held = 0
shapes = 0
beside = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        net.setSpecial()
        continue
    if net.getName() in released and net.getName() in guides:
        beside.append(net.getName())
        continue
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    for kind, item, *coordinates in metal_eco_wires.shapes(wire):
        odb.dbSBox_create(swire, item, *coordinates, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    held += 1
with open(os.path.join(results, "metal_eco_beside.txt"), "w") as handle:
    handle.write("\n".join(beside))
print(f"metal-eco route: {held} routed nets held as special wires ({shapes} shapes), {len(beside)} beside "
      f"the {len(touched)} touched nets left routable, in {elapsed(step)}", flush=True)

step = time.time()
with open(os.path.join(results, "metal_eco_route_guides.txt"), "w") as handle:
    for name in sorted(touched) + beside:
        handle.write(name + "\n(\n" + "".join(line + "\n" for line in guides.get(name, [])) + ")\n")
metal_eco_wires.tcl(design, f"read_guides {results}/metal_eco_route_guides.txt")
print(f"metal-eco route: read the guides in {elapsed(step)}", flush=True)

# route
step = time.time()
metal_eco_wires.tcl(design, f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}")
arguments = [f"-output_drc {reports}/metal_eco_drc.rpt", f"-output_maze {results}/metal_eco_maze.log",
             f"-droute_end_iter {os.environ.get('METAL_ECO_ROUTE_ITERATIONS', '64')}",
             "-drc_report_iter_step 1", "-verbose 1"]
for variable, option in (("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                         ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
    if os.environ.get(variable):
        arguments.append(f"{option} {os.environ[variable]}")
metal_eco_wires.tcl(design, "detailed_route " + " ".join(arguments))
violations = int(metal_eco_wires.tcl(design, "drt::detailed_route_num_drvs"))
print(f"metal-eco route: detailed route in {elapsed(step)}, {violations} violations", flush=True)

unrouted = sorted(name for name in touched if block.findNet(name).getWire() is None
                  and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1)
if unrouted:
    print(f"metal-eco route: {len(unrouted)} touched nets have no wire: {', '.join(unrouted[:10])}")
if violations or unrouted:
    # held nets named beside a touched net are routed with them in the next round
    release = set()
    with open(os.path.join(reports, "metal_eco_drc.rpt")) as handle:
        for line in handle:
            nets = [source[4:] for source in line.split() if source.startswith("net:")]
            if any(name in touched or name in beside for name in nets):
                release.update(name for name in nets if name not in touched and name not in beside)
    with open(os.path.join(results, "metal_eco_release_new.txt"), "w") as handle:
        handle.write("\n".join(sorted(release)))
    sys.exit(f"metal-eco route: the route is not clean; {len(release)} held nets to release")

step = time.time()
metal_eco_wires.tcl(design, f"write_db {results}/metal_eco_routed.odb")
print(f"metal-eco route: wrote metal_eco_routed.odb in {elapsed(step)}; session {elapsed(started)}", flush=True)
