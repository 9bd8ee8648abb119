// Decided rows to dout, with the correction counts and the row counters.
// Each beat of an output slot brings one real tile's signs from the free bank of
// its pair. The signs wait in short per-pair chains that step every two cycles,
// so tiles 0 to 3 meet on the row's first dout beat and tiles 4 to 7 on its
// second. Correction counts arrive from the second decodes long before the row
// leaves and wait in a store indexed by row number.
module sdfec_output
  import sdfec_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // schedule: output slots at stages 0 to 9, the row one stage before FIRST_BEAT
  input  logic [9:0]       record_output,
  input  logic [7:0]       next_output_row,

  // signs of the output words by pair
  input  logic [7:0][15:0] pair_signs,

  // correction count of a second decode
  input  logic             count_write,
  input  logic [6:0]       count_row,
  input  logic [3:0]       count_value,

  output logic             dout_valid,
  output logic             dout_row_start,
  output logic [63:0]      dout_bits,
  output logic [3:0]       dout_corrections,

  output logic [31:0]      rows_sent,
  output logic [31:0]      corrections_sent,
  output logic [31:0]      rows_failed
);

  // stage at which a row's first dout beat is loaded
  localparam int FIRST_BEAT = 8;

  // sign chains, pair b loaded b + 1 edges after beat 0 is read
  logic [7:0][15:0] sign_out;

  for (genvar b = 0; b < 8; b++) begin : gen_pair
    localparam int STAGES = (FIRST_BEAT + b / 4 - b) / 2;

    logic [STAGES-1:0][15:0] chain;

    for (genvar m = 0; m < STAGES; m++) begin : gen_stage
      logic        stage_clk;
      logic [15:0] signs;

      sdfec_icg u_icg (
        .clk(clk),
        .enable(record_output[b + 2 * m + 1]),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
      );

      if (m == 0) begin : gen_head
        always_ff @(posedge stage_clk) begin
          signs <= pair_signs[b];
        end
      end else begin : gen_step
        always_ff @(posedge stage_clk) begin
          signs <= chain[m-1];
        end
      end

      assign chain[m] = signs;
    end

    assign sign_out[b] = chain[STAGES-1];
  end

  // Correction store, one entry per row modulo 128. A count is stored one
  // cycle after its write-back, from registers that hold the value and the
  // entry decoded into groups of 8, so the 512 store flops see no slot or row
  // decode. The row leaves about 123 rows later.
  logic [15:0]       store_group;
  logic [7:0]        store_entry;
  logic [3:0]        store_value;
  logic [127:0][3:0] count_store;
  logic              store_clk;

  always_ff @(posedge clk) begin
    store_group <= !rst && count_write ? 16'd1 << count_row[6:3] : '0;
  end

  sdfec_icg u_icg_store (.clk(clk), .enable(count_write), .test_enable(scan_en), .gated_clk(store_clk));

  always_ff @(posedge store_clk) begin
    store_entry <= 8'd1 << count_row[2:0];
    store_value <= count_value;
  end

  for (genvar entry = 0; entry < 128; entry++) begin : gen_count
    logic       entry_clk;
    logic [3:0] count;

    sdfec_icg u_icg (
      .clk(clk),
      .enable(store_group[entry / 8] && store_entry[entry % 8]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      count <= store_value;
    end

    assign count_store[entry] = count;
  end

  // The count of the next row to leave is selected through a one-hot decode
  // of its row number, 16 groups of 8 entries, registered a cycle ahead.
  logic [6:0]  leaving_row;
  logic [15:0] count_group;
  logic [7:0]  count_entry;
  logic [3:0]  leaving_count;
  logic        leaving_clk;

  assign leaving_row = 7'(next_output_row - 8'(OUTPUT_LAG));

  sdfec_icg u_icg_leaving (
    .clk(clk),
    .enable(record_output[FIRST_BEAT - 1]),
    .test_enable(scan_en),
    .gated_clk(leaving_clk)
  );

  always_ff @(posedge leaving_clk) begin
    count_group <= 16'd1 << leaving_row[6:3];
    count_entry <= 8'd1 << leaving_row[2:0];
  end

  always_comb begin
    leaving_count = '0;
    for (int group = 0; group < 16; group++) begin
      logic [3:0] in_group;
      in_group = '0;
      for (int entry = 0; entry < 8; entry++) begin
        in_group = in_group | ({4{count_entry[entry]}} & count_store[8*group + entry]);
      end
      leaving_count = leaving_count | ({4{count_group[group]}} & in_group);
    end
  end

  // dout
  logic first_beat;
  logic second_beat;
  logic dout_clk;

  assign first_beat = record_output[FIRST_BEAT];
  assign second_beat = record_output[FIRST_BEAT + 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      dout_valid <= 1'b0;
      dout_row_start <= 1'b0;
    end else begin
      dout_valid <= first_beat || second_beat;
      dout_row_start <= first_beat;
    end
  end

  sdfec_icg u_icg_dout (
    .clk(clk),
    .enable(first_beat || second_beat),
    .test_enable(scan_en),
    .gated_clk(dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    dout_bits <= ({64{first_beat}} & sign_out[3:0]) | ({64{second_beat}} & sign_out[7:4]);
    if (first_beat) begin
      dout_corrections <= leaving_count;
    end
  end

  // row counters, clocked only in reset and on a row's first beat
  logic counter_clk;

  sdfec_icg u_icg_counters (
    .clk(clk),
    .enable(rst || (dout_valid && dout_row_start)),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (rst) begin
      rows_sent <= '0;
      corrections_sent <= '0;
      rows_failed <= '0;
    end else begin
      rows_sent <= rows_sent + 32'd1;
      if (dout_corrections == COUNT_FAILED) begin
        rows_failed <= rows_failed + 32'd1;
      end else begin
        corrections_sent <= corrections_sent + 32'(dout_corrections);
      end
    end
  end

endmodule
