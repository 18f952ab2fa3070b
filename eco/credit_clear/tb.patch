Release 1.2 testbench. The errors run ends with run-length underruns on child 0 while its PE row
holds every credit (partial rows of 8, 15, 7 and 0 bytes and a bitmap underrun), and each 16-row
tile after them must write exactly the rows that the credits left allow. The idle_irq run ends
with pairs of ERROR_INFO clears 0 to 7 fabric cycles apart at four offsets, and then single
clears, each followed by a read in every fabric cycle that must show no error, and then with 48
trials, each after a core reset of 20, 24 or 28 core cycles that sets the phase of the
handshakes, of two clears 0 to 3 fabric cycles apart and an illegal descriptor offered 9 to 12
fabric cycles after the second, which ERROR_INFO must show.

--- a/tb/tenby_wsb_tb.sv
+++ b/tb/tenby_wsb_tb.sv
@@ -75,6 +75,11 @@
 
   localparam int IDLE_IRQ_TILES = 54;
 
+  localparam int INJECTED_CAPACITY = 160;
+
+  // reads after the clears of ERROR_INFO in the idle_irq run, one a fabric cycle
+  localparam int CLEAR_READS = 120;
+
   // ports
   logic core_clk;
   logic core_rst_n;
@@ -257,8 +262,8 @@
   logic [7:0] inject_tag;
   logic [2:0] inject_kind;
   bit injected_accepted;
-  logic [7:0] injected_tags [8];
-  logic [2:0] injected_kinds [8];
+  logic [7:0] injected_tags [INJECTED_CAPACITY];
+  logic [2:0] injected_kinds [INJECTED_CAPACITY];
   int injected_count;
 
   // tiles
@@ -638,7 +643,7 @@
     if (desc_offer_injected) begin
       inject_desc_pending = 1'b0;
       injected_accepted = 1'b1;
-      if (injected_count < 8) begin
+      if (injected_count < INJECTED_CAPACITY) begin
         injected_tags[injected_count] = inject_tag;
         injected_kinds[injected_count] = inject_kind;
         injected_count++;
@@ -1638,17 +1643,22 @@
     end
   endtask
 
