// Scan shift through every chain of a netlist, both clocks at the shift period
`timescale 1ns/1ps
module scan_tb;

`ifdef CLUSTER
  localparam int CHAINS = 19;
`else
  localparam int CHAINS = 2;
`endif

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  int cycles;

`ifdef CLUSTER
  tenby_wsb dut (
    .core_clk(clk),
    .ahb_hclk(clk),
    .core_rst_n(1'b0),
    .ahb_hresetn(1'b0),
    .gbuf_tile_valid(1'b0),
    .gbuf_tile_data('0),
    .gbuf_tile_last(1'b0),
    .gbuf_desc_valid(1'b0),
    .gbuf_desc_data('0),
    .pe_row_credit('0),
    .ahb_hsel(1'b0),
    .ahb_hwrite(1'b0),
    .ahb_hready(1'b1),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wsb_bank dut (
    .core_clk(clk),
    .core_rst_n(1'b0),
    .spine_wake(1'b0),
    .spine_valid(1'b0),
    .spine_hdr(1'b0),
    .spine_last(1'b0),
    .spine_abort(1'b0),
    .spine_data('0),
    .pe_row_credit('0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clk = ~clk;

  // Sample the chains and drive the next bit half a period from either edge.
  initial begin
    logic [CHAINS-1:0] sampled;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR no +cycles");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      scan_in = CHAINS'($urandom);
      $display("SHIFT %0d %b %b", cycle, scan_in, sampled);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
