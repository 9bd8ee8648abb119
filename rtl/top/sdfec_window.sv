// Window of the last 256 real halves in 16 banks, with the read and write maps.
// Real tile u of row q lives in bank 2u + (q mod 2) at address (q div 2) mod 128,
// so every beat uses one bank pair and the row parity picks the bank in it. The
// maps are rotators between the eight pairs and the eight slot lanes, steered by
// the slot counter, and the address of each pair comes from the schedule record
// that is at that pair's beat.
module sdfec_window
  import sdfec_pkg::*;
#(
  parameter int WRITE_DELAY = TILE_LATENCY + 4
) (
  input  logic               clk,
  input  logic               zero_start,

  // schedule records, stage b reads beat b on the next edge
  input  logic [2:0]         slot,
  input  logic [7:0]         read_first,
  input  logic [7:0]         read_second,
  input  logic [7:0]         read_output,
  input  logic [7:0]         read_young,
  input  logic [7:0][7:0]    read_row,

  // schedule records, stage b writes beat b on the next edge
  input  logic [7:0]         write_first,
  input  logic [7:0]         write_second,
  input  logic [7:0]         write_young,
  input  logic [7:0][7:0]    write_row,
  input  logic [7:0]         write_even,
  input  logic [7:0]         write_hard,
  input  logic [7:0]         write_soft,

  // lanes by slot
  output logic [7:0][63:0]   lane_buffer,
  output logic [3:0][63:0]   odd_lane_real,
  input  logic [7:0][127:0]  lane_writeback,
  input  logic [3:0][15:0]   odd_lane_decision,

  // hard decisions of the output words, by pair
  output logic [7:0][15:0]   pair_signs
);

  logic [15:0]       bank_read_enable;
  logic [15:0][6:0]  bank_read_address;
  logic [15:0][63:0] bank_read_data;
  logic [15:0]       bank_write_enable;
  logic [15:0][6:0]  bank_write_address;
  logic [15:0][63:0] bank_write_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    sdfec_sram u_sram (
      .clk(clk),
      .read_enable(bank_read_enable[bank]),
      .read_address(bank_read_address[bank]),
      .read_data(bank_read_data[bank]),
      .write_enable(bank_write_enable[bank]),
      .write_address(bank_write_address[bank]),
      .write_data(bank_write_data[bank])
    );
  end

  // Beat b of a row r reads real tile b of row r - d(7 - b), with
  // d(7 - b) = LONGEST_DELAY - 12b. Every d is odd, so that word sits in the
  // other bank of the pair from row r's own.
  function automatic logic [7:0] buffer_offset(input int beat);
    return 8'(256 - LONGEST_DELAY + 12 * beat);
  endfunction

  // only a buffer word can belong to a row before the stream
  function automatic logic before_stream(input logic young, input logic [7:0] row, input int beat);
    return young && row < 8'(LONGEST_DELAY - 12 * beat);
  endfunction

  // read addresses
  logic [7:0] startup;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] buffer_row;
      logic [7:0] real_row;
      logic       buffer_read;
      logic       real_read;
      logic       parity;

      startup[b] = zero_start && before_stream(read_young[b], read_row[b], b);
      buffer_row = read_row[b] + buffer_offset(b);
      real_row = read_second[b] ? read_row[b] : read_row[b] - 8'(OUTPUT_LAG);
      buffer_read = (read_first[b] || read_second[b]) && !startup[b];
      real_read = read_second[b] || read_output[b];
      parity = read_row[b][0];

      bank_read_enable[2*b] = parity ? buffer_read : real_read;
      bank_read_enable[2*b+1] = parity ? real_read : buffer_read;
      bank_read_address[2*b] = parity ? buffer_row[7:1] : real_row[7:1];
      bank_read_address[2*b+1] = parity ? real_row[7:1] : buffer_row[7:1];
    end
  end

  // Bank selects for the read data, registered with the read. As in the
  // rotators, each select has its own flop.
  logic [7:0] buffer_low;
  logic [7:0] buffer_high;
  logic [7:0] buffer_startup;
  logic [7:0] real_low;
  logic [7:0] real_high;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      buffer_low[b] <= !startup[b] && read_row[b][0];
      buffer_high[b] <= !startup[b] && !read_row[b][0];
      buffer_startup[b] <= startup[b];
      real_low[b] <= !read_row[b][0];
      real_high[b] <= read_row[b][0];
    end
  end

  // read data; a word before a zero start reads +7 in every position
  logic [7:0][63:0] pair_buffer;
  logic [7:0][63:0] pair_real;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pair_buffer[b] = ({64{buffer_low[b]}} & bank_read_data[2*b])
                       | ({64{buffer_high[b]}} & bank_read_data[2*b+1])
                       | ({64{buffer_startup[b]}} & {16{4'b0111}});
      pair_real[b] = ({64{real_low[b]}} & bank_read_data[2*b])
                     | ({64{real_high[b]}} & bank_read_data[2*b+1]);
      for (int i = 0; i < TILE_POSITIONS; i++) begin
        pair_signs[b][i] = pair_real[b][4*i+3];
      end
    end
  end

  // read map: lane j takes pair (slot - 1 - j) mod 8
  logic [2:0]        read_amount;
  logic [7:0][63:0]  reversed_buffer;
  logic [7:0][63:0]  reversed_real;
  logic [7:0][63:0]  rotated_real;

  assign read_amount = 3'd0 - slot;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      reversed_buffer[m] = pair_buffer[(8 - m) % 8];
      reversed_real[m] = pair_real[(8 - m) % 8];
    end
  end

  sdfec_rotator #(.WIDTH(64)) u_read_buffer (
    .clk(clk),
    .next_amount(read_amount),
    .in_words(reversed_buffer),
    .out_words(lane_buffer)
  );

  // first decodes take their real tile from the feeder, so only odd lanes use it
  sdfec_rotator #(.WIDTH(64)) u_read_real (
    .clk(clk),
    .next_amount(read_amount),
    .in_words(reversed_real),
    .out_words(rotated_real)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      odd_lane_real[i] = rotated_real[2*i+1];
    end
  end

  // lane j writes pair (slot - WRITE_DELAY - 3j) mod 8
  logic [2:0]       write_amount;
  logic [7:0][1:0]  reversed_final;
  logic [7:0][1:0]  rotated_final;

  assign write_amount = 3'(WRITE_DELAY - 1) - slot;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      reversed_final[m] = {write_hard[(8 - m) % 8], write_soft[(8 - m) % 8]};
    end
  end

  sdfec_rotator #(.WIDTH(2)) u_write_final (
    .clk(clk),
    .next_amount(write_amount),
    .in_words(reversed_final),
    .out_words(rotated_final)
  );

  // hard decisions in place of the real tile: +7 for a decision of 0, -7 for 1
  logic [7:0][127:0] lane_write;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_write[j] = lane_writeback[j];
    end
    for (int i = 0; i < 4; i++) begin
      logic as_hard;
      logic as_soft;
      {as_hard, as_soft} = rotated_final[(3 * (2 * i + 1)) % 8];
      for (int p = 0; p < TILE_POSITIONS; p++) begin
        logic       decision;
        logic [3:0] value;
        decision = odd_lane_decision[i][p];
        value = lane_writeback[2*i+1][64+4*p +: 4];
        lane_write[2*i+1][64+4*p +: 4] = ({4{as_hard}} & {decision, !decision, !decision, 1'b1})
                                         | ({4{as_soft}} & value);
      end
    end
  end

  // write map
  logic [7:0][127:0] permuted_write;
  logic [7:0][127:0] pair_write;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      permuted_write[m] = lane_write[(5 * m) % 8];
    end
  end

  sdfec_rotator #(.WIDTH(128)) u_write (
    .clk(clk),
    .next_amount(write_amount),
    .in_words(permuted_write),
    .out_words(pair_write)
  );

  // write addresses and data; a row before a zero start is never read back
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] buffer_row;
      logic       buffer_write;
      logic       real_write;
      logic       parity;

      buffer_row = write_row[b] + buffer_offset(b);
      real_write = write_first[b] || write_second[b];
      buffer_write = real_write && !(zero_start && before_stream(write_young[b], write_row[b], b));
      parity = write_row[b][0];

      bank_write_enable[2*b] = parity ? buffer_write : real_write;
      bank_write_enable[2*b+1] = parity ? real_write : buffer_write;
      bank_write_address[2*b] = parity ? buffer_row[7:1] : write_row[b][7:1];
      bank_write_address[2*b+1] = parity ? write_row[b][7:1] : buffer_row[7:1];
      bank_write_data[2*b] = ({64{parity}} & pair_write[b][63:0])
                             | ({64{write_even[b]}} & pair_write[b][127:64]);
      bank_write_data[2*b+1] = ({64{parity}} & pair_write[b][127:64])
                               | ({64{write_even[b]}} & pair_write[b][63:0]);
    end
  end

endmodule
