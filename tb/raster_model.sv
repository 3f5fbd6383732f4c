// ---------------------------------------------------------------------------
// raster_model.sv    Rasterizer model, direct stream and list checks
// ---------------------------------------------------------------------------

module raster_model
  import tegu_bin_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        m_axi_aresetn,
  input  logic        direct_valid,
  output logic        direct_ready,
  input  logic [95:0] direct_data
);

  typedef struct {
    longint unsigned due;
    int              frame;
    int              bin;
  } reread_t;

  // Frame state
  bit              in_reset;
  longint unsigned reset_cycle;
  bit              quiet;
  bit              in_frame;
  int              frame;
  config_t         frame_setup;

  // Bin state of the open frame
  bit              token_seen [int];
  logic [31:0]     tail_address [int];
  bit              tail_on_link [int];
  bit              walk_good [int];
  logic [31:0]     list_seen [int][$];
  logic [31:0]     direct_seen [int][$];
  int              chunk_owner [longint];

  // Snapshots for the second read, keyed by frame and bin
  logic [31:0]     snapshot_address [int][$];
  logic [31:0]     snapshot_value [int][$];
  logic [7:0]      snapshot_high [int];
  reread_t         rereads [$];

  // Held beat
  logic            held;
  logic [95:0]     held_data;
  int              stall_left;

  initial begin
    direct_ready = 0;
    // Start out of reset, so that the power-on reset is timed from the first
    // edge that samples it, as every later reset is
    in_reset     = 0;
    reset_cycle  = 0;
    quiet        = 1;
    in_frame     = 0;
    frame        = 0;
    held         = 0;
    stall_left   = 0;
  end

  function automatic void discard_frame();
    token_seen.delete();
    tail_address.delete();
    tail_on_link.delete();
    walk_good.delete();
    list_seen.delete();
    direct_seen.delete();
    chunk_owner.delete();
    in_frame = 0;
  endfunction

  // =========================================================================
  // List walk
  // =========================================================================

  function automatic void walk_list(int bin, logic [31:0] tail);
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] offset;
    longint      chunk;
    int          bank;
    int          steps;
    int          key;
    bit          on_link;
    bit          good;

    key     = frame_key(frame, bin);
    bank    = bank_of(bin);
    address = frame_setup.list_base + 32'(64 * bin);
    steps   = 0;
    on_link = 0;
    good    = 1;
    list_seen[bin] = {};
    snapshot_address[key] = {};
    snapshot_value[key]   = {};
    snapshot_high[key]    = frame_setup.addr_hi;

    while (address != tail) begin
      value = read_memory(frame_setup.addr_hi, address);
      snapshot_address[key].push_back(address);
      snapshot_value[key].push_back(value);
      if (address[5:0] == 6'd60) begin
        offset = value - frame_setup.pool_base;
        chunk  = longint'(offset) / 64;
        if (offset[5:0] != 0 || frame_setup.slice_chunks == 0 ||
            chunk / longint'(frame_setup.slice_chunks) != bank) begin
          fail($sformatf("bin %0d: link at %h holds %h, not a chunk of bank %0d's pool slice (tail %h)",
                         bin, address, value, bank, tail));
          good = 0;
          break;
        end
        chunk = chunk - longint'(frame_setup.slice_chunks) * bank;
        if (chunk_owner.exists(longint'(bank) * 2 ** 20 + chunk)) begin
          fail($sformatf("bin %0d: pool chunk %0d of bank %0d is also linked by bin %0d",
                         bin, chunk, bank, chunk_owner[longint'(bank) * 2 ** 20 + chunk]));
          good = 0;
          break;
        end
        chunk_owner[longint'(bank) * 2 ** 20 + chunk] = bin;
        address = value;
        on_link = 1;
      end else begin
        list_seen[bin].push_back(value);
        address = address + 4;
        on_link = 0;
      end
      steps++;
      if (steps > 9000) begin
        fail($sformatf("bin %0d: list walk from %h never reached the tail %h",
                       bin, frame_setup.list_base + 32'(64 * bin), tail));
        good = 0;
        break;
      end
    end
    walk_good[bin]    = good;
    tail_on_link[bin] = on_link;
  endfunction

  // =========================================================================
  // Frame-end check
  // =========================================================================

  function automatic int chunks_needed(int length, int threshold);
    if (length == 0)
      return 0;
    return length / 15 - ((length == threshold && length % 15 == 0) ? 1 : 0);
  endfunction

  function automatic void check_frame();
    int          threshold;
    int          needed [4];
    int          used [4];
    bit          exhausted [4];
    bit          corrupt_bank [4];
    bit          all_bins [int];
    logic [31:0] expected[$];
    logic [31:0] seen[$];
    int          key;
    int          total;
    int          length;
    int          full_length;
    int          bank;
    bit          closed;
    bit          expect_token;
    bit          lost_list;
    int          corrupt_at;

    threshold = int'(frame_setup.threshold);
    needed = '{default: 0};
    used = '{default: 0};
    exhausted = '{default: 0};
    corrupt_bank = '{default: 0};

    // Bins with any update or record
    for (int bin = 0; bin < 4096; bin++)
      if (expected_entry.exists(frame_key(frame, bin)) || token_seen.exists(bin) || direct_seen.exists(bin))
        all_bins[bin] = 1;

    foreach (all_bins[bin]) begin
      key = frame_key(frame, bin);
      total = expected_entry.exists(key) ? expected_entry[key].size() : 0;
      if (corrupt_update.exists(key))
        corrupt_bank[bank_of(bin)] = 1;
      else if (threshold > 0)
        needed[bank_of(bin)] += chunks_needed(total < threshold ? total : threshold, threshold);
    end

    foreach (all_bins[bin]) begin
      key   = frame_key(frame, bin);
      bank  = bank_of(bin);
      expected = {};
      if (expected_entry.exists(key))
        expected = expected_entry[key];
      total = expected.size();
      corrupt_at = corrupt_update.exists(key) ? corrupt_update[key] : -1;
      lost_list = threshold > 0 && corrupt_at >= 0 && corrupt_at < threshold - 1;
      expect_token = threshold > 0 && total > 0 && !lost_list;

      if (token_seen.exists(bin) && !expect_token) begin
        fail($sformatf("frame %0d bin %0d: unexpected tail token %h (threshold %0d, %0d updates%s)",
                       frame, bin, tail_address[bin], threshold, total,
                       lost_list ? ", bin disabled" : ""));
        continue;
      end
      if (!token_seen.exists(bin) && expect_token) begin
        fail($sformatf("frame %0d bin %0d: no tail token (threshold %0d, %0d updates)",
                       frame, bin, threshold, total));
        continue;
      end
      if (lost_list) begin
        if (direct_seen.exists(bin))
          fail($sformatf("frame %0d bin %0d: direct records of a disabled list bin", frame, bin));
        seen_list_appends += total;
        continue;
      end
      if (token_seen.exists(bin) && !walk_good[bin])
        continue;

      // Concatenation of list and direct records
      seen = {};
      if (token_seen.exists(bin))
        seen = list_seen[bin];
      length = seen.size();
      if (direct_seen.exists(bin))
        foreach (direct_seen[bin][i])
          seen.push_back(direct_seen[bin][i]);
      if (seen.size() != total) begin
        fail($sformatf("frame %0d bin %0d: rasterizer saw %0d entries (list %0d, direct %0d), expected %0d",
                       frame, bin, seen.size(), length, seen.size() - length, total));
        continue;
      end
      foreach (expected[i])
        if (seen[i] !== expected[i]) begin
          fail($sformatf("frame %0d bin %0d: entry %0d (%s) is %h, expected %h",
                         frame, bin, i, i < length ? "list, read at the tail token" : "direct",
                         seen[i], expected[i]));
          break;
        end

      // Split point between list and direct
      if (threshold == 0)
        continue;
      full_length = total < threshold ? total : threshold;
      if (length != full_length) begin
        if (length == 0 || length % 15 != 0 || length > full_length ||
            needed[bank] <= int'(frame_setup.slice_chunks)) begin
          fail($sformatf("frame %0d bin %0d: list of %0d entries, expected %0d (threshold %0d, pool %0d chunks, bank %0d needs %0d)",
                         frame, bin, length, full_length, threshold, frame_setup.slice_chunks,
                         bank, needed[bank]));
          continue;
        end
        exhausted[bank] = 1;
      end
      closed = length == threshold || length < full_length;
      if (closed)
        seen_crossings++;
      seen_list_appends += length;

      // Tail position
      if (length % 15 == 0) begin
        if (closed && (tail_on_link[bin] || tail_address[bin][5:0] != 6'd60))
          fail($sformatf("frame %0d bin %0d: list closed on entry %0d, tail %h should be at offset 60 with no new chunk",
                         frame, bin, length, tail_address[bin]));
        if (!closed && !tail_on_link[bin])
          fail($sformatf("frame %0d bin %0d: open list of %0d entries, tail %h should be the first entry of a linked chunk",
                         frame, bin, length, tail_address[bin]));
      end else if (tail_address[bin][5:0] != 6'(4 * (length % 15)))
        fail($sformatf("frame %0d bin %0d: tail %h is not after entry %0d", frame, bin,
                       tail_address[bin], length));
    end

    note($sformatf("frame %0d checked, %0d bins, threshold %0d", frame, all_bins.size(), threshold));

    // Pool slices hand out chunks 0, 1, 2 and so on
    foreach (chunk_owner[index])
      used[int'(index / 2 ** 20)]++;
    for (int k = 0; k < 4; k++) begin
      if (corrupt_bank[k])
        continue;
      for (int j = 0; j < used[k]; j++)
        if (!chunk_owner.exists(longint'(k) * 2 ** 20 + j))
          fail($sformatf("frame %0d bank %0d: %0d pool chunks linked but chunk %0d unused", frame, k, used[k], j));
      if (used[k] > int'(frame_setup.slice_chunks))
        fail($sformatf("frame %0d bank %0d: %0d pool chunks linked, slice has %0d",
                       frame, k, used[k], frame_setup.slice_chunks));
      if (exhausted[k] && used[k] != int'(frame_setup.slice_chunks))
        fail($sformatf("frame %0d bank %0d: list closed by exhaustion with %0d of %0d chunks used",
                       frame, k, used[k], frame_setup.slice_chunks));
      if (exhausted[k]) begin
        raster_exhaustion_seen = 1;
        sticky_model[STATUS_POOL_EXHAUSTED] = 1;
      end
    end
  endfunction

  // =========================================================================
  // Records
  // =========================================================================

  function automatic void take_record(logic [47:0] record, int slot);
    logic [1:0]  kind;
    logic [11:0] bin;
    logic [31:0] payload;
    int          key;
    reread_t     reread;

    if (in_frame)
      frame_setup = frame_config[frame];
    kind    = record[45:44];
    bin     = record[43:32];
    payload = record[31:0];
    if (record[47:46] != 0)
      fail($sformatf("direct record %h has bits 47:46 set", record));

    case (kind)
      RECORD_EMPTY: begin
        if (slot == 0)
          fail("direct beat with an empty slot 0");
        if (payload != 0)
          fail($sformatf("empty direct record with payload %h", payload));
      end

      RECORD_MARKER: begin
        if (bin != 0 || payload[30:24] != 0)
          fail($sformatf("frame marker %h has a bin or bits 30:24 set", record));
        if (!payload[31]) begin
          if (in_frame)
            fail($sformatf("frame-start marker %h inside frame %0d", payload[23:0], frame));
          else if (frame_count == 0 || current_frame == frame || frame_killed.exists(current_frame))
            fail($sformatf("frame-start marker %h with no frame start accepted", payload[23:0]));
          else begin
            frame = current_frame;
            frame_setup = frame_config[frame];
            if (payload[23:0] != frame_start_id[frame])
              fail($sformatf("frame-start marker id %h, expected %h", payload[23:0], frame_start_id[frame]));
            discard_frame();
            in_frame = 1;
          end
        end else begin
          if (!in_frame)
            fail($sformatf("frame-end marker %h outside a frame", payload[23:0]));
          else if (!end_marker_pending || current_frame != frame)
            fail($sformatf("frame-end marker %h before its frame end was accepted", payload[23:0]));
          else begin
            if (payload[23:0] != frame_end_id[frame])
              fail($sformatf("frame-end marker id %h, expected %h", payload[23:0], frame_end_id[frame]));
            check_frame();
            end_marker_pending = 0;
            seen_frames++;
            sticky_model[STATUS_FRAME_DONE] = 1;
            raster_frame_checked[frame] = 1;
            writable_region.delete(frame);
            in_frame = 0;
          end
        end
      end

      RECORD_PRIMITIVE: begin
        if (!in_frame) begin
          fail($sformatf("primitive record for bin %0d outside a frame", bin));
          return;
        end
        if (frame_setup.threshold != 0 && !token_seen.exists(bin))
          fail($sformatf("frame %0d bin %0d: direct record %h before the bin's tail token",
                         frame, bin, payload));
        direct_seen[bin].push_back(payload);
        seen_direct_records++;
        last_direct_cycle = cycle;
      end

      RECORD_TAIL: begin
        if (!in_frame) begin
          fail($sformatf("tail token for bin %0d outside a frame", bin));
          return;
        end
        if (!frame_resolved[frame])
          fail("tail token before the bench resolved the frame's configuration");
        if (frame_setup.threshold == 0)
          fail($sformatf("frame %0d bin %0d: tail token with threshold 0", frame, bin));
        if (token_seen.exists(bin)) begin
          fail($sformatf("frame %0d bin %0d: second tail token %h", frame, bin, payload));
          return;
        end
        if (direct_seen.exists(bin))
          fail($sformatf("frame %0d bin %0d: tail token after a direct record", frame, bin));
        token_seen[bin]   = 1;
        tail_address[bin] = payload;
        seen_tail_tokens++;
        walk_list(bin, payload);
        key = frame_key(frame, bin);
        reread.due   = cycle + longint'(random_range(1, reread_delay_max));
        reread.frame = frame;
        reread.bin   = bin;
        rereads.push_back(reread);
        if (!raster_reads_pending.exists(frame))
          raster_reads_pending[frame] = 0;
        raster_reads_pending[frame]++;
      end
    endcase
  endfunction

  // Second read of a list, to catch a write after its tail token
  function automatic void reread_lists();
    int      index;
    int      key;
    reread_t entry;
    index = 0;
    while (index < rereads.size()) begin
      entry = rereads[index];
      if (entry.due > cycle) begin
        index++;
        continue;
      end
      rereads.delete(index);
      key = frame_key(entry.frame, entry.bin);
      foreach (snapshot_address[key][i]) begin
        logic [31:0] value;
        value = read_memory(snapshot_high[key], snapshot_address[key][i]);
        if (value !== snapshot_value[key][i]) begin
          fail($sformatf("frame %0d bin %0d: list word at %h changed from %h to %h after its tail token",
                         entry.frame, entry.bin, snapshot_address[key][i], snapshot_value[key][i], value));
          break;
        end
      end
      snapshot_address.delete(key);
      snapshot_value.delete(key);
      raster_reads_pending[entry.frame]--;
    end
  endfunction

  // =========================================================================
  // Stream
  // =========================================================================

  always @(posedge clk) begin
    bit core_reset;

    core_reset = !rst_n || !m_axi_aresetn;
    if (core_reset && !in_reset) begin
      reset_cycle = cycle;
      quiet = 1;
      if (in_frame)
        for (int i = rereads.size() - 1; i >= 0; i--)
          if (rereads[i].frame == frame) begin
            raster_reads_pending[frame]--;
            rereads.delete(i);
          end
      discard_frame();
    end
    in_reset = core_reset;

    if (core_reset) begin
      if (direct_valid && cycle >= reset_cycle + 3)
        fail("direct_valid high during a core reset");
    end else begin
      // Sender rules
      if (held && (!direct_valid || direct_data != held_data))
        fail("direct beat withdrawn or changed before direct_ready");

      if (direct_valid && quiet && (direct_data[45:44] != RECORD_MARKER || direct_data[31]))
        fail($sformatf("direct beat %h sent after a core reset and before the next frame start", direct_data));
      if (direct_valid && direct_ready) begin
        quiet = 0;
        progress();
        take_record(direct_data[47:0], 0);
        take_record(direct_data[95:48], 1);
      end
      held      <= direct_valid && !direct_ready;
      held_data <= direct_data;
    end
    if (core_reset)
      held <= 0;

    reread_lists();

    // Backpressure
    if (stall_left > 0)
      stall_left--;
    else if (direct_stall_percent > 0 && random_percent(direct_stall_percent))
      stall_left = random_range(1, direct_stall_max);
    direct_ready <= stall_left == 0 && cycle >= direct_stall_until && random_percent(direct_ready_percent);
  end

endmodule
