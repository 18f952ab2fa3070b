Release 1.2, two mends on top of release 1.1 (eco/idle_irq), applied by make to a copy of rtl/.

Partition, bank_child: a run-length row whose first chunk spent a PE credit and whose bytes then
ran out (UNDERRUN) is never written, and its credit now comes back.

Top, wsb_regs and wsb_status: the ERROR_INFO clear goes to the core as a 2-bit count in place of
a toggle. Every clear written since the last control handshake is taken at the next one as one
step of the count, so two clears closer than the handshake never cancel and each reaches the core
at the first handshake after its write. A snapshot reads as current only when it carries the
count last sent and no clear waits, and since the count moves at most one step a handshake, no
snapshot taken before the core applied the last clear can carry it.

--- a/rtl/bank_child.sv
+++ b/rtl/bank_child.sv
@@ -907,17 +907,21 @@
   end
 
   // PE credits, on the ungated clock so that no returned credit is lost
-  logic spend;
+  logic       spend;
+  logic       refund;
+  logic [4:0] credits_next;
 
+  // A row's credit is spent on its first chunk. An underrun that ends the segment after that
+  // chunk leaves the row unwritten, so the credit comes back.
   assign spend = go && !row_open;
+  assign refund = underrun && row_open;
+  assign credits_next = 5'(credits) + 5'(credit_return) + 5'(refund) - 5'(spend);
 
   always_ff @(posedge free_clk) begin
     if (!rst_n) begin
       credits <= 4'(PE_CREDITS);
