// Output positions of the sixteen run-length pairs of one store word.
// A pair (n, v) puts its value at output byte V = (bytes before it) + n, counted from the start of
// the tile. Stage one sums the pairs within groups of four, stage two adds the group offsets and
// the running total of the earlier words. Positions saturate at 4096, past any tile's last byte.
module bank_rle_position
  import wsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 start,
  input  logic                 start_first,
  input  logic                 start_rle,
  input  logic                 start_slot,
  input  logic [WORD_BITS-1:0] word,

  output logic                 done,
  output logic                 done_rle,
  output logic                 done_slot,
  output logic [15:0][12:0]    position,
  output logic [12:0]          total
);

  localparam logic [13:0] SATURATE = 14'd4096;

  // stage one: sums within groups of four
  logic [15:0][10:0] local_sum;
  logic [3:0][10:0]  group_sum;
  logic [15:0][10:0] local_next;
  logic              first_one;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [10:0] running;
      running = 11'd0;
      for (int j = 0; j < 4; j++) begin
        running = running + 11'(word[8*(2*(4*g + j)) +: 8]) + 11'd1;
        local_next[4*g + j] = running;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_rle <= 1'b0;
      done_slot <= 1'b0;
      first_one <= 1'b0;
    end else if (start) begin
      done_rle <= start_rle;
      done_slot <= start_slot;
      first_one <= start_first;
    end
  end

  always_ff @(posedge clk) begin
    if (start && start_rle) begin
      local_sum <= local_next;
    end
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_sum[g] = local_sum[4*g + 3];
    end
  end

  // stage two: group offsets and the running total
  logic [12:0]      base;
  logic [3:0][12:0] offset;
  logic [13:0]      word_end;

  assign base = first_one ? 13'd0 : total;

  always_comb begin
    offset[0] = base;
    offset[1] = base + 13'(group_sum[0]);
    offset[2] = base + 13'(group_sum[0]) + 13'(group_sum[1]);
    offset[3] = base + 13'(group_sum[0]) + 13'(group_sum[1]) + 13'(group_sum[2]);
    word_end = 14'(offset[3]) + 14'(group_sum[3]);

    for (int i = 0; i < 16; i++) begin
      logic [13:0] value_end;
      value_end = 14'(offset[i / 4]) + 14'(local_sum[i]);
      if (value_end > SATURATE) begin
        position[i] = 13'(SATURATE);
      end else begin
        position[i] = 13'(value_end - 14'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total <= 13'd0;
    end else if (done && done_rle) begin
      total <= (word_end > SATURATE) ? 13'(SATURATE) : 13'(word_end);
    end
  end

endmodule
