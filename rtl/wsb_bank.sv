// Partition: segment store, allocator, spine intake and two child decompressors.
// Every input is registered on entry and every output leaves from a register. The root clock
// gate opens for a spine wake-up, for any work in flight and during reset. The reset, wake-up
// and credit inputs and the credit counters stay on the ungated clock.
module wsb_bank
  import wsb_pkg::*;
(
  input  logic           core_clk,
  input  logic           core_rst_n,

  input  logic           spine_wake,
  input  logic           spine_valid,
  input  logic           spine_hdr,
  input  logic           spine_last,
  input  logic           spine_abort,
  input  logic [255:0]   spine_data,

  output logic [1:0]     ret_gran,
  output logic [1:0]     ret_slot,
  output logic [1:0]     ret_done,
  output logic [1:0]     ret_err,
  output logic [1:0]     ret_err_over,
  output logic [15:0]    ret_err_tag,

  output logic [1:0]     pe_row_valid,
  output logic [1:0]     pe_row_last,
  output logic [1:0]     pe_row_fp8,
  output logic [19:0]    pe_row_addr,
  output logic [255:0]   pe_row_data,
  input  logic [1:0]     pe_row_credit,

  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [1:0]     scan_in,
  output logic [1:0]     scan_out
);

  // ungated inputs
  logic       rst_n;
  logic       wake;
  logic [1:0] credit_return;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wake <= 1'b0;
      credit_return <= 2'b00;
    end else begin
      wake <= spine_wake;
      credit_return <= pe_row_credit;
    end
  end

  // root clock gate
  logic clk;
  logic busy;
  logic busy_next;
  logic intake_busy;
  logic [1:0] child_busy;

  wsb_clock_gate u_root_gate (
    .clk(core_clk),
    .enable(!rst_n || wake || busy),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  // spine beat
  logic         beat_valid;
  logic         beat_header;
  logic         beat_last;
  logic         beat_abort;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_header <= 1'b0;
      beat_last <= 1'b0;
      beat_abort <= 1'b0;
    end else begin
      beat_valid <= spine_valid;
      beat_header <= spine_hdr;
      beat_last <= spine_last;
      beat_abort <= spine_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (spine_valid) begin
      beat_data <= spine_data;
    end
  end

  // intake
  logic                 alloc_request;
  logic                 alloc_link;
  logic [5:0]           alloc_previous;
  logic [5:0]           alloc_granule;
  logic                 write_valid;
  logic [7:0]           write_address;
  logic [WORD_BITS-1:0] write_data;
  logic [1:0]           push;
  logic [5:0]           push_granule;
  logic                 push_format;
  logic                 push_fp8;
  logic [8:0]           push_rows;
  logic [7:0]           push_beats;
  logic [9:0]           push_base;
  logic [7:0]           push_tag;
  logic                 push_abort;

  bank_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_header(beat_header),
    .beat_last(beat_last),
    .beat_abort(beat_abort),
    .beat_data(beat_data),
    .alloc_request(alloc_request),
    .alloc_link(alloc_link),
    .alloc_previous(alloc_previous),
    .alloc_granule(alloc_granule),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .push(push),
    .push_granule(push_granule),
    .push_format(push_format),
    .push_fp8(push_fp8),
    .push_rows(push_rows),
    .push_beats(push_beats),
    .push_base(push_base),
    .push_tag(push_tag),
    .push_abort(push_abort),
    .busy(intake_busy)
  );

  // allocator
  logic [1:0]      release_valid;
  logic [1:0][5:0] release_granule;
  logic [1:0][5:0] link_address;
  logic [1:0][5:0] link_data;

  bank_alloc u_alloc (
    .clk(clk),
    .rst_n(rst_n),
    .alloc_request(alloc_request),
    .alloc_link(alloc_link),
    .alloc_previous(alloc_previous),
    .alloc_granule(alloc_granule),
    .release_valid(release_valid),
    .release_granule(release_granule),
    .link_address(link_address),
    .link_data(link_data)
  );

  // segment store
  logic [1:0]           read_request;
  logic [1:0][7:0]      read_address;
  logic [1:0]           read_grant;
  logic [WORD_BITS-1:0] read_data;

  bank_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .read_request(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .read_data(read_data)
  );

  // children
  logic [1:0]      finish_slot;
  logic [1:0]      finish_done;
  logic [1:0]      finish_error;
  logic [1:0]      finish_overrun;
  logic [1:0][7:0] finish_tag;

  for (genvar c = 0; c < 2; c++) begin : g_child
    bank_child u_child (
      .clk(clk),
      .free_clk(core_clk),
      .rst_n(rst_n),
      .push(push[c]),
      .push_granule(push_granule),
      .push_format(push_format),
      .push_fp8(push_fp8),
      .push_rows(push_rows),
      .push_beats(push_beats),
      .push_base(push_base),
      .push_tag(push_tag),
      .push_abort(push_abort),
      .read_request(read_request[c]),
      .read_address(read_address[c]),
      .read_grant(read_grant[c]),
      .read_data(read_data),
      .release_valid(release_valid[c]),
      .release_granule(release_granule[c]),
      .link_address(link_address[c]),
      .link_data(link_data[c]),
      .credit_return(credit_return[c]),
      .finish_slot(finish_slot[c]),
      .finish_done(finish_done[c]),
      .finish_error(finish_error[c]),
      .finish_overrun(finish_overrun[c]),
      .finish_tag(finish_tag[c]),
      .pe_row_valid(pe_row_valid[c]),
      .pe_row_last(pe_row_last[c]),
      .pe_row_fp8(pe_row_fp8[c]),
      .pe_row_addr(pe_row_addr[10*c +: 10]),
      .pe_row_data(pe_row_data[128*c +: 128]),
      .busy(child_busy[c])
    );
  end

  // return path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_gran <= 2'b00;
      ret_slot <= 2'b00;
      ret_done <= 2'b00;
      ret_err <= 2'b00;
    end else begin
      ret_gran <= release_valid;
      ret_slot <= finish_slot;
      ret_done <= finish_done;
      ret_err <= finish_error;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (!rst_n) begin
        ret_err_over[c] <= 1'b0;
        ret_err_tag[8*c +: 8] <= 8'd0;
      end else if (finish_error[c]) begin
        ret_err_over[c] <= finish_overrun[c];
        ret_err_tag[8*c +: 8] <= finish_tag[c];
      end
    end
  end

  // Work in flight keeps the root gate open one cycle longer than the state that caused it,
  // because the enable is taken from a register to keep the gate's enable path short.
  assign busy_next = wake || beat_valid || intake_busy || (|child_busy)
                  || (|ret_gran) || (|ret_slot) || (|ret_done) || (|ret_err);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  assign scan_out = 2'b00;

endmodule
