// Lane protocol of one tile, judged at its ports
module sdfec_lane_monitor #(
  parameter string TILE = ""
) (
  input logic clk,
  input logic core_reset,

  input logic inner_rst,
  input logic outer_rst,

  input logic [511:0] inner_rd_data,
  input logic [3:0] inner_rd_valid,
  input logic [3:0] inner_rd_start,
  input logic [15:0] inner_rd_scale,
  input logic [3:0] inner_rd_pass,
  input logic [3:0] inner_rd_bypass,

  input logic [511:0] inner_wb_data,
  input logic [63:0] inner_wb_decision,
  input logic [3:0] inner_wb_valid,
  input logic [3:0] inner_wb_start,
  input logic [15:0] inner_wb_corrections,

  input logic [511:0] outer_rd_data,
  input logic [3:0] outer_rd_valid,
  input logic [3:0] outer_rd_start,
  input logic [15:0] outer_rd_scale,
  input logic [3:0] outer_rd_pass,
  input logic [3:0] outer_rd_bypass,

  input logic [383:0] outer_wb_data,
  input logic [47:0] outer_wb_decision,
  input logic [2:0] outer_wb_valid,
  input logic [2:0] outer_wb_start,
  input logic [11:0] outer_wb_corrections
);

  localparam int DECODE_BEATS = 8;

  // Write-back beat b of the own lane is on the port one edge after the output
  // register took it, 20 cycles after the receive register took read beat b.
  localparam int OWN_EDGES = sdfec_pkg::TILE_LATENCY + 1;

  // The tile's reset reaches its registers one edge after inner_rst, and the
  // cleared outputs are seen on the edge after that.
  localparam int QUIET_EDGES = 3;

  function automatic void report(input string message);
    sdfec_tb.fail($sformatf("%s %s", TILE, message));
  endfunction

  // Eight consecutive beats with start on the first, nothing between decodes;
  // returns the beats seen of the current decode
  function automatic int follow(input string lane, input logic valid, input logic start,
                                input int beat);
    if (valid && start) begin
      if (beat != 0 && beat != DECODE_BEATS)
        report($sformatf("%s: start on beat %0d of a decode", lane, beat));
      return 1;
    end
    if (valid) begin
      if (beat != 0 && beat != DECODE_BEATS) return beat + 1;
      report($sformatf("%s: valid without start outside a decode", lane));
      return 0;
    end
    if (beat != 0 && beat != DECODE_BEATS)
      report($sformatf("%s: valid falls after beat %0d of a decode", lane, beat));
    return 0;
  endfunction

  bit armed = 1'b0;
  int edges = 0;
  int reset_edges = 0;
  logic [1:0] reset_line = '0;

  int read_in_beat [4];
  int read_out_beat [4];
  int back_in_beat [3];
  int back_out_beat [4];

  logic [OWN_EDGES-1:0] own_valid_line;
  logic [OWN_EDGES-1:0] own_start_line;

  // inputs of the last edge, for the hops
  logic [3:0] last_rd_valid;
  logic [3:0] last_rd_start;
  logic [511:0] last_rd_data;
  logic [15:0] last_rd_scale;
  logic [3:0] last_rd_pass;
  logic [3:0] last_rd_bypass;
  logic [2:0] last_wb_valid;
  logic [2:0] last_wb_start;
  logic [383:0] last_wb_data;
  logic [47:0] last_wb_decision;
  logic [11:0] last_wb_corrections;

  task automatic clear();
    for (int lane = 0; lane < 4; lane++) begin
      read_in_beat[lane] = 0;
      read_out_beat[lane] = 0;
      back_out_beat[lane] = 0;
    end
    for (int lane = 0; lane < 3; lane++) back_in_beat[lane] = 0;
    own_valid_line = '0;
    own_start_line = '0;
    last_rd_valid = '0;
    last_rd_start = '0;
    last_wb_valid = '0;
    last_wb_start = '0;
  endtask

  initial clear();

  always @(posedge clk) begin
    // Nothing is judged until the core reset has reached this tile, since the
    // state before it is random in the netlist runs.
    if (core_reset && inner_rst) armed = 1'b1;

    // reset relay, two registers
    edges++;
    if (armed && edges > 2 && outer_rst !== reset_line[1])
      report($sformatf("outer_rst is %0d, inner_rst was %0d two edges before", outer_rst,
                       reset_line[1]));
    reset_line = {reset_line[0], inner_rst};

    if (inner_rst) reset_edges++;
    else reset_edges = 0;
    if (armed && reset_edges >= QUIET_EDGES
        && (|outer_rd_valid || |outer_rd_start || |inner_wb_valid || |inner_wb_start))
      report($sformatf("lane outputs during reset: outer_rd_valid %b, outer_rd_start %b, inner_wb_valid %b, inner_wb_start %b",
                       outer_rd_valid, outer_rd_start, inner_wb_valid, inner_wb_start));

    // A core reset may cut decodes on any lane, so framing restarts after it.
    if (!armed || core_reset || inner_rst) begin
      clear();
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        read_in_beat[lane] = follow($sformatf("inner_rd lane %0d", lane), inner_rd_valid[lane],
                                    inner_rd_start[lane], read_in_beat[lane]);
        read_out_beat[lane] = follow($sformatf("outer_rd lane %0d", lane), outer_rd_valid[lane],
                                     outer_rd_start[lane], read_out_beat[lane]);
        back_out_beat[lane] = follow($sformatf("inner_wb lane %0d", lane), inner_wb_valid[lane],
                                     inner_wb_start[lane], back_out_beat[lane]);
        if (outer_rd_start[lane] && !outer_rd_valid[lane])
          report($sformatf("outer_rd lane %0d: start without valid", lane));
        if (inner_wb_start[lane] && !inner_wb_valid[lane])
          report($sformatf("inner_wb lane %0d: start without valid", lane));
      end
      for (int lane = 0; lane < 3; lane++)
        back_in_beat[lane] = follow($sformatf("outer_wb lane %0d", lane), outer_wb_valid[lane],
                                    outer_wb_start[lane], back_in_beat[lane]);

      // own lane: each read beat returns as a write-back beat a fixed time later
      if (inner_wb_valid[0] !== own_valid_line[OWN_EDGES-1]
          || inner_wb_start[0] !== own_start_line[OWN_EDGES-1])
        report($sformatf("inner_wb lane 0: valid %0d start %0d, read lane 0 had valid %0d start %0d %0d edges before",
                         inner_wb_valid[0], inner_wb_start[0], own_valid_line[OWN_EDGES-1],
                         own_start_line[OWN_EDGES-1], OWN_EDGES));

      // read hops: inner lane m + 1 leaves as outer lane m one register later
      for (int lane = 0; lane < 3; lane++) begin
        if (outer_rd_valid[lane] !== last_rd_valid[lane+1]
            || outer_rd_start[lane] !== last_rd_start[lane+1])
          report($sformatf("outer_rd lane %0d: valid %0d start %0d after inner lane %0d had %0d %0d",
                           lane, outer_rd_valid[lane], outer_rd_start[lane], lane + 1,
                           last_rd_valid[lane+1], last_rd_start[lane+1]));
        else if (last_rd_valid[lane+1]
                 && (outer_rd_data[128*lane +: 128] !== last_rd_data[128*(lane+1) +: 128]
                     || outer_rd_scale[4*lane +: 4] !== last_rd_scale[4*(lane+1) +: 4]
                     || outer_rd_pass[lane] !== last_rd_pass[lane+1]
                     || outer_rd_bypass[lane] !== last_rd_bypass[lane+1]))
          report($sformatf("outer_rd lane %0d: beat differs from inner lane %0d", lane, lane + 1));
      end
      if (outer_rd_valid[3] || outer_rd_start[3] || |outer_rd_data[511:384] || |outer_rd_scale[15:12]
          || outer_rd_pass[3] || outer_rd_bypass[3])
        report("outer_rd lane 3 is not held low");

      // write-back hops: outer lane m leaves as inner lane m + 1 one register later
      for (int lane = 0; lane < 3; lane++) begin
        if (inner_wb_valid[lane+1] !== last_wb_valid[lane]
            || inner_wb_start[lane+1] !== last_wb_start[lane])
          report($sformatf("inner_wb lane %0d: valid %0d start %0d after outer lane %0d had %0d %0d",
                           lane + 1, inner_wb_valid[lane+1], inner_wb_start[lane+1], lane,
                           last_wb_valid[lane], last_wb_start[lane]));
        else if (last_wb_valid[lane]
                 && (inner_wb_data[128*(lane+1) +: 128] !== last_wb_data[128*lane +: 128]
                     || inner_wb_decision[16*(lane+1) +: 16] !== last_wb_decision[16*lane +: 16]
                     || inner_wb_corrections[4*(lane+1) +: 4] !== last_wb_corrections[4*lane +: 4]))
          report($sformatf("inner_wb lane %0d: beat differs from outer lane %0d", lane + 1, lane));
      end

      own_valid_line = {own_valid_line[OWN_EDGES-2:0], inner_rd_valid[0]};
      own_start_line = {own_start_line[OWN_EDGES-2:0], inner_rd_valid[0] & inner_rd_start[0]};
      last_rd_valid = inner_rd_valid;
      last_rd_start = inner_rd_valid & inner_rd_start;
      last_rd_data = inner_rd_data;
      last_rd_scale = inner_rd_scale;
      last_rd_pass = inner_rd_pass;
      last_rd_bypass = inner_rd_bypass;
      last_wb_valid = outer_wb_valid;
      last_wb_start = outer_wb_valid & outer_wb_start;
      last_wb_data = outer_wb_data;
      last_wb_decision = outer_wb_decision;
      last_wb_corrections = outer_wb_corrections;
    end
  end

