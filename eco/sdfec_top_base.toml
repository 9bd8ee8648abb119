# The base layout of the top, with spare cells, before a metal-only change. It is outside the
# build: it runs at commit d47f562, as signoff/sdfec_top_base.toml, where flow/sdfec_top/top.mk
# writes the base's RTL and design file.
# Power sources are the M9 straps under the pads of the plan's bump map (generated).
include = ["signoff/sdfec_top.limits.toml", "signoff/sdfec_top.power.toml", "signoff/sdfec_top.common.toml"]
# release 1.1's RTL and its bench runs, as the base layout was built from them (flow/sdfec_top/top.mk)
design = "build/sdfec_top/base_rtl/design.json"
# The gate-level runs hold eight tiles' netlists, so every time-out is tripled.
patience = 3

[files]
synth = "build/sdfec_top/results/asap7/sdfec_top/base/1_2_yosys.v"
odb = "build/sdfec_top/results/asap7/sdfec_top/eco/6_final.odb"
gds = "build/sdfec_top/results/asap7/sdfec_top/eco/6_final.gds"

[[crossing]]
scheme = "other"
from = ["u_registers.snapshot_rows", "u_registers.snapshot_corrections", "u_registers.snapshot_failed"]
reason = "counter snapshots are held from the acknowledge until the next request; the APB read waits for the synchronized acknowledge through apb_pready"
