Release 1.2, two mends on top of release 1.1 (eco/idle_irq), applied by make to a copy of rtl/.

Partition, bank_child: a run-length row whose first chunk spent a PE credit and whose bytes then
ran out (UNDERRUN) is never written, and its credit now comes back.

Top, wsb_regs: an ERROR_INFO clear no longer flips the clear toggle at once. It waits as pending
until a snapshot shows that the core has taken the previous clear, so two clears closer than the
control handshake no longer cancel, and no snapshot taken before the last clear reads as current.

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
@@ -117,12 +117,22 @@
     end
   end
 
-  // The clear toggle restarts at 0 whenever the core's record is cleared by a reset.
+  // The clear toggle restarts at 0 whenever the core's record is cleared by a reset. A clear
+  // waits as pending until a snapshot shows that the core has taken the previous one, so two
+  // clears never cancel in the toggle, and every snapshot taken before the core saw the last
+  // clear carries the other toggle value.
+  logic clear_pending;
+  logic clear_confirmed;
+
   always_ff @(posedge ahb_hclk) begin
     if (held) begin
       clear_toggle <= 1'b0;
-    end else if (clear_error) begin
+      clear_pending <= 1'b0;
+    end else if (clear_pending & clear_confirmed) begin
       clear_toggle <= ~clear_toggle;
+      clear_pending <= clear_error;
+    end else if (clear_error) begin
+      clear_pending <= 1'b1;
     end
   end
 
@@ -147,6 +157,7 @@
   logic [31:0] copy_tiles_done;
   logic [31:0] copy_error_count;
   logic        record_current;
+  logic        snapshot_capture;
 
   wsb_sync u_snapshot_request_sync (
     .clk(ahb_hclk),
@@ -156,7 +167,19 @@
   );
 
   // A record taken before the core saw the last clear is stale and reads as no error.
-  assign record_current = (snapshot_clear_done == clear_toggle);
+  assign snapshot_capture = (snapshot_request_seen != snapshot_acknowledge);
+  assign record_current = (snapshot_clear_done == clear_toggle) & ~clear_pending;
+
+  // a snapshot that has seen the last clear lets the next one go
+  always_ff @(posedge ahb_hclk) begin
+    if (held) begin
+      clear_confirmed <= 1'b1;
+    end else if (clear_pending & clear_confirmed) begin
+      clear_confirmed <= 1'b0;
+    end else if (snapshot_capture & (snapshot_clear_done == clear_toggle)) begin
+      clear_confirmed <= 1'b1;
+    end
+  end
 
   // copies of the core's state
   always_ff @(posedge ahb_hclk) begin
@@ -169,7 +192,7 @@
       copy_tiles_accepted <= '0;
       copy_tiles_done <= '0;
       copy_error_count <= '0;
-    end else if (snapshot_request_seen != snapshot_acknowledge) begin
+    end else if (snapshot_capture) begin
       snapshot_acknowledge <= snapshot_request_seen;
       copy_idle <= snapshot_idle;
       copy_record_valid <= snapshot_record_valid & record_current & ~clear_error;