-  // Sends a one-row tile of the bench's own, with a descriptor of 2 beats and one beat on the
-  // stream. With no child allowed it is an illegal descriptor (kind 1), else a short tile (kind 2).
-  task automatic inject_tile(input logic [7:0] tag, input logic [15:0] mask, input bit dispatched);
-    inject_tag = tag;
-    inject_kind = (mask == 16'h0000) ? 3'd1 : 3'd2;
-    inject_desc = {11'd0, tag, mask, 10'd0, 8'd2, 9'd1, 1'b0, 1'b0};
+  // Offers a descriptor of the bench's own with one beat of zeros, and waits until both are taken.
+  task automatic inject_descriptor(input logic [63:0] descriptor, input logic [2:0] kind);
+    inject_tag = descriptor[52:45];
+    inject_kind = kind;
+    inject_desc = descriptor;
     inject_beat = '0;
     injected_accepted = 1'b0;
     inject_desc_pending = 1'b1;
     inject_beat_pending = 1'b1;
     wait_rows_done(0, 2000, 1'b0);
+  endtask
+
+  // Sends a one-row tile of the bench's own, with a descriptor of 2 beats and one beat on the
+  // stream. With no child allowed it is an illegal descriptor (kind 1), else a short tile (kind 2).
+  task automatic inject_tile(input logic [7:0] tag, input logic [15:0] mask, input bit dispatched);
+    inject_descriptor({11'd0, tag, mask, 10'd0, 8'd2, 9'd1, 1'b0, 1'b0}, (mask == 16'h0000) ? 3'd1 : 3'd2);
     if (dispatched && epochs > 0) begin
       epoch_pointer[epochs - 1]++;
     end
@@ -2327,6 +2337,166 @@
     final_checks("credits end");
   endtask
 
+  // Underruns and PE credits
+
+  // Expands the bytes in made_bytes into made_rows and gives the number of complete rows, which
+  // is under rows for an underrun.
+  function automatic int expand_bytes(bit run_length, int count, int rows);
+    int index = 0;
+    int position = 0;
+    for (int row = 0; row < rows; row++) begin
+      made_rows[row] = '0;
+    end
+    if (run_length) begin
+      while (index + 2 <= count && position < 16 * rows) begin
+        position += int'(made_bytes[index]);
+        if (position < 16 * rows) begin
+          made_rows[position / 16][8 * (position % 16) +: 8] = made_bytes[index + 1];
+        end
+        position++;
+        index += 2;
+      end
+      return (position < 16 * rows) ? position / 16 : rows;
+    end
+    for (int row = 0; row < rows; row++) begin
+      logic [15:0] mask;
+      if (index + 2 > count) begin
+        return row;
+      end
+      mask = {made_bytes[index + 1], made_bytes[index]};
+      if (index + 2 + $countones(mask) > count) begin
+        return row;
+      end
+      index += 2;
+      for (int lane = 0; lane < 16; lane++) begin
+        if (mask[lane]) begin
+          made_rows[row][8*lane +: 8] = made_bytes[index];
+          index++;
+        end
+      end
+    end
+    return rows;
+  endfunction
+
+  // Appends a tile for child 0 made of the bytes in made_bytes with no padding, legal or an
+  // underrun.
+  function automatic int append_byte_tile(bit run_length, int rows, int first_address, logic [7:0] tag, int count);
+    int tile = tile_count;
+    int beats = (count + 31) / 32;
+    int written = expand_bytes(run_length, count, rows);
+    for (int beat = 0; beat < beats; beat++) begin
+      for (int index = 0; index < 32; index++) begin
+        case_beats[made_beat + beat][8*index +: 8] = (32 * beat + index < count) ? made_bytes[32 * beat + index] : 8'd0;
+      end
+    end
+    case_desc[tile] = {11'd0, tag, 16'h0001, 10'(first_address), 8'(beats), 9'(rows), 1'b0, run_length};
+    case_tile[tile] = {16'(made_beat), 16'(beats)};
+    case_expect[tile] = {16'(made_row), 16'(written)};
+    case_error[tile] = (written < rows) ? 8'd4 : 8'd0;
+    for (int row = 0; row < written; row++) begin
+      case_rows[made_row + row] = {20'd0, 1'b0, row == rows - 1, 10'(first_address + row), made_rows[row]};
+    end
+    made_beat += beats;
+    made_row += written;
+    tile_count++;
+    return tile;
+  endfunction
+
+  // A two-row tile for child 0 whose one beat ends partial bytes into row 1. The run-length form
+  // is 15 pairs of one byte each and then (partial, 0x99). The bitmap form has a full record for
+  // row 0 and 12 value bytes of a full mask for row 1.
+  task automatic underrun_tile(input int partial, input int first_address, input logic [7:0] tag);
+    string what = (partial < 0) ? $sformatf("bitmap underrun, tag %h", tag) : $sformatf("underrun by %0d bytes, tag %h", partial, tag);
+    int tile;
+    if (partial < 0) begin
+      made_bytes[0] = 8'hFF;
+      made_bytes[1] = 8'hFF;
+      made_bytes[18] = 8'hFF;
+      made_bytes[19] = 8'hFF;
+      for (int index = 0; index < 16; index++) begin
+        made_bytes[2 + index] = 8'h21 + 8'(index);
+      end
+      for (int index = 0; index < 12; index++) begin
+        made_bytes[20 + index] = 8'h41 + 8'(index);
+      end
+    end else begin
+      for (int pair = 0; pair < 15; pair++) begin
+        made_bytes[2 * pair] = 8'd0;
+        made_bytes[2 * pair + 1] = 8'h11 + 8'(pair);
+      end
+      made_bytes[30] = 8'(partial);
+      made_bytes[31] = 8'h99;
+    end
+    tile = append_byte_tile(partial >= 0, 2, first_address, tag, 32);
+    if (case_error[tile] != 8'd4 || row_count(tile) != 1) begin
+      report_error($sformatf("%s: the tile of the bench is no underrun after one row", what));
+    end
+    open_streams(tile + 1);
+    wait_rows_done(tile + 1, 2000, 1'b0);
+    wait_idle(what);
+    expect_eventually(wsb_pkg::REG_ERROR_INFO, {1'b1, 15'd0, tag, 5'd0, 3'd4}, 8, what);
+    expect_eventually(wsb_pkg::REG_ERROR_COUNT, model_errors, 8, what);
+    ahb_write(wsb_pkg::REG_ERROR_INFO, 32'h8000_0000);
+    expect_read(wsb_pkg::REG_ERROR_INFO, 32'd0, what);
+  endtask
+
+  // A 16-row tile for child 0 while its PE row keeps every credit. The child must write exactly
+  // as many rows as the credits left in the PE row's count, and the PE row model flags any row
+  // beyond them. The rest of the tile follows once the credits come back.
+  task automatic held_tile(input bit run_length, input int first_address, input logic [7:0] tag, input string what);
+    int tile = tile_count;
+    int left = credit_held[0];
+    longint start = core_cycle;
+    longint quiet_from = start;
+
+    make_half_rows(16);
+    void'(append_tile(run_length, 1'b0, 16, first_address, 16'h0001, tag));
+    open_streams(tile + 1);
+
+    // all beats in, then 200 cycles without a row from child 0
+    while (!tile_streamed[tile] || core_cycle < quiet_from + 200) begin
+      if (core_cycle - start > 4000) begin
+        report_error($sformatf("%s: tile %0d was not taken", what, tile));
+        finish_run();
+      end
+      @(posedge core_clk);
+      if (!tile_streamed[tile] || child_last_row_cycle[0] > quiet_from) begin
+        quiet_from = core_cycle;
+      end
+    end
+    $display("errors: %s, child 0 wrote %0d rows of tile %0d on %0d credits", what, tile_rows_seen[tile], tile, left);
+    if (tile_rows_seen[tile] != left) begin
+      report_error($sformatf("%s: child 0 wrote %0d rows of tile %0d on %0d credits held by its PE row", what, tile_rows_seen[tile],
+                             tile, left));
+    end
+
+    credit_mode[0] = CREDIT_SHORT;
+    wait_rows_done(tile + 1, 2000, 1'b0);
+    wait_credits_back();
+    credit_mode[0] = CREDIT_HOLD;
+  endtask
+
+  // With LANES = 8, a run-length underrun whose partial row holds 8 to 15 bytes ends after the
+  // first chunk of that row has spent a credit, and the credit must come back. Child 0 takes the
+  // underruns with its PE row holding every credit, and each 16-row tile after them must write
+  // on exactly the credits left. The last tile starts with all 8 credits back.
+  task automatic underrun_credits();
+    wait_credits_back();
+    credit_mode[0] = CREDIT_HOLD;
+
+    underrun_tile(8, 10'h100, 8'h5A);
+    held_tile(1'b0, 10'h200, 8'h5B, "after an underrun by 8 bytes");
+
+    underrun_tile(15, 10'h110, 8'h5C);
+    underrun_tile(7, 10'h120, 8'h5D);
+    underrun_tile(0, 10'h130, 8'h5E);
+    underrun_tile(-1, 10'h140, 8'h5F);
+    held_tile(1'b1, 10'h210, 8'h60, "after underruns by 15, 7 and 0 bytes and a bitmap underrun");
+
+    held_tile(1'b0, 10'h220, 8'h61, "with every credit back");
+    credit_mode[0] = CREDIT_SHORT;
+  endtask
+
   task automatic run_errors();
     int seen;
     logic [31:0] record;
@@ -2392,6 +2562,7 @@
     if (seen < 2) begin
       report_error("errors: the case holds fewer than two error tiles");
     end
+    underrun_credits();
     final_checks("errors end");
   endtask
 
@@ -3135,6 +3306,118 @@
     expect_irq(cycle + 2, cycle + 4, 1'b0, what);
   endtask
 
+  // An illegal descriptor of the bench's own records an error at idle, and its record is then
+  // cleared by two writes with gap idle cycles between their data phases, or by one write for a
+  // negative gap. The first clear comes offset cycles after the record is read. ERROR_INFO and
+  // STATUS are read in turn in every fabric cycle from the first clear on. The next trial's
+  // error shows that the core took the clears and records again.
+  task automatic clear_trial(input logic [7:0] tag, input int gap, input int offset);
+    string what = (gap < 0) ? $sformatf("one clear, tag %h", tag) :
+                              $sformatf("two clears %0d cycles apart at offset %0d, tag %h", gap, offset, tag);
+    logic [31:0] record = {1'b1, 15'd0, tag, 5'd0, 3'd1};
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [31:0] expected;
+    longint cycle;
+    longint first_clear = -1;
+    longint last_cycle = -1;
+    int writes = (gap < 0) ? 1 : 2;
+    int reads = CLEAR_READS + ((gap < 0) ? 0 : gap);
+    int wrong = 0;
+    int read_count = 0;
+    bit write [$];
+    logic [11:0] addresses [$];
+
+    inject_descriptor({11'd0, tag, 16'hFFFF, 10'd0, 8'd1, 9'd0, 1'b0, 1'b0}, 3'd1);
+    wait_status(3'b110, 200, what);
+    bus_expect(wsb_pkg::REG_ERROR_INFO, record, what);
+    expect_irq(fabric_sampled, fabric_sampled, 1'b1, what);
+
+    // clears and reads back to back
+    wait_fabric(fabric_sampled + offset);
+    for (int index = 0; index < writes + reads; index++) begin
+      bit clear = index == 0 || index == gap + 1;
+      address = (clear || read_count % 2 == 0) ? wsb_pkg::REG_ERROR_INFO : wsb_pkg::REG_STATUS;
+      read_count += !clear;
+      bus_push(clear, address, clear ? 32'h8000_0000 : 32'd0);
+      write.push_back(clear);
+      addresses.push_back(address);
+    end
+
+    foreach (write[index]) begin
+      bus_result(data, cycle);
+      last_cycle = cycle;
+      if (write[index]) begin
+        if (first_clear < 0) begin
+          first_clear = cycle;
+        end
+        continue;
+      end
+      expected = (addresses[index] == wsb_pkg::REG_STATUS) ? 32'h2 : 32'd0;
+      if (data != expected) begin
+        if (wrong == 0) begin
+          report_error($sformatf("%s: register %h reads %h in fabric cycle %0d, %0d cycles after the first clear, expected %h", what,
+                                 addresses[index], data, cycle, cycle - first_clear, expected));
+        end
+        wrong++;
+      end
+    end
+    if (wrong > 0) begin
+      report_error($sformatf("%s: %0d of %0d reads after the first clear show the error", what, wrong, reads));
+    end
+    expect_irq(first_clear + 1, last_cycle + 1, 1'b0, what);
+    $display("idle_irq: %s, %0d reads in the %0d cycles after the first clear, %0d of them wrong", what, reads,
+             last_cycle - first_clear, wrong);
+  endtask
+
+  // Two ERROR_INFO clears gap cycles apart, then an illegal descriptor offered delay fabric cycles
+  // after the second clear's data phase. The core records it after both clears have reached it
+  // (each within 8 fabric cycles of its write), so ERROR_INFO must show it. A core reset of
+  // reset_cycles before the trial sets the phase of the control handshake against the status
+  // copies.
+  task automatic late_error_trial(input logic [7:0] tag, input int gap, input int delay, input int reset_cycles);
+    string what = $sformatf("two clears %0d cycles apart, an error %0d cycles after the second, core reset of %0d cycles, tag %h",
+                            gap, delay, reset_cycles, tag + 8'd1);
+    logic [31:0] first = {1'b1, 15'd0, tag, 5'd0, 3'd1};
+    logic [31:0] second = {1'b1, 15'd0, tag + 8'd1, 5'd0, 3'd1};
+    logic [31:0] data;
+    longint cycle;
+    longint second_clear;
+    bit seen = 1'b0;
+
+    assert_core_reset();
+    wait_core_cycles(reset_cycles);
+    release_core_reset();
+    wait_cluster_ready(2000);
+    wait_status(3'b010, 400, what);
+    inject_descriptor({11'd0, tag, 16'hFFFF, 10'd0, 8'd1, 9'd0, 1'b0, 1'b0}, 3'd1);
+    wait_status(3'b110, 200, what);
+    bus_expect(wsb_pkg::REG_ERROR_INFO, first, what);
+
+    // the two clears, with gap reads between their data phases
+    for (int index = 0; index < gap + 2; index++) begin
+      bit clear = index == 0 || index == gap + 1;
+      bus_push(clear, wsb_pkg::REG_ERROR_INFO, clear ? 32'h8000_0000 : 32'd0);
+    end
+    for (int index = 0; index < gap + 2; index++) begin
+      bus_result(data, cycle);
+    end
+    second_clear = cycle;
+    wait_fabric(second_clear + delay);
+    inject_descriptor({11'd0, tag + 8'd1, 16'hFFFF, 10'd0, 8'd1, 9'd0, 1'b0, 1'b0}, 3'd1);
+
+    // the new error must show within 60 fabric cycles
+    for (int tries = 0; tries < 60 && !seen; tries++) begin
+      bus_push(1'b0, wsb_pkg::REG_ERROR_INFO, 32'd0);
+      bus_result(data, cycle);
+      seen = data == second;
+    end
+    if (!seen) begin
+      report_error($sformatf("%s: ERROR_INFO reads %h in fabric cycle %0d, %0d cycles after the second clear, expected %h", what, data,
+                             cycle, cycle - second_clear, second));
+    end
+  endtask
+
   task automatic run_idle_irq();
     int next_tile = 0;
     int first_tile;
@@ -3379,12 +3662,39 @@
     open_streams(tile_count);
     wait_rows_done(tile_count, 20000, 1'b0);
     expect_irq(last_row_fabric_cycle + IRQ_RISE_LIMIT, last_row_fabric_cycle + IRQ_RISE_LIMIT + 8, 1'b1, "drained at the end");
+
+    // ERROR_INFO cleared twice in quick succession, then once. At these clocks the control
+    // handshake runs every third fabric cycle, and whether two close clears reach the core in
+    // one round or in two depends on its phase, so each gap is tried at four offsets.
+    bus_write(wsb_pkg::REG_CTRL, 32'h3, cycle);
+    expect_irq(cycle + 2, cycle + 4, 1'b0, "IRQ_EN alone at idle");
+    for (int gap = 0; gap <= 7; gap++) begin
+      for (int offset = 0; offset < 4; offset++) begin
+        clear_trial(8'h42 + 8'(4 * gap + offset), gap, offset);
+      end
+    end
+    clear_trial(8'h62, -1, 0);
+    clear_trial(8'h63, -1, 0);
     wait_status(3'b010, 200, "idle_irq end");
     if (!all_tiles_done()) begin
       report_error("idle_irq end: some tiles never completed");
       list_open_tiles();
     end
     check_dispatch_order("idle_irq end");
+
+    // Two close clears and an error soon after them, at several phases of the handshakes.
+    begin
+      int trial = 0;
+      for (int reset_cycles = 20; reset_cycles <= 28; reset_cycles += 4) begin
+        for (int gap = 0; gap <= 3; gap++) begin
+          for (int delay = 9; delay <= 12; delay++) begin
+            late_error_trial(8'(8'h80 + 2 * trial), gap, delay, reset_cycles);
+            trial++;
+          end
+        end
+      end
+      $display("idle_irq: %0d trials of two close clears and a later error", trial);
+    end
     $display("idle_irq: ahb_irq checked against the model in %0d fabric cycles, %0d of them high", irq_checked_high + irq_checked_low,
              irq_checked_high);
   endtask
@@ -3449,7 +3759,7 @@
         run_stream(20, 1'b1, tile_count);
       end
       "idle_irq": begin
-        watchdog_cycles = 30000;
+        watchdog_cycles = 50000;
         run_idle_irq();
       end
       default: begin
