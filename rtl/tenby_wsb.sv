// Compressed-weight staging cluster
module tenby_wsb
  import wsb_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          ahb_hclk,
  input  logic          ahb_hresetn,

  input  logic          gbuf_tile_valid,
  input  logic [255:0]  gbuf_tile_data,
  input  logic          gbuf_tile_last,
  output logic          gbuf_tile_ready,
  input  logic          gbuf_desc_valid,
  input  logic [63:0]   gbuf_desc_data,
  output logic          gbuf_desc_ready,

  output logic [15:0]   pe_row_valid,
  output logic [15:0]   pe_row_last,
  output logic [15:0]   pe_row_fp8,
  output logic [159:0]  pe_row_addr,
  output logic [2047:0] pe_row_data,
  input  logic [15:0]   pe_row_credit,

  input  logic          ahb_hsel,
  input  logic          ahb_hwrite,
  input  logic          ahb_hready,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          ahb_irq,
  output logic [31:0]   ahb_hrdata,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [18:0]   scan_in,
  output logic [18:0]   scan_out
);

  // resets
  logic spine_rst_n;
  logic logic_rst_n;
  logic core_running;
  logic fabric_rst_n;

  wsb_reset u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ahb_hresetn(ahb_hresetn),
    .test_mode(test_mode),
    .spine_rst_n(spine_rst_n),
    .logic_rst_n(logic_rst_n),
    .core_running(core_running),
    .fabric_rst_n(fabric_rst_n)
  );

  // ingress and queue
  logic         core_enable;
  logic         core_loaded;
  logic         tile_valid;
  logic [255:0] tile_data;
  logic         tile_last;
  logic         tile_ready;
  logic         desc_valid;
  logic [63:0]  desc_data;
  logic         desc_ready;
  logic         desc_accepted;
  logic         ingress_empty;

  wsb_ingress u_ingress (
    .clk(core_clk),
    .rst_n(logic_rst_n),
    .allow(core_enable & core_loaded),
    .gbuf_tile_valid(gbuf_tile_valid),
    .gbuf_tile_data(gbuf_tile_data),
    .gbuf_tile_last(gbuf_tile_last),
    .gbuf_tile_ready(gbuf_tile_ready),
    .gbuf_desc_valid(gbuf_desc_valid),
    .gbuf_desc_data(gbuf_desc_data),
    .gbuf_desc_ready(gbuf_desc_ready),
    .tile_valid(tile_valid),
    .tile_data(tile_data),
    .tile_last(tile_last),
    .tile_ready(tile_ready),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .desc_accepted(desc_accepted),
    .empty(ingress_empty)
  );

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_legal;
  logic [5:0]  head_granules;
  logic        head_pop;
  logic        queue_empty;

  wsb_desc_queue u_desc_queue (
    .clk(core_clk),
    .rst_n(logic_rst_n),
    .push_valid(desc_valid),
    .push_data(desc_data),
    .push_ready(desc_ready),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_legal(head_legal),
    .head_granules(head_granules),
    .pop(head_pop),
    .empty(queue_empty)
  );

  // dispatch
  logic [PARTITIONS-1:0] send_valid;
  logic                  send_hdr;
  logic                  send_last;
  logic                  send_abort;
  logic [255:0]          send_data;
  logic [CHILDREN-1:0]   ret_gran;
  logic [CHILDREN-1:0]   ret_slot;
  logic [CHILDREN-1:0]   ret_done;
  logic [CHILDREN-1:0]   ret_err;
  logic [CHILDREN-1:0]   ret_err_over;
  logic [8*CHILDREN-1:0] ret_err_tag;
  logic                  dispatch_error;
  logic [2:0]            dispatch_error_kind;
  logic [7:0]            dispatch_error_tag;
  logic                  dispatch_idle;

  wsb_dispatch u_dispatch (
    .clk(core_clk),
    .rst_n(logic_rst_n),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_legal(head_legal),
    .head_granules(head_granules),
    .pop(head_pop),
    .tile_valid(tile_valid),
    .tile_data(tile_data),
    .tile_last(tile_last),
    .tile_ready(tile_ready),
    .spine_valid(send_valid),
    .spine_hdr(send_hdr),
    .spine_last(send_last),
    .spine_abort(send_abort),
    .spine_data(send_data),
    .ret_gran(ret_gran),
    .ret_slot(ret_slot),
    .error_valid(dispatch_error),
    .error_kind(dispatch_error_kind),
    .error_tag(dispatch_error_tag),
    .idle(dispatch_idle)
  );

  // spine
  logic [PARTITIONS-1:0] part_rst_n;
  logic [PARTITIONS-1:0] part_wake;
  logic [PARTITIONS-1:0] part_valid;
  logic [COLUMNS-1:0]    column_hdr;
  logic [COLUMNS-1:0]    column_last;
  logic [COLUMNS-1:0]    column_abort;
  logic [255:0]          column_data [COLUMNS];
  logic [CHILDREN-1:0]   part_ret_gran;
  logic [CHILDREN-1:0]   part_ret_slot;
  logic [CHILDREN-1:0]   part_ret_done;
  logic [CHILDREN-1:0]   part_ret_err;
  logic [CHILDREN-1:0]   part_ret_err_over;
  logic [8*CHILDREN-1:0] part_ret_err_tag;

  wsb_spine u_spine (
    .clk(core_clk),
    .rst_n(spine_rst_n),
    .in_valid(send_valid),
    .in_hdr(send_hdr),
    .in_last(send_last),
    .in_abort(send_abort),
    .in_data(send_data),
    .part_rst_n(part_rst_n),
    .part_wake(part_wake),
    .part_valid(part_valid),
    .column_hdr(column_hdr),
    .column_last(column_last),
    .column_abort(column_abort),
    .column_data(column_data),
    .part_ret_gran(part_ret_gran),
    .part_ret_slot(part_ret_slot),
    .part_ret_done(part_ret_done),
    .part_ret_err(part_ret_err),
    .part_ret_err_over(part_ret_err_over),
    .part_ret_err_tag(part_ret_err_tag),
    .ret_gran(ret_gran),
    .ret_slot(ret_slot),
    .ret_done(ret_done),
    .ret_err(ret_err),
    .ret_err_over(ret_err_over),
    .ret_err_tag(ret_err_tag)
  );

  // partitions: p sits in column p % 4 and serves children 2p and 2p+1
  wsb_bank u_bank0 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[0]),
    .spine_wake(part_wake[0]),
    .spine_valid(part_valid[0]),
    .spine_hdr(column_hdr[0]),
    .spine_last(column_last[0]),
    .spine_abort(column_abort[0]),
    .spine_data(column_data[0]),
    .ret_gran(part_ret_gran[1:0]),
    .ret_slot(part_ret_slot[1:0]),
    .ret_done(part_ret_done[1:0]),
    .ret_err(part_ret_err[1:0]),
    .ret_err_over(part_ret_err_over[1:0]),
    .ret_err_tag(part_ret_err_tag[15:0]),
    .pe_row_valid(pe_row_valid[1:0]),
    .pe_row_last(pe_row_last[1:0]),
    .pe_row_fp8(pe_row_fp8[1:0]),
    .pe_row_addr(pe_row_addr[19:0]),
    .pe_row_data(pe_row_data[255:0]),
    .pe_row_credit(pe_row_credit[1:0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  wsb_bank u_bank1 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[1]),
    .spine_wake(part_wake[1]),
    .spine_valid(part_valid[1]),
    .spine_hdr(column_hdr[1]),
    .spine_last(column_last[1]),
    .spine_abort(column_abort[1]),
    .spine_data(column_data[1]),
    .ret_gran(part_ret_gran[3:2]),
    .ret_slot(part_ret_slot[3:2]),
    .ret_done(part_ret_done[3:2]),
    .ret_err(part_ret_err[3:2]),
    .ret_err_over(part_ret_err_over[3:2]),
    .ret_err_tag(part_ret_err_tag[31:16]),
    .pe_row_valid(pe_row_valid[3:2]),
    .pe_row_last(pe_row_last[3:2]),
    .pe_row_fp8(pe_row_fp8[3:2]),
    .pe_row_addr(pe_row_addr[39:20]),
    .pe_row_data(pe_row_data[511:256]),
    .pe_row_credit(pe_row_credit[3:2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  wsb_bank u_bank2 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[2]),
    .spine_wake(part_wake[2]),
    .spine_valid(part_valid[2]),
    .spine_hdr(column_hdr[2]),
    .spine_last(column_last[2]),
    .spine_abort(column_abort[2]),
    .spine_data(column_data[2]),
    .ret_gran(part_ret_gran[5:4]),
    .ret_slot(part_ret_slot[5:4]),
    .ret_done(part_ret_done[5:4]),
    .ret_err(part_ret_err[5:4]),
    .ret_err_over(part_ret_err_over[5:4]),
    .ret_err_tag(part_ret_err_tag[47:32]),
    .pe_row_valid(pe_row_valid[5:4]),
    .pe_row_last(pe_row_last[5:4]),
    .pe_row_fp8(pe_row_fp8[5:4]),
    .pe_row_addr(pe_row_addr[59:40]),
    .pe_row_data(pe_row_data[767:512]),
    .pe_row_credit(pe_row_credit[5:4]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  wsb_bank u_bank3 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[3]),
    .spine_wake(part_wake[3]),
    .spine_valid(part_valid[3]),
    .spine_hdr(column_hdr[3]),
    .spine_last(column_last[3]),
    .spine_abort(column_abort[3]),
    .spine_data(column_data[3]),
    .ret_gran(part_ret_gran[7:6]),
    .ret_slot(part_ret_slot[7:6]),
    .ret_done(part_ret_done[7:6]),
    .ret_err(part_ret_err[7:6]),
    .ret_err_over(part_ret_err_over[7:6]),
    .ret_err_tag(part_ret_err_tag[63:48]),
    .pe_row_valid(pe_row_valid[7:6]),
    .pe_row_last(pe_row_last[7:6]),
    .pe_row_fp8(pe_row_fp8[7:6]),
    .pe_row_addr(pe_row_addr[79:60]),
    .pe_row_data(pe_row_data[1023:768]),
    .pe_row_credit(pe_row_credit[7:6]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  wsb_bank u_bank4 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[4]),
    .spine_wake(part_wake[4]),
    .spine_valid(part_valid[4]),
    .spine_hdr(column_hdr[0]),
    .spine_last(column_last[0]),
    .spine_abort(column_abort[0]),
    .spine_data(column_data[0]),
    .ret_gran(part_ret_gran[9:8]),
    .ret_slot(part_ret_slot[9:8]),
    .ret_done(part_ret_done[9:8]),
    .ret_err(part_ret_err[9:8]),
    .ret_err_over(part_ret_err_over[9:8]),
    .ret_err_tag(part_ret_err_tag[79:64]),
    .pe_row_valid(pe_row_valid[9:8]),
    .pe_row_last(pe_row_last[9:8]),
    .pe_row_fp8(pe_row_fp8[9:8]),
    .pe_row_addr(pe_row_addr[99:80]),
    .pe_row_data(pe_row_data[1279:1024]),
    .pe_row_credit(pe_row_credit[9:8]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  wsb_bank u_bank5 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[5]),
    .spine_wake(part_wake[5]),
    .spine_valid(part_valid[5]),
    .spine_hdr(column_hdr[1]),
    .spine_last(column_last[1]),
    .spine_abort(column_abort[1]),
    .spine_data(column_data[1]),
    .ret_gran(part_ret_gran[11:10]),
    .ret_slot(part_ret_slot[11:10]),
    .ret_done(part_ret_done[11:10]),
    .ret_err(part_ret_err[11:10]),
    .ret_err_over(part_ret_err_over[11:10]),
    .ret_err_tag(part_ret_err_tag[95:80]),
    .pe_row_valid(pe_row_valid[11:10]),
    .pe_row_last(pe_row_last[11:10]),
    .pe_row_fp8(pe_row_fp8[11:10]),
    .pe_row_addr(pe_row_addr[119:100]),
    .pe_row_data(pe_row_data[1535:1280]),
    .pe_row_credit(pe_row_credit[11:10]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  wsb_bank u_bank6 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[6]),
    .spine_wake(part_wake[6]),
    .spine_valid(part_valid[6]),
    .spine_hdr(column_hdr[2]),
    .spine_last(column_last[2]),
    .spine_abort(column_abort[2]),
    .spine_data(column_data[2]),
    .ret_gran(part_ret_gran[13:12]),
    .ret_slot(part_ret_slot[13:12]),
    .ret_done(part_ret_done[13:12]),
    .ret_err(part_ret_err[13:12]),
    .ret_err_over(part_ret_err_over[13:12]),
    .ret_err_tag(part_ret_err_tag[111:96]),
    .pe_row_valid(pe_row_valid[13:12]),
    .pe_row_last(pe_row_last[13:12]),
    .pe_row_fp8(pe_row_fp8[13:12]),
    .pe_row_addr(pe_row_addr[139:120]),
    .pe_row_data(pe_row_data[1791:1536]),
    .pe_row_credit(pe_row_credit[13:12]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  wsb_bank u_bank7 (
    .core_clk(core_clk),
    .core_rst_n(part_rst_n[7]),
    .spine_wake(part_wake[7]),
    .spine_valid(part_valid[7]),
    .spine_hdr(column_hdr[3]),
    .spine_last(column_last[3]),
    .spine_abort(column_abort[3]),
    .spine_data(column_data[3]),
    .ret_gran(part_ret_gran[15:14]),
    .ret_slot(part_ret_slot[15:14]),
    .ret_done(part_ret_done[15:14]),
    .ret_err(part_ret_err[15:14]),
    .ret_err_over(part_ret_err_over[15:14]),
    .ret_err_tag(part_ret_err_tag[127:112]),
    .pe_row_valid(pe_row_valid[15:14]),
    .pe_row_last(pe_row_last[15:14]),
    .pe_row_fp8(pe_row_fp8[15:14]),
    .pe_row_addr(pe_row_addr[159:140]),
    .pe_row_data(pe_row_data[2047:1792]),
    .pe_row_credit(pe_row_credit[15:14]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );

  // top chains are stitched by the flow
  assign scan_out[18:16] = 3'b000;

  // status and registers
  logic        quiet;
  logic        idle;
  logic        record_valid;
  logic [2:0]  record_kind;
  logic [7:0]  record_tag;
  logic        clear_sequence;
  logic        clear_done;
  logic [31:0] tiles_accepted;
  logic [31:0] tiles_done;
  logic [31:0] error_count;

  assign quiet = dispatch_idle & queue_empty & ingress_empty;

  wsb_status u_status (
    .clk(core_clk),
    .rst_n(logic_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .desc_accepted(desc_accepted),
    .dispatch_error(dispatch_error),
    .dispatch_error_kind(dispatch_error_kind),
    .dispatch_error_tag(dispatch_error_tag),
    .ret_done(ret_done),
    .ret_err(ret_err),
    .ret_err_over(ret_err_over),
    .ret_err_tag(ret_err_tag),
    .quiet(quiet),
    .clear_sequence(clear_sequence),
    .idle(idle),
    .record_valid(record_valid),
    .record_kind(record_kind),
    .record_tag(record_tag),
    .clear_done(clear_done),
    .tiles_accepted(tiles_accepted),
    .tiles_done(tiles_done),
    .error_count(error_count)
  );

  wsb_regs u_regs (
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hready(ahb_hready),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .core_clk(core_clk),
    .core_rst_n(logic_rst_n),
    .core_running(core_running),
    .fabric_rst_n(fabric_rst_n),
    .core_enable(core_enable),
    .core_loaded(core_loaded),
    .clear_sequence(clear_sequence),
    .idle(idle),
    .record_valid(record_valid),
    .record_kind(record_kind),
    .record_tag(record_tag),
    .clear_done(clear_done),
    .tiles_accepted(tiles_accepted),
    .tiles_done(tiles_done),
    .error_count(error_count)
  );

endmodule
