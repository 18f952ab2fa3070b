// Descriptor FIFO, with legality and granule count worked out on entry
module wsb_desc_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        push_ready,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_legal,
  output logic [5:0]  head_granules,
  input  logic        pop,

  output logic        empty
);

  import wsb_pkg::*;

  localparam int DEPTH = 8;

  logic [63:0] entry_data [DEPTH];
  logic        entry_legal [DEPTH];
  logic [5:0]  entry_granules [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic        push;

  logic [DESC_ROWS_BITS-1:0]  rows;
  logic [DESC_BEATS_BITS-1:0] beats;
  logic [15:0]                child_mask;
  logic [10:0]                reserved;
  logic                       legal;
  logic [5:0]                 granules;

  // legality of the incoming descriptor
  assign rows = push_data[DESC_ROWS_LSB +: DESC_ROWS_BITS];
  assign beats = push_data[DESC_BEATS_LSB +: DESC_BEATS_BITS];
  assign child_mask = push_data[DESC_MASK_LSB +: 16];
  assign reserved = push_data[63:DESC_RESERVED_LSB];

  assign legal = (rows != '0)
               & (rows <= DESC_ROWS_BITS'(MAX_ROWS))
               & (beats != '0)
               & (beats <= DESC_BEATS_BITS'(MAX_BEATS))
               & (child_mask != '0)
               & (reserved == '0);

  // The sum wraps above 252 beats, which are illegal anyway.
  assign granules = 6'((beats + 8'd3) >> 2);

  assign push_ready = (count != 4'(DEPTH));
  assign push = push_valid & push_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= push_data;
      entry_legal[write_pointer] <= legal;
      entry_granules[write_pointer] <= granules;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entry_data[read_pointer];
  assign head_legal = entry_legal[read_pointer];
  assign head_granules = entry_granules[read_pointer];
  assign empty = ~head_valid;

endmodule
