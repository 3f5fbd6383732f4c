// ---------------------------------------------------------------------------
// core_status.sv    Committed configuration, status bits and event counters
// ---------------------------------------------------------------------------

module core_status (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // register domain, read as synchronous values
  input  logic              reg_reset,
  input  logic [31:6]       staged_list_base,
  input  logic [31:6]       staged_pool_base,
  input  logic [19:0]       staged_slice_chunks,
  input  logic [12:0]       staged_threshold,
  input  logic [7:0]        staged_addr_hi,
  input  logic              commit_toggle,
  input  logic              status_clear_toggle,
  input  logic [4:0]        status_clear_mask,
  input  logic              counter_clear_toggle,
  input  logic              inject_toggle,
  input  logic [3:0]        inject_mask,

  // frame control
  input  logic              frame_start_latch,
  output logic              armed,
  output logic [31:6]       shadow_list_base,
  output logic [31:6]       shadow_pool_base,
  output logic [19:0]       shadow_slice_chunks,
  output logic [12:0]       shadow_threshold,
  output logic [7:0]        shadow_addr_hi,

  // events
  input  logic              primitive_binned,
  input  logic              token_dropped,
  input  logic [3:0]        tile_update,
  input  logic [3:0]        list_append,
  input  logic [3:0]        crossing,
  input  logic [3:0]        disabled_drop,
  input  logic [3:0]        parity_error,
  input  logic [3:0][11:0]  parity_error_bin,
  input  logic [3:0]        pool_exhausted,
  input  logic              line_write,
  input  logic [1:0]        direct_records,
  input  logic [1:0]        tail_tokens,
  input  logic              write_error,
  input  logic [39:0]       write_error_address,
  input  logic              frame_done,

  // parity error injection
  output logic [3:0]        inject_parity,
  input  logic [3:0]        inject_done,

  // register reads
  output logic [4:0]        sticky_status,
  output logic [39:0]       error_address,
  output logic [11:0]       parity_bin,
  output logic [9:0][31:0]  counters
);

  // ---------------------------------------------------------------------------
  // Names
  // ---------------------------------------------------------------------------

  localparam int STICKY_WRITE_ERROR    = 0;
  localparam int STICKY_POOL_EXHAUSTED = 1;
  localparam int STICKY_TOKEN_ERROR    = 2;
  localparam int STICKY_PARITY_ERROR   = 3;
  localparam int STICKY_FRAME_DONE     = 4;

  localparam int COUNT_PRIMITIVES      = 0;
  localparam int COUNT_TILE_UPDATES    = 1;
  localparam int COUNT_LIST_APPENDS    = 2;
  localparam int COUNT_LINE_WRITES     = 3;
  localparam int COUNT_DIRECT_RECORDS  = 4;
  localparam int COUNT_TAIL_TOKENS     = 5;
  localparam int COUNT_DROPPED_TOKENS  = 6;
  localparam int COUNT_CROSSINGS       = 7;
  localparam int COUNT_FRAMES          = 8;
  localparam int COUNT_DISABLED_DROPS  = 9;
  localparam int COUNTERS              = 10;

  function automatic logic [2:0] count_ones(input logic [3:0] bits);
    count_ones = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // ---------------------------------------------------------------------------
  // Register commands
  // ---------------------------------------------------------------------------

  logic reg_reset_delayed;
  logic resync;
  logic commit_seen;
  logic status_clear_seen;
  logic counter_clear_seen;
  logic inject_seen;
  logic commit_command;
  logic status_clear_command;
  logic counter_clear_command;
  logic inject_command;

  // A register reset clears the toggles. The seen copies follow the toggles
  // without acting while that reset or a core reset is on, and for one cycle
  // after the register reset, so that no reset issues a command.
  always_ff @(posedge clk) begin
    reg_reset_delayed  <= reg_reset;
    commit_seen        <= commit_toggle;
    status_clear_seen  <= status_clear_toggle;
    counter_clear_seen <= counter_clear_toggle;
    inject_seen        <= inject_toggle;
  end

  assign resync = reset | reg_reset | reg_reset_delayed;

  assign commit_command        = ~resync & (commit_toggle ^ commit_seen);
  assign status_clear_command  = ~resync & (status_clear_toggle ^ status_clear_seen);
  assign counter_clear_command = ~resync & (counter_clear_toggle ^ counter_clear_seen);
  assign inject_command        = ~resync & (inject_toggle ^ inject_seen);

  // ---------------------------------------------------------------------------
  // Committed configuration and frame shadow
  // ---------------------------------------------------------------------------

  logic        committed_clock;
  logic        shadow_clock;
  logic [31:6] committed_list_base;
  logic [31:6] committed_pool_base;
  logic [19:0] committed_slice_chunks;
  logic [12:0] committed_threshold;
  logic [7:0]  committed_addr_hi;

  clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit_command | reset),
    .test_enable (scan_en),
    .gated_clock (committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    if (reset) begin
      committed_list_base    <= '0;
      committed_pool_base    <= '0;
      committed_slice_chunks <= '0;
      committed_threshold    <= '0;
      committed_addr_hi      <= '0;
    end else if (commit_command) begin
      committed_list_base    <= staged_list_base;
      committed_pool_base    <= staged_pool_base;
      committed_slice_chunks <= staged_slice_chunks;
      committed_threshold    <= staged_threshold;
      committed_addr_hi      <= staged_addr_hi;
    end
  end

  // A frame start in the cycle of a commit takes the older configuration
  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (frame_start_latch | reset),
    .test_enable (scan_en),
    .gated_clock (shadow_clock)
  );

  always_ff @(posedge shadow_clock) begin
    if (reset) begin
      shadow_list_base    <= '0;
      shadow_pool_base    <= '0;
      shadow_slice_chunks <= '0;
      shadow_threshold    <= '0;
      shadow_addr_hi      <= '0;
    end else if (frame_start_latch) begin
      shadow_list_base    <= committed_list_base;
      shadow_pool_base    <= committed_pool_base;
      shadow_slice_chunks <= committed_slice_chunks;
      shadow_threshold    <= committed_threshold;
      shadow_addr_hi      <= committed_addr_hi;
    end
  end

  // Commit wins over the clear by a frame start
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (commit_command) begin
      armed <= 1'b1;
    end else if (frame_start_latch) begin
      armed <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky status, ERROR_ADDR and PARITY_BIN
  // ---------------------------------------------------------------------------

  logic [4:0]  sticky_events;
  logic [4:0]  sticky_clear;
  logic [11:0] first_parity_bin;

  assign sticky_events[STICKY_WRITE_ERROR]    = write_error;
  assign sticky_events[STICKY_POOL_EXHAUSTED] = |pool_exhausted;
  assign sticky_events[STICKY_TOKEN_ERROR]    = token_dropped;
  assign sticky_events[STICKY_PARITY_ERROR]   = |parity_error;
  assign sticky_events[STICKY_FRAME_DONE]     = frame_done;

  assign sticky_clear = status_clear_mask & {5{status_clear_command}};

  // An event in the cycle of a clear keeps its bit set
  always_ff @(posedge clk) begin
    if (reset) begin
      sticky_status <= '0;
    end else begin
      sticky_status <= (sticky_status & ~sticky_clear) | sticky_events;
    end
  end

  // Lowest bank first when several find a parity error in one cycle
  always_comb begin
    if (parity_error[0]) begin
      first_parity_bin = parity_error_bin[0];
    end else if (parity_error[1]) begin
      first_parity_bin = parity_error_bin[1];
    end else if (parity_error[2]) begin
      first_parity_bin = parity_error_bin[2];
    end else begin
      first_parity_bin = parity_error_bin[3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_address <= '0;
      parity_bin    <= '0;
    end else begin
      if (write_error & ~sticky_status[STICKY_WRITE_ERROR]) begin
        error_address <= write_error_address;
      end
      if (|parity_error & ~sticky_status[STICKY_PARITY_ERROR]) begin
        parity_bin <= first_parity_bin;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Parity error injection
  // ---------------------------------------------------------------------------

  // A new request in the cycle of a done keeps its flag set
  always_ff @(posedge clk) begin
    if (reset) begin
      inject_parity <= '0;
    end else begin
      inject_parity <= (inject_parity & ~inject_done) | (inject_mask & {4{inject_command}});
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic       primitive_event;
  logic       token_dropped_event;
  logic [3:0] tile_update_event;
  logic [3:0] list_append_event;
  logic [3:0] crossing_event;
  logic [3:0] disabled_drop_event;
  logic       line_write_event;
  logic [1:0] direct_records_event;
  logic [1:0] tail_tokens_event;
  logic       frame_done_event;
  logic       counter_clear_pending;

  logic [COUNTERS-1:0][2:0] increment;

  // Events are registered before the adders. The clear is delayed with
  // them, so that an event of the clear's cycle is still counted after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      primitive_event       <= 1'b0;
      token_dropped_event   <= 1'b0;
      tile_update_event     <= '0;
      list_append_event     <= '0;
      crossing_event        <= '0;
      disabled_drop_event   <= '0;
      line_write_event      <= 1'b0;
      direct_records_event  <= '0;
      tail_tokens_event     <= '0;
      frame_done_event      <= 1'b0;
      counter_clear_pending <= 1'b0;
    end else begin
      primitive_event       <= primitive_binned;
      token_dropped_event   <= token_dropped;
      tile_update_event     <= tile_update;
      list_append_event     <= list_append;
      crossing_event        <= crossing;
      disabled_drop_event   <= disabled_drop;
      line_write_event      <= line_write;
      direct_records_event  <= direct_records;
      tail_tokens_event     <= tail_tokens;
      frame_done_event      <= frame_done;
      counter_clear_pending <= counter_clear_command;
    end
  end

  assign increment[COUNT_PRIMITIVES]     = 3'(primitive_event);
  assign increment[COUNT_TILE_UPDATES]   = count_ones(tile_update_event);
  assign increment[COUNT_LIST_APPENDS]   = count_ones(list_append_event);
  assign increment[COUNT_LINE_WRITES]    = 3'(line_write_event);
  assign increment[COUNT_DIRECT_RECORDS] = 3'(direct_records_event);
  assign increment[COUNT_TAIL_TOKENS]    = 3'(tail_tokens_event);
  assign increment[COUNT_DROPPED_TOKENS] = 3'(token_dropped_event);
  assign increment[COUNT_CROSSINGS]      = count_ones(crossing_event);
  assign increment[COUNT_FRAMES]         = 3'(frame_done_event);
  assign increment[COUNT_DISABLED_DROPS] = count_ones(disabled_drop_event);

  for (genvar index = 0; index < COUNTERS; index++) begin : counter_slot
    logic        counter_clock;
    logic [31:0] count;

    clock_gate u_counter_gate (
      .clk         (clk),
      .enable      ((|increment[index]) | counter_clear_pending | reset),
      .test_enable (scan_en),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        count <= '0;
      end else if (counter_clear_pending) begin
        count <= 32'(increment[index]);
      end else begin
        count <= count + 32'(increment[index]);
      end
    end

    assign counters[index] = count;
  end

endmodule
