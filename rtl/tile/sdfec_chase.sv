// Chase test patterns: locators of the least reliable positions, the pattern
// syndromes and one double-error decoder for each of the 2^L patterns.
// Pattern k flips least reliable position l for every bit l set in k.
module sdfec_chase #(
  parameter int L = 4
) (
  input  logic clk,
  input  logic scan_en,
  input  logic locate_enable,
  input  logic cube_enable,
  input  logic inverse_enable,
  input  logic root_enable,
  input  logic error_enable,
  input  logic [L:0][2:0] least_magnitude,
  input  logic [L:0][7:0] least_arrival,
  input  logic [7:0] syndrome_first,
  input  logic [7:0] syndrome_third,
  output logic [L-1:0][2:0] magnitude,
  output logic [L-1:0][7:0] arrival,
  output logic [L-1:0] last,
  output logic [2:0] next_magnitude,
  output logic [(1<<L)-1:0][7:0] error_first,
  output logic [(1<<L)-1:0][7:0] error_second,
  output logic [(1<<L)-1:0] has_first,
  output logic [(1<<L)-1:0] has_second,
  output logic [(1<<L)-1:0][L-1:0] hit_first,
  output logic [(1<<L)-1:0][L-1:0] hit_second,
  output logic [(1<<L)-1:0] failed
);

  import sdfec_gf_pkg::*;

  localparam int PATTERNS = 1 << L;

  function automatic int lowest_bit(input int value);
    for (int index = 0; index < 32; index++) begin
      if (value[index]) begin
        return index;
      end
    end
    return 0;
  endfunction

  // stage clocks
  logic locate_clk;
  logic cube_clk;
  logic inverse_clk;
  logic root_clk;
  logic error_clk;

  sdfec_icg u_locate_icg (
    .clk(clk),
    .enable(locate_enable),
    .test_enable(scan_en),
    .gated_clk(locate_clk)
  );

  sdfec_icg u_cube_icg (
    .clk(clk),
    .enable(cube_enable),
    .test_enable(scan_en),
    .gated_clk(cube_clk)
  );

  sdfec_icg u_inverse_icg (
    .clk(clk),
    .enable(inverse_enable),
    .test_enable(scan_en),
    .gated_clk(inverse_clk)
  );

  sdfec_icg u_root_icg (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  sdfec_icg u_error_icg (
    .clk(clk),
    .enable(error_enable),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  // locators and their cubes
  logic [L-1:0][7:0] locator;
  logic [L-1:0][7:0] locator_cube;

  logic [L-1:0][7:0] looked_up;

  always_comb begin
    for (int position = 0; position < L; position++) begin
      looked_up[position] = ARRIVAL_LOCATOR[least_arrival[position]];
    end
  end

  always_ff @(posedge locate_clk) begin
    for (int position = 0; position < L; position++) begin
      locator[position] <= looked_up[position];
      locator_cube[position] <= gf_mul(looked_up[position], gf_square(looked_up[position]));
      magnitude[position] <= least_magnitude[position];
      arrival[position] <= least_arrival[position];
      last[position] <= least_arrival[position] == 8'hff;
    end
    next_magnitude <= least_magnitude[L];
  end

  // syndrome change of each pattern, built on the pattern without its lowest bit
  logic [7:0] flip_first [PATTERNS];
  logic [7:0] flip_third [PATTERNS];

  assign flip_first[0] = 8'd0;
  assign flip_third[0] = 8'd0;

  for (genvar pattern = 1; pattern < PATTERNS; pattern++) begin : g_flip
    localparam int LOWEST = lowest_bit(pattern);
    assign flip_first[pattern] = flip_first[pattern & (pattern - 1)] ^ locator[LOWEST];
    assign flip_third[pattern] = flip_third[pattern & (pattern - 1)] ^ locator_cube[LOWEST];
  end

  // decoders
  for (genvar pattern = 0; pattern < PATTERNS; pattern++) begin : g_pattern
    sdfec_bch2 #(
      .L(L)
    ) u_bch2 (
      .cube_clk(cube_clk),
      .inverse_clk(inverse_clk),
      .root_clk(root_clk),
      .error_clk(error_clk),
      .syndrome_first(syndrome_first ^ flip_first[pattern]),
      .syndrome_third(syndrome_third ^ flip_third[pattern]),
      .locator(locator),
      .error_first(error_first[pattern]),
      .error_second(error_second[pattern]),
      .has_first(has_first[pattern]),
      .has_second(has_second[pattern]),
      .hit_first(hit_first[pattern]),
      .hit_second(hit_second[pattern]),
      .failed(failed[pattern])
    );
  end

endmodule
