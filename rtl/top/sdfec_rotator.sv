// Three-stage rotator over the eight bank pairs, out_words[i] = in_words[(i + amount) mod 8].
// The amount is AMOUNT - slot, taken from the slot counter on the edge before,
// so it steps down by one a cycle and starts again at AMOUNT when the slot
// counter reads 0. Every 64 output bits have their own copy of the amount and of
// its complement, and we keep each copy as a small counter of its own. Copies
// loaded from one shared value would have equal inputs, and flat synthesis would
// merge them back into one select behind a deep buffer tree. The counters stop
// while enable is low, so an idle rotator toggles nothing, and they load the
// amount from the slot counter on their first edge after a stop.
module sdfec_rotator #(
  parameter int         WIDTH = 64,
  parameter logic [2:0] AMOUNT = 3'd0
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [2:0]            slot,
  input  logic [7:0][WIDTH-1:0] in_words,
  output logic [7:0][WIDTH-1:0] out_words
);

  localparam int SLICE = 64;
  localparam int COPIES = (8 * WIDTH + SLICE - 1) / SLICE;

  function automatic int copy_of(input int word, input int bit_index);
    return (word * WIDTH + bit_index) / SLICE;
  endfunction

  // Each stage gets its select and the complement from separate flops, so
  // synthesis keeps every bit as one AND-OR cell instead of a two-cell
  // multiplexer.
  logic [COPIES-1:0][2:0] shift;
  logic [COPIES-1:0][2:0] hold;
  logic [2:0]             amount;
  logic                   running;
  logic                   counter_clk;

  // The enable must be high in the cycle before every cycle whose output is used.
  sdfec_icg u_icg_counters (.clk(clk), .enable(enable), .test_enable(scan_en), .gated_clk(counter_clk));

  always_ff @(posedge clk) begin
    running <= enable;
  end

  assign amount = AMOUNT - slot;

  always_ff @(posedge counter_clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (slot == 3'd0 || !running) begin
        shift[c] <= amount;
        hold[c] <= ~amount;
      end else begin
        shift[c] <= shift[c] - 3'd1;
        hold[c] <= hold[c] + 3'd1;
      end
    end
  end

  // The shift by one comes first so that a user of only the even or only the
  // odd outputs keeps four words in the last two stages.
  logic [7:0][WIDTH-1:0] by_one;
  logic [7:0][WIDTH-1:0] by_two;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < WIDTH; w++) begin
        by_one[i][w] = (shift[copy_of(i, w)][0] & in_words[(i + 1) % 8][w])
                       | (hold[copy_of(i, w)][0] & in_words[i][w]);
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < WIDTH; w++) begin
        by_two[i][w] = (shift[copy_of(i, w)][1] & by_one[(i + 2) % 8][w])
                       | (hold[copy_of(i, w)][1] & by_one[i][w]);
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < WIDTH; w++) begin
        out_words[i][w] = (shift[copy_of(i, w)][2] & by_two[(i + 4) % 8][w])
                          | (hold[copy_of(i, w)][2] & by_two[i][w]);
      end
    end
  end

endmodule
