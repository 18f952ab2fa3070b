// Four-state check of the control outputs from reset onwards
`timescale 1ns/1ps
module xcheck_tb;

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;

  logic gbuf_tile_valid = 1'b0;
  logic [255:0] gbuf_tile_data = 'x;
  logic gbuf_tile_last = 1'b0;
  logic gbuf_desc_valid = 1'b0;
  logic [63:0] gbuf_desc_data = 'x;
  logic [15:0] pe_row_credit = '0;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 'x;
  logic [18:0] scan_in = 'x;

  wire gbuf_tile_ready;
  wire gbuf_desc_ready;
  wire [15:0] pe_row_valid;
  wire [15:0] pe_row_last;
  wire [15:0] pe_row_fp8;
  wire [159:0] pe_row_addr;
  wire [2047:0] pe_row_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire ahb_irq;
  wire [18:0] scan_out;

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
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.588 core_clk = ~core_clk;
  always #2.0 ahb_hclk = ~ahb_hclk;

  // control outputs
  bit checking = 1'b0;
  int checks = 0;
  int unknown = 0;

  task automatic look(string name, logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("XCHECK unknown %s = %0b at %0t ps", name, value, $time);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      look("gbuf_tile_ready", gbuf_tile_ready);
      look("gbuf_desc_ready", gbuf_desc_ready);
      look("pe_row_valid", pe_row_valid);
      look("pe_row_last", pe_row_last);
    end
  end

  always @(negedge ahb_hclk) begin
    if (checking) begin
      look("ahb_hreadyout", ahb_hreadyout);
      look("ahb_hresp", ahb_hresp);
      look("ahb_irq", ahb_irq);
      look("ahb_hrdata", ahb_hrdata);
    end
  end

  // AHB transfers, inputs moved half a period after the edge
  task automatic transfer(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = size;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'd2;
    ahb_hwdata = write ? data : 'x;
    do @(posedge ahb_hclk); while (!ahb_hreadyout);
    @(negedge ahb_hclk);
    ahb_hwdata = 'x;
  endtask

  initial begin
    // both resets, then the checks start once they have acted
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    repeat (24) @(posedge core_clk);
    @(posedge ahb_hclk);
    #0.5 ahb_hresetn = 1'b1;
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;

    // enable with the interrupt, read every register, and one access of a bad size
    transfer(1'b1, 12'h000, 32'h3, 3'd2);
    for (int offset = 0; offset <= 12'h018; offset += 4) begin
      transfer(1'b0, 12'(offset), 'x, 3'd2);
    end
    transfer(1'b0, 12'h004, 'x, 3'd0);

    // An illegal descriptor (zero rows) and its one beat raise the interrupt.
    wait (gbuf_desc_ready === 1'b1 && gbuf_tile_ready === 1'b1);
    @(posedge core_clk);
    #0.2;
    gbuf_desc_valid = 1'b1;
    gbuf_desc_data = 64'h0000_0000_2000_0800;
    gbuf_tile_valid = 1'b1;
    gbuf_tile_data = '0;
    gbuf_tile_last = 1'b1;
    do @(posedge core_clk); while (!(gbuf_desc_ready && gbuf_tile_ready));
    #0.2;
    gbuf_desc_valid = 1'b0;
    gbuf_desc_data = 'x;
    gbuf_tile_valid = 1'b0;
    gbuf_tile_data = 'x;
    gbuf_tile_last = 1'b0;
    repeat (100) @(posedge core_clk);
    transfer(1'b0, 12'h008, 'x, 3'd2);

    $display("FIGURE xcheck_samples %0d", checks);
    $display("FIGURE xcheck_unknown %0d", unknown);
    $display("FIGURE xcheck_irq %b", ahb_irq);
    if (unknown == 0 && ahb_irq === 1'b1) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
