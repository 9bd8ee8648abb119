// Smallest key and its index, the lowest index winning a tie. Groups of four
// (two where the count does not divide) are decided by comparing every pair,
// which keeps the tree to two or three levels. Excluded entries are dropped in
// the first level beside the comparisons rather than ahead of them; a group
// with every entry excluded passes on a key of all ones.
module sdfec_argmin #(
  parameter int INDEX_BITS = 4,
  parameter int KEY_BITS = 7
) (
  input  logic [(1<<INDEX_BITS)-1:0][KEY_BITS-1:0] keys,
  input  logic [(1<<INDEX_BITS)-1:0] excluded,
  output logic [INDEX_BITS-1:0] index,
  output logic [KEY_BITS-1:0] key
);

  localparam int COUNT = 1 << INDEX_BITS;

  function automatic int group_size(input int entries);
    return (entries % 4 == 0) ? 4 : 2;
  endfunction

  function automatic int level_entries(input int level);
    int entries;
    entries = COUNT;
    for (int step = 0; step < level; step++) begin
      entries = entries / group_size(entries);
    end
    return entries;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (level_entries(levels) > 1) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ENTRIES = level_entries(level);
    localparam int GROUP = group_size(ENTRIES);
    localparam int WINNERS = ENTRIES / GROUP;

    logic [ENTRIES-1:0][KEY_BITS-1:0] entry_key;
    logic [ENTRIES-1:0][INDEX_BITS-1:0] entry_index;
    logic [ENTRIES-1:0] entry_excluded;
    logic [WINNERS-1:0][KEY_BITS-1:0] winner_key;
    logic [WINNERS-1:0][INDEX_BITS-1:0] winner_index;

    if (level == 0) begin : g_leaves
      assign entry_key = keys;
      assign entry_excluded = excluded;
      for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        assign entry_index[entry] = INDEX_BITS'(entry);
      end
    end else begin : g_inner
      assign entry_key = g_level[level-1].winner_key;
      assign entry_index = g_level[level-1].winner_index;
      assign entry_excluded = '0;
    end

    always_comb begin
      for (int group = 0; group < WINNERS; group++) begin
        logic none;
        none = 1'b1;
        winner_key[group] = '0;
        winner_index[group] = '0;
        for (int member = 0; member < GROUP; member++) begin
          logic wins;
          wins = !entry_excluded[GROUP*group+member];
          for (int other = 0; other < GROUP; other++) begin
            if (other < member) begin
              wins &= entry_excluded[GROUP*group+other] || entry_key[GROUP*group+member] < entry_key[GROUP*group+other];
            end else if (other > member) begin
              wins &= entry_excluded[GROUP*group+other] || entry_key[GROUP*group+member] <= entry_key[GROUP*group+other];
            end
          end
          none &= entry_excluded[GROUP*group+member];
          if (wins) begin
            winner_key[group] |= entry_key[GROUP*group+member];
            winner_index[group] |= entry_index[GROUP*group+member];
          end
        end
        if (none) begin
          winner_key[group] = '1;
        end
      end
    end
  end

  assign key = g_level[LEVELS-1].winner_key[0];
  assign index = g_level[LEVELS-1].winner_index[0];

endmodule
