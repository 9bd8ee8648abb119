// Row store: every beat of the own lane kept until its write-back beat is formed
module sdfec_row_store #(
  parameter int DEPTH = 18
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_start,
  input  logic [127:0] beat_data,
  output logic [DEPTH:0] stage_valid,
  output logic [DEPTH:0] stage_start,
  output logic [127:0] delayed_data,
  output logic [127:0] stored_data
);

  // stage 0 is the receive register
  logic [DEPTH:0][127:0] stage_data;

  assign stage_valid[0] = beat_valid;
  assign stage_start[0] = beat_start;
  assign stage_data[0] = beat_data;

  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage
    logic gated_clk;

    sdfec_icg u_icg (
      .clk(clk),
      .enable(stage_valid[stage-1]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        stage_valid[stage] <= 1'b0;
        stage_start[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_start[stage] <= stage_start[stage-1];
      end
    end

    always_ff @(posedge gated_clk) begin
      stage_data[stage] <= stage_data[stage-1];
    end
  end

  assign delayed_data = stage_data[1];
  assign stored_data = stage_data[DEPTH];

endmodule
