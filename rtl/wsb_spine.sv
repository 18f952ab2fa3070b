// Distribution spine: one register stage per column eastward, and the return path westward.
// A beat for column k passes k+1 stages, and so does the core reset, so a partition always
// leaves reset before any beat reaches it. Both partitions of a column share the data stage.
module wsb_spine
  import wsb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [PARTITIONS-1:0]  in_valid,
  input  logic                   in_hdr,
  input  logic                   in_last,
  input  logic                   in_abort,
  input  logic [255:0]           in_data,

  output logic [PARTITIONS-1:0]  part_rst_n,
  output logic [PARTITIONS-1:0]  part_wake,
  output logic [PARTITIONS-1:0]  part_valid,
  output logic [COLUMNS-1:0]     column_hdr,
  output logic [COLUMNS-1:0]     column_last,
  output logic [COLUMNS-1:0]     column_abort,
  output logic [255:0]           column_data [COLUMNS],

  input  logic [CHILDREN-1:0]    part_ret_gran,
  input  logic [CHILDREN-1:0]    part_ret_slot,
  input  logic [CHILDREN-1:0]    part_ret_done,
  input  logic [CHILDREN-1:0]    part_ret_err,
  input  logic [CHILDREN-1:0]    part_ret_err_over,
  input  logic [8*CHILDREN-1:0]  part_ret_err_tag,

  output logic [CHILDREN-1:0]    ret_gran,
  output logic [CHILDREN-1:0]    ret_slot,
  output logic [CHILDREN-1:0]    ret_done,
  output logic [CHILDREN-1:0]    ret_err,
  output logic [CHILDREN-1:0]    ret_err_over,
  output logic [8*CHILDREN-1:0]  ret_err_tag
);

  // reset pipeline
  logic [COLUMNS-1:0] stage_rst_n;
  logic [COLUMNS-1:0] stage_rst_in;

  always_ff @(posedge clk) begin
    stage_rst_n <= stage_rst_in;
  end

  assign stage_rst_in = {stage_rst_n[COLUMNS-2:0], rst_n};

  // eastward stages
  logic [PARTITIONS-1:0] stage_valid [COLUMNS];
  logic [PARTITIONS-1:0] stage_valid_in [COLUMNS];
  logic [COLUMNS-1:0]    stage_load;

  for (genvar k = 0; k < COLUMNS; k++) begin : g_east
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_lane
      if ((p % COLUMNS) < k) begin : g_passed
        assign stage_valid_in[k][p] = 1'b0;
      end else if (k == 0) begin : g_first
        assign stage_valid_in[k][p] = in_valid[p];
      end else begin : g_next
        assign stage_valid_in[k][p] = stage_valid[k-1][p];
      end
    end

    assign stage_load[k] = (stage_valid_in[k] != '0);

    always_ff @(posedge clk) begin
      if (!stage_rst_in[k]) begin
        stage_valid[k] <= '0;
      end else if (stage_load[k] | (stage_valid[k] != '0)) begin
        stage_valid[k] <= stage_valid_in[k];
      end
    end

    if (k == 0) begin : g_first_data
      always_ff @(posedge clk) begin
        if (stage_load[k]) begin
          column_hdr[k] <= in_hdr;
          column_last[k] <= in_last;
          column_abort[k] <= in_abort;
          column_data[k] <= in_data;
        end
      end
    end else begin : g_next_data
      always_ff @(posedge clk) begin
        if (stage_load[k]) begin
          column_hdr[k] <= column_hdr[k-1];
          column_last[k] <= column_last[k-1];
          column_abort[k] <= column_abort[k-1];
          column_data[k] <= column_data[k-1];
        end
      end
    end
  end

  // partition taps: wake is the valid entering the partition's own stage
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_tap
    localparam int COLUMN = p % COLUMNS;

    assign part_rst_n[p] = stage_rst_n[COLUMN];
    assign part_valid[p] = stage_valid[COLUMN][p];
    assign part_wake[p] = stage_valid_in[COLUMN][p];
  end

  // westward stages, one bundle per partition
  logic [1:0]  back_gran [COLUMNS][PARTITIONS];
  logic [1:0]  back_slot [COLUMNS][PARTITIONS];
  logic [1:0]  back_done [COLUMNS][PARTITIONS];
  logic [1:0]  back_err [COLUMNS][PARTITIONS];
  logic [1:0]  back_over [COLUMNS][PARTITIONS];
  logic [15:0] back_tag [COLUMNS][PARTITIONS];

  for (genvar k = 0; k < COLUMNS; k++) begin : g_west
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_lane
      localparam int COLUMN = p % COLUMNS;

      if (COLUMN >= k) begin : g_used
        logic [1:0]  gran_in;
        logic [1:0]  slot_in;
        logic [1:0]  done_in;
        logic [1:0]  err_in;
        logic [1:0]  over_in;
        logic [15:0] tag_in;
        logic        pulse_in;
        logic        pulse_held;

        if (COLUMN == k) begin : g_entry
          assign gran_in = part_ret_gran[2*p +: 2];
          assign slot_in = part_ret_slot[2*p +: 2];
          assign done_in = part_ret_done[2*p +: 2];
          assign err_in = part_ret_err[2*p +: 2];
          assign over_in = part_ret_err_over[2*p +: 2];
          assign tag_in = part_ret_err_tag[16*p +: 16];
        end else begin : g_pass
          assign gran_in = back_gran[k+1][p];
          assign slot_in = back_slot[k+1][p];
          assign done_in = back_done[k+1][p];
          assign err_in = back_err[k+1][p];
          assign over_in = back_over[k+1][p];
          assign tag_in = back_tag[k+1][p];
        end

        assign pulse_in = (gran_in != '0) | (slot_in != '0) | (done_in != '0) | (err_in != '0);
        assign pulse_held = (back_gran[k][p] != '0)
                          | (back_slot[k][p] != '0)
                          | (back_done[k][p] != '0)
                          | (back_err[k][p] != '0);

        always_ff @(posedge clk) begin
          if (!stage_rst_n[k]) begin
            back_gran[k][p] <= '0;
            back_slot[k][p] <= '0;
            back_done[k][p] <= '0;
            back_err[k][p] <= '0;
          end else if (pulse_in | pulse_held) begin
            back_gran[k][p] <= gran_in;
            back_slot[k][p] <= slot_in;
            back_done[k][p] <= done_in;
            back_err[k][p] <= err_in;
          end
        end

        always_ff @(posedge clk) begin
          if (err_in != '0) begin
            back_over[k][p] <= over_in;
            back_tag[k][p] <= tag_in;
          end
        end
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_out
    assign ret_gran[2*p +: 2] = back_gran[0][p];
    assign ret_slot[2*p +: 2] = back_slot[0][p];
    assign ret_done[2*p +: 2] = back_done[0][p];
    assign ret_err[2*p +: 2] = back_err[0][p];
    assign ret_err_over[2*p +: 2] = back_over[0][p];
    assign ret_err_tag[16*p +: 16] = back_tag[0][p];
  end

endmodule
