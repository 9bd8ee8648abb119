// Edge registers of the tile: one register per lane and direction
module sdfec_tile_lanes (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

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
  input  logic [11:0] outer_wb_corrections,

  output logic own_valid,
  output logic own_start,
  output logic [127:0] own_data,
  output logic [3:0] own_scale,
  output logic own_pass,
  output logic own_bypass,

  input  logic result_valid,
  input  logic result_start,
  input  logic [127:0] result_data,
  input  logic [15:0] result_decision,
  input  logic [3:0] result_corrections
);

  // read lanes, captured at the inner edge
  logic [3:0] read_valid;
  logic [3:0] read_start;
  logic [3:0][127:0] read_data;
  logic [3:0][3:0] read_scale;
  logic [3:0] read_pass;
  logic [3:0] read_bypass;

  for (genvar lane = 0; lane < 4; lane++) begin : g_read
    logic gated_clk;

    sdfec_icg u_icg (
      .clk(clk),
      .enable(inner_rd_valid[lane]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid[lane] <= 1'b0;
        read_start[lane] <= 1'b0;
      end else begin
        read_valid[lane] <= inner_rd_valid[lane];
        read_start[lane] <= inner_rd_valid[lane] & inner_rd_start[lane];
      end
    end

    logic [127:0] data;
    logic [3:0] scale;
    logic pass;
    logic bypass;

    always_ff @(posedge gated_clk) begin
      data <= inner_rd_data[128*lane +: 128];
      scale <= inner_rd_scale[4*lane +: 4];
      pass <= inner_rd_pass[lane];
      bypass <= inner_rd_bypass[lane];
    end

    assign read_data[lane] = data;
    assign read_scale[lane] = scale;
    assign read_pass[lane] = pass;
    assign read_bypass[lane] = bypass;
  end

  assign own_valid = read_valid[0];
  assign own_start = read_start[0];
  assign own_data = read_data[0];
  assign own_scale = read_scale[0];
  assign own_pass = read_pass[0];
  assign own_bypass = read_bypass[0];

  // inner lanes 1 to 3 leave as outer lanes 0 to 2; lane 3 faces the next tile's unused lane
  assign outer_rd_data = {128'd0, read_data[3], read_data[2], read_data[1]};
  assign outer_rd_valid = {1'b0, read_valid[3:1]};
  assign outer_rd_start = {1'b0, read_start[3:1]};
  assign outer_rd_scale = {4'd0, read_scale[3], read_scale[2], read_scale[1]};
  assign outer_rd_pass = {1'b0, read_pass[3:1]};
  assign outer_rd_bypass = {1'b0, read_bypass[3:1]};

  // write-back lanes: lane 0 is the tile's output register, lanes 1 to 3 come from the outer edge
  logic [3:0] back_valid_in;
  logic [3:0] back_start_in;
  logic [3:0][127:0] back_data_in;
  logic [3:0][15:0] back_decision_in;
  logic [3:0][3:0] back_corrections_in;

  assign back_valid_in = {outer_wb_valid, result_valid};
  assign back_start_in = {outer_wb_start, result_start};
  assign back_data_in = {outer_wb_data, result_data};
  assign back_decision_in = {outer_wb_decision, result_decision};
  assign back_corrections_in = {outer_wb_corrections, result_corrections};

  for (genvar lane = 0; lane < 4; lane++) begin : g_back
    logic gated_clk;

    sdfec_icg u_icg (
      .clk(clk),
      .enable(back_valid_in[lane]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        inner_wb_valid[lane] <= 1'b0;
        inner_wb_start[lane] <= 1'b0;
      end else begin
        inner_wb_valid[lane] <= back_valid_in[lane];
        inner_wb_start[lane] <= back_valid_in[lane] & back_start_in[lane];
      end
    end

    logic [127:0] data;
    logic [15:0] decision;
    logic [3:0] corrections;

    always_ff @(posedge gated_clk) begin
      data <= back_data_in[lane];
      decision <= back_decision_in[lane];
      corrections <= back_corrections_in[lane];
    end

    assign inner_wb_data[128*lane +: 128] = data;
    assign inner_wb_decision[16*lane +: 16] = decision;
    assign inner_wb_corrections[4*lane +: 4] = corrections;
  end

endmodule
