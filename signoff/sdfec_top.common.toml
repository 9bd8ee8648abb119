# Shared by the top's sign-off and that of its base layout before a metal-only change (eco/)

# Window banks. The shipped model of the register file has the wrong ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Decoder tile, hardened once and placed eight times; views written for the top
[[macro]]
name = "sdfec_tile"
lef = "build/sdfec_top/views/sdfec_tile.lef"
gds = "build/sdfec_tile/results/asap7/sdfec_tile/eco/6_final.gds"
lib = { slow = "build/sdfec_top/views/sdfec_tile_slow.lib", typical = "build/sdfec_top/views/sdfec_tile_typical.lib", fast = "build/sdfec_top/views/sdfec_tile_fast.lib" }
report = "build/signoff/sdfec_tile/report.json"

[[mode]]
name = "func"
sdc = ["flow/sdfec_top/sdfec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdfec_top/sdfec_top.sdc"]

# Port budgets the limits leave open: every port's driver, the scan ports,
# and every port in shift mode, as the SDC writes them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"

# In func mode the scan ports carry nothing, and the return path of chains 0 to 15 crosses
# four tiles without a register, so they keep 100 ps outside there.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# The scan enable is held at 0 in func. In shift it is timed against both clocks, with half the
# scan data's budget outside, since three tiles' feedthroughs take most of the period.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["din_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["dout_*"]
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]",
         "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches its own five chains after global placement"

# APB inputs that no register needs
[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[8]", "apb_pwdata[9]",
         "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]",
         "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
         "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]",
         "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
         "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable field lies in byte 0 of its register, so only pstrb[0] and pwdata[7:0] are read; the block ignores the protection type"

# Clock domain crossings
# Configuration goes from apb_pclk to clk, and counter snapshots back, each by
# a four-phase request and acknowledge through sdfec_sync2, with the data held
# in registers while the request is up.
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_req", "u_registers.snapshot_req"]
reason = "requests of the configuration and snapshot handshakes, from apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.config_ack", "u_registers.snapshot_ack", "u_core_reset.stages", "u_scheduler.ready",
        "flushing_status"]
reason = "acknowledges of both handshakes and the core status seen in STATUS, from clk"

[[crossing]]
scheme = "qualified"
from = ["u_registers.send_enable", "u_registers.send_stream_start", "u_registers.send_scale_first",
        "u_registers.send_scale_second", "u_registers.send_flush"]
reason = "configuration held in the send registers while config_req is up; the core loads it on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset enters through its own two-flop reset synchronizer with asynchronous assertion"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "reset synchronizer flops stay out of the chains and the resets are held inactive while shifting"
