// Slot schedule, row numbers and stream state of the core.
// We decide one slot a cycle: an even slot takes the first decode of the next
// complete row (a phantom row during a flush), and the odd slot after it the
// second decode of the row 127 older. Each decision is a record that moves one
// stage down a history line every cycle, so stage b holds the decode that reads
// beat b on the next edge, and a write line picks every decode up again when its
// first write-back beat reaches the window.
module sdfec_scheduler
  import sdfec_pkg::*;
#(
  parameter int WRITE_DELAY = TILE_LATENCY + 4,
  parameter int HISTORY = WRITE_DELAY + 2 * (LANES - 1),
  parameter int OUTPUT_STAGES = 10
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // configuration
  input  logic                      enable,
  input  logic                      stream_start,
  input  logic                      config_seen,
  input  logic                      flush_request,

  // feeder
  input  logic                      commit,
  output logic                      ready,

  // stream state
  output logic                      flushing,
  output logic                      zero_start,
  output logic                      next_zero_start,

  // a decode or an output read anywhere in the history or write line
  output logic                      busy,

  // history line, stage 0 read on the next edge
  output logic [2:0]                slot,
  output logic [HISTORY-1:0]        record_first,
  output logic [HISTORY-1:0]        record_second,
  output logic [OUTPUT_STAGES-1:0]  record_output,
  output logic [HISTORY-1:0]        record_young,
  output logic [HISTORY-1:0][7:0]   record_row,

  // record entering stage 0 on the next edge
  output logic                      entry_first,
  output logic                      entry_second,
  output logic                      entry_output,
  output logic                      entry_young,
  output logic [7:0]                entry_row,

  // write line, stage b written on the next edge
  output logic [7:0]                write_second,
  output logic [7:0][7:0]           write_row,

  // write line as it stands on the next cycle
  output logic [7:0]                next_write_first,
  output logic [7:0]                next_write_second,
  output logic [7:0]                next_write_young,
  output logic [7:0][7:0]           next_write_row,
  output logic [7:0]                next_write_hard
);

  localparam int TILE_RESET_CYCLES = 2 * LANES + 1;
  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [1:0] {
    RUN,
    FLUSH_WAIT,
    FLUSH_ROWS,
    FLUSH_DRAIN
  } flush_state_t;

  flush_state_t state;
  flush_state_t state_next;

  logic [3:0] tile_reset_count;
  logic       tiles_ready;
  logic       stream_open;
  logic       pending;
  logic [7:0] row_count;
  logic       row_wrapped;
  logic [7:0] phantom_count;
  logic [3:0] drain_count;
  logic       second_due;
  logic       second_young;
  logic [7:0] last_taken;
  logic [7:0] last_row;

  // tiles leave reset one after another along the chain
  assign tiles_ready = tile_reset_count == 4'(TILE_RESET_CYCLES);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_reset_count <= '0;
    end else if (!tiles_ready) begin
      tile_reset_count <= tile_reset_count + 4'd1;
    end
  end

  // decision for the record entering stage 0
  logic [2:0] next_slot;
  logic       even_decision;
  logic       take_row;
  logic       take_phantom;
  logic       take_even;
  logic       past_output;
  logic       past_second;

  assign next_slot = slot + 3'd1;
  assign even_decision = !next_slot[0];
  assign take_row = even_decision && (pending || commit);
  assign take_phantom = even_decision && state == FLUSH_ROWS;
  assign take_even = take_row || take_phantom;
  assign past_output = row_wrapped || row_count >= 8'(OUTPUT_LAG);
  assign past_second = row_wrapped || row_count >= 8'(SECOND_LAG);

  // flush sequence
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (flush_request) begin
          state_next = FLUSH_WAIT;
        end
      end
      FLUSH_WAIT: begin
        if (!pending) begin
          state_next = FLUSH_ROWS;
        end
      end
      FLUSH_ROWS: begin
        if (take_phantom && phantom_count == 8'(OUTPUT_LAG - 1)) begin
          state_next = FLUSH_DRAIN;
        end
      end
      FLUSH_DRAIN: begin
        if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = RUN;
      end
    endcase
  end

  assign flushing = state != RUN;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RUN;
      ready <= 1'b0;
      slot <= '0;
      pending <= 1'b0;
      row_count <= '0;
      row_wrapped <= 1'b0;
      stream_open <= 1'b0;
      phantom_count <= '0;
      drain_count <= '0;
      second_due <= 1'b0;
    end else begin
      state <= state_next;
      ready <= tiles_ready && config_seen && enable && state_next == RUN;
      slot <= next_slot;
      pending <= (pending || commit) && !even_decision;
      assert (!(pending && commit));

      if (take_even) begin
        row_count <= row_count + 8'd1;
        if (row_count == 8'hff) begin
          row_wrapped <= 1'b1;
        end
      end
      if (commit) begin
        stream_open <= 1'b1;
      end

      if (state == FLUSH_WAIT) begin
        phantom_count <= '0;
      end else if (take_phantom) begin
        phantom_count <= phantom_count + 8'd1;
      end

      if (state == FLUSH_DRAIN) begin
        drain_count <= drain_count + 4'd1;
      end else begin
        drain_count <= '0;
      end

      // an empty window after the drain starts a new stream
      if (state == FLUSH_DRAIN && state_next == RUN) begin
        row_count <= '0;
        row_wrapped <= 1'b0;
        stream_open <= 1'b0;
      end

      if (even_decision) begin
        second_due <= (take_row || (take_phantom && phantom_count < 8'(SECOND_LAG)))
                      && past_second;
      end
    end
  end

  // stream constants
  assign next_zero_start = commit && !stream_open ? stream_start : zero_start;

  always_ff @(posedge clk) begin
    zero_start <= next_zero_start;
    if (take_row) begin
      last_taken <= row_count;
    end
    if (even_decision) begin
      second_young <= !row_wrapped && row_count < 8'(SECOND_LAG + LONGEST_DELAY);
    end
  end

  // The stream's last row so far: the one waiting for its even slot, else the last one taken.
  // Phantom rows are not counted, so during a flush it stays the last row of the stream being
  // flushed from the flush's first cycle on.
  assign last_row = pending ? row_count : last_taken;

  // history line; an empty odd record takes the row count, so nothing toggles while idle
  logic entry_valid;

  assign entry_first = take_row;
  assign entry_second = !even_decision && second_due;
  assign entry_output = take_even && past_output;
  assign entry_valid = take_even || entry_second;
  assign entry_row = entry_second ? record_row[0] - 8'(SECOND_LAG) : row_count;
  assign entry_young = entry_second ? second_young : !row_wrapped && row_count < 8'(LONGEST_DELAY);

  // Stage 0 of the line takes the entry on every edge; an empty entry has its
  // valid bits low and takes the row count, which stands still while idle.
  // The later stages move only while the line holds a record, so their gate's
  // enable comes from registers alone. With the entry in that enable, it ran
  // from din_row_start through this unit into a gate clocked well ahead of its
  // registers, and missed the gate's setup by 43.8 to 54.1 ps after the clock
  // tree (top runs 18a and 19). The gate is open in reset so that the reset
  // clears the line.
  logic history_clk;

  sdfec_icg u_icg_history (
    .clk(clk),
    .enable(rst || busy),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      record_first[0] <= 1'b0;
      record_second[0] <= 1'b0;
      record_output[0] <= 1'b0;
    end else begin
      record_first[0] <= entry_first;
      record_second[0] <= entry_second;
      record_output[0] <= entry_output;
    end
  end

  always_ff @(posedge history_clk) begin
    if (rst) begin
      record_first[HISTORY-1:1] <= '0;
      record_second[HISTORY-1:1] <= '0;
      record_output[OUTPUT_STAGES-1:1] <= '0;
    end else begin
      record_first[HISTORY-1:1] <= record_first[HISTORY-2:0];
      record_second[HISTORY-1:1] <= record_second[HISTORY-2:0];
      record_output[OUTPUT_STAGES-1:1] <= record_output[OUTPUT_STAGES-2:0];
    end
  end

  // row and young fields are read only where a record is
  always_ff @(posedge clk) begin
    record_row[0] <= entry_row;
    record_young[0] <= entry_young;
  end

  always_ff @(posedge history_clk) begin
    record_row[HISTORY-1:1] <= record_row[HISTORY-2:0];
    record_young[HISTORY-1:1] <= record_young[HISTORY-2:0];
  end

  // Position k writes beat 0 of a decode WRITE_DELAY + 2k edges after reading
  // it. Exactly one of the four candidate stages matches the slot in every
  // cycle, and its fields are taken only when it holds a decode.
  logic       pick_first;
  logic       pick_second;
  logic       pick_young;
  logic [7:0] pick_row;

  always_comb begin
    pick_first = 1'b0;
    pick_second = 1'b0;
    pick_young = 1'b0;
    pick_row = '0;
    for (int k = 0; k < LANES; k++) begin
      if (2'(slot - 3'(WRITE_DELAY + 2 * k - 1)) == 2'(k)
          && (record_first[WRITE_DELAY + 2 * k - 1] || record_second[WRITE_DELAY + 2 * k - 1])) begin
        pick_first = record_first[WRITE_DELAY + 2 * k - 1];
        pick_second = record_second[WRITE_DELAY + 2 * k - 1];
        pick_young = record_young[WRITE_DELAY + 2 * k - 1];
        pick_row = record_row[WRITE_DELAY + 2 * k - 1];
      end
    end
  end

  // write line
  logic [7:0] write_first;
  logic [7:0] write_young;
  logic       write_clk;

  assign next_write_first = {write_first[6:0], pick_first};
  assign next_write_second = {write_second[6:0], pick_second};
  assign next_write_young = {write_young[6:0], pick_young};
  assign next_write_row = {write_row[6:0], pick_row};

  assign busy = |record_first || |record_second || |record_output || |write_first || |write_second;

  sdfec_icg u_icg_write (.clk(clk), .enable(rst || busy), .test_enable(scan_en), .gated_clk(write_clk));

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_first <= '0;
      write_second <= '0;
    end else begin
      write_first <= next_write_first;
      write_second <= next_write_second;
    end
  end

  always_ff @(posedge write_clk) begin
    write_young <= next_write_young;
    write_row <= next_write_row;
  end

  // The real tile of a second decode is written as hard decisions when no
  // later second decode reads it: during a flush past the last row, and for
  // the first rows of a stream that did not start from zero. The window
  // registers the flag with the write line.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [7:0] rows_to_last;
      logic       final_write;

      rows_to_last = last_row - next_write_row[b];
      final_write = (!zero_start && next_write_young[b] && next_write_row[b] < 8'(12 * b))
                    || (flushing && rows_to_last < 8'(LONGEST_DELAY - 12 * b));
      next_write_hard[b] = next_write_second[b] && final_write;
    end
  end

endmodule
