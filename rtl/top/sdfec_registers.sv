// APB4 registers on apb_pclk and their crossings to the core clock.
// The APB side keeps the configuration and sends all of it to the core in one
// four-phase request and acknowledge, with the data held in a send register
// while the request is up. A ROWS read uses a second handshake the other way:
// the core takes a snapshot of all three counters and holds it until the next
// request, and CORRECTIONS and FAILED read that snapshot with no wait.
module sdfec_registers
  import sdfec_pkg::*;
(
  // core side
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        ready,
  input  logic        flushing,
  input  logic [31:0] rows_sent,
  input  logic [31:0] corrections_sent,
  input  logic [31:0] rows_failed,
  output logic        enable,
  output logic        stream_start,
  output logic [3:0]  scale_first,
  output logic [3:0]  scale_second,
  output logic        config_seen,
  output logic        flush_request,

  // APB side
  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_SCALE = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ID = 12'h00c;
  localparam logic [11:0] ADDRESS_ROWS = 12'h010;
  localparam logic [11:0] ADDRESS_CORRECTIONS = 12'h014;
  localparam logic [11:0] ADDRESS_FAILED = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h5dfe_c000 + 32'(PATTERNS);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } handshake_t;

  // crossings into the APB domain
  logic core_in_reset;
  logic config_ack_seen;
  logic snapshot_ack_seen;
  logic ready_seen;
  logic flushing_seen;
  logic config_ack;
  logic snapshot_ack;

  // The core's reset, ready and flushing are carried over with no reset of their own, so that
  // after an APB reset alone they show the core's state from the first cycle. At power-on both
  // resets are held together for at least four apb_pclk cycles, in which core_in_reset becomes
  // 1; it then holds launch back until the core is seen out of reset, whichever reset ends first.
  // An APB reset alone drops config_req and snapshot_req, and the core's acknowledges fall within
  // those four cycles, so the acknowledge synchronizers' reset value 0 is then also the truth.
  sdfec_sync2 u_sync_core_reset (
    .clk(apb_pclk), .rst(1'b0), .d(core_rst), .q(core_in_reset)
  );
  sdfec_sync2 u_sync_config_ack (
    .clk(apb_pclk), .rst(apb_rst), .d(config_ack), .q(config_ack_seen)
  );
  sdfec_sync2 u_sync_snapshot_ack (
    .clk(apb_pclk), .rst(apb_rst), .d(snapshot_ack), .q(snapshot_ack_seen)
  );
  sdfec_sync2 u_sync_ready (
    .clk(apb_pclk), .rst(1'b0), .d(ready), .q(ready_seen)
  );
  sdfec_sync2 u_sync_flushing (
    .clk(apb_pclk), .rst(1'b0), .d(flushing), .q(flushing_seen)
  );

  // transfer decode
  logic access;
  logic is_ctrl;
  logic is_scale;
  logic is_status;
  logic is_id;
  logic is_rows;
  logic is_counter;
  logic listed;
  logic counter_error;
  logic rows_read;

  assign access = apb_psel && apb_penable;
  assign is_ctrl = apb_paddr == ADDRESS_CTRL;
  assign is_scale = apb_paddr == ADDRESS_SCALE;
  assign is_status = apb_paddr == ADDRESS_STATUS;
  assign is_id = apb_paddr == ADDRESS_ID;
  assign is_rows = apb_paddr == ADDRESS_ROWS;
  assign is_counter = is_rows || apb_paddr == ADDRESS_CORRECTIONS
                      || apb_paddr == ADDRESS_FAILED;
  assign listed = is_ctrl || is_scale || is_status || is_id || is_counter;
  assign counter_error = is_counter && core_in_reset;
  assign rows_read = access && is_rows && !apb_pwrite && !core_in_reset;

  // configuration copy
  logic       copy_enable;
  logic       copy_stream_start;
  logic [3:0] copy_scale_first;
  logic [3:0] copy_scale_second;
  logic       flush_pending;
  logic       send_pending;
  logic       config_write;

  assign config_write = access && apb_pwrite && (is_ctrl || is_scale);

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      copy_enable <= 1'b1;
      copy_stream_start <= 1'b1;
      copy_scale_first <= SCALE_FIRST_RESET;
      copy_scale_second <= SCALE_SECOND_RESET;
    end else if (config_write && apb_pstrb[0]) begin
      if (is_ctrl) begin
        copy_enable <= apb_pwdata[0];
        copy_stream_start <= apb_pwdata[1];
      end else begin
        copy_scale_first <= apb_pwdata[3:0];
        copy_scale_second <= apb_pwdata[7:4];
      end
    end
  end

  // configuration handshake
  handshake_t config_state;
  logic       config_req;
  logic       send_enable;
  logic       send_stream_start;
  logic [3:0] send_scale_first;
  logic [3:0] send_scale_second;
  logic       send_flush;
  logic       launch;

  assign launch = config_state == IDLE && send_pending && !core_in_reset && !config_ack_seen;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      config_state <= IDLE;
      config_req <= 1'b0;
      send_pending <= 1'b1;
      flush_pending <= 1'b0;
    end else begin
      case (config_state)
        IDLE: begin
          if (launch) begin
            config_state <= REQUEST;
            config_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (config_ack_seen) begin
            config_state <= RELEASE;
            config_req <= 1'b0;
          end
        end
        default: begin
          if (!config_ack_seen) begin
            config_state <= IDLE;
          end
        end
      endcase

      // A write on the launch edge is sent by the next handshake. The core
      // loses its copy in reset and is sent it again once the reset is seen
      // to end; a flush has nothing to act on after a core reset.
      if (launch) begin
        send_pending <= 1'b0;
        flush_pending <= 1'b0;
      end
      if (config_write || core_in_reset) begin
        send_pending <= 1'b1;
      end
      if (config_write && is_ctrl && apb_pstrb[0] && apb_pwdata[2] && !core_in_reset) begin
        flush_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      send_enable <= copy_enable;
      send_stream_start <= copy_stream_start;
      send_scale_first <= copy_scale_first;
      send_scale_second <= copy_scale_second;
      send_flush <= flush_pending;
    end
  end

  // counter snapshot handshake
  handshake_t snapshot_state;
  logic       snapshot_req;
  logic       snapshot_done;
  logic [31:0] snapshot_rows;
  logic [31:0] snapshot_corrections;
  logic [31:0] snapshot_failed;
  logic        snapshot_valid;

  assign snapshot_done = snapshot_state == REQUEST && snapshot_ack_seen;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      snapshot_state <= IDLE;
      snapshot_req <= 1'b0;
    end else begin
      case (snapshot_state)
        IDLE: begin
          if (rows_read) begin
            snapshot_state <= REQUEST;
            snapshot_req <= 1'b1;
          end
        end
        REQUEST: begin
          if (snapshot_ack_seen || core_in_reset) begin
            snapshot_state <= RELEASE;
            snapshot_req <= 1'b0;
          end
        end
        default: begin
          if (!snapshot_ack_seen) begin
            snapshot_state <= IDLE;
          end
        end
      endcase
    end
  end

  // CORRECTIONS and FAILED read 0 after a core reset until a ROWS read has
  // taken a snapshot, since the held one is from before the reset.
  always_ff @(posedge apb_pclk) begin
    if (apb_rst || core_in_reset) begin
      snapshot_valid <= 1'b0;
    end else if (snapshot_done) begin
      snapshot_valid <= 1'b1;
    end
  end

  // read data and response
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (apb_paddr)
      ADDRESS_CTRL: read_data = {30'd0, copy_stream_start, copy_enable};
      ADDRESS_SCALE: read_data = {24'd0, copy_scale_second, copy_scale_first};
      ADDRESS_STATUS: read_data = {28'd0, flushing_seen, ready_seen,
                                   send_pending || config_state != IDLE, core_in_reset};
      ADDRESS_ID: read_data = ID_VALUE;
      ADDRESS_ROWS: read_data = snapshot_rows;
      ADDRESS_CORRECTIONS: read_data = snapshot_valid ? snapshot_corrections : '0;
      ADDRESS_FAILED: read_data = snapshot_valid ? snapshot_failed : '0;
      default: read_data = '0;
    endcase
  end

  // A ROWS read waits for the snapshot; a waiting read ends with an error
  // once the core is seen in reset. Both responses stay low outside the
  // access phase.
  assign apb_pready = access && !(rows_read && !snapshot_done);
  assign apb_pslverr = access && (!listed || counter_error);
  assign apb_prdata = access && !apb_pwrite && !apb_pslverr ? read_data : '0;

  // core side of the configuration
  logic config_req_seen;
  logic snapshot_req_seen;
  logic snapshot_take;
  logic snapshot_clk;

  sdfec_sync2 u_sync_config_req (
    .clk(clk), .rst(core_rst), .d(config_req), .q(config_req_seen)
  );
  sdfec_sync2 u_sync_snapshot_req (
    .clk(clk), .rst(core_rst), .d(snapshot_req), .q(snapshot_req_seen)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      config_ack <= 1'b0;
      config_seen <= 1'b0;
      enable <= 1'b0;
      flush_request <= 1'b0;
    end else begin
      flush_request <= 1'b0;
      if (config_req_seen && !config_ack) begin
        config_ack <= 1'b1;
        config_seen <= 1'b1;
        enable <= send_enable;
        flush_request <= send_flush;
      end else if (!config_req_seen) begin
        config_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (config_req_seen && !config_ack) begin
      stream_start <= send_stream_start;
      scale_first <= send_scale_first;
      scale_second <= send_scale_second;
    end
  end

  // core side of the snapshot
  assign snapshot_take = snapshot_req_seen && !snapshot_ack;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      snapshot_ack <= 1'b0;
    end else if (snapshot_take) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_req_seen) begin
      snapshot_ack <= 1'b0;
    end
  end

  sdfec_icg u_icg_snapshot (
    .clk(clk),
    .enable(snapshot_take),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_rows <= rows_sent;
    snapshot_corrections <= corrections_sent;
    snapshot_failed <= rows_failed;
  end

endmodule
