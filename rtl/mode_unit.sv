// ---------------------------------------------------------------------------
// mode_unit.sv    Tail-token fences, hold buffer and direct stream
// ---------------------------------------------------------------------------

module mode_unit #(
  parameter int TABLE = 12,
  parameter int HOLD  = 64
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // records from the banks
  input  logic [3:0]          record_valid,
  output logic [3:0]          record_ready,
  input  logic [3:0][1:0]     record_kind,
  input  logic [3:0][11:0]    record_bin,
  input  logic [3:0][31:0]    record_payload,

  // fences from the list writer
  input  logic [3:0]          close_sequence_valid,
  input  logic [3:0][7:0]     close_sequence,
  input  logic                response_valid,
  input  logic [7:0]          response_sequence,

  // frame markers
  input  logic                marker_valid,
  output logic                marker_ready,
  input  logic                marker_end,
  input  logic [23:0]         marker_id,
  output logic                marker_sent,
  output logic                mode_idle,

  // direct stream
  output logic                direct_valid,
  input  logic                direct_ready,
  output logic [95:0]         direct_data,

  // events
  output logic [1:0]          direct_records,
  output logic [1:0]          tail_tokens
);

  localparam logic [1:0] RECORD_PRIMITIVE = 2'd1;
  localparam logic [1:0] RECORD_TAIL      = 2'd2;
  localparam logic [1:0] RECORD_CLOSE     = 2'd3;
  localparam logic [1:0] RECORD_MARKER    = 2'd3;

  // The hold buffer is split between the two lanes, because a bin always
  // arrives on the lane of its bank.
  localparam int LANE_HOLD     = HOLD / 2;
  localparam int HOLD_POINTER  = $clog2(LANE_HOLD);
  localparam int HOLD_COUNT    = $clog2(LANE_HOLD + 1);
  localparam int SLOT_WIDTH    = $clog2(TABLE);

  // Sequence numbers can reach the unit ahead of their close records, by at
  // most the bank's record queue and the lane register.
  localparam int SEQUENCE_DEPTH = 4;
  localparam int QUEUE          = 3;

  // A bank has at most 5 table entries waiting for their numbers: 3 closes
  // in its append FIFO, 1 in the list writer's lane and 1 number registered.
  localparam int WAITING         = 8;
  localparam int WAITING_POINTER = $clog2(WAITING);

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  logic [1:0]         lane_valid;
  logic [1:0]         lane_load;
  logic [1:0]         lane_take;
  logic [1:0]         lane_done;
  logic [1:0]         lane_from_high;
  logic [1:0]         lane_last_high;
  logic [1:0][1:0]    lane_bank;
  logic [1:0][1:0]    lane_kind;
  logic [1:0][11:0]   lane_bin;
  logic [1:0][31:0]   lane_payload;

  for (genvar j = 0; j < 2; j++) begin : g_lane
    logic          lane_clock;
    logic [1:0]    bank;
    logic [1:0]    kind;
    logic [11:0]   bin;
    logic [31:0]   payload;

    assign lane_from_high[j] = record_valid[j+2] & (~record_valid[j] | ~lane_last_high[j]);
    assign lane_load[j]      = lane_take[j] & (record_valid[j] | record_valid[j+2]);
    assign record_ready[j]   = lane_take[j] & ~lane_from_high[j];
    assign record_ready[j+2] = lane_take[j] & lane_from_high[j];

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_valid[j]     <= 1'b0;
        lane_last_high[j] <= 1'b0;
      end else if (lane_take[j]) begin
        lane_valid[j]     <= lane_load[j];
        lane_last_high[j] <= lane_load[j] ? lane_from_high[j] : lane_last_high[j];
      end
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load[j] | reset),
      .test_enable (scan_en),
      .gated_clock (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      if (lane_from_high[j]) begin
        bank    <= 2'(j + 2);
        kind    <= record_kind[j+2];
        bin     <= record_bin[j+2];
        payload <= record_payload[j+2];
      end else begin
        bank    <= 2'(j);
        kind    <= record_kind[j];
        bin     <= record_bin[j];
        payload <= record_payload[j];
      end
    end

    assign lane_bank[j]    = bank;
    assign lane_kind[j]    = kind;
    assign lane_bin[j]     = bin;
    assign lane_payload[j] = payload;
  end

  assign lane_take = ~lane_valid | lane_done;

  // ---------------------------------------------------------------------------
  // Pending table lookup
  // ---------------------------------------------------------------------------

  logic [TABLE-1:0]              pending_valid;
  logic [TABLE-1:0][11:0]        pending_bin;
  logic [TABLE-1:0][31:0]        pending_tail;
  logic [TABLE-1:0][7:0]         pending_sequence;
  logic [TABLE-1:0]              pending_numbered;
  logic [TABLE-1:0]              pending_written;
  logic [TABLE-1:0]              pending_sent;
  logic [TABLE-1:0][HOLD_COUNT-1:0] pending_held;

  logic [1:0][TABLE-1:0]         hit;
  logic [1:0]                    hit_any;
  logic [1:0][SLOT_WIDTH-1:0]    hit_slot;
  logic [1:0]                    is_close;
  logic [1:0]                    is_hold;
  logic [1:0]                    is_pass;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      hit_slot[j] = '0;
      for (int p = 0; p < TABLE; p++) begin
        hit[j][p] = pending_valid[p] & (pending_bin[p] == lane_bin[j]);
        if (hit[j][p]) begin
          hit_slot[j] = hit_slot[j] | SLOT_WIDTH'(p);
        end
      end
      hit_any[j]  = hit[j] != '0;
      is_close[j] = lane_valid[j] & (lane_kind[j] == RECORD_CLOSE);
      is_hold[j]  = lane_valid[j] & (lane_kind[j] == RECORD_PRIMITIVE) & hit_any[j];
      is_pass[j]  = lane_valid[j] & ~is_close[j] & ~is_hold[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Table allocation
  // ---------------------------------------------------------------------------

  logic [TABLE-1:0]              free;
  logic [TABLE-1:0]              first_free;
  logic [TABLE-1:0]              last_free;
  logic                          two_free;
  logic [1:0]                    want;
  logic [1:0]                    allocate;
  logic [1:0][TABLE-1:0]         allocate_line;
  logic                          contention;
  logic                          turn;

  always_comb begin
    free       = ~pending_valid;
    first_free = free & ~(free - 1'b1);
    last_free  = '0;
    for (int p = 0; p < TABLE; p++) begin
      if (free[p]) begin
        last_free = '0;
        last_free[p] = 1'b1;
      end
    end
    two_free = (free & ~first_free) != '0;
  end

  // When both lanes close a bin and one entry is free, the lanes take turns.
  assign want[0]          = is_close[0] & (free != '0);
  assign want[1]          = is_close[1] & (free != '0);
  assign contention       = want[0] & want[1] & ~two_free;
  assign allocate[0]      = want[0] & ~(contention & turn);
  assign allocate[1]      = want[1] & ~(contention & ~turn);
  assign allocate_line[0] = first_free;
  assign allocate_line[1] = last_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end else if (contention) begin
      turn <= ~turn;
    end
  end

  // ---------------------------------------------------------------------------
  // Close sequence numbers
  // ---------------------------------------------------------------------------

  // Each bank keeps its waiting table entries and its sequence numbers in
  // close order and pairs the two heads.
  logic [3:0]                    match;
  logic [3:0][SLOT_WIDTH-1:0]    match_slot;
  logic [3:0][7:0]               match_sequence;
  logic [3:0]                    match_written;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [WAITING-1:0][SLOT_WIDTH-1:0]     slot_store;
    logic [WAITING_POINTER-1:0]             slot_write_pointer;
    logic [WAITING_POINTER-1:0]             slot_read_pointer;
    logic [WAITING_POINTER:0]               slot_count;
    logic                                   slot_push;
    logic [SLOT_WIDTH-1:0]                  slot_new;
    logic [SEQUENCE_DEPTH-1:0][7:0]         sequence_store;
    logic [SEQUENCE_DEPTH-1:0]              sequence_written;
    logic [1:0]                             sequence_write_pointer;
    logic [1:0]                             sequence_read_pointer;
    logic [2:0]                             sequence_count;

    always_comb begin
      slot_push = 1'b0;
      slot_new  = '0;
      for (int j = 0; j < 2; j++) begin
        if (allocate[j] & (lane_bank[j] == 2'(k))) begin
          slot_push = 1'b1;
          for (int p = 0; p < TABLE; p++) begin
            if (allocate_line[j][p]) begin
              slot_new = SLOT_WIDTH'(p);
            end
          end
        end
      end
    end

    assign match[k]          = (slot_count != '0) & (sequence_count != '0);
    assign match_slot[k]     = slot_store[slot_read_pointer];
    assign match_sequence[k] = sequence_store[sequence_read_pointer];
    assign match_written[k]  = sequence_written[sequence_read_pointer] | (response_valid & (response_sequence == match_sequence[k]));

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_write_pointer     <= '0;
        slot_read_pointer      <= '0;
        slot_count             <= '0;
        sequence_write_pointer <= '0;
        sequence_read_pointer  <= '0;
        sequence_count         <= '0;
      end else begin
        slot_write_pointer     <= slot_write_pointer + WAITING_POINTER'(slot_push);
        slot_read_pointer      <= slot_read_pointer + WAITING_POINTER'(match[k]);
        slot_count             <= slot_count + (WAITING_POINTER+1)'(slot_push) - (WAITING_POINTER+1)'(match[k]);
        sequence_write_pointer <= sequence_write_pointer + 2'(close_sequence_valid[k]);
        sequence_read_pointer  <= sequence_read_pointer + 2'(match[k]);
        sequence_count         <= sequence_count + 3'(close_sequence_valid[k]) - 3'(match[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (slot_push) begin
        slot_store[slot_write_pointer] <= slot_new;
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < SEQUENCE_DEPTH; i++) begin
        if (close_sequence_valid[k] & (sequence_write_pointer == 2'(i))) begin
          sequence_store[i]   <= close_sequence[k];
          sequence_written[i] <= 1'b0;
        end else if (response_valid & (response_sequence == sequence_store[i])) begin
          sequence_written[i] <= 1'b1;
        end
      end
    end

    slots_no_overflow : assert property (@(posedge clk) disable iff (reset)
      slot_push & ~match[k] |-> slot_count < (WAITING_POINTER+1)'(WAITING));

    numbers_no_overflow : assert property (@(posedge clk) disable iff (reset)
      close_sequence_valid[k] & ~match[k] |-> sequence_count < 3'(SEQUENCE_DEPTH));
  end

  // ---------------------------------------------------------------------------
  // Hold buffer
  // ---------------------------------------------------------------------------

  logic [1:0]                      hold_push;
  logic [1:0]                      hold_pop;
  logic [1:0]                      hold_ready;
  logic [1:0]                      hold_room;
  logic [1:0][SLOT_WIDTH-1:0]      hold_slot;
  logic [1:0][31:0]                hold_payload;
  logic [1:0]                      hold_empty;

  for (genvar j = 0; j < 2; j++) begin : g_hold
    logic [HOLD_POINTER-1:0]                    write_pointer;
    logic [HOLD_POINTER-1:0]                    read_pointer;
    logic [HOLD_POINTER-1:0]                    next_read_pointer;
    logic [HOLD_COUNT-1:0]                      count;
    logic [LANE_HOLD-1:0][SLOT_WIDTH+31:0]      store;
    logic [31:0]                                head_payload;
    logic [SLOT_WIDTH-1:0]                      head_slot;
    logic [SLOT_WIDTH-1:0]                      next_slot;
    logic                                       head_load;

    assign hold_room[j]      = count != HOLD_COUNT'(LANE_HOLD);
    assign hold_push[j]      = is_hold[j] & hold_room[j];
    assign next_read_pointer = (read_pointer == HOLD_POINTER'(LANE_HOLD - 1)) ? '0 : read_pointer + 1'b1;

    // one-hot reads, an indexed read of the store maps to a wide shifter
    always_comb begin
      head_payload = '0;
      next_slot    = '0;
      for (int i = 0; i < LANE_HOLD; i++) begin
        head_payload = head_payload | ({32{read_pointer == HOLD_POINTER'(i)}} & store[i][31:0]);
        next_slot    = next_slot | ({SLOT_WIDTH{next_read_pointer == HOLD_POINTER'(i)}} & store[i][SLOT_WIDTH+31:32]);
      end
    end

    // The head's table slot has its own register, so that the store read stays
    // off the path through pending_sent and the beat grant. It loads on every
    // pop and on a push into an empty buffer, and takes the pushed slot when
    // at most one record is held.
    assign head_load = hold_pop[j] | (hold_push[j] & hold_empty[j]);

    always_ff @(posedge clk) begin
      if (reset) begin
        head_slot <= '0;
      end else if (head_load) begin
        head_slot <= (count <= HOLD_COUNT'(1)) ? hit_slot[j] : next_slot;
      end
    end

    assign hold_slot[j]    = head_slot;
    assign hold_payload[j] = head_payload;
    assign hold_empty[j]   = count == '0;
    assign hold_ready[j]   = ~hold_empty[j] & pending_sent[hold_slot[j]];

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (hold_push[j]) begin
          write_pointer <= (write_pointer == HOLD_POINTER'(LANE_HOLD - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (hold_pop[j]) begin
          read_pointer <= next_read_pointer;
        end
        count <= count + HOLD_COUNT'(hold_push[j]) - HOLD_COUNT'(hold_pop[j]);
      end
    end

    head_matches_store : assert property (@(posedge clk) disable iff (reset)
      ~hold_empty[j] |-> head_slot == store[read_pointer][SLOT_WIDTH+31:32]);

    for (genvar i = 0; i < LANE_HOLD; i++) begin : g_entry
      logic                    entry_clock;
      logic [SLOT_WIDTH+31:0]  entry;

      clock_gate u_gate (
        .clk         (clk),
        .enable      ((hold_push[j] & (write_pointer == HOLD_POINTER'(i))) | reset),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= {hit_slot[j], lane_payload[j]};
      end

      assign store[i] = entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Tail tokens
  // ---------------------------------------------------------------------------

  logic [TABLE-1:0]   token_ready;
  logic [TABLE-1:0]   token_pick;
  logic               token_valid;
  logic [47:0]        token_record;
  logic               token_grant;

  assign token_ready = pending_valid & pending_numbered & pending_written & ~pending_sent;
  assign token_pick  = token_ready & ~(token_ready - 1'b1);
  assign token_valid = token_ready != '0;

  always_comb begin
    token_record = '0;
    for (int p = 0; p < TABLE; p++) begin
      if (token_pick[p]) begin
        token_record = token_record | {2'b00, RECORD_TAIL, pending_bin[p], pending_tail[p]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  // Candidates in priority order: the tail token, the held records of both
  // lanes, the records that pass on both lanes, and a frame marker.
  localparam int CANDIDATES = 6;

  logic [CANDIDATES-1:0]          candidate;
  logic [CANDIDATES-1:0][47:0]    candidate_record;
  logic [CANDIDATES-1:0]          grant;
  logic [47:0]                    slot0;
  logic [47:0]                    slot1;
  logic                           beat_valid;
  logic                           beat_room;
  logic [$clog2(QUEUE+1)-1:0]     queue_count;

  assign candidate[0] = token_valid;
  assign candidate[1] = hold_ready[0];
  assign candidate[2] = hold_ready[1];
  assign candidate[3] = is_pass[0];
  assign candidate[4] = is_pass[1];
  assign candidate[5] = marker_valid;

  assign candidate_record[0] = token_record;
  assign candidate_record[1] = {2'b00, RECORD_PRIMITIVE, pending_bin[hold_slot[0]], hold_payload[0]};
  assign candidate_record[2] = {2'b00, RECORD_PRIMITIVE, pending_bin[hold_slot[1]], hold_payload[1]};
  assign candidate_record[3] = {2'b00, lane_kind[0], lane_bin[0], lane_payload[0]};
  assign candidate_record[4] = {2'b00, lane_kind[1], lane_bin[1], lane_payload[1]};
  assign candidate_record[5] = {2'b00, RECORD_MARKER, 12'd0, marker_end, 7'd0, marker_id};

  assign beat_room = queue_count != ($clog2(QUEUE+1))'(QUEUE);

  always_comb begin
    int taken;
    taken = 0;
    slot0  = '0;
    slot1  = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      grant[i] = candidate[i] & beat_room & (taken < 2);
      if (grant[i] & (taken == 0)) begin
        slot0 = candidate_record[i];
      end
      if (grant[i] & (taken == 1)) begin
        slot1 = candidate_record[i];
      end
      if (candidate[i]) begin
        taken = taken + 1;
      end
    end
  end

  assign beat_valid   = grant != '0;
  assign token_grant  = grant[0];
  assign hold_pop     = grant[2:1];
  assign marker_ready = grant[5];

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lane_done[j] = (is_close[j] & allocate[j]) | hold_push[j] | (is_pass[j] & grant[3+j]);
    end
  end

  // ---------------------------------------------------------------------------
  // Pending table entries
  // ---------------------------------------------------------------------------

  for (genvar p = 0; p < TABLE; p++) begin : g_pending
    logic                    entry_clock;
    logic                    allocate_here;
    logic                    sent_next;
    logic [HOLD_COUNT-1:0]   held_next;
    logic [11:0]             bin;
    logic [31:0]             tail;

    assign allocate_here = (allocate[0] & allocate_line[0][p]) | (allocate[1] & allocate_line[1][p]);
    assign sent_next     = pending_sent[p] | (token_grant & token_pick[p]);
    assign held_next     = pending_held[p]
                         + HOLD_COUNT'(hold_push[0] & hit[0][p])
                         + HOLD_COUNT'(hold_push[1] & hit[1][p])
                         - HOLD_COUNT'(hold_pop[0] & (hold_slot[0] == SLOT_WIDTH'(p)))
                         - HOLD_COUNT'(hold_pop[1] & (hold_slot[1] == SLOT_WIDTH'(p)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate_here | reset),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (allocate[1] & allocate_line[1][p]) begin
        bin  <= lane_bin[1];
        tail <= lane_payload[1];
      end else begin
        bin  <= lane_bin[0];
        tail <= lane_payload[0];
      end
    end

    assign pending_bin[p]  = bin;
    assign pending_tail[p] = tail;

    // An entry leaves once its tail token and all its held records have gone.
    always_ff @(posedge clk) begin
      if (reset) begin
        pending_valid[p]    <= 1'b0;
        pending_numbered[p] <= 1'b0;
        pending_written[p]  <= 1'b0;
        pending_sent[p]     <= 1'b0;
        pending_held[p]     <= '0;
      end else if (allocate_here) begin
        pending_valid[p]    <= 1'b1;
        pending_numbered[p] <= 1'b0;
        pending_written[p]  <= 1'b0;
        pending_sent[p]     <= 1'b0;
        pending_held[p]     <= '0;
      end else begin
        pending_valid[p] <= pending_valid[p] & ~(sent_next & (held_next == '0));
        pending_sent[p]  <= sent_next;
        pending_held[p]  <= held_next;
        for (int k = 0; k < 4; k++) begin
          if (match[k] & (match_slot[k] == SLOT_WIDTH'(p))) begin
            pending_numbered[p] <= 1'b1;
            pending_sequence[p] <= match_sequence[k];
            pending_written[p]  <= match_written[k];
          end
        end
        if (pending_numbered[p] & response_valid & (response_sequence == pending_sequence[p])) begin
          pending_written[p] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat queue and direct stream
  // ---------------------------------------------------------------------------

  // Beats always enter the queue, and the output register loads from its
  // head, so that direct_ready reaches only the output register gate and the
  // queue pointers.
  logic [$clog2(QUEUE)-1:0]       queue_write_pointer;
  logic [$clog2(QUEUE)-1:0]       queue_read_pointer;
  logic [QUEUE-1:0][95:0]         queue_store;
  logic                           output_load;
  logic                           output_clock;

  assign output_load = (~direct_valid | direct_ready) & (queue_count != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
    end else begin
      if (beat_valid) begin
        queue_write_pointer <= (queue_write_pointer == ($clog2(QUEUE))'(QUEUE - 1)) ? '0 : queue_write_pointer + 1'b1;
      end
      if (output_load) begin
        queue_read_pointer <= (queue_read_pointer == ($clog2(QUEUE))'(QUEUE - 1)) ? '0 : queue_read_pointer + 1'b1;
      end
      queue_count <= queue_count + ($clog2(QUEUE+1))'(beat_valid) - ($clog2(QUEUE+1))'(output_load);
    end
  end

  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic          entry_clock;
    logic [95:0]   entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((beat_valid & (queue_write_pointer == ($clog2(QUEUE))'(i))) | reset),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {slot1, slot0};
    end

    assign queue_store[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      direct_valid <= 1'b0;
    end else if (~direct_valid | direct_ready) begin
      direct_valid <= queue_count != '0;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | reset),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      direct_data <= '0;
    end else begin
      direct_data <= queue_store[queue_read_pointer];
    end
  end

  // ---------------------------------------------------------------------------
  // Events and idle
  // ---------------------------------------------------------------------------

  logic        sent;

  assign sent = direct_valid & direct_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      direct_records <= '0;
      tail_tokens    <= '0;
      marker_sent    <= 1'b0;
    end else begin
      direct_records <= sent ? 2'(direct_data[45:44] == RECORD_PRIMITIVE) + 2'(direct_data[93:92] == RECORD_PRIMITIVE) : 2'd0;
      tail_tokens    <= sent ? 2'(direct_data[45:44] == RECORD_TAIL) + 2'(direct_data[93:92] == RECORD_TAIL) : 2'd0;
      marker_sent    <= sent & (((direct_data[45:44] == RECORD_MARKER) & direct_data[31]) | ((direct_data[93:92] == RECORD_MARKER) & direct_data[79]));
    end
  end

  assign mode_idle = (pending_valid == '0) & (lane_valid == 2'b00) & (hold_empty == 2'b11);

endmodule