-    end else if (spend && !credit_return) begin
-      credits <= credits - 4'd1;
-    end else if (!spend && credit_return && credits != 4'(PE_CREDITS)) begin
-      credits <= credits + 4'd1;
+    end else if (spend || credit_return || refund) begin
+      credits <= (credits_next > 5'(PE_CREDITS)) ? 4'(PE_CREDITS) : credits_next[3:0];
     end
   end
 
--- a/rtl/wsb_regs.sv
+++ b/rtl/wsb_regs.sv
@@ -27,13 +27,13 @@
   input  logic        fabric_rst_n,
   output logic        core_enable,
   output logic        core_loaded,
-  output logic        clear_sequence,
+  output logic [1:0]  clear_sequence,
 
   input  logic        idle,
   input  logic        record_valid,
   input  logic [2:0]  record_kind,
   input  logic [7:0]  record_tag,
-  input  logic        clear_done,
+  input  logic [1:0]  clear_done,
   input  logic [31:0] tiles_accepted,
   input  logic [31:0] tiles_done,
   input  logic [31:0] error_count
@@ -100,7 +100,6 @@
   logic ctrl_enable;
   logic ctrl_irq_enable;
   logic ctrl_idle_irq_enable;
-  logic clear_toggle;
 
   assign write_ctrl = write_pending & (write_address == REG_CTRL);
   assign clear_error = write_pending & (write_address == REG_ERROR_INFO) & ahb_hwdata[31];
@@ -117,12 +116,34 @@
     end
   end
 
-  // The clear toggle restarts at 0 whenever the core's record is cleared by a reset.
+  // Control sender's handshake: CTRL and the clear count are taken whenever the previous
+  // transfer has been acknowledged.
+  logic control_request;
+  logic control_acknowledge;
+  logic control_acknowledge_seen;
+  logic control_sample;
+
+  assign control_sample = (control_acknowledge_seen == control_request);
+
+  // Every clear written since the last handshake goes to the core at the next one, as one step
+  // of a 2-bit count, so two clears never cancel and each reaches the core at the first
+  // handshake after its write, as a single clear does. The count restarts at 0 whenever the
+  // core's record is cleared by a reset. It moves at most one step a handshake, so a snapshot
+  // taken before the core applied the last step carries an earlier count, never the current one.
+  logic [1:0] clear_count;
+  logic [1:0] clear_count_next;
+  logic       clear_pending;
+  logic       clear_take;
+
+  assign clear_take = control_sample & (clear_pending | clear_error);
+  assign clear_count_next = held ? 2'd0 : clear_count + {1'b0, clear_take};
+
   always_ff @(posedge ahb_hclk) begin
-    if (held) begin
-      clear_toggle <= 1'b0;
+    clear_count <= clear_count_next;
+    if (held | clear_take) begin
+      clear_pending <= 1'b0;
     end else if (clear_error) begin
-      clear_toggle <= ~clear_toggle;
+      clear_pending <= 1'b1;
     end
   end
 
@@ -134,7 +155,7 @@
   logic        snapshot_record_valid;
   logic [2:0]  snapshot_record_kind;
   logic [7:0]  snapshot_record_tag;
-  logic        snapshot_clear_done;
+  logic [1:0]  snapshot_clear_done;
   logic [31:0] snapshot_tiles_accepted;
   logic [31:0] snapshot_tiles_done;
   logic [31:0] snapshot_error_count;
@@ -147,6 +168,7 @@
   logic [31:0] copy_tiles_done;
   logic [31:0] copy_error_count;
   logic        record_current;
+  logic        snapshot_capture;
 
   wsb_sync u_snapshot_request_sync (
     .clk(ahb_hclk),
@@ -155,8 +177,10 @@
     .q(snapshot_request_seen)
   );
 
-  // A record taken before the core saw the last clear is stale and reads as no error.
-  assign record_current = (snapshot_clear_done == clear_toggle);
+  // A record taken before the core applied the last clear, or while a clear waits, is stale and
+  // reads as no error.
+  assign snapshot_capture = (snapshot_request_seen != snapshot_acknowledge);
+  assign record_current = (snapshot_clear_done == clear_count) & ~clear_pending;
 
   // copies of the core's state
   always_ff @(posedge ahb_hclk) begin
@@ -169,7 +193,7 @@
       copy_tiles_accepted <= '0;
       copy_tiles_done <= '0;
       copy_error_count <= '0;
-    end else if (snapshot_request_seen != snapshot_acknowledge) begin
+    end else if (snapshot_capture) begin
       snapshot_acknowledge <= snapshot_request_seen;
       copy_idle <= snapshot_idle;
       copy_record_valid <= snapshot_record_valid & record_current & ~clear_error;
@@ -186,11 +210,8 @@
   end
 
   // control sender
-  logic control_request;
-  logic control_acknowledge;
-  logic control_acknowledge_seen;
-  logic hold_enable;
-  logic hold_clear;
+  logic       hold_enable;
+  logic [1:0] hold_clear;
 
   wsb_sync u_control_acknowledge_sync (
     .clk(ahb_hclk),
@@ -204,7 +225,7 @@
     if (!ahb_hresetn) begin
       control_request <= 1'b0;
       hold_enable <= 1'b1;
-    end else if (control_acknowledge_seen == control_request) begin
+    end else if (control_sample) begin
       control_request <= ~control_request;
       hold_enable <= ctrl_enable;
     end
@@ -212,9 +233,9 @@
 
   always_ff @(posedge ahb_hclk) begin
     if (!ahb_hresetn) begin
-      hold_clear <= 1'b0;
-    end else if (control_acknowledge_seen == control_request) begin
-      hold_clear <= clear_toggle;
+      hold_clear <= 2'd0;
+    end else if (control_sample) begin
+      hold_clear <= clear_count_next;
     end
   end
 
@@ -282,12 +303,12 @@
       control_acknowledge <= control_request_seen;
       core_enable <= 1'b1;
       core_loaded <= 1'b0;
-      clear_sequence <= 1'b0;
+      clear_sequence <= 2'd0;
     end else if (!fabric_rst_n) begin
       control_acknowledge <= control_request_seen;
       core_enable <= 1'b1;
       core_loaded <= 1'b1;
-      clear_sequence <= 1'b0;
+      clear_sequence <= 2'd0;
     end else if (control_request_seen != control_acknowledge) begin
       control_acknowledge <= control_request_seen;
       core_enable <= hold_enable;
--- a/rtl/wsb_status.sv
+++ b/rtl/wsb_status.sv
@@ -15,13 +15,13 @@
   input  logic [CHILDREN-1:0]   ret_err_over,
   input  logic [8*CHILDREN-1:0] ret_err_tag,
   input  logic                  quiet,
-  input  logic                  clear_sequence,
+  input  logic [1:0]            clear_sequence,
 
   output logic                  idle,
   output logic                  record_valid,
   output logic [2:0]            record_kind,
   output logic [7:0]            record_tag,
-  output logic                  clear_done,
+  output logic [1:0]            clear_done,
   output logic [31:0]           tiles_accepted,
   output logic [31:0]           tiles_done,
   output logic [31:0]           error_count
@@ -96,7 +96,7 @@
       record_valid <= 1'b0;
       record_kind <= ERR_NONE;
       record_tag <= '0;
-      clear_done <= 1'b0;
+      clear_done <= 2'd0;
     end else if ((clear_sequence != clear_done) | ~record_valid) begin
       clear_done <= clear_sequence;
       record_valid <= first_valid;
--- a/rtl/tenby_wsb.sv
+++ b/rtl/tenby_wsb.sv
@@ -425,8 +425,8 @@
   logic        record_valid;
   logic [2:0]  record_kind;
   logic [7:0]  record_tag;
-  logic        clear_sequence;
-  logic        clear_done;
+  logic [1:0]  clear_sequence;
+  logic [1:0]  clear_done;
   logic [31:0] tiles_accepted;
   logic [31:0] tiles_done;
   logic [31:0] error_count;
