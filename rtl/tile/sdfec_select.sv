// Metric of every candidate, the decision D and the competitor C.
// A candidate differs from the hard decisions at its flipped least reliable
// positions, at algebraic errors outside them (charged m_next) and at
// position 255 when the parity of the changes in positions 0 to 254 says so.
module sdfec_select #(
  parameter int L = 4
) (
  input  logic clk,
  input  logic scan_en,
  input  logic metric_enable,
  input  logic decision_enable,
  input  logic competitor_enable,
  input  logic [L-1:0][2:0] magnitude,
  input  logic [L-1:0] last,
  input  logic [2:0] next_magnitude,
  input  logic row_parity,
  input  logic [2:0] last_magnitude,
  input  logic [(1<<L)-1:0] has_first,
  input  logic [(1<<L)-1:0] has_second,
  input  logic [(1<<L)-1:0][L-1:0] hit_first,
  input  logic [(1<<L)-1:0][L-1:0] hit_second,
  input  logic [(1<<L)-1:0] failed,
  output logic [(1<<L)-1:0] parity_flip,
  output logic [L-1:0] decision_index,
  output logic [5:0] decision_metric,
  output logic decision_found,
  output logic [L-1:0] competitor_index,
  output logic [5:0] competitor_metric,
  output logic competitor_found
);

  localparam int PATTERNS = 1 << L;

  // stage clocks
  logic metric_clk;
  logic decision_clk;
  logic competitor_clk;

  sdfec_icg u_metric_icg (
    .clk(clk),
    .enable(metric_enable),
    .test_enable(scan_en),
    .gated_clk(metric_clk)
  );

  sdfec_icg u_decision_icg (
    .clk(clk),
    .enable(decision_enable),
    .test_enable(scan_en),
    .gated_clk(decision_clk)
  );

  sdfec_icg u_competitor_icg (
    .clk(clk),
    .enable(competitor_enable),
    .test_enable(scan_en),
    .gated_clk(competitor_clk)
  );

  // metrics; a pattern without a candidate gets FAILED, above every real metric
  localparam logic [5:0] FAILED = 6'h3f;
  localparam int TERMS = L + 3;

  function automatic logic [5:0] add_terms(input logic [TERMS-1:0][2:0] terms);
    logic [7:0][2:0] padded;
    logic [3:0][3:0] pairs;
    logic [1:0][4:0] quads;
    padded = 24'(terms);
    for (int index = 0; index < 4; index++) begin
      pairs[index] = 4'(padded[2*index]) + 4'(padded[2*index+1]);
    end
    for (int index = 0; index < 2; index++) begin
      quads[index] = 5'(pairs[2*index]) + 5'(pairs[2*index+1]);
    end
    return 6'(quads[0]) + 6'(quads[1]);
  endfunction

  logic [PATTERNS-1:0][5:0] metric;

  for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_metric
    localparam logic [L-1:0] FLIPS = L'(pattern);

    logic [L-1:0] flipped;
    logic first_outside;
    logic second_outside;
    logic last_flipped;
    logic [TERMS-1:0][2:0] terms;

    always_comb begin
      for (int position = 0; position < L; position++) begin
        flipped[position] = (FLIPS[position] && !last[position]) ^ (hit_first[pattern][position] | hit_second[pattern][position]);
      end
      first_outside = has_first[pattern] && hit_first[pattern] == '0;
      second_outside = has_second[pattern] && hit_second[pattern] == '0;
      last_flipped = row_parity ^ has_first[pattern] ^ has_second[pattern] ^ (^(FLIPS & ~last));
      for (int position = 0; position < L; position++) begin
        terms[position] = flipped[position] ? magnitude[position] : 3'd0;
      end
      terms[L] = first_outside ? next_magnitude : 3'd0;
      terms[L+1] = second_outside ? next_magnitude : 3'd0;
      terms[L+2] = last_flipped ? last_magnitude : 3'd0;
    end

    always_ff @(posedge metric_clk) begin
      metric[pattern] <= failed[pattern] ? FAILED : add_terms(terms);
      parity_flip[pattern] <= last_flipped;
    end
  end

  // decision
  logic [L-1:0] best_index;
  logic [5:0] best_key;

  sdfec_argmin #(
    .INDEX_BITS(L),
    .KEY_BITS(6)
  ) u_decision (
    .keys(metric),
    .excluded('0),
    .index(best_index),
    .key(best_key)
  );

  always_ff @(posedge decision_clk) begin
    decision_index <= best_index;
    decision_metric <= best_key;
    decision_found <= best_key != FAILED;
  end

  // competitor: the smallest metric above the decision's
  logic [PATTERNS-1:0] tied;
  logic [L-1:0] next_index;
  logic [5:0] next_key;

  always_comb begin
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      tied[pattern] = metric[pattern] == decision_metric;
    end
  end

  sdfec_argmin #(
    .INDEX_BITS(L),
    .KEY_BITS(6)
  ) u_competitor (
    .keys(metric),
    .excluded(tied),
    .index(next_index),
    .key(next_key)
  );

  always_ff @(posedge competitor_clk) begin
    competitor_index <= next_index;
    competitor_metric <= next_key;
    competitor_found <= next_key != FAILED;
  end

endmodule
