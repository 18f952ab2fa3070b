// Tile dispatcher. An illegal head descriptor is dropped at once. For a legal one we spend two
// cycles picking, among the allowed children with a free slot and room for the tile, the one
// holding the fewest segments (ties go to a rotating pointer), and then send the header and the
// paced data beats down the spine. Granule, slot and room credits come back on the return path.
module wsb_dispatch
  import wsb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [63:0]  head_data,
  input  logic         head_legal,
  input  logic [5:0]   head_granules,
  output logic         pop,

  input  logic         tile_valid,
  input  logic [255:0] tile_data,
  input  logic         tile_last,
  output logic         tile_ready,

  output logic [PARTITIONS-1:0] spine_valid,
  output logic         spine_hdr,
  output logic         spine_last,
  output logic         spine_abort,
  output logic [255:0] spine_data,

  input  logic [CHILDREN-1:0] ret_gran,
  input  logic [CHILDREN-1:0] ret_slot,

  output logic         error_valid,
  output logic [2:0]   error_kind,
  output logic [7:0]   error_tag,
  output logic         idle
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_CHOOSE,
    S_HEADER,
    S_DATA,
    S_DROP
  } state_t;

  function automatic logic [3:0] lowest_set(input logic [CHILDREN-1:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = CHILDREN - 1; i >= 0; i--) begin
      if (bits[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  state_t state;

  // credits
  logic [PARTITIONS-1:0][6:0] granule_credit;
  logic [CHILDREN-1:0][2:0]   slot_credit;
  logic [CHILDREN-1:0][5:0]   room;

  // choice
  logic [CHILDREN-1:0] candidate_level [SEGMENT_SLOTS];
  logic [3:0]          pointer;
  logic [3:0]          chosen;

  // tile being sent
  logic [3:0] tile_child;
  logic [7:0] tile_beats;
  logic [5:0] tile_granules;
  logic [7:0] tile_tag;
  logic [7:0] beat_count;
  logic [1:0] cooldown;

  // granules never used by a short tile
  logic       refund_valid;
  logic [3:0] refund_child;
  logic [5:0] refund_granules;

  logic [15:0] head_mask;
  logic        take;
  logic        beat_taken;
  logic [7:0]  beat_number;
  logic        final_beat;
  logic [5:0]  used_granules;
  logic [1:0]  interval_less_one;

  assign head_mask = head_data[DESC_MASK_LSB +: 16];

  // candidates, sorted by the number of segments each child holds
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      for (int c = 0; c < CHILDREN; c++) begin
        for (int level = 0; level < SEGMENT_SLOTS; level++) begin
          candidate_level[level][c] <= head_mask[c]
                                     & (slot_credit[c] == 3'(SEGMENT_SLOTS - level))
                                     & (granule_credit[c / 2] >= 7'(head_granules))
                                     & (room[c] >= head_granules);
        end
      end
    end
  end

  // pick: fewest segments first, then the first at or after the pointer
  logic [CHILDREN-1:0] fewest;
  logic [CHILDREN-1:0] from_pointer;
  logic [3:0]          pick;
  logic                found;

  always_comb begin
    fewest = '0;
    for (int level = SEGMENT_SLOTS - 1; level >= 0; level--) begin
      if (candidate_level[level] != '0) begin
        fewest = candidate_level[level];
      end
    end
  end

  assign from_pointer = fewest & ({CHILDREN{1'b1}} << pointer);
  assign pick = (from_pointer != '0) ? lowest_set(from_pointer) : lowest_set(fewest);
  assign found = (fewest != '0);

  // beat handling
  assign take = (state == S_HEADER);
  assign beat_taken = tile_valid & tile_ready;
  assign beat_number = beat_count + 8'd1;
  assign final_beat = (beat_number == tile_beats);
  assign used_granules = 6'((9'(beat_number) + 9'd3) >> 2);

  // pacing by the other segments held in the partition
  logic self_busy;
  logic sibling_busy;

  assign self_busy = (slot_credit[tile_child] < 3'(SEGMENT_SLOTS - 1));
  assign sibling_busy = (slot_credit[tile_child ^ 4'd1] != 3'(SEGMENT_SLOTS));

  always_comb begin
    if (self_busy & sibling_busy) begin
      interval_less_one = 2'd3;
    end else if (self_busy | sibling_busy) begin
      interval_less_one = 2'd1;
    end else begin
      interval_less_one = 2'd0;
    end
  end

  assign tile_ready = ((state == S_DATA) & (cooldown == '0)) | (state == S_DROP);
  assign pop = take | ((state == S_IDLE) & head_valid & ~head_legal);

  // state machine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      pointer <= '0;
      chosen <= '0;
      beat_count <= '0;
      cooldown <= '0;
    end else begin
      if (cooldown != '0) begin
        cooldown <= cooldown - 2'd1;
      end

      case (state)
        S_IDLE: begin
          if (head_valid & head_legal) begin
            state <= S_CHOOSE;
          end else if (head_valid) begin
            state <= S_DROP;
          end
        end

        S_CHOOSE: begin
          if (found) begin
            chosen <= pick;
            pointer <= pick + 4'd1;
            state <= S_HEADER;
          end else begin
            state <= S_IDLE;
          end
        end

        S_HEADER: begin
          beat_count <= '0;
          state <= S_DATA;
        end

        S_DATA: begin
          if (beat_taken) begin
            beat_count <= beat_number;
            cooldown <= interval_less_one;
            if (tile_last) begin
              state <= S_IDLE;
            end else if (final_beat) begin
              state <= S_DROP;
            end
          end
        end

        S_DROP: begin
          if (beat_taken & tile_last) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // tile fields, held while its beats are sent
  always_ff @(posedge clk) begin
    if (take) begin
      tile_child <= chosen;
      tile_beats <= head_data[DESC_BEATS_LSB +: DESC_BEATS_BITS];
      tile_granules <= head_granules;
      tile_tag <= head_data[DESC_TAG_LSB +: 8];
    end
  end

  // spine output
  logic [PARTITIONS-1:0] chosen_partition;
  logic [PARTITIONS-1:0] tile_partition;
  logic                  send_data;

  assign chosen_partition = PARTITIONS'(1) << chosen[3:1];
  assign tile_partition = PARTITIONS'(1) << tile_child[3:1];
  assign send_data = (state == S_DATA) & beat_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else if (take) begin
      spine_valid <= chosen_partition;
    end else if (send_data) begin
      spine_valid <= tile_partition;
    end else begin
      spine_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      spine_hdr <= 1'b1;
      spine_last <= 1'b0;
      spine_abort <= 1'b0;
      spine_data <= '0;
      spine_data[HDR_CHILD] <= chosen[0];
      spine_data[HDR_FORMAT] <= head_data[DESC_FORMAT];
      spine_data[HDR_FP8] <= head_data[DESC_FP8];
      spine_data[HDR_ROWS_LSB +: DESC_ROWS_BITS] <= head_data[DESC_ROWS_LSB +: DESC_ROWS_BITS];
      spine_data[HDR_BEATS_LSB +: DESC_BEATS_BITS] <= head_data[DESC_BEATS_LSB +: DESC_BEATS_BITS];
      spine_data[HDR_BASE_LSB +: ROW_ADDR_BITS] <= head_data[DESC_BASE_LSB +: ROW_ADDR_BITS];
      spine_data[HDR_TAG_LSB +: 8] <= head_data[DESC_TAG_LSB +: 8];
    end else if (send_data) begin
      spine_hdr <= 1'b0;
      spine_last <= tile_last | final_beat;
      spine_abort <= tile_last ^ final_beat;
      spine_data <= tile_data;
    end
  end

  // errors found here: illegal descriptor, short and long tiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_kind <= ERR_NONE;
      error_tag <= '0;
      refund_valid <= 1'b0;
    end else begin
      error_valid <= 1'b0;
      refund_valid <= 1'b0;
      if ((state == S_IDLE) & head_valid & ~head_legal) begin
        error_valid <= 1'b1;
        error_kind <= ERR_DESCRIPTOR;
        error_tag <= head_data[DESC_TAG_LSB +: 8];
      end else if (send_data & (tile_last ^ final_beat)) begin
        error_valid <= 1'b1;
        error_kind <= tile_last ? ERR_SHORT : ERR_LONG;
        error_tag <= tile_tag;
        refund_valid <= tile_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_data & tile_last) begin
      refund_child <= tile_child;
      refund_granules <= tile_granules - used_granules;
    end
  end

  // credit updates: returns, the refund of a short tile, and the tile just taken
  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [7:0] total;
      total = 8'(granule_credit[p]) + 8'(ret_gran[2 * p]) + 8'(ret_gran[2 * p + 1]);
      if (refund_valid & (refund_child[3:1] == 3'(p))) begin
        total = total + 8'(refund_granules);
      end
      if (take & (chosen[3:1] == 3'(p))) begin
        total = total - 8'(head_granules);
      end
      if (!rst_n) begin
        granule_credit[p] <= 7'(GRANULES);
      end else begin
        granule_credit[p] <= 7'(total);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHILDREN; c++) begin
      logic [6:0] child_room;
      logic [2:0] slots;
      child_room = 7'(room[c]) + 7'(ret_gran[c]);
      slots = slot_credit[c] + 3'(ret_slot[c]);
      if (refund_valid & (refund_child == 4'(c))) begin
        child_room = child_room + 7'(refund_granules);
      end
      if (take & (chosen == 4'(c))) begin
        child_room = child_room - 7'(head_granules);
        slots = slots - 3'd1;
      end
      if (!rst_n) begin
        room[c] <= 6'(CHILD_GRANULE_CAP);
        slot_credit[c] <= 3'(SEGMENT_SLOTS);
      end else begin
        room[c] <= 6'(child_room);
        slot_credit[c] <= slots;
      end
    end
  end

  // idle: nothing being sent and every credit home
  logic all_home;

  always_comb begin
    all_home = 1'b1;
    for (int p = 0; p < PARTITIONS; p++) begin
      all_home &= (granule_credit[p] == 7'(GRANULES));
    end
    for (int c = 0; c < CHILDREN; c++) begin
      all_home &= (slot_credit[c] == 3'(SEGMENT_SLOTS));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= (state == S_IDLE) & ~head_valid & all_home;
    end
  end

  // credits never exceed their reset values
  for (genvar c = 0; c < CHILDREN; c++) begin : g_check_child
    assert property (@(posedge clk) disable iff (!rst_n) slot_credit[c] <= 3'(SEGMENT_SLOTS));
    assert property (@(posedge clk) disable iff (!rst_n) room[c] <= 6'(CHILD_GRANULE_CAP));
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_check_partition
    assert property (@(posedge clk) disable iff (!rst_n) granule_credit[p] <= 7'(GRANULES));
  end

endmodule
