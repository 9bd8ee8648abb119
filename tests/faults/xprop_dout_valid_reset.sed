# file: rtl/top/sdfec_output.sv
# Deliberate test bug: dout_valid loses its synchronous reset
/^ *dout_valid <= 1'b0;$/d
