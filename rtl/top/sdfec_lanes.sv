// Launch and capture registers of one side's four lanes, at the center's edge
module sdfec_lanes (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // read lanes
  input  logic [3:0][127:0] launch_data,
  input  logic [3:0]        launch_valid,
  input  logic [3:0]        launch_start,
  input  logic [3:0]        scale_first,
  input  logic [3:0]        scale_second,
  input  logic              launch_bypass,
  output logic [511:0]      rd_data,
  output logic [3:0]        rd_valid,
  output logic [3:0]        rd_start,
  output logic [15:0]       rd_scale,
  output logic [3:0]        rd_bypass,

  // write-back lanes
  input  logic [511:0]      wb_data,
  input  logic [63:0]       wb_decision,
  input  logic [3:0]        wb_valid,
  input  logic [15:0]       wb_corrections,
  output logic [3:0][127:0] captured_data,
  output logic [1:0][15:0]  captured_decision,
  output logic [1:0][3:0]   captured_corrections
);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= '0;
      rd_start <= '0;
    end else begin
      rd_valid <= launch_valid;
      rd_start <= launch_start;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic         launch_clk;
    logic         capture_clk;
    logic [127:0] data_q;
    logic [127:0] capture_q;
    logic [3:0]   scale_q;
    logic         bypass_q;

    sdfec_icg u_icg_launch (
      .clk(clk),
      .enable(launch_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(launch_clk)
    );

    always_ff @(posedge launch_clk) begin
      data_q <= launch_data[lane];
      scale_q <= lane % 2 == 1 ? scale_second : scale_first;
      bypass_q <= launch_bypass;
    end

    assign rd_data[128*lane +: 128] = data_q;
    assign rd_scale[4*lane +: 4] = scale_q;
    assign rd_bypass[lane] = bypass_q;

    sdfec_icg u_icg_capture (
      .clk(clk),
      .enable(wb_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= wb_data[128*lane +: 128];
    end

    assign captured_data[lane] = capture_q;

    // Lanes 0 and 2 carry first decodes and lanes 1 and 3 second decodes, so
    // only the odd lanes keep decisions and correction counts.
    if (lane % 2 == 1) begin : gen_second
      logic [15:0] decision_q;
      logic [3:0]  corrections_q;

      always_ff @(posedge capture_clk) begin
        decision_q <= wb_decision[16*lane +: 16];
        corrections_q <= wb_corrections[4*lane +: 4];
      end

      assign captured_decision[lane/2] = decision_q;
      assign captured_corrections[lane/2] = corrections_q;
    end
  end

endmodule
