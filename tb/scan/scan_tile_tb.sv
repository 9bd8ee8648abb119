// Scan shift of the tile netlist, with every chain and return path driven and traced
`timescale 1ns/1ps
module scan_tile_tb;

  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic [7:0] inner_scan_in = 'x;
  logic [7:0] outer_scan_in = 'x;
  wire [7:0] inner_scan_out;
  wire [7:0] outer_scan_out;

  // Functional inputs are held at 0 and inner_rst inactive; only the scan pins move.
  sdfec_tile dut (
    .clk(clk),
    .inner_rst(1'b0),
    .inner_scan_en(1'b1),
    .inner_scan_in(inner_scan_in),
    .inner_scan_out(inner_scan_out),
    .inner_rd_data(512'd0),
    .inner_rd_valid(4'd0),
    .inner_rd_start(4'd0),
    .inner_rd_scale(16'd0),
    .inner_rd_pass(4'd0),
    .inner_rd_bypass(4'd0),
    .inner_wb_data(),
    .inner_wb_decision(),
    .inner_wb_valid(),
    .inner_wb_start(),
    .inner_wb_corrections(),
    .outer_rst(),
    .outer_scan_en(),
    .outer_scan_in(outer_scan_in),
    .outer_scan_out(outer_scan_out),
    .outer_rd_data(),
    .outer_rd_valid(),
    .outer_rd_start(),
    .outer_rd_scale(),
    .outer_rd_pass(),
    .outer_rd_bypass(),
    .outer_wb_data(384'd0),
    .outer_wb_decision(48'd0),
    .outer_wb_valid(3'd0),
    .outer_wb_start(3'd0),
    .outer_wb_corrections(12'd0)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // Inputs change on the falling edge and the outputs are read 1 ns later. The
  // inputs are unknown until the first falling edge, so each output stays unknown
  // for exactly its chain's length. Each bit toggles with probability 1/8 over
  // the first SCAN_ACTIVE cycles, which the comparison covers, and then holds,
  // which keeps the logic behind the flops quiet.
  initial begin
    int trace;
    trace = $fopen(`SCAN_TRACE, "w");
    for (int cycle = 0; cycle < `SCAN_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == 0) begin
        inner_scan_in = '0;
        outer_scan_in = '0;
      end else if (cycle < `SCAN_ACTIVE) begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          if ($urandom_range(0, 7) == 0) inner_scan_in[bit_index] = ~inner_scan_in[bit_index];
          if ($urandom_range(0, 7) == 0) outer_scan_in[bit_index] = ~outer_scan_in[bit_index];
        end
      end
      #1;
      $fdisplay(trace, "%b %b %b %b", inner_scan_in, outer_scan_in, outer_scan_out, inner_scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
