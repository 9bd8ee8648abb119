// Four-state reset check of sdfec_top, whose control outputs must be known once the resets have acted
`timescale 1ns/1ps
module xprop_top_tb;

  localparam real CLK_PERIOD = 0.833;
  localparam real APB_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 49;
  localparam int APB_RESET_CYCLES = 4;
  localparam int X_CYCLES = 6;
  localparam int ROWS = 40;
  localparam int CASE_ROWS = 1100;
  localparam int DRAIN_CYCLES = 200;
  localparam int POLL_LIMIT = 100;

  localparam logic [11:0] CTRL_ADDR = 12'h000;
  localparam logic [11:0] SCALE_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] ROWS_ADDR = 12'h010;
  localparam logic [11:0] CORRECTIONS_ADDR = 12'h014;
  localparam logic [11:0] FAILED_ADDR = 12'h018;

  // Every input starts unknown, and data inputs stay unknown whenever their
  // qualifier is low.
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n;
  logic din_valid;
  logic din_row_start;
  logic [255:0] din_llr;
  logic dout_valid;
  logic dout_row_start;
  logic [63:0] dout_bits;
  logic [3:0] dout_corrections;
  logic apb_presetn;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [2:0] apb_pprot;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [20:0] scan_in;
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
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
  end

  // monitors
  // Outputs are sampled on the falling edge of their clock. The core side is
  // judged from the second clk edge of the reset, the APB side from the
  // second apb_pclk edge of its reset.
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown = 0;
  int clk_edges = 0;
  int pclk_edges = 0;

  task automatic miss(input string name, input string value);
    unknown++;
    if (unknown <= 20) $display("unknown %s = %s at %0.3f ns", name, value, $realtime);
  endtask

  always @(posedge clk) clk_edges <= clk_edges + 1;
  always @(posedge apb_pclk) pclk_edges <= pclk_edges + 1;

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(dout_valid)) miss("dout_valid", $sformatf("%b", dout_valid));
      if ($isunknown(dout_row_start)) miss("dout_row_start", $sformatf("%b", dout_row_start));
      if (dout_valid === 1'b1 && $isunknown(dout_bits)) miss("dout_bits", $sformatf("%h", dout_bits));
      if (dout_valid === 1'b1 && $isunknown(dout_corrections))
        miss("dout_corrections", $sformatf("%h", dout_corrections));
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_armed) begin
      apb_samples++;
      if ($isunknown(apb_pready)) miss("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) miss("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
        miss("apb_prdata", $sformatf("%h", apb_prdata));
    end
  end

  // APB master
  bit transfer_error;

  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data);
    int waits;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 'x;
    apb_pstrb = write ? 4'hf : 4'h0;
    apb_pprot = 3'd0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1 || waits > 32) break;
      waits++;
    end
    read_data = apb_prdata;
    transfer_error = apb_pready !== 1'b1 || apb_pslverr !== 1'b0;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 'x;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
    apb_pprot = 'x;
  endtask

  // CORRECTIONS and FAILED, which must complete without pslverr so that
  // the monitor sees their read data
  int counter_reads = 0;
  int counter_errors = 0;

  task automatic read_held_counters(input string when);
    logic [31:0] corrections;
    logic [31:0] failed;
    apb_transfer(1'b0, CORRECTIONS_ADDR, 'x, corrections);
    if (transfer_error) counter_errors++;
    apb_transfer(1'b0, FAILED_ADDR, 'x, failed);
    if (transfer_error) counter_errors++;
    counter_reads += 2;
    $display("%s: CORRECTIONS %h, FAILED %h", when, corrections, failed);
  endtask

  // case rows, as the signoff testbench reads them
  logic [511:0] rows [CASE_ROWS];

  initial begin
    string case_root;
    logic [31:0] status;
    logic [31:0] data;
    int polls;
    bit ready;

    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    $readmemh({case_root, "/workload/din.hex"}, rows);

    // unknown start
    repeat (X_CYCLES) @(posedge clk);
    #0.1;

    // both resets at once, at their minimum lengths
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    din_valid = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    scan_en = 1'b0;
    fork
      begin
        repeat (2) @(posedge clk);
        core_armed = 1'b1;
        repeat (CORE_RESET_CYCLES - 2) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge apb_pclk);
        apb_armed = 1'b1;
        repeat (APB_RESET_CYCLES - 2) @(posedge apb_pclk);
        #1;
        apb_presetn = 1'b1;
      end
    join

    // wait for the configuration to reach the core
    polls = 0;
    do begin
      apb_transfer(1'b0, STATUS_ADDR, 'x, status);
      polls++;
    end while (status[2] !== 1'b1 && polls < POLL_LIMIT);
    ready = status[2] === 1'b1;
    if (!ready) $display("ERROR: STATUS.ready does not rise (0x%h)", status);

    // Counter reads, a configuration write and rows at full rate. The
    // snapshot registers have no reset, so CORRECTIONS and FAILED are read
    // before the first ROWS read too, when only the valid flag holds them back.
    read_held_counters("before ROWS");
    apb_transfer(1'b0, ROWS_ADDR, 'x, data);
    read_held_counters("after ROWS");
    apb_transfer(1'b1, SCALE_ADDR, 32'h86, data);
    for (int beat = 0; beat < 2 * ROWS; beat++) begin
      @(posedge clk);
      #0.1;
      din_valid = 1'b1;
      din_row_start = beat % 2 == 0;
      din_llr = rows[beat / 2][256 * (beat % 2) +: 256];
    end
    @(posedge clk);
    #0.1;
    din_valid = 1'b0;
    din_row_start = 'x;
    din_llr = 'x;

    // flush, so that rows leave on dout
    apb_transfer(1'b1, CTRL_ADDR, 32'h7, data);
    repeat (DRAIN_CYCLES) @(posedge clk);
    polls = 0;
    do begin
      apb_transfer(1'b0, STATUS_ADDR, 'x, status);
      polls++;
    end while (status[3] !== 1'b0 && polls < POLL_LIMIT);
    apb_transfer(1'b0, ROWS_ADDR, 'x, data);
    $display("rows sent: %0d of %0d", data, ROWS);
    read_held_counters("after the rows");
    if (status[3] !== 1'b0) $display("ERROR: the flush does not end");
    if (counter_errors > 0)
      $display("ERROR: %0d of %0d reads of CORRECTIONS and FAILED end with pslverr or no pready",
               counter_errors, counter_reads);

    $display("XPROP sdfec_top: %0d clk and %0d apb_pclk samples after reset, %0d reads of CORRECTIONS and FAILED, %0d unknown",
             core_samples, apb_samples, counter_reads, unknown);
    if (unknown == 0 && ready && status[3] === 1'b0 && data === 32'(ROWS) && counter_errors == 0)
      $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
