// ---------------------------------------------------------------------------
// list_writer.sv    Write-combining buffer and line write queue
// ---------------------------------------------------------------------------

module list_writer #(
  parameter int LINES       = 8,
  parameter int OUTSTANDING = 40
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                port_reset,
  input  logic                port_reset_request,
  input  logic                scan_en,

  // appends from the banks
  input  logic [3:0]          append_valid,
  output logic [3:0]          append_ready,
  input  logic [3:0][11:0]    append_bin,
  input  logic [3:0][31:2]    append_address,
  input  logic [3:0][31:0]    append_entry,
  input  logic [3:0]          append_link_valid,
  input  logic [3:0][31:6]    append_link,
  input  logic [3:0]          append_close,

  // frame shadow and frame control
  input  logic [7:0]          shadow_addr_hi,
  input  logic                clearing,
  input  logic                flush,
  output logic                writer_idle,
  output logic                port_idle,

  // fences to the mode unit
  output logic [3:0]          close_sequence_valid,
  output logic [3:0][7:0]     close_sequence,
  output logic                response_valid,
  output logic [7:0]          response_sequence,

  // events
  output logic                line_write,
  output logic                write_error,
  output logic [39:0]         write_error_address,

  // AXI4 write master
  output logic                m_axi_awvalid,
  input  logic                m_axi_awready,
  output logic [3:0]          m_axi_awid,
  output logic [39:0]         m_axi_awaddr,
  output logic [7:0]          m_axi_awlen,
  output logic [2:0]          m_axi_awsize,
  output logic [1:0]          m_axi_awburst,
  output logic                m_axi_wvalid,
  input  logic                m_axi_wready,
  output logic [127:0]        m_axi_wdata,
  output logic [15:0]         m_axi_wstrb,
  output logic                m_axi_wlast,
  input  logic                m_axi_bvalid,
  output logic                m_axi_bready,
  input  logic [3:0]          m_axi_bid,
  input  logic [1:0]          m_axi_bresp
);

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Lane 0 serves banks 0 and 2 and lane 1 serves banks 1 and 3. The two banks
  // of a lane deliver on opposite cycles.
  logic [1:0]         lane_valid;
  logic [1:0]         lane_load;
  logic [1:0]         lane_take;
  logic [1:0]         lane_done;
  logic [1:0]         lane_from_high;
  logic [1:0]         lane_last_high;
  logic [1:0][1:0]    lane_bank;
  logic [1:0][11:0]   lane_bin;
  logic [1:0][31:4]   lane_line;
  logic [1:0][1:0]    lane_slot;
  logic [1:0][31:0]   lane_entry;
  logic [1:0]         lane_link_valid;
  logic [1:0][31:6]   lane_link;
  logic [1:0]         lane_close;

  for (genvar j = 0; j < 2; j++) begin : g_lane
    logic lane_clock;

    assign lane_from_high[j] = append_valid[j+2] & (~append_valid[j] | ~lane_last_high[j]);
    assign lane_load[j]      = lane_take[j] & (append_valid[j] | append_valid[j+2]);
    assign append_ready[j]   = lane_take[j] & ~lane_from_high[j];
    assign append_ready[j+2] = lane_take[j] & lane_from_high[j];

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

    logic [1:0]   bank;
    logic [11:0]  bin;
    logic [31:4]  line;
    logic [1:0]   slot;
    logic [31:0]  entry;
    logic         link_valid;
    logic [31:6]  link;
    logic         close;

    always_ff @(posedge lane_clock) begin
      if (lane_from_high[j]) begin
        bank       <= 2'(j + 2);
        bin        <= append_bin[j+2];
        line       <= append_address[j+2][31:4];
        slot       <= append_address[j+2][3:2];
        entry      <= append_entry[j+2];
        link_valid <= append_link_valid[j+2];
        link       <= append_link[j+2];
        close      <= append_close[j+2];
      end else begin
        bank       <= 2'(j);
        bin        <= append_bin[j];
        line       <= append_address[j][31:4];
        slot       <= append_address[j][3:2];
        entry      <= append_entry[j];
        link_valid <= append_link_valid[j];
        link       <= append_link[j];
        close      <= append_close[j];
      end
    end

    assign lane_bank[j]       = bank;
    assign lane_bin[j]        = bin;
    assign lane_line[j]       = line;
    assign lane_slot[j]       = slot;
    assign lane_entry[j]      = entry;
    assign lane_link_valid[j] = link_valid;
    assign lane_link[j]       = link;
    assign lane_close[j]      = close;
  end

  assign lane_take = ~lane_valid | lane_done;

  // ---------------------------------------------------------------------------
  // Lookup and line allocation
  // ---------------------------------------------------------------------------

  logic [LINES-1:0]                line_valid;
  logic [LINES-1:0]                line_queued;
  logic [LINES-1:0]                line_open;
  logic [LINES-1:0][11:0]          line_bin;
  logic [LINES-1:0][31:4]          line_address;
  logic [LINES-1:0][3:0]           line_slots;
  logic [LINES-1:0][7:0]           line_sequence;
  logic [LINES-1:0][3:0][31:0]     line_data;
  logic [LINES-1:0][LINES-1:0]     older;

  logic [1:0][LINES-1:0]           hit;
  logic [1:0]                      hit_any;
  logic [1:0]                      queue_now;
  logic [1:0]                      allocate;
  logic [1:0][LINES-1:0]           allocate_line;
  logic [1:0][LINES-1:0]           target;
  logic [1:0]                      push;
  logic [1:0][3:0]                 new_slots;
  logic [LINES-1:0]                head;
  logic                            write_taken;
  logic [LINES-1:0]                free;
  logic [LINES-1:0]                first_free;
  logic [LINES-1:0]                last_free;
  logic                            two_free;

  assign line_open = line_valid & ~line_queued;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int l = 0; l < LINES; l++) begin
        hit[j][l] = lane_valid[j] & line_open[l] & (line_bin[l] == lane_bin[j]);
      end
      hit_any[j]   = hit[j] != '0;
      queue_now[j] = (lane_slot[j] == 2'd3) | lane_link_valid[j] | lane_close[j];
      new_slots[j] = (4'b0001 << lane_slot[j]) | {lane_link_valid[j], 3'b000};
    end
  end

  // The line that the port takes in this cycle counts as free.
  always_comb begin
    free       = ~line_valid | (head & {LINES{write_taken}});
    first_free = free & ~(free - 1'b1);
    last_free  = '0;
    for (int l = 0; l < LINES; l++) begin
      if (free[l]) begin
        last_free = '0;
        last_free[l] = 1'b1;
      end
    end
    two_free = (free & ~first_free) != '0;
  end

  // When both lanes miss and one line is free, the lanes take turns.
  logic [1:0]  miss;
  logic        contention;
  logic        turn;

  assign miss[0]          = lane_valid[0] & ~hit_any[0] & (free != '0);
  assign miss[1]          = lane_valid[1] & ~hit_any[1] & (free != '0);
  assign contention       = miss[0] & miss[1] & ~two_free;
  assign allocate[0]      = miss[0] & ~(contention & turn);
  assign allocate[1]      = miss[1] & ~(contention & ~turn);
  assign allocate_line[0] = first_free;
  assign allocate_line[1] = last_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end else if (contention) begin
      turn <= ~turn;
    end
  end

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      lane_done[j] = lane_valid[j] & (hit_any[j] | allocate[j]);
      push[j]      = lane_done[j] & queue_now[j];
      target[j]    = hit[j] | (allocate[j] ? allocate_line[j] : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Eviction
  // ---------------------------------------------------------------------------

  logic [LINES-1:0]  oldest;
  logic [LINES-1:0]  not_open;
  logic              reserve_low;
  logic              evict;
  logic [LINES-1:0]  evict_line;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      oldest[l] = line_open[l];
      for (int m = 0; m < LINES; m++) begin
        if (m != l) begin
          oldest[l] = oldest[l] & (~line_open[m] | older[l][m]);
        end
      end
    end
  end

  // The oldest open line is queued early when fewer than two lines would be
  // free or queued after this cycle's allocations. This keeps a line ready for
  // each lane and lets misses run at one line write per cycle.
  logic [$clog2(LINES+1)-1:0]  spare;

  assign not_open = ~line_open;

  always_comb begin
    spare = '0;
    for (int l = 0; l < LINES; l++) begin
      spare = spare + not_open[l];
    end
  end

  assign reserve_low = spare < 2 + allocate[0] + allocate[1];
  assign evict_line  = oldest & ~hit[0] & ~hit[1];
  assign evict       = (flush | reserve_low) & (evict_line != '0);

  // ---------------------------------------------------------------------------
  // Sequence numbers
  // ---------------------------------------------------------------------------

  logic [7:0]        next_sequence;
  logic [1:0][7:0]   lane_sequence;
  logic [7:0]        evict_sequence;

  assign lane_sequence[0] = next_sequence;
  assign lane_sequence[1] = next_sequence + 8'(push[0]);
  assign evict_sequence   = next_sequence + 8'(push[0]) + 8'(push[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_sequence <= '0;
    end else begin
      next_sequence <= evict_sequence + 8'(evict);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      close_sequence_valid[k] <= 1'b0;
      close_sequence[k]       <= lane_sequence[k % 2];
      if (reset) begin
        close_sequence_valid[k] <= 1'b0;
      end else if (push[k % 2] & lane_close[k % 2] & (lane_bank[k % 2] == 2'(k))) begin
        close_sequence_valid[k] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lines
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic        header_clock;
    logic [3:0]  slot_clock;
    logic [3:0]  slot_write;

    // An allocation into the taken line wins over its release, and leaves
    // the line open unless the same append queues it.
    always_ff @(posedge clk) begin
      if (reset) begin
        line_valid[l]  <= 1'b0;
        line_queued[l] <= 1'b0;
      end else begin
        if (write_taken & head[l]) begin
          line_valid[l]  <= 1'b0;
          line_queued[l] <= 1'b0;
        end
        for (int j = 0; j < 2; j++) begin
          if (target[j][l]) begin
            line_valid[l]  <= 1'b1;
            line_queued[l] <= push[j];
            if (push[j]) begin
              line_sequence[l] <= lane_sequence[j];
            end
          end
        end
        if (evict & evict_line[l]) begin
          line_queued[l]   <= 1'b1;
          line_sequence[l] <= evict_sequence;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < 2; j++) begin
        if (allocate[j] & allocate_line[j][l]) begin
          line_slots[l] <= new_slots[j];
        end else if (hit[j][l]) begin
          line_slots[l] <= line_slots[l] | new_slots[j];
        end
      end
    end

    clock_gate u_header_gate (
      .clk         (clk),
      .enable      ((allocate[0] & allocate_line[0][l]) | (allocate[1] & allocate_line[1][l]) | reset),
      .test_enable (scan_en),
      .gated_clock (header_clock)
    );

    logic [11:0]  bin;
    logic [31:4]  address;

    always_ff @(posedge header_clock) begin
      if (allocate[1] & allocate_line[1][l]) begin
        bin     <= lane_bin[1];
        address <= lane_line[1];
      end else begin
        bin     <= lane_bin[0];
        address <= lane_line[0];
      end
    end

    assign line_bin[l]     = bin;
    assign line_address[l] = address;

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign slot_write[s] = (target[0][l] & new_slots[0][s]) | (target[1][l] & new_slots[1][s]);

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_write[s] | reset),
        .test_enable (scan_en),
        .gated_clock (slot_clock[s])
      );

      // slot 3 takes the link when the entry lands in slot 2
      logic [31:0] data;

      always_ff @(posedge slot_clock[s]) begin
        if (target[1][l]) begin
          data <= (s == 3 && lane_link_valid[1]) ? {lane_link[1], 6'd0} : lane_entry[1];
        end else begin
          data <= (s == 3 && lane_link_valid[0]) ? {lane_link[0], 6'd0} : lane_entry[0];
        end
      end

      assign line_data[l][s] = data;
    end
  end

  // age order, lane 1 younger than lane 0 in one cycle
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      for (int m = 0; m < LINES; m++) begin
        if (allocate[1] & allocate_line[1][l]) begin
          older[l][m] <= 1'b0;
        end else if (allocate[1] & allocate_line[1][m]) begin
          older[l][m] <= 1'b1;
        end else if (allocate[0] & allocate_line[0][l]) begin
          older[l][m] <= 1'b0;
        end else if (allocate[0] & allocate_line[0][m]) begin
          older[l][m] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write order
  // ---------------------------------------------------------------------------

  // Queued lines enter a shift queue of line indices in number order, and
  // the port takes the line in its first entry. The head is then a decode
  // of flops, which keeps the release at the take short.
  localparam int INDEX_WIDTH = $clog2(LINES);
  localparam int ORDER_COUNT = $clog2(LINES + 1);

  logic [LINES-1:0][INDEX_WIDTH-1:0]  order_index;
  logic [ORDER_COUNT-1:0]             order_count;
  logic [ORDER_COUNT-1:0]             order_count_next;
  logic [ORDER_COUNT-1:0]             order_base;
  logic                               order_valid;
  logic [2:0]                         order_push;
  logic [2:0][INDEX_WIDTH-1:0]        order_new;
  logic [2:0][ORDER_COUNT-1:0]        order_position;

  // lane 0, lane 1, then the evicted line, as they are numbered
  always_comb begin
    order_new = '0;
    for (int l = 0; l < LINES; l++) begin
      if (target[0][l]) begin
        order_new[0] = order_new[0] | INDEX_WIDTH'(l);
      end
      if (target[1][l]) begin
        order_new[1] = order_new[1] | INDEX_WIDTH'(l);
      end
      if (evict_line[l]) begin
        order_new[2] = order_new[2] | INDEX_WIDTH'(l);
      end
    end
  end

  assign order_push        = {evict, push[1], push[0]};
  assign order_base        = order_count - ORDER_COUNT'(write_taken);
  assign order_position[0] = order_base;
  assign order_position[1] = order_base + ORDER_COUNT'(push[0]);
  assign order_position[2] = order_base + ORDER_COUNT'(push[0]) + ORDER_COUNT'(push[1]);
  assign order_count_next  = order_base + ORDER_COUNT'(push[0]) + ORDER_COUNT'(push[1]) + ORDER_COUNT'(evict);

  always_ff @(posedge clk) begin
    if (reset) begin
      order_count <= '0;
      order_valid <= 1'b0;
    end else begin
      order_count <= order_count_next;
      order_valid <= order_count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES - 1; i++) begin
      if (write_taken) begin
        order_index[i] <= order_index[i+1];
      end
    end
    for (int i = 0; i < LINES; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (order_push[k] & (order_position[k] == ORDER_COUNT'(i))) begin
          order_index[i] <= order_new[k];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write queue head
  // ---------------------------------------------------------------------------

  logic            write_valid;
  logic [31:4]     write_address;
  logic [127:0]    write_data;
  logic [3:0]      write_slots;

  always_comb begin
    write_address = '0;
    write_data    = '0;
    write_slots   = '0;
    for (int l = 0; l < LINES; l++) begin
      head[l] = order_valid & (order_index[0] == INDEX_WIDTH'(l));
      if (head[l]) begin
        write_address = write_address | line_address[l];
        write_data    = write_data | line_data[l];
        write_slots   = write_slots | line_slots[l];
      end
    end
  end

  assign write_valid = order_valid;

  assign writer_idle = (line_valid == '0) & (lane_valid == 2'b00) & port_idle;

  // ---------------------------------------------------------------------------
  // AXI4 port
  // ---------------------------------------------------------------------------

  axi_write_port #(
    .OUTSTANDING (OUTSTANDING)
  ) u_port (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (port_reset),
    .port_reset_request  (port_reset_request),
    .scan_en             (scan_en),
    .clearing            (clearing),
    .shadow_addr_hi      (shadow_addr_hi),
    .write_valid         (write_valid),
    .write_taken         (write_taken),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_slots         (write_slots),
    .response_valid      (response_valid),
    .response_sequence   (response_sequence),
    .port_idle           (port_idle),
    .line_write          (line_write),
    .write_error         (write_error),
    .write_error_address (write_error_address),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_awid          (m_axi_awid),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_bid           (m_axi_bid),
    .m_axi_bresp         (m_axi_bresp)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // send counter, read by the assertions only
  logic [7:0]  send_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_sequence <= '0;
    end else if (write_taken) begin
      send_sequence <= send_sequence + 8'd1;
    end
  end

  order_no_overflow : assert property (@(posedge clk) disable iff (reset) order_count_next <= ORDER_COUNT'(LINES));

  order_holds_queued : assert property (@(posedge clk) disable iff (reset) order_count == ORDER_COUNT'($countones(line_valid & line_queued)));

  head_in_sequence : assert property (@(posedge clk) disable iff (reset)
    order_valid |-> line_valid[order_index[0]] & line_queued[order_index[0]] & (line_sequence[order_index[0]] == send_sequence));

  one_line_one_lane : assert property (@(posedge clk) disable iff (reset) ~(allocate[0] & allocate[1] & ((allocate_line[0] & allocate_line[1]) != '0)));

  for (genvar l = 0; l < LINES; l++) begin : g_line_check
    queued_numbered : assert property (@(posedge clk) disable iff (reset)
      line_valid[l] & line_queued[l] |-> 8'(line_sequence[l] - send_sequence) < 8'(next_sequence - send_sequence));

    for (genvar m = l + 1; m < LINES; m++) begin : g_pair
      numbers_distinct : assert property (@(posedge clk) disable iff (reset)
        ~(line_valid[l] & line_queued[l] & line_valid[m] & line_queued[m] & (line_sequence[l] == line_sequence[m])));
    end
  end

endmodule
