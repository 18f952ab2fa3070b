// Core reset synchronizer, reset hold and the fabric reset seen in the core
module wsb_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ahb_hresetn,
  input  logic test_mode,
  output logic spine_rst_n,
  output logic logic_rst_n,
  output logic core_running,
  output logic fabric_rst_n
);

  logic core_rst_sync;
  logic fabric_rst_sync;
  logic hold_done;
  logic [3:0] hold_count;

  wsb_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_rst_sync)
  );

  wsb_sync u_fabric_rst_sync (
    .clk(core_clk),
    .rst_n(1'b1),
    .d(ahb_hresetn),
    .q(fabric_rst_sync)
  );

  assign spine_rst_n = test_mode ? core_rst_n : core_rst_sync;
  assign fabric_rst_n = test_mode ? ahb_hresetn : fabric_rst_sync;

  // We hold the top logic in reset for 16 cycles after the spine's reset is released, so that
  // the reset reaches the far column and the partitions' last return pulses drain back before
  // the credits restart. A stray pulse after that would leave a credit too many.
  always_ff @(posedge core_clk) begin
    if (!spine_rst_n) begin
      hold_count <= '0;
      hold_done <= 1'b0;
    end else begin
      if (hold_count != 4'hF) begin
        hold_count <= hold_count + 4'd1;
      end
      hold_done <= (hold_count == 4'hF);
    end
  end

  assign logic_rst_n = spine_rst_n & hold_done;

  // registered copy for the fabric's synchronizer
  always_ff @(posedge core_clk) begin
    core_running <= logic_rst_n;
  end

endmodule
