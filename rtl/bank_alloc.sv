// Granule allocator of the segment store.
// The free bitmap and the link table live in flops. In one cycle the releases of both children
// are merged into the free bitmap, the lowest free granule is found and cleared, and it is
// written into the link entry of the previous granule of the segment being stored.
module bank_alloc
  import wsb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            alloc_request,
  input  logic            alloc_link,
  input  logic [5:0]      alloc_previous,
  output logic [5:0]      alloc_granule,

  input  logic [1:0]      release_valid,
  input  logic [1:0][5:0] release_granule,

  input  logic [1:0][5:0] link_address,
  output logic [1:0][5:0] link_data
);

  logic [GRANULES-1:0] free_map;
  logic [GRANULES-1:0] merged;
  logic [5:0]          link_table [GRANULES];

  // releases of this cycle
  always_comb begin
    merged = free_map;
    for (int c = 0; c < 2; c++) begin
      if (release_valid[c]) begin
        merged[release_granule[c]] = 1'b1;
      end
    end
  end

  // find first, as eight groups of eight
  logic [7:0]      group_any;
  logic [7:0][2:0] group_index;
  logic [2:0]      first_group;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |merged[8*g +: 8];
      group_index[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (merged[8*g + b]) begin
          group_index[g] = 3'(b);
        end
      end
    end

    first_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        first_group = 3'(g);
      end
    end

    alloc_granule = {first_group, group_index[first_group]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int i = 0; i < GRANULES; i++) begin
        free_map[i] <= merged[i] & !(alloc_request && alloc_granule == 6'(i));
      end
    end
  end

  // link table
  always_ff @(posedge clk) begin
    if (alloc_request && alloc_link) begin
      link_table[alloc_previous] <= alloc_granule;
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      link_data[c] = link_table[link_address[c]];
    end
  end

  // The dispatcher holds the granule credits, so a request always finds a free granule and
  // a granule is never released twice.
  assert property (@(posedge clk) disable iff (!rst_n) !alloc_request || (|merged));

  assert property (@(posedge clk) disable iff (!rst_n)
    (!release_valid[0] || !free_map[release_granule[0]])
    && (!release_valid[1] || !free_map[release_granule[1]])
    && (!(&release_valid) || release_granule[0] != release_granule[1]));

endmodule
