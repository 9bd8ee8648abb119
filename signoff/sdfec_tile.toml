# Decoder tile, hardened once and placed eight times
# Power sources are where the top's M7 straps cross the tile's M6 supply pins (generated).
include = ["signoff/sdfec_tile.limits.toml", "signoff/sdfec_tile.power.toml"]
design = "designs/sdfec_tile.json"

[files]
synth = "build/sdfec_tile/results/asap7/sdfec_tile/base/1_2_yosys.v"
odb = "build/sdfec_tile/results/asap7/sdfec_tile/eco/6_final.odb"
gds = "build/sdfec_tile/results/asap7/sdfec_tile/eco/6_final.gds"

# Modes
# One SDC serves both; it reads SIGNOFF_MODE and holds inner_scan_en by case analysis.
[[mode]]
name = "func"
sdc = ["flow/sdfec_tile/sdfec_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdfec_tile/sdfec_tile.sdc"]

# Scan
[[inserted]]
hold = { inner_scan_en = 0 }
ports = ["inner_scan_in*", "inner_scan_out*", "outer_scan_in*", "outer_scan_out*"]
stage = "layout"
reason = "flops become SDFH after the floorplan, and the chains and their return buffers replace the RTL's ties after global placement"

[[allow]]
what = "constant_output"
names = [
  "outer_rd_data[384]", "outer_rd_data[385]", "outer_rd_data[386]", "outer_rd_data[387]", "outer_rd_data[388]", "outer_rd_data[389]",
  "outer_rd_data[390]", "outer_rd_data[391]", "outer_rd_data[392]", "outer_rd_data[393]", "outer_rd_data[394]", "outer_rd_data[395]",
  "outer_rd_data[396]", "outer_rd_data[397]", "outer_rd_data[398]", "outer_rd_data[399]", "outer_rd_data[400]", "outer_rd_data[401]",
  "outer_rd_data[402]", "outer_rd_data[403]", "outer_rd_data[404]", "outer_rd_data[405]", "outer_rd_data[406]", "outer_rd_data[407]",
  "outer_rd_data[408]", "outer_rd_data[409]", "outer_rd_data[410]", "outer_rd_data[411]", "outer_rd_data[412]", "outer_rd_data[413]",
  "outer_rd_data[414]", "outer_rd_data[415]", "outer_rd_data[416]", "outer_rd_data[417]", "outer_rd_data[418]", "outer_rd_data[419]",
  "outer_rd_data[420]", "outer_rd_data[421]", "outer_rd_data[422]", "outer_rd_data[423]", "outer_rd_data[424]", "outer_rd_data[425]",
  "outer_rd_data[426]", "outer_rd_data[427]", "outer_rd_data[428]", "outer_rd_data[429]", "outer_rd_data[430]", "outer_rd_data[431]",
  "outer_rd_data[432]", "outer_rd_data[433]", "outer_rd_data[434]", "outer_rd_data[435]", "outer_rd_data[436]", "outer_rd_data[437]",
  "outer_rd_data[438]", "outer_rd_data[439]", "outer_rd_data[440]", "outer_rd_data[441]", "outer_rd_data[442]", "outer_rd_data[443]",
  "outer_rd_data[444]", "outer_rd_data[445]", "outer_rd_data[446]", "outer_rd_data[447]", "outer_rd_data[448]", "outer_rd_data[449]",
  "outer_rd_data[450]", "outer_rd_data[451]", "outer_rd_data[452]", "outer_rd_data[453]", "outer_rd_data[454]", "outer_rd_data[455]",
  "outer_rd_data[456]", "outer_rd_data[457]", "outer_rd_data[458]", "outer_rd_data[459]", "outer_rd_data[460]", "outer_rd_data[461]",
  "outer_rd_data[462]", "outer_rd_data[463]", "outer_rd_data[464]", "outer_rd_data[465]", "outer_rd_data[466]", "outer_rd_data[467]",
  "outer_rd_data[468]", "outer_rd_data[469]", "outer_rd_data[470]", "outer_rd_data[471]", "outer_rd_data[472]", "outer_rd_data[473]",
  "outer_rd_data[474]", "outer_rd_data[475]", "outer_rd_data[476]", "outer_rd_data[477]", "outer_rd_data[478]", "outer_rd_data[479]",
  "outer_rd_data[480]", "outer_rd_data[481]", "outer_rd_data[482]", "outer_rd_data[483]", "outer_rd_data[484]", "outer_rd_data[485]",
  "outer_rd_data[486]", "outer_rd_data[487]", "outer_rd_data[488]", "outer_rd_data[489]", "outer_rd_data[490]", "outer_rd_data[491]",
  "outer_rd_data[492]", "outer_rd_data[493]", "outer_rd_data[494]", "outer_rd_data[495]", "outer_rd_data[496]", "outer_rd_data[497]",
  "outer_rd_data[498]", "outer_rd_data[499]", "outer_rd_data[500]", "outer_rd_data[501]", "outer_rd_data[502]", "outer_rd_data[503]",
  "outer_rd_data[504]", "outer_rd_data[505]", "outer_rd_data[506]", "outer_rd_data[507]", "outer_rd_data[508]", "outer_rd_data[509]",
  "outer_rd_data[510]", "outer_rd_data[511]", "outer_rd_valid[3]", "outer_rd_start[3]", "outer_rd_scale[12]", "outer_rd_scale[13]",
  "outer_rd_scale[14]", "outer_rd_scale[15]", "outer_rd_pass[3]", "outer_rd_bypass[3]",
]
reason = "outer read lane 3 faces the next tile's inner read lane 3 and is driven low inside the tile, since no cell may stand in a channel"

