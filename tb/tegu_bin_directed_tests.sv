// ---------------------------------------------------------------------------
// tegu_bin_directed_tests.sv    Directed tests of chained issue and the port
// ---------------------------------------------------------------------------

package tegu_bin_directed_tests;
  import tegu_bin_tb_pkg::*;
  import tegu_bin_tb_tests::*;

  localparam int OUTSTANDING_LIMIT = 40;
  localparam int THRESHOLD_MAX     = 8191;

  // =========================================================================
  // Port monitor state
  // =========================================================================

  int              port_outstanding;
  int              port_outstanding_peak;
  bit              outstanding_reported;
  int              write_count;
  int              open_writes [$];
  logic [39:0]     write_address [int];
  longint unsigned write_issue_cycle [int];
  longint unsigned write_response_cycle [int];
  int              line_writes [logic [39:0]];
  int              data_count;

  // Port at the edge where a core reset is first sampled
  int              reset_write_base;
  int              reset_data_base;
  bit              reset_address_presented;
  bit              reset_data_presented;
  logic [39:0]     reset_address;

  // Links seen in W data, and chunks whose bin has had its tail token, in the open frame
  logic [31:0]     link_written [logic [39:0]];
  int              chunk_tokened [logic [39:0]];

  // Records of the open frame, by bin
  logic [1:0]      bin_kind [int][$];
  logic [31:0]     bin_payload [int][$];
  longint unsigned bin_cycle [int][$];
  longint unsigned token_cycle [int];
  logic [31:0]     token_payload [int];

  // Error response on the Nth write to one line
  bit              error_watch_armed;
  logic [39:0]     error_watch_address;
  int              error_watch_occurrence;
  logic [1:0]      error_watch_response;

  function automatic void new_frame_logs();
    link_written.delete();
    chunk_tokened.delete();
    bin_kind.delete();
    bin_payload.delete();
    bin_cycle.delete();
    token_cycle.delete();
    token_payload.delete();
  endfunction

  function automatic int writes_to_line(logic [39:0] address);
    return line_writes.exists(address) ? line_writes[address] : 0;
  endfunction

  // Chunks of a bin's list up to its tail, from the links written so far
  function automatic void list_chunks(int bin, logic [31:0] tail, output logic [39:0] chunks[$]);
    config_t     setup;
    logic [31:0] chunk;
    logic [39:0] key;
    setup  = frame_config[current_frame];
    chunks = {};
    chunk  = setup.list_base + 32'(64 * bin);
    for (int step = 0; step < 600; step++) begin
      key = {setup.addr_hi, chunk};
      chunks.push_back(key);
      if (chunk == {tail[31:6], 6'd0} || !link_written.exists(key))
        break;
      chunk = link_written[key];
    end
  endfunction

  // A tail token must follow the response of every write of its list
  function automatic void fence_check(int bin, logic [31:0] tail);
    logic [39:0] chunks[$];
    bit          member [logic [39:0]];
    logic [39:0] line;
    list_chunks(bin, tail, chunks);
    foreach (chunks[i])
      member[chunks[i]] = 1;
    foreach (open_writes[i]) begin
      line = {write_address[open_writes[i]][39:6], 6'd0};
      if (member.exists(line))
        fail($sformatf("bin %0d: tail token %h sent while write %0d to %h had no response",
                       bin, tail, open_writes[i], write_address[open_writes[i]]));
    end
    foreach (chunks[i])
      chunk_tokened[chunks[i]] = bin;
  endfunction

  function automatic void record_seen(logic [47:0] record);
    int bin;
    bin = int'(record[43:32]);
    if (record[45:44] != RECORD_PRIMITIVE && record[45:44] != RECORD_TAIL)
      return;
    bin_kind[bin].push_back(record[45:44]);
    bin_payload[bin].push_back(record[31:0]);
    bin_cycle[bin].push_back(cycle);
    if (record[45:44] == RECORD_TAIL && !token_cycle.exists(bin)) begin
      token_cycle[bin]   = cycle;
      token_payload[bin] = record[31:0];
      fence_check(bin, record[31:0]);
    end
  endfunction

  function automatic void write_issued(logic [39:0] address);
    logic [39:0] line;
    write_address[write_count]     = address;
    write_issue_cycle[write_count] = cycle;
    open_writes.push_back(write_count);
    write_count++;
    line = {address[39:6], 6'd0};
    line_writes[address] = writes_to_line(address) + 1;
    if (chunk_tokened.exists(line))
      fail($sformatf("write to %h in the list of bin %0d after its tail token", address, chunk_tokened[line]));
    port_outstanding++;
    if (port_outstanding > port_outstanding_peak)
      port_outstanding_peak = port_outstanding;
    if (port_outstanding > OUTSTANDING_LIMIT && !outstanding_reported) begin
      fail($sformatf("%0d writes outstanding at the port, the limit is %0d", port_outstanding, OUTSTANDING_LIMIT));
      outstanding_reported = 1;
    end
  endfunction

  function automatic void write_answered(logic [1:0] response);
    int index;
    if (open_writes.size() == 0) begin
      fail("write response with no write outstanding");
      return;
    end
    index = open_writes.pop_front();
    write_response_cycle[index] = cycle;
    port_outstanding--;
  endfunction

  // =========================================================================
  // List model of one frame
  // =========================================================================

  // Exact while no primitive covers two tiles of one bank, so bank order is primitive order
  int          model_count [int];
  bit          model_direct [int];
  logic [31:0] model_tail [int];
  logic [31:0] model_link [logic [31:0]];
  int          model_used [4];
  bit          model_exhausted [4];

  function automatic void model_frame(config_t setup, prim_t primitives[$]);
    int          covered[$];
    int          bin;
    int          bank;
    logic [31:0] entry;
    model_count.delete();
    model_direct.delete();
    model_tail.delete();
    model_link.delete();
    model_used      = '{default: 0};
    model_exhausted = '{default: 0};
    if (setup.threshold == 0)
      return;
    foreach (primitives[i]) begin
      if (primitives[i].kind != KIND_PRIMITIVE)
        continue;
      covered_bins(primitives[i], covered);
      foreach (covered[c]) begin
        bin  = covered[c];
        bank = bank_of(bin);
        if (model_direct.exists(bin))
          continue;
        if (!model_count.exists(bin)) begin
          model_count[bin] = 0;
          model_tail[bin]  = setup.list_base + 32'(64 * bin);
        end
        entry = model_tail[bin];
        model_count[bin]++;
        model_tail[bin] = entry + 32'd4;
        if (model_count[bin] == int'(setup.threshold))
          model_direct[bin] = 1;
        else if (entry[5:0] == 6'd56) begin
          if (model_used[bank] == int'(setup.slice_chunks)) begin
            model_exhausted[bank] = 1;
            model_direct[bin] = 1;
          end else begin
            model_tail[bin] = setup.pool_base + 32'(64 * (longint'(setup.slice_chunks) * bank + model_used[bank]));
            model_link[{entry[31:6], 6'd0}] = model_tail[bin];
            model_used[bank]++;
          end
        end
      end
    end
  endfunction

  function automatic bit model_any_exhausted();
    return model_exhausted[0] || model_exhausted[1] || model_exhausted[2] || model_exhausted[3];
  endfunction

  // Tail tokens and links against the model, before the next frame starts
  function automatic void check_model(config_t setup, string what);
    logic [31:0] value;
    foreach (model_count[bin]) begin
      if (!token_payload.exists(bin))
        fail($sformatf("%s: bin %0d has no tail token, expected %h", what, bin, model_tail[bin]));
      else if (token_payload[bin] !== model_tail[bin])
        fail($sformatf("%s: bin %0d tail token %h, expected %h", what, bin, token_payload[bin], model_tail[bin]));
    end
    foreach (token_payload[bin])
      if (!model_count.exists(bin))
        fail($sformatf("%s: bin %0d has a tail token %h and no list", what, bin, token_payload[bin]));
    foreach (model_link[chunk]) begin
      value = read_memory(setup.addr_hi, chunk + 32'd60);
      if (value !== model_link[chunk])
        fail($sformatf("%s: link of chunk %h holds %h, expected %h", what, chunk, value, model_link[chunk]));
    end
  endfunction

  // =========================================================================
  // Tests
  // =========================================================================

  class directed;

    static config_t frame_setup;
    static prim_t   frame_primitives [$];

    // -----------------------------------------------------------------------
    // Frame helpers
    // -----------------------------------------------------------------------

    static function automatic prim_t tile(int tx, int ty);
      return tests::single_tile(tx, ty);
    endfunction

    static function automatic int bin_of(int tx, int ty);
      return 64 * ty + tx;
    endfunction

    static function automatic void push(prim_t p);
      primitive_queue.push_back(p);
      frame_primitives.push_back(p);
    endfunction

    static function automatic void push_tiles(int count, int tx, int ty);
      for (int i = 0; i < count; i++)
        push(tile(tx, ty));
    endfunction

    static task automatic start_frame(input config_t setup);
      tests::open_frame_with(setup);
      frame_setup = setup;
      frame_primitives = {};
    endtask

    // Ends the frame and checks tokens and links against the list model
    static task automatic end_frame(input string what);
      primitive_queue.push_back(token(KIND_END));
      tests::wait_idle();
      model_frame(frame_setup, frame_primitives);
      check_model(frame_setup, what);
      tests::check_counters(what);
    endtask

    static task automatic run_frame(input config_t setup, input prim_t primitives[$], input string what);
      start_frame(setup);
      foreach (primitives[i])
        push(primitives[i]);
      end_frame(what);
    endtask

    static function automatic int records_of(int bin, logic [1:0] kind);
      int count;
      count = 0;
      if (bin_kind.exists(bin))
        foreach (bin_kind[bin][i])
          if (bin_kind[bin][i] == kind)
            count++;
      return count;
    endfunction

    // Cycles of the primitive records of some bins, in stream order
    static function automatic void record_cycles(int run_bins[$], output longint unsigned cycles[$]);
      cycles = {};
      foreach (run_bins[b])
        if (bin_kind.exists(run_bins[b]))
          foreach (bin_kind[run_bins[b]][i])
            if (bin_kind[run_bins[b]][i] == RECORD_PRIMITIVE)
              cycles.push_back(bin_cycle[run_bins[b]][i]);
      cycles.sort();
    endfunction

    static task automatic read_counter(input logic [11:0] address, output logic [31:0] value,
                                       output longint unsigned at);
      bit aborted;
      int id;
      tests::register_access(0, address, 0, 4'hF, value, aborted, id);
      at = register_issue_cycle[id];
    endtask

    static task automatic wait_primitives(input int count);
      while (primitive_sequence < count)
        @(tick);
    endtask

    static task automatic expect_status_bit(input int bit_index, input bit expected, input string what);
      logic [31:0] status;
      tests::reg_read(REG_STATUS, status);
      if (status[bit_index] !== expected)
        fail($sformatf("%s: STATUS bit %0d is %b, expected %b (STATUS %h)", what, bit_index,
                       status[bit_index], expected, status));
    endtask

    static task automatic set_ready(input int percent);
      awready_percent = percent;
      wready_percent  = percent;
    endtask

    // -----------------------------------------------------------------------
    // chain_run
    // -----------------------------------------------------------------------

    // A bank issues one update a cycle through a run of one word, alternating read and chained
    // issue. With only bank 0 loaded, lane 0 passes one record a cycle and the stream carries
    // one beat a cycle, so 112 records of the run's middle must leave within 112 cycles, and
    // the check allows 2 cycles of margin. Issue at read edges alone gives 224. In list mode
    // the run is measured on TILE_UPDATES between two register reads.
    static task automatic test_chain_run();
      int              run_bins[$];
      longint unsigned cycles[$];
      longint unsigned span;
      logic [31:0]     updates [2];
      longint unsigned at [2];
      longint          rate;
      int              first;

      response_delay_max = 0;
      response_latency   = 32;
      run_bins = '{bin_of(0, 0), bin_of(2, 0), bin_of(4, 0), bin_of(6, 0)};

      // Direct records of one word
      start_frame(tests::region_setup(0, 0, 64));
      tests::wait_starts_taken();
      tests::wait_cycles(20);
      push_tiles(32, 0, 0);
      for (int i = 0; i < 96; i++)
        push(tile(2 * (i % 4), 0));
      tests::wait_accepted();
      tests::wait_cycles(100);
      record_cycles(run_bins, cycles);
      if (cycles.size() != 128)
        fail($sformatf("chain_run: %0d of 128 direct records", cycles.size()));
      else begin
        span = cycles[120] - cycles[8];
        $display("chain_run: 112 records of one word in %0d cycles, bound 114", span);
        if (span > 114)
          fail($sformatf("chain_run: 112 direct records of one word took %0d cycles, bound 114", span));
      end
      end_frame("chain_run direct");

      // Appends to the four lists of one word
      start_frame(tests::region_setup(1, THRESHOLD_MAX, 64));
      tests::wait_starts_taken();
      tests::wait_cycles(20);
      first = primitive_sequence;
      push_tiles(32, 0, 0);
      for (int i = 0; i < 368; i++)
        push(tile(2 * (i % 4), 0));
      wait_primitives(first + 100);
      read_counter(REG_TILE_UPDATES, updates[0], at[0]);
      wait_primitives(first + 300);
      read_counter(REG_TILE_UPDATES, updates[1], at[1]);
      rate = longint'(updates[1] - updates[0]) * 1000 / longint'(at[1] - at[0]);
      $display("chain_run: list mode %0d updates in %0d cycles, %0d per 1000 cycles, bound 960",
               updates[1] - updates[0], at[1] - at[0], rate);
      if (rate < 960)
        fail($sformatf("chain_run: list mode %0d updates per 1000 cycles on one word, bound 960", rate));
      end_frame("chain_run lists");
      tests::check_status("chain_run");
    endtask

    // -----------------------------------------------------------------------
    // chain_forward
    // -----------------------------------------------------------------------

    // Symbols: A and B share word 0, C is in word 1, D in word 2, all of bank 0
    static function automatic prim_t symbol_tile(byte symbol);
      case (symbol)
        "A": return tile(0, 0);
        "B": return tile(2, 0);
        "b": return tile(6, 0);
        "C": return tile(8, 0);
        "c": return tile(10, 0);
        "D": return tile(0, 2);
        "E": return tile(0, 1);
        "F": return tile(1, 0);
        default: return tile(4, 0);
      endcase
    endfunction

    static function automatic void forward_stream(ref prim_t primitives[$]);
      string patterns [14];
      int    word;
      int    choice;
      patterns = '{"AAC", "ACA", "AAACA", "ABCAB", "CAAB", "AABBCCA", "ACCA", "ACB", "AAAACCCCAAAA",
                   "ABbBA", "ADA", "AEAEA", "AFAFAA", "CcCcDAD"};
      foreach (patterns[p])
        for (int i = 0; i < patterns[p].len(); i++)
          primitives.push_back(symbol_tile(patterns[p][i]));

      // Runs that change word, and the partner bank and the other lane in between
      word = 0;
      for (int i = 0; i < 240; i++) begin
        choice = random_range(0, 99);
        if (choice >= 60 && choice < 85)
          word = random_range(0, 2);
        if (choice >= 85)
          primitives.push_back(random_percent(50) ? tile(2 * random_range(0, 3), 1) : tile(2 * random_range(0, 3) + 1, 0));
        else
          primitives.push_back(tile(8 * (word % 2) + 2 * random_range(0, 3), 2 * (word / 2)));
      end
    endfunction

    // x and y are fields 0 and 1 of one word of bank 0, and z is field 0 of the next word
    static function automatic prim_t sequence_tile(int place, byte symbol);
      int tx;
      int ty;
      tx = 16 * (place % 4);
      ty = 2 * (place / 4);
      case (symbol)
        "x": return tile(tx, ty);
        "y": return tile(tx + 2, ty);
        default: return tile(tx + 8, ty);
      endcase
    endfunction

    static function automatic int sequence_bin(int place, byte symbol);
      prim_t p;
      p = sequence_tile(place, symbol);
      return bin_of(int'(p.x_min), int'(p.y_min));
    endfunction

    // A tile of bank 3 ahead of the sequence delays it by one cycle against the read edges
    static function automatic void push_sequence(string pattern, int place, bit delayed);
      if (delayed)
        push(tile(2 * place + 1, 1));
      for (int i = 0; i < pattern.len(); i++)
        push(sequence_tile(place, pattern[i]));
    endfunction

    static task automatic expect_list(input int bin, input int updates, input int threshold, input string what);
      int          entries;
      logic [31:0] tail;
      entries = updates < threshold ? updates : threshold;
      tail    = frame_setup.list_base + 32'(64 * bin + 4 * entries);
      if (records_of(bin, RECORD_TAIL) != 1 || token_payload[bin] !== tail)
        fail($sformatf("%s: bin %0d has %0d tail tokens, the first %h, expected one at %h", what, bin,
                       records_of(bin, RECORD_TAIL), token_payload.exists(bin) ? token_payload[bin] : 32'h0, tail));
      if (records_of(bin, RECORD_PRIMITIVE) != updates - entries)
        fail($sformatf("%s: bin %0d sent %0d direct records, expected %0d", what, bin,
                       records_of(bin, RECORD_PRIMITIVE), updates - entries));
    endtask

    static function automatic int symbol_count(string pattern, byte symbol);
      int count;
      count = 0;
      for (int i = 0; i < pattern.len(); i++)
        if (pattern[i] == symbol)
          count++;
      return count;
    endfunction

    static task automatic test_chain_forward();
      prim_t           primitives[$];
      int              thresholds [3];
      string           patterns [3];
      int              run_bins[$];
      longint unsigned cycles[$];
      string           what;
      int              place;
      int              count;
      byte             symbols [3];

      response_delay_max = 40;
      thresholds = '{0, 5, THRESHOLD_MAX};
      forward_stream(primitives);
      foreach (thresholds[t])
        run_frame(tests::region_setup(t % 2, thresholds[t], 64), primitives,
                  $sformatf("chain_forward threshold %0d", thresholds[t]));

      // Same stream with the direct stream and the port congested
      direct_ready_percent = 60;
      set_ready(60);
      run_frame(tests::region_setup(1, 7, 64), primitives, "chain_forward congested");
      direct_ready_percent = 100;
      set_ready(100);

      // Bank model fault traces from an idle bank: result_at_write_edge (xxy), forward_before_chain
      // and forward_by_bin (yxy), same_word_stale (zx)
      patterns = '{"xxy", "yxy", "zx"};
      symbols  = '{"x", "y", "z"};
      thresholds[0] = 2;
      foreach (thresholds[t]) begin
        what = $sformatf("chain_forward sequences threshold %0d", thresholds[t]);
        start_frame(tests::region_setup(t % 2, thresholds[t], 64));
        tests::wait_starts_taken();
        tests::wait_cycles(20);
        foreach (patterns[p])
          for (int delayed = 0; delayed < 2; delayed++) begin
            push_sequence(patterns[p], 2 * p + delayed, delayed);
            tests::wait_accepted();
            tests::wait_cycles(20);
          end
        end_frame(what);
        foreach (patterns[p])
          for (int delayed = 0; delayed < 2; delayed++) begin
            place = 2 * p + delayed;
            foreach (symbols[k]) begin
              count = symbol_count(patterns[p], symbols[k]);
              if (count > 0)
                expect_list(sequence_bin(place, symbols[k]), count, thresholds[t],
                            $sformatf("%s, %s delayed %0d", what, patterns[p], delayed));
            end
          end
      end

      // One word with the lane serving only its bank, one record a cycle (fifos_of_two)
      start_frame(tests::region_setup(0, 0, 64));
      tests::wait_starts_taken();
      tests::wait_cycles(20);
      for (int i = 0; i < 16; i++)
        push(sequence_tile(0, i % 2 ? "y" : "x"));
      tests::wait_accepted();
      tests::wait_cycles(30);
      run_bins = '{sequence_bin(0, "x"), sequence_bin(0, "y")};
      record_cycles(run_bins, cycles);
      if (cycles.size() != 16)
        fail($sformatf("chain_forward one word: %0d of 16 direct records", cycles.size()));
      else if (cycles[15] - cycles[0] != 15)
        fail($sformatf("chain_forward one word: 16 direct records over %0d cycles, expected 16",
                       cycles[15] - cycles[0] + 1));
      end_frame("chain_forward one word");
      tests::check_status("chain_forward");
    endtask

    // -----------------------------------------------------------------------
    // chain_cross
    // -----------------------------------------------------------------------

    // The update after a close is chained behind it. It must leave after the tail token, and
    // the list holds exactly THRESHOLD entries.
    static task automatic check_crossing(input int bin, input int threshold, input int updates, input string what);
      int first_direct;
      first_direct = -1;
      if (!bin_kind.exists(bin)) begin
        fail($sformatf("%s: no record of bin %0d", what, bin));
        return;
      end
      foreach (bin_kind[bin][i])
        if (bin_kind[bin][i] == RECORD_PRIMITIVE && first_direct < 0)
          first_direct = i;
      if (bin_kind[bin][0] != RECORD_TAIL)
        fail($sformatf("%s: bin %0d starts with a direct record, not its tail token", what, bin));
      if (records_of(bin, RECORD_PRIMITIVE) != updates - threshold)
        fail($sformatf("%s: bin %0d sent %0d direct records, expected %0d", what, bin,
                       records_of(bin, RECORD_PRIMITIVE), updates - threshold));
      if (first_direct >= 0 && bin_cycle[bin][first_direct] < token_cycle[bin])
        fail($sformatf("%s: bin %0d direct record at cycle %0d before its tail token at %0d", what, bin,
                       bin_cycle[bin][first_direct], token_cycle[bin]));
    endtask

    static task automatic test_chain_cross();
      response_delay_max = 0;
      response_latency   = 100;

      // One bin, closing inside its run
      start_frame(tests::region_setup(0, 6, 64));
      push_tiles(12, 0, 0);
      push_tiles(12, 1, 1);
      end_frame("chain_cross one bin");
      check_crossing(bin_of(0, 0), 6, 12, "chain_cross one bin");
      check_crossing(bin_of(1, 1), 6, 12, "chain_cross one bin");

      // Two bins of one word in turn
      start_frame(tests::region_setup(1, 6, 64));
      for (int i = 0; i < 10; i++) begin
        push(tile(0, 0));
        push(tile(2, 0));
      end
      end_frame("chain_cross two bins");
      check_crossing(bin_of(0, 0), 6, 10, "chain_cross two bins");
      check_crossing(bin_of(2, 0), 6, 10, "chain_cross two bins");

      // Close on the 15th entry, and on the first entry of a new chunk
      start_frame(tests::region_setup(0, 15, 4));
      push_tiles(20, 4, 0);
      end_frame("chain_cross at the chunk end");
      check_crossing(bin_of(4, 0), 15, 20, "chain_cross at the chunk end");
      start_frame(tests::region_setup(1, 16, 4));
      push_tiles(20, 6, 0);
      end_frame("chain_cross after the chunk end");
      check_crossing(bin_of(6, 0), 16, 20, "chain_cross after the chunk end");

      // Four bins of one word close on consecutive updates, each with its next update behind
      start_frame(tests::region_setup(0, 3, 64));
      for (int round = 0; round < 6; round++)
        for (int i = 0; i < 4; i++)
          push(tile(2 * i, 2));
      end_frame("chain_cross four bins");
      for (int i = 0; i < 4; i++)
        check_crossing(bin_of(2 * i, 2), 3, 6, "chain_cross four bins");

      // The same with responses held, so the later records wait in the hold buffer
      start_frame(tests::region_setup(1, 4, 64));
      tests::wait_starts_taken();
      response_hold_until = cycle + 600;
      for (int round = 0; round < 8; round++)
        for (int i = 0; i < 4; i++)
          push(tile(8 + 2 * i, 0));
      tests::wait_accepted();
      tests::wait_cycles(300);
      for (int i = 0; i < 4; i++)
        if (token_cycle.exists(bin_of(8 + 2 * i, 0)) || records_of(bin_of(8 + 2 * i, 0), RECORD_PRIMITIVE) > 0)
          fail($sformatf("chain_cross: bin %0d sent a record while every write response was held",
                         bin_of(8 + 2 * i, 0)));
      end_frame("chain_cross held");
      for (int i = 0; i < 4; i++)
        check_crossing(bin_of(8 + 2 * i, 0), 4, 8, "chain_cross held");
      tests::check_status("chain_cross");
    endtask

    // -----------------------------------------------------------------------
    // chunk_pair
    // -----------------------------------------------------------------------

    // Bins of one word, each brought to 14 entries, then their 15th entries back to back
    static function automatic void allocation_run(int tx[$], int ty, int extra);
      foreach (tx[i])
        push_tiles(14, tx[i], ty);
      for (int round = 0; round <= extra; round++)
        foreach (tx[i])
          push(tile(tx[i], ty));
    endfunction

    static task automatic expect_used(input int bank, input int used, input string what);
      if (model_used[bank] != used)
        fail($sformatf("%s: model takes %0d chunks in bank %0d, the test expects %0d", what,
                       model_used[bank], bank, used));
    endtask

    static task automatic test_chunk_pair();
      config_t setup;

      response_delay_max = 30;
      tests::set_irq_enable(5'b00010);

      // Pairs, runs of three and four, and a second chunk end, with room in every slice
      start_frame(tests::region_setup(0, 200, 1000));
      allocation_run('{0, 2}, 0, 3);
      allocation_run('{1, 3}, 0, 3);
      allocation_run('{8, 10, 12}, 0, 2);
      allocation_run('{0, 2, 4, 6}, 2, 2);
      allocation_run('{1, 3, 5, 7}, 3, 2);
      push_tiles(11, 0, 0);
      push_tiles(11, 2, 0);
      push(tile(0, 0));
      push(tile(2, 0));
      end_frame("chunk_pair with room");
      expect_used(0, 11, "chunk_pair with room");
      expect_used(2, 0, "chunk_pair with room");
      expect_used(1, 2, "chunk_pair with room");
      expect_used(3, 4, "chunk_pair with room");
      expect_status_bit(STATUS_POOL_EXHAUSTED, 0, "chunk_pair with room");

      // One chunk left: the pair's first bin takes it and the second closes by exhaustion
      start_frame(tests::region_setup(1, 200, 1));
      push_tiles(14, 0, 0);
      push_tiles(14, 2, 0);
      tests::wait_accepted();
      tests::wait_cycles(60);
      expect_status_bit(STATUS_POOL_EXHAUSTED, 0, "chunk_pair before the last chunk");
      for (int round = 0; round < 4; round++) begin
        push(tile(0, 0));
        push(tile(2, 0));
      end
      tests::wait_accepted();
      tests::wait_cycles(60);
      expect_status_bit(STATUS_POOL_EXHAUSTED, 1, "chunk_pair after the last chunk");
      if (!port_irq)
        fail("chunk_pair: irq low with POOL_EXHAUSTED set and enabled");
      end_frame("chunk_pair one chunk left");
      expect_used(0, 1, "chunk_pair one chunk left");
      if (!model_exhausted[0])
        fail("chunk_pair: model has no exhaustion in bank 0");
      tests::check_status("chunk_pair one chunk left");
      tests::clear_status(5'b11111);

      // Two chunks left for runs of three and four, in two banks
      start_frame(tests::region_setup(0, 200, 2));
      allocation_run('{8, 10, 12}, 0, 2);
      allocation_run('{0, 2, 4, 6}, 1, 2);
      end_frame("chunk_pair two chunks left");
      expect_used(0, 2, "chunk_pair two chunks left");
      expect_used(2, 2, "chunk_pair two chunks left");
      tests::check_status("chunk_pair two chunks left");
      tests::clear_status(5'b11111);

      // A large slice again, so no flag of the small slices survives
      setup = tests::region_setup(1, 200, 1000);
      start_frame(setup);
      allocation_run('{0, 2, 4, 6}, 0, 1);
      end_frame("chunk_pair large slice again");
      expect_used(0, 4, "chunk_pair large slice again");
      expect_status_bit(STATUS_POOL_EXHAUSTED, 0, "chunk_pair large slice again");
      tests::check_status("chunk_pair");
    endtask

    // -----------------------------------------------------------------------
    // lanes_miss
    // -----------------------------------------------------------------------

    // 2 x 2 rectangles on new bins give each lane two misses a window, one from each bank
    static function automatic void miss_rectangles(int count, int offset, ref prim_t primitives[$]);
      int position;
      for (int i = 0; i < count; i++) begin
        position = (i + offset) % 512;
        primitives.push_back(tile_rectangle(2 * (position % 32), 2 * (position / 32),
                                            2 * (position % 32) + 1, 2 * (position / 32) + 1));
      end
    endfunction

    static task automatic hold_ready(input int delay, input int length, input bit address, input bit data);
      tests::wait_cycles(delay);
      if (address)
        awready_percent = 0;
      if (data)
        wready_percent = 0;
      tests::wait_cycles(length);
      set_ready(100);
    endtask

    static task automatic test_lanes_miss();
      prim_t           primitives[$];
      int              writes;
      longint unsigned from;

      response_delay_max = 0;
      response_latency   = 32;

      // Ready held low with both lanes missing, then released
      primitives = {};
      miss_rectangles(200, 0, primitives);
      miss_rectangles(100, 0, primitives);
      start_frame(tests::region_setup(0, THRESHOLD_MAX, 64));
      tests::wait_starts_taken();
      foreach (primitives[i])
        push(primitives[i]);
      hold_ready(40, 300, 1, 1);
      hold_ready(100, 150, 1, 0);
      hold_ready(100, 150, 0, 1);
      end_frame("lanes_miss held");

      // One write a cycle while both lanes miss and nothing combines
      primitives = {};
      miss_rectangles(300, 7, primitives);
      start_frame(tests::region_setup(1, THRESHOLD_MAX, 64));
      tests::wait_starts_taken();
      foreach (primitives[i])
        push(primitives[i]);
      writes = memory_writes;
      while (memory_writes < writes + 100)
        @(tick);
      writes = memory_writes;
      from = cycle;
      tests::wait_cycles(400);
      $display("lanes_miss: %0d writes in 400 cycles, bound 392", memory_writes - writes);
      if (memory_writes - writes < 392)
        fail($sformatf("lanes_miss: %0d line writes in 400 cycles of misses on both lanes, bound 392",
                       memory_writes - writes));
      end_frame("lanes_miss rate");

      // Short lists on both lanes, with the port stalled at random
      stall_percent    = 3;
      stall_length_max = 60;
      primitives = {};
      for (int i = 0; i < 150; i++)
        primitives.push_back(tile_rectangle(2 * random_range(0, 20), 2 * random_range(0, 3),
                                            2 * random_range(0, 20) + 1, 2 * random_range(0, 3) + 1));
      run_frame(tests::region_setup(0, 9, 256), primitives, "lanes_miss stalls");
      stall_percent = 0;
      tests::check_status("lanes_miss");
    endtask

    // -----------------------------------------------------------------------
    // error_pair
    // -----------------------------------------------------------------------

    // Bin (0, 0) gets one entry, ten other bins push its line out early, and its next entry
    // reopens the same line, which is then written a second time
    static task automatic twice_written_frame(input int region, input int occurrence, input logic [1:0] response,
                                              input string what);
      config_t     setup;
      logic [39:0] line;
      int          written_before;

      setup = tests::region_setup(region, 2, 64);
      line  = {setup.addr_hi, setup.list_base};
      written_before = writes_to_line(line);
      error_watch_address    = line;
      error_watch_occurrence = written_before + occurrence;
      error_watch_response   = response;
      error_watch_armed      = 1;
      start_frame(setup);
      push(tile(0, 0));
      for (int i = 0; i < 10; i++)
        push(tile(4 + 3 * i, 5 + i % 3));
      tests::wait_accepted();
      tests::wait_cycles(200);
      if (writes_to_line(line) != written_before + 1)
        fail($sformatf("%s: line %h written %0d times before the close, expected once", what, line,
                       writes_to_line(line) - written_before));
      push(tile(0, 0));
      push(tile(0, 0));
      end_frame(what);
      if (writes_to_line(line) != written_before + 2)
        fail($sformatf("%s: line %h written %0d times, expected twice", what, line, writes_to_line(line) - written_before));
      if (error_watch_armed)
        fail($sformatf("%s: write %0d to %h never came", what, occurrence, line));
      error_watch_armed = 0;
      if (!token_payload.exists(bin_of(0, 0)))
        fail($sformatf("%s: no tail token of bin 0 after its write error", what));
      check_error(line, what);
    endtask

    static task automatic check_error(input logic [39:0] address, input string what);
      tests::wait_cycles(8);
      if (error_address_model !== address)
        fail($sformatf("%s: first failing write is %h, expected %h", what, error_address_model, address));
      tests::expect_register(REG_ERROR_ADDR_LO, address[31:0], what);
      tests::expect_register(REG_ERROR_ADDR_HI, 32'(address[39:32]), what);
      expect_status_bit(STATUS_WRITE_ERROR, 1, what);
      if (!port_irq)
        fail($sformatf("%s: irq low with WRITE_ERROR set and enabled", what));
      tests::check_status(what);
      tests::clear_status(5'b11111);
      tests::wait_cycles(8);
      if (port_irq)
        fail($sformatf("%s: irq high after STATUS was cleared", what));
    endtask

    static task automatic test_error_pair();
      int          staged;
      int          first;
      logic [39:0] address;

      response_delay_max = 0;
      response_latency   = 40;
      tests::set_irq_enable(5'b00001);

      twice_written_frame(0, 1, 2'b10, "error_pair first write");
      twice_written_frame(1, 2, 2'b11, "error_pair second write");

      // Error on the write that was staged while AWREADY and WREADY were low
      start_frame(tests::region_setup(0, 1, 64));
      tests::wait_starts_taken();
      set_ready(0);
      for (int i = 0; i < 24; i++)
        push(tile(i, 7 + i % 2));
      tests::wait_accepted();
      tests::wait_cycles(60);
      if (!port_awvalid)
        fail("error_pair: no write presented while AWREADY is low");
      staged = memory_writes + 1;
      error_response[staged] = 2'b11;
      set_ready(100);
      while (write_count <= staged)
        @(tick);
      address = write_address[staged];
      note($sformatf("staged write %0d to %h", staged, address));
      end_frame("error_pair staged write");
      check_error(address, "error_pair staged write");

      // Second failing write keeps the first address
      start_frame(tests::region_setup(1, 1, 64));
      tests::wait_starts_taken();
      first = memory_writes;
      error_response[first + 2] = 2'b10;
      error_response[first + 5] = 2'b11;
      for (int i = 0; i < 12; i++)
        push(tile(2 * i, 9));
      end_frame("error_pair two errors");
      check_error(write_address[first + 2], "error_pair two errors");
    endtask

    // -----------------------------------------------------------------------
    // reset_staged
    // -----------------------------------------------------------------------

    // Register read and a primitive word in the first cycle after a reset ends
    static task automatic access_after_reset(input longint unsigned reset_end, input string what);
      logic [31:0] status;
      while (cycle + 2 < reset_end)
        @(tick);
      if (!port_prim_valid)
        primitive_queue.push_back(tile(30, 30));
      tests::reg_read(REG_STATUS, status);
      if (status != 32'h0 && status != 32'(1 << STATUS_CLEARING))
        fail($sformatf("%s: STATUS %h right after the reset, expected 0 or CLEARING alone", what, status));
    endtask

    static task automatic staged_traffic(input int region, input bit address_only = 0);
      response_delay_max = 0;
      response_latency   = 150;
      start_frame(tests::region_setup(region, 2, 64));
      tests::wait_starts_taken();
      for (int i = 0; i < 16; i++)
        push(tile(2 * i + 1, 3));
      tests::wait_accepted();
      tests::wait_cycles(30);
      awready_percent = 0;
      if (!address_only)
        wready_percent = 0;
      for (int i = 0; i < 16; i++)
        push(tile(2 * i, 5));
      push_tiles(40, 0, 0);
      tests::wait_cycles(60);
    endtask

    static task automatic next_frame(input int region, input string what);
      prim_t primitives[$];
      response_latency = 32;
      set_ready(100);
      for (int i = 0; i < 16; i++)
        primitives.push_back(tile(2 * i, 5));
      for (int i = 0; i < 20; i++)
        primitives.push_back(tile(0, 0));
      for (int i = 0; i < 16; i++)
        primitives.push_back(tile(2 * i + 1, 3));
      run_frame(tests::region_setup(region, 2, 64), primitives, what);
      tests::check_status(what);
    endtask

    // The staged line goes with the reset, so only the presented write may still be accepted
    static task automatic expect_presented_only(input bit data_presented, input string what);
      int addresses;
      int data;
      addresses = write_count - reset_write_base;
      data      = data_count - reset_data_base;
      if (!reset_address_presented)
        fail($sformatf("%s: no AW presented when rst_n was sampled low", what));
      else if (reset_data_presented != data_presented)
        fail($sformatf("%s: W valid %b when rst_n was sampled low, expected %b", what, reset_data_presented,
                       data_presented));
      if (addresses != int'(reset_address_presented))
        fail($sformatf("%s: %0d AW handshakes from the edge that sampled rst_n low, expected %0d", what,
                       addresses, int'(reset_address_presented)));
      else if (addresses == 1 && write_address[reset_write_base] !== reset_address)
        fail($sformatf("%s: AW to %h after the reset, the presented write was to %h", what,
                       write_address[reset_write_base], reset_address));
      if (data != int'(reset_data_presented))
        fail($sformatf("%s: %0d W handshakes from the edge that sampled rst_n low, expected %0d", what, data,
                       int'(reset_data_presented)));
    endtask

    static task automatic test_reset_staged();
      longint unsigned reset_end;

      // Core reset alone with a write staged and a chain running
      staged_traffic(0);
      if (!port_awvalid)
        fail("reset_staged: no write presented while AWREADY is low");
      primitive_queue.delete();
      reset_end = cycle + 5;
      fork
        tests::core_reset(4, 0);
        access_after_reset(reset_end, "reset_staged core reset");
      join
      tests::wait_cycles(40);
      set_ready(100);
      tests::wait_clear();
      tests::wait_idle();
      expect_presented_only(1, "reset_staged core reset");
      tests::check_counters("reset_staged core reset");
      tests::check_status("reset_staged core reset");
      next_frame(0, "reset_staged frame after the core reset");

      // Core reset alone with the ready inputs held through the clear
      staged_traffic(1);
      primitive_queue.delete();
      tests::core_reset(4, 0);
      tests::wait_cycles(400);
      set_ready(100);
      tests::wait_clear();
      tests::wait_idle();
      expect_presented_only(1, "reset_staged long hold");
      tests::check_counters("reset_staged long hold");
      next_frame(1, "reset_staged frame after the long hold");

      // Core reset alone with only AWREADY low, so the AW waits after its W
      staged_traffic(0, 1);
      primitive_queue.delete();
      tests::core_reset(4, 0);
      tests::wait_cycles(40);
      set_ready(100);
      tests::wait_clear();
      tests::wait_idle();
      expect_presented_only(0, "reset_staged AWREADY low alone");
      tests::check_counters("reset_staged AWREADY low alone");
      tests::check_status("reset_staged AWREADY low alone");
      next_frame(0, "reset_staged frame after AWREADY low alone");

      // Port and core reset together at the minimum length
      staged_traffic(0);
      primitive_queue.delete();
      reset_end = cycle + 5;
      fork
        tests::core_reset(4, 1);
        access_after_reset(reset_end, "reset_staged port reset");
      join
      set_ready(100);
      tests::wait_clear();
      tests::wait_idle();
      tests::check_counters("reset_staged port reset");
      tests::check_status("reset_staged port reset");
      next_frame(0, "reset_staged frame after the port reset");

      // Port reset alone
      staged_traffic(1);
      primitive_queue.delete();
      reset_end = cycle + 5;
      fork
        tests::port_reset(4);
        access_after_reset(reset_end, "reset_staged port reset alone");
      join
      set_ready(100);
      tests::wait_clear();
      tests::wait_idle();
      tests::check_counters("reset_staged port reset alone");
      next_frame(1, "reset_staged frame after the port reset alone");
    endtask

    // -----------------------------------------------------------------------
    // fence_evict
    // -----------------------------------------------------------------------

    static task automatic expect_no_token(input int bin, input string what);
      if (token_cycle.exists(bin))
        fail($sformatf("%s: bin %0d tail token at cycle %0d while its close line had no response",
                       what, bin, token_cycle[bin]));
    endtask

    // The token must come after the response of the line's last write
    static task automatic expect_token_after(input int bin, input logic [39:0] line, input string what);
      int last;
      last = -1;
      for (int i = 0; i < write_count; i++)
        if (write_address.exists(i) && write_address[i] == line)
          last = i;
      if (!token_cycle.exists(bin))
        fail($sformatf("%s: bin %0d has no tail token", what, bin));
      else if (last < 0 || !write_response_cycle.exists(last))
        fail($sformatf("%s: no answered write to %h", what, line));
      else if (token_cycle[bin] <= write_response_cycle[last])
        fail($sformatf("%s: bin %0d tail token at cycle %0d, its close line answered at %0d", what, bin,
                       token_cycle[bin], write_response_cycle[last]));
    endtask

    static task automatic test_fence_evict();
      config_t     setup;
      logic [39:0] line;
      int          bin;

      response_delay_max = 0;
      response_latency   = 250;
      bin = bin_of(0, 0);

      // Earlier line evicted early, close line to the same address, long response latency
      setup = tests::region_setup(0, 3, 64);
      line  = {setup.addr_hi, setup.list_base};
      start_frame(setup);
      push(tile(0, 0));
      for (int i = 0; i < 10; i++)
        push(tile(4 + 3 * i, 5 + i % 3));
      tests::wait_accepted();
      tests::wait_cycles(40);
      push(tile(0, 0));
      push(tile(0, 0));
      push_tiles(6, 0, 0);
      end_frame("fence_evict latency");
      expect_token_after(bin, line, "fence_evict latency");
      check_crossing(bin, 3, 9, "fence_evict latency");

      // Close line held at the port by AWREADY low
      response_latency = 32;
      setup = tests::region_setup(1, 3, 64);
      line  = {setup.addr_hi, setup.list_base};
      start_frame(setup);
      push(tile(0, 0));
      for (int i = 0; i < 10; i++)
        push(tile(4 + 3 * i, 5 + i % 3));
      tests::wait_accepted();
      tests::wait_cycles(100);
      awready_percent = 0;
      push(tile(0, 0));
      push(tile(0, 0));
      push_tiles(6, 0, 0);
      tests::wait_accepted();
      tests::wait_cycles(400);
      expect_no_token(bin, "fence_evict AWREADY low");
      if (records_of(bin, RECORD_PRIMITIVE) != 0)
        fail("fence_evict: direct record of a bin whose close line is not written");
      awready_percent = 100;
      end_frame("fence_evict AWREADY low");
      expect_token_after(bin, line, "fence_evict AWREADY low");

      // Full first line, close in the second, every response held
      setup = tests::region_setup(0, 6, 64);
      line  = {setup.addr_hi, setup.list_base + 32'd16};
      start_frame(setup);
      tests::wait_starts_taken();
      response_hold_until = cycle + 700;
      push_tiles(4, 0, 0);
      for (int i = 0; i < 10; i++)
        push(tile(4 + 3 * i, 5 + i % 3));
      push_tiles(8, 0, 0);
      tests::wait_accepted();
      tests::wait_cycles(400);
      expect_no_token(bin, "fence_evict responses held");
      end_frame("fence_evict responses held");
      expect_token_after(bin, line, "fence_evict responses held");
      check_crossing(bin, 6, 12, "fence_evict responses held");
      tests::check_status("fence_evict");
    endtask

    // -----------------------------------------------------------------------
    // outstanding_limit
    // -----------------------------------------------------------------------

    static task automatic test_outstanding_limit();
      prim_t primitives[$];
      int    writes;

      // Long latency: the port must reach the limit and stop there
      response_delay_max    = 0;
      response_latency      = 300;
      port_outstanding_peak = 0;
      primitives = {};
      miss_rectangles(100, 0, primitives);
      run_frame(tests::region_setup(0, THRESHOLD_MAX, 64), primitives, "outstanding_limit latency 300");
      $display("outstanding_limit: peak %0d writes outstanding at latency 300", port_outstanding_peak);
      if (port_outstanding_peak != OUTSTANDING_LIMIT)
        fail($sformatf("outstanding_limit: peak of %0d writes outstanding at latency 300, expected exactly %0d",
                       port_outstanding_peak, OUTSTANDING_LIMIT));

      // The same limit with AWREADY stalls, so that writes wait staged at the limit
      port_outstanding_peak = 0;
      stall_percent    = 5;
      stall_length_max = 20;
      primitives = {};
      miss_rectangles(60, 3, primitives);
      run_frame(tests::region_setup(1, THRESHOLD_MAX, 64), primitives, "outstanding_limit stalls");
      stall_percent = 0;
      if (port_outstanding_peak > OUTSTANDING_LIMIT)
        fail($sformatf("outstanding_limit: peak of %0d with stalls", port_outstanding_peak));

      // At a 32-cycle latency the limit must not cost the one write a cycle of pure misses
      response_latency      = 32;
      port_outstanding_peak = 0;
      primitives = {};
      miss_rectangles(300, 11, primitives);
      start_frame(tests::region_setup(0, THRESHOLD_MAX, 64));
      tests::wait_starts_taken();
      foreach (primitives[i])
        push(primitives[i]);
      writes = memory_writes;
      while (memory_writes < writes + 100)
        @(tick);
      writes = memory_writes;
      tests::wait_cycles(400);
      $display("outstanding_limit: %0d writes in 400 cycles at latency 32, bound 392", memory_writes - writes);
      if (memory_writes - writes < 392)
        fail($sformatf("outstanding_limit: %0d writes in 400 cycles at latency 32, bound 392",
                       memory_writes - writes));
      end_frame("outstanding_limit latency 32");
      $display("outstanding_limit: peak %0d writes outstanding at latency 32", port_outstanding_peak);
      tests::check_status("outstanding_limit");
    endtask

    // -----------------------------------------------------------------------
    // pending_full
    // -----------------------------------------------------------------------

    // With THRESHOLD 1 each first update closes its bin. Twelve closes on lane 0 fill the
    // pending table while every response is held, and the records of a bin that is already
    // direct must still pass. A thirteenth close then waits in the lane register and holds
    // lane 0, while lane 1 still passes.
    static task automatic test_pending_full();
      int lane0_bin;
      int lane1_bin;

      response_delay_max = 0;
      response_latency   = 32;
      lane0_bin = bin_of(16, 0);
      lane1_bin = bin_of(17, 0);

      start_frame(tests::region_setup(0, 1, 64));
      push(tile(16, 0));
      push(tile(17, 0));
      tests::wait_accepted();
      tests::wait_cycles(150);
      if (!token_cycle.exists(lane0_bin) || !token_cycle.exists(lane1_bin))
        fail("pending_full: the direct bins have no tail token");

      // Twelve bins pending
      response_hold_until = cycle + 3000;
      for (int i = 0; i < 6; i++) begin
        push(tile(20 + 2 * i, 0));
        push(tile(20 + 2 * i, 1));
      end
      tests::wait_accepted();
      tests::wait_cycles(100);
      push_tiles(6, 16, 0);
      tests::wait_cycles(150);
      if (records_of(lane0_bin, RECORD_PRIMITIVE) != 6)
        fail($sformatf("pending_full: %0d of 6 records of a direct bin passed with 12 bins pending",
                       records_of(lane0_bin, RECORD_PRIMITIVE)));

      // A thirteenth close holds lane 0 only
      push(tile(40, 0));
      tests::wait_cycles(80);
      push_tiles(6, 16, 0);
      push_tiles(6, 17, 0);
      tests::wait_cycles(200);
      if (records_of(lane0_bin, RECORD_PRIMITIVE) != 6)
        fail($sformatf("pending_full: bin %0d sent %0d records, expected the 6 from before a close that found the table full",
                       lane0_bin, records_of(lane0_bin, RECORD_PRIMITIVE)));
      if (records_of(lane1_bin, RECORD_PRIMITIVE) != 6)
        fail($sformatf("pending_full: %0d of 6 records of lane 1 passed while lane 0 waits for the table",
                       records_of(lane1_bin, RECORD_PRIMITIVE)));
      for (int i = 0; i < 6; i++)
        expect_no_token(bin_of(20 + 2 * i, 0), "pending_full");
      response_hold_until = cycle;
      end_frame("pending_full");
      if (records_of(lane0_bin, RECORD_PRIMITIVE) != 12)
        fail($sformatf("pending_full: %0d of 12 records of bin %0d", records_of(lane0_bin, RECORD_PRIMITIVE),
                       lane0_bin));
      tests::check_status("pending_full");
    endtask

    // -----------------------------------------------------------------------
    // hold_full
    // -----------------------------------------------------------------------

    // A closed bin chained at one update a cycle fills the hold FIFO of its lane while its
    // close line waits for a response. A second pending bin of the partner bank shares the lane.
    static task automatic test_hold_full();
      response_delay_max = 0;
      response_latency   = 32;

      start_frame(tests::region_setup(1, 2, 64));
      tests::wait_starts_taken();
      response_hold_until = cycle + 800;
      push_tiles(70, 0, 0);
      for (int i = 0; i < 20; i++) begin
        push(tile(2, 1));
        push(tile(0, 0));
      end
      tests::wait_cycles(600);
      expect_no_token(bin_of(0, 0), "hold_full");
      end_frame("hold_full");
      check_crossing(bin_of(0, 0), 2, 90, "hold_full");
      check_crossing(bin_of(2, 1), 2, 20, "hold_full");

      // Two bins on each lane, with the direct stream congested
      direct_ready_percent = 50;
      start_frame(tests::region_setup(0, 2, 64));
      tests::wait_starts_taken();
      response_hold_until = cycle + 500;
      for (int i = 0; i < 40; i++) begin
        push(tile(0, 0));
        push(tile(1, 0));
        if (i % 2 == 0) begin
          push(tile(2, 1));
          push(tile(3, 1));
        end
      end
      end_frame("hold_full congested");
      direct_ready_percent = 100;
      check_crossing(bin_of(0, 0), 2, 40, "hold_full congested");
      check_crossing(bin_of(1, 0), 2, 40, "hold_full congested");
      check_crossing(bin_of(2, 1), 2, 20, "hold_full congested");
      check_crossing(bin_of(3, 1), 2, 20, "hold_full congested");
      tests::check_status("hold_full");
    endtask

    // -----------------------------------------------------------------------
    // inject_chain
    // -----------------------------------------------------------------------

    static task automatic close_frame();
      primitive_queue.push_back(token(KIND_END));
      tests::wait_idle();
    endtask

    static task automatic expect_counter(input logic [11:0] address, input string name, input int expected,
                                         input string what);
      logic [31:0] value;
      tests::reg_read(address, value);
      if (value !== 32'(expected))
        fail($sformatf("%s: %s reads %0d, expected %0d", what, name, value, expected));
    endtask

    static task automatic expect_updates(input int appends, input int records, input int drops, input string what);
      logic [31:0] updates;
      logic [31:0] list;
      logic [31:0] direct;
      logic [31:0] dropped;
      tests::reg_read(REG_TILE_UPDATES, updates);
      tests::reg_read(REG_LIST_APPENDS, list);
      tests::reg_read(REG_DIRECT_RECORDS, direct);
      tests::reg_read(REG_DISABLED_DROPS, dropped);
      if (updates != list + direct + dropped)
        fail($sformatf("%s: TILE_UPDATES %0d, LIST_APPENDS %0d + DIRECT_RECORDS %0d + DISABLED_DROPS %0d",
                       what, updates, list, direct, dropped));
      if (list != 32'(appends) || direct != 32'(records) || dropped != 32'(drops))
        fail($sformatf("%s: LIST_APPENDS %0d, DIRECT_RECORDS %0d, DISABLED_DROPS %0d, expected %0d, %0d, %0d",
                       what, list, direct, dropped, appends, records, drops));
    endtask

    static task automatic expect_no_list(input int bin, input string what);
      if (bin_kind.exists(bin))
        fail($sformatf("%s: disabled bin %0d sent %0d records", what, bin, bin_kind[bin].size()));
    endtask

    // A request applies to one update only, also when the next update of the bank is chained
    static task automatic test_inject_chain();
      config_t     setup;
      prim_t       covering;
      logic [31:0] entry;
      string       what;

      response_delay_max = 0;
      response_latency   = 32;

      // Bins 0 and 2 of word 0 chained, bins 1 and 3 in bank 1
      what  = "inject_chain one word";
      setup = tests::region_setup(0, 64, 64);
      tests::clear_counters();
      start_frame(setup);
      tests::wait_starts_taken();
      tests::inject(0);
      covering = tile_rectangle(0, 0, 3, 0);
      push(covering);
      close_frame();
      parity_bin_model = 12'd0;
      expect_status_bit(STATUS_PARITY_ERROR, 1, what);
      tests::expect_register(REG_PARITY_BIN, 32'd0, what);
      expect_no_list(bin_of(0, 0), what);
      for (int tx = 1; tx < 4; tx++)
        expect_list(bin_of(tx, 0), 1, 64, what);
      entry = read_memory(setup.addr_hi, setup.list_base + 32'(64 * bin_of(2, 0)));
      if (entry !== {covering.tag, covering.id})
        fail($sformatf("%s: list of bin 2 holds %h, expected %h", what, entry, {covering.tag, covering.id}));
      expect_counter(REG_TAIL_TOKENS, "TAIL_TOKENS", 3, what);
      expect_updates(4, 0, 0, what);
      tests::check_counters(what);
      tests::check_status(what);
      tests::clear_status(5'b11111);

      // Two updates of bin 0 chained. The second disables the bin, and its word must keep good
      // parity, so the frame-end walk reports nothing once PARITY_ERROR is cleared.
      what  = "inject_chain one bin";
      setup = tests::region_setup(1, 64, 64);
      tests::clear_counters();
      start_frame(setup);
      tests::wait_starts_taken();
      tests::inject(0);
      push(tile(0, 0));
      push(tile(0, 0));
      tests::wait_accepted();
      tests::wait_cycles(40);
      parity_bin_model = 12'd0;
      expect_status_bit(STATUS_PARITY_ERROR, 1, what);
      tests::expect_register(REG_PARITY_BIN, 32'd0, what);
      tests::clear_status(5'b01000);
      close_frame();
      expect_status_bit(STATUS_PARITY_ERROR, 0, {what, " after the walk"});
      expect_no_list(bin_of(0, 0), what);
      expect_counter(REG_TAIL_TOKENS, "TAIL_TOKENS", 0, what);
      expect_updates(1, 0, 1, what);
      tests::check_counters(what);
      tests::check_status(what);
      tests::clear_status(5'b11111);
    endtask

    // -----------------------------------------------------------------------
    // miss_take
    // -----------------------------------------------------------------------

    // Every append opens a line while the port takes one a cycle, so allocations often land
    // in the line that the port takes in the same cycle
    static task automatic test_miss_take();
      config_t     setup;
      int          writes;
      int          frames;
      int          column;
      int          row;
      logic [31:0] value;
      string       what;

      what = "miss_take";
      response_delay_max = 0;
      response_latency   = 32;
      set_ready(100);
      setup = tests::region_setup(0, 64, 64);
      tests::clear_counters();
      start_frame(setup);
      tests::wait_starts_taken();
      writes = write_count;

      // Bank 0 alone, then banks 2 and 1 in turn
      for (int i = 0; i < 512; i++)
        push(tile(2 * (i % 32), 2 * (i / 32)));
      for (int i = 0; i < 512; i++) begin
        column = 2 * ((i / 2) % 32);
        row    = 2 * ((i / 2) / 32);
        push(i % 2 == 0 ? tile(column, row + 1) : tile(column + 1, row));
      end

      // A line lost at a take stops the lanes or the flush, so the marker is awaited with a bound
      frames = seen_frames;
      primitive_queue.push_back(token(KIND_END));
      for (int i = 0; i < 6000 && seen_frames == frames; i++)
        @(tick);
      if (seen_frames == frames) begin
        fail($sformatf("%s: no frame-end marker within 6000 cycles of 1024 primitives and the frame end", what));
        return;
      end
      tests::wait_idle();
      expect_status_bit(STATUS_FRAME_DONE, 1, what);
      model_frame(setup, frame_primitives);
      check_model(setup, what);
      if (write_count - writes != 1024)
        fail($sformatf("%s: %0d AW handshakes for 1024 lists of one entry", what, write_count - writes));
      tests::reg_read(REG_LINE_WRITES, value);
      if (value != 32'(write_count - writes))
        fail($sformatf("%s: LINE_WRITES reads %0d, %0d AW handshakes seen", what, value, write_count - writes));
      expect_counter(REG_TAIL_TOKENS, "TAIL_TOKENS", 1024, what);
      tests::check_counters(what);
      tests::check_status(what);
    endtask

    // =======================================================================
    // Run
    // =======================================================================

    static task automatic run(input string test);
      tests::power_on();
      port_outstanding_peak = 0;

      case (test)
        "chain_run":         test_chain_run();
        "chain_forward":     test_chain_forward();
        "chain_cross":       test_chain_cross();
        "chunk_pair":        test_chunk_pair();
        "lanes_miss":        test_lanes_miss();
        "error_pair":        test_error_pair();
        "reset_staged":      test_reset_staged();
        "fence_evict":       test_fence_evict();
        "outstanding_limit": test_outstanding_limit();
        "pending_full":      test_pending_full();
        "hold_full":         test_hold_full();
        "inject_chain":      test_inject_chain();
        "miss_take":         test_miss_take();
        default:             fail($sformatf("unknown test %s", test));
      endcase

      tests::wait_idle();
      tests::wait_rereads();
      if (memory_outstanding != 0)
        fail($sformatf("%0d AXI4 writes without a response at the end", memory_outstanding));
      if (port_outstanding != 0)
        fail($sformatf("port monitor counts %0d writes without a response at the end", port_outstanding));
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d checks failed", failures);
    endtask

  endclass

endpackage
