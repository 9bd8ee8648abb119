// GF(2^8) arithmetic of the decoder tile
package sdfec_gf_pkg;

  // The tile computes in the tower field GF(((2^2)^2)^2) instead of the
  // polynomial basis of x^8 + x^4 + x^3 + x^2 + 1, because a tower inverse
  // costs about a third of the gates and a multiplier about four fifths.
  // BETA is a root of that polynomial in the tower, so it stands for alpha and
  // every syndrome, locator and error value is the image of the one in the
  // plan. Positions and decisions never depend on the basis.

  // GF(4) is GF(2)[w] / (w^2 + w + 1), GF(16) is GF(4)[x] / (x^2 + x + w),
  // GF(256) is GF(16)[y] / (y^2 + y + LAMBDA)
  localparam logic [3:0] LAMBDA = 4'hc;
  localparam logic [7:0] BETA = 8'h43;
  localparam logic [7:0] ONE = 8'h01;

  // z = ROOT_ROWS applied to c solves z^2 + z = c whenever the trace of c is 0
  localparam logic [7:0][7:0] ROOT_ROWS = {
    8'b01000000,
    8'b00100000,
    8'b01010000,
    8'b01111000,
    8'b00111100,
    8'b01000010,
    8'b01011101,
    8'b00000000
  };

  // GF(4)
  function automatic logic [1:0] gf4_mul(input logic [1:0] a, input logic [1:0] b);
    logic high;
    logic low;
    logic middle;
    high = a[1] & b[1];
    low = a[0] & b[0];
    middle = (a[1] ^ a[0]) & (b[1] ^ b[0]);
    return {middle ^ low, low ^ high};
  endfunction

  function automatic logic [1:0] gf4_square(input logic [1:0] a);
    return {a[1], a[1] ^ a[0]};
  endfunction

  // times w
  function automatic logic [1:0] gf4_scale(input logic [1:0] a);
    return {a[1] ^ a[0], a[1]};
  endfunction

  // GF(16)
  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [1:0] high;
    logic [1:0] low;
    logic [1:0] middle;
    high = gf4_mul(a[3:2], b[3:2]);
    low = gf4_mul(a[1:0], b[1:0]);
    middle = gf4_mul(a[3:2] ^ a[1:0], b[3:2] ^ b[1:0]);
    return {middle ^ low, low ^ gf4_scale(high)};
  endfunction

  function automatic logic [3:0] gf16_square(input logic [3:0] a);
    logic [1:0] high;
    high = gf4_square(a[3:2]);
    return {high, gf4_square(a[1:0]) ^ gf4_scale(high)};
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    logic [1:0] norm;
    logic [1:0] norm_inverse;
    norm = gf4_scale(gf4_square(a[3:2])) ^ gf4_mul(a[3:2], a[1:0]) ^ gf4_square(a[1:0]);
    norm_inverse = gf4_square(norm);
    return {gf4_mul(a[3:2], norm_inverse), gf4_mul(a[3:2] ^ a[1:0], norm_inverse)};
  endfunction

  // GF(256)
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [3:0] high;
    logic [3:0] low;
    logic [3:0] middle;
    high = gf16_mul(a[7:4], b[7:4]);
    low = gf16_mul(a[3:0], b[3:0]);
    middle = gf16_mul(a[7:4] ^ a[3:0], b[7:4] ^ b[3:0]);
    return {middle ^ low, low ^ gf16_mul(LAMBDA, high)};
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [3:0] high;
    high = gf16_square(a[7:4]);
    return {high, gf16_square(a[3:0]) ^ gf16_mul(LAMBDA, high)};
  endfunction

  // the inverse of 0 comes out as 0
  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [3:0] norm;
    logic [3:0] norm_inverse;
    norm = gf16_mul(LAMBDA, gf16_square(a[7:4])) ^ gf16_mul(a[7:4], a[3:0]) ^ gf16_square(a[3:0]);
    norm_inverse = gf16_inverse(norm);
    return {gf16_mul(a[7:4], norm_inverse), gf16_mul(a[7:4] ^ a[3:0], norm_inverse)};
  endfunction

  // the absolute trace is the top bit in this basis
  function automatic logic gf_trace(input logic [7:0] a);
    return a[7];
  endfunction

  function automatic logic [7:0] gf_root(input logic [7:0] c);
    logic [7:0] z;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      z[bit_index] = ^(c & ROOT_ROWS[bit_index]);
    end
    return z;
  endfunction

  // constants
  function automatic logic [7:0] beta_power(input int exponent);
    logic [7:0] value;
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced = reduced + 255;
    end
    value = ONE;
    for (int step = 0; step < reduced; step++) begin
      value = gf_mul(value, BETA);
    end
    return value;
  endfunction

  // position of arrival number 32 b + lane, from the beat layout
  function automatic int arrival_position(input int arrival);
    int beat;
    int lane;
    beat = arrival / 32;
    lane = arrival % 32;
    if (lane < 16) begin
      return 16 * (7 - beat) + lane;
    end
    return 128 + 16 * beat + lane - 16;
  endfunction

  // locators of the 32 lanes in beat 0 (factor 1) and their cubes (factor 3)
  function automatic logic [31:0][7:0] lane_powers(input int factor);
    logic [31:0][7:0] powers;
    for (int lane = 0; lane < 32; lane++) begin
      powers[lane] = beta_power(factor * (142 - lane));
    end
    return powers;
  endfunction

  // position 255 has no locator
  function automatic logic [7:0] position_locator(input int position);
    if (position == 255) begin
      return 8'h00;
    end
    return beta_power(254 - position);
  endfunction

  typedef logic [255:0][7:0] locator_table_t;

  function automatic locator_table_t arrival_locators();
    locator_table_t table_value;
    logic [7:0] power;
    logic [254:0][7:0] powers;
    power = ONE;
    for (int exponent = 0; exponent < 255; exponent++) begin
      powers[exponent] = power;
      power = gf_mul(power, BETA);
    end
    for (int arrival = 0; arrival < 256; arrival++) begin
      if (arrival_position(arrival) == 255) begin
        table_value[arrival] = 8'h00;
      end else begin
        table_value[arrival] = powers[254 - arrival_position(arrival)];
      end
    end
    return table_value;
  endfunction

  localparam locator_table_t ARRIVAL_LOCATOR = arrival_locators();

endpackage
