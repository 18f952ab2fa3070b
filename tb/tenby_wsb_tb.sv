// Top-level testbench of tenby_wsb
module tenby_wsb_tb;

  localparam int CHILDREN = 16;
  localparam int TILE_CAPACITY = 512;
  localparam int BEAT_CAPACITY = 32768;
  localparam int ROW_CAPACITY = 65536;
  localparam int PRELOAD_TILES = 16;
  localparam int XFER_CAPACITY = 8;

  localparam logic [1:0] CREDIT_SHORT = 2'd0;
  localparam logic [1:0] CREDIT_LONG = 2'd1;
  localparam logic [1:0] CREDIT_HOLD = 2'd2;
  localparam logic [1:0] CREDIT_NEVER = 2'd3;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [31:0] ID_VALUE = {16'h5753, 8'(wsb_pkg::LANES), 8'h01};

  // A core reset needs a synchronizer stage and the spine to reach every port. The readies must
  // be low from the third edge after core_rst_n falls and the rows from the tenth, and after the
  // release the readies rise no sooner than the spine allows and within 64 cycles.
  localparam int READY_GRACE = 3;
  localparam int ROW_GRACE = 10;
  localparam int READY_MIN_DELAY = 6;
  localparam int READY_MAX_DELAY = 64;

  // Every input changes a fixed time after the rising edge of its clock, never at the edge,
  // because Verilator lets a coroutine's nonblocking write reach the design at the same edge.
  localparam real CORE_DRIVE_NS = 0.2;
  localparam real AHB_DRIVE_NS = 0.5;

  // CTRL takes effect in the core within 8 fabric cycles (27.2 core cycles) of the write, and
  // the readies are registered, so ENABLE = 0 stops transfers only after this many core cycles.
  localparam int ENABLE_LAG = 34;

  // With work in hand, some row or transfer must happen within this many cycles, even with
  // credits returned 20 to 40 cycles late. A stalled cluster then fails fast.
  localparam int PROGRESS_LIMIT = 2000;

  // A register copy may be up to 12 fabric cycles (41 core cycles) old. A tile with 16 or more
  // rows still to come holds its slot, so the core has been busy if that held this long.
  localparam int BUSY_ROWS = 16;
  localparam int BUSY_LAG = 60;

  // STATUS.CORE_RESET reads 1 from 4 fabric cycles after core_rst_n falls.
  localparam int STATUS_RESET_LAG = 15;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic ahb_hclk;
  logic ahb_hresetn;
  logic gbuf_tile_valid;
  logic [255:0] gbuf_tile_data;
  logic gbuf_tile_last;
  logic gbuf_tile_ready;
  logic gbuf_desc_valid;
  logic [63:0] gbuf_desc_data;
  logic gbuf_desc_ready;
  logic [15:0] pe_row_valid;
  logic [15:0] pe_row_last;
  logic [15:0] pe_row_fp8;
  logic [159:0] pe_row_addr;
  logic [2047:0] pe_row_data;
  logic [15:0] pe_row_credit;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;
  logic test_mode;
  logic scan_en;
  logic [18:0] scan_in;
  logic [18:0] scan_out;

  tenby_wsb dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .gbuf_tile_valid(gbuf_tile_valid),
    .gbuf_tile_data(gbuf_tile_data),
    .gbuf_tile_last(gbuf_tile_last),
    .gbuf_tile_ready(gbuf_tile_ready),
    .gbuf_desc_valid(gbuf_desc_valid),
    .gbuf_desc_data(gbuf_desc_data),
    .gbuf_desc_ready(gbuf_desc_ready),
    .pe_row_valid(pe_row_valid),
    .pe_row_last(pe_row_last),
    .pe_row_fp8(pe_row_fp8),
    .pe_row_addr(pe_row_addr),
    .pe_row_data(pe_row_data),
    .pe_row_credit(pe_row_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // single slave on the bus, except when the bench plays another slave's wait state
  logic other_slave_wait;

  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  // PE rows
  logic pe_flush;
  logic spurious_credit;
  logic [1:0] credit_mode [CHILDREN];
  int credit_held [CHILDREN];
  int credit_violations [CHILDREN];

  for (genvar child = 0; child < CHILDREN; child++) begin : g_pe
    pe_row_model u_pe (
      .clk(core_clk),
      .child(child),
      .flush(pe_flush),
      .spurious(spurious_credit),
      .row_valid(pe_row_valid[child]),
      .mode(credit_mode[child]),
      .credit(pe_row_credit[child]),
      .held(credit_held[child]),
      .violations(credit_violations[child])
    );
  end

  // clocks
  real core_period_ns;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.176;
    end
    forever #(core_period_ns * 0.5 * 1ns) core_clk = ~core_clk;
  end

  initial begin
    ahb_hclk = 1'b0;
    #(0.37ns);
    forever #(2ns) ahb_hclk = ~ahb_hclk;
  end

  // case files
  logic [63:0] case_desc [TILE_CAPACITY];
  logic [31:0] case_tile [TILE_CAPACITY];
  logic [255:0] case_beats [BEAT_CAPACITY];
  logic [31:0] case_expect [TILE_CAPACITY];
  logic [159:0] case_rows [ROW_CAPACITY];
  logic [7:0] case_error [TILE_CAPACITY];
  logic [31:0] case_count [1];
  int tile_count;
  int case_tiles;

  function automatic int first_beat(int tile);
    return int'(case_tile[tile][31:16]);
  endfunction

  function automatic int stream_beats(int tile);
    return int'(case_tile[tile][15:0]);
  endfunction

  function automatic int first_row(int tile);
    return int'(case_expect[tile][31:16]);
  endfunction

  function automatic int row_count(int tile);
    return int'(case_expect[tile][15:0]);
  endfunction

  function automatic logic [15:0] child_mask(int tile);
    return case_desc[tile][44:29];
  endfunction

  function automatic logic [7:0] tile_tag(int tile);
    return case_desc[tile][52:45];
  endfunction

  function automatic int error_kind(int tile);
    return int'(case_error[tile]);
  endfunction

  // run state
  string test_name;
  longint core_cycle;
  longint watchdog_cycles;
  int error_total;
  bit finishing;

  // drivers
  logic desc_valid_next;
  logic [63:0] desc_data_next;
  logic tile_valid_next;
  logic [255:0] tile_data_next;
  logic tile_last_next;
  logic pe_flush_next;
  int desc_next;
  int desc_limit;
  int beat_tile;
  int beat_pos;
  int beat_limit;
  int desc_gap_percent;
  int beat_gap_percent;
  longint offer_resume_cycle;
  bit desc_offer_injected;
  bit beat_offer_injected;
  bit inject_desc_pending;
  bit inject_beat_pending;
  logic [63:0] inject_desc;
  logic [255:0] inject_beat;
  logic [7:0] inject_tag;
  logic [2:0] inject_kind;
  bit injected_accepted;
  logic [7:0] injected_tags [8];
  logic [2:0] injected_kinds [8];
  int injected_count;

  // tiles
  bit tile_accepted [TILE_CAPACITY];
  bit tile_abandoned [TILE_CAPACITY];
  bit tile_started [TILE_CAPACITY];
  bit tile_complete [TILE_CAPACITY];
  bit tile_streamed [TILE_CAPACITY];
  int tile_child [TILE_CAPACITY];
  int tile_rows_seen [TILE_CAPACITY];
  longint desc_accept_cycle [TILE_CAPACITY];
  longint beat_accept_cycle [TILE_CAPACITY];
  longint tile_first_row_cycle [TILE_CAPACITY];
  longint tile_last_row_cycle [TILE_CAPACITY];

  // children
  int child_tile [CHILDREN];
  int child_last_tile [CHILDREN];
  longint child_rows [CHILDREN];
  longint child_last_row_cycle [CHILDREN];
  longint child_max_gap [CHILDREN];
  bit row_seen_now;
  longint busy_since;
  longint last_activity_cycle;

  // core reset tracking
  int reset_phase;
  longint reset_edge_cycle;
  longint release_cycle;
  bit desc_ready_waiting;
  bit tile_ready_waiting;
  longint desc_ready_rise_cycle;
  longint tile_ready_rise_cycle;
  longint ready_rise_cycle;
  int restart_tile;
  int epoch_start [8];
  int epoch_pointer [8];
  int epochs;

  // counters since the last core reset
  int model_accepted;
  int model_done;
  int model_errors;
  int stale_accepted;
  int stale_done;
  int stale_errors;

  // register model
  logic [1:0] ctrl_model;
  longint ctrl_change_cycle;
  realtime fabric_release_time;
  longint fabric_release_cycle;
  logic [31:0] last_counter_read [3];

  // workload window
  longint credit_release_cycle;
  bit child_resumed [CHILDREN];
  longint window_start_cycle;
  longint window_end_cycle;
  realtime window_start_time;
  realtime window_end_time;
  longint window_rows;

  // partial-load window
  bit partial_window_open;

  // tiles of the bench's own, placed after the case's tiles
  logic [127:0] made_rows [256];
  logic [7:0] made_bytes [8192];
  int made_beat;
  int made_row;

  // AHB transfer list
  logic xfer_select [XFER_CAPACITY];
  logic xfer_write [XFER_CAPACITY];
  logic [11:0] xfer_addr [XFER_CAPACITY];
  logic [2:0] xfer_size [XFER_CAPACITY];
  logic [1:0] xfer_trans [XFER_CAPACITY];
  logic [31:0] xfer_wdata [XFER_CAPACITY];
  logic [31:0] xfer_rdata [XFER_CAPACITY];
  logic xfer_resp [XFER_CAPACITY];
  logic xfer_first_resp [XFER_CAPACITY];
  int xfer_waits [XFER_CAPACITY];

  // error reporting
  function automatic void report_error(string message);
    error_total++;
    if (error_total <= 40) begin
      $display("ERROR: %s (cycle %0d, %0d ns)", message, core_cycle, longint'($realtime / 1ns));
    end
  endfunction

  function automatic int violation_total();
    int total = 0;
    for (int child = 0; child < CHILDREN; child++) begin
      total += credit_violations[child];
    end
    return total;
  endfunction

  task automatic finish_run();
    int total;
    int taken = 0;
    int complete = 0;
    longint rows = 0;
    finishing = 1'b1;
    for (int tile = 0; tile < tile_count; tile++) begin
      taken += tile_accepted[tile];
      complete += tile_complete[tile];
      rows += tile_rows_seen[tile];
    end
    $display("run %s: %0d cycles, %0d of %0d tiles taken, %0d complete, %0d rows checked", test_name, core_cycle, taken, tile_count,
             complete, rows);
    total = error_total + violation_total();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", total, test_name);
    end
    $finish;
  endtask

  // stop soon after the first error to keep failing runs short
  initial begin
    finishing = 1'b0;
    @(posedge core_clk);
    while (error_total + violation_total() == 0) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);
    if (!finishing) begin
      finish_run();
    end
  end

  // The design's assertions wait until the first core reset has passed the top's synchronizer and
  // the spine into every partition, since a gate-level run may start with every register set and
  // each reset register high. The first reset lasts 32 core cycles.
  initial begin
    $assertoff;
    repeat (24) @(posedge core_clk);
    $asserton;
  end

  // Initial state

  initial begin
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    gbuf_tile_valid = 1'b0;
    gbuf_tile_data = '0;
    gbuf_tile_last = 1'b0;
    gbuf_desc_valid = 1'b0;
    gbuf_desc_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pe_flush = 1'b1;
    spurious_credit = 1'b0;
    other_slave_wait = 1'b0;
    desc_valid_next = 1'b0;
    desc_data_next = '0;
    tile_valid_next = 1'b0;
    tile_data_next = '0;
    tile_last_next = 1'b0;
    pe_flush_next = 1'b1;

    core_cycle = 0;
    watchdog_cycles = 40000;
    error_total = 0;
    tile_count = 0;

    desc_next = 0;
    desc_limit = 0;
    beat_tile = 0;
    beat_pos = 0;
    beat_limit = 0;
    desc_gap_percent = 0;
    beat_gap_percent = 0;
    offer_resume_cycle = 0;
    desc_offer_injected = 1'b0;
    beat_offer_injected = 1'b0;
    inject_desc_pending = 1'b0;
    inject_beat_pending = 1'b0;
    inject_desc = '0;
    inject_beat = '0;
    inject_tag = '0;
    inject_kind = '0;
    injected_accepted = 1'b0;
    injected_count = 0;

    for (int tile = 0; tile < TILE_CAPACITY; tile++) begin
      tile_accepted[tile] = 1'b0;
      tile_abandoned[tile] = 1'b0;
      tile_started[tile] = 1'b0;
      tile_complete[tile] = 1'b0;
      tile_streamed[tile] = 1'b0;
      tile_child[tile] = -1;
      tile_rows_seen[tile] = 0;
      desc_accept_cycle[tile] = -1;
      beat_accept_cycle[tile] = -1;
      tile_first_row_cycle[tile] = -1;
      tile_last_row_cycle[tile] = -1;
    end

    for (int child = 0; child < CHILDREN; child++) begin
      credit_mode[child] = CREDIT_SHORT;
      child_tile[child] = -1;
      child_last_tile[child] = -1;
      child_rows[child] = 0;
      child_last_row_cycle[child] = 0;
      child_max_gap[child] = 0;
      child_resumed[child] = 1'b0;
    end
    row_seen_now = 1'b0;
    busy_since = -1;
    last_activity_cycle = 0;

    reset_phase = 0;
    reset_edge_cycle = 0;
    release_cycle = 0;
    desc_ready_waiting = 1'b0;
    tile_ready_waiting = 1'b0;
    desc_ready_rise_cycle = -1;
    tile_ready_rise_cycle = -1;
    ready_rise_cycle = -1;
    restart_tile = 0;
    epochs = 0;

    model_accepted = 0;
    model_done = 0;
    model_errors = 0;
    stale_accepted = 0;
    stale_done = 0;
    stale_errors = 0;

    ctrl_model = 2'b01;
    ctrl_change_cycle = 0;
    fabric_release_time = 0;
    fabric_release_cycle = 0;
    ahb_read_phase = 1'b0;
    ahb_reset_edges = 0;
    for (int index = 0; index < 3; index++) begin
      last_counter_read[index] = '0;
    end

    credit_release_cycle = -1;
    window_start_cycle = -1;
    window_end_cycle = -1;
    window_start_time = 0;
    window_end_time = 0;
    window_rows = 0;
    partial_window_open = 1'b0;
  end

  // Core-side monitor and drivers

  function automatic bit may_offer_descriptor();
    if (core_cycle < offer_resume_cycle) begin
      return 1'b0;
    end
    if (desc_next >= desc_limit || desc_next >= tile_count) begin
      return 1'b0;
    end
    return int'($urandom_range(0, 99)) >= desc_gap_percent;
  endfunction

  function automatic bit may_offer_beat();
    if (core_cycle < offer_resume_cycle) begin
      return 1'b0;
    end
    if (beat_tile >= beat_limit || beat_tile >= tile_count) begin
      return 1'b0;
    end
    return int'($urandom_range(0, 99)) >= beat_gap_percent;
  endfunction

  function automatic bit ready_rose(logic ready, bit waiting, string name);
    if (!waiting || !ready || core_cycle < reset_edge_cycle + READY_GRACE) begin
      return 1'b0;
    end
    if (reset_phase == 1) begin
      report_error($sformatf("%s is high while core_rst_n is asserted", name));
      return 1'b0;
    end
    if (core_cycle < release_cycle + READY_MIN_DELAY) begin
      report_error($sformatf("%s rose %0d cycles after the core reset was released, before the reset can have reached every partition",
                             name, core_cycle - release_cycle));
    end
    return 1'b1;
  endfunction

  function automatic bit transfers_forbidden();
    if (reset_phase == 1 && core_cycle >= reset_edge_cycle + READY_GRACE) begin
      return 1'b1;
    end
    return ctrl_model[0] == 1'b0 && core_cycle > ctrl_change_cycle + ENABLE_LAG;
  endfunction

  function automatic void take_descriptor();
    int tile;
    if (transfers_forbidden()) begin
      report_error("a descriptor was accepted while the core was in reset or CTRL.ENABLE was 0");
    end
    if (desc_offer_injected) begin
      inject_desc_pending = 1'b0;
      injected_accepted = 1'b1;
      if (injected_count < 8) begin
        injected_tags[injected_count] = inject_tag;
        injected_kinds[injected_count] = inject_kind;
        injected_count++;
      end
      model_accepted++;
      model_errors++;
      return;
    end
    tile = desc_next;
    tile_accepted[tile] = 1'b1;
    desc_accept_cycle[tile] = core_cycle;
    model_accepted++;
    if (error_kind(tile) != 0) begin
      model_errors++;
    end
    desc_next++;
  endfunction

  function automatic void take_beat();
    if (transfers_forbidden()) begin
      report_error("a tile beat was accepted while the core was in reset or CTRL.ENABLE was 0");
    end
    if (beat_offer_injected) begin
      if (!injected_accepted || inject_desc_pending) begin
        report_error("the beat of the injected tile was taken before its descriptor");
      end
      inject_beat_pending = 1'b0;
      return;
    end
    if (!tile_accepted[beat_tile]) begin
      report_error($sformatf("a beat of tile %0d was taken before its descriptor", beat_tile));
    end
    if (beat_pos == 0) begin
      beat_accept_cycle[beat_tile] = core_cycle;
    end
    beat_pos++;
    if (beat_pos == stream_beats(beat_tile)) begin
      tile_streamed[beat_tile] = 1'b1;
      beat_tile++;
      beat_pos = 0;
    end
  endfunction

  // Every tile not yet complete when the core reset is asserted is dropped, and the drivers
  // restart with the first tile of which neither the descriptor nor a beat was taken.
  function automatic void start_core_reset();
    int restart = desc_next;
    int beat_restart = (beat_pos > 0) ? beat_tile + 1 : beat_tile;
    if (beat_restart > restart) begin
      restart = beat_restart;
    end
    for (int tile = 0; tile < restart && tile < tile_count; tile++) begin
      if (!tile_complete[tile]) begin
        tile_abandoned[tile] = 1'b1;
      end
    end
    for (int child = 0; child < CHILDREN; child++) begin
      child_tile[child] = -1;
    end
    desc_next = restart;
    beat_tile = restart;
    beat_pos = 0;
    restart_tile = restart;
    if (epochs < 8) begin
      epoch_start[epochs] = restart;
      epoch_pointer[epochs] = 0;
      epochs++;
    end
    inject_desc_pending = 1'b0;
    inject_beat_pending = 1'b0;

    stale_accepted = model_accepted;
    stale_done = model_done;
    stale_errors = model_errors;
    model_accepted = 0;
    model_done = 0;
    model_errors = 0;

    reset_phase = 1;
    reset_edge_cycle = core_cycle;
    desc_ready_waiting = 1'b1;
    tile_ready_waiting = 1'b1;
    desc_ready_rise_cycle = -1;
    tile_ready_rise_cycle = -1;
    offer_resume_cycle = core_cycle + READY_GRACE - 1;
    for (int index = 0; index < 3; index++) begin
      last_counter_read[index] = '0;
    end
  endfunction

  function automatic bit long_tile_open();
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tile_accepted[tile] && !tile_abandoned[tile] && row_count(tile) - tile_rows_seen[tile] >= BUSY_ROWS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void row_mismatch(int child, int tile, int index, logic [159:0] seen, logic [159:0] expected);
    report_error($sformatf("child %0d tile %0d row %0d: seen addr %h last %b fp8 %b data %h, expected addr %h last %b fp8 %b data %h",
                           child, tile, index, seen[137:128], seen[138], seen[139], seen[127:0],
                           expected[137:128], expected[138], expected[139], expected[127:0]));
  endfunction

  function automatic void observe_row(int child);
    logic [159:0] seen;
    int tile;
    int index;
    seen = {20'd0, pe_row_fp8[child], pe_row_last[child], pe_row_addr[child*10 +: 10], pe_row_data[child*128 +: 128]};

    if (reset_phase != 0) begin
      if (reset_phase == 2 || core_cycle >= reset_edge_cycle + ROW_GRACE) begin
        report_error($sformatf("child %0d wrote a row while the core was in reset", child));
      end
      return;
    end

    // statistics
    if (partial_window_open && core_cycle - child_last_row_cycle[child] > child_max_gap[child]) begin
      child_max_gap[child] = core_cycle - child_last_row_cycle[child];
    end
    child_rows[child]++;
    child_last_row_cycle[child] = core_cycle;
    if (credit_release_cycle >= 0 && core_cycle > credit_release_cycle) begin
      child_resumed[child] = 1'b1;
    end

    // match the first row of a tile
    if (child_tile[child] < 0) begin
      tile = -1;
      for (int candidate = 0; candidate < tile_count; candidate++) begin
        if (tile_accepted[candidate] && !tile_abandoned[candidate] && !tile_started[candidate] && row_count(candidate) > 0 &&
            child_mask(candidate)[child] && case_rows[first_row(candidate)] == seen) begin
          tile = candidate;
          break;
        end
      end
      if (tile < 0) begin
        report_error($sformatf("child %0d wrote a row that starts no open tile: addr %h last %b fp8 %b data %h",
                               child, seen[137:128], seen[138], seen[139], seen[127:0]));
        return;
      end
      if (tile <= child_last_tile[child]) begin
        report_error($sformatf("child %0d started tile %0d after tile %0d", child, tile, child_last_tile[child]));
      end
      child_tile[child] = tile;
      tile_started[tile] = 1'b1;
      tile_child[tile] = child;
      tile_first_row_cycle[tile] = core_cycle;
    end

    // compare with the expected row
    tile = child_tile[child];
    index = tile_rows_seen[tile];
    if (seen != case_rows[first_row(tile) + index]) begin
      row_mismatch(child, tile, index, seen, case_rows[first_row(tile) + index]);
    end
    tile_rows_seen[tile]++;
    tile_last_row_cycle[tile] = core_cycle;
    if (tile_rows_seen[tile] == row_count(tile)) begin
      tile_complete[tile] = 1'b1;
      child_tile[child] = -1;
      child_last_tile[child] = tile;
      if (error_kind(tile) == 0) begin
        model_done++;
      end
      if (window_start_cycle >= 0 && window_end_cycle < 0 && tile < PRELOAD_TILES) begin
        window_end_cycle = core_cycle;
        window_end_time = $realtime;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    automatic bit desc_offering = gbuf_desc_valid;
    automatic bit beat_offering = gbuf_tile_valid;
    automatic bit all_resumed;
    automatic int rows_now;

    core_cycle <= core_cycle + 1;
    if (core_cycle >= watchdog_cycles && !finishing) begin
      report_error($sformatf("watchdog: run %s still busy after %0d cycles", test_name, core_cycle));
      finish_run();
    end

    // readies after a core reset
    if (ready_rose(gbuf_desc_ready, desc_ready_waiting, "gbuf_desc_ready")) begin
      desc_ready_waiting = 1'b0;
      desc_ready_rise_cycle = core_cycle;
    end
    if (ready_rose(gbuf_tile_ready, tile_ready_waiting, "gbuf_tile_ready")) begin
      tile_ready_waiting = 1'b0;
      tile_ready_rise_cycle = core_cycle;
    end
    if (reset_phase == 2 && ctrl_model[0] && ctrl_change_cycle < release_cycle && ahb_hresetn &&
        core_cycle == release_cycle + READY_MAX_DELAY && desc_ready_waiting && tile_ready_waiting) begin
      report_error($sformatf("the readies are still low %0d cycles after core_rst_n rose with CTRL.ENABLE = 1", READY_MAX_DELAY));
    end
    if (reset_phase == 2 && (!desc_ready_waiting || !tile_ready_waiting)) begin
      reset_phase = 0;
      ready_rise_cycle = core_cycle;
      stale_accepted = 0;
      stale_done = 0;
      stale_errors = 0;
      pe_flush_next = 1'b0;
    end

    // handshakes
    if ((gbuf_desc_valid && gbuf_desc_ready) || (gbuf_tile_valid && gbuf_tile_ready) || pe_row_valid != 0) begin
      last_activity_cycle = core_cycle;
    end
    if (gbuf_desc_valid && gbuf_desc_ready) begin
      take_descriptor();
      desc_offering = 1'b0;
    end
    if (gbuf_tile_valid && gbuf_tile_ready) begin
      take_beat();
      beat_offering = 1'b0;
    end

    // core reset
    if (!core_rst_n && reset_phase != 1) begin
      start_core_reset();
      desc_offering = 1'b0;
      beat_offering = 1'b0;
      desc_valid_next = 1'b0;
      tile_valid_next = 1'b0;
      pe_flush_next = 1'b1;
    end else if (core_rst_n && reset_phase == 1) begin
      reset_phase = 2;
      release_cycle = core_cycle;
    end

    // rows
    row_seen_now = 1'b0;
    rows_now = 0;
    for (int child = 0; child < CHILDREN; child++) begin
      if (pe_row_valid[child]) begin
        row_seen_now = 1'b1;
        rows_now++;
        observe_row(child);
      end
    end
    if (window_start_cycle >= 0 && core_cycle >= window_start_cycle && (window_end_cycle < 0 || window_end_cycle > core_cycle)) begin
      window_rows += rows_now;
    end

    // certainly busy
    if (reset_phase == 0 && long_tile_open()) begin
      if (busy_since < 0) begin
        busy_since = core_cycle;
      end
    end else begin
      busy_since = -1;
    end

    // workload window opens once every child has resumed after the credits are released
    if (credit_release_cycle >= 0 && window_start_cycle < 0) begin
      all_resumed = 1'b1;
      for (int child = 0; child < CHILDREN; child++) begin
        all_resumed &= child_resumed[child];
      end
      if (all_resumed) begin
        window_start_cycle = core_cycle + 1;
        window_start_time = $realtime + core_period_ns * 1ns;
        window_rows = 0;
      end
    end

    // descriptor stream
    if (!desc_offering) begin
      desc_offer_injected = 1'b0;
      if (inject_desc_pending && core_cycle >= offer_resume_cycle) begin
        desc_valid_next = 1'b1;
        desc_data_next = inject_desc;
        desc_offer_injected = 1'b1;
      end else if (may_offer_descriptor()) begin
        desc_valid_next = 1'b1;
        desc_data_next = case_desc[desc_next];
      end else begin
        desc_valid_next = 1'b0;
      end
    end

    // tile stream
    if (!beat_offering) begin
      beat_offer_injected = 1'b0;
      if (inject_beat_pending && beat_pos == 0 && core_cycle >= offer_resume_cycle) begin
        tile_valid_next = 1'b1;
        tile_data_next = inject_beat;
        tile_last_next = 1'b1;
        beat_offer_injected = 1'b1;
      end else if (may_offer_beat()) begin
        tile_valid_next = 1'b1;
        tile_data_next = case_beats[first_beat(beat_tile) + beat_pos];
        tile_last_next = (beat_pos == stream_beats(beat_tile) - 1);
      end else begin
        tile_valid_next = 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    #(CORE_DRIVE_NS * 1ns);
    gbuf_desc_valid = desc_valid_next;
    gbuf_desc_data = desc_data_next;
    gbuf_tile_valid = tile_valid_next;
    gbuf_tile_data = tile_data_next;
    gbuf_tile_last = tile_last_next;
    pe_flush = pe_flush_next;
  end

  // Register model

  function automatic int counter_slot(logic [11:0] address);
    case (address)
      wsb_pkg::REG_TILES_ACCEPTED: return 0;
      wsb_pkg::REG_TILES_DONE: return 1;
      wsb_pkg::REG_ERROR_COUNT: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic int counter_bound(int slot);
    int model_value;
    int stale_value;
    case (slot)
      0: begin
        model_value = model_accepted;
        stale_value = stale_accepted;
      end
      1: begin
        model_value = model_done;
        stale_value = stale_done;
      end
      default: begin
        model_value = model_errors;
        stale_value = stale_errors;
      end
    endcase
    return (stale_value > model_value) ? stale_value : model_value;
  endfunction

  // An error record must name an error tile that the core has taken.
  function automatic bit record_known(logic [2:0] kind, logic [7:0] tag);
    for (int index = 0; index < injected_count; index++) begin
      if (kind == injected_kinds[index] && tag == injected_tags[index]) begin
        return 1'b1;
      end
    end
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tile_accepted[tile] && error_kind(tile) == int'(kind) && tile_tag(tile) == tag) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit core_reset_settled();
    return reset_phase == 1 && core_cycle >= reset_edge_cycle + STATUS_RESET_LAG;
  endfunction

  function automatic bit core_running_settled();
    if ($realtime < fabric_release_time + 16ns) begin
      return 1'b0;
    end
    if (reset_phase == 0) begin
      return core_cycle > ready_rise_cycle + 24;
    end
    return reset_phase == 2 && core_cycle > release_cycle + 48;
  endfunction

  // checks that hold for every read, whatever the traffic
  function automatic void check_read(logic [11:0] byte_address, logic [31:0] data);
    int slot;
    logic [11:0] address = {byte_address[11:2], 2'b00};
    case (address)
      wsb_pkg::REG_CTRL: begin
        if (data != {30'd0, ctrl_model}) begin
          report_error($sformatf("CTRL read %h, expected %h", data, {30'd0, ctrl_model}));
        end
      end
      wsb_pkg::REG_STATUS: begin
        if (data[31:3] != 0) begin
          report_error($sformatf("STATUS read %h, reserved bits set", data));
        end
        if (data[0] && data[2:1] != 0) begin
          report_error($sformatf("STATUS read %h: IDLE and ERROR must read 0 while CORE_RESET is 1", data));
        end
        if (core_reset_settled() && !data[0]) begin
          report_error($sformatf("STATUS read %h during a core reset, CORE_RESET expected", data));
        end
        if (core_running_settled() && data[0]) begin
          report_error($sformatf("STATUS read %h with the core out of reset", data));
        end
        if (busy_since >= 0 && core_cycle > busy_since + BUSY_LAG && data[1]) begin
          report_error($sformatf("STATUS read %h while tiles have been in flight for %0d cycles", data, core_cycle - busy_since));
        end
      end
      wsb_pkg::REG_ERROR_INFO: begin
        if (data[30:16] != 0 || data[7:3] != 0) begin
          report_error($sformatf("ERROR_INFO read %h, reserved bits set", data));
        end
        if (!data[31] && data != 0) begin
          report_error($sformatf("ERROR_INFO read %h: fields set without VALID", data));
        end
        if (data[31] && !record_known(data[2:0], data[15:8])) begin
          report_error($sformatf("ERROR_INFO read %h: no error tile with this kind and tag was taken", data));
        end
        if (data[31] && core_reset_settled()) begin
          report_error($sformatf("ERROR_INFO read %h during a core reset", data));
        end
      end
      wsb_pkg::REG_TILES_ACCEPTED, wsb_pkg::REG_TILES_DONE, wsb_pkg::REG_ERROR_COUNT: begin
        slot = counter_slot(address);
        if (int'(data) > counter_bound(slot)) begin
          report_error($sformatf("counter at %h read %0d, above the %0d the bench has seen", address, data, counter_bound(slot)));
        end
        if (core_reset_settled() && data != 0) begin
          report_error($sformatf("counter at %h read %0d during a core reset", address, data));
        end
        if (reset_phase == 0) begin
          if (data < last_counter_read[slot]) begin
            report_error($sformatf("counter at %h read %0d after %0d", address, data, last_counter_read[slot]));
          end
          last_counter_read[slot] = data;
        end
      end
      wsb_pkg::REG_ID: begin
        if (data != ID_VALUE) begin
          report_error($sformatf("ID read %h, expected %h", data, ID_VALUE));
        end
      end
      default: begin
        if (data != 0) begin
          report_error($sformatf("unmapped address %h read %h", address, data));
        end
      end
    endcase
  endfunction

  function automatic void complete_transfer(int index);
    bit word = xfer_size[index] == 3'd2;
    bit active = xfer_select[index] && xfer_trans[index][1];
    if (active && !word) begin
      if (xfer_waits[index] != 1 || !xfer_first_resp[index] || !xfer_resp[index]) begin
        report_error($sformatf("size %0d access at %h: expected the two-cycle ERROR response, saw %0d wait cycles, hresp %b then %b",
                               xfer_size[index], xfer_addr[index], xfer_waits[index], xfer_first_resp[index], xfer_resp[index]));
      end
      return;
    end
    if (xfer_waits[index] != 0 || xfer_resp[index]) begin
      report_error($sformatf("access at %h: expected OKAY with no wait state, saw %0d wait cycles, hresp %b",
                             xfer_addr[index], xfer_waits[index], xfer_resp[index]));
    end
    if (!active) begin
      return;
    end
    if (xfer_write[index]) begin
      if (xfer_addr[index][11:2] == wsb_pkg::REG_CTRL[11:2]) begin
        ctrl_model = xfer_wdata[index][1:0];
        ctrl_change_cycle = core_cycle;
      end
    end else begin
      check_read(xfer_addr[index], xfer_rdata[index]);
    end
  endfunction

  // AHB outputs outside a served read
  bit ahb_read_phase;
  int ahb_reset_edges;

  always @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ahb_reset_edges++;
      if (ahb_reset_edges >= 2 && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 0 || ahb_irq)) begin
        report_error($sformatf("AHB outputs during the fabric reset: hreadyout %b hresp %b hrdata %h irq %b",
                               ahb_hreadyout, ahb_hresp, ahb_hrdata, ahb_irq));
      end
      ahb_read_phase = 1'b0;
    end else begin
      ahb_reset_edges = 0;
      if (!ahb_read_phase && ahb_hrdata != 0) begin
        report_error($sformatf("ahb_hrdata is %h outside the data phase of a read", ahb_hrdata));
      end
      if (ahb_hready) begin
        ahb_read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_hsize == 3'd2;
      end
    end
  end

  // AHB master

  // Issues the listed transfers back to back. Call it at the drive time of a cycle (see
  // ahb_cycle), so that the first address phase is in that cycle.
  task automatic ahb_issue(input int count);
    int next = 0;
    int done = 0;
    int address_index = -1;
    int data_index = -1;
    logic [31:0] write_data = '0;
    while (done < count) begin
      if (address_index < 0 && next < count) begin
        ahb_hsel = xfer_select[next];
        ahb_htrans = xfer_trans[next];
        ahb_haddr = xfer_addr[next];
        ahb_hwrite = xfer_write[next];
        ahb_hsize = xfer_size[next];
        xfer_waits[next] = 0;
        xfer_first_resp[next] = 1'b0;
        address_index = next;
        next++;
      end else if (address_index < 0) begin
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
      end
      ahb_hwdata = write_data;
      @(posedge ahb_hclk);
      if (ahb_hready) begin
        if (data_index >= 0) begin
          xfer_rdata[data_index] = ahb_hrdata;
          xfer_resp[data_index] = ahb_hresp;
          complete_transfer(data_index);
          done++;
          data_index = -1;
        end
        if (address_index >= 0) begin
          data_index = address_index;
          address_index = -1;
          write_data = xfer_write[data_index] ? xfer_wdata[data_index] : 32'd0;
        end
      end else if (data_index >= 0) begin
        if (xfer_waits[data_index] == 0) begin
          xfer_first_resp[data_index] = ahb_hresp;
        end
        xfer_waits[data_index]++;
        if (xfer_waits[data_index] > 4) begin
          report_error($sformatf("access at %h never completed", xfer_addr[data_index]));
          done = count;
        end
      end
      #(AHB_DRIVE_NS * 1ns);
    end
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = '0;
  endtask

  task automatic ahb_cycle();
    @(posedge ahb_hclk);
    #(AHB_DRIVE_NS * 1ns);
  endtask

  function automatic void set_transfer(int index, logic write, logic [11:0] address, logic [31:0] data, logic [2:0] size, logic [1:0] trans);
    xfer_select[index] = 1'b1;
    xfer_write[index] = write;
    xfer_addr[index] = address;
    xfer_wdata[index] = data;
    xfer_size[index] = size;
    xfer_trans[index] = trans;
  endfunction

  // A spurious credit pulse on every child for a few cycles
  task automatic spurious_credits();
    @(posedge core_clk);
    #(CORE_DRIVE_NS * 1ns);
    spurious_credit = 1'b1;
    repeat (3) @(posedge core_clk);
    #(CORE_DRIVE_NS * 1ns);
    spurious_credit = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_cycle();
    set_transfer(0, 1'b0, address, 32'd0, 3'd2, TRANS_NONSEQ);
    ahb_issue(1);
    data = xfer_rdata[0];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_cycle();
    set_transfer(0, 1'b1, address, data, 3'd2, TRANS_NONSEQ);
    ahb_issue(1);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data != expected) begin
      report_error($sformatf("%s: read %h at %h, expected %h", what, data, address, expected));
    end
  endtask

  // Polls until the register reads the value, because the fabric copies lag the core.
  task automatic expect_eventually(input logic [11:0] address, input logic [31:0] expected, input int tries, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < tries; attempt++) begin
      ahb_read(address, data);
      if (data == expected) begin
        return;
      end
    end
    report_error($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic random_read();
    logic [31:0] data;
    logic [11:0] address;
    address = 12'(4 * $urandom_range(0, 7));
    ahb_read(address, data);
  endtask

  // Flow helpers

  function automatic bit rows_outstanding();
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tile_accepted[tile] && !tile_abandoned[tile] && row_count(tile) > 0 && !tile_complete[tile]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit stream_done(int limit);
    int end_tile = (limit < tile_count) ? limit : tile_count;
    return desc_next >= end_tile && beat_tile >= end_tile && !inject_desc_pending && !inject_beat_pending;
  endfunction

  function automatic void list_open_tiles();
    int shown = 0;
    for (int tile = 0; tile < tile_count && shown < 8; tile++) begin
      if (!tile_abandoned[tile] && (!tile_accepted[tile] || (row_count(tile) > 0 && !tile_complete[tile]))) begin
        $display("  open tile %0d: accepted %b streamed %b child %0d rows %0d of %0d", tile, tile_accepted[tile], tile_streamed[tile],
                 tile_child[tile], tile_rows_seen[tile], row_count(tile));
        shown++;
      end
    end
  endfunction

  // Waits until every tile below the limit is taken and all its rows are out, reading a
  // register now and then while it waits.
  task automatic wait_rows_done(input int limit, input int timeout_cycles, input bit poll);
    longint start = core_cycle;
    while (!stream_done(limit) || rows_outstanding()) begin
      if (core_cycle - start > timeout_cycles || core_cycle - last_activity_cycle > PROGRESS_LIMIT) begin
        report_error($sformatf("tiles still open, no progress for %0d cycles (descriptors %0d, beats of tile %0d)",
                               core_cycle - last_activity_cycle, desc_next, beat_tile));
        list_open_tiles();
        finish_run();
      end
      if (poll && $urandom_range(0, 15) == 0) begin
        random_read();
      end else begin
        @(posedge ahb_hclk);
      end
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb_read(wsb_pkg::REG_STATUS, data);
      if (data[1:0] == 2'b10) begin
        repeat (12) @(posedge ahb_hclk);
        return;
      end
    end
    report_error($sformatf("%s: STATUS reads %h, the cluster never went idle", what, data));
    finish_run();
  endtask

  // Exact counters once the cluster is idle
  task automatic check_counters(input string what);
    expect_eventually(wsb_pkg::REG_TILES_ACCEPTED, model_accepted, 8, what);
    expect_eventually(wsb_pkg::REG_TILES_DONE, model_done, 8, what);
    expect_eventually(wsb_pkg::REG_ERROR_COUNT, model_errors, 8, what);
  endtask

  task automatic check_no_error(input string what);
    expect_read(wsb_pkg::REG_ERROR_INFO, 32'd0, what);
    expect_read(wsb_pkg::REG_STATUS, 32'h2, what);
  endtask

  function automatic bit all_tiles_done();
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tile_abandoned[tile]) begin
        continue;
      end
      if (!tile_accepted[tile] || (row_count(tile) > 0 && !tile_complete[tile])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // After a core reset the pointer is at child 0 and no child holds a segment. A child that has
  // not yet been given a tile holds none, so while the first allowed child at or after the
  // pointer is such a child, the dispatcher must choose it whatever the timing. Illegal
  // descriptors are never dispatched and leave the pointer alone. Short tiles of the bench's own
  // sent at the start of an epoch with every child allowed took children 0 upwards.
  function automatic void check_dispatch_order(string what);
    for (int epoch = 0; epoch < epochs; epoch++) begin
      bit used [CHILDREN];
      int pointer = epoch_pointer[epoch];
      int end_tile = (epoch + 1 < epochs) ? epoch_start[epoch + 1] : tile_count;
      for (int child = 0; child < CHILDREN; child++) begin
        used[child] = child < pointer;
      end
      for (int tile = epoch_start[epoch]; tile < end_tile; tile++) begin
        int chosen = -1;
        if (!tile_accepted[tile] || tile_abandoned[tile]) begin
          break;
        end
        if (error_kind(tile) == 1) begin
          continue;
        end
        for (int step = 0; step < CHILDREN; step++) begin
          if (child_mask(tile)[(pointer + step) % CHILDREN]) begin
            chosen = (pointer + step) % CHILDREN;
            break;
          end
        end
        if (chosen < 0 || used[chosen]) begin
          break;
        end
        if (tile_started[tile] && tile_child[tile] != chosen) begin
          report_error($sformatf("%s: tile %0d went to child %0d, the dispatch rule gives child %0d", what, tile, tile_child[tile], chosen));
        end
        used[chosen] = 1'b1;
        pointer = (chosen + 1) % CHILDREN;
      end
    end
  endfunction

  task automatic final_checks(input string what);
    check_dispatch_order(what);
    if (!all_tiles_done()) begin
      report_error($sformatf("%s: some tiles never completed", what));
      list_open_tiles();
    end
    check_counters(what);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cluster_ready(input int timeout_cycles);
    longint start = core_cycle;
    while (reset_phase != 0) begin
      if (core_cycle - start > timeout_cycles) begin
        report_error($sformatf("the ready outputs never rose within %0d cycles of the core reset", timeout_cycles));
        finish_run();
      end
      @(posedge core_clk);
    end
  endtask

  // Rows in progress and a tile half sent
  task automatic wait_mid_traffic(input int min_tiles);
    longint start = core_cycle;
    while (!(desc_next >= min_tiles && beat_pos > 0 && row_seen_now && rows_outstanding())) begin
      if (core_cycle - start > 20000) begin
        report_error("traffic never reached the point chosen for the reset");
        finish_run();
      end
      @(posedge core_clk);
    end
  endtask

  task automatic assert_core_reset();
    @(posedge core_clk);
    #(0.3ns);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(0.45ns);
    core_rst_n = 1'b1;
  endtask

  // STATUS reads 0x1 and the copies read 0 once the fabric has seen the core reset
  task automatic check_during_core_reset(input string what);
    expect_eventually(wsb_pkg::REG_STATUS, 32'h1, 12, what);
    expect_read(wsb_pkg::REG_TILES_ACCEPTED, 32'd0, what);
    expect_read(wsb_pkg::REG_TILES_DONE, 32'd0, what);
    expect_read(wsb_pkg::REG_ERROR_COUNT, 32'd0, what);
    expect_read(wsb_pkg::REG_ERROR_INFO, 32'd0, what);
  endtask

  // The tile offered through the reset must be taken in the cycle the readies rise.
  task automatic check_restart_taken(input string what);
    wait_core_cycles(2);
    if (restart_tile >= tile_count) begin
      return;
    end
    if (desc_accept_cycle[restart_tile] != desc_ready_rise_cycle) begin
      report_error($sformatf("%s: descriptor of tile %0d taken at cycle %0d, gbuf_desc_ready rose at %0d",
                             what, restart_tile, desc_accept_cycle[restart_tile], desc_ready_rise_cycle));
    end
    if (beat_accept_cycle[restart_tile] != tile_ready_rise_cycle) begin
      report_error($sformatf("%s: first beat of tile %0d taken at cycle %0d, gbuf_tile_ready rose at %0d",
                             what, restart_tile, beat_accept_cycle[restart_tile], tile_ready_rise_cycle));
    end
  endtask

  // Sends a one-row tile of the bench's own, with a descriptor of 2 beats and one beat on the
  // stream. With no child allowed it is an illegal descriptor (kind 1), else a short tile (kind 2).
  task automatic inject_tile(input logic [7:0] tag, input logic [15:0] mask, input bit dispatched);
    inject_tag = tag;
    inject_kind = (mask == 16'h0000) ? 3'd1 : 3'd2;
    inject_desc = {11'd0, tag, mask, 10'd0, 8'd2, 9'd1, 1'b0, 1'b0};
    inject_beat = '0;
    injected_accepted = 1'b0;
    inject_desc_pending = 1'b1;
    inject_beat_pending = 1'b1;
    wait_rows_done(0, 2000, 1'b0);
    if (dispatched && epochs > 0) begin
      epoch_pointer[epochs - 1]++;
    end
  endtask

  task automatic wait_core_reset_clear(input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 12; attempt++) begin
      ahb_read(wsb_pkg::REG_STATUS, data);
      if (!data[0]) begin
        return;
      end
    end
    report_error($sformatf("%s: STATUS.CORE_RESET still reads 1", what));
  endtask

  task automatic set_credit_mode(input logic [1:0] mode);
    for (int child = 0; child < CHILDREN; child++) begin
      credit_mode[child] = mode;
    end
  endtask

  task automatic open_streams(input int limit);
    desc_limit = limit;
    beat_limit = limit;
  endtask

  // Reset and case loading

  task automatic load_case();
    string folder = {"tests/cases/", test_name, "/"};
    case_count[0] = 32'hFFFF_FFFF;
    $readmemh({folder, "count.hex"}, case_count);
    if (case_count[0] > TILE_CAPACITY) begin
      $display("ERROR: case %s: no readable count.hex or more than %0d tiles", test_name, TILE_CAPACITY);
      error_total++;
      finish_run();
    end
    tile_count = int'(case_count[0]);
    if (tile_count == 0) begin
      return;
    end
    $readmemh({folder, "desc.hex"}, case_desc);
    $readmemh({folder, "tile.hex"}, case_tile);
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "rows.hex"}, case_rows);
    $readmemh({folder, "error.hex"}, case_error);
    for (int tile = 0; tile < tile_count; tile++) begin
      if (stream_beats(tile) < 1 || first_beat(tile) + stream_beats(tile) > BEAT_CAPACITY ||
          first_row(tile) + row_count(tile) > ROW_CAPACITY || error_kind(tile) > 5) begin
        $display("ERROR: case %s: tile %0d has an unusable line in tile.hex, expect.hex or error.hex", test_name, tile);
        error_total++;
        finish_run();
      end
    end
  endtask

  function automatic void make_start();
    made_beat = 0;
    made_row = 0;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (first_beat(tile) + stream_beats(tile) > made_beat) begin
        made_beat = first_beat(tile) + stream_beats(tile);
      end
      if (first_row(tile) + row_count(tile) > made_row) begin
        made_row = first_row(tile) + row_count(tile);
      end
    end
  endfunction

  function automatic int encode_bitmap(int rows);
    int count = 0;
    for (int row = 0; row < rows; row++) begin
      logic [15:0] mask;
      for (int lane = 0; lane < 16; lane++) begin
        mask[lane] = made_rows[row][8*lane +: 8] != 8'd0;
      end
      made_bytes[count++] = mask[7:0];
      made_bytes[count++] = mask[15:8];
      for (int lane = 0; lane < 16; lane++) begin
        if (mask[lane]) begin
          made_bytes[count++] = made_rows[row][8*lane +: 8];
        end
      end
    end
    return count;
  endfunction

  // A zero run longer than 255 takes pairs of (255, 0x00), and trailing zeros end on a 0x00 value.
  function automatic int encode_run_length(int rows);
    int count = 0;
    int zeros = 0;
    for (int position = 0; position < 16 * rows; position++) begin
      logic [7:0] value = made_rows[position / 16][8 * (position % 16) +: 8];
      if (value == 8'd0) begin
        zeros++;
        continue;
      end
      while (zeros > 255) begin
        made_bytes[count++] = 8'd255;
        made_bytes[count++] = 8'd0;
        zeros -= 256;
      end
      made_bytes[count++] = 8'(zeros);
      made_bytes[count++] = value;
      zeros = 0;
    end
    while (zeros > 0) begin
      int run = (zeros > 256) ? 256 : zeros;
      made_bytes[count++] = 8'(run - 1);
      made_bytes[count++] = 8'd0;
      zeros -= run;
    end
    return count;
  endfunction

  // Appends a legal tile built from made_rows, with random padding after the last record.
  function automatic int append_tile(bit run_length, bit fp8, int rows, int first_address, logic [15:0] mask, logic [7:0] tag);
    int tile = tile_count;
    int count = run_length ? encode_run_length(rows) : encode_bitmap(rows);
    int beats = (count + 31) / 32;
    if (beats > 128 || tile >= TILE_CAPACITY || made_beat + beats > BEAT_CAPACITY || made_row + rows > ROW_CAPACITY) begin
      report_error($sformatf("a tile of the bench's own does not fit: %0d bytes, tile %0d", count, tile));
      return 0;
    end
    for (int beat = 0; beat < beats; beat++) begin
      for (int index = 0; index < 32; index++) begin
        case_beats[made_beat + beat][8*index +: 8] = (32 * beat + index < count) ? made_bytes[32 * beat + index] : 8'($urandom);
      end
    end
    case_desc[tile] = {11'd0, tag, mask, 10'(first_address), 8'(beats), 9'(rows), fp8, run_length};
    case_tile[tile] = {16'(made_beat), 16'(beats)};
    case_expect[tile] = {16'(made_row), 16'(rows)};
    case_error[tile] = 8'd0;
    for (int row = 0; row < rows; row++) begin
      case_rows[made_row + row] = {20'd0, fp8, row == rows - 1, 10'(first_address + row), made_rows[row]};
    end
    made_beat += beats;
    made_row += rows;
    tile_count++;
    return beats;
  endfunction

  function automatic void make_half_rows(int rows);
    for (int row = 0; row < rows; row++) begin
      int filled = 0;
      made_rows[row] = '0;
      while (filled < 8) begin
        int lane = $urandom_range(0, 15);
        if (made_rows[row][8*lane +: 8] == 8'd0) begin
          made_rows[row][8*lane +: 8] = 8'($urandom_range(1, 255));
          filled++;
        end
      end
    end
  endfunction

  // Tiles of the bench's own after the case's tiles. The errors run gets overruns on both
  // children of partition 0, made of dense run-length rows that take exactly one beat each, so
  // that parsing stops on the last byte of a beat. One extra beat is then the smallest overrun,
  // and after three the child must stop reading and release the rest of its segment unread.
  // The rle run gets half-density run-length tiles, four to a partition in turn as in the dense
  // case, for the row rate.
  function automatic void append_own_tiles();
    int count = 0;
    if (test_name == "errors") begin
      count = 4;
    end else if (test_name == "rle") begin
      count = 32;
    end
    for (int index = 0; index < count; index++) begin
      int tile = tile_count;
      int beats;
      int extra = 0;
      int rows = 64;
      logic [15:0] mask = 16'(3) << (2 * (index / 4));
      if (test_name == "errors") begin
        rows = 4;
        mask = 16'(1) << (index % 2);
        extra = (index < 2) ? 1 : 3;
        for (int row = 0; row < rows; row++) begin
          for (int lane = 0; lane < 16; lane++) begin
            made_rows[row][8*lane +: 8] = 8'($urandom_range(1, 255));
          end
        end
      end else begin
        make_half_rows(rows);
      end
      beats = append_tile(1'b1, 1'(index), rows, 32 * index, mask, 8'hA0 + 8'(index));
      if (extra > 0) begin
        for (int beat = 0; beat < extra; beat++) begin
          case_beats[made_beat + beat] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        end
        made_beat += extra;
        case_desc[tile][18:11] = 8'(beats + extra);
        case_tile[tile][15:0] = 16'(beats + extra);
        case_error[tile] = 8'd5;
      end
    end
  endfunction

  task automatic reset_cluster(input int core_reset_cycles);
    repeat (3) @(posedge ahb_hclk);
    ahb_cycle();
    ahb_hresetn = 1'b1;
    fabric_release_time = $realtime;
    fabric_release_cycle = core_cycle;
    while (core_cycle < core_reset_cycles) begin
      @(posedge core_clk);
    end
    release_core_reset();
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] id;
    bit stored;
    longint cycles;

    // preload one tile per child and keep every credit
    set_credit_mode(CREDIT_HOLD);
    open_streams(PRELOAD_TILES);
    reset_cluster(32);
    wait_cluster_ready(2000);
    ahb_read(wsb_pkg::REG_ID, id);

    // Each child spends its 8 credits once its tile is stored, so no credit left means stored.
    stored = 1'b0;
    while (!stored) begin
      @(posedge core_clk);
      stored = stream_done(PRELOAD_TILES);
      for (int child = 0; child < CHILDREN; child++) begin
        stored &= credit_held[child] == 0;
      end
      if (core_cycle - last_activity_cycle > PROGRESS_LIMIT) begin
        report_error("the preload tiles were never all stored");
        list_open_tiles();
        finish_run();
      end
    end

    // return credits while the small tiles stream
    @(posedge core_clk);
    credit_release_cycle = core_cycle;
    set_credit_mode(CREDIT_SHORT);
    open_streams(tile_count);

    while (window_end_cycle < 0) begin
      if (core_cycle - last_activity_cycle > PROGRESS_LIMIT) begin
        report_error("no preload tile completed after the credits were released");
        finish_run();
      end
      @(posedge core_clk);
    end
    if (window_end_cycle <= window_start_cycle) begin
      report_error("the full-load window is empty");
    end else begin
      $display("workload: credits released at cycle %0d, window from cycle %0d to %0d, %0d rows", credit_release_cycle,
               window_start_cycle, window_end_cycle, window_rows);
      $display("FIGURE lanes %0d", id[15:8]);
      $display("FIGURE child_rows_per_kcycle %0d", (window_rows * 1000) / (CHILDREN * (window_end_cycle - window_start_cycle)));
      $display("FIGURE window_start_ns %0d", longint'(window_start_time / 1ns));
      $display("FIGURE window_end_ns %0d", longint'(window_end_time / 1ns));
    end

    wait_rows_done(tile_count, 20000, 1'b1);
    cycles = core_cycle;
    for (int tile = 0; tile < PRELOAD_TILES; tile++) begin
      $display("workload: preload tile %0d on child %0d, rows from cycle %0d to %0d", tile, tile_child[tile], tile_first_row_cycle[tile],
               tile_last_row_cycle[tile]);
    end
    wait_idle("workload end");
    check_no_error("workload end");
    final_checks("workload end");
    $display("FIGURE cycles %0d", cycles);
  endtask

  task automatic run_idle();
    realtime start;
    reset_cluster(32);
    wait_cluster_ready(2000);
    wait_core_cycles(20);
    start = $realtime;
    expect_read(wsb_pkg::REG_STATUS, 32'h2, "idle");
    expect_read(wsb_pkg::REG_ID, ID_VALUE, "idle");
    while ($realtime < start + 2000ns) begin
      repeat (100) @(posedge ahb_hclk);
      random_read();
    end
    $display("FIGURE idle_start_ns %0d", longint'(start / 1ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
    check_no_error("idle end");
    check_counters("idle end");
  endtask

  // Partial-load window: the running children must keep at least this share (per mille) of
  // their lane rate, and every store must keep taking writes. The tiles and writes are the
  // workload's and a stalled sibling takes no store cycles, so a running child should stay near
  // its lane rate. Only a child held back by its stalled sibling or by a blocked dispatch falls
  // under 0.8.
  localparam int PARTIAL_MIN_RATE = 800;

  int partial_beats [CHILDREN / 2];

  function automatic int mask_partition(logic [15:0] mask);
    for (int partition = 0; partition < CHILDREN / 2; partition++) begin
      if ((mask & ~(16'h3 << (2 * partition))) == 16'h0) begin
        return partition;
      end
    end
    return -1;
  endfunction

  // Sampled between edges, where the handshake and the offered tile are settled.
  always @(negedge core_clk) begin
    if (partial_window_open && gbuf_tile_valid && gbuf_tile_ready && !beat_offer_injected) begin
      if (mask_partition(child_mask(beat_tile)) < 0) begin
        report_error($sformatf("partial: tile %0d may go to more than one partition", beat_tile));
      end else begin
        partial_beats[mask_partition(child_mask(beat_tile))]++;
      end
    end
  end

  task automatic wait_partial_resumed(input longint resume_cycle);
    bit resumed = 1'b0;
    while (!resumed) begin
      @(negedge core_clk);
      resumed = 1'b1;
      for (int child = 0; child < CHILDREN; child += 2) begin
        resumed &= child_last_row_cycle[child] > resume_cycle;
      end
      if (core_cycle - last_activity_cycle > PROGRESS_LIMIT) begin
        report_error("partial: the even children never resumed");
        finish_run();
      end
    end
    for (int partition = 0; partition < CHILDREN / 2; partition++) begin
      partial_beats[partition] = 0;
    end
  endtask

  task automatic wait_partial_preload_done();
    bit done = 1'b0;
    while (!done) begin
      @(negedge core_clk);
      for (int tile = 0; tile < PRELOAD_TILES; tile++) begin
        done |= tile_complete[tile] && tile_child[tile] % 2 == 0;
      end
      if (core_cycle - last_activity_cycle > PROGRESS_LIMIT) begin
        report_error("partial: no preload tile of a running child completed");
        finish_run();
      end
    end
  endtask

  task automatic check_partial_window(input longint start_cycle);
    longint cycles = core_cycle - start_cycle;
    longint rows = 0;
    for (int child = 0; child < CHILDREN; child += 2) begin
      longint rate = child_rows[child] * 1000 / cycles;
      rows += child_rows[child];
      $display("partial: child %0d at %0d rows per 1000 cycles", child, rate);
      if (rate * 16 < PARTIAL_MIN_RATE * wsb_pkg::LANES) begin
        report_error($sformatf("partial: running child %0d at %0d rows per 1000 cycles, under %0d per mille of its lane rate", child,
                               rate, PARTIAL_MIN_RATE));
      end
    end
    $display("partial: window of %0d cycles, running children at %0d rows per 1000 cycles on average", cycles,
             rows * 1000 / (cycles * (CHILDREN / 2)));
    for (int partition = 0; partition < CHILDREN / 2; partition++) begin
      $display("partial: store %0d took %0d writes, %0d per 1000 cycles", partition, partial_beats[partition],
               partial_beats[partition] * 1000 / cycles);
      if (partial_beats[partition] == 0) begin
        report_error($sformatf("partial: store %0d took no write in the window", partition));
      end
    end
  endtask

  task automatic run_partial();
    bit stalled;
    realtime start;
    longint start_cycle;
    longint resume_cycle;
    int stuck;
    int started_stuck;

    // The odd children never return a credit. The even ones keep theirs until every preload tile
    // is stored, as in the workload.
    for (int child = 0; child < CHILDREN; child++) begin
      credit_mode[child] = (child % 2 == 1) ? CREDIT_NEVER : CREDIT_HOLD;
    end
    open_streams(PRELOAD_TILES);
    reset_cluster(32);
    wait_cluster_ready(2000);

    // every child has spent its credits once its preload tile is stored
    stalled = 1'b0;
    while (!stalled) begin
      @(posedge core_clk);
      stalled = stream_done(PRELOAD_TILES);
      for (int child = 0; child < CHILDREN; child++) begin
        stalled &= credit_held[child] == 0;
      end
      if (core_cycle - last_activity_cycle > PROGRESS_LIMIT) begin
        report_error("the partial-load preload tiles were never all stored");
        finish_run();
      end
    end

    // the even children run again while the small tiles stream
    @(posedge core_clk);
    resume_cycle = core_cycle;
    for (int child = 0; child < CHILDREN; child += 2) begin
      credit_mode[child] = CREDIT_SHORT;
    end
    open_streams(tile_count);
    wait_partial_resumed(resume_cycle);
    start = $realtime;
    start_cycle = core_cycle;
    for (int child = 0; child < CHILDREN; child += 2) begin
      child_last_row_cycle[child] = core_cycle;
      child_max_gap[child] = 0;
      child_rows[child] = 0;
    end
    partial_window_open = 1'b1;

    // the window closes when the first preload tile of a running child completes
    wait_partial_preload_done();
    partial_window_open = 1'b0;
    $display("FIGURE partial_start_ns %0d", longint'(start / 1ns));
    $display("FIGURE partial_end_ns %0d", longint'($realtime / 1ns));
    check_partial_window(start_cycle);

    // every unstalled child keeps writing rows
    for (int child = 0; child < CHILDREN; child += 2) begin
      if (core_cycle - child_last_row_cycle[child] > child_max_gap[child]) begin
        child_max_gap[child] = core_cycle - child_last_row_cycle[child];
      end
      $display("partial: child %0d wrote %0d rows in %0d cycles, longest gap %0d", child, child_rows[child],
               core_cycle - start_cycle, child_max_gap[child]);
      if (child_rows[child] < 32 || child_max_gap[child] > (core_cycle - start_cycle) / 2) begin
        report_error($sformatf("partial: child %0d stopped writing rows (%0d rows, gap of %0d cycles)", child, child_rows[child],
                               child_max_gap[child]));
      end
    end

    while (!stream_done(tile_count)) begin
      if (core_cycle - last_activity_cycle > PROGRESS_LIMIT) begin
        report_error("the partial-load stream never finished");
        finish_run();
      end
      @(posedge core_clk);
    end

    // drain the unstalled children
    wait_core_cycles(600);
    stuck = 0;
    started_stuck = 0;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (!tile_accepted[tile]) begin
        report_error($sformatf("partial: tile %0d was never taken", tile));
      end else if (!tile_complete[tile]) begin
        stuck++;
        if (tile_started[tile]) begin
          started_stuck++;
          if (tile_child[tile] % 2 == 0) begin
            report_error($sformatf("partial: tile %0d stopped on unstalled child %0d", tile, tile_child[tile]));
          end
        end
      end
    end
    check_dispatch_order("partial end");
    $display("partial: %0d tiles held by the stalled children", stuck);
    if (stuck > 4 * (CHILDREN / 2) || started_stuck != CHILDREN / 2) begin
      report_error($sformatf("partial: %0d tiles open, %0d of them started; the stalled children hold at most 4 each and one started",
                             stuck, started_stuck));
    end
    check_counters("partial end");
    expect_read(wsb_pkg::REG_ERROR_INFO, 32'd0, "partial end");
  endtask

  task automatic run_stream(input int gap_percent, input bit random_credits, input int open_limit);
    desc_gap_percent = gap_percent;
    beat_gap_percent = gap_percent;
    open_streams(open_limit);
    reset_cluster(32);
    wait_cluster_ready(2000);
    // Hold every credit until the stream blocks, so that slots and granules run out, then
    // return credits at random.
    if (random_credits) begin
      set_credit_mode(CREDIT_HOLD);
      while (!stream_done(tile_count) && core_cycle - last_activity_cycle < 300) begin
        @(posedge core_clk);
      end
      $display("random: stream blocked at descriptor %0d with every credit held", desc_next);
      fork
        begin
          while (!stream_done(tile_count) || rows_outstanding()) begin
            wait_core_cycles(128);
            for (int child = 0; child < CHILDREN; child++) begin
              credit_mode[child] = ($urandom_range(0, 4) == 0) ? CREDIT_LONG : CREDIT_SHORT;
            end
            desc_gap_percent = $urandom_range(0, 60);
            beat_gap_percent = $urandom_range(0, 60);
          end
          set_credit_mode(CREDIT_SHORT);
        end
      join_none
    end
    wait_rows_done(tile_count, 30000, 1'b1);
    wait_idle($sformatf("%s end", test_name));
    check_no_error($sformatf("%s end", test_name));
    final_checks($sformatf("%s end", test_name));
  endtask

  // Rows per 1000 cycles over the complete tiles from first_tile on. Each tile counts from its
  // first row to its last, so that the rate leaves out the time a child waits for its next tile.
  function automatic longint tile_rate(int first_tile);
    longint rows = 0;
    longint cycles = 0;
    for (int tile = first_tile; tile < tile_count; tile++) begin
      if (tile_complete[tile]) begin
        rows += row_count(tile);
        cycles += tile_last_row_cycle[tile] - tile_first_row_cycle[tile] + 1;
      end
    end
    return (cycles == 0) ? -1 : (rows * 1000) / cycles;
  endfunction

  task automatic run_dense();
    longint rate;
    run_stream(0, 1'b0, tile_count);
    rate = tile_rate(0);
    if (rate < 0) begin
      report_error("dense: no rows");
    end else begin
      $display("FIGURE dense_rows_per_kcycle %0d", rate);
    end
  endtask

  // The rate tiles are held back until the case's tiles are done, so that only their own kind
  // is expanded while they are counted.
  task automatic run_rle();
    longint rate;
    fork
      begin
        while (!stream_done(case_tiles) || rows_outstanding()) begin
          @(posedge core_clk);
        end
        open_streams(tile_count);
      end
    join_none
    run_stream(0, 1'b0, case_tiles);
    rate = tile_rate(case_tiles);
    if (rate < 0) begin
      report_error("rle: no rows in the rate tiles");
    end else begin
      $display("FIGURE rle_rows_per_kcycle %0d", rate);
    end
  endtask

  task automatic wait_credits_back();
    longint start = core_cycle;
    bit back = 1'b0;
    while (!back) begin
      @(posedge core_clk);
      back = 1'b1;
      for (int child = 0; child < CHILDREN; child++) begin
        back &= credit_held[child] == 8;
      end
      if (core_cycle - start > 200) begin
        report_error("some PE credits never came back");
        finish_run();
      end
    end
  endtask

  // Run-length rows of random density that fill all 128 beats. Lane 15 of every row is nonzero,
  // so a row takes two bytes for each nonzero byte and at most 32 bytes.
  function automatic int fill_run_length_rows();
    int rows = 0;
    int count = 0;
    while (count <= 4064 && rows < 256) begin
      int nonzero = 1;
      int density = $urandom_range(4, 15);
      made_rows[rows] = '0;
      made_rows[rows][127:120] = 8'($urandom_range(1, 255));
      for (int lane = 0; lane < 15 && rows >= 8; lane++) begin
        if ($urandom_range(0, 14) < density) begin
          made_rows[rows][8*lane +: 8] = 8'($urandom_range(1, 255));
          nonzero++;
        end
      end
      count += 2 * nonzero;
      rows++;
    end
    return rows;
  endfunction

  // Every child takes a tile of 128 beats and keeps its credits, so that all 64 granules of
  // every partition are in use before anything drains. The first 8 rows hold one nonzero byte
  // at most, so the rows written on the credits in hand leave each first granule unreleased.
  task automatic fill_stores();
    bit stored;
    wait_credits_back();
    set_credit_mode(CREDIT_HOLD);
    for (int child = 0; child < CHILDREN; child++) begin
      int beats;
      if (child % 2 == 0) begin
        for (int row = 0; row < 233; row++) begin
          made_rows[row] = '0;
          for (int lane = 0; lane < 16 && row >= 8; lane++) begin
            made_rows[row][8*lane +: 8] = 8'($urandom_range(1, 255));
          end
        end
        beats = append_tile(1'b0, 1'b0, 233, 64 * child, 16'(1) << child, 8'hC0 + 8'(child));
      end else begin
        beats = append_tile(1'b1, 1'b1, fill_run_length_rows(), 64 * child, 16'(1) << child, 8'hC0 + 8'(child));
      end
      if (beats != 128) begin
        report_error($sformatf("the tile that fills child %0d has %0d beats, not 128", child, beats));
      end
    end
    open_streams(tile_count);

    stored = 1'b0;
    while (!stored) begin
      @(posedge core_clk);
      stored = stream_done(tile_count);
      for (int child = 0; child < CHILDREN; child++) begin
        stored &= credit_held[child] == 0;
      end
      if (core_cycle - last_activity_cycle > PROGRESS_LIMIT) begin
        report_error("the tiles that fill the stores were never all stored");
        list_open_tiles();
        finish_run();
      end
    end
    set_credit_mode(CREDIT_SHORT);
    wait_rows_done(tile_count, 20000, 1'b0);
  endtask

  task automatic run_credits();
    int half = tile_count / 2;

    // short returns
    open_streams(half);
    reset_cluster(32);
    wait_cluster_ready(2000);
    wait_rows_done(half, 20000, 1'b1);

    // One tile at a time with long returns, so that the last credits of each tile come back
    // while its partition is idle and its root clock gate is closed.
    wait_core_cycles(8);
    spurious_credits();
    set_credit_mode(CREDIT_LONG);
    for (int tile = half; tile < tile_count; tile++) begin
      open_streams(tile + 1);
      wait_rows_done(tile + 1, 20000, 1'b0);
      wait_core_cycles(60);
    end
    set_credit_mode(CREDIT_SHORT);

    // full stores
    fill_stores();
    wait_idle("credits end");
    check_no_error("credits end");
    final_checks("credits end");
  endtask

  task automatic run_errors();
    int seen;
    logic [31:0] record;

    reset_cluster(32);
    wait_cluster_ready(2000);

    // Four short tiles of the bench's own move the dispatcher's pointer, so that the case's
    // content errors also reach the last partition. The record must keep the first of them.
    for (int index = 0; index < 4; index++) begin
      inject_tile(8'hE0 + 8'(index), 16'hFFFF, 1'b1);
    end
    wait_idle("short tiles of the bench");
    expect_eventually(wsb_pkg::REG_ERROR_INFO, {1'b1, 15'd0, 8'hE0, 5'd0, 3'd2}, 8, "short tiles of the bench");
    expect_eventually(wsb_pkg::REG_ERROR_COUNT, 32'd4, 8, "short tiles of the bench");
    ahb_write(wsb_pkg::REG_ERROR_INFO, 32'h8000_0000);
    expect_read(wsb_pkg::REG_ERROR_INFO, 32'd0, "ERROR_INFO after the clear");
    seen = 0;

    for (int tile = 0; tile < tile_count; tile++) begin
      open_streams(tile + 1);
      wait_rows_done(tile + 1, 20000, 1'b0);
      wait_idle($sformatf("errors tile %0d", tile));
      if (error_kind(tile) == 0) begin
        expect_eventually(wsb_pkg::REG_TILES_DONE, model_done, 8, $sformatf("errors tile %0d", tile));
        continue;
      end

      // each error is recorded after the clear of the one before
      seen++;
      $display("errors: tile %0d, kind %0d, tag %h", tile, error_kind(tile), tile_tag(tile));
      record = {1'b1, 15'd0, tile_tag(tile), 5'd0, 3'(error_kind(tile))};
      expect_eventually(wsb_pkg::REG_ERROR_INFO, record, 8, $sformatf("errors tile %0d kind %0d", tile, error_kind(tile)));
      expect_eventually(wsb_pkg::REG_ERROR_COUNT, model_errors, 8, $sformatf("errors tile %0d", tile));
      expect_read(wsb_pkg::REG_STATUS, 32'h6, $sformatf("errors tile %0d", tile));

      // interrupt follows IRQ_EN
      repeat (3) @(posedge ahb_hclk);
      if (ahb_irq != ctrl_model[1]) begin
        report_error($sformatf("errors tile %0d: ahb_irq is %b with IRQ_EN %b and an error recorded", tile, ahb_irq, ctrl_model[1]));
      end
      if (seen == 1) begin
        ahb_write(wsb_pkg::REG_CTRL, 32'h3);
        repeat (3) @(posedge ahb_hclk);
        if (!ahb_irq) begin
          report_error("errors: ahb_irq stays low after IRQ_EN was set with an error recorded");
        end
      end

      // clear, with a write without bit 31 first
      ahb_write(wsb_pkg::REG_ERROR_INFO, 32'h7FFF_FFFF);
      expect_read(wsb_pkg::REG_ERROR_INFO, record, "ERROR_INFO after a write without bit 31");
      ahb_write(wsb_pkg::REG_ERROR_INFO, 32'h8000_0000);
      expect_read(wsb_pkg::REG_ERROR_INFO, 32'd0, "ERROR_INFO after the clear");
      expect_read(wsb_pkg::REG_STATUS, 32'h2, "STATUS after the clear");
      expect_read(wsb_pkg::REG_ERROR_COUNT, model_errors, "ERROR_COUNT after the clear");
      repeat (3) @(posedge ahb_hclk);
      if (ahb_irq) begin
        report_error("errors: ahb_irq still high after the record was cleared");
      end
    end
    if (seen < 2) begin
      report_error("errors: the case holds fewer than two error tiles");
    end
    final_checks("errors end");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;

    open_streams(tile_count);
    reset_cluster(32);
    wait_cluster_ready(2000);

    // A long reset in mid-traffic, with the fabric reading STATUS all through it
    wait_mid_traffic(12);
    assert_core_reset();
    check_during_core_reset("first core reset");
    spurious_credits();
    while (core_cycle < reset_edge_cycle + 850) begin
      repeat (40) @(posedge ahb_hclk);
      expect_read(wsb_pkg::REG_STATUS, 32'h1, "during a long core reset");
    end
    release_core_reset();
    wait_cluster_ready(2000);
    check_restart_taken("first core reset");
    wait_core_reset_clear("after the first core reset");

    // ENABLE = 0 survives a core reset
    wait_mid_traffic(restart_tile + 15);
    ahb_write(wsb_pkg::REG_CTRL, 32'h0);
    wait_core_cycles(ENABLE_LAG);
    assert_core_reset();
    wait_core_cycles(40);
    release_core_reset();
    wait_core_cycles(300);
    if (reset_phase == 0) begin
      report_error("the readies rose after a core reset while CTRL.ENABLE was 0");
    end
    ahb_read(wsb_pkg::REG_STATUS, data);
    if (data[0]) begin
      report_error($sformatf("STATUS reads %h 300 cycles after the core reset was released", data));
    end
    ahb_write(wsb_pkg::REG_CTRL, 32'h1);
    wait_cluster_ready(2000);
    check_restart_taken("core reset with ENABLE = 0");

    wait_rows_done(tile_count, 30000, 1'b1);
    wait_idle("core_reset end");
    check_no_error("core_reset end");
    final_checks("core_reset end");
  endtask

  // Fabric reset in mid-traffic, through which the core must keep expanding
  task automatic fabric_reset(input int min_tiles, output int rows_during);
    longint rows_before;
    wait_mid_traffic(min_tiles);
    @(posedge ahb_hclk);
    #(1ns);
    rows_before = 0;
    for (int child = 0; child < CHILDREN; child++) begin
      rows_before += child_rows[child];
    end
    ahb_hresetn = 1'b0;
    ctrl_model = 2'b01;
    ctrl_change_cycle = core_cycle;
    for (int index = 0; index < 3; index++) begin
      last_counter_read[index] = '0;
    end
    repeat (6) @(posedge ahb_hclk);
    rows_during = 0;
    for (int child = 0; child < CHILDREN; child++) begin
      rows_during += int'(child_rows[child] - rows_before);
    end
    ahb_cycle();
    ahb_hresetn = 1'b1;
    fabric_release_time = $realtime;
    fabric_release_cycle = core_cycle;
  endtask

  // The core clears its counters with the synchronized fabric reset, so events close to its
  // release may or may not be counted.
  task automatic check_counters_after_fabric_reset(input string what);
    localparam int ACCEPT_MARGIN = 12;
    localparam int DONE_MARGIN = 24;
    logic [31:0] data;
    int accepted_low = 0;
    int accepted_high = 0;
    int done_low = 0;
    int done_high = 0;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tile_accepted[tile] && desc_accept_cycle[tile] > fabric_release_cycle + ACCEPT_MARGIN) begin
        accepted_low++;
      end
      if (tile_accepted[tile] && desc_accept_cycle[tile] >= fabric_release_cycle - ACCEPT_MARGIN) begin
        accepted_high++;
      end
      if (tile_complete[tile] && error_kind(tile) == 0 && tile_last_row_cycle[tile] > fabric_release_cycle + DONE_MARGIN) begin
        done_low++;
      end
      if (tile_complete[tile] && error_kind(tile) == 0 && tile_last_row_cycle[tile] >= fabric_release_cycle - DONE_MARGIN) begin
        done_high++;
      end
    end
    ahb_read(wsb_pkg::REG_TILES_ACCEPTED, data);
    if (int'(data) < accepted_low || int'(data) > accepted_high) begin
      report_error($sformatf("%s: TILES_ACCEPTED reads %0d, expected %0d to %0d", what, data, accepted_low, accepted_high));
    end
    ahb_read(wsb_pkg::REG_TILES_DONE, data);
    if (int'(data) < done_low || int'(data) > done_high) begin
      report_error($sformatf("%s: TILES_DONE reads %0d, expected %0d to %0d", what, data, done_low, done_high));
    end
    expect_read(wsb_pkg::REG_ERROR_COUNT, 32'd0, what);
  endtask

  task automatic run_fabric_reset();
    int rows_during;

    open_streams(tile_count);
    reset_cluster(32);
    wait_cluster_ready(2000);
    ahb_write(wsb_pkg::REG_CTRL, 32'h3);
    expect_read(wsb_pkg::REG_CTRL, 32'h3, "CTRL before the fabric reset");

    // a write and a read in the first two cycles after the release
    fabric_reset(10, rows_during);
    set_transfer(0, 1'b1, wsb_pkg::REG_CTRL, 32'h3, 3'd2, TRANS_NONSEQ);
    set_transfer(1, 1'b0, wsb_pkg::REG_CTRL, 32'd0, 3'd2, TRANS_NONSEQ);
    ahb_issue(2);
    if (xfer_rdata[1] != 32'h3) begin
      report_error($sformatf("CTRL written in the first cycle after the fabric reset reads %h", xfer_rdata[1]));
    end
    if (rows_during == 0) begin
      report_error("no row was written while the fabric was in reset");
    end

    // reset values in the first two cycles after the release
    fabric_reset(30, rows_during);
    set_transfer(0, 1'b0, wsb_pkg::REG_CTRL, 32'd0, 3'd2, TRANS_NONSEQ);
    set_transfer(1, 1'b0, wsb_pkg::REG_ID, 32'd0, 3'd2, TRANS_NONSEQ);
    ahb_issue(2);
    if (xfer_rdata[0] != 32'h1) begin
      report_error($sformatf("CTRL reads %h in the first cycle after the fabric reset", xfer_rdata[0]));
    end
    if (rows_during == 0) begin
      report_error("no row was written while the fabric was in reset");
    end
    repeat (6) @(posedge ahb_hclk);
    expect_read(wsb_pkg::REG_ERROR_INFO, 32'd0, "after the fabric reset");
    wait_core_reset_clear("after the fabric reset");

    wait_rows_done(tile_count, 30000, 1'b1);
    wait_idle("fabric_reset end");
    check_no_error("fabric_reset end");
    if (!all_tiles_done()) begin
      report_error("fabric_reset end: some tiles never completed");
      list_open_tiles();
    end
    check_dispatch_order("fabric_reset end");
    check_counters_after_fabric_reset("fabric_reset end");
  endtask

  task automatic run_ahb();
    // register access while the core is held in reset
    open_streams(0);
    fork
      reset_cluster(200);
    join_none
    @(posedge ahb_hclk);
    while (!ahb_hresetn) begin
      @(posedge ahb_hclk);
    end
    repeat (8) @(posedge ahb_hclk);
    expect_read(wsb_pkg::REG_STATUS, 32'h1, "reset value");
    expect_read(wsb_pkg::REG_CTRL, 32'h1, "reset value");
    expect_read(wsb_pkg::REG_ERROR_INFO, 32'd0, "reset value");
    expect_read(wsb_pkg::REG_TILES_ACCEPTED, 32'd0, "reset value");
    expect_read(wsb_pkg::REG_TILES_DONE, 32'd0, "reset value");
    expect_read(wsb_pkg::REG_ERROR_COUNT, 32'd0, "reset value");
    expect_read(wsb_pkg::REG_ID, ID_VALUE, "reset value");
    ahb_write(wsb_pkg::REG_CTRL, 32'h3);
    expect_read(wsb_pkg::REG_CTRL, 32'h3, "CTRL written during the core reset");
    if (core_rst_n) begin
      report_error("ahb: the core left reset before the register checks ended");
    end
    wait_cluster_ready(2000);
    expect_eventually(wsb_pkg::REG_STATUS, 32'h2, 8, "after the core reset");

    // W1C on an error of the bench's own: a descriptor with no child allowed
    inject_tile(8'h5A, 16'h0000, 1'b0);
    wait_idle("injected descriptor");
    expect_eventually(wsb_pkg::REG_ERROR_INFO, {1'b1, 15'd0, inject_tag, 5'd0, 3'd1}, 8, "injected descriptor");
    repeat (3) @(posedge ahb_hclk);
    if (!ahb_irq) begin
      report_error("ahb: ahb_irq low with IRQ_EN set and an error recorded");
    end
    ahb_write(wsb_pkg::REG_ERROR_INFO, 32'h7FFF_FFFF);
    expect_read(wsb_pkg::REG_ERROR_INFO, {1'b1, 15'd0, inject_tag, 5'd0, 3'd1}, "ERROR_INFO after a write without bit 31");
    ahb_write(wsb_pkg::REG_ERROR_INFO, 32'hFFFF_FFFF);
    expect_read(wsb_pkg::REG_ERROR_INFO, 32'd0, "ERROR_INFO after the clear");
    repeat (3) @(posedge ahb_hclk);
    if (ahb_irq) begin
      report_error("ahb: ahb_irq high after the record was cleared");
    end
    expect_read(wsb_pkg::REG_ERROR_COUNT, 32'd1, "ERROR_COUNT after the clear");
    expect_eventually(wsb_pkg::REG_TILES_ACCEPTED, model_accepted, 8, "TILES_ACCEPTED with the injected descriptor");

    // read-only registers ignore writes
    ahb_write(wsb_pkg::REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(wsb_pkg::REG_TILES_ACCEPTED, 32'h0);
    ahb_write(wsb_pkg::REG_TILES_DONE, 32'h1234_5678);
    ahb_write(wsb_pkg::REG_ERROR_COUNT, 32'h0);
    ahb_write(wsb_pkg::REG_ID, 32'h0);
    expect_read(wsb_pkg::REG_STATUS, 32'h2, "STATUS after a write");
    expect_read(wsb_pkg::REG_TILES_ACCEPTED, model_accepted, "TILES_ACCEPTED after a write");
    expect_read(wsb_pkg::REG_TILES_DONE, 32'd0, "TILES_DONE after a write");
    expect_read(wsb_pkg::REG_ERROR_COUNT, 32'd1, "ERROR_COUNT after a write");
    expect_read(wsb_pkg::REG_ID, ID_VALUE, "ID after a write");

    // unmapped addresses
    ahb_write(12'h01C, 32'hFFFF_FFFF);
    ahb_write(12'h800, 32'hFFFF_FFFF);
    expect_read(12'h01C, 32'd0, "unmapped");
    expect_read(12'h020, 32'd0, "unmapped");
    expect_read(12'h800, 32'd0, "unmapped");
    expect_read(12'hFFC, 32'd0, "unmapped");
    expect_read(wsb_pkg::REG_CTRL, 32'h3, "CTRL after unmapped writes");

    // CTRL keeps its two fields
    ahb_write(wsb_pkg::REG_CTRL, 32'hFFFF_FFFF);
    expect_read(wsb_pkg::REG_CTRL, 32'h3, "CTRL");
    ahb_write(wsb_pkg::REG_CTRL, 32'hFFFF_FFFD);
    expect_read(wsb_pkg::REG_CTRL, 32'h1, "CTRL");

    // only word accesses, no effect from idle or busy transfers
    ahb_cycle();
    set_transfer(0, 1'b1, wsb_pkg::REG_CTRL, 32'h0, 3'd0, TRANS_NONSEQ);
    set_transfer(1, 1'b0, wsb_pkg::REG_CTRL, 32'h0, 3'd1, TRANS_NONSEQ);
    set_transfer(2, 1'b1, wsb_pkg::REG_CTRL, 32'h2, 3'd1, TRANS_NONSEQ);
    set_transfer(3, 1'b1, wsb_pkg::REG_CTRL, 32'h0, 3'd3, TRANS_NONSEQ);
    set_transfer(4, 1'b1, wsb_pkg::REG_CTRL, 32'h0, 3'd2, TRANS_IDLE);
    set_transfer(5, 1'b1, wsb_pkg::REG_CTRL, 32'h0, 3'd2, TRANS_BUSY);
    set_transfer(6, 1'b1, wsb_pkg::REG_CTRL, 32'h0, 3'd2, TRANS_NONSEQ);
    xfer_select[6] = 1'b0;
    set_transfer(7, 1'b0, wsb_pkg::REG_CTRL, 32'h0, 3'd2, TRANS_NONSEQ);
    ahb_issue(8);
    if (xfer_rdata[7] != 32'h1) begin
      report_error($sformatf("CTRL reads %h after byte, halfword, doubleword, idle, busy and unselected writes", xfer_rdata[7]));
    end

    // a transfer started while another slave holds hready low is not taken
    ahb_cycle();
    other_slave_wait = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr = wsb_pkg::REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_cycle();
    other_slave_wait = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwdata = 32'h0;
    ahb_cycle();
    ahb_hwdata = 32'h0;
    expect_read(wsb_pkg::REG_CTRL, 32'h1, "CTRL after a transfer with hready low");

    // the two low address bits are ignored
    expect_read(wsb_pkg::REG_ID | 12'h3, ID_VALUE, "ID at offset 0x01B");

    // back-to-back transfers
    ahb_cycle();
    set_transfer(0, 1'b1, wsb_pkg::REG_CTRL, 32'h3, 3'd2, TRANS_NONSEQ);
    set_transfer(1, 1'b0, wsb_pkg::REG_CTRL, 32'h0, 3'd2, TRANS_NONSEQ);
    set_transfer(2, 1'b1, wsb_pkg::REG_CTRL, 32'h1, 3'd2, TRANS_NONSEQ);
    set_transfer(3, 1'b0, wsb_pkg::REG_ID, 32'h0, 3'd2, TRANS_SEQ);
    set_transfer(4, 1'b0, wsb_pkg::REG_CTRL, 32'h0, 3'd2, TRANS_SEQ);
    ahb_issue(5);
    if (xfer_rdata[1] != 32'h3 || xfer_rdata[4] != 32'h1) begin
      report_error($sformatf("back-to-back CTRL reads %h and %h, expected 3 and 1", xfer_rdata[1], xfer_rdata[4]));
    end

    // ENABLE = 0 holds the streams
    ahb_write(wsb_pkg::REG_CTRL, 32'h0);
    wait_core_cycles(ENABLE_LAG);
    open_streams(tile_count);
    wait_core_cycles(300);
    if (desc_next != 0 || beat_tile != 0 || beat_pos != 0) begin
      report_error("ahb: transfers were taken with CTRL.ENABLE = 0");
    end
    ahb_write(wsb_pkg::REG_CTRL, 32'h1);

    // accesses during a core reset in mid-traffic, traffic right after it
    wait_mid_traffic(10);
    assert_core_reset();
    check_during_core_reset("ahb core reset");
    ahb_write(wsb_pkg::REG_CTRL, 32'h3);
    expect_read(wsb_pkg::REG_CTRL, 32'h3, "CTRL written during the core reset");
    release_core_reset();
    wait_cluster_ready(2000);
    check_restart_taken("ahb core reset");
    wait_core_reset_clear("after the core reset");

    wait_rows_done(tile_count, 30000, 1'b1);
    wait_idle("ahb end");
    check_no_error("ahb end");
    final_checks("ahb end");
  endtask

  // Main

  initial begin
    wait_core_cycles(1);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_case();
    make_start();
    case_tiles = tile_count;
    append_own_tiles();

    case (test_name)
      "workload": begin
        watchdog_cycles = 20000;
        run_workload();
      end
      "idle": begin
        watchdog_cycles = 4000;
        run_idle();
      end
      "partial": begin
        watchdog_cycles = 30000;
        run_partial();
      end
      "rle", "dense": begin
        watchdog_cycles = 30000;
        if (test_name == "rle") begin
          run_rle();
        end else begin
          run_dense();
        end
      end
      "errors": begin
        watchdog_cycles = 30000;
        run_errors();
      end
      "core_reset": begin
        watchdog_cycles = 30000;
        run_core_reset();
      end
      "fabric_reset": begin
        watchdog_cycles = 30000;
        run_fabric_reset();
      end
      "ahb": begin
        watchdog_cycles = 30000;
        run_ahb();
      end
      "credits": begin
        watchdog_cycles = 40000;
        run_credits();
      end
      "random": begin
        watchdog_cycles = 40000;
        run_stream(20, 1'b1, tile_count);
      end
      default: begin
        report_error($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
