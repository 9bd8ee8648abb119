// Input rows for the first decodes. A row's first beat waits in a hold buffer
// until its second beat completes it; from then on the two halves move down row
// buffers in step with the decode, so each real tile sits at a fixed buffer on
// the cycle that its beat needs it and no read multiplexer is needed. A first
// decode always starts at the even slot right after the row completes.
module sdfec_feeder
  import sdfec_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             ready,
  input  logic             din_valid,
  input  logic             din_row_start,
  input  logic [255:0]     din_llr,
  output logic             commit,

  // slot of schedule stage 0, first decodes at stages 0, 2, 4 and 6, and
  // any record in the schedule
  input  logic [2:0]       slot,
  input  logic [3:0]       first_at,
  input  logic             busy,

  // real half of the even lanes
  output logic [3:0][63:0] even_lane_real
);

  localparam int TILE_BITS = TILE_POSITIONS * LLR_BITS;

  // input beats
  logic           row_open;
  logic           first_beat;
  logic [255:0]   saturated;

  assign first_beat = ready && din_valid && din_row_start;
  assign commit = ready && din_valid && !din_row_start && row_open;

  always_ff @(posedge clk) begin
    if (rst || !ready) begin
      row_open <= 1'b0;
    end else if (first_beat) begin
      row_open <= 1'b1;
    end else if (commit) begin
      row_open <= 1'b0;
    end
  end

  // -8 is taken as -7
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      saturated[4*i +: 4] = din_llr[4*i +: 4] == 4'b1000 ? 4'b1001 : din_llr[4*i +: 4];
    end
  end

  // row buffers, each behind its own clock gate
  logic [3:0][TILE_BITS-1:0] hold;
  logic [3:0][TILE_BITS-1:0] first_committed;
  logic [3:0][TILE_BITS-1:0] first_started;
  logic [1:0][TILE_BITS-1:0] first_late;
  logic [3:0][TILE_BITS-1:0] second_committed;
  logic [3:0][TILE_BITS-1:0] second_started;
  logic [3:0][TILE_BITS-1:0] second_beat2;
  logic [3:0][TILE_BITS-1:0] second_beat4;
  logic [1:0][TILE_BITS-1:0] second_late;

  logic clk_hold;
  logic clk_commit;
  logic clk_start;
  logic clk_beat2;
  logic clk_beat4;
  logic clk_beat6;

  sdfec_icg u_icg_hold (.clk(clk), .enable(first_beat), .test_enable(scan_en), .gated_clk(clk_hold));
  sdfec_icg u_icg_commit (.clk(clk), .enable(commit), .test_enable(scan_en), .gated_clk(clk_commit));
  sdfec_icg u_icg_start (.clk(clk), .enable(first_at[0]), .test_enable(scan_en), .gated_clk(clk_start));
  sdfec_icg u_icg_beat2 (.clk(clk), .enable(first_at[1]), .test_enable(scan_en), .gated_clk(clk_beat2));
  sdfec_icg u_icg_beat4 (.clk(clk), .enable(first_at[2]), .test_enable(scan_en), .gated_clk(clk_beat4));
  sdfec_icg u_icg_beat6 (.clk(clk), .enable(first_at[3]), .test_enable(scan_en), .gated_clk(clk_beat6));

  always_ff @(posedge clk_hold) begin
    hold <= saturated;
  end

  always_ff @(posedge clk_commit) begin
    first_committed <= hold;
    second_committed <= saturated;
  end

  always_ff @(posedge clk_start) begin
    first_started <= first_committed;
    second_started <= second_committed;
  end

  always_ff @(posedge clk_beat2) begin
    first_late <= first_started[3:2];
    second_beat2 <= second_started;
  end

  always_ff @(posedge clk_beat4) begin
    second_beat4 <= second_beat2;
  end

  always_ff @(posedge clk_beat6) begin
    second_late <= second_beat4[3:2];
  end

  // tile b as its beat's read data arrives
  logic [7:0][TILE_BITS-1:0] tile_at_beat;
  logic [7:0][TILE_BITS-1:0] reversed_tiles;
  logic [7:0][TILE_BITS-1:0] rotated_tiles;

  assign tile_at_beat[0] = first_started[0];
  assign tile_at_beat[1] = first_started[1];
  assign tile_at_beat[2] = first_late[0];
  assign tile_at_beat[3] = first_late[1];
  assign tile_at_beat[4] = second_beat4[0];
  assign tile_at_beat[5] = second_beat4[1];
  assign tile_at_beat[6] = second_late[0];
  assign tile_at_beat[7] = second_late[1];

  // lane j takes beat (slot - 1 - j) mod 8, as in the read map
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      reversed_tiles[m] = tile_at_beat[(8 - m) % 8];
    end
  end

  sdfec_rotator #(.WIDTH(TILE_BITS), .AMOUNT(3'd0)) u_rotator (
    .clk(clk),
    .scan_en(scan_en),
    .enable(busy),
    .slot(slot),
    .in_words(reversed_tiles),
    .out_words(rotated_tiles)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      even_lane_real[i] = rotated_tiles[2*i];
    end
  end

endmodule
