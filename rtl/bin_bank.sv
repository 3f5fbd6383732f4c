// ---------------------------------------------------------------------------
// bin_bank.sv    Bin bank pipeline and SRAM update loop
// ---------------------------------------------------------------------------

module bin_bank #(
  parameter int BANK = 0
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,

  // bank queue head
  input  logic           update_valid,
  output logic           update_ready,
  input  logic [11:0]    update_bin,
  input  logic [31:0]    update_entry,
  input  logic           update_same_word,

  // frame shadow
  input  logic [31:6]    shadow_list_base,
  input  logic [31:6]    shadow_pool_base,
  input  logic [19:0]    shadow_slice_chunks,
  input  logic [12:0]    shadow_threshold,

  // frame control
  input  logic           frame_start,
  input  logic           walk_start,
  input  logic           clear_active,
  input  logic [7:0]     clear_address,
  output logic           bank_idle,

  // appends to the list writer
  output logic           append_valid,
  input  logic           append_ready,
  output logic [11:0]    append_bin,
  output logic [31:2]    append_address,
  output logic [31:0]    append_entry,
  output logic           append_link_valid,
  output logic [31:6]    append_link,
  output logic           append_close,

  // records to the mode unit
  output logic           record_valid,
  input  logic           record_ready,
  output logic [1:0]     record_kind,
  output logic [11:0]    record_bin,
  output logic [31:0]    record_payload,

  // error injection
  input  logic           inject_parity,
  output logic           inject_done,

  // events
  output logic           tile_update,
  output logic           list_append,
  output logic           crossing,
  output logic           disabled_drop,
  output logic           parity_error,
  output logic [11:0]    parity_bin,
  output logic           pool_exhausted
);

  localparam logic [1:0]  MODE_LIST        = 2'd0;
  localparam logic [1:0]  MODE_DIRECT      = 2'd1;
  localparam logic [1:0]  MODE_DISABLED    = 2'd2;
  localparam logic [1:0]  MODE_UNUSED      = 2'd3;

  localparam logic [1:0]  RECORD_PRIMITIVE = 2'd1;
  localparam logic [1:0]  RECORD_TAIL      = 2'd2;
  localparam logic [1:0]  RECORD_CLOSE     = 2'd3;

  // disabled mode, count 0, even parity
  localparam logic [15:0] FIELD_DISABLED   = 16'hC000;

  localparam int          APPEND_WIDTH     = 102;
  localparam int          RECORD_WIDTH     = 46;
  localparam int          OUTPUT_DEPTH     = 3;

  localparam logic        BANK_ROW         = BANK[1];
  localparam logic        BANK_COLUMN      = BANK[0];

  // ---------------------------------------------------------------------------
  // SRAM slot phase
  // ---------------------------------------------------------------------------

  // Banks 0 and 1 read on one edge and banks 2 and 3 on the next, so that
  // each pair of banks sharing a list writer lane delivers on opposite cycles.
  logic write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= BANK_ROW;
    end else begin
      write_slot <= ~write_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic [1:0]   append_count;
  logic [1:0]   record_count;
  logic         output_room;

  logic         walk_active;
  logic [7:0]   walk_word;
  logic [3:0]   walk_handled;

  logic         result_valid;
  logic [7:0]   result_word;
  logic [63:0]  result_count;
  logic [127:0] result_tail;

  logic         read_update;
  logic         read_walk;
  logic         read_busy;
  logic         chain_issue;
  logic         update_issue;
  logic         walk_issue;
  logic [7:0]   update_word;
  logic [7:0]   read_word;

  // Room counts the result still in the read stage, and never a pop at the
  // same edge, so that no lane ready reaches the issue path.
  assign read_busy    = read_update | read_walk;
  assign output_room  = (append_count != 2'd3) & ~(append_count[1] & read_busy) & (record_count != 2'd3) & ~(record_count[1] & read_busy);

  // A write edge issues the head only when it continues the word of the
  // update in the read stage, which is the entry queued just before it.
  assign chain_issue  = write_slot & update_same_word & read_update;
  assign update_ready = (~write_slot | chain_issue) & ~walk_active & ~clear_active & output_room;
  assign update_issue = update_valid & update_ready;
  assign walk_issue   = ~write_slot & walk_active & ~clear_active & output_room;

  assign update_word  = {update_bin[11:7], update_bin[5:3]};
  assign read_word    = walk_active ? walk_word : update_word;

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [63:0]  count_write_data;
  logic [127:0] tail_write_data;
  logic [63:0]  count_read_data;
  logic [127:0] tail_read_data;

  assign ram_write        = clear_active | (write_slot & result_valid);
  assign ram_enable       = ram_write | (update_issue & ~write_slot) | walk_issue;
  assign ram_address      = clear_active ? clear_address : (write_slot ? result_word : read_word);
  assign count_write_data = clear_active ? 64'd0 : result_count;
  assign tail_write_data  = clear_active ? 128'd0 : result_tail;

  sram_256x64 u_count_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (count_write_data),
    .read_data    (count_read_data)
  );

  sram_256x128 u_tail_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (tail_write_data),
    .read_data    (tail_read_data)
  );

  // ---------------------------------------------------------------------------
  // Read stage registers
  // ---------------------------------------------------------------------------

  logic         read_forward;
  logic [3:0]   read_field;
  logic [3:0]   select_ram;
  logic [3:0]   select_result;
  logic [11:0]  read_bin;
  logic [31:0]  read_entry;
  logic [7:0]   read_word_q;
  logic [31:6]  read_first_chunk;
  logic         read_clock;
  logic         update_forward;
  logic [3:0]   update_field;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (update_issue | walk_issue | reset),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_update <= 1'b0;
      read_walk   <= 1'b0;
    end else begin
      read_update <= update_issue;
      read_walk   <= walk_issue;
    end
  end

  // The word written at the next edge is still in the result register, so an
  // update of the same word takes it from there in place of the SRAM data.
  // A chained update always does, because its SRAM is not read.
  assign update_forward = write_slot | (result_valid & ~walk_active & (result_word == update_word));
  assign update_field   = 4'b0001 << update_bin[2:1];

  always_ff @(posedge read_clock) begin
    read_forward     <= update_forward;
    read_field       <= update_field;
    select_ram       <= update_forward ? 4'd0 : update_field;
    select_result    <= update_forward ? update_field : 4'd0;
    read_bin         <= update_bin;
    read_entry       <= update_entry;
    read_word_q      <= read_word;
    read_first_chunk <= shadow_list_base + {14'd0, update_bin};
  end

  // ---------------------------------------------------------------------------
  // Frame constants and pool slice
  // ---------------------------------------------------------------------------

  logic         threshold_zero;
  logic [12:0]  threshold_last;
  logic [31:6]  slice_base;
  logic [31:6]  next_chunk;
  logic [31:6]  following_chunk;
  logic [19:0]  chunks_left;
  logic         slice_empty;
  logic         one_left;
  logic         allocate_event;
  logic         allocate_taken;
  logic [31:6]  chunk;
  logic         chunk_none;

  always_ff @(posedge clk) begin
    threshold_zero <= shadow_threshold == 13'd0;
    threshold_last <= shadow_threshold - 13'd1;
  end

  assign slice_base = shadow_pool_base + 26'(shadow_slice_chunks * BANK);

  // The registers move one edge after an allocation, so that the loop drives
  // a single flop. A chained update right behind it takes the following chunk.
  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_taken <= 1'b0;
    end else if (frame_start) begin
      allocate_taken <= 1'b0;
    end else begin
      allocate_taken <= allocate_event;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_chunk  <= '0;
      chunks_left <= '0;
      slice_empty <= 1'b1;
      one_left    <= 1'b0;
    end else if (frame_start) begin
      next_chunk  <= slice_base;
      chunks_left <= shadow_slice_chunks;
      slice_empty <= shadow_slice_chunks == 20'd0;
      one_left    <= shadow_slice_chunks == 20'd1;
    end else if (allocate_taken) begin
      next_chunk  <= following_chunk;
      chunks_left <= chunks_left - 20'd1;
      slice_empty <= one_left;
      one_left    <= chunks_left == 20'd2;
    end
  end

  // The following chunk is one past the next chunk. After a frame start it
  // is taken from the new next chunk one cycle later, which keeps a second
  // adder off the path from the frame shadow, and allocate_taken, which the
  // frame start clears, cannot select it in that cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      following_chunk <= '0;
    end else if (allocate_taken & ~frame_start) begin
      following_chunk <= following_chunk + 26'd1;
    end else begin
      following_chunk <= next_chunk + 26'd1;
    end
  end

  assign chunk      = allocate_taken ? following_chunk : next_chunk;
  assign chunk_none = allocate_taken ? one_left : slice_empty;

  // ---------------------------------------------------------------------------
  // Bank loop
  // ---------------------------------------------------------------------------

  logic [63:0]  count_word;
  logic [127:0] tail_word;
  logic [15:0]  field;
  logic [31:2]  tail;
  logic [12:0]  count;
  logic [1:0]   mode;
  logic         count_zero;
  logic         parity_good;
  logic         list_mode;
  logic         direct_send;
  logic         list_add;
  logic         disabled_hit;

  logic [31:2]  entry_address;
  logic [31:2]  tail_next;
  logic         chunk_end;
  logic         threshold_close;
  logic         exhausted;
  logic         close;
  logic         allocate;
  logic [12:0]  new_count;
  logic         new_count_odd;
  logic [31:0]  new_tail;
  logic [15:0]  new_field;
  logic [15:0]  written_field;
  logic         inject_apply;

  logic [63:0]  merged_count;
  logic [127:0] merged_tail;

  // forward and field select
  assign count_word = read_forward ? result_count : count_read_data;
  assign tail_word  = read_forward ? result_tail : tail_read_data;

  always_comb begin
    field = '0;
    tail  = '0;
    for (int i = 0; i < 4; i++) begin
      field = field | ({16{select_ram[i]}} & count_read_data[16*i +: 16]) | ({16{select_result[i]}} & result_count[16*i +: 16]);
      tail  = tail | ({30{select_ram[i]}} & tail_read_data[32*i+2 +: 30]) | ({30{select_result[i]}} & result_tail[32*i+2 +: 30]);
    end
  end

  assign count = field[12:0];
  assign mode  = field[14:13];

  // Both count tests run on all four fields of both sources and are selected
  // afterwards, to keep the 13-bit compare off the select path.
  logic [3:0]   ram_last;
  logic [3:0]   result_last;
  logic [3:0]   ram_zero;
  logic [3:0]   result_zero;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ram_last[i]    = count_read_data[16*i +: 13] == threshold_last;
      result_last[i] = result_count[16*i +: 13] == threshold_last;
      ram_zero[i]    = count_read_data[16*i +: 13] == 13'd0;
      result_zero[i] = result_count[16*i +: 13] == 13'd0;
    end
  end

  // field check
  assign count_zero   = ((select_ram & ram_zero) | (select_result & result_zero)) != 4'd0;
  assign parity_good  = ~(^field) & (mode != MODE_UNUSED);
  assign list_mode    = parity_good & (mode == MODE_LIST);
  assign direct_send  = (parity_good & (mode == MODE_DIRECT)) | (list_mode & threshold_zero);
  assign list_add     = list_mode & ~threshold_zero;
  assign disabled_hit = ~parity_good | (mode == MODE_DISABLED);

  // Entry and chunk allocation. The tail of an open list never points past
  // offset 56 of its chunk, so its increment stays within bits 5:2.
  assign entry_address   = count_zero ? {read_first_chunk, 4'd0} : tail;
  assign tail_next       = count_zero ? {read_first_chunk, 4'd1} : {tail[31:6], tail[5:2] + 4'd1};
  assign chunk_end       = ~count_zero & (tail[5:2] == 4'd14);
  assign threshold_close = ((select_ram & ram_last) | (select_result & result_last)) != 4'd0;
  assign exhausted       = chunk_end & ~threshold_close & chunk_none;
  assign close           = threshold_close | exhausted;
  assign allocate        = chunk_end & ~threshold_close & ~chunk_none;
  assign new_tail        = allocate ? {chunk, 6'd0} : {tail_next, 2'd0};

  // The stored parity of a list bin equals the parity of its count, and the
  // increment flips it when the lowest zero bit of the count is at an even
  // position, so the new parity needs no XOR tree after the adder.
  always_comb begin
    new_count_odd = field[15];
    for (int i = 0; i < 13; i += 2) begin
      if (~count[i] & ((count & 13'((1 << i) - 1)) == 13'((1 << i) - 1))) begin
        new_count_odd = ~field[15];
      end
    end
  end

  assign new_count = count + 13'd1;
  assign new_field = {new_count_odd ^ close, 1'b0, close, new_count};

  always_comb begin
    if (~parity_good) begin
      written_field = FIELD_DISABLED;
    end else if (list_add) begin
      written_field = new_field;
    end else begin
      written_field = field;
    end
    written_field[15] = written_field[15] ^ inject_apply;
  end

  // Chained updates run in consecutive cycles, and the request clears only
  // one edge after inject_done, so the done flag blocks a second use.
  assign inject_apply = read_update & inject_parity & ~inject_done;

  // A bin with a parity error is disabled and its tail is never read again,
  // so the tail write leaves the parity check out of its select.
  logic         tail_write;

  assign tail_write = (mode == MODE_LIST) & ~threshold_zero;

  // merge
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      merged_count[16*i +: 16] = read_field[i] ? written_field : count_word[16*i +: 16];
      merged_tail[32*i +: 32]  = (read_field[i] & tail_write) ? new_tail : tail_word[32*i +: 32];
    end
  end

  assign allocate_event = read_update & list_add & allocate;

  // ---------------------------------------------------------------------------
  // Frame-end walk
  // ---------------------------------------------------------------------------

  logic [3:0]   walk_token;
  logic [3:0]   walk_error;
  logic [3:0]   walk_pending;
  logic [3:0]   walk_pick;
  logic [1:0]   walk_field;
  logic         walk_word_done;
  logic         walk_send;
  logic         walk_bad;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      walk_error[i] = (^count_read_data[16*i +: 16]) | (count_read_data[16*i+13 +: 2] == MODE_UNUSED);
      walk_token[i] = ~walk_error[i] & (count_read_data[16*i+13 +: 2] == MODE_LIST) & (count_read_data[16*i +: 13] != 13'd0);
    end
  end

  assign walk_pending   = (walk_token | walk_error) & ~walk_handled;
  assign walk_pick      = walk_pending & ~(walk_pending - 4'd1);
  assign walk_word_done = (walk_pending & ~walk_pick) == 4'd0;
  assign walk_send      = read_walk & ((walk_pick & walk_token) != 4'd0);
  assign walk_bad       = read_walk & ((walk_pick & walk_error) != 4'd0);

  always_comb begin
    walk_field = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (walk_pick[i]) begin
        walk_field = 2'(i);
      end
    end
  end

  // A word is read again for each bin that needs a tail token or reports a
  // parity error, and cleared after its last read.
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_active  <= 1'b0;
      walk_word    <= '0;
      walk_handled <= '0;
    end else if (walk_start) begin
      walk_active  <= 1'b1;
      walk_word    <= '0;
      walk_handled <= '0;
    end else if (read_walk) begin
      if (walk_word_done) begin
        walk_active  <= walk_word != 8'd255;
        walk_word    <= walk_word + 8'd1;
        walk_handled <= '0;
      end else begin
        walk_handled <= walk_handled | walk_pick;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------

  logic         result_load;
  logic         result_clock;

  assign result_load = read_update | (read_walk & walk_word_done);

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | reset),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
    end else if (write_slot) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge result_clock) begin
    if (read_walk) begin
      result_count <= '0;
      result_tail  <= '0;
    end else begin
      result_count <= merged_count;
      result_tail  <= merged_tail;
    end
    result_word <= read_word_q;
  end

  // ---------------------------------------------------------------------------
  // Append queue
  // ---------------------------------------------------------------------------

  logic                     append_push;
  logic                     append_pop;
  logic [1:0]               append_write_pointer;
  logic [1:0]               append_read_pointer;
  logic [APPEND_WIDTH-1:0]  append_data;
  logic [APPEND_WIDTH-1:0]  append_store [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0]  append_clock;

  assign append_push = read_update & list_add;
  assign append_pop  = append_valid & append_ready;
  assign append_data = {read_bin, entry_address, read_entry, allocate, chunk, close};

  always_ff @(posedge clk) begin
    if (reset) begin
      append_count         <= '0;
      append_write_pointer <= '0;
      append_read_pointer  <= '0;
    end else begin
      append_count <= append_count + {1'b0, append_push} - {1'b0, append_pop};
      if (append_push) begin
        append_write_pointer <= (append_write_pointer == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : append_write_pointer + 2'd1;
      end
      if (append_pop) begin
        append_read_pointer <= (append_read_pointer == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : append_read_pointer + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_append_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((append_push & (append_write_pointer == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clock (append_clock[i])
    );

    logic [APPEND_WIDTH-1:0] store;

    always_ff @(posedge append_clock[i]) begin
      store <= append_data;
    end

    assign append_store[i] = store;
  end

  assign append_valid = append_count != 2'd0;
  assign {append_bin, append_address, append_entry, append_link_valid, append_link, append_close} = append_store[append_read_pointer];

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------

  logic                     record_push;
  logic                     record_pop;
  logic [1:0]               record_write_pointer;
  logic [1:0]               record_read_pointer;
  logic [RECORD_WIDTH-1:0]  record_data;
  logic [RECORD_WIDTH-1:0]  record_store [OUTPUT_DEPTH];
  logic [OUTPUT_DEPTH-1:0]  record_clock;
  logic [11:0]              walk_bin;

  assign walk_bin    = {read_word_q[7:3], BANK_ROW, read_word_q[2:0], walk_field, BANK_COLUMN};
  assign record_push = (read_update & (direct_send | (list_add & close))) | walk_send;
  assign record_pop  = record_valid & record_ready;

  always_comb begin
    if (read_walk) begin
      record_data = {RECORD_TAIL, walk_bin, tail_read_data[walk_field*32 +: 32]};
    end else if (direct_send) begin
      record_data = {RECORD_PRIMITIVE, read_bin, read_entry};
    end else begin
      record_data = {RECORD_CLOSE, read_bin, new_tail};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_count         <= '0;
      record_write_pointer <= '0;
      record_read_pointer  <= '0;
    end else begin
      record_count <= record_count + {1'b0, record_push} - {1'b0, record_pop};
      if (record_push) begin
        record_write_pointer <= (record_write_pointer == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : record_write_pointer + 2'd1;
      end
      if (record_pop) begin
        record_read_pointer <= (record_read_pointer == 2'(OUTPUT_DEPTH - 1)) ? 2'd0 : record_read_pointer + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_record_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      ((record_push & (record_write_pointer == 2'(i))) | reset),
      .test_enable (scan_en),
      .gated_clock (record_clock[i])
    );

    logic [RECORD_WIDTH-1:0] store;

    always_ff @(posedge record_clock[i]) begin
      store <= record_data;
    end

    assign record_store[i] = store;
  end

  assign record_valid = record_count != 2'd0;
  assign {record_kind, record_bin, record_payload} = record_store[record_read_pointer];

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_update    <= 1'b0;
      list_append    <= 1'b0;
      crossing       <= 1'b0;
      disabled_drop  <= 1'b0;
      parity_error   <= 1'b0;
      pool_exhausted <= 1'b0;
      inject_done    <= 1'b0;
    end else begin
      tile_update    <= read_update;
      list_append    <= read_update & list_add;
      crossing       <= read_update & list_add & close;
      disabled_drop  <= read_update & disabled_hit;
      parity_error   <= (read_update & ~parity_good) | walk_bad;
      pool_exhausted <= read_update & list_add & exhausted;
      inject_done    <= inject_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (read_walk) begin
      parity_bin <= walk_bin;
    end else begin
      parity_bin <= read_bin;
    end
  end

  assign bank_idle = ~read_update & ~read_walk & ~result_valid & ~walk_active & (append_count == 2'd0) & (record_count == 2'd0);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // output FIFOs
  assert property (@(posedge clk) disable iff (reset) append_push |-> append_count != 2'(OUTPUT_DEPTH));
  assert property (@(posedge clk) disable iff (reset) record_push |-> record_count != 2'(OUTPUT_DEPTH));

  // chained issue
  assert property (@(posedge clk) disable iff (reset) (update_issue & write_slot) |-> read_update & (update_word == read_word_q));

  // unwritten result
  assert property (@(posedge clk) disable iff (reset) (result_load & result_valid & ~write_slot) |-> read_word_q == result_word);

  // Each allocation takes the chunk after those already handed out in the
  // frame, and the count of chunks left moves once for every allocation.
  assert property (@(posedge clk) disable iff (reset) allocate_event |-> ~chunk_none & (chunk == slice_base + {6'd0, shadow_slice_chunks - chunks_left + 20'(allocate_taken)}));
  assert property (@(posedge clk) disable iff (reset) ~$past(reset) & ~$past(frame_start) |-> (allocate_taken == $past(allocate_event)) & (chunks_left == $past(chunks_left) - 20'($past(allocate_taken))));

endmodule
