// Core-side status: counters, first-error record and idle
module wsb_status
  import wsb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  fabric_rst_n,

  input  logic                  desc_accepted,
  input  logic                  dispatch_error,
  input  logic [2:0]            dispatch_error_kind,
  input  logic [7:0]            dispatch_error_tag,
  input  logic [CHILDREN-1:0]   ret_done,
  input  logic [CHILDREN-1:0]   ret_err,
  input  logic [CHILDREN-1:0]   ret_err_over,
  input  logic [8*CHILDREN-1:0] ret_err_tag,
  input  logic                  quiet,
  input  logic                  clear_sequence,

  output logic                  idle,
  output logic                  record_valid,
  output logic [2:0]            record_kind,
  output logic [7:0]            record_tag,
  output logic                  clear_done,
  output logic [31:0]           tiles_accepted,
  output logic [31:0]           tiles_done,
  output logic [31:0]           error_count
);

  // event counts and the first event of the cycle
  logic [4:0] done_events;
  logic [4:0] error_events;
  logic       first_valid;
  logic [2:0] first_kind;
  logic [7:0] first_tag;
  logic       accepted_event;

  always_ff @(posedge clk) begin
    logic [4:0] dones;
    logic [4:0] errors;
    logic       found;
    logic [2:0] kind;
    logic [7:0] tag;

    dones = '0;
    errors = 5'(dispatch_error);
    found = dispatch_error;
    kind = dispatch_error_kind;
    tag = dispatch_error_tag;
    for (int c = 0; c < CHILDREN; c++) begin
      dones = dones + 5'(ret_done[c]);
      errors = errors + 5'(ret_err[c]);
      if (ret_err[c] & ~found) begin
        found = 1'b1;
        kind = ret_err_over[c] ? ERR_OVERRUN : ERR_UNDERRUN;
        tag = ret_err_tag[8*c +: 8];
      end
    end

    if (!rst_n) begin
      done_events <= '0;
      error_events <= '0;
      first_valid <= 1'b0;
      accepted_event <= 1'b0;
    end else begin
      done_events <= dones;
      error_events <= errors;
      first_valid <= found;
      accepted_event <= desc_accepted;
    end
    first_kind <= kind;
    first_tag <= tag;
  end

  // counters and record are cleared by either reset
  logic clear_n;

  assign clear_n = rst_n & fabric_rst_n;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      tiles_accepted <= '0;
      tiles_done <= '0;
      error_count <= '0;
    end else begin
      tiles_accepted <= tiles_accepted + 32'(accepted_event);
      tiles_done <= tiles_done + 32'(done_events);
      error_count <= error_count + 32'(error_events);
    end
  end

  // First-error record. A clear that meets an error in the same cycle keeps the new error,
  // since it comes after the clear from the fabric's point of view.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      record_valid <= 1'b0;
      record_kind <= ERR_NONE;
      record_tag <= '0;
      clear_done <= 1'b0;
    end else if ((clear_sequence != clear_done) | ~record_valid) begin
      clear_done <= clear_sequence;
      record_valid <= first_valid;
      record_kind <= first_valid ? first_kind : ERR_NONE;
      record_tag <= first_valid ? first_tag : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= quiet;
    end
  end

endmodule
