# The top as released: the base layout with the counter change made in metal alone.
# Power sources are the M9 straps under the pads of the plan's bump map (generated).
include = ["signoff/sdfec_top.limits.toml", "signoff/sdfec_top.power.toml", "signoff/sdfec_top.common.toml"]
design = "design.json"
# The gate-level runs hold eight tiles' netlists, so every time-out is tripled.
patience = 3

[files]
synth = "build/sdfec_top/results/asap7/sdfec_top/metal_eco_synth/1_2_yosys.v"
odb = "build/sdfec_top/results/asap7/sdfec_top/metal_eco/6_final.odb"
gds = "build/sdfec_top/results/asap7/sdfec_top/metal_eco/6_final.gds"

# Metal-only change on the base layout: its cells and their places, fill too, and the pins and
# outline stay as they were
[frozen]
start = "build/sdfec_top/results/asap7/sdfec_top/eco/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "the counter change is made in metal alone on spare cells of the base layout"

[[crossing]]
scheme = "other"
from = ["u_registers.snapshot_rows", "u_registers.snapshot_corrections", "u_registers.snapshot_failed"]
reason = "counter snapshots are held from the acknowledge until the next request, which only a ROWS read makes; the ROWS read waits for the synchronized acknowledge through apb_pready, and CORRECTIONS and FAILED read the held values after it"
