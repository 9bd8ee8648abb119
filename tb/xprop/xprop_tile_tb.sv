// Four-state reset check of sdfec_tile, whose control outputs must be known once inner_rst has acted
`timescale 1ns/1ps
module xprop_tile_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam int RESET_CYCLES = 49;
  localparam int X_CYCLES = 6;
  localparam int DECODES = 6;
  localparam int DRAIN_CYCLES = 40;

  logic clk = 1'b0;
  logic inner_rst;
  logic inner_scan_en;
  logic [7:0] inner_scan_in;
  logic [7:0] inner_scan_out;
  logic [511:0] inner_rd_data;
  logic [3:0] inner_rd_valid;
  logic [3:0] inner_rd_start;
  logic [15:0] inner_rd_scale;
  logic [3:0] inner_rd_pass;
  logic [3:0] inner_rd_bypass;
  logic [511:0] inner_wb_data;
  logic [63:0] inner_wb_decision;
  logic [3:0] inner_wb_valid;
  logic [3:0] inner_wb_start;
  logic [15:0] inner_wb_corrections;
  logic outer_rst;
  logic outer_scan_en;
  logic [7:0] outer_scan_in;
  logic [7:0] outer_scan_out;
  logic [511:0] outer_rd_data;
  logic [3:0] outer_rd_valid;
  logic [3:0] outer_rd_start;
  logic [15:0] outer_rd_scale;
  logic [3:0] outer_rd_pass;
  logic [3:0] outer_rd_bypass;
  logic [383:0] outer_wb_data;
  logic [47:0] outer_wb_decision;
  logic [2:0] outer_wb_valid;
  logic [2:0] outer_wb_start;
  logic [11:0] outer_wb_corrections;

  sdfec_tile dut (.*);

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // monitor
  // inner_rst reaches the tile's logic one register after its port, so the
  // outputs are judged from the third clk edge of the reset.
  bit armed = 1'b0;
  int samples = 0;
  int unknown = 0;
  int qualified = 0;

  task automatic miss(input string name, input string value);
    unknown++;
    if (unknown <= 20) $display("unknown %s = %s at %0.3f ns", name, value, $realtime);
  endtask

  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(inner_wb_valid)) miss("inner_wb_valid", $sformatf("%b", inner_wb_valid));
      if ($isunknown(inner_wb_start)) miss("inner_wb_start", $sformatf("%b", inner_wb_start));
      if ($isunknown(outer_rd_valid)) miss("outer_rd_valid", $sformatf("%b", outer_rd_valid));
      if ($isunknown(outer_rd_start)) miss("outer_rd_start", $sformatf("%b", outer_rd_start));
      if ($isunknown(outer_rst)) miss("outer_rst", $sformatf("%b", outer_rst));
      if ($isunknown(outer_scan_en)) miss("outer_scan_en", $sformatf("%b", outer_scan_en));
      for (int lane = 0; lane < 4; lane++) begin
        if (outer_rd_start[lane] === 1'b1) begin
          qualified++;
          if ($isunknown({outer_rd_pass[lane], outer_rd_bypass[lane], outer_rd_scale[4*lane +: 4]}))
            miss($sformatf("outer_rd_pass/bypass/scale[%0d]", lane),
                 $sformatf("%b %b %h", outer_rd_pass[lane], outer_rd_bypass[lane],
                           outer_rd_scale[4*lane +: 4]));
        end
        if (outer_rd_valid[lane] === 1'b1 && $isunknown(outer_rd_data[128*lane +: 128]))
          miss($sformatf("outer_rd_data[%0d]", lane), "");
        if (inner_wb_start[lane] === 1'b1) begin
          qualified++;
          if ($isunknown(inner_wb_corrections[4*lane +: 4]))
            miss($sformatf("inner_wb_corrections[%0d]", lane),
                 $sformatf("%h", inner_wb_corrections[4*lane +: 4]));
        end
        if (inner_wb_valid[lane] === 1'b1
            && $isunknown({inner_wb_data[128*lane +: 128], inner_wb_decision[16*lane +: 16]}))
          miss($sformatf("inner_wb_data/decision[%0d]", lane), "");
      end
    end
  end

  // Random LLRs of -7 to +7. Scale, pass and bypass are known on start beats only,
  // since the tile reads them with start.
  function automatic logic [127:0] random_beat();
    logic [127:0] value;
    for (int position = 0; position < 32; position++) begin
      value[4*position +: 4] = 4'($urandom_range(0, 14) - 7);
    end
    return value;
  endfunction

  task automatic idle_inputs();
    inner_rd_valid = '0;
    inner_rd_start = 'x;
    inner_rd_data = 'x;
    inner_rd_scale = 'x;
    inner_rd_pass = 'x;
    inner_rd_bypass = 'x;
    outer_wb_valid = '0;
    outer_wb_start = 'x;
    outer_wb_data = 'x;
    outer_wb_decision = 'x;
    outer_wb_corrections = 'x;
  endtask

  initial begin
    repeat (X_CYCLES) @(posedge clk);
    #0.1;

    inner_rst = 1'b1;
    inner_scan_en = 1'b0;
    idle_inputs();
    repeat (3) @(posedge clk);
    armed = 1'b1;
    repeat (RESET_CYCLES - 3) @(posedge clk);
    #0.1;
    inner_rst = 1'b0;
    repeat (4) @(posedge clk);

    // decodes on every read lane, write-back beats on the outer lanes
    for (int cycle = 0; cycle < 8 * DECODES; cycle++) begin
      @(posedge clk);
      #0.1;
      idle_inputs();
      for (int lane = 0; lane < 4; lane++) begin
        inner_rd_valid[lane] = 1'b1;
        inner_rd_start[lane] = cycle % 8 == 0;
        inner_rd_data[128*lane +: 128] = random_beat();
        if (cycle % 8 == 0) begin
          inner_rd_scale[4*lane +: 4] = 4'($urandom_range(0, 15));
          inner_rd_pass[lane] = cycle % 16 == 8;
          inner_rd_bypass[lane] = cycle == 8 * (DECODES - 1);
        end
      end
      for (int lane = 0; lane < 3; lane++) begin
        outer_wb_valid[lane] = 1'b1;
        outer_wb_start[lane] = cycle % 8 == 0;
        outer_wb_data[128*lane +: 128] = random_beat();
        outer_wb_decision[16*lane +: 16] = 16'($urandom);
        if (cycle % 8 == 0) outer_wb_corrections[4*lane +: 4] = 4'($urandom_range(0, 8));
      end
    end
    @(posedge clk);
    #0.1;
    idle_inputs();
    repeat (DRAIN_CYCLES) @(posedge clk);

    $display("XPROP sdfec_tile: %0d clk samples after reset, %0d with a qualifier, %0d unknown",
             samples, qualified, unknown);
    if (unknown == 0 && qualified > 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
