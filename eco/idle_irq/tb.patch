Release 1.1 testbench: revision 0x02, CTRL.IDLE_IRQ_EN in the register model, an interrupt model that
checks ahb_irq in every run wherever STATUS is known, and the run idle_irq for the idle term.

--- a/tb/tenby_wsb_tb.sv
+++ b/tb/tenby_wsb_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
   localparam logic [1:0] TRANS_SEQ = 2'b11;
 
-  localparam logic [31:0] ID_VALUE = {16'h5753, 8'(wsb_pkg::LANES), 8'h01};
+  localparam logic [31:0] ID_VALUE = {16'h5753, 8'(wsb_pkg::LANES), 8'h02};
 
   // A core reset needs a synchronizer stage and the spine to reach every port. The readies must
   // be low from the third edge after core_rst_n falls and the rows from the tenth, and after the
@@ -49,6 +49,21 @@
   // STATUS.CORE_RESET reads 1 from 4 fabric cycles after core_rst_n falls.
   localparam int STATUS_RESET_LAG = 15;
 
+  // Bounds of the interrupt model, in fabric cycles: a copy of IDLE up to 12 cycles old,
+  // CORE_RESET from 6 cycles after core_rst_n falls (the STATUS check above is stricter), and
+  // STATUS at 0x1 for up to 3 cycles after a fabric reset.
+  localparam int IDLE_COPY_LAG = 12;
+  localparam int CORE_RESET_SEEN = 6;
+  localparam int FABRIC_STATUS_LAG = 3;
+  localparam int HISTORY = 4096;
+
+  // ahb_irq rises at most 13 fabric cycles after the cluster drains. The drain is not seen at the
+  // ports, so 4 more cycles after the last row are allowed for the partitions to give back their
+  // granules and slots.
+  localparam int IRQ_RISE_LIMIT = 17;
+
+  localparam int IDLE_IRQ_TILES = 48;
+
   // ports
   logic core_clk;
   logic core_rst_n;
@@ -281,12 +296,46 @@
   int stale_errors;
 
   // register model
-  logic [1:0] ctrl_model;
+  logic [2:0] ctrl_model;
   longint ctrl_change_cycle;
   realtime fabric_release_time;
   longint fabric_release_cycle;
   logic [31:0] last_counter_read [3];
 
+  // interrupt model, by fabric cycle
+  longint fabric_edges;
+  longint fabric_sampled;
+  longint core_reset_fall_cycle;
+  longint last_row_fabric_cycle;
+  longint desc_fabric_cycle [TILE_CAPACITY];
+  bit irq_armed;
+  bit reset_before;
+  logic [2:0] irq_ctrl;
+  logic [2:0] ctrl_before;
+  bit clear_before;
+  bit address_taken;
+  bit address_write;
+  logic [11:0] address_taken_at;
+  bit history_irq [HISTORY];
+  bit history_read [HISTORY];
+  logic [2:0] history_status [HISTORY];
+  int irq_checked_high;
+  int irq_checked_low;
+
+  // transfers of the bench's own between the STATUS reads of the poller
+  typedef struct packed {
+    logic write;
+    logic [11:0] address;
+    logic [31:0] data;
+  } bus_op_t;
+
+  bus_op_t bus_queue [$];
+  logic [31:0] bus_read_data [$];
+  longint bus_data_cycle [$];
+  bit bus_polling;
+  int bus_pushed;
+  int bus_done;
+
   // workload window
   longint credit_release_cycle;
   bit child_resumed [CHILDREN];
@@ -439,6 +488,7 @@
       tile_child[tile] = -1;
       tile_rows_seen[tile] = 0;
       desc_accept_cycle[tile] = -1;
+      desc_fabric_cycle[tile] = -1;
       beat_accept_cycle[tile] = -1;
       tile_first_row_cycle[tile] = -1;
       tile_last_row_cycle[tile] = -1;
@@ -475,10 +525,27 @@
     stale_done = 0;
     stale_errors = 0;
 
-    ctrl_model = 2'b01;
+    ctrl_model = 3'b001;
     ctrl_change_cycle = 0;
     fabric_release_time = 0;
     fabric_release_cycle = 0;
+    fabric_edges = 0;
+    fabric_sampled = 0;
+    core_reset_fall_cycle = 0;
+    last_row_fabric_cycle = -1;
+    irq_armed = 1'b0;
+    reset_before = 1'b1;
+    irq_ctrl = 3'b001;
+    ctrl_before = 3'b001;
+    clear_before = 1'b0;
+    address_taken = 1'b0;
+    address_write = 1'b0;
+    address_taken_at = '0;
+    irq_checked_high = 0;
+    irq_checked_low = 0;
+    bus_polling = 1'b0;
+    bus_pushed = 0;
+    bus_done = 0;
     ahb_read_phase = 1'b0;
     ahb_reset_edges = 0;
     for (int index = 0; index < 3; index++) begin
@@ -558,6 +625,7 @@
     tile = desc_next;
     tile_accepted[tile] = 1'b1;
     desc_accept_cycle[tile] = core_cycle;
+    desc_fabric_cycle[tile] = fabric_edges;
     model_accepted++;
     if (error_kind(tile) != 0) begin
       model_errors++;
@@ -671,6 +739,7 @@
     end
     child_rows[child]++;
     child_last_row_cycle[child] = core_cycle;
+    last_row_fabric_cycle = fabric_edges;
     if (credit_release_cycle >= 0 && core_cycle > credit_release_cycle) begin
       child_resumed[child] = 1'b1;
     end
@@ -926,8 +995,8 @@
     logic [11:0] address = {byte_address[11:2], 2'b00};
     case (address)
       wsb_pkg::REG_CTRL: begin
-        if (data != {30'd0, ctrl_model}) begin
-          report_error($sformatf("CTRL read %h, expected %h", data, {30'd0, ctrl_model}));
+        if (data != {29'd0, ctrl_model}) begin
+          report_error($sformatf("CTRL read %h, expected %h", data, {29'd0, ctrl_model}));
         end
       end
       wsb_pkg::REG_STATUS: begin
@@ -1008,7 +1077,7 @@
     end
     if (xfer_write[index]) begin
       if (xfer_addr[index][11:2] == wsb_pkg::REG_CTRL[11:2]) begin
-        ctrl_model = xfer_wdata[index][1:0];
+        ctrl_model = xfer_wdata[index][2:0];
         ctrl_change_cycle = core_cycle;
       end
     end else begin
@@ -1039,6 +1108,96 @@
     end
   end
 
+  // Interrupt model
+
+  function automatic bit irq_expected(bit error, bit idle);
+    return (ctrl_model[1] && error) || (ctrl_model[2] && idle);
+  endfunction
+
+  // A tile taken at least the copy lag ago that still has BUSY_ROWS rows to come keeps the core
+  // busy, so the fabric's copy of IDLE is 0.
+  function automatic bit idle_certainly_low(longint cycle);
+    for (int tile = 0; tile < tile_count; tile++) begin
+      if (tile_accepted[tile] && !tile_abandoned[tile] && row_count(tile) - tile_rows_seen[tile] >= BUSY_ROWS &&
+          cycle >= desc_fabric_cycle[tile] + IDLE_COPY_LAG) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  always @(posedge ahb_hclk) begin
+    fabric_edges <= fabric_edges + 1;
+  end
+
+  always @(core_rst_n) begin
+    core_reset_fall_cycle = core_rst_n ? -1 : fabric_edges;
+  end
+
+  // Sampled mid-cycle, where the bus and ahb_irq are settled. STATUS of cycle n is what a read
+  // with its address phase in n returns, so ahb_irq in n + 1 is checked against the read data of
+  // that same cycle and the CTRL stored in n. Without a read, a clear of ERROR_INFO, a core reset
+  // or a tile that keeps the core busy may still fix a field of STATUS.
+  always @(negedge ahb_hclk) begin
+    automatic longint cycle = fabric_edges;
+    automatic int slot = int'((cycle - 1) % HISTORY);
+    automatic bit data_phase = address_taken && ahb_hresetn;
+    automatic bit status_read = data_phase && !address_write && address_taken_at[11:2] == wsb_pkg::REG_STATUS[11:2];
+    automatic bit ctrl_write = data_phase && address_write && address_taken_at[11:2] == wsb_pkg::REG_CTRL[11:2];
+    automatic bit core_reset_known = core_reset_fall_cycle >= 0 && cycle - 1 >= core_reset_fall_cycle + CORE_RESET_SEEN;
+    automatic bit busy = idle_certainly_low(cycle - 1);
+    automatic bit idle_known = status_read || core_reset_known || busy;
+    automatic bit idle = status_read && ahb_hrdata[1];
+    automatic bit error_known = status_read || core_reset_known || clear_before;
+    automatic bit error = status_read && ahb_hrdata[2];
+    automatic bit expected = !reset_before && ((ctrl_before[1] && error) || (ctrl_before[2] && idle));
+
+    // STATUS of the cycle before
+    if (status_read && core_reset_known && ahb_hrdata[2:0] != 3'b001) begin
+      report_error($sformatf("STATUS reads %h in fabric cycle %0d, %0d cycles after core_rst_n fell", ahb_hrdata, cycle,
+                             cycle - core_reset_fall_cycle));
+    end
+    if (status_read && busy && ahb_hrdata[1]) begin
+      report_error($sformatf("STATUS.IDLE reads 1 in fabric cycle %0d, while a tile taken %0d or more cycles before has rows to come",
+                             cycle, IDLE_COPY_LAG + 1));
+    end
+
+    // ahb_irq
+    if (irq_armed && (reset_before || expected || ((!ctrl_before[1] || error_known) && (!ctrl_before[2] || idle_known)))) begin
+      if (ahb_irq != expected) begin
+        report_error($sformatf("ahb_irq is %b in fabric cycle %0d, expected %b from CTRL %h and %s in the cycle before", ahb_irq, cycle,
+                               expected, ctrl_before, reset_before ? "ahb_hresetn low" :
+                               $sformatf("IDLE %s, ERROR %s", idle_known ? $sformatf("%b", idle) : "unknown",
+                                         error_known ? $sformatf("%b", error) : "unknown")));
+      end
+      if (expected) begin
+        irq_checked_high++;
+      end else begin
+        irq_checked_low++;
+      end
+    end
+    history_irq[int'(cycle % HISTORY)] = ahb_irq;
+    history_read[slot] = status_read;
+    history_status[slot] = ahb_hrdata[2:0];
+
+    // state for the next cycle
+    ctrl_before = irq_ctrl;
+    if (!ahb_hresetn) begin
+      irq_ctrl = 3'b001;
+    end else if (ctrl_write) begin
+      irq_ctrl = ahb_hwdata[2:0];
+    end
+    reset_before = !ahb_hresetn;
+    clear_before = data_phase && address_write && address_taken_at[11:2] == wsb_pkg::REG_ERROR_INFO[11:2] && ahb_hwdata[31];
+    address_taken = ahb_hresetn && ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hsize == 3'd2;
+    address_write = ahb_hwrite;
+    address_taken_at = ahb_haddr;
+    if (!ahb_hresetn) begin
+      irq_armed = 1'b1;
+    end
+    fabric_sampled = cycle;
+  end
+
   // AHB master
 
   // Issues the listed transfers back to back. Call it at the drive time of a cycle (see
@@ -1529,13 +1688,15 @@
   // that parsing stops on the last byte of a beat. One extra beat is then the smallest overrun,
   // and after three the child must stop reading and release the rest of its segment unread.
   // The rle run gets half-density run-length tiles, four to a partition in turn as in the dense
-  // case, for the row rate.
+  // case, for the row rate. The idle_irq run gets the same tiles, each allowed on every child.
   function automatic void append_own_tiles();
     int count = 0;
     if (test_name == "errors") begin
       count = 4;
     end else if (test_name == "rle") begin
       count = 32;
+    end else if (test_name == "idle_irq") begin
+      count = IDLE_IRQ_TILES;
     end
     for (int index = 0; index < count; index++) begin
       int tile = tile_count;
@@ -1555,6 +1716,9 @@
       end else begin
         make_half_rows(rows);
       end
+      if (test_name == "idle_irq") begin
+        mask = 16'hFFFF;
+      end
       beats = append_tile(1'b1, 1'(index), rows, 32 * index, mask, 8'hA0 + 8'(index));
       if (extra > 0) begin
         for (int beat = 0; beat < extra; beat++) begin
@@ -2075,10 +2239,11 @@
       expect_eventually(wsb_pkg::REG_ERROR_COUNT, model_errors, 8, $sformatf("errors tile %0d", tile));
       expect_read(wsb_pkg::REG_STATUS, 32'h6, $sformatf("errors tile %0d", tile));
 
-      // interrupt follows IRQ_EN
+      // interrupt follows the enables
       repeat (3) @(posedge ahb_hclk);
-      if (ahb_irq != ctrl_model[1]) begin
-        report_error($sformatf("errors tile %0d: ahb_irq is %b with IRQ_EN %b and an error recorded", tile, ahb_irq, ctrl_model[1]));
+      if (ahb_irq != irq_expected(1'b1, 1'b1)) begin
+        report_error($sformatf("errors tile %0d: ahb_irq is %b with CTRL %h, an error recorded and the cluster idle", tile, ahb_irq,
+                               ctrl_model));
       end
       if (seen == 1) begin
         ahb_write(wsb_pkg::REG_CTRL, 32'h3);
@@ -2096,8 +2261,8 @@
       expect_read(wsb_pkg::REG_STATUS, 32'h2, "STATUS after the clear");
       expect_read(wsb_pkg::REG_ERROR_COUNT, model_errors, "ERROR_COUNT after the clear");
       repeat (3) @(posedge ahb_hclk);
-      if (ahb_irq) begin
-        report_error("errors: ahb_irq still high after the record was cleared");
+      if (ahb_irq != irq_expected(1'b0, 1'b1)) begin
+        report_error($sformatf("errors: ahb_irq is %b after the record was cleared, with CTRL %h", ahb_irq, ctrl_model));
       end
     end
     if (seen < 2) begin
@@ -2163,7 +2328,7 @@
       rows_before += child_rows[child];
     end
     ahb_hresetn = 1'b0;
-    ctrl_model = 2'b01;
+    ctrl_model = 3'b001;
     ctrl_change_cycle = core_cycle;
     for (int index = 0; index < 3; index++) begin
       last_counter_read[index] = '0;
@@ -2292,16 +2457,16 @@
     wait_idle("injected descriptor");
     expect_eventually(wsb_pkg::REG_ERROR_INFO, {1'b1, 15'd0, inject_tag, 5'd0, 3'd1}, 8, "injected descriptor");
     repeat (3) @(posedge ahb_hclk);
-    if (!ahb_irq) begin
-      report_error("ahb: ahb_irq low with IRQ_EN set and an error recorded");
+    if (ahb_irq != irq_expected(1'b1, 1'b1)) begin
+      report_error($sformatf("ahb: ahb_irq is %b with CTRL %h and an error recorded", ahb_irq, ctrl_model));
     end
     ahb_write(wsb_pkg::REG_ERROR_INFO, 32'h7FFF_FFFF);
     expect_read(wsb_pkg::REG_ERROR_INFO, {1'b1, 15'd0, inject_tag, 5'd0, 3'd1}, "ERROR_INFO after a write without bit 31");
     ahb_write(wsb_pkg::REG_ERROR_INFO, 32'hFFFF_FFFF);
     expect_read(wsb_pkg::REG_ERROR_INFO, 32'd0, "ERROR_INFO after the clear");
     repeat (3) @(posedge ahb_hclk);
-    if (ahb_irq) begin
-      report_error("ahb: ahb_irq high after the record was cleared");
+    if (ahb_irq != irq_expected(1'b0, 1'b1)) begin
+      report_error($sformatf("ahb: ahb_irq is %b after the record was cleared, with CTRL %h", ahb_irq, ctrl_model));
     end
     expect_read(wsb_pkg::REG_ERROR_COUNT, 32'd1, "ERROR_COUNT after the clear");
     expect_eventually(wsb_pkg::REG_TILES_ACCEPTED, model_accepted, 8, "TILES_ACCEPTED with the injected descriptor");
@@ -2327,11 +2492,11 @@
     expect_read(12'hFFC, 32'd0, "unmapped");
     expect_read(wsb_pkg::REG_CTRL, 32'h3, "CTRL after unmapped writes");
 
-    // CTRL keeps its two fields
+    // CTRL keeps its three fields
     ahb_write(wsb_pkg::REG_CTRL, 32'hFFFF_FFFF);
-    expect_read(wsb_pkg::REG_CTRL, 32'h3, "CTRL");
+    expect_read(wsb_pkg::REG_CTRL, 32'h7, "CTRL");
     ahb_write(wsb_pkg::REG_CTRL, 32'hFFFF_FFFD);
-    expect_read(wsb_pkg::REG_CTRL, 32'h1, "CTRL");
+    expect_read(wsb_pkg::REG_CTRL, 32'h5, "CTRL");
 
     // only word accesses, no effect from idle or busy transfers
     ahb_cycle();
@@ -2345,7 +2510,7 @@
     xfer_select[6] = 1'b0;
     set_transfer(7, 1'b0, wsb_pkg::REG_CTRL, 32'h0, 3'd2, TRANS_NONSEQ);
     ahb_issue(8);
-    if (xfer_rdata[7] != 32'h1) begin
+    if (xfer_rdata[7] != 32'h5) begin
       report_error($sformatf("CTRL reads %h after byte, halfword, doubleword, idle, busy and unselected writes", xfer_rdata[7]));
     end
 
@@ -2364,7 +2529,7 @@
     ahb_hwdata = 32'h0;
     ahb_cycle();
     ahb_hwdata = 32'h0;
-    expect_read(wsb_pkg::REG_CTRL, 32'h1, "CTRL after a transfer with hready low");
+    expect_read(wsb_pkg::REG_CTRL, 32'h5, "CTRL after a transfer with hready low");
 
     // the two low address bits are ignored
     expect_read(wsb_pkg::REG_ID | 12'h3, ID_VALUE, "ID at offset 0x01B");
@@ -2408,6 +2573,511 @@
     final_checks("ahb end");
   endtask
 
+  // Register traffic of the idle_irq run
+
+  // Reads STATUS in every fabric cycle that no queued transfer of the bench takes, so that the
+  // interrupt model knows IDLE and ERROR in nearly every cycle.
+  task automatic run_bus();
+    int slot = 0;
+    int address_slot;
+    int data_slot = -1;
+    bit address_own = 1'b0;
+    bit data_own = 1'b0;
+    longint data_cycle = 0;
+    bus_op_t op;
+    ahb_cycle();
+    forever begin
+      address_slot = -1;
+      if (ahb_hresetn && (bus_queue.size() > 0 || bus_polling)) begin
+        address_own = bus_queue.size() > 0;
+        op = address_own ? bus_queue.pop_front() : {1'b0, wsb_pkg::REG_STATUS, 32'd0};
+        set_transfer(slot, op.write, op.address, op.data, 3'd2, TRANS_NONSEQ);
+        xfer_waits[slot] = 0;
+        ahb_hsel = 1'b1;
+        ahb_htrans = TRANS_NONSEQ;
+        ahb_haddr = op.address;
+        ahb_hwrite = op.write;
+        ahb_hsize = 3'd2;
+        address_slot = slot;
+        slot = (slot + 1) % XFER_CAPACITY;
+      end else begin
+        ahb_hsel = 1'b0;
+        ahb_htrans = TRANS_IDLE;
+      end
+      ahb_hwdata = (data_slot >= 0 && xfer_write[data_slot]) ? xfer_wdata[data_slot] : 32'd0;
+      data_cycle = fabric_edges;
+      @(posedge ahb_hclk);
+
+      if (data_slot >= 0) begin
+        if (!ahb_hresetn || !ahb_hready) begin
+          if (data_own) begin
+            report_error($sformatf("transfer at %h lost, hresetn %b hready %b", xfer_addr[data_slot], ahb_hresetn, ahb_hready));
+            bus_read_data.push_back(32'd0);
+            bus_data_cycle.push_back(-1);
+            bus_done++;
+          end
+        end else begin
+          xfer_rdata[data_slot] = ahb_hrdata;
+          xfer_resp[data_slot] = ahb_hresp;
+          complete_transfer(data_slot);
+          if (data_own) begin
+            bus_read_data.push_back(ahb_hrdata);
+            bus_data_cycle.push_back(data_cycle);
+            bus_done++;
+          end
+        end
+      end
+      data_slot = address_slot;
+      data_own = address_own;
+      #(AHB_DRIVE_NS * 1ns);
+    end
+  endtask
+
+  task automatic bus_push(input logic write, input logic [11:0] address, input logic [31:0] data);
+    bus_queue.push_back({write, address, data});
+    bus_pushed++;
+  endtask
+
+  // Waits for every queued transfer, then gives the read data and data-phase cycle of the oldest.
+  task automatic bus_result(output logic [31:0] data, output longint cycle);
+    wait (bus_done >= bus_pushed);
+    data = bus_read_data.pop_front();
+    cycle = bus_data_cycle.pop_front();
+  endtask
+
+  task automatic bus_write(input logic [11:0] address, input logic [31:0] data, output longint cycle);
+    logic [31:0] ignored;
+    bus_push(1'b1, address, data);
+    bus_result(ignored, cycle);
+  endtask
+
+  task automatic bus_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    longint cycle;
+    bus_push(1'b0, address, 32'd0);
+    bus_result(data, cycle);
+    if (data != expected) begin
+      report_error($sformatf("%s: read %h at %h in fabric cycle %0d, expected %h", what, data, address, cycle, expected));
+    end
+  endtask
+
+  task automatic wait_fabric(input longint cycle);
+    wait (fabric_sampled >= cycle);
+  endtask
+
+  function automatic bit irq_at(longint cycle);
+    return history_irq[int'(cycle % HISTORY)];
+  endfunction
+
+  function automatic bit read_at(longint cycle);
+    return history_read[int'(cycle % HISTORY)];
+  endfunction
+
+  function automatic logic [2:0] status_at(longint cycle);
+    return history_status[int'(cycle % HISTORY)];
+  endfunction
+
+  // first cycle from the given one on whose STATUS was read with the masked bits at a value, or -1
+  function automatic longint find_status(longint first, logic [2:0] mask, logic [2:0] value);
+    for (longint cycle = first; cycle < fabric_sampled; cycle++) begin
+      if (read_at(cycle) && (status_at(cycle) & mask) == value) begin
+        return cycle;
+      end
+    end
+    return -1;
+  endfunction
+
+  task automatic expect_irq(input longint first, input longint last, input bit value, input string what);
+    wait_fabric(last);
+    for (longint cycle = first; cycle <= last; cycle++) begin
+      if (irq_at(cycle) != value) begin
+        report_error($sformatf("%s: ahb_irq is %b in fabric cycle %0d, expected %b in cycles %0d to %0d", what, irq_at(cycle), cycle,
+                               value, first, last));
+        return;
+      end
+    end
+  endtask
+
+  // four STATUS reads in a row with the value
+  task automatic wait_status(input logic [2:0] value, input int limit, input string what);
+    longint start = fabric_sampled;
+    int matched = 0;
+    while (matched < 4) begin
+      wait_fabric(fabric_sampled + 1);
+      if (read_at(fabric_sampled - 1)) begin
+        matched = (status_at(fabric_sampled - 1) == value) ? matched + 1 : 0;
+      end
+      if (fabric_sampled > start + limit) begin
+        report_error($sformatf("%s: STATUS never read %h for four cycles in a row", what, value));
+        finish_run();
+      end
+    end
+  endtask
+
+  // STATUS must have left its reset value this many cycles after a fabric reset
+  task automatic check_status_caught_up(input longint released, input string what);
+    longint late;
+    wait_fabric(released + FABRIC_STATUS_LAG + 12);
+    late = find_status(released + FABRIC_STATUS_LAG, 3'b001, 3'b001);
+    if (late >= 0 && late <= released + FABRIC_STATUS_LAG + 12) begin
+      report_error($sformatf("%s: STATUS reads %h in fabric cycle %0d, %0d cycles after the release", what, status_at(late), late,
+                             late - released));
+    end
+  endtask
+
+  task automatic enter_fabric_reset(output longint cycle);
+    @(posedge ahb_hclk);
+    #(1ns);
+    ahb_hresetn = 1'b0;
+    cycle = fabric_edges;
+    ctrl_model = 3'b001;
+    ctrl_change_cycle = core_cycle;
+    for (int index = 0; index < 3; index++) begin
+      last_counter_read[index] = '0;
+    end
+  endtask
+
+  // Released just after the edge, so that a transfer queued during the reset has its address
+  // phase in the first cycle with ahb_hresetn high.
+  task automatic leave_fabric_reset(input int low_cycles, output longint cycle);
+    repeat (low_cycles) @(posedge ahb_hclk);
+    #(0.3ns);
+    ahb_hresetn = 1'b1;
+    cycle = fabric_edges;
+    fabric_release_time = $realtime;
+    fabric_release_cycle = core_cycle;
+  endtask
+
+  // With nothing offered after a core reset, the first STATUS read without CORE_RESET finds the
+  // core idle, and with IDLE_IRQ_EN set the interrupt follows one cycle later.
+  task automatic check_core_restart(input longint released, input string what);
+    longint first = -1;
+    while (first < 0) begin
+      if (fabric_sampled > released + 200) begin
+        report_error($sformatf("%s: STATUS.CORE_RESET still reads 1 200 fabric cycles after the release", what));
+        return;
+      end
+      wait_fabric(fabric_sampled + 1);
+      first = find_status(released, 3'b001, 3'b000);
+    end
+    if (status_at(first) != 3'b010) begin
+      report_error($sformatf("%s: STATUS reads %h in fabric cycle %0d, the first read without CORE_RESET", what, status_at(first),
+                             first));
+    end
+    expect_irq(first + 1, first + 16, 1'b1, what);
+    if (find_status(first, 3'b111, 3'b010) != first || find_status(first, 3'b010, 3'b000) >= 0) begin
+      report_error($sformatf("%s: STATUS left 0x2 with nothing offered after the core reset", what));
+    end
+  endtask
+
+  function automatic longint find_irq_rise(longint first);
+    for (longint cycle = first; cycle <= fabric_sampled; cycle++) begin
+      if (irq_at(cycle)) begin
+        return cycle;
+      end
+    end
+    return -1;
+  endfunction
+
+  int writes_on_rise;
+  int writes_on_fall;
+
+  // One tile through an idle cluster. IDLE_IRQ_EN is set by a write whose data phase is offset
+  // fabric cycles after the tile is offered, or before that for a negative offset, and cleared
+  // once the interrupt is up. Gives the cycles, from the offer, of the first STATUS reads with
+  // IDLE 0 and then 1.
+  task automatic idle_trial(input int tile, input int offset, output int fall, output int rise);
+    string what = $sformatf("tile %0d, IDLE_IRQ_EN set at %0d", tile, offset);
+    longint start;
+    longint set_cycle;
+    longint clear_cycle;
+    longint low_cycle;
+    longint high_cycle;
+    longint up_by;
+
+    wait_status(3'b010, 200, what);
+    if (offset < 0) begin
+      bus_write(wsb_pkg::REG_CTRL, 32'h5, set_cycle);
+      expect_irq(set_cycle + 2, set_cycle + 2, 1'b1, what);
+    end
+    start = fabric_sampled;
+    open_streams(tile + 1);
+    if (offset >= 0) begin
+      wait_fabric(start + offset - 2);
+      bus_write(wsb_pkg::REG_CTRL, 32'h5, set_cycle);
+    end
+
+    // The old bit counts in the data phase and the new one from the cycle after. STATUS of the
+    // write's address phase is never read, so a change of IDLE seen across it happened in that
+    // cycle or in the data phase.
+    wait_fabric(set_cycle + 2);
+    expect_irq(set_cycle + 1, set_cycle + 1, 1'b0, what);
+    if (read_at(set_cycle - 2) && read_at(set_cycle)) begin
+      if (!status_at(set_cycle - 2)[1] && status_at(set_cycle)[1]) begin
+        writes_on_rise++;
+      end
+      if (status_at(set_cycle - 2)[1] && !status_at(set_cycle)[1]) begin
+        writes_on_fall++;
+      end
+    end
+    if (read_at(set_cycle + 1)) begin
+      expect_irq(set_cycle + 2, set_cycle + 2, status_at(set_cycle + 1)[1], what);
+    end
+
+    // taken, drained
+    while (!tile_complete[tile]) begin
+      if (fabric_sampled > start + 2000) begin
+        report_error($sformatf("%s: the tile never completed", what));
+        finish_run();
+      end
+      wait_fabric(fabric_sampled + 1);
+    end
+    if (offset < 0) begin
+      expect_irq(desc_fabric_cycle[tile] + IDLE_COPY_LAG + 1, desc_fabric_cycle[tile] + IDLE_COPY_LAG + 1, 1'b0, what);
+    end
+    up_by = last_row_fabric_cycle + IRQ_RISE_LIMIT;
+    if (up_by < set_cycle + 2) begin
+      up_by = set_cycle + 2;
+    end
+    expect_irq(up_by, up_by, 1'b1, $sformatf("%s, last row in fabric cycle %0d", what, last_row_fabric_cycle));
+    low_cycle = find_status(start, 3'b010, 3'b000);
+    high_cycle = (low_cycle < 0) ? -1 : find_status(low_cycle, 3'b010, 3'b010);
+    if (low_cycle < 0 || high_cycle < 0) begin
+      report_error($sformatf("%s: STATUS.IDLE never read 0 and then 1", what));
+      finish_run();
+    end
+    fall = int'(low_cycle - start);
+    rise = int'(high_cycle - start);
+    $display("idle_irq: %s, IDLE read 0 at %0d and 1 at %0d, last row at %0d, ahb_irq up at %0d", what, fall, rise,
+             last_row_fabric_cycle - start, find_irq_rise(high_cycle) - start);
+
+    // the old bit still counts in the data phase of the clear
+    bus_write(wsb_pkg::REG_CTRL, 32'h1, clear_cycle);
+    expect_irq(clear_cycle + 1, clear_cycle + 1, 1'b1, what);
+    expect_irq(clear_cycle + 2, clear_cycle + 4, 1'b0, what);
+  endtask
+
+  task automatic run_idle_irq();
+    int next_tile = 0;
+    int first_tile;
+    int fall;
+    int rise;
+    int unused_fall;
+    int unused_rise;
+    logic [31:0] data;
+    longint cycle;
+    longint reset_cycle;
+    longint released;
+    logic [31:0] written [5] = '{32'hFFFF_FFFF, 32'h0000_0004, 32'hFFFF_FFFB, 32'h0000_0005, 32'h0000_0001};
+    logic [31:0] stored [5] = '{32'h7, 32'h4, 32'h3, 32'h5, 32'h1};
+
+    writes_on_rise = 0;
+    writes_on_fall = 0;
+    reset_cluster(32);
+    fork
+      run_bus();
+    join_none
+    wait_cluster_ready(2000);
+
+    // reset values
+    bus_expect(wsb_pkg::REG_CTRL, 32'h1, "CTRL after reset");
+    bus_expect(wsb_pkg::REG_ID, ID_VALUE, "ID");
+    bus_polling = 1'b1;
+    wait_status(3'b010, 200, "after reset");
+    expect_irq(2, fabric_sampled, 1'b0, "ahb_irq after reset");
+
+    // three fields, each read back at once
+    for (int index = 0; index < 5; index++) begin
+      bus_push(1'b1, wsb_pkg::REG_CTRL, written[index]);
+      bus_push(1'b0, wsb_pkg::REG_CTRL, 32'd0);
+      bus_result(data, cycle);
+      bus_result(data, cycle);
+      if (data != stored[index]) begin
+        report_error($sformatf("CTRL reads %h after a write of %h", data, written[index]));
+      end
+    end
+
+    // set and clear at idle
+    wait_status(3'b010, 200, "before the set at idle");
+    bus_write(wsb_pkg::REG_CTRL, 32'h5, cycle);
+    expect_irq(cycle - 2, cycle + 1, 1'b0, "IDLE_IRQ_EN set at idle");
+    expect_irq(cycle + 2, cycle + 12, 1'b1, "IDLE_IRQ_EN set at idle");
+    bus_write(wsb_pkg::REG_CTRL, 32'h1, cycle);
+    expect_irq(cycle - 2, cycle + 1, 1'b1, "IDLE_IRQ_EN cleared at idle");
+    expect_irq(cycle + 2, cycle + 12, 1'b0, "IDLE_IRQ_EN cleared at idle");
+
+    // one tile with the bit set, then the bit set at each cycle around the fall and the rise
+    idle_trial(next_tile++, -1, fall, rise);
+    for (int offset = fall - 4; offset <= fall + 4; offset++) begin
+      idle_trial(next_tile++, (offset < 2) ? 2 : offset, unused_fall, unused_rise);
+    end
+    for (int offset = rise - 4; offset <= rise + 4; offset++) begin
+      idle_trial(next_tile++, offset, unused_fall, unused_rise);
+    end
+    $display("idle_irq: %0d writes met a rise of IDLE and %0d a fall", writes_on_rise, writes_on_fall);
+    if (writes_on_rise == 0 || writes_on_fall == 0) begin
+      report_error("idle_irq: no write of IDLE_IRQ_EN met a change of IDLE");
+    end
+
+    // both terms, each holding the interrupt alone
+    bus_write(wsb_pkg::REG_CTRL, 32'h3, cycle);
+    inject_tile(8'h3C, 16'h0000, 1'b0);
+    wait_status(3'b110, 200, "error recorded at idle");
+    expect_irq(fabric_sampled, fabric_sampled, 1'b1, "error recorded with IRQ_EN");
+    bus_write(wsb_pkg::REG_CTRL, 32'h7, cycle);
+    expect_irq(cycle, cycle + 4, 1'b1, "both terms");
+    bus_write(wsb_pkg::REG_CTRL, 32'h5, cycle);
+    expect_irq(cycle, cycle + 4, 1'b1, "idle term alone, error recorded");
+    bus_write(wsb_pkg::REG_CTRL, 32'h3, cycle);
+    expect_irq(cycle, cycle + 4, 1'b1, "IDLE_IRQ_EN cleared while the error term holds");
+    bus_write(wsb_pkg::REG_ERROR_INFO, 32'h8000_0000, cycle);
+    expect_irq(cycle, cycle, 1'b1, "ERROR_INFO cleared with IRQ_EN set");
+    expect_irq(cycle + 1, cycle + 4, 1'b0, "ERROR_INFO cleared with IRQ_EN set");
+    bus_write(wsb_pkg::REG_CTRL, 32'h7, cycle);
+    expect_irq(cycle + 1, cycle + 1, 1'b0, "IDLE_IRQ_EN set with IRQ_EN and no error");
+    expect_irq(cycle + 2, cycle + 4, 1'b1, "IDLE_IRQ_EN set with IRQ_EN and no error");
+
+    // fabric reset in mid-traffic, with the error term holding the interrupt
+    inject_tile(8'h3D, 16'h0000, 1'b0);
+    wait_status(3'b110, 200, "second error recorded");
+    first_tile = next_tile;
+    next_tile += 8;
+    open_streams(next_tile);
+    wait_mid_traffic(first_tile + 3);
+    wait_status(3'b100, 200, "error recorded under traffic");
+    expect_irq(fabric_sampled, fabric_sampled, 1'b1, "error term under traffic");
+    enter_fabric_reset(reset_cycle);
+    bus_push(1'b0, wsb_pkg::REG_CTRL, 32'd0);
+    bus_push(1'b0, wsb_pkg::REG_STATUS, 32'd0);
+    leave_fabric_reset(4, released);
+    bus_result(data, cycle);
+    if (data != 32'h1 || cycle != released + 1) begin
+      report_error($sformatf("fabric reset in mid-traffic: CTRL reads %h in fabric cycle %0d, expected 1 in cycle %0d", data, cycle,
+                             released + 1));
+    end
+    bus_result(data, cycle);
+    check_status_caught_up(released, "fabric reset in mid-traffic");
+    bus_expect(wsb_pkg::REG_ERROR_INFO, 32'd0, "ERROR_INFO after a fabric reset");
+    wait_rows_done(next_tile, 20000, 1'b0);
+    wait_status(3'b010, 200, "drained after the fabric reset");
+    wait_fabric(fabric_sampled + 20);
+    expect_irq(reset_cycle + 1, fabric_sampled, 1'b0, "fabric reset in mid-traffic, until CTRL is written");
+    bus_write(wsb_pkg::REG_CTRL, 32'h5, cycle);
+    expect_irq(cycle + 1, cycle + 1, 1'b0, "IDLE_IRQ_EN set after a fabric reset");
+    expect_irq(cycle + 2, cycle + 4, 1'b1, "IDLE_IRQ_EN set after a fabric reset");
+
+    // fabric reset in mid-traffic, IDLE_IRQ_EN set again in the first cycle after it
+    first_tile = next_tile;
+    next_tile += 8;
+    open_streams(next_tile);
+    wait_mid_traffic(first_tile + 3);
+    enter_fabric_reset(reset_cycle);
+    bus_push(1'b1, wsb_pkg::REG_CTRL, 32'h5);
+    bus_push(1'b0, wsb_pkg::REG_CTRL, 32'd0);
+    leave_fabric_reset(4, released);
+    bus_result(data, cycle);
+    bus_result(data, cycle);
+    if (data != 32'h5) begin
+      report_error($sformatf("fabric reset in mid-traffic: CTRL reads %h after the write in the first cycle", data));
+    end
+    check_status_caught_up(released, "fabric reset in mid-traffic, IDLE_IRQ_EN written as it ends");
+    expect_irq(reset_cycle + 1, released + 24, 1'b0, "fabric reset in mid-traffic, IDLE_IRQ_EN written as it ends");
+    wait_rows_done(next_tile, 20000, 1'b0);
+    expect_irq(last_row_fabric_cycle + IRQ_RISE_LIMIT, last_row_fabric_cycle + IRQ_RISE_LIMIT + 4, 1'b1,
+               "drained after a fabric reset in mid-traffic");
+
+    // fabric reset at idle, IDLE_IRQ_EN set again in the first cycle after it
+    enter_fabric_reset(reset_cycle);
+    bus_push(1'b1, wsb_pkg::REG_CTRL, 32'h5);
+    bus_push(1'b0, wsb_pkg::REG_CTRL, 32'd0);
+    leave_fabric_reset(4, released);
+    bus_result(data, cycle);
+    if (cycle != released + 1) begin
+      report_error($sformatf("fabric reset at idle: the first write had its data phase in fabric cycle %0d, not %0d", cycle,
+                             released + 1));
+    end
+    expect_irq(reset_cycle + 1, cycle + 1, 1'b0, "fabric reset at idle");
+    bus_result(data, cycle);
+    if (data != 32'h5) begin
+      report_error($sformatf("fabric reset at idle: CTRL reads %h after the write in the first cycle", data));
+    end
+    check_status_caught_up(released, "fabric reset at idle");
+    expect_irq(released + FABRIC_STATUS_LAG + 1, released + FABRIC_STATUS_LAG + 12, 1'b1, "IDLE_IRQ_EN set as the fabric reset ends");
+
+    // core reset at idle, IDLE_IRQ_EN cleared during it and set again as it ends
+    assert_core_reset();
+    reset_cycle = fabric_edges;
+    bus_expect(wsb_pkg::REG_CTRL, 32'h5, "IDLE_IRQ_EN kept in a core reset");
+    expect_irq(reset_cycle + CORE_RESET_SEEN + 1, reset_cycle + CORE_RESET_SEEN + 8, 1'b0, "core reset at idle");
+    bus_push(1'b1, wsb_pkg::REG_CTRL, 32'h1);
+    bus_push(1'b0, wsb_pkg::REG_CTRL, 32'd0);
+    bus_result(data, cycle);
+    bus_result(data, cycle);
+    if (data != 32'h1) begin
+      report_error($sformatf("core reset at idle: CTRL reads %h after a write of 1", data));
+    end
+    wait_core_cycles(40);
+    release_core_reset();
+    released = fabric_edges;
+    bus_push(1'b1, wsb_pkg::REG_CTRL, 32'h5);
+    bus_push(1'b0, wsb_pkg::REG_CTRL, 32'd0);
+    bus_result(data, cycle);
+    if (cycle > released + 2) begin
+      report_error($sformatf("core reset at idle: the first write had its data phase in fabric cycle %0d, core_rst_n rose in %0d",
+                             cycle, released));
+    end
+    bus_result(data, cycle);
+    if (data != 32'h5) begin
+      report_error($sformatf("core reset at idle: CTRL reads %h after the write as the reset ends", data));
+    end
+    expect_irq(reset_cycle + CORE_RESET_SEEN + 1, released, 1'b0, "core reset at idle");
+    wait_cluster_ready(2000);
+    check_core_restart(released, "core reset at idle");
+
+    // core reset in mid-traffic, the same, with a STATUS read as it ends
+    first_tile = next_tile;
+    next_tile += 8;
+    open_streams(next_tile);
+    wait_mid_traffic(first_tile + 3);
+    assert_core_reset();
+    reset_cycle = fabric_edges;
+    wait_core_cycles(1);
+    open_streams(0);
+    bus_expect(wsb_pkg::REG_CTRL, 32'h5, "IDLE_IRQ_EN kept in a core reset in mid-traffic");
+    bus_write(wsb_pkg::REG_CTRL, 32'h1, cycle);
+    wait_core_cycles(40);
+    release_core_reset();
+    released = fabric_edges;
+    bus_push(1'b0, wsb_pkg::REG_STATUS, 32'd0);
+    bus_push(1'b1, wsb_pkg::REG_CTRL, 32'h5);
+    bus_push(1'b0, wsb_pkg::REG_CTRL, 32'd0);
+    bus_result(data, cycle);
+    if (data != 32'h1) begin
+      report_error($sformatf("core reset in mid-traffic: STATUS reads %h as core_rst_n rises", data));
+    end
+    bus_result(data, cycle);
+    bus_result(data, cycle);
+    if (data != 32'h5) begin
+      report_error($sformatf("core reset in mid-traffic: CTRL reads %h after the write as the reset ends", data));
+    end
+    expect_irq(reset_cycle, released, 1'b0, "core reset in mid-traffic");
+    wait_cluster_ready(2000);
+    check_core_restart(released, "core reset in mid-traffic");
+
+    // the rest of the tiles, with the bit set: down under traffic, up once drained
+    open_streams(tile_count);
+    wait_rows_done(tile_count, 20000, 1'b0);
+    expect_irq(last_row_fabric_cycle + IRQ_RISE_LIMIT, last_row_fabric_cycle + IRQ_RISE_LIMIT + 8, 1'b1, "drained at the end");
+    wait_status(3'b010, 200, "idle_irq end");
+    if (!all_tiles_done()) begin
+      report_error("idle_irq end: some tiles never completed");
+      list_open_tiles();
+    end
+    check_dispatch_order("idle_irq end");
+    $display("idle_irq: ahb_irq checked against the model in %0d fabric cycles, %0d of them high", irq_checked_high + irq_checked_low,
+             irq_checked_high);
+  endtask
+
   // Main
 
   initial begin
@@ -2415,7 +3085,9 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    load_case();
+    if (test_name != "idle_irq") begin
+      load_case();
+    end
     make_start();
     case_tiles = tile_count;
     append_own_tiles();
@@ -2465,6 +3137,10 @@
         watchdog_cycles = 40000;
         run_stream(20, 1'b1, tile_count);
       end
+      "idle_irq": begin
+        watchdog_cycles = 30000;
+        run_idle_irq();
+      end
       default: begin
         report_error($sformatf("unknown test %s", test_name));
       end
