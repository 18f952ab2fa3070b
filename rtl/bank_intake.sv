// Spine intake: header and data beats in, granule requests and store writes out.
// A header sets up the tile. Each data beat asks for a granule when it starts one, and is
// written to the store one cycle later. The tile's segment is pushed to its child together
// with the write of its last beat, so the child can never read ahead of the store.
module bank_intake
  import wsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 beat_valid,
  input  logic                 beat_header,
  input  logic                 beat_last,
  input  logic                 beat_abort,
  input  logic [WORD_BITS-1:0] beat_data,

  output logic                 alloc_request,
  output logic                 alloc_link,
  output logic [5:0]           alloc_previous,
  input  logic [5:0]           alloc_granule,

  output logic                 write_valid,
  output logic [7:0]           write_address,
  output logic [WORD_BITS-1:0] write_data,

  output logic [1:0]           push,
  output logic [5:0]           push_granule,
  output logic                 push_format,
  output logic                 push_fp8,
  output logic [8:0]           push_rows,
  output logic [7:0]           push_beats,
  output logic [9:0]           push_base,
  output logic [7:0]           push_tag,
  output logic                 push_abort,

  output logic                 busy
);

  // tile in progress
  logic       in_tile;
  logic       tile_child;
  logic       tile_format;
  logic       tile_fp8;
  logic [8:0] tile_rows;
  logic [9:0] tile_base;
  logic [7:0] tile_tag;
  logic [7:0] beat_count;
  logic [5:0] current_granule;
  logic [5:0] first_granule;

  logic       header_beat;
  logic       data_beat;
  logic       new_granule;
  logic [5:0] granule;

  assign header_beat = beat_valid && beat_header;
  assign data_beat = beat_valid && !beat_header && in_tile;
  assign new_granule = beat_count[1:0] == 2'd0;

  assign alloc_request = data_beat && new_granule;
  assign alloc_link = beat_count != 8'd0;
  assign alloc_previous = current_granule;
  assign granule = new_granule ? alloc_granule : current_granule;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_tile <= 1'b0;
    end else if (header_beat) begin
      in_tile <= 1'b1;
    end else if (data_beat && beat_last) begin
      in_tile <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_child <= 1'b0;
      tile_format <= 1'b0;
      tile_fp8 <= 1'b0;
      tile_rows <= 9'd0;
      tile_base <= 10'd0;
      tile_tag <= 8'd0;
    end else if (header_beat) begin
      tile_child <= beat_data[HDR_CHILD];
      tile_format <= beat_data[HDR_FORMAT];
      tile_fp8 <= beat_data[HDR_FP8];
      tile_rows <= beat_data[HDR_ROWS_LSB +: 9];
      tile_base <= beat_data[HDR_BASE_LSB +: 10];
      tile_tag <= beat_data[HDR_TAG_LSB +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 8'd0;
      current_granule <= 6'd0;
      first_granule <= 6'd0;
    end else if (header_beat) begin
      beat_count <= 8'd0;
    end else if (data_beat) begin
      beat_count <= beat_count + 8'd1;
      current_granule <= granule;
      if (beat_count == 8'd0) begin
        first_granule <= granule;
      end
    end
  end

  // store write, one cycle after the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= data_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      write_address <= {granule, beat_count[1:0]};
      write_data <= beat_data;
    end
  end

  // segment push, in step with the write of the last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push <= 2'b00;
    end else begin
      push[0] <= data_beat && beat_last && !tile_child;
      push[1] <= data_beat && beat_last && tile_child;
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat && beat_last) begin
      push_granule <= (beat_count == 8'd0) ? granule : first_granule;
      push_format <= tile_format;
      push_fp8 <= tile_fp8;
      push_rows <= tile_rows;
      push_beats <= beat_count + 8'd1;
      push_base <= tile_base;
      push_tag <= tile_tag;
      push_abort <= beat_abort;
    end
  end

  assign busy = in_tile | write_valid | (|push);

endmodule
