// Window loop of sdfec_top at full rate, from the SRAM read of a decode's first
// beat to the last SRAM write of its extrinsic values. The monitor reaches into
// the design: it takes each decode's start from the center's launch registers,
// its results from the tile's own write-back port, and reads and writes from
// the window's SRAM pins. Rows are numbered by counting decodes, and the words
// each beat must read and write follow from the map of the specification.
module window_loop_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 49;
  localparam int LOOP_LIMIT = 38;
  localparam int CASE_ROWS = 1100;
  localparam int MAX_EDGES = 8000;
  localparam int MAX_DECODES = 2 * CASE_ROWS;
  localparam int DRAIN_CYCLES = 120;
  localparam int BANKS = 16;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b1;
  logic din_valid = 1'b0;
  logic din_row_start = 1'b0;
  logic [255:0] din_llr = '0;
  logic dout_valid;
  logic dout_row_start;
  logic [63:0] dout_bits;
  logic [3:0] dout_corrections;
  logic apb_presetn = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  sdfec_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .din_valid(din_valid),
    .din_row_start(din_row_start),
    .din_llr(din_llr),
    .dout_valid(dout_valid),
    .dout_row_start(dout_row_start),
    .dout_bits(dout_bits),
    .dout_corrections(dout_corrections),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    forever begin
      #(CLK_PERIOD - $floor(CLK_PERIOD * 500.0) / 1000.0) clk = 1'b1;
      #($floor(CLK_PERIOD * 500.0) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // probes
  // Tiles are numbered 4 * side + position, east side 0.
  logic [1:0][3:0] launch_start;
  logic [7:0] tile_valid;
  logic [7:0] tile_start;
  logic [7:0][127:0] tile_data;
  logic [7:0][15:0] tile_decision;
  logic [BANKS-1:0] read_enable;
  logic [BANKS-1:0][6:0] read_address;
  logic [BANKS-1:0] write_enable;
  logic [BANKS-1:0][6:0] write_address;
  logic [BANKS-1:0][63:0] write_data;

  assign launch_start = dut.side_rd_start;
  assign read_enable = dut.u_window.bank_read_enable;
  assign read_address = dut.u_window.bank_read_address;
  assign write_enable = dut.u_window.bank_write_enable;
  assign write_address = dut.u_window.bank_write_address;
  assign write_data = dut.u_window.bank_write_data;

  `define TILE_PROBE(index, name) \
    assign tile_valid[index] = dut.name.inner_wb_valid[0]; \
    assign tile_start[index] = dut.name.inner_wb_start[0]; \
    assign tile_data[index] = dut.name.inner_wb_data[127:0]; \
    assign tile_decision[index] = dut.name.inner_wb_decision[15:0];

  `TILE_PROBE(0, u_tile_e0)
  `TILE_PROBE(1, u_tile_e1)
  `TILE_PROBE(2, u_tile_e2)
  `TILE_PROBE(3, u_tile_e3)
  `TILE_PROBE(4, u_tile_w0)
  `TILE_PROBE(5, u_tile_w1)
  `TILE_PROBE(6, u_tile_w2)
  `TILE_PROBE(7, u_tile_w3)
  `undef TILE_PROBE

  // event record, by clk edge
  int edge_count = 0;
  int late_writes = 0;
  bit [BANKS-1:0] read_seen [MAX_EDGES];
  logic [BANKS-1:0][6:0] read_word [MAX_EDGES];
  bit [BANKS-1:0] write_seen [MAX_EDGES];
  logic [BANKS-1:0][6:0] write_word [MAX_EDGES];
  logic [BANKS-1:0][63:0] write_value [MAX_EDGES];

  // decodes in launch order
  int decode_count = 0;
  int first_count = 0;
  int second_count = 0;
  int decode_start [MAX_DECODES];
  int decode_tile [MAX_DECODES];
  int decode_row [MAX_DECODES];
  bit decode_second [MAX_DECODES];
  int decode_beats [MAX_DECODES];
  logic [7:0][127:0] decode_result [MAX_DECODES];
  logic [7:0][15:0] decode_decision [MAX_DECODES];

  // decodes waiting for their results, by tile
  int waiting [8][$];
  int current [8];
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR: %s", message);
  endfunction

  // Values are sampled on the rising edge before the design updates, so a
  // launch register seen set at edge n was loaded at edge n - 1 from the read
  // of edge n - 2.
  always @(posedge clk) begin
    if (edge_count < MAX_EDGES) begin
      read_seen[edge_count] = read_enable;
      read_word[edge_count] = read_address;
      if (edge_count + late_writes < MAX_EDGES) begin
        write_seen[edge_count + late_writes] = write_enable;
        write_word[edge_count + late_writes] = write_address;
        write_value[edge_count + late_writes] = write_data;
      end
    end

    for (int side = 0; side < 2; side++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (launch_start[side][lane] === 1'b1 && decode_count < MAX_DECODES) begin
          decode_start[decode_count] = edge_count - 2;
          decode_tile[decode_count] = 4 * side + lane;
          decode_second[decode_count] = lane % 2 == 1;
          if (lane % 2 == 1) decode_row[decode_count] = second_count++;
          else decode_row[decode_count] = first_count++;
          decode_beats[decode_count] = 0;
          waiting[4 * side + lane].push_back(decode_count);
          decode_count++;
        end
      end
    end

    for (int tile = 0; tile < 8; tile++) begin
      if (tile_valid[tile] === 1'b1) begin
        if (tile_start[tile] === 1'b1) begin
          if (waiting[tile].size() == 0) begin
            fail($sformatf("tile %0d returns a decode that was never launched", tile));
            current[tile] = -1;
          end else begin
            current[tile] = waiting[tile].pop_front();
          end
        end
        if (current[tile] >= 0 && decode_beats[current[tile]] < 8) begin
          decode_result[current[tile]][decode_beats[current[tile]]] = tile_data[tile];
          decode_decision[current[tile]][decode_beats[current[tile]]] = tile_decision[tile];
          decode_beats[current[tile]]++;
        end
      end
    end

    edge_count++;
  end

  // Words of a beat by the map: real tile u of row q is in bank 2u + (q mod 2) at (q div 2) mod 128.
  function automatic int bank_of(input int beat, input int row);
    return 2 * beat + row % 2;
  endfunction

  function automatic logic [6:0] address_of(input int row);
    return 7'((row / 2) % 128);
  endfunction

  function automatic logic [63:0] hard_values(input logic [15:0] decision);
    logic [63:0] value;
    for (int position = 0; position < 16; position++)
      value[4*position +: 4] = {decision[position], !decision[position], !decision[position], 1'b1};
    return value;
  endfunction

  // first write of a word after a given edge
  function automatic int find_write(input int after, input int bank, input logic [6:0] address);
    for (int when = after + 1; when < edge_count && when < MAX_EDGES; when++)
      if (write_seen[when][bank] && write_word[when][bank] == address) return when;
    return -1;
  endfunction

  // loop of one decode, or -1 when a write is not there (yet)
  function automatic int measure(input int decode);
    int start = decode_start[decode];
    int row = decode_row[decode];
    int loop = 0;
    for (int beat = 0; beat < 8; beat++) begin
      int source = row - (103 - 12 * beat);
      int when;
      logic [127:0] result = decode_result[decode][beat];

      // A buffer word of a row before the stream reads +7 without an SRAM read and is not written.
      if (source >= 0) begin
        if (!(read_seen[start + beat][bank_of(beat, source)]
              && read_word[start + beat][bank_of(beat, source)] == address_of(source)))
          fail($sformatf("decode %0d (row %0d) does not read its buffer word of beat %0d at edge %0d",
                         decode, row, beat, start + beat));
        when = find_write(start + beat, bank_of(beat, source), address_of(source));
        if (when < 0) return -1;
        if (write_value[when][bank_of(beat, source)] !== result[63:0])
          fail($sformatf("decode %0d (row %0d) beat %0d: buffer word written at edge %0d is not the tile's",
                         decode, row, beat, when));
        if (when - start > loop) loop = when - start;
      end

      if (decode_second[decode]
          && !(read_seen[start + beat][bank_of(beat, row)]
               && read_word[start + beat][bank_of(beat, row)] == address_of(row)))
        fail($sformatf("decode %0d (second, row %0d) does not read its real word of beat %0d",
                       decode, row, beat));
      when = find_write(start + beat, bank_of(beat, row), address_of(row));
      if (when < 0) return -1;
      if (write_value[when][bank_of(beat, row)] !== result[127:64]
          && write_value[when][bank_of(beat, row)] !== hard_values(decode_decision[decode][beat]))
        fail($sformatf("decode %0d (row %0d) beat %0d: real word written at edge %0d is not the tile's",
                       decode, row, beat, when));
      if (when - start > loop) loop = when - start;
    end
    return loop;
  endfunction

  task automatic report();
    int longest [8];
    int shortest [8];
    int count [8];
    int measured = 0;
    int worst = 0;
    string names [8] = '{"e0", "e1", "e2", "e3", "w0", "w1", "w2", "w3"};
    for (int tile = 0; tile < 8; tile++) begin
      longest[tile] = 0;
      shortest[tile] = 1 << 30;
      count[tile] = 0;
    end
    // Decodes launched in the last cycles of the run may still be in flight.
    for (int decode = 0; decode < decode_count; decode++) begin
      int loop;
      bit settled = decode_start[decode] + 2 * LOOP_LIMIT < edge_count;
      loop = decode_beats[decode] == 8 ? measure(decode) : -1;
      if (loop < 0) begin
        if (settled) fail($sformatf("decode %0d (row %0d on u_tile_%s) is not written back",
                                    decode, decode_row[decode], names[decode_tile[decode]]));
        continue;
      end
      measured++;
      count[decode_tile[decode]]++;
      if (loop > longest[decode_tile[decode]]) longest[decode_tile[decode]] = loop;
      if (loop < shortest[decode_tile[decode]]) shortest[decode_tile[decode]] = loop;
      if (loop > LOOP_LIMIT)
        fail($sformatf("decode %0d (%s row %0d on u_tile_%s) loops in %0d cycles",
                       decode, decode_second[decode] ? "second" : "first", decode_row[decode],
                       names[decode_tile[decode]], loop));
    end
    for (int tile = 0; tile < 8; tile++) begin
      $display("u_tile_%s, position %0d: %0d decodes, loop %0d to %0d cycles", names[tile], tile % 4,
               count[tile], count[tile] > 0 ? shortest[tile] : 0, longest[tile]);
      if (longest[tile] > worst) worst = longest[tile];
      if (count[tile] == 0) fail($sformatf("no decode measured on u_tile_%s", names[tile]));
    end
    $display("WINDOW LOOP %0d decodes of %0d launched, longest %0d cycles (limit %0d), %0d errors",
             measured, decode_count, worst, LOOP_LIMIT, errors);
    if (errors == 0 && measured > 0) $display("WINDOW LOOP PASS");
    else $display("WINDOW LOOP FAIL");
  endtask

  // APB master
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    for (int waits = 0; waits < 64; waits++) begin
      @(posedge apb_pclk);
      if (apb_pready) break;
    end
    data = apb_prdata;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  logic [511:0] rows [CASE_ROWS];

  initial begin
    string case_root;
    logic [31:0] status;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if ($value$plusargs("late_writes=%d", late_writes))
      $display("monitor: SRAM writes taken %0d cycles late", late_writes);
    $readmemh({case_root, "/workload/din.hex"}, rows);
    for (int tile = 0; tile < 8; tile++) current[tile] = -1;

    // power-on reset
    #1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    status = '0;
    for (int poll = 0; poll < 200 && status[2] !== 1'b1; poll++) apb_read(12'h008, status);
    if (status[2] !== 1'b1) begin
      $display("ERROR: STATUS.ready does not rise");
      $display("WINDOW LOOP FAIL");
      $finish;
    end

    // full rate, as the workload test of the signoff testbench
    for (int beat = 0; beat < 2 * CASE_ROWS; beat++) begin
      @(posedge clk);
      #0.1;
      din_valid = 1'b1;
      din_row_start = beat % 2 == 0;
      din_llr = rows[beat / 2][256 * (beat % 2) +: 256];
    end
    @(posedge clk);
    #0.1;
    din_valid = 1'b0;
    din_row_start = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);

    report();
    $finish;
  end

  initial begin
    #(CLK_PERIOD * MAX_EDGES);
    $display("ERROR: watchdog");
    $display("WINDOW LOOP FAIL");
    $finish;
  end

endmodule
