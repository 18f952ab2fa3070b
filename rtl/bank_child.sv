// Child decompressor: expands the segments of one child into 16-byte rows for its PE row.
// The read sequencer walks a segment's granule list and reads the next store word into a window
// of two words only when the rows ahead of it are few enough for its first row to reach the port
// within 8 cycles of the read. The align stage takes one chunk of LANES output bytes a cycle and
// spends a PE credit on the first chunk of each row. Two more stages rotate the record out of the
// window and send it through the crossbar into the output register.
module bank_child
  import wsb_pkg::*;
(
  input  logic                 clk,
  input  logic                 free_clk,
  input  logic                 rst_n,

  input  logic                 push,
  input  logic [5:0]           push_granule,
  input  logic                 push_format,
  input  logic                 push_fp8,
  input  logic [8:0]           push_rows,
  input  logic [7:0]           push_beats,
  input  logic [9:0]           push_base,
  input  logic [7:0]           push_tag,
  input  logic                 push_abort,

  output logic                 read_request,
  output logic [7:0]           read_address,
  input  logic                 read_grant,
  input  logic [WORD_BITS-1:0] read_data,

  output logic                 release_valid,
  output logic [5:0]           release_granule,
  output logic [5:0]           link_address,
  input  logic [5:0]           link_data,

  input  logic                 credit_return,

  output logic                 finish_slot,
  output logic                 finish_done,
  output logic                 finish_error,
  output logic                 finish_overrun,
  output logic [7:0]           finish_tag,

  output logic                 pe_row_valid,
  output logic                 pe_row_last,
  output logic                 pe_row_fp8,
  output logic [9:0]           pe_row_addr,
  output logic [127:0]         pe_row_data,

  output logic                 busy
);

  localparam int L = LANES;
  localparam int VIEW_BYTES = 18;
  localparam int WINDOW_BYTES = 2 * WORD_BYTES;

  // Rows that may stand ahead of a word when it is granted. A run-length word can be aligned
  // 4 cycles after its grant, a row reaches the port 3 cycles after it is aligned, and moving to
  // the next segment costs one cycle. Below 16 lanes a row takes two cycles.
  localparam int RLE_LIMIT = (L == 16) ? 5 : 2;
  localparam int NEXT_SEGMENT_LIMIT = (L == 16) ? 4 : 1;

  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = 2'(bits[2*i]) + 2'(bits[2*i + 1]);
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = 4'(quads[2*i]) + 4'(quads[2*i + 1]);
    end
    return 5'(octets[0]) + 5'(octets[1]);
  endfunction

  // segment queue

  logic [3:0]      queue_valid;
  logic [1:0]      queue_write;
  logic [5:0]      queue_granule [4];
  logic            queue_format [4];
  logic            queue_fp8 [4];
  logic [8:0]      queue_rows [4];
  logic [7:0]      queue_beats [4];
  logic [9:0]      queue_base [4];
  logic [7:0]      queue_tag [4];
  logic            queue_abort [4];
  logic [8:0]      queue_start [4];

  logic            pop;
  logic [1:0]      align_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
    end else if (push) begin
      queue_write <= queue_write + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (push && queue_write == 2'(e)) begin
          queue_valid[e] <= 1'b1;
        end else if (pop && align_index == 2'(e)) begin
          queue_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (push && queue_write == 2'(e)) begin
        queue_granule[e] <= push_granule;
        queue_format[e] <= push_format;
        queue_fp8[e] <= push_fp8;
        queue_rows[e] <= push_rows;
        queue_beats[e] <= push_beats;
        queue_base[e] <= push_base;
        queue_tag[e] <= push_tag;
        queue_abort[e] <= push_abort;
      end
    end
  end

  // read sequencer

  logic [1:0]  read_index;
  logic        read_loaded;
  logic [5:0]  read_granule;
  logic [1:0]  read_word;
  logic [7:0]  read_words_left;
  logic [5:0]  read_granules_left;
  logic        read_walk;
  logic        read_first;
  logic        read_rle;
  logic [8:0]  tail_word;
  logic        request;

  logic        read_load;
  logic        granted;
  logic        granule_end;
  logic        walk_release;
  logic        read_finish;
  logic        stop_reads;
  logic        want_read;

  // align state used by the sequencer
  logic        align_active;
  logic        align_done;
  logic        align_rle;
  logic [8:0]  align_rows;
  logic [8:0]  rows_done;
  logic [13:0] head;

  assign read_load = !read_loaded && queue_valid[read_index]
                  && (read_index == align_index || read_index == align_index + 2'd1);
  assign granted = request && read_grant;
  assign granule_end = read_word == 2'd3 || read_words_left == 8'd1;
  assign walk_release = read_loaded && read_walk;
  assign read_finish = (walk_release && read_granules_left == 6'd1)
                    || (granted && read_words_left == 8'd1);
  assign stop_reads = read_loaded && !read_walk && align_active && align_done
                   && read_index == align_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 2'd0;
      read_loaded <= 1'b0;
      read_granule <= 6'd0;
      read_word <= 2'd0;
      read_words_left <= 8'd0;
      read_granules_left <= 6'd0;
      read_walk <= 1'b0;
      read_first <= 1'b0;
      read_rle <= 1'b0;
    end else if (read_load) begin
      read_loaded <= 1'b1;
      read_granule <= queue_granule[read_index];
      read_word <= 2'd0;
      read_words_left <= queue_beats[read_index];
      read_granules_left <= 6'((9'(queue_beats[read_index]) + 9'd3) >> 2);
      read_walk <= queue_abort[read_index];
      read_first <= 1'b1;
      read_rle <= queue_format[read_index];
    end else if (read_finish) begin
      read_loaded <= 1'b0;
      read_index <= read_index + 2'd1;
    end else if (walk_release) begin
      read_granule <= link_data;
      read_granules_left <= read_granules_left - 6'd1;
    end else if (granted) begin
      read_word <= read_word + 2'd1;
      read_words_left <= read_words_left - 8'd1;
      read_first <= 1'b0;
      if (granule_end) begin
        read_granule <= link_data;
        read_granules_left <= read_granules_left - 6'd1;
      end
    end else if (stop_reads) begin
      read_walk <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      queue_start[read_index] <= tail_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_word <= 9'd0;
    end else if (granted) begin
      tail_word <= tail_word + 9'd1;
    end
  end

  // A request is dropped for one cycle after each grant, so the decision below always sees the
  // tail of the words already granted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (request) begin
      request <= !read_grant && !stop_reads;
    end else begin
      request <= want_read;
    end
  end

  assign read_request = request;
  assign read_address = {read_granule, read_word};
  assign link_address = read_granule;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_granule <= 6'd0;
    end else begin
      release_valid <= walk_release || (granted && granule_end);
      release_granule <= read_granule;
    end
  end

  // window of two store words

  logic                      land;
  logic                      land_first;
  logic                      land_rle;
  logic [8:0]                fill_word;
  logic [8:0]                fill_position_word;
  logic [1:0][WORD_BITS-1:0] window;
  logic [2*WORD_BITS-1:0]    window_bits;
  logic [31:0][12:0]         window_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land <= 1'b0;
      land_first <= 1'b0;
      land_rle <= 1'b0;
    end else begin
      land <= granted;
      if (granted) begin
        land_first <= read_first;
        land_rle <= read_rle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (land) begin
      window[fill_word[0]] <= read_data;
    end
  end

  assign window_bits = window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_word <= 9'd0;
    end else if (land) begin
      fill_word <= fill_word + 9'd1;
    end
  end

  // run-length output positions, two cycles after landing
  logic               position_start;
  logic               position_start_first;
  logic               position_start_rle;
  logic               position_start_slot;
  logic               position_done;
  logic               position_done_rle;
  logic               position_done_slot;
  logic [15:0][12:0]  position_value;
  logic [12:0]        position_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_start <= 1'b0;
      position_start_first <= 1'b0;
      position_start_rle <= 1'b0;
      position_start_slot <= 1'b0;
    end else begin
      position_start <= land;
      if (land) begin
        position_start_first <= land_first;
        position_start_rle <= land_rle;
        position_start_slot <= fill_word[0];
      end
    end
  end

  bank_rle_position u_position (
    .clk(clk),
    .rst_n(rst_n),
    .start(position_start),
    .start_first(position_start_first),
    .start_rle(position_start_rle),
    .start_slot(position_start_slot),
    .word(window[position_start_slot]),
    .done(position_done),
    .done_rle(position_done_rle),
    .done_slot(position_done_slot),
    .position(position_value),
    .total(position_total)
  );

  always_ff @(posedge clk) begin
    if (position_done && position_done_rle) begin
      for (int i = 0; i < 16; i++) begin
        window_position[16*position_done_slot + i] <= position_value[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_position_word <= 9'd0;
    end else if (position_done) begin
      fill_position_word <= fill_position_word + 9'd1;
    end
  end

  // align: one bitmap record, or one run-length row, per cycle (two chunks below 16 lanes)

  logic        align_fp8;
  logic        align_abort;
  logic [9:0]  align_base;
  logic [7:0]  align_tag;
  logic [8:0]  segment_start;
  logic [8:0]  segment_beats;
  logic [13:0] segment_end;
  logic        row_open;
  logic        chunk;
  logic        stop_check;
  logic        error_underrun;
  logic        error_overrun;
  logic [3:0]  credits;

  logic               align_load;
  logic [1:0]         load_index;
  logic               go;
  logic signed [13:0] fill_distance;
  logic signed [13:0] end_distance;
  logic signed [13:0] available;
  logic               data_complete;
  logic               position_complete;
  logic [8:0]         end_gap;

  always_comb begin
    fill_distance = signed'({fill_word, 5'd0} - head);
    end_distance = signed'(segment_end - head);
    available = (fill_distance < end_distance) ? fill_distance : end_distance;
    data_complete = fill_distance >= end_distance;
    end_gap = segment_end[13:5] - fill_position_word;
    position_complete = end_gap == 9'd0 || end_gap[8];
  end

  // Record sizes for a record starting at each window byte are worked out as words land,
  // so the record loop only has to pick one. The entry for the last byte of a word needs the
  // first byte of the next word and is finished when that word lands.
  function automatic logic [4:0] size_at(input logic [7:0] first, input logic [7:0] second);
    return 5'd2 + count16({8'd0, first}) + count16({8'd0, second});
  endfunction

  logic [WINDOW_BYTES-1:0][4:0] size_table;

  always_ff @(posedge clk) begin
    if (land) begin
      for (int x = 0; x < WORD_BYTES; x++) begin
        logic [7:0] next_byte;
        next_byte = (x < WORD_BYTES - 1) ? read_data[8*(x + 1) +: 8]
                  : window_bits[WORD_BITS * !fill_word[0] +: 8];
        size_table[WORD_BYTES * fill_word[0] + x] <= size_at(read_data[8*x +: 8], next_byte);
      end
      size_table[WORD_BYTES * !fill_word[0] + WORD_BYTES - 1]
        <= size_at(window_bits[WORD_BITS * !fill_word[0] + WORD_BITS - 8 +: 8], read_data[7:0]);
    end
  end

  logic [63:0] head_select;
  logic [4:0]  record_size;
  logic [4:0]  bitmap_consumed;
  logic       bitmap_ready;
  logic       bitmap_row_complete;
  logic       bitmap_underrun;

  always_comb begin
    record_size = 5'd0;
    for (int x = 0; x < WINDOW_BYTES; x++) begin
      record_size = record_size | ({5{head_select[x]}} & size_table[x]);
    end

    // The mask is trusted only once its two bytes are in, which also keeps unknown window
    // bytes out of the control logic in four-state simulation.
    if (L == 16 || !chunk) begin
      bitmap_ready = available >= 14'sd2 && available >= signed'(14'(record_size));
    end else begin
      bitmap_ready = 1'b1;
    end

    // Below 16 lanes the head passes the whole record on its first chunk, and the second chunk
    // is taken from the view that already holds the record.
    bitmap_consumed = (L == 16 || !chunk) ? record_size : 5'd0;
    bitmap_row_complete = L == 16 || chunk;
    bitmap_underrun = !bitmap_ready && data_complete;
  end

  // Each slot remembers which word its output positions belong to, and whether that word is
  // part of the segment being aligned. Both are settled off the row loop.
  function automatic logic word_in_segment(input logic [8:0] word, input logic [8:0] start,
                                           input logic [8:0] beats);
    logic [8:0] from_start;
    from_start = word - start;
    return !from_start[8] && from_start < beats;
  endfunction

  logic [1:0][8:0] slot_word;
  logic [1:0]      slot_rle;
  logic [1:0]      slot_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_word <= '0;
      slot_rle <= 2'b00;
      slot_live <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        logic       arrive;
        logic [8:0] word;
        logic       rle;
        arrive = position_done && position_done_slot == 1'(s);
        word = arrive ? fill_position_word : slot_word[s];
        rle = arrive ? position_done_rle : slot_rle[s];
        slot_word[s] <= word;
        slot_rle[s] <= rle;
        if (align_load) begin
          slot_live[s] <= rle && word_in_segment(word, queue_start[load_index],
                                                 9'(queue_beats[load_index]));
        end else if (arrive) begin
          slot_live[s] <= rle && word_in_segment(word, segment_start, segment_beats);
        end
      end
    end
  end

  // Run-length pairs are judged where they stand in the window. Output positions rise along
  // the tile, so a pair of an earlier row can never match the current row, and only words
  // of the current segment need to be told apart from older ones.
  logic [3:0]       chunk_lane;
  logic [31:0]      pair_take;
  logic [1:0]       slot_closes;
  logic [31:0]      pair_last_lane;
  logic             rle_ready;
  logic             rle_row_complete;
  logic             rle_by_beyond;
  logic             rle_underrun;

  always_comb begin
    chunk_lane = (L == 16 || chunk) ? 4'd15 : 4'(L - 1);
    for (int p = 0; p < 32; p++) begin
      logic [12:0] position;
      logic        in_chunk;
      position = window_position[p];
      in_chunk = L == 16 || (chunk ? position[3:0] >= 4'(L) : position[3:0] < 4'(L));
      pair_take[p] = slot_live[p / 16] && position[12:4] == rows_done && in_chunk;
      pair_last_lane[p] = pair_take[p] && position[3:0] == 4'd15;
    end

    // Positions rise along a word, so its last pair tells whether any pair of the word reaches
    // the end of the chunk.
    for (int s = 0; s < 2; s++) begin
      slot_closes[s] = slot_live[s] && window_position[16*s + 15] >= {rows_done, chunk_lane};
    end
    rle_ready = |slot_closes;
    rle_row_complete = rle_ready && (L == 16 || chunk);
    rle_by_beyond = !(|pair_last_lane);
    rle_underrun = !rle_ready && position_complete;
  end

  // the run-length head follows the last pair taken
  logic [1:0]       slot_any;
  logic [1:0][3:0]  slot_last;
  logic             later_slot;
  logic             head_slot;
  logic [13:0]      rle_head;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_any[s] = |pair_take[16*s +: 16];
      slot_last[s] = 4'd0;
      for (int i = 0; i < 16; i++) begin
        if (pair_take[16*s + i]) begin
          slot_last[s] = 4'(i);
        end
      end
    end
    later_slot = fill_position_word[0] ^ 1'b1;
    head_slot = slot_any[later_slot] ? later_slot : !later_slot;
    rle_head = {slot_word[head_slot], slot_last[head_slot], 1'b0} + 14'd2;
  end

  // advance
  logic        ready;
  logic        row_complete;
  logic        underrun;
  logic        final_row;
  logic [8:0]  rows_left;
  logic [13:0] head_after;

  assign ready = align_rle ? rle_ready : bitmap_ready;
  assign row_complete = align_rle ? rle_row_complete : bitmap_row_complete;
  assign underrun = align_active && !align_done && !ready
                 && (align_rle ? rle_underrun : bitmap_underrun);
  assign go = align_active && !align_done && ready && (row_open || credits != 4'd0);

  // The byte offset is added on its own and the word position takes only the carry.
  logic [5:0]  bitmap_low;
  logic [13:0] bitmap_head;

  assign bitmap_low = {1'b0, head[4:0]} + {1'b0, bitmap_consumed};
  assign bitmap_head = {bitmap_low[5] ? head[13:5] + 9'd1 : head[13:5], bitmap_low[4:0]};
  assign head_after = !align_rle ? bitmap_head
                    : (|slot_any) ? rle_head : head;
  assign final_row = row_complete && rows_done == align_rows - 9'd1;
  assign rows_left = (align_active && !align_done) ? align_rows - rows_done : 9'd0;

  assign pop = align_active && align_done && read_index != align_index;
  assign load_index = pop ? align_index + 2'd1 : align_index;
  assign align_load = (!align_active || pop) && queue_valid[load_index]
                   && (read_index != load_index || read_loaded);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_active <= 1'b0;
      align_index <= 2'd0;
    end else begin
      if (pop) begin
        align_index <= align_index + 2'd1;
      end
      if (align_load) begin
        align_active <= 1'b1;
      end else if (pop) begin
        align_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 14'd0;
    end else if (align_load) begin
      head <= {queue_start[load_index], 5'd0};
    end else if (go) begin
      head <= head_after;
    end
  end

  // The window offset of the head is also kept one-hot. The record loop selects its size with
  // it, which spares the binary head bits a large fanout tree on the loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= 64'd1;
    end else if (align_load) begin
      head_select <= 64'd1 << {queue_start[load_index][0], 5'd0};
    end else if (go) begin
      head_select <= 64'd1 << head_after[5:0];
    end
  end

  // Once parsing stops, the head marks the end of the bytes parsed, and any later beat of the
  // segment is an overrun. The check runs in the next cycle, off the record loop, and may meet
  // the segment's finish.
  logic [13:0] stop_last;
  logic [8:0]  stop_word_gap;

  assign stop_last = head - 14'd1;
  assign stop_word_gap = segment_end[13:5] - stop_last[13:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_done <= 1'b0;
      align_rle <= 1'b0;
      align_abort <= 1'b0;
      align_rows <= 9'd0;
      segment_start <= 9'd0;
      segment_beats <= 9'd0;
      segment_end <= 14'd0;
      rows_done <= 9'd0;
      row_open <= 1'b0;
      chunk <= 1'b0;
      stop_check <= 1'b0;
      error_underrun <= 1'b0;
      error_overrun <= 1'b0;
    end else if (align_load) begin
      align_done <= queue_abort[load_index];
      align_rle <= queue_format[load_index];
      align_abort <= queue_abort[load_index];
      align_rows <= queue_rows[load_index];
      segment_start <= queue_start[load_index];
      segment_beats <= 9'(queue_beats[load_index]);
      segment_end <= {queue_start[load_index] + 9'(queue_beats[load_index]), 5'd0};
      rows_done <= 9'd0;
      row_open <= 1'b0;
      chunk <= 1'b0;
      stop_check <= 1'b0;
      error_underrun <= 1'b0;
      error_overrun <= 1'b0;
    end else if (stop_check) begin
      stop_check <= 1'b0;
      if (stop_word_gap >= 9'd2) begin
        error_overrun <= 1'b1;
      end
    end else if (go) begin
      if (row_complete) begin
        rows_done <= rows_done + 9'd1;
        row_open <= 1'b0;
        chunk <= 1'b0;
      end else begin
        row_open <= 1'b1;
        chunk <= 1'b1;
      end
      if (final_row) begin
        align_done <= 1'b1;
        if (align_rle && rle_by_beyond) begin
          error_overrun <= 1'b1;
        end else begin
          stop_check <= 1'b1;
        end
      end
    end else if (underrun) begin
      align_done <= 1'b1;
      error_underrun <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (align_load) begin
      align_fp8 <= queue_fp8[load_index];
      align_base <= queue_base[load_index];
      align_tag <= queue_tag[load_index];
    end
  end

  logic overrun;

  assign overrun = error_overrun || (stop_check && stop_word_gap >= 9'd2);
  assign finish_slot = pop;
  assign finish_done = pop && !align_abort && !error_underrun && !overrun;
  assign finish_error = pop && (error_underrun || overrun);
  assign finish_overrun = overrun;
  assign finish_tag = align_tag;

  // Bitmap records ahead of the tail are counted by a scan pointer that runs ahead of the head
  // at one record a cycle, over the same size table. Once it stops on a record that the landed
  // words do not complete, the records between the head and the scan pointer are exactly those
  // that stand ahead of the next word.
  logic [13:0] scan;
  logic [8:0]  scan_rows;
  logic [4:0]  scan_size;
  logic signed [13:0] scan_fill;
  logic signed [13:0] scan_end;
  logic        scan_step;
  logic [13:0] scan_next;

  always_comb begin
    scan_size = size_table[scan[5:0]];
    scan_fill = signed'({fill_word, 5'd0} - scan);
    scan_end = signed'(segment_end - scan);
    scan_step = align_active && !align_rle && scan_rows != align_rows
             && scan_fill >= 14'sd2 && scan_fill >= signed'(14'(scan_size))
             && scan_end >= 14'sd2 && scan_end >= signed'(14'(scan_size));
    scan_next = scan + 14'(scan_size);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= 14'd0;
      scan_rows <= 9'd0;
    end else if (align_load) begin
      scan <= {queue_start[load_index], 5'd0};
      scan_rows <= 9'd0;
    end else if (scan_step) begin
      scan <= scan_next;
      scan_rows <= scan_rows + 9'd1;
    end
  end

  // read decision

  localparam int CHUNKS = (L == 16) ? 1 : 2;

  logic [8:0]  requested_words;
  logic        room;
  logic [9:0]  work_ahead;
  logic        bitmap_allow;
  logic        rle_allow;
  logic        same_segment;
  logic        next_allow;

  // The last chunk of the first row that a word completes must leave the align stage within
  // 5 cycles of the grant, so at most 6 - CHUNKS cycles of align work may stand ahead of it.
  always_comb begin
    requested_words = tail_word - head[13:5];
    room = requested_words[8] || requested_words <= 9'd1;
    work_ahead = 10'(CHUNKS) * 10'(scan_rows - rows_done) - 10'(chunk);
    bitmap_allow = room && fill_word == tail_word && !scan_step
                && work_ahead <= 10'(6 - CHUNKS);

    rle_allow = fill_position_word == tail_word && room
             && position_total[12:4] <= rows_done + 9'(RLE_LIMIT);

    same_segment = align_active && read_index == align_index;
    next_allow = rows_left <= 9'(NEXT_SEGMENT_LIMIT) && room
              && (align_rle ? fill_position_word == tail_word : fill_word == tail_word);

    want_read = read_loaded && !read_walk && !stop_reads
             && (read_first ? same_segment && room || next_allow
                            : same_segment && (align_rle ? rle_allow : bitmap_allow));
  end

  // row stages: the record is rotated out of the window, then sent through the crossbar into
  // the output register

  logic         row_valid;
  logic         row_rle;
  logic         row_chunk;
  logic         row_complete_q;
  logic         row_final;
  logic [9:0]   row_address;
  logic         row_fp8;
  logic [5:0]   row_head;
  logic [31:0]  row_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= go;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      row_rle <= align_rle;
      row_chunk <= chunk;
      row_complete_q <= row_complete;
      row_final <= final_row;
      row_address <= align_base + 10'(rows_done);
      row_fp8 <= align_fp8;
      row_head <= head[5:0];
      row_take <= pair_take;
    end
  end

  logic [WINDOW_BYTES-1:0][7:0] rotate [7];

  always_comb begin
    rotate[6] = window;
    for (int b = 5; b >= 0; b--) begin
      for (int x = 0; x < WINDOW_BYTES; x++) begin
        rotate[b][x] = row_head[b] ? rotate[b + 1][(x + (1 << b)) % WINDOW_BYTES] : rotate[b + 1][x];
      end
    end
  end

  logic                       lane_valid;
  logic                       lane_rle;
  logic                       lane_chunk;
  logic                       lane_complete;
  logic                       lane_final;
  logic [9:0]                 lane_address;
  logic                       lane_fp8;
  logic [31:0]                lane_take;
  logic [VIEW_BYTES-1:0][7:0] view;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      lane_rle <= row_rle;
      lane_chunk <= row_chunk;
      lane_complete <= row_complete_q;
      lane_final <= row_final;
      lane_address <= row_address;
      lane_fp8 <= row_fp8;
      lane_take <= row_take;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid && !row_rle && !row_chunk) begin
      for (int j = 0; j < VIEW_BYTES; j++) begin
        view[j] <= rotate[0][j];
      end
    end
  end

  logic [15:0]         view_mask;
  logic [15:0]         lane_mask;
  logic [4:0]          lane_offset;
  logic [L:0][4:0]     lane_prefix;
  logic [L-1:0][7:0]   bitmap_lane;
  logic [L-1:0][7:0]   rle_lane;
  logic [L-1:0][7:0]   lane_byte;
  logic [127:0]        row_data;

  always_comb begin
    view_mask = {view[1], view[0]};
    lane_mask = lane_chunk ? 16'(32'(view_mask) >> L) : view_mask;
    lane_offset = lane_chunk ? 5'd2 + count16(view_mask & 16'((1 << L) - 1)) : 5'd2;

    // prefix counts of the mask, by doubling spans
    lane_prefix = '0;
    for (int j = 0; j < L; j++) begin
      lane_prefix[j + 1] = 5'(lane_mask[j]);
    end
    for (int level = 0; level < 4; level++) begin
      for (int j = L; j > 0; j--) begin
        if (j > (1 << level)) begin
          lane_prefix[j] = lane_prefix[j] + lane_prefix[j - (1 << level)];
        end
      end
    end

    for (int j = 0; j < L; j++) begin
      bitmap_lane[j] = lane_mask[j] ? view[lane_offset + lane_prefix[j]] : 8'd0;
    end

    // run-length values land on the lane of their output position within the chunk
    for (int j = 0; j < L; j++) begin
      rle_lane[j] = 8'd0;
      for (int p = 0; p < 32; p++) begin
        logic [3:0] lane;
        lane = 4'(window_position[p]);
        if (lane_take[p] && lane == (lane_chunk ? 4'(L + j) : 4'(j))) begin
          rle_lane[j] = rle_lane[j] | window_bits[16*p + 8 +: 8];
        end
      end
      lane_byte[j] = lane_rle ? rle_lane[j] : bitmap_lane[j];
    end

    if (lane_chunk) begin
      row_data = pe_row_data;
      for (int j = 0; j < 16 - L; j++) begin
        row_data[8*(L + j) +: 8] = lane_byte[j];
      end
    end else begin
      row_data = '0;
      for (int j = 0; j < L; j++) begin
        row_data[8*j +: 8] = lane_byte[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_row_valid <= 1'b0;
      pe_row_last <= 1'b0;
      pe_row_fp8 <= 1'b0;
      pe_row_addr <= 10'd0;
    end else begin
      pe_row_valid <= lane_valid && lane_complete;
      if (lane_valid) begin
        pe_row_last <= lane_final;
        pe_row_fp8 <= lane_fp8;
        pe_row_addr <= lane_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      pe_row_data <= row_data;
    end
  end

  // PE credits, on the ungated clock so that no returned credit is lost
  logic spend;

  assign spend = go && !row_open;

  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      credits <= 4'(PE_CREDITS);
    end else if (spend && !credit_return) begin
      credits <= credits - 4'd1;
    end else if (!spend && credit_return && credits != 4'(PE_CREDITS)) begin
      credits <= credits + 4'd1;
    end
  end

  assign busy = (|queue_valid) || request || land || position_start || position_done
             || row_valid || lane_valid || pe_row_valid || release_valid;

  // With credits in hand, the first row that a store word completes is at the port at most
  // 8 cycles after the word's read was granted. This bookkeeping feeds the assertion alone.

  logic [31:0]      bound_cycle;
  logic [3:0][13:0] bound_start;
  logic [3:0][31:0] bound_grant;
  logic [3:0]       bound_stalled;
  logic [2:0]       bound_count;
  logic [13:0]      bound_need;
  logic signed [13:0] bound_nearest;
  logic             bound_miss;

  always_comb begin
    bound_nearest = 14'sh1fff;
    for (int p = 0; p < 32; p++) begin
      logic signed [13:0] distance;
      distance = signed'({slot_word[p / 16], 4'(p % 16), 1'b0} + 14'd2 - head);
      if (slot_live[p / 16] && window_position[p] >= {rows_done, chunk_lane}
          && distance < bound_nearest) begin
        bound_nearest = distance;
      end
    end
    bound_need = align_rle ? head + bound_nearest : head + 14'(bitmap_consumed);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_cycle <= 32'd0;
      bound_count <= 3'd0;
      bound_stalled <= 4'd0;
      bound_miss <= 1'b0;
    end else begin
      logic [3:0][13:0] start;
      logic [3:0][31:0] grant;
      logic [3:0]       stalled;
      int               count;

      start = bound_start;
      grant = bound_grant;
      stalled = bound_stalled;
      count = int'(bound_count);
      bound_miss <= 1'b0;

      // words whose first row leaves the align stage now, to reach the port in three cycles
      for (int pass = 0; pass < 3; pass++) begin
        if (count > 0 && go && row_complete && signed'(start[0] - bound_need) < 0) begin
          if (!stalled[0] && bound_cycle + 32'd3 - grant[0] > 32'd8) begin
            bound_miss <= 1'b1;
          end
          start = start >> 14;
          grant = grant >> 32;
          stalled = stalled >> 1;
          count = count - 1;
        end
      end

      // words of a finished segment complete no row
      for (int pass = 0; pass < 4; pass++) begin
        if (count > 0 && align_load && signed'(start[0] - {queue_start[load_index], 5'd0}) < 0) begin
          start = start >> 14;
          grant = grant >> 32;
          stalled = stalled >> 1;
          count = count - 1;
        end
      end

      if (granted && count < 4) begin
        start[count] = {tail_word, 5'd0};
        grant[count] = bound_cycle;
        stalled[count] = 1'b0;
        count = count + 1;
      end

      if (align_active && !align_done && ready && !row_open && credits == 4'd0) begin
        stalled = 4'b1111;
      end

      bound_cycle <= bound_cycle + 32'd1;
      bound_start <= start;
      bound_grant <= grant;
      bound_stalled <= stalled;
      bound_count <= 3'(count);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !bound_miss);

  assert property (@(posedge clk) disable iff (!rst_n) !(granted && bound_count == 3'd4));

endmodule
