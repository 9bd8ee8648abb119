// Least reliable positions, syndromes and parity of a row, beat by beat.
// While a beat sits in the receive register, every lane is ranked inside its
// half (16 lanes) by key (magnitude, lane). One cycle later the L + 1 smallest
// of each half are taken in order, with their places among both halves, and one
// cycle after that they are merged into the running list, whose entries are
// earlier arrivals and so win ties. The syndromes are accumulated by Horner's
// rule and finished one cycle after beat 7.
module sdfec_search #(
  parameter int L = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic beat_valid,
  input  logic beat_start,
  input  logic [127:0] beat_data,
  input  logic [127:0] delayed_data,
  output logic [L:0][2:0] least_magnitude,
  output logic [L:0][7:0] least_arrival,
  output logic [7:0] syndrome_first,
  output logic [7:0] syndrome_third,
  output logic row_parity,
  output logic [2:0] last_magnitude
);

  import sdfec_gf_pkg::*;

  localparam int KEEP = L + 1;

  // the locator of buffer lane j in beat b is BETA^(142 - j + 16 b), of real lane j BETA^(142 - j - 16 b)
  localparam logic [7:0] BUFFER_STEP_FIRST = beta_power(-16);
  localparam logic [7:0] REAL_STEP_FIRST = beta_power(16);
  localparam logic [7:0] BUFFER_STEP_THIRD = beta_power(-48);
  localparam logic [7:0] REAL_STEP_THIRD = beta_power(48);
  localparam logic [7:0] BUFFER_END_FIRST = beta_power(112);
  localparam logic [7:0] REAL_END_FIRST = beta_power(-112);
  localparam logic [7:0] BUFFER_END_THIRD = beta_power(336);
  localparam logic [7:0] REAL_END_THIRD = beta_power(-336);

  localparam logic [31:0][7:0] LANE_FIRST = lane_powers(1);
  localparam logic [31:0][7:0] LANE_THIRD = lane_powers(3);

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int index = 0; index < 8; index++) begin
      pairs[index] = 2'(bits[2*index]) + 2'(bits[2*index+1]);
    end
    for (int index = 0; index < 4; index++) begin
      quads[index] = 3'(pairs[2*index]) + 3'(pairs[2*index+1]);
    end
    for (int index = 0; index < 2; index++) begin
      octets[index] = 4'(quads[2*index]) + 4'(quads[2*index+1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  // beat number
  logic [2:0] beat_count;
  logic [2:0] beat_index;

  assign beat_index = beat_start ? 3'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 3'd0;
    end else if (beat_valid) begin
      beat_count <= beat_index + 3'd1;
    end
  end

  // magnitudes and hard decisions
  logic [31:0][2:0] magnitude;
  logic [31:0] hard;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      hard[lane] = beat_data[4*lane+3];
      magnitude[lane] = hard[lane] ? 3'(-beat_data[4*lane +: 4]) : beat_data[4*lane +: 3];
    end
  end

  // rank of each lane inside its half, saturated at KEEP
  logic [1:0][15:0][15:0] precedes;
  logic [1:0][15:0][2:0] half_rank;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int lane = 0; lane < 16; lane++) begin
        logic [4:0] count;
        for (int other = 0; other < 16; other++) begin
          if (other < lane) begin
            precedes[half][lane][other] = magnitude[16*half+other] <= magnitude[16*half+lane];
          end else begin
            precedes[half][lane][other] = magnitude[16*half+other] < magnitude[16*half+lane];
          end
        end
        count = count_ones(precedes[half][lane]);
        half_rank[half][lane] = (count < 5'(KEEP)) ? count[2:0] : 3'(KEEP);
      end
    end
  end

  // syndrome terms of the beat; lane 31 of beat 7 is position 255, which has no locator
  logic [31:0] syndrome_hard;
  logic [7:0] buffer_first;
  logic [7:0] real_first;
  logic [7:0] buffer_third;
  logic [7:0] real_third;

  always_comb begin
    syndrome_hard = hard;
    syndrome_hard[31] = hard[31] & (beat_index != 3'd7);
    buffer_first = 8'd0;
    real_first = 8'd0;
    buffer_third = 8'd0;
    real_third = 8'd0;
    for (int lane = 0; lane < 16; lane++) begin
      if (syndrome_hard[lane]) begin
        buffer_first ^= LANE_FIRST[lane];
        buffer_third ^= LANE_THIRD[lane];
      end
      if (syndrome_hard[16+lane]) begin
        real_first ^= LANE_FIRST[16+lane];
        real_third ^= LANE_THIRD[16+lane];
      end
    end
  end

  // beat stage
  logic beat_clk;
  logic [1:0][15:0][2:0] rank;
  logic [2:0] rank_beat;
  logic rank_first;
  logic rank_valid;
  logic [7:0] buffer_sum_first;
  logic [7:0] real_sum_first;
  logic [7:0] buffer_sum_third;
  logic [7:0] real_sum_third;
  logic parity_sum;
  logic row_done;

  sdfec_icg u_beat_icg (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_valid <= 1'b0;
      row_done <= 1'b0;
    end else begin
      rank_valid <= beat_valid;
      row_done <= beat_valid & (beat_index == 3'd7);
    end
  end

  always_ff @(posedge beat_clk) begin
    rank <= half_rank;
    rank_beat <= beat_index;
    rank_first <= beat_start;
    if (beat_start) begin
      buffer_sum_first <= buffer_first;
      real_sum_first <= real_first;
      buffer_sum_third <= buffer_third;
      real_sum_third <= real_third;
      parity_sum <= ^hard;
    end else begin
      buffer_sum_first <= gf_mul(buffer_sum_first, BUFFER_STEP_FIRST) ^ buffer_first;
      real_sum_first <= gf_mul(real_sum_first, REAL_STEP_FIRST) ^ real_first;
      buffer_sum_third <= gf_mul(buffer_sum_third, BUFFER_STEP_THIRD) ^ buffer_third;
      real_sum_third <= gf_mul(real_sum_third, REAL_STEP_THIRD) ^ real_third;
      parity_sum <= parity_sum ^ (^hard);
    end
    if (beat_index == 3'd7) begin
      last_magnitude <= magnitude[31];
    end
  end

  // head of each half in order, from the ranks and the beat one stage down the row store
  logic [31:0][2:0] delayed_magnitude;
  logic [1:0][KEEP-1:0][2:0] head_magnitude;
  logic [1:0][KEEP-1:0][3:0] head_lane;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      delayed_magnitude[lane] = delayed_data[4*lane+3] ? 3'(-delayed_data[4*lane +: 4]) : delayed_data[4*lane +: 3];
    end
    for (int half = 0; half < 2; half++) begin
      for (int slot = 0; slot < KEEP; slot++) begin
        head_magnitude[half][slot] = 3'd0;
        head_lane[half][slot] = 4'd0;
        for (int lane = 0; lane < 16; lane++) begin
          if (rank[half][lane] == 3'(slot)) begin
            head_magnitude[half][slot] |= delayed_magnitude[16*half+lane];
            head_lane[half][slot] |= 4'(lane);
          end
        end
      end
    end
  end

  // place of each head entry among both halves, one-hot over the first KEEP places
  logic [1:0][KEEP-1:0][KEEP-1:0] head_place;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int entry = 0; entry < KEEP; entry++) begin
        logic [3:0] place;
        place = 4'(entry);
        for (int other = 0; other < KEEP; other++) begin
          if (half == 0) begin
            place += 4'(head_magnitude[1][other] < head_magnitude[0][entry]);
          end else begin
            place += 4'(head_magnitude[0][other] <= head_magnitude[1][entry]);
          end
        end
        for (int slot = 0; slot < KEEP; slot++) begin
          head_place[half][entry][slot] = place == 4'(slot);
        end
      end
    end
  end

  logic head_clk;
  logic [1:0][KEEP-1:0][2:0] list_magnitude;
  logic [1:0][KEEP-1:0][3:0] list_lane;
  logic [1:0][KEEP-1:0][KEEP-1:0] list_place;
  logic [2:0] list_beat;
  logic list_first;
  logic list_valid;

  sdfec_icg u_head_icg (
    .clk(clk),
    .enable(rank_valid),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      list_valid <= 1'b0;
    end else begin
      list_valid <= rank_valid;
    end
  end

  always_ff @(posedge head_clk) begin
    list_magnitude <= head_magnitude;
    list_lane <= head_lane;
    list_place <= head_place;
    list_beat <= rank_beat;
    list_first <= rank_first;
  end

  // merge with the running list. An entry's place is its index plus the
  // entries of the other lists ahead of it; the counts over a sorted list come
  // as thermometer codes, so every place test is an AND-OR of one-hot terms.
  logic [KEEP-1:0][2:0] state_magnitude;
  logic [KEEP-1:0][7:0] state_arrival;
  logic [KEEP-1:0][1:0][KEEP:0] state_ahead;
  logic [1:0][KEEP-1:0][KEEP:0] list_ahead;
  logic [KEEP-1:0][KEEP-1:0] state_slot;
  logic [1:0][KEEP-1:0][KEEP-1:0] list_slot;
  logic [KEEP-1:0][2:0] merged_magnitude;
  logic [KEEP-1:0][7:0] merged_arrival;

  function automatic logic [KEEP:0] ones_to_count(input logic [KEEP-1:0] thermometer);
    logic [KEEP:0] one_hot;
    for (int count = 0; count <= KEEP; count++) begin
      one_hot[count] = (count == 0 || thermometer[count-1]) && (count == KEEP || !thermometer[count]);
    end
    return one_hot;
  endfunction

  always_comb begin
    for (int entry = 0; entry < KEEP; entry++) begin
      for (int half = 0; half < 2; half++) begin
        logic [KEEP-1:0] smaller;
        logic [KEEP-1:0] not_larger;
        for (int other = 0; other < KEEP; other++) begin
          smaller[other] = list_magnitude[half][other] < state_magnitude[entry];
          not_larger[other] = !list_first && state_magnitude[other] <= list_magnitude[half][entry];
        end
        state_ahead[entry][half] = ones_to_count(smaller);
        list_ahead[half][entry] = ones_to_count(not_larger);
      end
    end
    for (int entry = 0; entry < KEEP; entry++) begin
      for (int slot = 0; slot < KEEP; slot++) begin
        state_slot[entry][slot] = 1'b0;
        for (int first = 0; first <= KEEP; first++) begin
          for (int second = 0; second <= KEEP; second++) begin
            if (entry + first + second == slot) begin
              state_slot[entry][slot] |= state_ahead[entry][0][first] & state_ahead[entry][1][second];
            end
          end
        end
        state_slot[entry][slot] &= !list_first;
        for (int half = 0; half < 2; half++) begin
          list_slot[half][entry][slot] = 1'b0;
          for (int ahead = 0; ahead <= slot; ahead++) begin
            list_slot[half][entry][slot] |= list_ahead[half][entry][ahead] & list_place[half][entry][slot-ahead];
          end
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < KEEP; slot++) begin
      merged_magnitude[slot] = 3'd0;
      merged_arrival[slot] = 8'd0;
      for (int entry = 0; entry < KEEP; entry++) begin
        if (state_slot[entry][slot]) begin
          merged_magnitude[slot] |= state_magnitude[entry];
          merged_arrival[slot] |= state_arrival[entry];
        end
        for (int half = 0; half < 2; half++) begin
          if (list_slot[half][entry][slot]) begin
            merged_magnitude[slot] |= list_magnitude[half][entry];
            merged_arrival[slot] |= {list_beat, 1'(half), list_lane[half][entry]};
          end
        end
      end
    end
  end

  logic merge_clk;

  sdfec_icg u_merge_icg (
    .clk(clk),
    .enable(list_valid),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    state_magnitude <= merged_magnitude;
    state_arrival <= merged_arrival;
  end

  assign least_magnitude = state_magnitude;
  assign least_arrival = state_arrival;

  // finished syndromes, one cycle after beat 7
  logic done_clk;

  sdfec_icg u_done_icg (
    .clk(clk),
    .enable(row_done),
    .test_enable(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    syndrome_first <= gf_mul(buffer_sum_first, BUFFER_END_FIRST) ^ gf_mul(real_sum_first, REAL_END_FIRST);
    syndrome_third <= gf_mul(buffer_sum_third, BUFFER_END_THIRD) ^ gf_mul(real_sum_third, REAL_END_THIRD);
    row_parity <= parity_sum;
  end

endmodule
