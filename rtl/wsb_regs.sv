// Register port. An AHB-Lite slave on ahb_hclk holds CTRL and mirrors the core's status,
// counters and first-error record. Two toggle handshakes cross the clocks: CTRL goes to the
// core, and a snapshot of the core's state comes back, each as held data qualified by one
// synchronized toggle. The core's reset state has a synchronizer of its own for CORE_RESET.
module wsb_regs
  import wsb_pkg::*;
(
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_running,
  input  logic        fabric_rst_n,
  output logic        core_enable,
  output logic        core_loaded,
  output logic        clear_sequence,

  input  logic        idle,
  input  logic        record_valid,
  input  logic [2:0]  record_kind,
  input  logic [7:0]  record_tag,
  input  logic        clear_done,
  input  logic [31:0] tiles_accepted,
  input  logic [31:0] tiles_done,
  input  logic [31:0] error_count
);

  localparam logic [31:0] ID_VALUE = {16'h5753, 8'(LANES), 8'h01};

  // fabric side

  logic core_running_seen;
  logic held;

  // Reset to "held", so STATUS reads 0x1 until the synchronizer has caught up.
  wsb_sync u_core_state_sync (
    .clk(ahb_hclk),
    .rst_n(ahb_hresetn),
    .d(core_running),
    .q(core_running_seen)
  );

  assign held = ~core_running_seen;

  // address phase
  logic        transfer;
  logic        bad_size;
  logic        write_pending;
  logic [11:0] write_address;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign bad_size = (ahb_hsize != 3'd2);

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= transfer & ~bad_size & ahb_hwrite;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (transfer & ahb_hwrite) begin
      write_address <= {ahb_haddr[11:2], 2'b00};
    end
  end

  // two-cycle ERROR response for any size but a word
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (transfer & bad_size) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (~ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  // data phase writes
  logic write_ctrl;
  logic clear_error;
  logic ctrl_enable;
  logic ctrl_irq_enable;
  logic clear_toggle;

  assign write_ctrl = write_pending & (write_address == REG_CTRL);
  assign clear_error = write_pending & (write_address == REG_ERROR_INFO) & ahb_hwdata[31];

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ctrl_enable <= 1'b1;
      ctrl_irq_enable <= 1'b0;
    end else if (write_ctrl) begin
      ctrl_enable <= ahb_hwdata[0];
      ctrl_irq_enable <= ahb_hwdata[1];
    end
  end

  // The clear toggle restarts at 0 whenever the core's record is cleared by a reset.
  always_ff @(posedge ahb_hclk) begin
    if (held) begin
      clear_toggle <= 1'b0;
    end else if (clear_error) begin
      clear_toggle <= ~clear_toggle;
    end
  end

  // snapshot receiver
  logic        snapshot_request;
  logic        snapshot_request_seen;
  logic        snapshot_acknowledge;
  logic        snapshot_idle;
  logic        snapshot_record_valid;
  logic [2:0]  snapshot_record_kind;
  logic [7:0]  snapshot_record_tag;
  logic        snapshot_clear_done;
  logic [31:0] snapshot_tiles_accepted;
  logic [31:0] snapshot_tiles_done;
  logic [31:0] snapshot_error_count;

  logic        copy_idle;
  logic        copy_record_valid;
  logic [2:0]  copy_record_kind;
  logic [7:0]  copy_record_tag;
  logic [31:0] copy_tiles_accepted;
  logic [31:0] copy_tiles_done;
  logic [31:0] copy_error_count;
  logic        record_current;

  wsb_sync u_snapshot_request_sync (
    .clk(ahb_hclk),
    .rst_n(1'b1),
    .d(snapshot_request),
    .q(snapshot_request_seen)
  );

  // A record taken before the core saw the last clear is stale and reads as no error.
  assign record_current = (snapshot_clear_done == clear_toggle);

  // copies of the core's state
  always_ff @(posedge ahb_hclk) begin
    if (held) begin
      snapshot_acknowledge <= 1'b0;
      copy_idle <= 1'b1;
      copy_record_valid <= 1'b0;
      copy_record_kind <= ERR_NONE;
      copy_record_tag <= '0;
      copy_tiles_accepted <= '0;
      copy_tiles_done <= '0;
      copy_error_count <= '0;
    end else if (snapshot_request_seen != snapshot_acknowledge) begin
      snapshot_acknowledge <= snapshot_request_seen;
      copy_idle <= snapshot_idle;
      copy_record_valid <= snapshot_record_valid & record_current & ~clear_error;
      copy_record_kind <= (record_current & ~clear_error) ? snapshot_record_kind : ERR_NONE;
      copy_record_tag <= (record_current & ~clear_error) ? snapshot_record_tag : 8'd0;
      copy_tiles_accepted <= snapshot_tiles_accepted;
      copy_tiles_done <= snapshot_tiles_done;
      copy_error_count <= snapshot_error_count;
    end else if (clear_error) begin
      copy_record_valid <= 1'b0;
      copy_record_kind <= ERR_NONE;
      copy_record_tag <= '0;
    end
  end

  // control sender
  logic control_request;
  logic control_acknowledge;
  logic control_acknowledge_seen;
  logic hold_enable;
  logic hold_clear;

  wsb_sync u_control_acknowledge_sync (
    .clk(ahb_hclk),
    .rst_n(1'b1),
    .d(control_acknowledge),
    .q(control_acknowledge_seen)
  );

  // CTRL is resent whenever the previous transfer has been acknowledged.
  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      control_request <= 1'b0;
      hold_enable <= 1'b1;
    end else if (control_acknowledge_seen == control_request) begin
      control_request <= ~control_request;
      hold_enable <= ctrl_enable;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      hold_clear <= 1'b0;
    end else if (control_acknowledge_seen == control_request) begin
      hold_clear <= clear_toggle;
    end
  end

  // read data, with the write in its data phase forwarded
  logic        error_visible;
  logic [1:0]  ctrl_value;
  logic [11:0] read_address;
  logic [31:0] read_value;

  assign error_visible = copy_record_valid & ~clear_error & ~held;
  assign ctrl_value = write_ctrl ? ahb_hwdata[1:0] : {ctrl_irq_enable, ctrl_enable};

  assign read_address = {ahb_haddr[11:2], 2'b00};

  always_comb begin
    case (read_address)
      REG_CTRL: read_value = {30'd0, ctrl_value};
      REG_STATUS: read_value = {29'd0, error_visible, copy_idle & ~held, held};
      REG_ERROR_INFO: read_value = error_visible ? {1'b1, 15'd0, copy_record_tag, 5'd0, copy_record_kind} : 32'd0;
      REG_TILES_ACCEPTED: read_value = held ? 32'd0 : copy_tiles_accepted;
      REG_TILES_DONE: read_value = held ? 32'd0 : copy_tiles_done;
      REG_ERROR_COUNT: read_value = held ? 32'd0 : copy_error_count;
      REG_ID: read_value = ID_VALUE;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (transfer & ~ahb_hwrite & ~bad_size) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= ctrl_irq_enable & copy_record_valid & ~clear_error & ~held;
    end
  end

  // core side

  logic control_request_seen;

  wsb_sync u_control_request_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(control_request),
    .q(control_request_seen)
  );

  // While either reset holds, the acknowledge just follows the request and nothing is taken.
  // A fabric reset gives the core the defaults and counts as delivered control.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      control_acknowledge <= control_request_seen;
      core_enable <= 1'b1;
      core_loaded <= 1'b0;
      clear_sequence <= 1'b0;
    end else if (!fabric_rst_n) begin
      control_acknowledge <= control_request_seen;
      core_enable <= 1'b1;
      core_loaded <= 1'b1;
      clear_sequence <= 1'b0;
    end else if (control_request_seen != control_acknowledge) begin
      control_acknowledge <= control_request_seen;
      core_enable <= hold_enable;
      core_loaded <= 1'b1;
      clear_sequence <= hold_clear;
    end
  end

  // snapshot sender
  logic snapshot_acknowledge_seen;

  wsb_sync u_snapshot_acknowledge_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(snapshot_acknowledge),
    .q(snapshot_acknowledge_seen)
  );

  // Either reset restarts the snapshots, so that no copy taken before it is shown after it.
  // The held data has no reset on purpose: a reset must not change it under a capture.
  logic snapshot_launch;

  assign snapshot_launch = core_rst_n & fabric_rst_n & (snapshot_acknowledge_seen == snapshot_request);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n | !fabric_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_launch) begin
      snapshot_request <= ~snapshot_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (snapshot_launch) begin
      snapshot_idle <= idle;
      snapshot_record_valid <= record_valid;
      snapshot_record_kind <= record_kind;
      snapshot_record_tag <= record_tag;
      snapshot_clear_done <= clear_done;
      snapshot_tiles_accepted <= tiles_accepted;
      snapshot_tiles_done <= tiles_done;
      snapshot_error_count <= error_count;
    end
  end

endmodule
