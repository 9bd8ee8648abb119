// Hollyhock-SDFEC decoder tile.
// The own lane's beats go to the search and the row store; the chase, select
// and extrinsic stages follow at fixed cycles after beat 0, taken from the
// start bit as it moves down the row store, so that write-back beat b leaves
// the output register exactly TILE_LATENCY cycles after read beat b arrived.
module sdfec_tile #(
  parameter int PATTERNS = sdfec_pkg::PATTERNS
) (
  input  logic clk,

  input  logic inner_rst,
  input  logic inner_scan_en,
  input  logic [7:0] inner_scan_in,
  output logic [7:0] inner_scan_out,

  input  logic [511:0] inner_rd_data,
  input  logic [3:0] inner_rd_valid,
  input  logic [3:0] inner_rd_start,
  input  logic [15:0] inner_rd_scale,
  input  logic [3:0] inner_rd_pass,
  input  logic [3:0] inner_rd_bypass,

  output logic [511:0] inner_wb_data,
  output logic [63:0] inner_wb_decision,
  output logic [3:0] inner_wb_valid,
  output logic [3:0] inner_wb_start,
  output logic [15:0] inner_wb_corrections,

  output logic outer_rst,
  output logic outer_scan_en,
  input  logic [7:0] outer_scan_in,
  output logic [7:0] outer_scan_out,

  output logic [511:0] outer_rd_data,
  output logic [3:0] outer_rd_valid,
  output logic [3:0] outer_rd_start,
  output logic [15:0] outer_rd_scale,
  output logic [3:0] outer_rd_pass,
  output logic [3:0] outer_rd_bypass,

  input  logic [383:0] outer_wb_data,
  input  logic [47:0] outer_wb_decision,
  input  logic [2:0] outer_wb_valid,
  input  logic [2:0] outer_wb_start,
  input  logic [11:0] outer_wb_corrections
);

  localparam int L = (PATTERNS == 32) ? 5 : (PATTERNS == 8) ? 3 : 4;
  localparam int DEPTH = sdfec_pkg::TILE_LATENCY - 1;

  // cycles after beat 0 entered the receive register, for a pipeline of 13
  localparam int LOCATE = 10;
  localparam int CUBE = 11;
  localparam int INVERSE = 12;
  localparam int ROOT = 13;
  localparam int ERROR = 14;
  localparam int METRIC = 15;
  localparam int DECISION = 16;
  localparam int COMPETITOR = 17;
  localparam int ROW = DEPTH - 1;

  // reset and scan
  logic rst;

  always_ff @(posedge clk) begin
    rst <= inner_rst;
    outer_rst <= rst;
  end

  assign outer_scan_en = inner_scan_en;
  assign inner_scan_out = 8'd0;
  assign outer_scan_out = 8'd0;

  // lanes
  logic own_valid;
  logic own_start;
  logic [127:0] own_data;
  logic [3:0] own_scale;
  logic own_pass;
  logic own_bypass;
  logic result_valid;
  logic result_start;
  logic [127:0] result_data;
  logic [15:0] result_decision;
  logic [3:0] result_corrections;

  sdfec_tile_lanes u_lanes (
    .clk(clk),
    .rst(rst),
    .scan_en(inner_scan_en),
    .inner_rd_data(inner_rd_data),
    .inner_rd_valid(inner_rd_valid),
    .inner_rd_start(inner_rd_start),
    .inner_rd_scale(inner_rd_scale),
    .inner_rd_pass(inner_rd_pass),
    .inner_rd_bypass(inner_rd_bypass),
    .inner_wb_data(inner_wb_data),
    .inner_wb_decision(inner_wb_decision),
    .inner_wb_valid(inner_wb_valid),
    .inner_wb_start(inner_wb_start),
    .inner_wb_corrections(inner_wb_corrections),
    .outer_rd_data(outer_rd_data),
    .outer_rd_valid(outer_rd_valid),
    .outer_rd_start(outer_rd_start),
    .outer_rd_scale(outer_rd_scale),
    .outer_rd_pass(outer_rd_pass),
    .outer_rd_bypass(outer_rd_bypass),
    .outer_wb_data(outer_wb_data),
    .outer_wb_decision(outer_wb_decision),
    .outer_wb_valid(outer_wb_valid),
    .outer_wb_start(outer_wb_start),
    .outer_wb_corrections(outer_wb_corrections),
    .own_valid(own_valid),
    .own_start(own_start),
    .own_data(own_data),
    .own_scale(own_scale),
    .own_pass(own_pass),
    .own_bypass(own_bypass),
    .result_valid(result_valid),
    .result_start(result_start),
    .result_data(result_data),
    .result_decision(result_decision),
    .result_corrections(result_corrections)
  );

  // row store and stage strobes
  logic [DEPTH:0] stage_valid;
  logic [DEPTH:0] stage_start;
  logic [127:0] delayed_data;
  logic [127:0] stored_data;

  sdfec_row_store #(
    .DEPTH(DEPTH)
  ) u_row_store (
    .clk(clk),
    .rst(rst),
    .scan_en(inner_scan_en),
    .beat_valid(own_valid),
    .beat_start(own_start),
    .beat_data(own_data),
    .stage_valid(stage_valid),
    .stage_start(stage_start),
    .delayed_data(delayed_data),
    .stored_data(stored_data)
  );

  // scale, pass and bypass of the decode, copied along every eight cycles
  logic [2:0][5:0] control;

  for (genvar copy = 0; copy < 3; copy++) begin : g_control
    logic gated_clk;

    sdfec_icg u_icg (
      .clk(clk),
      .enable(stage_start[8*copy]),
      .test_enable(inner_scan_en),
      .gated_clk(gated_clk)
    );

    logic [5:0] held;

    if (copy == 0) begin : g_first
      always_ff @(posedge gated_clk) begin
        held <= {own_scale, own_pass, own_bypass};
      end
    end else begin : g_next
      always_ff @(posedge gated_clk) begin
        held <= control[copy-1];
      end
    end

    assign control[copy] = held;
  end

  // search
  logic [L:0][2:0] least_magnitude;
  logic [L:0][7:0] least_arrival;
  logic [7:0] syndrome_first;
  logic [7:0] syndrome_third;
  logic row_parity;
  logic [2:0] last_magnitude;

  sdfec_search #(
    .L(L)
  ) u_search (
    .clk(clk),
    .rst(rst),
    .scan_en(inner_scan_en),
    .beat_valid(own_valid),
    .beat_start(own_start),
    .beat_data(own_data),
    .delayed_data(delayed_data),
    .least_magnitude(least_magnitude),
    .least_arrival(least_arrival),
    .syndrome_first(syndrome_first),
    .syndrome_third(syndrome_third),
    .row_parity(row_parity),
    .last_magnitude(last_magnitude)
  );

  // chase
  logic [L-1:0][2:0] magnitude;
  logic [L-1:0][7:0] arrival;
  logic [L-1:0] last;
  logic [2:0] next_magnitude;
  logic [PATTERNS-1:0][7:0] error_first;
  logic [PATTERNS-1:0][7:0] error_second;
  logic [PATTERNS-1:0] has_first;
  logic [PATTERNS-1:0] has_second;
  logic [PATTERNS-1:0][L-1:0] hit_first;
  logic [PATTERNS-1:0][L-1:0] hit_second;
  logic [PATTERNS-1:0] failed;

  sdfec_chase #(
    .L(L)
  ) u_chase (
    .clk(clk),
    .scan_en(inner_scan_en),
    .locate_enable(stage_start[LOCATE]),
    .cube_enable(stage_start[CUBE]),
    .inverse_enable(stage_start[INVERSE]),
    .root_enable(stage_start[ROOT]),
    .error_enable(stage_start[ERROR]),
    .least_magnitude(least_magnitude),
    .least_arrival(least_arrival),
    .syndrome_first(syndrome_first),
    .syndrome_third(syndrome_third),
    .magnitude(magnitude),
    .arrival(arrival),
    .last(last),
    .next_magnitude(next_magnitude),
    .error_first(error_first),
    .error_second(error_second),
    .has_first(has_first),
    .has_second(has_second),
    .hit_first(hit_first),
    .hit_second(hit_second),
    .failed(failed)
  );

  // select
  logic [PATTERNS-1:0] parity_flip;
  logic [L-1:0] decision_index;
  logic [5:0] decision_metric;
  logic decision_found;
  logic [L-1:0] competitor_index;
  logic [5:0] competitor_metric;
  logic competitor_found;

  sdfec_select #(
    .L(L)
  ) u_select (
    .clk(clk),
    .scan_en(inner_scan_en),
    .metric_enable(stage_start[METRIC]),
    .decision_enable(stage_start[DECISION]),
    .competitor_enable(stage_start[COMPETITOR]),
    .magnitude(magnitude),
    .last(last),
    .next_magnitude(next_magnitude),
    .row_parity(row_parity),
    .last_magnitude(last_magnitude),
    .has_first(has_first),
    .has_second(has_second),
    .hit_first(hit_first),
    .hit_second(hit_second),
    .failed(failed),
    .parity_flip(parity_flip),
    .decision_index(decision_index),
    .decision_metric(decision_metric),
    .decision_found(decision_found),
    .competitor_index(competitor_index),
    .competitor_metric(competitor_metric),
    .competitor_found(competitor_found)
  );

  // extrinsic
  sdfec_extrinsic #(
    .L(L)
  ) u_extrinsic (
    .clk(clk),
    .rst(rst),
    .scan_en(inner_scan_en),
    .row_enable(stage_start[ROW]),
    .beat_valid(stage_valid[DEPTH]),
    .beat_start(stage_start[DEPTH]),
    .beat_data(stored_data),
    .scale(control[2][5:2]),
    .pass(control[2][1]),
    .bypass(control[2][0]),
    .arrival(arrival),
    .last(last),
    .error_first(error_first),
    .error_second(error_second),
    .has_first(has_first),
    .has_second(has_second),
    .hit_first(hit_first),
    .hit_second(hit_second),
    .parity_flip(parity_flip),
    .decision_index(decision_index),
    .decision_metric(decision_metric),
    .decision_found(decision_found),
    .competitor_index(competitor_index),
    .competitor_metric(competitor_metric),
    .competitor_found(competitor_found),
    .result_valid(result_valid),
    .result_start(result_start),
    .result_data(result_data),
    .result_decision(result_decision),
    .result_corrections(result_corrections)
  );

endmodule
