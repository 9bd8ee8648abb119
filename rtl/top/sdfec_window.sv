// Window of the last 256 real halves in 16 banks, with the read and write maps.
// Real tile u of row q lives in bank 2u + (q mod 2) at address (q div 2) mod 128,
// so every beat uses one bank pair and the row parity picks the bank in it. The
// maps are rotators between the eight pairs and the eight slot lanes, steered by
// the slot counter. We take each pair's addresses, enables and data selects from
// registers loaded a cycle ahead from the schedule record, so the SRAM pins and
// the wide selects see no logic from the scheduler.
module sdfec_window
  import sdfec_pkg::*;
#(
  parameter int WRITE_DELAY = TILE_LATENCY + 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               next_zero_start,

  // a decode or an output read anywhere in the schedule
  input  logic               busy,

  // schedule records as stage b holds them on the next cycle, read on the edge after
  input  logic [2:0]         slot,
  input  logic [7:0]         next_read_first,
  input  logic [7:0]         next_read_second,
  input  logic [7:0]         next_read_output,
  input  logic [7:0]         next_read_young,
  input  logic [7:0][7:0]    next_read_row,

  // write line as stage b holds it on the next cycle, written on the edge after
  input  logic [7:0]         next_write_first,
  input  logic [7:0]         next_write_second,
  input  logic [7:0]         next_write_young,
  input  logic [7:0][7:0]    next_write_row,
  input  logic [7:0]         next_write_hard,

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

  // Read enables stay on the free-running clock so that they fall after the
  // last record. Addresses and selects load only while a record is near. The
  // addresses of beat 0 come from the scheduler's entry, which follows din in
  // the same cycle, so they load on every edge; those of beats 1 to 7 come from
  // the history line's registers, and their gate's enable with them. With the
  // entry in that enable, it missed the gate's setup by 56.8 ps after the clock
  // tree (top run 18a).
  logic       read_next;
  logic       read_recorded;
  logic       read_active;
  logic       address_clk;
  logic       select_clk;
  logic [7:0] read_startup;
  logic [7:0] read_parity;

  assign read_next = |next_read_first || |next_read_second || |next_read_output;
  assign read_recorded = |next_read_first[7:1] || |next_read_second[7:1] || |next_read_output[7:1];

  always_ff @(posedge clk) begin
    read_active <= read_next;
  end

  sdfec_icg u_icg_read_address (.clk(clk), .enable(read_recorded), .test_enable(scan_en), .gated_clk(address_clk));
  sdfec_icg u_icg_read_select (.clk(clk), .enable(read_active), .test_enable(scan_en), .gated_clk(select_clk));

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic second;
      logic startup;
      logic buffer_read;
      logic real_read;
      logic parity;

      second = !rst && next_read_second[b];
      startup = next_zero_start && before_stream(next_read_young[b], next_read_row[b], b);
      buffer_read = !rst && (next_read_first[b] || second) && !startup;
      real_read = second || (!rst && next_read_output[b]);
      parity = next_read_row[b][0];

      bank_read_enable[2*b] <= parity ? buffer_read : real_read;
      bank_read_enable[2*b+1] <= parity ? real_read : buffer_read;
    end
  end

  logic [7:0]      next_startup;
  logic [7:0]      next_parity;
  logic [15:0][6:0] next_read_address;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] buffer_row;
      logic [7:0] real_row;
      logic       parity;

      buffer_row = next_read_row[b] + buffer_offset(b);
      real_row = next_read_second[b] ? next_read_row[b] : next_read_row[b] - 8'(OUTPUT_LAG);
      parity = next_read_row[b][0];

      next_startup[b] = next_zero_start && before_stream(next_read_young[b], next_read_row[b], b);
      next_parity[b] = parity;
      next_read_address[2*b] = parity ? buffer_row[7:1] : real_row[7:1];
      next_read_address[2*b+1] = parity ? real_row[7:1] : buffer_row[7:1];
    end
  end

  always_ff @(posedge clk) begin
    read_startup[0] <= next_startup[0];
    read_parity[0] <= next_parity[0];
    bank_read_address[1:0] <= next_read_address[1:0];
  end

  always_ff @(posedge address_clk) begin
    read_startup[7:1] <= next_startup[7:1];
    read_parity[7:1] <= next_parity[7:1];
    bank_read_address[15:2] <= next_read_address[15:2];
  end

  // Bank selects for the read data, registered with the read. Each select
  // drives the 64 bits of one pair.
  logic [7:0] buffer_low;
  logic [7:0] buffer_high;
  logic [7:0] buffer_startup;
  logic [7:0] real_low;
  logic [7:0] real_high;

  always_ff @(posedge select_clk) begin
    for (int b = 0; b < 8; b++) begin
      buffer_low[b] <= !read_startup[b] && read_parity[b];
      buffer_high[b] <= !read_startup[b] && !read_parity[b];
      buffer_startup[b] <= read_startup[b];
      real_low[b] <= !read_parity[b];
      real_high[b] <= read_parity[b];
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
  logic [7:0][63:0] reversed_buffer;
  logic [7:0][63:0] reversed_real;
  logic [7:0][63:0] rotated_real;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      reversed_buffer[m] = pair_buffer[(8 - m) % 8];
      reversed_real[m] = pair_real[(8 - m) % 8];
    end
  end

  sdfec_rotator #(.WIDTH(64), .AMOUNT(3'd0)) u_read_buffer (
    .clk(clk),
    .scan_en(scan_en),
    .enable(busy),
    .slot(slot),
    .in_words(reversed_buffer),
    .out_words(lane_buffer)
  );

  // first decodes take their real tile from the feeder, so only odd lanes use it
  sdfec_rotator #(.WIDTH(64), .AMOUNT(3'd0)) u_read_real (
    .clk(clk),
    .scan_en(scan_en),
    .enable(busy),
    .slot(slot),
    .in_words(reversed_real),
    .out_words(rotated_real)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      odd_lane_real[i] = rotated_real[2*i+1];
    end
  end

  // write map: lane j writes pair (slot - WRITE_DELAY - 3j) mod 8
  localparam logic [2:0] WRITE_AMOUNT = 3'(WRITE_DELAY - 1);

  logic [7:0][127:0] permuted_write;
  logic [7:0][15:0]  permuted_decision;
  logic [7:0][127:0] pair_write;
  logic [7:0][15:0]  pair_decision;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      permuted_write[m] = lane_writeback[(5 * m) % 8];
      permuted_decision[m] = m % 2 == 1 ? odd_lane_decision[((5 * m) % 8) / 2] : '0;
    end
  end

  sdfec_rotator #(.WIDTH(128), .AMOUNT(WRITE_AMOUNT)) u_write (
    .clk(clk),
    .scan_en(scan_en),
    .enable(busy),
    .slot(slot),
    .in_words(permuted_write),
    .out_words(pair_write)
  );

  // decisions of the second decodes, for real tiles written as hard decisions
  sdfec_rotator #(.WIDTH(16), .AMOUNT(WRITE_AMOUNT)) u_write_final (
    .clk(clk),
    .scan_en(scan_en),
    .enable(busy),
    .slot(slot),
    .in_words(permuted_decision),
    .out_words(pair_decision)
  );

  // write addresses, enables and data selects; a row before a zero start is never read back
  logic [7:0] low_buffer;
  logic [7:0] low_soft;
  logic [7:0] low_hard;
  logic [7:0] high_buffer;
  logic [7:0] high_soft;
  logic [7:0] high_hard;
  logic       write_next;
  logic       write_clk;

  assign write_next = |next_write_first || |next_write_second;

  sdfec_icg u_icg_write (.clk(clk), .enable(write_next), .test_enable(scan_en), .gated_clk(write_clk));

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic buffer_write;
      logic real_write;
      logic parity;

      real_write = !rst && (next_write_first[b] || next_write_second[b]);
      buffer_write = real_write
                     && !(next_zero_start && before_stream(next_write_young[b], next_write_row[b], b));
      parity = next_write_row[b][0];

      bank_write_enable[2*b] <= parity ? buffer_write : real_write;
      bank_write_enable[2*b+1] <= parity ? real_write : buffer_write;
    end
  end

  always_ff @(posedge write_clk) begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] buffer_row;
      logic       parity;
      logic       hard;

      buffer_row = next_write_row[b] + buffer_offset(b);
      parity = next_write_row[b][0];
      hard = next_write_hard[b];

      bank_write_address[2*b] <= parity ? buffer_row[7:1] : next_write_row[b][7:1];
      bank_write_address[2*b+1] <= parity ? next_write_row[b][7:1] : buffer_row[7:1];
      low_buffer[b] <= parity;
      low_soft[b] <= !parity && !hard;
      low_hard[b] <= !parity && hard;
      high_buffer[b] <= !parity;
      high_soft[b] <= parity && !hard;
      high_hard[b] <= parity && hard;
    end
  end

  // The real half goes to the bank of the row's parity, as written back or as
  // hard decisions (+7 for a decision of 0, -7 for 1).
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < TILE_POSITIONS; p++) begin
        logic       decision;
        logic [3:0] hard_value;
        logic [3:0] buffer_value;
        logic [3:0] real_value;

        decision = pair_decision[b][p];
        hard_value = {decision, !decision, !decision, 1'b1};
        buffer_value = pair_write[b][4*p +: 4];
        real_value = pair_write[b][64+4*p +: 4];
        bank_write_data[2*b][4*p +: 4] = ({4{low_buffer[b]}} & buffer_value)
                                         | ({4{low_soft[b]}} & real_value)
                                         | ({4{low_hard[b]}} & hard_value);
        bank_write_data[2*b+1][4*p +: 4] = ({4{high_buffer[b]}} & buffer_value)
                                           | ({4{high_soft[b]}} & real_value)
                                           | ({4{high_hard[b]}} & hard_value);
      end
    end
  end

endmodule
