// ---------------------------------------------------------------------------
// tegu_bin_tb_tests.sv    Test sequences of the tegu_bin testbench
// ---------------------------------------------------------------------------

package tegu_bin_tb_tests;
  import tegu_bin_tb_pkg::*;

  // Entries of each bank queue, as specified
  localparam int BANK_QUEUE_DEPTH = 8;

  // Static class methods are compiled once, not copied into every caller
  class tests;

    // =======================================================================
    // Register access
    // =======================================================================

    static config_t     staged_model;
    static logic [12:8] irq_enable_model;

    static task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                          input logic [3:0] strobe, output logic [31:0] result,
                                          output bit aborted, output int id);
      register_request_t request;
      request.id       = register_next_id++;
      request.write    = write;
      request.address  = address;
      request.data     = data;
      request.strobe   = strobe;
      request.aw_delay = random_range(0, register_delay_max);
      request.w_delay  = random_range(0, register_delay_max);
      id = request.id;
      register_queue.push_back(request);
      while (!register_done.exists(request.id))
        @(tick);
      aborted = register_aborted.exists(request.id);
      result  = register_data.exists(request.id) ? register_data[request.id] : 32'h0;
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                                    input logic [3:0] strobe = 4'hF);
      logic [31:0] result;
      bit          aborted;
      int          id;
      register_access(1, address, data, strobe, result, aborted, id);
      if (aborted)
        fail($sformatf("register write to %h lost to a register reset", address));
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      bit aborted;
      int id;
      register_access(0, address, 0, 4'hF, data, aborted, id);
      if (aborted)
        fail($sformatf("register read of %h lost to a register reset", address));
    endtask

    static task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    static task automatic stage(input config_t setup);
      reg_write(REG_LIST_BASE, setup.list_base);
      reg_write(REG_POOL_BASE, setup.pool_base);
      reg_write(REG_SLICE_CHUNKS, 32'(setup.slice_chunks));
      reg_write(REG_THRESHOLD, 32'(setup.threshold));
      reg_write(REG_ADDR_HI, 32'(setup.addr_hi));
      staged_model = setup;
    endtask

    // A frame start taken before any commit gets the configuration of the next one
    static task automatic commit();
      committed_model = staged_model;
      if (frame_waiting_commit > 0) begin
        frame_config[frame_waiting_commit]    = staged_model;
        writable_region[frame_waiting_commit] = staged_model;
        frame_waiting_commit = 0;
      end else
        armed_model = 1;
      reg_write(REG_COMMIT, 32'h1);
    endtask

    // =======================================================================
    // Frames
    // =======================================================================

    static int frames_sent;
    static int region_frame [logic [31:0]];

    static function automatic config_t region_setup(int region, int threshold, int slice_chunks);
      config_t setup;
      setup.list_base    = 32'h0010_0000 + 32'(region) * 32'h0020_0000;
      setup.pool_base    = 32'h0014_0000 + 32'(region) * 32'h0020_0000;
      setup.slice_chunks = slice_chunks;
      setup.threshold    = threshold;
      setup.addr_hi      = 8'h40 + 8'(region);
      return setup;
    endfunction

    static task automatic wait_cycles(input int count);
      repeat (count) @(tick);
    endtask

    static task automatic wait_starts_taken();
      while (frame_count < frames_sent)
        @(tick);
    endtask

    // Software commits a region only after the rasterizer released it
    static task automatic wait_region(input config_t setup);
      if (region_frame.exists(setup.list_base))
        while (!frame_released(region_frame[setup.list_base]))
          @(tick);
      if (region_frame.exists(setup.pool_base))
        while (!frame_released(region_frame[setup.pool_base]))
          @(tick);
    endtask

    static task automatic open_frame_with(input config_t setup);
      wait_starts_taken();
      wait_region(setup);
      stage(setup);
      commit();
      frames_sent++;
      region_frame[setup.list_base] = frame_count + 1;
      region_frame[setup.pool_base] = frame_count + 1;
      primitive_queue.push_back(token(KIND_START));
    endtask

    static task automatic send_frame(input config_t setup, input prim_t primitives[$]);
      open_frame_with(setup);
      foreach (primitives[i])
        primitive_queue.push_back(primitives[i]);
      primitive_queue.push_back(token(KIND_END));
    endtask

    static task automatic wait_accepted();
      while (primitive_queue.size() > 0)
        @(tick);
      wait_cycles(2);
    endtask

    static task automatic wait_idle();
      int quiet_cycles;
      quiet_cycles = 0;
      while (quiet_cycles < 40) begin
        @(tick);
        if (primitive_queue.size() == 0 && !port_prim_valid && !link_frame_open && !end_marker_pending &&
            memory_outstanding == 0 && !port_direct_valid && !port_awvalid && !port_wvalid)
          quiet_cycles++;
        else
          quiet_cycles = 0;
      end
    endtask

    static task automatic wait_rereads();
      bit pending;
      do begin
        @(tick);
        pending = 0;
        foreach (raster_reads_pending[frame])
          if (raster_reads_pending[frame] > 0)
            pending = 1;
      end while (pending);
    endtask

    // =======================================================================
    // Register model checks
    // =======================================================================

    static int line_write_slack;

    static task automatic check_counters(input string where);
      logic [31:0] value [COUNTER_COUNT];
      logic [31:0] expected [COUNTER_COUNT];
      string       names [COUNTER_COUNT];
      names = '{"PRIMITIVES", "TILE_UPDATES", "LIST_APPENDS", "LINE_WRITES", "DIRECT_RECORDS",
                "TAIL_TOKENS", "DROPPED_TOKENS", "CROSSINGS", "FRAMES", "DISABLED_DROPS"};
      expected = '{model_primitives, model_tile_updates, seen_list_appends, model_line_writes,
                   seen_direct_records, seen_tail_tokens, model_dropped_tokens, seen_crossings,
                   seen_frames, model_disabled_drops};
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        reg_read(REG_PRIMITIVES + 12'(4 * i), value[i]);
        // Whether a dropped update counts as applied is open, so both readings pass
        if (i == 1 && value[i] == model_tile_updates - model_disabled_drops)
          continue;
        // A write held across a core reset may finish after the counters were cleared
        if (i == 3 && value[i] + line_write_slack >= expected[i] && value[i] <= expected[i] + line_write_slack)
          continue;
        if (value[i] !== expected[i])
          fail($sformatf("%s: %s reads %0d, model %0d", where, names[i], value[i], expected[i]));
      end
    endtask

    static task automatic check_status(input string where);
      logic [31:0] value;
      logic [31:0] expected;
      expected = '0;
      expected[STATUS_FRAME_OPEN] = link_frame_open;
      expected[STATUS_ARMED]      = armed_model;
      expected[12:8]              = sticky_model;
      reg_read(REG_STATUS, value);
      if (value !== expected)
        fail($sformatf("%s: STATUS reads %h, model %h", where, value, expected));
      if (sticky_model[STATUS_WRITE_ERROR]) begin
        expect_register(REG_ERROR_ADDR_LO, error_address_model[31:0], where);
        expect_register(REG_ERROR_ADDR_HI, 32'(error_address_model[39:32]), where);
      end
      if (sticky_model[STATUS_PARITY_ERROR])
        expect_register(REG_PARITY_BIN, 32'(parity_bin_model), where);
      wait_cycles(6);
      if (port_irq !== |(sticky_model & irq_enable_model))
        fail($sformatf("%s: irq %b with sticky bits %b and enables %b", where, port_irq, sticky_model,
                       irq_enable_model));
    endtask

    static task automatic clear_status(input logic [12:8] bits);
      reg_write(REG_STATUS, {19'b0, bits, 8'b0});
      sticky_model &= ~bits;
    endtask

    // One W1C write and one check for each sticky bit that is set
    static task automatic clear_each_sticky(input string where);
      for (int b = STATUS_WRITE_ERROR; b <= STATUS_FRAME_DONE; b++)
        if (sticky_model[b]) begin
          clear_status(5'(1 << (b - STATUS_WRITE_ERROR)));
          check_status($sformatf("%s, STATUS bit %0d cleared alone", where, b));
        end
    endtask

    static task automatic clear_counters();
      reg_write(REG_COUNTER_CLEAR, 32'h1);
      clear_model_counters();
      line_write_slack = 0;
    endtask

    static task automatic set_irq_enable(input logic [12:8] bits);
      reg_write(REG_IRQ_ENABLE, {19'b0, bits, 8'b0});
      irq_enable_model = bits;
    endtask

    // =======================================================================
    // Resets
    // =======================================================================

    // Waits for the clear after a core reset, then frees the killed frame's region
    static task automatic wait_clear();
      logic [31:0] status;
      do begin
        wait_cycles(16);
        reg_read(REG_STATUS, status);
      end while (status[STATUS_CLEARING] || !port_rst_n || !port_aresetn || pre_reset_outstanding > 0);
      wait_cycles(8);
      foreach (frame_killed[frame])
        writable_region.delete(frame);
    endtask

    static task automatic core_reset(input int length, input bit with_port);
      if (!with_port)
        line_write_slack = 1;
      core_reset_from  = cycle + 1;
      core_reset_until = cycle + 1 + longint'(length);
      if (with_port) begin
        port_reset_from  = core_reset_from;
        port_reset_until = core_reset_until;
      end
      while (cycle < core_reset_until + 1)
        @(tick);
    endtask

    // m_axi_aresetn alone, which also resets the core
    static task automatic port_reset(input int length);
      port_reset_from  = cycle + 1;
      port_reset_until = cycle + 1 + longint'(length);
      while (cycle < port_reset_until + 1)
        @(tick);
    endtask

    // Starts on a reg_clk edge so that both lengths are whole cycles
    static task automatic register_reset(input int reg_cycles);
      longint unsigned start;
      start = cycle + 1 + (cycle + 1) % 2;
      register_reset_from  = start;
      register_reset_until = start + 2 * longint'(reg_cycles);
      while (cycle < register_reset_until + 1)
        @(tick);
    endtask

    static task automatic power_on();
      core_reset_from      = 0;
      core_reset_until     = 16;
      register_reset_from  = 0;
      register_reset_until = 16;
      port_reset_from      = 0;
      port_reset_until     = 16;
      staged_model     = '0;
      irq_enable_model = '0;
      sticky_model     = '0;
      while (cycle < 20)
        @(tick);
      progress();
      wait_clear();
    endtask

    // =======================================================================
    // Primitive sets
    // =======================================================================

    static function automatic prim_t single_tile(int tx, int ty);
      return tile_rectangle(tx, ty, tx, ty);
    endfunction

    // Sliver of tiles 0 and 1 of each row, cut by one edge with A below 0 across a 64 x 64 box
    static function automatic prim_t west_sliver(int rejecting);
      prim_t p;
      p = tile_rectangle(0, 0, 63, 63);
      p.a0 = 0;
      p.b0 = 0;
      p.c0 = 1;
      p.a1 = 0;
      p.b1 = 0;
      p.c1 = 1;
      p.a2 = 0;
      p.b2 = 0;
      p.c2 = 1;
      case (rejecting)
        0: begin
          p.a0 = -18'sd1;
          p.c0 = 40'sd513;
        end
        1: begin
          p.a1 = -18'sd1;
          p.c1 = 40'sd513;
        end
        default: begin
          p.a2 = -18'sd1;
          p.c2 = 40'sd513;
        end
      endcase
      return p;
    endfunction

    static task automatic wait_tail_tokens(input int unsigned count, input int limit, input string what);
      longint unsigned give_up;
      give_up = cycle + longint'(limit);
      while (seen_tail_tokens < count && cycle < give_up)
        @(tick);
      if (seen_tail_tokens < count)
        fail($sformatf("%s: %0d of %0d tail tokens after %0d cycles", what, seen_tail_tokens, count, limit));
    endtask

    static function automatic void random_triangles(int count, int x_low, int x_high, int y_low, int y_high,
                                                    ref prim_t primitives[$]);
      int size;
      for (int i = 0; i < count; i++) begin
        size = random_range(1, 3);
        primitives.push_back(square_triangle(random_range(x_low, x_high), random_range(y_low, y_high), size));
      end
    endfunction

    static function automatic void repeated_tile(int count, int tx, int ty, ref prim_t primitives[$]);
      for (int i = 0; i < count; i++)
        primitives.push_back(single_tile(tx, ty));
    endfunction

    // Bench shuffle, so that a seed gives the same order on every simulator
    static function automatic void shuffle(ref prim_t primitives[$]);
      prim_t swap;
      int    j;
      for (int i = primitives.size() - 1; i > 0; i--) begin
        j = random_range(0, i);
        swap = primitives[i];
        primitives[i] = primitives[j];
        primitives[j] = swap;
      end
    endfunction

    // =======================================================================
    // Tests
    // =======================================================================

    // -----------------------------------------------------------------------
    // Sustained workload
    // -----------------------------------------------------------------------

    static logic [31:0]     window_value [2][3];
    static longint unsigned window_cycle [2][3];
    static bit              window_done;

    static task automatic read_window(input int side);
      logic [11:0] offsets [3];
      logic [31:0] value;
      bit          aborted;
      int          id;
      offsets = '{REG_TILE_UPDATES, REG_LIST_APPENDS, REG_LINE_WRITES};
      for (int i = 0; i < 3; i++) begin
        register_access(0, offsets[i], 0, 4'hF, value, aborted, id);
        window_value[side][i] = value;
        window_cycle[side][i] = register_issue_cycle[id];
      end
    endtask

    static task automatic measure_window(input int first, input int last);
      while (primitive_sequence <= first)
        @(tick);
      read_window(0);
      while (primitive_sequence <= last)
        @(tick);
      read_window(1);
      window_done = 1;
    endtask

    // Reads at both ends have the same latency, so the AR handshakes bound the window
    static task automatic window_figures(input string name, input int first, input int last,
                                         output longint rate, output real appends_per_write,
                                         output int crossings);
      longint updates;
      longint appends;
      longint writes;
      longint window;

      while (!window_done)
        @(tick);
      updates = window_value[1][0] - window_value[0][0];
      appends = window_value[1][1] - window_value[0][1];
      writes  = window_value[1][2] - window_value[0][2];
      window  = window_cycle[1][0] - window_cycle[0][0];
      crossings = 0;
      foreach (crossing_primitive[key])
        if (crossing_primitive[key] >= first && crossing_primitive[key] < last)
          crossings++;
      rate = updates * 1000 / (window > 0 ? window : 1);
      appends_per_write = real'(appends) / real'(writes > 0 ? writes : 1);
      $display("%s: window of %0d cycles, %0d tile updates, %0d appends, %0d line writes",
               name, window, updates, appends, writes);
      $display("FIGURE updates_per_kcycle %0d", rate);
      if (writes > 0)
        $display("FIGURE appends_per_write %0.2f", appends_per_write);
      $display("FIGURE crossings_in_window %0d", crossings);
    endtask

    static task automatic test_workload();
      prim_t   primitives[$];
      config_t setup;
      longint  rate;
      real     appends_per_write;
      int      crossings;

      response_latency   = 32;
      response_delay_max = 0;
      setup = region_setup(0, 64, 4096);
      for (int i = 0; i < 6000; i++)
        primitives.push_back(square_triangle((i / 4) % 15, (i / 60) % 15, 2));

      window_done = 0;
      fork
        measure_window(1000, 5000);
      join_none
      send_frame(setup, primitives);
      wait_idle();
      window_figures("workload", 1000, 5000, rate, appends_per_write, crossings);
      if (crossings == 0)
        fail("workload: no threshold crossing inside the window");
      check_counters("workload");
      check_status("workload");
    endtask

    // -----------------------------------------------------------------------
    // Further throughput cases
    // -----------------------------------------------------------------------

    // Quad index / 2 of 8 x 8 quads of 2 x 2 tiles in row order, cut by the diagonal from its north-west
    // corner. Banks 0 and 3 take two of the six updates of a quad.
    static function automatic prim_t mesh_triangle(int index);
      int     quad;
      int     tx;
      int     ty;
      longint x;
      longint y;
      quad = (index / 2) % 64;
      tx = 2 * (quad % 8);
      ty = 2 * (quad / 8);
      x = 512 * longint'(tx);
      y = 512 * longint'(ty);
      if (index % 2 == 0)
        return triangle(x, y, x + 1024, y, x + 1024, y + 1024, tx, ty, tx + 1, ty + 1);
      return triangle(x, y, x + 1024, y + 1024, x, y + 1024, tx, ty, tx + 1, ty + 1);
    endfunction

    // North-west and south-east halves of the 16 x 16-tile square in turn, each with the whole box
    static function automatic prim_t half_square(int index);
      if (index % 2 == 0)
        return triangle(0, 0, 8192, 0, 0, 8192, 0, 0, 15, 15);
      return triangle(8192, 0, 8192, 8192, 0, 8192, 0, 0, 15, 15);
    endfunction

    // Window edges move the figure by a few updates, so 0.5% either side of the bound passes
    static function automatic void check_rate(string name, longint rate, longint bound);
      longint low;
      longint high;
      low  = bound * 995 / 1000;
      high = bound * 1005 / 1000;
      if (rate < low || rate > high)
        fail($sformatf("%s: %0d tile updates per 1000 cycles, bound %0d, accepted %0d to %0d",
                       name, rate, bound, low, high));
    endfunction

    // Banks 0 and 3 take one update every two cycles and two of every six updates, so the
    // block can apply at most 1,500 updates per 1,000 cycles, and the specification states it reaches that.
    static task automatic test_mesh();
      prim_t primitives[$];
      longint rate;
      real    appends_per_write;
      int     crossings;

      for (int i = 0; i < 4000; i++)
        primitives.push_back(mesh_triangle(i));

      window_done = 0;
      fork
        measure_window(1000, 3000);
      join_none
      send_frame(region_setup(0, 0, 64), primitives);
      wait_idle();
      window_figures("mesh", 1000, 3000, rate, appends_per_write, crossings);
      check_rate("mesh", rate, 1500);
      check_counters("mesh");
      check_status("mesh");
    endtask

    // Each bin is hit once by a triangle and its line leaves before the next hit, so every append is
    // a line write. The port writes one line a cycle, which bounds the block at 1,000 updates per 1,000
    // cycles, and the specification states it runs at that rate.
    static task automatic test_large();
      prim_t primitives[$];
      longint rate;
      real    appends_per_write;
      int     crossings;

      response_latency   = 32;
      response_delay_max = 0;
      for (int i = 0; i < 48; i++)
        primitives.push_back(half_square(i));

      window_done = 0;
      fork
        measure_window(8, 40);
      join_none
      send_frame(region_setup(0, 64, 4096), primitives);
      wait_idle();
      window_figures("large", 8, 40, rate, appends_per_write, crossings);
      check_rate("large", rate, 1000);
      check_counters("large");
      check_status("large");
    endtask

    // -----------------------------------------------------------------------
    // Crossings and held records
    // -----------------------------------------------------------------------

    static task automatic test_crossings();
      prim_t       primitives[$];
      prim_t       passing[$];
      int unsigned tokens;
      int unsigned direct;

      response_latency   = 32;
      response_delay_max = 0;

      // All four banks cross on one primitive, then two banks
      note("All four banks cross on one primitive, then two banks");
      primitives = {};
      for (int i = 0; i < 12; i++)
        primitives.push_back(tile_rectangle(2, 2, 3, 3));
      for (int i = 0; i < 12; i++)
        primitives.push_back(tile_rectangle(10, 4, 11, 4));

      // Y closes before X, then x1, y1 and y2 are held
      note("Y closes before X, then x1, y1 and y2 are held");
      repeated_tile(8, 21, 6, primitives);
      repeated_tile(8, 20, 6, primitives);
      for (int i = 0; i < 6; i++) begin
        primitives.push_back(single_tile(20, 6));
        primitives.push_back(single_tile(21, 6));
        primitives.push_back(single_tile(21, 6));
      end

      // One bin hit on every bank slot while its tail is pending
      note("One bin hit on every bank slot while its tail is pending");
      repeated_tile(48, 30, 10, primitives);
      send_frame(region_setup(0, 8, 256), primitives);

      // Many bins crossing together in every bank
      note("Many bins crossing together in every bank");
      primitives = {};
      for (int i = 0; i < 20; i++)
        primitives.push_back(tile_rectangle(40, 20, 43, 23));
      random_triangles(300, 0, 6, 0, 6, primitives);
      send_frame(region_setup(1, 16, 256), primitives);

      primitives = {};
      random_triangles(400, 20, 26, 30, 36, primitives);
      send_frame(region_setup(0, 3, 256), primitives);

      // Crossings with a congested direct stream
      note("Crossings with a congested direct stream");
      wait_idle();
      direct_ready_percent = 50;
      primitives = {};
      for (int i = 0; i < 24; i++)
        primitives.push_back(tile_rectangle(50, 50, 51, 51));
      random_triangles(200, 44, 50, 44, 50, primitives);
      send_frame(region_setup(1, 6, 256), primitives);
      wait_idle();
      direct_ready_percent = 100;

      // Tokens, held records and records of direct bins on both lanes meet at the beat
      note("Tokens, held records and records of direct bins on both lanes meet at the beat");
      for (int round = 0; round < 2; round++) begin
        wait_rereads();
        open_frame_with(region_setup(round, 1, 256));
        tokens = seen_tail_tokens;
        primitive_queue.push_back(tile_rectangle(0, 0, 7, 3));
        wait_tail_tokens(tokens + 32, 5000, "direct bins before the meeting");
        primitive_queue.push_back(tile_rectangle(20 + 4 * round, 20, 21 + 4 * round, 21));
        for (int i = 0; i < 12 + 4 * round; i++) begin
          primitive_queue.push_back(tile_rectangle(0, 0, 7, 3));
          primitive_queue.push_back(tile_rectangle(20 + 4 * round, 20, 21 + 4 * round, 21));
        end
        primitive_queue.push_back(token(KIND_END));
        wait_idle();
      end

      // Direct bins of both lanes pass a bin whose tail token waits for a held response
      note("Direct bins of both lanes pass a bin whose tail token waits for a held response");
      wait_rereads();
      open_frame_with(region_setup(0, 2, 256));
      tokens = seen_tail_tokens;
      repeated_tile(2, 1, 1, passing);
      repeated_tile(2, 0, 1, passing);
      foreach (passing[i])
        primitive_queue.push_back(passing[i]);
      wait_tail_tokens(tokens + 2, 2000, "passing bins closed");
      response_hold_until = cycle + 1500;
      for (int i = 0; i < 3; i++) begin
        primitive_queue.push_back(single_tile(1, 0));
        primitive_queue.push_back(single_tile(0, 0));
      end
      wait_accepted();
      wait_cycles(60);
      tokens = seen_tail_tokens;
      direct = seen_direct_records;
      for (int i = 0; i < 10; i++) begin
        primitive_queue.push_back(single_tile(1, 1));
        primitive_queue.push_back(single_tile(0, 1));
      end
      wait_accepted();
      wait_cycles(150);
      if (seen_tail_tokens != tokens)
        fail("crossings: a tail token left while every write response was held");
      if (seen_direct_records != direct + 20)
        fail($sformatf("crossings: %0d of 20 records of direct bins sent while another bin of their lanes waits for its tail token",
                       seen_direct_records - direct));
      primitive_queue.push_back(token(KIND_END));
      wait_idle();
      check_counters("crossings");
      check_status("crossings");
    endtask

    // -----------------------------------------------------------------------
    // Low thresholds and threshold 0
    // -----------------------------------------------------------------------

    static task automatic test_thresholds();
      prim_t           primitives[$];
      int              thresholds [4];
      int              writes;
      prim_t           sliver;
      int              covered[$];
      int unsigned     direct;
      int              index;
      longint unsigned accepted;

      response_delay_max = 40;
      thresholds = '{1, 2, 5, 6};
      foreach (thresholds[t]) begin
        primitives = {};
        for (int count = 0; count < 14; count++)
          repeated_tile(count, 4 + count, 8 + t, primitives);
        for (int i = 0; i < 8; i++)
          primitives.push_back(tile_rectangle(30, 30, 31, 31));
        random_triangles(120, 10, 18, 40, 48, primitives);
        send_frame(region_setup(t % 2, thresholds[t], 64), primitives);
      end
      wait_idle();
      wait_rereads();

      // Threshold 0 sends everything direct and writes nothing
      note("Threshold 0 sends everything direct and writes nothing");
      writes = memory_writes;
      primitives = {};
      repeated_tile(20, 7, 7, primitives);
      random_triangles(150, 0, 10, 0, 10, primitives);
      send_frame(region_setup(0, 0, 64), primitives);
      wait_idle();
      if (memory_writes != writes)
        fail($sformatf("threshold 0 frame made %0d AXI4 writes", memory_writes - writes));

      // Early row end by each edge. Each of the 32 window rows ends at its second window, so the
      // walk takes 64 cycles and the banks and the stream about as long for 128 records. The
      // limit of 192 cycles allows the pipeline, and a walk of every window would take 1,024.
      note("Early row end by each edge");
      open_frame_with(region_setup(1, 0, 64));
      for (int rejecting = 0; rejecting < 3; rejecting++) begin
        sliver = west_sliver(rejecting);
        covered_bins(sliver, covered);
        direct = seen_direct_records;
        index = primitive_sequence;
        primitive_queue.push_back(sliver);
        while (primitive_sequence == index)
          @(tick);
        accepted = primitive_accept_cycle[index];
        while (seen_direct_records < direct + covered.size() && cycle < accepted + 4000)
          @(tick);
        if (seen_direct_records < direct + covered.size())
          fail($sformatf("sliver cut by edge %0d: %0d of %0d records after 4000 cycles", rejecting,
                         seen_direct_records - direct, covered.size()));
        else if (last_direct_cycle - accepted > 192)
          fail($sformatf("sliver cut by edge %0d: last record %0d cycles after the primitive, limit 192",
                         rejecting, last_direct_cycle - accepted));
        else
          note($sformatf("sliver cut by edge %0d: last record after %0d cycles", rejecting,
                         last_direct_cycle - accepted));
      end
      primitive_queue.push_back(token(KIND_END));
      wait_idle();
      check_counters("thresholds");
      check_status("thresholds");
    endtask

    // -----------------------------------------------------------------------
    // Chunk chains and pool exhaustion
    // -----------------------------------------------------------------------

    static task automatic test_chunks();
      prim_t   primitives[$];
      config_t setup;
      int      lengths [12];

      response_delay_max = 40;

      // Chains past 15, 30 and 45 entries, one bin after another and interleaved
      note("Chains past 15, 30 and 45 entries, one bin after another and interleaved");
      lengths = '{14, 15, 16, 29, 30, 31, 44, 45, 46, 60, 61, 1};
      primitives = {};
      foreach (lengths[i])
        repeated_tile(lengths[i], i, 3 + i % 2, primitives);
      for (int round = 0; round < 47; round++)
        for (int bin = 0; bin < 4; bin++)
          if (round < 16 + 15 * bin)
            primitives.push_back(single_tile(20 + bin, 20));
      send_frame(region_setup(0, 100, 64), primitives);

      // Lists that close on the 15th entry of a chunk
      note("Lists that close on the 15th entry of a chunk");
      primitives = {};
      repeated_tile(30, 2, 2, primitives);
      repeated_tile(35, 3, 2, primitives);
      repeated_tile(29, 2, 3, primitives);
      send_frame(region_setup(1, 30, 64), primitives);
      primitives = {};
      repeated_tile(15, 4, 4, primitives);
      repeated_tile(20, 5, 4, primitives);
      send_frame(region_setup(0, 15, 64), primitives);
      primitives = {};
      repeated_tile(45, 6, 6, primitives);
      repeated_tile(50, 7, 7, primitives);
      send_frame(region_setup(1, 45, 64), primitives);

      // Bank 0 runs out of chunks, the other banks do not
      note("Bank 0 runs out of chunks, the other banks do not");
      wait_idle();
      primitives = {};
      for (int round = 0; round < 31; round++) begin
        primitives.push_back(single_tile(0, 0));
        primitives.push_back(single_tile(2, 0));
        primitives.push_back(single_tile(4, 0));
        primitives.push_back(single_tile(1, 0));
      end
      send_frame(region_setup(0, 200, 2), primitives);
      wait_idle();
      if (!raster_exhaustion_seen)
        fail("chunks: no list closed by pool exhaustion");
      check_status("chunks exhaustion");
      clear_each_sticky("chunks exhaustion");

      // Lists closing at the threshold on the 15th entry of a used-up slice, in every bank
      note("Lists closing at the threshold on the 15th entry of a used-up slice, in every bank");
      primitives = {};
      for (int bank = 0; bank < 4; bank++)
        repeated_tile(17, 10 + bank % 2, 10 + bank / 2, primitives);
      send_frame(region_setup(1, 15, 0), primitives);
      primitives = {};
      for (int bank = 0; bank < 4; bank++)
        repeated_tile(32, 12 + bank % 2, 12 + bank / 2, primitives);
      send_frame(region_setup(0, 30, 1), primitives);
      wait_idle();
      check_status("threshold close on the last chunk");

      // No pool at all
      note("No pool at all");
      primitives = {};
      for (int i = 0; i < 4; i++)
        repeated_tile(20, 8 + i % 2, 8 + i / 2, primitives);
      send_frame(region_setup(1, 40, 0), primitives);

      // List region and pool slice wrapping past 2^32
      note("List region and pool slice wrapping past 2^32");
      setup = region_setup(0, 40, 64);
      setup.list_base = 32'hFFFE_0000;
      primitives = {};
      repeated_tile(20, 63, 63, primitives);
      repeated_tile(18, 0, 40, primitives);
      repeated_tile(17, 1, 0, primitives);
      send_frame(setup, primitives);
      setup = region_setup(1, 40, 8);
      setup.pool_base = 32'hFFFF_FF00;
      primitives = {};
      for (int i = 0; i < 4; i++)
        repeated_tile(31, 2 * i, 12, primitives);
      repeated_tile(31, 1, 13, primitives);
      send_frame(setup, primitives);
      wait_idle();
      check_counters("chunks");
      check_status("chunks");
    endtask

    // -----------------------------------------------------------------------
    // Frame tokens
    // -----------------------------------------------------------------------

    // The outcome of a sweep changes exactly once, from clear to set, as the offset grows
    static function automatic void check_sweep(bit outcome[int], string what);
      int low;
      int high;
      bit seen_set;
      bit seen_clear;
      low  = 1 << 30;
      high = -(1 << 30);
      foreach (outcome[offset]) begin
        if (offset < low)
          low = offset;
        if (offset > high)
          high = offset;
      end
      seen_set   = 0;
      seen_clear = 0;
      for (int offset = low; offset <= high; offset++)
        if (outcome.exists(offset)) begin
          if (outcome[offset])
            seen_set = 1;
          else if (seen_set)
            fail($sformatf("%s: outcome at offset %0d differs from a smaller offset", what, offset));
          else
            seen_clear = 1;
        end
      if (!seen_set || !seen_clear)
        fail($sformatf("%s: the sweep never crossed the meeting cycle", what));
    endfunction

    static bit race_outcome [int];

    static task automatic race_commit(input int offset, input config_t older, input config_t newer, input config_t first);
      prim_t           primitives[$];
      logic [31:0]     status;
      longint unsigned release_at;
      int              opened;

      wait_idle();
      wait_rereads();

      // First frame, its end marker held back by the rasterizer
      note("First frame, its end marker held back by the rasterizer");
      release_at = cycle + 800;
      direct_stall_until = release_at;
      primitives = {};
      repeated_tile(6, 1, 1, primitives);
      send_frame(first, primitives);
      wait_starts_taken();

      // Older configuration armed, frame start waiting behind the frame end
      note("Older configuration armed, frame start waiting behind the frame end");
      stage(older);
      commit();
      opened = frame_count;
      primitive_queue.push_back(token(KIND_START));
      stage(newer);
      while (cycle < release_at + longint'(offset))
        @(tick);
      race_mode       = 1;
      candidate_model = newer;
      reg_write(REG_COMMIT, 32'h1);
      while (frame_count == opened)
        @(tick);
      wait_cycles(24);
      reg_read(REG_STATUS, status);
      resolve_frame(!status[STATUS_ARMED]);
      race_outcome[offset] = status[STATUS_ARMED];
      note($sformatf("commit race offset %0d: frame took the %s configuration", offset, status[STATUS_ARMED] ? "older" : "newer"));
      race_mode = 0;
      frames_sent++;
      region_frame[frame_config[frame_count].list_base] = frame_count;
      region_frame[frame_config[frame_count].pool_base] = frame_count;

      primitives = {};
      repeated_tile(5, 2, 1, primitives);
      foreach (primitives[i])
        primitive_queue.push_back(primitives[i]);
      primitive_queue.push_back(token(KIND_END));

      // A configuration still armed goes to the next frame
      if (status[STATUS_ARMED]) begin
        wait_starts_taken();
        wait_idle();
        frames_sent++;
        region_frame[newer.list_base] = frame_count + 1;
        region_frame[newer.pool_base] = frame_count + 1;
        primitive_queue.push_back(token(KIND_START));
        primitive_queue.push_back(single_tile(3, 3));
        primitive_queue.push_back(single_tile(3, 3));
        primitive_queue.push_back(single_tile(3, 3));
        primitive_queue.push_back(token(KIND_END));
      end
      wait_idle();
    endtask

    static task automatic test_tokens();
      prim_t   primitives[$];
      config_t first;
      config_t second;
      int      opened;
      logic [31:0] status;

      response_delay_max = 30;

      // Transfers outside a frame
      note("Transfers outside a frame");
      primitive_queue.push_back(single_tile(5, 5));
      primitive_queue.push_back(token(KIND_END));
      primitive_queue.push_back(token(KIND_RESERVED));
      wait_idle();
      check_counters("tokens outside a frame");
      check_status("tokens outside a frame");

      // Start and reserved kind inside a frame
      note("Start and reserved kind inside a frame");
      open_frame_with(region_setup(0, 4, 64));
      random_triangles(20, 0, 8, 0, 8, primitives);
      foreach (primitives[i])
        primitive_queue.push_back(primitives[i]);
      primitive_queue.push_back(token(KIND_START));
      primitive_queue.push_back(token(KIND_RESERVED));
      primitive_queue.push_back(single_tile(1, 1));
      primitive_queue.push_back(token(KIND_START));
      primitives = {};
      random_triangles(20, 0, 8, 0, 8, primitives);
      foreach (primitives[i])
        primitive_queue.push_back(primitives[i]);
      primitive_queue.push_back(token(KIND_END));
      wait_idle();
      check_counters("tokens inside a frame");

      // Frame start held while nothing is armed
      note("Frame start held while nothing is armed");
      opened = frame_count;
      primitive_queue.push_back(token(KIND_START));
      primitive_queue.push_back(single_tile(12, 12));
      wait_cycles(400);
      reg_read(REG_STATUS, status);
      if (status[STATUS_ARMED] || status[STATUS_FRAME_OPEN])
        fail($sformatf("STATUS %h while a frame start waits for a commit", status));
      first = region_setup(1, 3, 64);
      wait_region(first);
      stage(first);
      frames_sent++;
      region_frame[first.list_base] = opened + 1;
      region_frame[first.pool_base] = opened + 1;
      commit();
      primitives = {};
      random_triangles(30, 10, 16, 10, 16, primitives);
      foreach (primitives[i])
        primitive_queue.push_back(primitives[i]);
      primitive_queue.push_back(token(KIND_END));
      wait_idle();

      // Staged writes after a commit change nothing until the next commit
      note("Staged writes after a commit change nothing until the next commit");
      wait_rereads();
      first  = region_setup(0, 5, 64);
      second = region_setup(1, 2, 16);
      stage(first);
      commit();
      frames_sent++;
      region_frame[first.list_base] = frame_count + 1;
      region_frame[first.pool_base] = frame_count + 1;
      stage(second);
      primitives = {};
      repeated_tile(9, 6, 6, primitives);
      random_triangles(30, 0, 8, 0, 8, primitives);
      primitive_queue.push_back(token(KIND_START));
      foreach (primitives[i])
        primitive_queue.push_back(primitives[i]);
      primitive_queue.push_back(token(KIND_END));
      wait_idle();
      send_frame(second, primitives);
      wait_idle();
      check_counters("staged writes");
      check_status("staged writes");

      // Commit racing a frame start, swept across the frame start's cycle
      note("Commit racing a frame start, swept across the frame start's cycle");
      for (int offset = -4; offset <= 8; offset++)
        race_commit(offset, region_setup(0, 2, 16), region_setup(1, 3, 16), region_setup(2, 4, 16));
      check_sweep(race_outcome, "commit racing a frame start");
      check_counters("commit race");
      check_status("commit race");

      // Core reset in mid-frame, then the rest of the frame with no start
      note("Core reset in mid-frame, then the rest of the frame with no start");
      wait_rereads();
      open_frame_with(region_setup(0, 2, 64));
      primitives = {};
      random_triangles(40, 0, 6, 0, 6, primitives);
      foreach (primitives[i])
        primitive_queue.push_back(primitives[i]);
      while (primitive_queue.size() > 20)
        @(tick);
      primitive_queue.delete();
      core_reset(4, 0);
      for (int i = 20; i < 40; i++)
        primitive_queue.push_back(primitives[i]);
      primitive_queue.push_back(token(KIND_END));
      wait_clear();
      wait_idle();
      check_counters("rest of a frame after a core reset");
      check_status("rest of a frame after a core reset");
      primitives = {};
      random_triangles(40, 0, 6, 0, 6, primitives);
      send_frame(region_setup(1, 2, 64), primitives);
      wait_idle();
      check_counters("tokens");
    endtask

    // -----------------------------------------------------------------------
    // Backpressure
    // -----------------------------------------------------------------------

    static task automatic test_backpressure();
      prim_t primitives[$];
      int    thresholds [4];
      int    writes;

      direct_ready_percent = 60;
      direct_stall_percent = 1;
      direct_stall_max     = 300;
      awready_percent      = 70;
      wready_percent       = 70;
      stall_percent        = 1;
      stall_length_max     = 200;
      response_delay_max   = 120;
      primitive_gap_percent = 10;
      thresholds = '{4, 12, 1, 30};
      foreach (thresholds[t]) begin
        primitives = {};
        random_triangles(200, 0, 12, 0, 12, primitives);
        repeated_tile(40, 5, 5, primitives);
        for (int i = 0; i < 10; i++)
          primitives.push_back(tile_rectangle(20, 20, 23, 23));
        send_frame(region_setup(t % 2, thresholds[t], 64), primitives);
        if (t == 1) begin
          wait_starts_taken();
          wait_cycles(100);
          direct_stall_until  = cycle + 2000;
          response_hold_until = cycle + 1000;
        end
      end
      wait_idle();

      // Long stalls on both sides with full-speed input
      note("Long stalls on both sides with full-speed input");
      primitive_gap_percent = 0;
      direct_ready_percent  = 10;
      awready_percent       = 20;
      wready_percent        = 20;
      primitives = {};
      random_triangles(150, 30, 40, 30, 40, primitives);
      repeated_tile(60, 33, 33, primitives);
      send_frame(region_setup(0, 6, 64), primitives);
      wait_idle();
      direct_ready_percent = 100;

      // With AWREADY and WREADY low on every third cycle and lines always waiting, each ready
      // cycle must carry a write, which is 400 writes in 600 cycles
      note("A write on every ready cycle while lines wait");
      direct_stall_percent  = 0;
      stall_percent         = 0;
      awready_percent       = 100;
      wready_percent        = 100;
      response_delay_max    = 0;
      response_latency      = 32;
      primitive_gap_percent = 0;
      ready_skip_period     = 3;
      open_frame_with(region_setup(1, 64, 64));
      for (int i = 0; i < 4; i++)
        primitive_queue.push_back(tile_rectangle(0, 0, 15, 15));
      writes = memory_writes;
      while (memory_writes < writes + 64)
        @(tick);
      writes = memory_writes;
      wait_cycles(600);
      note($sformatf("%0d writes in 600 cycles", memory_writes - writes));
      if (memory_writes - writes < 360)
        fail($sformatf("backpressure: %0d writes in 600 cycles with AWREADY and WREADY high on 400 of them",
                       memory_writes - writes));
      primitive_queue.push_back(token(KIND_END));
      wait_idle();
      ready_skip_period = 0;

      walker_past_full_queue();
      check_counters("backpressure");
      check_status("backpressure");
    endtask

    // Updates that bank 0 applies, and that wait in its queue, while the direct stream is held
    static task automatic stall_bank_zero(input int primitives, output int unsigned applied);
      logic [31:0] updates_before;
      logic [31:0] updates_after;
      reg_read(REG_TILE_UPDATES, updates_before);
      direct_stall_until = cycle + 100000;
      for (int i = 0; i < primitives; i++)
        primitive_queue.push_back(single_tile(2 * (i % 4), 0));
      wait_cycles(300);
      reg_read(REG_TILE_UPDATES, updates_after);
      applied = updates_after - updates_before;
    endtask

    // A window that has left the walker holds back no other bank. With the direct stream held, bank 0
    // applies a few updates and its queue then takes 8 more. An update of bank 1 sent after a gap must
    // still be applied, because its own queue and output FIFOs have room.
    static task automatic walker_past_full_queue();
      int unsigned capacity;
      int unsigned applied;
      logic [31:0] updates_before;
      logic [31:0] updates_after;

      note("A full bank queue holds back no other bank");
      direct_ready_percent  = 100;
      direct_stall_percent  = 0;
      primitive_gap_percent = 0;
      open_frame_with(region_setup(0, 0, 64));
      wait_starts_taken();
      wait_cycles(40);

      stall_bank_zero(40, capacity);
      direct_stall_until = cycle;
      wait_cycles(400);

      stall_bank_zero(capacity + BANK_QUEUE_DEPTH, applied);
      if (applied != capacity)
        fail($sformatf("backpressure: bank 0 applied %0d updates with the stream held, and %0d the first time",
                       applied, capacity));
      reg_read(REG_TILE_UPDATES, updates_before);
      primitive_queue.push_back(single_tile(1, 0));
      wait_cycles(300);
      reg_read(REG_TILE_UPDATES, updates_after);
      note($sformatf("bank 0 applies %0d updates with the stream held, then %0d, then %0d of bank 1",
                     capacity, applied, updates_after - updates_before));
      if (updates_after - updates_before != 1)
        fail($sformatf("backpressure: update of bank 1 not applied behind %0d updates of bank 0 (%0d applied, %0d queued)",
                       capacity + BANK_QUEUE_DEPTH, applied, BANK_QUEUE_DEPTH));
      direct_stall_until = cycle;
      primitive_queue.push_back(token(KIND_END));
      wait_idle();
    endtask

    // -----------------------------------------------------------------------
    // Error responses and bin parity
    // -----------------------------------------------------------------------

    static task automatic inject(input int bank);
      wait_cycles(64);
      reg_write(REG_ERROR_INJECT, 32'(1 << bank));
      inject_pending[bank] = 1;
      wait_cycles(16);
    endtask

    static task automatic test_errors();
      prim_t           primitives[$];
      int              passes;
      int              first_error;
      int              target;
      longint unsigned give_up;

      response_delay_max = 30;
      set_irq_enable(5'b11111);

      // SLVERR then DECERR, the first address is kept
      note("SLVERR then DECERR, the first address is kept");
      error_response[memory_writes + 3]  = 2'b10;
      error_response[memory_writes + 10] = 2'b11;
      primitives = {};
      random_triangles(150, 0, 8, 0, 8, primitives);
      send_frame(region_setup(0, 4, 64), primitives);
      wait_idle();
      check_status("write errors");
      clear_status(5'b11111);
      check_status("write errors cleared");
      error_response[memory_writes + 5] = 2'b11;
      primitives = {};
      random_triangles(100, 0, 8, 0, 8, primitives);
      send_frame(region_setup(1, 2, 64), primitives);
      wait_idle();
      check_status("second write error");
      clear_status(5'b11111);

      // A write error on each of 48 successive write positions, with about 32 writes outstanding
      note("A write error on each of 48 successive write positions, with about 32 writes outstanding");
      response_delay_max = 0;
      response_latency   = 32;
      wait_idle();
      open_frame_with(region_setup(0, 64, 256));
      passes = 0;
      first_error = memory_writes + 8;
      for (int position = 0; position < 48; position++) begin
        target = first_error + position;
        while (target < memory_writes + 8)
          target += 48;
        error_response[target] = position % 2 ? 2'b10 : 2'b11;
        give_up = cycle + 4000;
        while (!sticky_model[STATUS_WRITE_ERROR] && cycle < give_up) begin
          if (primitive_queue.size() < 2 && passes < 60) begin
            primitive_queue.push_back(tile_rectangle(0, 0, 15, 15));
            passes++;
          end
          @(tick);
        end
        if (!sticky_model[STATUS_WRITE_ERROR]) begin
          fail($sformatf("errors: no response to write %0d within 4000 cycles", target));
          break;
        end
        wait_cycles(8);
        expect_register(REG_ERROR_ADDR_LO, error_address_model[31:0], $sformatf("error on write %0d", target));
        expect_register(REG_ERROR_ADDR_HI, 32'(error_address_model[39:32]), $sformatf("error on write %0d", target));
        clear_status(5'b00001);
      end
      primitive_queue.push_back(token(KIND_END));
      wait_idle();
      response_delay_max = 30;
      check_status("write error positions");

      // Parity fault found by the next update of the bin
      note("Parity fault found by the next update of the bin");
      open_frame_with(region_setup(0, 50, 64));
      primitives = {};
      random_triangles(40, 0, 8, 0, 8, primitives);
      foreach (primitives[i])
        primitive_queue.push_back(primitives[i]);
      wait_accepted();
      inject(1);
      primitive_queue.push_back(single_tile(21, 10));
      primitive_queue.push_back(single_tile(20, 10));
      primitive_queue.push_back(single_tile(21, 10));
      primitive_queue.push_back(single_tile(21, 10));
      primitive_queue.push_back(tile_rectangle(20, 10, 23, 11));
      primitive_queue.push_back(token(KIND_END));
      parity_bin_model = 12'(64 * 10 + 21);
      wait_idle();
      check_counters("parity fault");
      check_status("parity fault");
      clear_each_sticky("parity fault");

      // Injection waits across a frame-end walk for the next update
      note("Injection waits across a frame-end walk for the next update");
      open_frame_with(region_setup(1, 50, 64));
      primitive_queue.push_back(single_tile(3, 3));
      wait_accepted();
      inject(2);
      primitive_queue.push_back(token(KIND_END));
      wait_idle();
      primitives = {};
      primitives.push_back(single_tile(8, 5));
      primitives.push_back(single_tile(8, 5));
      primitives.push_back(single_tile(9, 5));
      send_frame(region_setup(0, 50, 64), primitives);
      parity_bin_model = 12'(64 * 5 + 8);
      wait_idle();
      check_counters("parity after a walk");
      check_status("parity after a walk");
      clear_status(5'b11111);

      // Parity fault found by the frame-end walk
      note("Parity fault found by the frame-end walk");
      open_frame_with(region_setup(1, 50, 64));
      wait_starts_taken();
      inject(3);
      primitive_queue.push_back(single_tile(13, 7));
      primitive_queue.push_back(single_tile(12, 7));
      primitive_queue.push_back(token(KIND_END));
      parity_bin_model = 12'(64 * 7 + 13);
      wait_idle();
      check_counters("parity found by the walk");
      check_status("parity found by the walk");
    endtask

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    // Dropped transfer that sets TOKEN_ERROR, timed from now
    static task automatic dropped_transfer_after(input int delay, output longint unsigned accepted);
      int count;
      wait_cycles(delay);
      count = model_dropped_tokens;
      primitive_queue.push_back(token(KIND_RESERVED));
      while (model_dropped_tokens == count)
        @(tick);
      accepted = cycle;
    endtask

    static task automatic test_registers();
      logic [11:0]     unmapped [10];
      logic [11:0]     staged [6];
      logic [31:0]     masks [6];
      logic [31:0]     value;
      logic [31:0]     previous;
      prim_t           primitives[$];
      longint unsigned accepted;
      longint unsigned issued;
      bit              aborted;
      int              id;
      bit              outcome [int];

      // Reset values
      note("Reset values");
      expect_register(REG_ID, ID_VALUE, "reset value");
      for (logic [11:0] offset = 12'h010; offset <= 12'h0C0; offset += 4)
        if (offset != REG_ID)
          expect_register(offset, 32'h0, "reset value");
      unmapped = '{12'h004, 12'h008, 12'h00C, 12'h028, 12'h03C, 12'h058, 12'h07C, 12'h0A8, 12'h0C4, 12'hFFC};
      foreach (unmapped[i])
        expect_register(unmapped[i], 32'h0, "unmapped offset");

      // Field masks and byte strobes, with AW and W in either order
      note("Field masks and byte strobes, with AW and W in either order");
      register_delay_max     = 3;
      register_ready_percent = 60;
      staged = '{REG_LIST_BASE, REG_POOL_BASE, REG_SLICE_CHUNKS, REG_THRESHOLD, REG_ADDR_HI, REG_IRQ_ENABLE};
      masks  = '{32'hFFFF_FFC0, 32'hFFFF_FFC0, 32'h000F_FFFF, 32'h0000_1FFF, 32'h0000_00FF, 32'h0000_1F00};
      foreach (staged[i]) begin
        reg_write(staged[i], 32'hFFFF_FFFF);
        expect_register(staged[i], masks[i], "field mask");
        reg_write(staged[i], 32'hA5C3_5A3C);
        expect_register(staged[i], 32'hA5C3_5A3C & masks[i], "field mask");
        for (int strobe = 1; strobe < 16; strobe += 3) begin
          reg_read(staged[i], previous);
          reg_write(staged[i], 32'h1234_5678 ^ 32'(strobe * 32'h0101_0101), 4'(strobe));
          value = previous;
          for (int b = 0; b < 4; b++)
            if (strobe[b])
              value[8 * b +: 8] = 8'(32'h1234_5678 >> (8 * b)) ^ 8'(strobe);
          expect_register(staged[i], value & masks[i], $sformatf("byte strobe %b", 4'(strobe)));
        end
        reg_write(staged[i], 32'h0);
      end
      irq_enable_model = '0;

      // Read-only and write-only registers, unmapped writes
      note("Read-only and write-only registers, unmapped writes");
      reg_write(REG_ID, 32'h0);
      expect_register(REG_ID, ID_VALUE, "ID after a write");
      for (logic [11:0] offset = REG_ERROR_ADDR_LO; offset <= REG_PARITY_BIN; offset += 4)
        reg_write(offset, 32'hFFFF_FFFF);
      for (logic [11:0] offset = REG_PRIMITIVES; offset <= REG_DISABLED_DROPS; offset += 4)
        reg_write(offset, 32'hFFFF_FFFF);
      foreach (unmapped[i])
        reg_write(unmapped[i], 32'hFFFF_FFFF);
      foreach (unmapped[i])
        expect_register(unmapped[i], 32'h0, "unmapped offset after a write");
      reg_write(REG_ERROR_INJECT, 32'h0);
      expect_register(REG_ERROR_INJECT, 32'h0, "ERROR_INJECT");
      expect_register(REG_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
      check_counters("read-only writes");
      check_status("read-only writes");
      commit();
      expect_register(REG_COMMIT, 32'h0, "COMMIT");
      check_status("commit without a frame");

      // Counters after dense traffic, then cleared
      note("Counters after dense traffic, then cleared");
      register_delay_max     = 0;
      register_ready_percent = 100;
      primitives = {};
      random_triangles(400, 0, 10, 0, 10, primitives);
      repeated_tile(30, 4, 4, primitives);
      primitive_queue.push_back(token(KIND_RESERVED));
      send_frame(region_setup(0, 6, 64), primitives);
      wait_idle();
      check_counters("dense frame");
      check_status("dense frame");
      clear_counters();
      check_counters("counter clear");

      // Status W1C with strobes, live bits ignored, interrupt
      note("Status W1C with strobes, live bits ignored, interrupt");
      primitive_queue.push_back(token(KIND_RESERVED));
      wait_idle();
      reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'b1101);
      reg_write(REG_STATUS, 32'h0000_00FF);
      check_status("status write with byte 1 off");
      set_irq_enable(5'b00100);
      check_status("irq on TOKEN_ERROR");
      clear_status(5'b00100);
      check_status("irq after clear");
      set_irq_enable(5'b10000);
      check_status("irq on FRAME_DONE");
      clear_status(5'b11111);
      set_irq_enable(5'b11111);
      check_status("irq with nothing sticky");

      // Sticky clear against an event in each nearby cycle; the event must win
      note("Sticky clear against an event in each nearby cycle; the event must win");
      foreach (outcome[i])
        outcome.delete(i);
      for (int delay = 0; delay < 24; delay++) begin
        dropped_transfer_after(0, accepted);
        wait_cycles(8);
        fork
          begin
            register_access(1, REG_STATUS, 32'(1 << STATUS_TOKEN_ERROR), 4'hF, value, aborted, id);
          end
          begin
            dropped_transfer_after(delay, accepted);
          end
        join
        issued = register_issue_cycle[id];
        wait_cycles(8);
        reg_read(REG_STATUS, value);
        outcome[int'(longint'(accepted) - longint'(issued))] = value[STATUS_TOKEN_ERROR];
        sticky_model[STATUS_TOKEN_ERROR] = value[STATUS_TOKEN_ERROR];
        if (accepted < issued && value[STATUS_TOKEN_ERROR])
          fail($sformatf("TOKEN_ERROR survived a clear issued %0d cycles after its event", issued - accepted));
        if (accepted > register_response_cycle[id] + 4 && !value[STATUS_TOKEN_ERROR])
          fail($sformatf("TOKEN_ERROR lost: event %0d cycles after the clear's response",
                         accepted - register_response_cycle[id]));
      end
      check_sweep(outcome, "TOKEN_ERROR clear racing an event");
      check_status("status clear race");

      // Counter clear against an event in each nearby cycle
      note("Counter clear against an event in each nearby cycle");
      foreach (outcome[i])
        outcome.delete(i);
      for (int delay = 0; delay < 24; delay++) begin
        wait_cycles(8);
        fork
          begin
            register_access(1, REG_COUNTER_CLEAR, 32'h1, 4'hF, value, aborted, id);
          end
          begin
            dropped_transfer_after(delay, accepted);
          end
        join
        issued = register_issue_cycle[id];
        wait_cycles(8);
        reg_read(REG_DROPPED_TOKENS, value);
        if (value > 1)
          fail($sformatf("DROPPED_TOKENS reads %0d after a clear and one event", value));
        outcome[int'(longint'(accepted) - longint'(issued))] = value[0];
        clear_model_counters();
        model_dropped_tokens = value;
        if (accepted > register_response_cycle[id] + 4 && value != 1)
          fail("counter clear removed an event that came after its response");
      end
      check_sweep(outcome, "COUNTER_CLEAR racing an event");
      check_counters("counter clear race");

      // Core-domain registers read 0 in a core reset, and CLEARING during the walk
      note("Core-domain registers read 0 in a core reset, and CLEARING during the walk");
      primitives = {};
      random_triangles(50, 0, 6, 0, 6, primitives);
      send_frame(region_setup(1, 4, 64), primitives);
      wait_idle();
      core_reset_from  = cycle + 1;
      core_reset_until = cycle + 80;
      line_write_slack = 1;
      wait_cycles(12);
      expect_register(REG_STATUS, 32'h0, "STATUS in a core reset");
      expect_register(REG_PRIMITIVES, 32'h0, "PRIMITIVES in a core reset");
      expect_register(REG_FRAMES, 32'h0, "FRAMES in a core reset");
      while (cycle < core_reset_until + 4)
        @(tick);
      reg_read(REG_STATUS, value);
      if (!value[STATUS_CLEARING])
        fail($sformatf("STATUS %h right after a core reset, CLEARING expected", value));
      wait_clear();
      check_counters("after a core reset");
      check_status("after a core reset");
      expect_register(REG_IRQ_ENABLE, 32'h1F00, "IRQ_ENABLE kept by a core reset");
    endtask

    // -----------------------------------------------------------------------
    // Core reset alone
    // -----------------------------------------------------------------------

    static task automatic test_reset_core();
      prim_t primitives[$];
      int    phase;

      for (int step = 0; step < 12; step++) begin
        phase = step % 3;
        awready_percent = phase == 1 ? 25 : 100;
        wready_percent  = phase == 0 ? 25 : (phase == 1 ? 100 : 40);
        if (phase == 2)
          awready_percent = 40;
        response_delay_max = 0;
        response_latency   = step < 6 ? 40 : 320;

        primitives = {};
        random_triangles(80, 0, 4, 0, 4, primitives);
        send_frame(region_setup(step % 2, 2, 64), primitives);
        while (!port_awvalid)
          @(tick);
        wait_cycles(step / 3);

        // The held word is presented in the first cycle after the reset
        note("The held word is presented in the first cycle after the reset");
        line_write_slack = 1;
        core_reset_from  = cycle + 1;
        core_reset_until = cycle + 5;
        primitive_queue.delete();
        while (cycle < core_reset_from + 3)
          @(tick);
        if (!port_prim_valid)
          primitive_queue.push_back(single_tile(1, 1));
        while (cycle < core_reset_until + 1)
          @(tick);
        wait_clear();
        wait_idle();
        check_counters($sformatf("core reset %0d", step));
        check_status($sformatf("core reset %0d", step));

        awready_percent  = 100;
        wready_percent   = 100;
        response_latency = 32;
        primitives = {};
        random_triangles(30, 0, 6, 0, 6, primitives);
        send_frame(region_setup((step + 1) % 2, 3, 64), primitives);
        wait_idle();
        check_counters($sformatf("frame after core reset %0d", step));
      end
    endtask

    // -----------------------------------------------------------------------
    // Register reset alone
    // -----------------------------------------------------------------------

    static task automatic register_reset_during(input logic [11:0] address, input logic [31:0] data,
                                                input int delay, output bit responded);
      logic [31:0] result;
      bit          aborted;
      int          id;
      int          next;
      next = register_next_id;
      fork
        register_access(1, address, data, 4'hF, result, aborted, id);
        begin
          while (!register_issue_cycle.exists(next))
            @(tick);
          wait_cycles(2 * delay);
          register_reset(4);
        end
      join
      responded = !aborted;
      staged_model     = '0;
      irq_enable_model = '0;
    endtask

    static task automatic test_reset_reg();
      prim_t       primitives[$];
      config_t     setup;
      logic [31:0] value;
      logic [31:0] primitives_before;
      bit          responded;

      response_delay_max = 30;

      // Register reset in mid-traffic, an access in the first cycle after it
      note("Register reset in mid-traffic, an access in the first cycle after it");
      set_irq_enable(5'b11111);
      primitive_queue.push_back(token(KIND_RESERVED));
      primitives = {};
      random_triangles(300, 0, 10, 0, 10, primitives);
      send_frame(region_setup(0, 4, 64), primitives);
      wait_starts_taken();
      wait_cycles(200);
      if (!port_irq)
        fail("irq low with TOKEN_ERROR set and enabled");
      register_reset_from  = cycle + 1 + (cycle + 1) % 2;
      register_reset_until = register_reset_from + 8;
      fork
        begin
          while (cycle < register_reset_from + 2)
            @(tick);
          expect_register(REG_ID, ID_VALUE, "access in the first cycle after a register reset");
        end
        while (cycle < register_reset_until + 1) begin
          @(tick);
          if (cycle > register_reset_from + 6 && port_irq)
            fail("port_irq high during a register reset");
        end
      join
      staged_model     = '0;
      irq_enable_model = '0;
      wait_idle();
      check_counters("register reset in traffic");
      check_status("register reset in traffic");
      for (int i = 0; i < 5; i++)
        expect_register(REG_LIST_BASE + 12'(4 * i), 32'h0, "staged register after a register reset");
      expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a register reset");

      // Committed configuration and ARMED survive a register reset
      note("Committed configuration and ARMED survive a register reset");
      setup = region_setup(1, 3, 64);
      wait_region(setup);
      stage(setup);
      commit();
      register_reset(4);
      staged_model = '0;
      check_status("ARMED after a register reset");
      frames_sent++;
      region_frame[setup.list_base] = frame_count + 1;
      region_frame[setup.pool_base] = frame_count + 1;
      primitive_queue.push_back(token(KIND_START));
      primitives = {};
      random_triangles(40, 0, 6, 0, 6, primitives);
      foreach (primitives[i])
        primitive_queue.push_back(primitives[i]);
      primitive_queue.push_back(token(KIND_END));
      wait_idle();

      // Register reset in each cycle of a COMMIT, STATUS, COUNTER_CLEAR or other write
      note("Register reset in each cycle of a COMMIT, STATUS, COUNTER_CLEAR or other write");
      for (int delay = 0; delay < 8; delay++) begin
        // COMMIT
        note("COMMIT");
        wait_rereads();
        setup = region_setup(delay % 2, 2 + delay, 32);
        wait_region(setup);
        stage(setup);
        register_reset_during(REG_COMMIT, 32'h1, delay, responded);
        reg_read(REG_STATUS, value);
        if (responded && !value[STATUS_ARMED])
          fail($sformatf("COMMIT answered before a register reset (delay %0d) did not arm", delay));
        if (value[STATUS_ARMED]) begin
          committed_model = setup;
          armed_model     = 1;
          frames_sent++;
          region_frame[setup.list_base] = frame_count + 1;
          region_frame[setup.pool_base] = frame_count + 1;
          primitive_queue.push_back(token(KIND_START));
          primitives = {};
          random_triangles(20, 0, 4, 0, 4, primitives);
          repeated_tile(12, 9, 9, primitives);
          foreach (primitives[i])
            primitive_queue.push_back(primitives[i]);
          primitive_queue.push_back(token(KIND_END));
          wait_idle();
        end

        // STATUS clear
        note("STATUS clear");
        primitive_queue.push_back(token(KIND_RESERVED));
        wait_idle();
        register_reset_during(REG_STATUS, 32'(1 << STATUS_TOKEN_ERROR), delay, responded);
        reg_read(REG_STATUS, value);
        if (responded && value[STATUS_TOKEN_ERROR])
          fail($sformatf("STATUS clear answered before a register reset (delay %0d) had no effect", delay));
        sticky_model[STATUS_TOKEN_ERROR] = value[STATUS_TOKEN_ERROR];

        // COUNTER_CLEAR
        note("COUNTER_CLEAR");
        primitive_queue.push_back(token(KIND_RESERVED));
        wait_idle();
        reg_read(REG_PRIMITIVES, primitives_before);
        register_reset_during(REG_COUNTER_CLEAR, 32'h1, delay, responded);
        reg_read(REG_DROPPED_TOKENS, value);
        if (value == 0) begin
          clear_model_counters();
          line_write_slack = 0;
        end else if (responded)
          fail($sformatf("COUNTER_CLEAR answered before a register reset (delay %0d) had no effect", delay));
        check_counters($sformatf("counter clear cut by a register reset, delay %0d", delay));

        // A write that must not commit, clear or count
        note("A write that must not commit, clear or count");
        primitive_queue.push_back(token(KIND_RESERVED));
        wait_idle();
        register_reset_during(REG_THRESHOLD, 32'h7, delay, responded);
        check_status($sformatf("THRESHOLD write cut by a register reset, delay %0d", delay));
        check_counters($sformatf("THRESHOLD write cut by a register reset, delay %0d", delay));
      end
    endtask

    // -----------------------------------------------------------------------
    // Resets together
    // -----------------------------------------------------------------------

    static task automatic both_resets(input bit with_port);
      longint unsigned start;
      start = cycle + 1 + (cycle + 1) % 2;
      core_reset_from      = start;
      core_reset_until     = start + 4;
      register_reset_from  = start;
      register_reset_until = start + 8;
      if (with_port) begin
        port_reset_from  = start;
        port_reset_until = start + 4;
      end else
        line_write_slack = 1;
      while (cycle < register_reset_until + 1)
        @(tick);
      staged_model     = '0;
      irq_enable_model = '0;
    endtask

    static task automatic test_reset_all();
      int          next;
      prim_t       primitives[$];
      config_t     setup;
      logic [31:0] result;
      bit          aborted;
      int          id;

      for (int step = 0; step < 10; step++) begin
        // Random state
        note("Random state");
        direct_ready_percent = random_range(40, 100);
        awready_percent      = random_range(40, 100);
        wready_percent       = random_range(40, 100);
        response_delay_max   = random_range(1, 80);
        set_irq_enable(5'(random_word()));
        primitives = {};
        random_triangles(random_range(20, 150), 0, 8, 0, 8, primitives);
        send_frame(region_setup(step % 2, random_range(1, 8), 64), primitives);
        wait_starts_taken();
        wait_cycles(random_range(0, 150));

        // Resets in each cycle of a commit or a status clear
        note("Resets in each cycle of a commit or a status clear");
        setup = region_setup((step + 1) % 2, 5, 64);
        stage(setup);
        next = register_next_id;
        fork
          register_access(1, step % 2 ? REG_STATUS : REG_COMMIT, 32'h0000_1F00, 4'hF, result, aborted, id);
          begin
            while (!register_issue_cycle.exists(next))
              @(tick);
            wait_cycles(step);
            primitive_queue.delete();
            both_resets(0);
          end
        join
        wait_clear();
        wait_idle();

        // A COMMIT taken before the resets may still arm once they end
        if (step % 2 == 0 && aborted) begin
          reg_read(REG_STATUS, result);
          if (result[STATUS_ARMED]) begin
            armed_model     = 1;
            committed_model = setup;
          end
        end
        for (int i = 0; i < 5; i++)
          expect_register(REG_LIST_BASE + 12'(4 * i), 32'h0, "staged register after both resets");
        check_counters($sformatf("both resets %0d", step));
        check_status($sformatf("both resets %0d", step));

        // A full frame afterwards
        note("A full frame afterwards");
        direct_ready_percent = 100;
        primitives = {};
        random_triangles(60, 0, 8, 0, 8, primitives);
        send_frame(setup, primitives);
        wait_idle();
        check_counters($sformatf("frame after both resets %0d", step));
      end

      // All three resets, the port reset with the core reset, and the port reset alone, with writes outstanding
      note("All three resets, the port reset with the core reset, and the port reset alone, with writes outstanding");
      for (int step = 0; step < 3; step++) begin
        wait_rereads();
        response_delay_max = 0;
        response_latency   = 120;
        primitives = {};
        random_triangles(120, 0, 6, 0, 6, primitives);
        primitive_queue.push_back(token(KIND_RESERVED));
        send_frame(region_setup(step % 2, 2, 64), primitives);
        while (memory_outstanding < 8)
          @(tick);
        primitive_queue.delete();
        if (step == 0)
          both_resets(1);
        else if (step == 1)
          core_reset(4, 1);
        else
          port_reset(4);
        wait_cycles(4);
        reg_read(REG_STATUS, result);
        if (result != 32'(1 << STATUS_CLEARING))
          fail($sformatf("STATUS %h after reset %0d, only CLEARING expected", result, step));
        wait_clear();
        wait_idle();
        check_counters($sformatf("port reset %0d", step));
        check_status($sformatf("port reset %0d", step));
        response_latency = 32;
        primitives = {};
        random_triangles(60, 0, 8, 0, 8, primitives);
        send_frame(region_setup((step + 1) % 2, 3, 64), primitives);
        wait_idle();
        check_counters($sformatf("frame after port reset %0d", step));
      end
    endtask

    // -----------------------------------------------------------------------
    // Random frames
    // -----------------------------------------------------------------------

    static task automatic test_random();
      prim_t primitives[$];
      int    thresholds [6];

      thresholds = '{0, 1, 3, 8, 20, 64};
      reread_delay_max = 3000;
      for (int frame = 0; frame < 8; frame++) begin
        direct_ready_percent = random_range(50, 100);
        awready_percent      = random_range(50, 100);
        wready_percent       = random_range(50, 100);
        response_delay_max   = random_range(1, 60);
        primitive_gap_percent = random_range(0, 20);
        primitives = {};
        random_triangles(random_range(50, 250), 0, 20, 0, 20, primitives);
        for (int i = 0; i < 40; i++)
          primitives.push_back(random_coefficients());
        for (int i = 0; i < 4; i++) begin
          int x;
          int y;
          x = random_range(0, 56);
          y = random_range(0, 56);
          primitives.push_back(tile_rectangle(x, y, x + random_range(0, 7), y + random_range(0, 7)));
        end
        repeated_tile(random_range(0, 40), random_range(0, 63), random_range(0, 63), primitives);
        shuffle(primitives);
        send_frame(region_setup(frame % 2, thresholds[random_range(0, 5)], random_range(0, 64)), primitives);
      end
      wait_idle();
      wait_rereads();
      check_counters("random");
      check_status("random");
    endtask


    // =======================================================================
    // Run
    // =======================================================================

    static function automatic void show_state();
      $display("state: %0d words queued, frames %0d of %0d sent, link frame %s, end marker %s, %0d writes outstanding, %0d from before a reset",
               primitive_queue.size(), frame_count, frames_sent, link_frame_open ? "open" : "closed",
               end_marker_pending ? "pending" : "sent", memory_outstanding, pre_reset_outstanding);
    endfunction

    static task automatic run(input string test);
      power_on();

      case (test)
        "workload":     test_workload();
        "mesh":         test_mesh();
        "large":        test_large();
        "crossings":    test_crossings();
        "thresholds":   test_thresholds();
        "chunks":       test_chunks();
        "tokens":       test_tokens();
        "backpressure": test_backpressure();
        "errors":       test_errors();
        "registers":    test_registers();
        "reset_core":   test_reset_core();
        "reset_reg":    test_reset_reg();
        "reset_all":    test_reset_all();
        "random":       test_random();
        default:        fail($sformatf("unknown test %s", test));
      endcase

      wait_idle();
      wait_rereads();
      if (memory_outstanding != 0)
        fail($sformatf("%0d AXI4 writes without a response at the end", memory_outstanding));
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d checks failed", failures);
    endtask

  endclass

endpackage
