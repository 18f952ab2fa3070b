// Segment store: four 256 x 64 macros side by side as one 256 x 256-bit word store
module bank_store
  import wsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 write_valid,
  input  logic [7:0]           write_address,
  input  logic [WORD_BITS-1:0] write_data,

  input  logic [1:0]           read_request,
  input  logic [1:0][7:0]      read_address,
  output logic [1:0]           read_grant,
  output logic [WORD_BITS-1:0] read_data
);

  // arbitration: the spine write wins, reads alternate
  logic favor;

  always_comb begin
    read_grant = 2'b00;
    if (!write_valid) begin
      if (&read_request) begin
        read_grant[favor] = 1'b1;
      end else begin
        read_grant = read_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor <= 1'b0;
    end else if (|read_grant) begin
      favor <= read_grant[0];
    end
  end

  // macro pins
  logic       enable;
  logic [7:0] address;

  assign enable = write_valid | (|read_request);
  assign address = write_valid ? write_address
                 : read_grant[1] ? read_address[1]
                 : read_address[0];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    wsb_sram_256x64 u_sram (
      .clk(clk),
      .enable(enable),
      .write(write_valid),
      .addr(address),
      .wdata(write_data[64*m +: 64]),
      .rdata(read_data[64*m +: 64])
    );
  end

endmodule
