// Double-error BCH decoder of one test pattern.
// It solves the error locator from S1 and S3 over four cycles: the cube of S1,
// its inverse, the ratio c = (S3 + S1^3) / S1^3 with its trace and root, and the
// error values S1 z0 and S1 (z0 + 1), which are also matched against the
// locators of the least reliable positions. Each stage register is loaded once
// per row and holds for eight cycles, so later stages read earlier ones directly.
module sdfec_bch2 #(
  parameter int L = 4
) (
  input  logic cube_clk,
  input  logic inverse_clk,
  input  logic root_clk,
  input  logic error_clk,
  input  logic [7:0] syndrome_first,
  input  logic [7:0] syndrome_third,
  input  logic [L-1:0][7:0] locator,
  output logic [7:0] error_first,
  output logic [7:0] error_second,
  output logic has_first,
  output logic has_second,
  output logic [L-1:0] hit_first,
  output logic [L-1:0] hit_second,
  output logic failed
);

  import sdfec_gf_pkg::*;

  // S1^3 and S3 + S1^3
  logic [7:0] cube;
  logic [7:0] first_q;
  logic [7:0] difference_q;
  logic [7:0] cube_q;

  assign cube = gf_mul(syndrome_first, gf_square(syndrome_first));

  always_ff @(posedge cube_clk) begin
    first_q <= syndrome_first;
    difference_q <= syndrome_third ^ cube;
    cube_q <= cube;
  end

  // inverse
  logic [7:0] inverse_q;
  logic first_zero_q;
  logic difference_zero_q;

  always_ff @(posedge inverse_clk) begin
    inverse_q <= gf_inverse(cube_q);
    first_zero_q <= first_q == 8'd0;
    difference_zero_q <= difference_q == 8'd0;
  end

  // ratio, trace and root; one error takes the root 1 so that its value is S1
  logic [7:0] ratio;
  logic [7:0] root_q;
  logic single_q;
  logic double_q;
  logic failed_q;

  assign ratio = gf_mul(difference_q, inverse_q);

  always_ff @(posedge root_clk) begin
    root_q <= difference_zero_q ? ONE : gf_root(ratio);
    single_q <= !first_zero_q && difference_zero_q;
    double_q <= !first_zero_q && !difference_zero_q && !gf_trace(ratio);
    failed_q <= !difference_zero_q && (first_zero_q || gf_trace(ratio));
  end

  // error values and their matches
  logic [7:0] product;

  assign product = gf_mul(first_q, root_q);

  always_ff @(posedge error_clk) begin
    error_first <= product;
    error_second <= product ^ first_q;
    for (int position = 0; position < L; position++) begin
      hit_first[position] <= (single_q || double_q) && product == locator[position];
      hit_second[position] <= double_q && (product ^ first_q) == locator[position];
    end
  end

  assign has_first = single_q | double_q;
  assign has_second = double_q;
  assign failed = failed_q;

endmodule
