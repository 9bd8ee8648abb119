# file: rtl/top/sdfec_lanes.sv
# Deliberate test bug: one more register on the write-back hop into the center,
# while the write strobes keep their schedule
s/^    logic \[127:0\] capture_q;$/    logic [127:0] capture_q;\n    logic [127:0] capture_early;/
s/^      capture_q <= wb_data\[128\*lane +: 128\];$/      capture_early <= wb_data[128*lane +: 128];\n      capture_q <= capture_early;/
