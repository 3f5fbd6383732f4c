// ---------------------------------------------------------------------------
// tegu_bin_tb_pkg.sv    Testbench types, coverage model and scoreboard
// ---------------------------------------------------------------------------

package tegu_bin_tb_pkg;

  // =========================================================================
  // Register map
  // =========================================================================

  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_LIST_BASE      = 12'h010;
  localparam logic [11:0] REG_POOL_BASE      = 12'h014;
  localparam logic [11:0] REG_SLICE_CHUNKS   = 12'h018;
  localparam logic [11:0] REG_THRESHOLD      = 12'h01C;
  localparam logic [11:0] REG_ADDR_HI        = 12'h020;
  localparam logic [11:0] REG_COMMIT         = 12'h024;
  localparam logic [11:0] REG_STATUS         = 12'h040;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h044;
  localparam logic [11:0] REG_ERROR_ADDR_LO  = 12'h048;
  localparam logic [11:0] REG_ERROR_ADDR_HI  = 12'h04C;
  localparam logic [11:0] REG_PARITY_BIN     = 12'h050;
  localparam logic [11:0] REG_ERROR_INJECT   = 12'h054;
  localparam logic [11:0] REG_PRIMITIVES     = 12'h080;
  localparam logic [11:0] REG_TILE_UPDATES   = 12'h084;
  localparam logic [11:0] REG_LIST_APPENDS   = 12'h088;
  localparam logic [11:0] REG_LINE_WRITES    = 12'h08C;
  localparam logic [11:0] REG_DIRECT_RECORDS = 12'h090;
  localparam logic [11:0] REG_TAIL_TOKENS    = 12'h094;
  localparam logic [11:0] REG_DROPPED_TOKENS = 12'h098;
  localparam logic [11:0] REG_CROSSINGS      = 12'h09C;
  localparam logic [11:0] REG_FRAMES         = 12'h0A0;
  localparam logic [11:0] REG_DISABLED_DROPS = 12'h0A4;
  localparam logic [11:0] REG_COUNTER_CLEAR  = 12'h0C0;

  localparam logic [31:0] ID_VALUE = 32'h5442_0001;

  localparam int STATUS_FRAME_OPEN     = 0;
  localparam int STATUS_ARMED          = 1;
  localparam int STATUS_CLEARING       = 2;
  localparam int STATUS_WRITE_ERROR    = 8;
  localparam int STATUS_POOL_EXHAUSTED = 9;
  localparam int STATUS_TOKEN_ERROR    = 10;
  localparam int STATUS_PARITY_ERROR   = 11;
  localparam int STATUS_FRAME_DONE     = 12;

  localparam int COUNTER_COUNT = 10;

  // =========================================================================
  // Link words and records
  // =========================================================================

  localparam logic [1:0] KIND_PRIMITIVE = 2'd0;
  localparam logic [1:0] KIND_START     = 2'd1;
  localparam logic [1:0] KIND_END       = 2'd2;
  localparam logic [1:0] KIND_RESERVED  = 2'd3;

  localparam logic [1:0] RECORD_EMPTY     = 2'd0;
  localparam logic [1:0] RECORD_PRIMITIVE = 2'd1;
  localparam logic [1:0] RECORD_TAIL      = 2'd2;
  localparam logic [1:0] RECORD_MARKER    = 2'd3;

  typedef struct packed {
    logic [1:0]         kind;
    logic [23:0]        id;
    logic [7:0]         tag;
    logic [5:0]         x_min;
    logic [5:0]         y_min;
    logic [5:0]         x_max;
    logic [5:0]         y_max;
    logic signed [17:0] a0;
    logic signed [17:0] b0;
    logic signed [39:0] c0;
    logic signed [17:0] a1;
    logic signed [17:0] b1;
    logic signed [39:0] c1;
    logic signed [17:0] a2;
    logic signed [17:0] b2;
    logic signed [39:0] c2;
    logic [1:0]         reserved;
  } prim_t;

  typedef struct packed {
    logic [31:0] list_base;
    logic [31:0] pool_base;
    logic [19:0] slice_chunks;
    logic [12:0] threshold;
    logic [7:0]  addr_hi;
  } config_t;

  // =========================================================================
  // Run state
  // =========================================================================

  longint unsigned cycle;
  event            tick;

  // Port values sampled at each clk edge, for the test sequences
  bit port_prim_valid;
  bit port_direct_valid;
  bit port_awvalid;
  bit port_wvalid;
  bit port_irq;
  bit port_rst_n;
  bit port_aresetn;
  longint unsigned last_progress;
  int              failures;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void fail(string reason);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    if (failures >= 12) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  bit verbose;

  function automatic void note(string text);
    if (verbose)
      $display("note cycle %0d: %s", cycle, text);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Inclusive range
  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // =========================================================================
  // Reset schedule
  // =========================================================================

  // A reset input is low after the clk edges numbered from .. until - 1
  longint unsigned core_reset_from;
  longint unsigned core_reset_until;
  longint unsigned register_reset_from;
  longint unsigned register_reset_until;
  longint unsigned port_reset_from;
  longint unsigned port_reset_until;

  function automatic bit core_reset_driven(longint unsigned at);
    return at >= core_reset_from && at < core_reset_until;
  endfunction

  function automatic bit register_reset_driven(longint unsigned at);
    return at >= register_reset_from && at < register_reset_until;
  endfunction

  function automatic bit port_reset_driven(longint unsigned at);
    return at >= port_reset_from && at < port_reset_until;
  endfunction

  // =========================================================================
  // Register requests
  // =========================================================================

  typedef struct {
    int          id;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          aw_delay;
    int          w_delay;
  } register_request_t;

  register_request_t register_queue [$];
  int              register_next_id = 1;
  bit              register_done [int];
  bit              register_aborted [int];
  logic [31:0]     register_data [int];
  longint unsigned register_issue_cycle [int];
  longint unsigned register_response_cycle [int];
  int              register_ready_percent = 100;
  int              register_delay_max;

  // =========================================================================
  // Coverage
  // =========================================================================

  function automatic int bank_of(int bin);
    return 2 * ((bin / 64) % 2) + (bin % 2);
  endfunction

  function automatic longint edge_value(logic signed [17:0] a, logic signed [17:0] b,
                                        logic signed [39:0] c, int tx, int ty);
    longint xc;
    longint yc;
    xc = 512 * longint'(tx) + (a > 0 ? 512 : 0);
    yc = 512 * longint'(ty) + (b > 0 ? 512 : 0);
    return longint'(a) * xc + longint'(b) * yc + longint'(c);
  endfunction

  function automatic void covered_bins(input prim_t p, output int result[$]);
    result = {};
    for (int ty = int'(p.y_min); ty <= int'(p.y_max); ty++)
      for (int tx = int'(p.x_min); tx <= int'(p.x_max); tx++)
        if (edge_value(p.a0, p.b0, p.c0, tx, ty) > 0 &&
            edge_value(p.a1, p.b1, p.c1, tx, ty) > 0 &&
            edge_value(p.a2, p.b2, p.c2, tx, ty) > 0)
          result.push_back(64 * ty + tx);
  endfunction

  // =========================================================================
  // Primitive builders
  // =========================================================================

  int unsigned next_id = 1;

  function automatic prim_t token(logic [1:0] kind);
    prim_t p;
    p = '0;
    p.kind = kind;
    p.id   = next_id[23:0];
    next_id++;
    return p;
  endfunction

  // Edge i runs from vertex i to vertex i+1, positive inside a counterclockwise triangle
  function automatic prim_t triangle(longint x0, longint y0, longint x1, longint y1,
                                     longint x2, longint y2,
                                     int x_min, int y_min, int x_max, int y_max);
    prim_t  p;
    longint area;
    longint swap_x;
    longint swap_y;
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0);
    if (area < 0) begin
      swap_x = x1;
      swap_y = y1;
      x1 = x2;
      y1 = y2;
      x2 = swap_x;
      y2 = swap_y;
    end
    p = token(KIND_PRIMITIVE);
    p.tag   = random_word() % 256;
    p.x_min = x_min;
    p.y_min = y_min;
    p.x_max = x_max;
    p.y_max = y_max;
    p.a0 = y0 - y1;
    p.b0 = x1 - x0;
    p.c0 = x0 * y1 - x1 * y0;
    p.a1 = y1 - y2;
    p.b1 = x2 - x1;
    p.c1 = x1 * y2 - x2 * y1;
    p.a2 = y2 - y0;
    p.b2 = x0 - x2;
    p.c2 = x2 * y0 - x0 * y2;
    return p;
  endfunction

  // Random triangle inside a square of size tiles with corner tile (cx, cy)
  function automatic prim_t square_triangle(int cx, int cy, int size);
    longint x[3];
    longint y[3];
    for (int i = 0; i < 3; i++) begin
      x[i] = 512 * longint'(cx) + longint'(random_word() % (512 * size + 1));
      y[i] = 512 * longint'(cy) + longint'(random_word() % (512 * size + 1));
    end
    return triangle(x[0], y[0], x[1], y[1], x[2], y[2], cx, cy, cx + size - 1, cy + size - 1);
  endfunction

  // Rectangle of whole tiles, so every tile of the box is covered
  function automatic prim_t tile_rectangle(int x_min, int y_min, int x_max, int y_max);
    prim_t p;
    p = token(KIND_PRIMITIVE);
    p.tag   = random_word() % 256;
    p.x_min = x_min;
    p.y_min = y_min;
    p.x_max = x_max;
    p.y_max = y_max;
    p.a0 = 18'sd1;
    p.b0 = 18'sd0;
    p.c0 = -40'sd512 * x_min + 40'sd1;
    p.a1 = -18'sd1;
    p.b1 = 18'sd0;
    p.c1 = 40'sd512 * (x_max + 1) + 40'sd1;
    p.a2 = 18'sd0;
    p.b2 = 18'sd0;
    p.c2 = 40'sd1;
    return p;
  endfunction

  // Any coefficients, any box
  function automatic prim_t random_coefficients();
    prim_t p;
    int    x0;
    int    y0;
    p = token(KIND_PRIMITIVE);
    p.tag = random_word() % 256;
    x0 = random_range(0, 60);
    y0 = random_range(0, 60);
    p.x_min = x0;
    p.y_min = y0;
    p.x_max = random_percent(5) ? x0 - 1 : random_range(x0, x0 + 3);
    p.y_max = random_range(y0, y0 + 3);
    p.a0 = random_range(-65536, 65535);
    p.b0 = random_range(-65536, 65535);
    p.c0 = $signed({random_word(), random_word()}) >>> 26;
    p.a1 = random_percent(20) ? 0 : random_range(-131072, 131071);
    p.b1 = random_percent(20) ? 0 : random_range(-131072, 131071);
    p.c1 = $signed({random_word(), random_word()}) >>> 24;
    p.a2 = 0;
    p.b2 = 0;
    p.c2 = random_percent(90) ? 1 : -1;
    return p;
  endfunction

  // =========================================================================
  // Memory of the L2 side
  // =========================================================================

  logic [31:0] memory_word [logic [39:0]];

  function automatic logic [31:0] read_memory(logic [7:0] high, logic [31:0] address);
    logic [39:0] key;
    key = {high, address[31:2], 2'b00};
    if (memory_word.exists(key))
      return memory_word[key];
    return 32'hDEAD_BEEF;
  endfunction

  // Memory model controls, set by the tests
  int  response_latency   = 32;
  int  response_delay_max = 0;
  int  awready_percent    = 100;
  int  wready_percent     = 100;
  int  stall_length_max   = 0;
  int  stall_percent      = 0;
  int  ready_skip_period  = 0;
  logic [1:0] error_response [int];
  int  memory_writes;
  int  memory_outstanding;
  int  pre_reset_outstanding;
  bit  memory_quiet;
  longint unsigned response_hold_until;

  logic [39:0] error_address_model;

  // Regions the block may write, one entry per live frame
  config_t writable_region [int];

  function automatic bit in_range(logic [31:0] address, logic [31:0] base, longint unsigned size);
    logic [31:0] offset;
    offset = address - base;
    return longint'(offset) < size;
  endfunction

  function automatic bit write_allowed(logic [39:0] address);
    foreach (writable_region[frame]) begin
      config_t region;
      region = writable_region[frame];
      if (address[39:32] == region.addr_hi &&
          (in_range(address[31:0], region.list_base, 64 * 4096) ||
           in_range(address[31:0], region.pool_base, 64 * 4 * longint'(region.slice_chunks))))
        return 1;
    end
    return 0;
  endfunction

  // =========================================================================
  // Link model
  // =========================================================================

  config_t committed_model;
  config_t candidate_model;
  bit      armed_model;
  bit      race_mode;
  int      frame_waiting_commit;
  bit      link_frame_open;
  bit      end_marker_pending;
  int      frame_count;
  int      current_frame;
  bit      frame_killed [int];

  config_t     frame_config [int];
  bit          frame_resolved [int];
  logic [23:0] frame_start_id [int];
  logic [23:0] frame_end_id [int];

  // Expected entries of each bin, keyed by frame * 4096 + bin
  logic [31:0] expected_entry [int][$];
  int          update_count [int];
  int          corrupt_update [int];
  int          crossing_primitive [int];
  bit          inject_pending [4];

  prim_t       primitive_queue [$];
  int          primitive_gap_percent;
  int          primitive_sequence;
  longint unsigned primitive_accept_cycle [int];

  // Model counters, from the link
  int unsigned model_primitives;
  int unsigned model_tile_updates;
  int unsigned model_dropped_tokens;
  int unsigned model_disabled_drops;
  int unsigned model_line_writes;

  // Observed counters, from the rasterizer after its checks
  int unsigned seen_list_appends;
  int unsigned seen_direct_records;
  int unsigned seen_tail_tokens;
  int unsigned seen_crossings;
  int unsigned seen_frames;
  longint unsigned last_direct_cycle;

  // Sticky bits that the model expects
  logic [12:8] sticky_model;
  logic [11:0] parity_bin_model;

  function automatic int frame_key(int frame, int bin);
    return frame * 4096 + bin;
  endfunction

  function automatic void clear_model_counters();
    model_primitives     = 0;
    model_tile_updates   = 0;
    model_dropped_tokens = 0;
    model_disabled_drops = 0;
    model_line_writes    = 0;
    seen_list_appends    = 0;
    seen_direct_records  = 0;
    seen_tail_tokens     = 0;
    seen_crossings       = 0;
    seen_frames          = 0;
  endfunction

  function automatic void open_frame(logic [23:0] id);
    frame_count++;
    current_frame = frame_count;
    frame_config[current_frame]   = committed_model;
    frame_resolved[current_frame] = !race_mode;
    frame_start_id[current_frame] = id;
    if (armed_model || race_mode)
      writable_region[current_frame] = committed_model;
    else
      frame_waiting_commit = current_frame;
    if (race_mode)
      writable_region[-current_frame] = candidate_model;
    link_frame_open = 1;
    memory_quiet    = 0;
    if (!race_mode)
      armed_model = 0;
  endfunction

  // The race test finds which configuration the frame took from ARMED
  function automatic void resolve_frame(bit took_candidate);
    if (took_candidate) begin
      frame_config[current_frame]    = candidate_model;
      writable_region[current_frame] = candidate_model;
      committed_model = candidate_model;
      armed_model = 0;
    end else begin
      committed_model = candidate_model;
      armed_model = 1;
    end
    writable_region.delete(-current_frame);
    frame_resolved[current_frame] = 1;
  endfunction

  function automatic void drop_transfer();
    model_dropped_tokens++;
    sticky_model[STATUS_TOKEN_ERROR] = 1;
  endfunction

  function automatic void bin_primitive(prim_t p);
    int      covered[$];
    int      key;
    int      bank;
    config_t frame;
    frame = frame_config[current_frame];
    covered_bins(p, covered);
    model_primitives++;
    primitive_accept_cycle[primitive_sequence] = cycle;
    foreach (covered[i]) begin
      key  = frame_key(current_frame, covered[i]);
      bank = bank_of(covered[i]);
      model_tile_updates++;
      if (corrupt_update.exists(key)) begin
        model_disabled_drops++;
        continue;
      end
      if (!update_count.exists(key))
        update_count[key] = 0;
      expected_entry[key].push_back({p.tag, p.id});
      if (inject_pending[bank]) begin
        corrupt_update[key] = update_count[key];
        inject_pending[bank] = 0;
        sticky_model[STATUS_PARITY_ERROR] = 1;
      end
      update_count[key]++;
      if (frame.threshold != 0 && update_count[key] == int'(frame.threshold))
        crossing_primitive[key] = primitive_sequence;
    end
    primitive_sequence++;
  endfunction

  function automatic void link_accept(prim_t p);
    case (p.kind)
      KIND_PRIMITIVE:
        if (link_frame_open)
          bin_primitive(p);
        else
          drop_transfer();
      KIND_START:
        if (link_frame_open)
          drop_transfer();
        else
          open_frame(p.id);
      KIND_END:
        if (link_frame_open) begin
          frame_end_id[current_frame] = p.id;
          link_frame_open    = 0;
          end_marker_pending = 1;
        end else
          drop_transfer();
      default:
        drop_transfer();
    endcase
  endfunction

  // Core reset as seen by the link model
  function automatic void core_reset_model();
    if (link_frame_open || end_marker_pending)
      frame_killed[current_frame] = 1;
    link_frame_open    = 0;
    end_marker_pending = 0;
    armed_model        = 0;
    frame_waiting_commit = 0;
    committed_model    = '0;
    sticky_model       = '0;
    error_address_model = '0;
    parity_bin_model   = '0;
    inject_pending     = '{default: 0};
    clear_model_counters();
  endfunction

  // =========================================================================
  // Rasterizer release
  // =========================================================================

  int raster_reads_pending [int];
  bit raster_exhaustion_seen;

  // Direct stream backpressure, set by the tests
  int              direct_ready_percent = 100;
  int              direct_stall_percent;
  int              direct_stall_max;
  longint unsigned direct_stall_until;
  int              reread_delay_max = 64;
  bit raster_frame_checked [int];

  function automatic bit frame_released(int frame);
    if (frame <= 0)
      return 1;
    if (frame_killed.exists(frame))
      return !writable_region.exists(frame);
    return raster_frame_checked.exists(frame) &&
           (!raster_reads_pending.exists(frame) || raster_reads_pending[frame] == 0);
  endfunction

endpackage
