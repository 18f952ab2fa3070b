// Skid buffers on the tile and descriptor streams
module wsb_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         allow,

  input  logic         gbuf_tile_valid,
  input  logic [255:0] gbuf_tile_data,
  input  logic         gbuf_tile_last,
  output logic         gbuf_tile_ready,
  input  logic         gbuf_desc_valid,
  input  logic [63:0]  gbuf_desc_data,
  output logic         gbuf_desc_ready,

  output logic         tile_valid,
  output logic [255:0] tile_data,
  output logic         tile_last,
  input  logic         tile_ready,
  output logic         desc_valid,
  output logic [63:0]  desc_data,
  input  logic         desc_ready,

  output logic         desc_accepted,
  output logic         empty
);

  wsb_skid #(
    .WIDTH(257)
  ) u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .allow(allow),
    .in_valid(gbuf_tile_valid),
    .in_data({gbuf_tile_last, gbuf_tile_data}),
    .in_ready(gbuf_tile_ready),
    .out_valid(tile_valid),
    .out_data({tile_last, tile_data}),
    .out_ready(tile_ready)
  );

  wsb_skid #(
    .WIDTH(64)
  ) u_desc (
    .clk(clk),
    .rst_n(rst_n),
    .allow(allow),
    .in_valid(gbuf_desc_valid),
    .in_data(gbuf_desc_data),
    .in_ready(gbuf_desc_ready),
    .out_valid(desc_valid),
    .out_data(desc_data),
    .out_ready(desc_ready)
  );

  // accepted descriptors, counted by TILES_ACCEPTED
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_accepted <= 1'b0;
    end else begin
      desc_accepted <= gbuf_desc_valid & gbuf_desc_ready;
    end
  end

  assign empty = ~tile_valid & ~desc_valid;

endmodule
