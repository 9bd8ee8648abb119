// Three-stage rotator over the eight bank pairs, out_words[i] = in_words[(i + amount) mod 8],
// with amount taken from next_amount on the edge before
module sdfec_rotator #(
  parameter int WIDTH = 64
) (
  input  logic                  clk,
  input  logic [2:0]            next_amount,
  input  logic [7:0][WIDTH-1:0] in_words,
  output logic [7:0][WIDTH-1:0] out_words
);

  // Each stage gets its select and the complement from separate flops, so
  // synthesis keeps every bit as one AND-OR cell instead of a two-cell
  // multiplexer.
  logic [2:0] shift;
  logic [2:0] hold;

  always_ff @(posedge clk) begin
    shift <= next_amount;
    hold <= ~next_amount;
  end

  // The shift by one comes first so that a user of only the even or only the
  // odd outputs keeps four words in the last two stages.
  logic [7:0][WIDTH-1:0] by_one;
  logic [7:0][WIDTH-1:0] by_two;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      by_one[i] = ({WIDTH{shift[0]}} & in_words[(i + 1) % 8]) | ({WIDTH{hold[0]}} & in_words[i]);
    end
    for (int i = 0; i < 8; i++) begin
      by_two[i] = ({WIDTH{shift[1]}} & by_one[(i + 2) % 8]) | ({WIDTH{hold[1]}} & by_one[i]);
    end
    for (int i = 0; i < 8; i++) begin
      out_words[i] = ({WIDTH{shift[2]}} & by_two[(i + 4) % 8]) | ({WIDTH{hold[2]}} & by_two[i]);
    end
  end

endmodule