# The floorplan check must catch a pin one track off its plan
[[fault]]
name = "pin_off_track"
build = "openroad -exit -no_init tests/faults/tile_pin_off_track.tcl"
command = "make floorplan-check-tile"
says = "read lane pins off their M4 track or edge"
needs = ["build/sdfec_tile/results/asap7/sdfec_tile/base/2_1_floorplan.odb", "build/sdfec_tile/results/asap7/sdfec_tile/base/3_3_place_gp.odb"]

# Port budgets
# A hop is a register, one tile width (83 um at 8 patterns) and a 4 um channel in 833 ps, so 808 ps after the
# 25 ps of setup uncertainty. Receive registers sit at their receive edge: an input keeps 208 ps inside
# (port buffer, a short wire, setup) and 600 ps outside. An output that crosses the tile (feedthroughs and
# the own write-back lane from the core) gets 588 ps inside and leaves 220 ps, which is 10 ps of channel and
# the next tile's 208 ps. Since 600 + 220 >= 808 + 10, two tiles that meet their budgets meet the hop.
# For hold an input is credited 50 ps, and an output gives them back. Lane registers on both sides
# sit behind clock gates, whose branches reach them 20 to 60 ps after the mean, and a flop's
# clock-to-output and the port buffer add about 30 ps at FF. With 25 ps, hold repair padded every
# receive register of the lanes.
[[timing.port]]
name = ["inner_rd_data*", "inner_rd_scale*", "inner_rd_pass*", "inner_rd_bypass*", "outer_wb_data*", "outer_wb_decision*",
        "outer_wb_corrections*", "inner_rst"]
input_ns = [0.050, 0.600]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["outer_rd_data*", "outer_rd_scale*", "outer_rd_pass*", "outer_rd_bypass*", "inner_wb_data*", "inner_wb_decision*",
        "inner_wb_corrections*", "outer_rst"]
output_ns = [-0.050, 0.220]
load_ff = 3.0

# A lane's valid bit enables the clock gate of the receive registers, whose clock runs ahead of
# theirs, and start goes with it (design review P4). Both keep 358 ps inside and 450 outside; the
# sending side leaves 368 outside, so 450 + 368 >= 808 + 10 holds on that hop too, and keeps
# 440 ps to cross the tile from its register at the receive edge.
[[timing.port]]
name = ["inner_rd_valid*", "inner_rd_start*", "outer_wb_valid*", "outer_wb_start*"]
input_ns = [0.050, 0.450]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["outer_rd_valid*", "outer_rd_start*", "inner_wb_valid*", "inner_wb_start*"]
output_ns = [-0.050, 0.368]
load_ff = 3.0

# Scan ports have 208 ps inside, enough for the return buffer across the tile and for the
# first and last flops of a chain, which sit near their pins.
[[timing.port]]
name = ["inner_scan_in*", "outer_scan_in*"]
input_ns = [0.025, 0.300]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["inner_scan_out*", "outer_scan_out*"]
output_ns = [-0.025, 0.300]
load_ff = 3.0

# The scan enable is held at 0 in func and timed against clk in shift. In the flow it is free, and
# its 200 ps leave the buffer tree to every SE pin about 550 ps at 833 ps.
[[timing.port]]
name = ["inner_scan_en"]
input_ns = [0.025, 0.200]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["outer_scan_en"]
output_ns = [-0.025, 0.200]
load_ff = 3.0

# The top's clock riser in the channel
[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"
