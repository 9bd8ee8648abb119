// Write-back values of a decode: extrinsic magnitudes scaled by the lane's
// scale, the decisions of D and the correction count. One cycle ahead of the
// first beat the per-row terms are registered: the flip masks of D and C over
// the least reliable positions, their error values and a table of the scaled
// magnitudes. Then each beat takes 32 positions from the row store.
module sdfec_extrinsic #(
  parameter int L = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic row_enable,
  input  logic beat_valid,
  input  logic beat_start,
  input  logic [127:0] beat_data,
  input  logic [3:0] scale,
  input  logic pass,
  input  logic bypass,
  input  logic [L-1:0][7:0] arrival,
  input  logic [(1<<L)-1:0][7:0] error_first,
  input  logic [(1<<L)-1:0][7:0] error_second,
  input  logic [(1<<L)-1:0] has_first,
  input  logic [(1<<L)-1:0] has_second,
  input  logic [(1<<L)-1:0][L-1:0] hit_first,
  input  logic [(1<<L)-1:0][L-1:0] hit_second,
  input  logic [L-1:0] last,
  input  logic [(1<<L)-1:0] parity_flip,
  input  logic [L-1:0] decision_index,
  input  logic [5:0] decision_metric,
  input  logic decision_found,
  input  logic [L-1:0] competitor_index,
  input  logic [5:0] competitor_metric,
  input  logic competitor_found,
  output logic result_valid,
  output logic result_start,
  output logic [127:0] result_data,
  output logic [15:0] result_decision,
  output logic [3:0] result_corrections
);

  import sdfec_gf_pkg::*;

  localparam int PATTERNS = 1 << L;
  localparam logic [31:0][7:0] LANE_FIRST = lane_powers(1);
  localparam logic [7:0] BUFFER_STEP = beta_power(-16);
  localparam logic [7:0] REAL_STEP = beta_power(16);

  // min(7, (scale x a + 4) div 8) for a = 0 to 15, and the smallest a that reaches
  // each output level 1 to 7 (63 when it is never reached), by scale
  function automatic logic [15:0][15:0][2:0] magnitude_table();
    logic [15:0][15:0][2:0] result;
    for (int factor = 0; factor < 16; factor++) begin
      for (int value = 0; value < 16; value++) begin
        result[factor][value] = 3'(((factor * value + 4) / 8 > 7) ? 7 : (factor * value + 4) / 8);
      end
    end
    return result;
  endfunction

  function automatic logic [15:0][7:1][5:0] threshold_table();
    logic [15:0][7:1][5:0] result;
    for (int factor = 0; factor < 16; factor++) begin
      for (int level = 1; level < 8; level++) begin
        result[factor][level] = (factor == 0) ? 6'h3f : 6'((8 * level - 4 + factor - 1) / factor);
      end
    end
    return result;
  endfunction

  localparam logic [15:0][15:0][2:0] MAGNITUDE = magnitude_table();
  localparam logic [15:0][7:1][5:0] THRESHOLD = threshold_table();

  // per-row terms: the table of min(15, Delta + m) is a window of the scale's table
  logic [5:0] delta;
  logic [3:0] delta_low;
  logic [15:0][2:0] window;
  logic [7:1] reached;
  logic [2:0] delta_magnitude;
  logic [3:0][7:0] error_value;
  logic [3:0] error_valid;
  logic decision_parity;
  logic competitor_parity;
  logic [L-1:0] decision_first_hits;
  logic [L-1:0] decision_second_hits;
  logic [3:0] decision_count;

  always_comb begin
    delta = competitor_found ? competitor_metric - decision_metric : 6'd15;
    delta_low = (delta > 6'd15) ? 4'd15 : delta[3:0];
    window = MAGNITUDE[scale];
    for (int stage = 0; stage < 4; stage++) begin
      if (delta_low[stage]) begin
        for (int value = 0; value < 16; value++) begin
          window[value] = window[(value + (1 << stage) > 15) ? 15 : value + (1 << stage)];
        end
      end
    end
    for (int level = 1; level < 8; level++) begin
      reached[level] = delta >= THRESHOLD[scale][level];
    end
    delta_magnitude = 3'd0;
    for (int level = 1; level < 8; level++) begin
      if (reached[level]) begin
        delta_magnitude = 3'(level);
      end
    end
  end

  // terms of D and C, picked by AND-OR on the decoded indices
  always_comb begin
    error_value = '0;
    error_valid = '0;
    decision_parity = 1'b0;
    competitor_parity = 1'b0;
    decision_first_hits = '0;
    decision_second_hits = '0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if (decision_index == L'(pattern)) begin
        error_value[0] |= error_first[pattern];
        error_value[1] |= error_second[pattern];
        error_valid[0] |= has_first[pattern];
        error_valid[1] |= has_second[pattern];
        decision_parity |= parity_flip[pattern];
        decision_first_hits |= hit_first[pattern];
        decision_second_hits |= hit_second[pattern];
      end
      if (competitor_index == L'(pattern)) begin
        error_value[2] |= error_first[pattern];
        error_value[3] |= error_second[pattern];
        error_valid[2] |= has_first[pattern] & competitor_found;
        error_valid[3] |= has_second[pattern] & competitor_found;
        competitor_parity |= parity_flip[pattern];
      end
    end
  end

  // size of the flip set of D: its least reliable flips, the errors outside them and position 255
  always_comb begin
    decision_count = 4'(decision_parity);
    for (int position = 0; position < L; position++) begin
      logic flipped;
      flipped = (decision_index[position] && !last[position]) ^ decision_first_hits[position] ^ decision_second_hits[position];
      decision_count += 4'(flipped);
    end
    decision_count += 4'(error_valid[0] && decision_first_hits == '0) + 4'(error_valid[1] && decision_second_hits == '0);
  end

  logic row_clk;
  logic [7:0][2:0] table_magnitude;
  logic [2:0] competitor_magnitude;
  logic normal;
  logic hard_buffer;
  logic differ_found;
  logic parity_decision;
  logic parity_differ;
  logic [3:0] corrections;
  logic [L-1:0][7:0] flip_arrival;
  logic [L-1:0] flip_decision;
  logic [L-1:0] flip_differ;
  logic [3:0] error_active;

  sdfec_icg u_row_icg (
    .clk(clk),
    .enable(row_enable),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    table_magnitude <= window[7:0];
    competitor_magnitude <= delta_magnitude;
    normal <= decision_found & !bypass;
    hard_buffer <= pass;
    differ_found <= competitor_found;
    parity_decision <= decision_parity;
    parity_differ <= decision_parity ^ competitor_parity;
    if (bypass) begin
      corrections <= 4'd0;
    end else if (decision_found) begin
      corrections <= decision_count;
    end else begin
      corrections <= sdfec_pkg::COUNT_FAILED;
    end
    flip_arrival <= arrival;
    flip_decision <= decision_index;
    flip_differ <= decision_index ^ competitor_index;
    error_active <= error_valid;
  end

  // error values walked along the beats: times BETA^-16 for the buffer lanes, BETA^16 for the real lanes
  logic slide_clk;
  logic [3:0][7:0] buffer_slide;
  logic [3:0][7:0] real_slide;

  sdfec_icg u_slide_icg (
    .clk(clk),
    .enable(row_enable | beat_valid),
    .test_enable(scan_en),
    .gated_clk(slide_clk)
  );

  always_ff @(posedge slide_clk) begin
    for (int error = 0; error < 4; error++) begin
      if (row_enable) begin
        buffer_slide[error] <= error_value[error];
        real_slide[error] <= error_value[error];
      end else begin
        buffer_slide[error] <= gf_mul(buffer_slide[error], BUFFER_STEP);
        real_slide[error] <= gf_mul(real_slide[error], REAL_STEP);
      end
    end
  end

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

  // least reliable positions in this beat, as lane masks
  logic [L-1:0] here;
  logic [L-1:0][31:0] lane_of;
  logic [31:0] lrp_decision;
  logic [31:0] lrp_differ;

  always_comb begin
    for (int position = 0; position < L; position++) begin
      here[position] = flip_arrival[position][7:5] == beat_index;
      for (int lane = 0; lane < 32; lane++) begin
        lane_of[position][lane] = flip_arrival[position][4:0] == 5'(lane);
      end
    end
    for (int lane = 0; lane < 32; lane++) begin
      lrp_decision[lane] = 1'b0;
      lrp_differ[lane] = 1'b0;
      for (int position = 0; position < L; position++) begin
        lrp_decision[lane] |= lane_of[position][lane] & here[position] & flip_decision[position];
        lrp_differ[lane] |= lane_of[position][lane] & here[position] & flip_differ[position];
      end
    end
  end

  // error values in this beat, matched nibble by nibble against the lane locators
  logic [3:0][31:0] error_hit;

  always_comb begin
    for (int error = 0; error < 4; error++) begin
      for (int lane = 0; lane < 32; lane++) begin
        logic [7:0] slide;
        slide = (lane < 16) ? buffer_slide[error] : real_slide[error];
        error_hit[error][lane] = error_active[error] && slide[7:4] == LANE_FIRST[lane][7:4] && slide[3:0] == LANE_FIRST[lane][3:0];
      end
    end
  end

  // positions of the beat
  logic [31:0] decision;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      logic [3:0] value;
      logic [2:0] magnitude;
      logic flip;
      logic differ;
      logic [2:0] reliability;
      logic [2:0] soft_magnitude;
      logic [3:0] soft_value;

      value = beat_data[4*lane +: 4];
      magnitude = value[3] ? 3'(-value) : value[2:0];

      flip = lrp_decision[lane] ^ error_hit[0][lane] ^ error_hit[1][lane];
      differ = lrp_differ[lane] ^ error_hit[0][lane] ^ error_hit[1][lane] ^ error_hit[2][lane] ^ error_hit[3][lane];
      // lane 31 of beat 7 is position 255, set by the parity of the other changes
      if (lane == 31 && beat_index == 3'd7) begin
        flip = parity_decision;
        differ = parity_differ;
      end
      differ &= differ_found;

      decision[lane] = value[3] ^ (normal & flip);
      reliability = flip ? 3'd0 : magnitude;
      soft_magnitude = 3'd0;
      for (int step = 0; step < 8; step++) begin
        if (reliability == 3'(step)) begin
          soft_magnitude |= table_magnitude[step];
        end
      end
      if (differ) begin
        soft_magnitude = competitor_magnitude;
      end
      soft_value = decision[lane] ? -{1'b0, soft_magnitude} : {1'b0, soft_magnitude};

      if (hard_buffer && lane < 16) begin
        result_data[4*lane +: 4] = decision[lane] ? 4'b1001 : 4'b0111;
      end else if (normal) begin
        result_data[4*lane +: 4] = soft_value;
      end else begin
        result_data[4*lane +: 4] = value;
      end
    end
  end

  assign result_decision = decision[31:16];
  assign result_valid = beat_valid;
  assign result_start = beat_start;
  assign result_corrections = corrections;

endmodule
