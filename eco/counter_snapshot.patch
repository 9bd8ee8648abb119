diff --git a/rtl/top/sdfec_registers.sv b/rtl/top/sdfec_registers.sv
--- a/rtl/top/sdfec_registers.sv
+++ b/rtl/top/sdfec_registers.sv
@@ -1,8 +1,9 @@
 // APB4 registers on apb_pclk and their crossings to the core clock.
 // The APB side keeps the configuration and sends all of it to the core in one
 // four-phase request and acknowledge, with the data held in a send register
-// while the request is up. Counter reads use a second handshake the other way:
-// the core takes a snapshot and holds it until the next request.
+// while the request is up. A ROWS read uses a second handshake the other way:
+// the core takes a snapshot of all three counters and holds it until the next
+// request, and CORRECTIONS and FAILED read that snapshot with no wait.
 module sdfec_registers
   import sdfec_pkg::*;
 (
@@ -88,21 +89,23 @@
   logic is_scale;
   logic is_status;
   logic is_id;
+  logic is_rows;
   logic is_counter;
   logic listed;
   logic counter_error;
-  logic counter_read;
+  logic rows_read;
 
   assign access = apb_psel && apb_penable;
   assign is_ctrl = apb_paddr == ADDRESS_CTRL;
   assign is_scale = apb_paddr == ADDRESS_SCALE;
   assign is_status = apb_paddr == ADDRESS_STATUS;
   assign is_id = apb_paddr == ADDRESS_ID;
-  assign is_counter = apb_paddr == ADDRESS_ROWS || apb_paddr == ADDRESS_CORRECTIONS
+  assign is_rows = apb_paddr == ADDRESS_ROWS;
+  assign is_counter = is_rows || apb_paddr == ADDRESS_CORRECTIONS
                       || apb_paddr == ADDRESS_FAILED;
   assign listed = is_ctrl || is_scale || is_status || is_id || is_counter;
   assign counter_error = is_counter && core_in_reset;
-  assign counter_read = access && is_counter && !apb_pwrite && !core_in_reset;
+  assign rows_read = access && is_rows && !apb_pwrite && !core_in_reset;
 
   // configuration copy
   logic       copy_enable;
@@ -204,6 +207,7 @@
   logic [31:0] snapshot_rows;
   logic [31:0] snapshot_corrections;
   logic [31:0] snapshot_failed;
+  logic        snapshot_valid;
 
   assign snapshot_done = snapshot_state == REQUEST && snapshot_ack_seen;
 
@@ -214,7 +218,7 @@
     end else begin
       case (snapshot_state)
         IDLE: begin
-          if (counter_read) begin
+          if (rows_read) begin
             snapshot_state <= REQUEST;
             snapshot_req <= 1'b1;
           end
@@ -234,6 +238,16 @@
     end
   end
 
+  // CORRECTIONS and FAILED read 0 after a core reset until a ROWS read has
+  // taken a snapshot, since the held one is from before the reset.
+  always_ff @(posedge apb_pclk) begin
+    if (apb_rst || core_in_reset) begin
+      snapshot_valid <= 1'b0;
+    end else if (snapshot_done) begin
+      snapshot_valid <= 1'b1;
+    end
+  end
+
   // read data and response
   logic [31:0] read_data;
 
@@ -246,16 +260,16 @@
                                    send_pending || config_state != IDLE, core_in_reset};
       ADDRESS_ID: read_data = ID_VALUE;
       ADDRESS_ROWS: read_data = snapshot_rows;
-      ADDRESS_CORRECTIONS: read_data = snapshot_corrections;
-      ADDRESS_FAILED: read_data = snapshot_failed;
+      ADDRESS_CORRECTIONS: read_data = snapshot_valid ? snapshot_corrections : '0;
+      ADDRESS_FAILED: read_data = snapshot_valid ? snapshot_failed : '0;
       default: read_data = '0;
     endcase
   end
 
-  // A counter read waits for the snapshot; a waiting read ends with an error
+  // A ROWS read waits for the snapshot; a waiting read ends with an error
   // once the core is seen in reset. Both responses stay low outside the
   // access phase.
-  assign apb_pready = access && !(counter_read && !snapshot_done);
+  assign apb_pready = access && !(rows_read && !snapshot_done);
   assign apb_pslverr = access && (!listed || counter_error);
   assign apb_prdata = access && !apb_pwrite && !apb_pslverr ? read_data : '0;
 
