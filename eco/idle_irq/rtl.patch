Release 1.1, register port: CTRL bit 2 IDLE_IRQ_EN (read and write, reset 0) adds a second term
to ahb_irq, IDLE_IRQ_EN with the fabric's copy of STATUS.IDLE as read, and the revision in
ID[7:0] goes from 0x01 to 0x02. Applied by make (eco/idle_irq/eco.mk) to a copy of rtl/.

--- a/rtl/wsb_regs.sv
+++ b/rtl/wsb_regs.sv
@@ -2,6 +2,8 @@
 // counters and first-error record. Two toggle handshakes cross the clocks: CTRL goes to the
 // core, and a snapshot of the core's state comes back, each as held data qualified by one
 // synchronized toggle. The core's reset state has a synchronizer of its own for CORE_RESET.
+// Revision 0x02 adds CTRL.IDLE_IRQ_EN: ahb_irq is then also high while the fabric's copy of
+// STATUS.IDLE is 1.
 module wsb_regs
   import wsb_pkg::*;
 (
@@ -37,7 +39,7 @@
   input  logic [31:0] error_count
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5753, 8'(LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5753, 8'(LANES), 8'h02};
 
   // fabric side
 
@@ -97,6 +99,7 @@
   logic clear_error;
   logic ctrl_enable;
   logic ctrl_irq_enable;
+  logic ctrl_idle_irq_enable;
   logic clear_toggle;
 
   assign write_ctrl = write_pending & (write_address == REG_CTRL);
@@ -106,9 +109,11 @@
     if (!ahb_hresetn) begin
       ctrl_enable <= 1'b1;
       ctrl_irq_enable <= 1'b0;
+      ctrl_idle_irq_enable <= 1'b0;
     end else if (write_ctrl) begin
       ctrl_enable <= ahb_hwdata[0];
       ctrl_irq_enable <= ahb_hwdata[1];
+      ctrl_idle_irq_enable <= ahb_hwdata[2];
     end
   end
 
@@ -215,19 +220,21 @@
 
   // read data, with the write in its data phase forwarded
   logic        error_visible;
-  logic [1:0]  ctrl_value;
+  logic [2:0]  ctrl_value;
+  logic        idle_visible;
   logic [11:0] read_address;
   logic [31:0] read_value;
 
   assign error_visible = copy_record_valid & ~clear_error & ~held;
-  assign ctrl_value = write_ctrl ? ahb_hwdata[1:0] : {ctrl_irq_enable, ctrl_enable};
+  assign idle_visible = copy_idle & ~held;
+  assign ctrl_value = write_ctrl ? ahb_hwdata[2:0] : {ctrl_idle_irq_enable, ctrl_irq_enable, ctrl_enable};
 
   assign read_address = {ahb_haddr[11:2], 2'b00};
 
   always_comb begin
     case (read_address)
-      REG_CTRL: read_value = {30'd0, ctrl_value};
-      REG_STATUS: read_value = {29'd0, error_visible, copy_idle & ~held, held};
+      REG_CTRL: read_value = {29'd0, ctrl_value};
+      REG_STATUS: read_value = {29'd0, error_visible, idle_visible, held};
       REG_ERROR_INFO: read_value = error_visible ? {1'b1, 15'd0, copy_record_tag, 5'd0, copy_record_kind} : 32'd0;
       REG_TILES_ACCEPTED: read_value = held ? 32'd0 : copy_tiles_accepted;
       REG_TILES_DONE: read_value = held ? 32'd0 : copy_tiles_done;
@@ -247,11 +254,13 @@
     end
   end
 
+  // Two terms, each a register bit and a STATUS field as read: IRQ_EN with ERROR_INFO.VALID,
+  // and IDLE_IRQ_EN with STATUS.IDLE.
   always_ff @(posedge ahb_hclk) begin
     if (!ahb_hresetn) begin
       ahb_irq <= 1'b0;
     end else begin
-      ahb_irq <= ctrl_irq_enable & copy_record_valid & ~clear_error & ~held;
+      ahb_irq <= (ctrl_irq_enable & error_visible) | (ctrl_idle_irq_enable & idle_visible);
     end
   end
 
