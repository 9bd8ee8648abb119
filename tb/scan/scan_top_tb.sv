// Scan shift of the top netlist and its eight tiles, with every chain driven and traced
`timescale 1ns/1ps
module scan_top_tb;

  localparam real PERIOD = 10.0;

  // Both clocks run at 100 MHz in phase, as in shift.
  logic clk = 1'b0;
  logic [20:0] scan_in = 'x;
  wire [20:0] scan_out;

  // Functional inputs are held at 0 and both resets inactive; only the scan pins move.
  sdfec_top dut (
    .clk(clk),
    .rst_n(1'b1),
    .din_valid(1'b0),
    .din_row_start(1'b0),
    .din_llr(256'd0),
    .dout_valid(),
    .dout_row_start(),
    .dout_bits(),
    .dout_corrections(),
    .apb_pclk(clk),
    .apb_presetn(1'b1),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_pstrb(4'd0),
    .apb_pprot(3'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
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
        scan_in = '0;
      end else if (cycle < `SCAN_ACTIVE) begin
        for (int bit_index = 0; bit_index < 21; bit_index++) begin
          if ($urandom_range(0, 7) == 0) scan_in[bit_index] = ~scan_in[bit_index];
        end
      end
      #1;
      $fdisplay(trace, "%b %b", scan_in, scan_out);
    end
    $fclose(trace);
    $finish;
  end

endmodule