endmodule

// Monitors on every tile of sdfec_tb.dut, bound into the testbench from this
// file, because the signoff bench itself may not refer into the design. Only
// port names of the tiles are used, so a tile netlist can stand in for its RTL.
module sdfec_lane_monitors;

  `define LANE_MONITOR(NAME) \
    sdfec_lane_monitor #(.TILE(`"u_tile_``NAME`")) u_monitor_``NAME ( \
      .clk(sdfec_tb.clk), \
      .core_reset(!sdfec_tb.rst_n), \
      .inner_rst(sdfec_tb.dut.u_tile_``NAME.inner_rst), \
      .outer_rst(sdfec_tb.dut.u_tile_``NAME.outer_rst), \
      .inner_rd_data(sdfec_tb.dut.u_tile_``NAME.inner_rd_data), \
      .inner_rd_valid(sdfec_tb.dut.u_tile_``NAME.inner_rd_valid), \
      .inner_rd_start(sdfec_tb.dut.u_tile_``NAME.inner_rd_start), \
      .inner_rd_scale(sdfec_tb.dut.u_tile_``NAME.inner_rd_scale), \
      .inner_rd_pass(sdfec_tb.dut.u_tile_``NAME.inner_rd_pass), \
      .inner_rd_bypass(sdfec_tb.dut.u_tile_``NAME.inner_rd_bypass), \
      .inner_wb_data(sdfec_tb.dut.u_tile_``NAME.inner_wb_data), \
      .inner_wb_decision(sdfec_tb.dut.u_tile_``NAME.inner_wb_decision), \
      .inner_wb_valid(sdfec_tb.dut.u_tile_``NAME.inner_wb_valid), \
      .inner_wb_start(sdfec_tb.dut.u_tile_``NAME.inner_wb_start), \
      .inner_wb_corrections(sdfec_tb.dut.u_tile_``NAME.inner_wb_corrections), \
      .outer_rd_data(sdfec_tb.dut.u_tile_``NAME.outer_rd_data), \
      .outer_rd_valid(sdfec_tb.dut.u_tile_``NAME.outer_rd_valid), \
      .outer_rd_start(sdfec_tb.dut.u_tile_``NAME.outer_rd_start), \
      .outer_rd_scale(sdfec_tb.dut.u_tile_``NAME.outer_rd_scale), \
      .outer_rd_pass(sdfec_tb.dut.u_tile_``NAME.outer_rd_pass), \
      .outer_rd_bypass(sdfec_tb.dut.u_tile_``NAME.outer_rd_bypass), \
      .outer_wb_data(sdfec_tb.dut.u_tile_``NAME.outer_wb_data), \
      .outer_wb_decision(sdfec_tb.dut.u_tile_``NAME.outer_wb_decision), \
      .outer_wb_valid(sdfec_tb.dut.u_tile_``NAME.outer_wb_valid), \
      .outer_wb_start(sdfec_tb.dut.u_tile_``NAME.outer_wb_start), \
      .outer_wb_corrections(sdfec_tb.dut.u_tile_``NAME.outer_wb_corrections) \
    );

  `LANE_MONITOR(e0)
  `LANE_MONITOR(e1)
  `LANE_MONITOR(e2)
  `LANE_MONITOR(e3)
  `LANE_MONITOR(w0)
  `LANE_MONITOR(w1)
  `LANE_MONITOR(w2)
  `LANE_MONITOR(w3)
  `undef LANE_MONITOR

endmodule

bind sdfec_tb sdfec_lane_monitors u_lane_monitors ();
