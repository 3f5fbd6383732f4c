// ---------------------------------------------------------------------------
// axi_memory.sv    Protocol-checking AXI4 write slave with memory
// ---------------------------------------------------------------------------

module axi_memory
  import tegu_bin_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_axi_aresetn,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [3:0]   m_axi_awid,
  input  logic [39:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp
);

  typedef struct {
    logic [39:0]     address;
    logic [127:0]    data;
    logic [15:0]     strobe;
    longint unsigned due;
    bit              pre_reset;
    int              index;
    logic [1:0]      response;
  } write_t;

  logic [39:0]  aw_address [$];
  logic [127:0] w_data [$];
  logic [15:0]  w_strobe [$];
  write_t       responses [$];
  write_t       applying [$];
  write_t       current_response;
  bit           presented;
  bit           write_pre_reset;

  logic         aw_waiting;
  logic         w_waiting;
  logic [39:0]  aw_held_address;
  logic [127:0] w_held_data;
  logic [15:0]  w_held_strobe;
  logic         aw_done_alone;
  logic         w_done_alone;
  logic         rst_n_seen;
  longint unsigned reset_cycle;
  int           aresetn_high_cycles;
  bit           aresetn_sampled_low;
  int           stall_left;
  longint unsigned last_due;
  string        text;

  initial begin
    m_axi_awready = 0;
    m_axi_wready  = 0;
    m_axi_bvalid  = 0;
    m_axi_bid     = 0;
    m_axi_bresp   = 0;
    aw_waiting    = 0;
    w_waiting     = 0;
    aw_done_alone = 0;
    w_done_alone  = 0;
    rst_n_seen    = 1;
    reset_cycle   = 0;
    aresetn_high_cycles = 0;
    aresetn_sampled_low = 0;
    stall_left    = 0;
    last_due      = 0;
    presented     = 0;
    write_pre_reset = 0;
  end

  function automatic int count_pre_reset();
    int count;
    count = 0;
    foreach (responses[i])
      if (responses[i].pre_reset)
        count++;
    if (presented && current_response.pre_reset)
      count++;
    if (write_pre_reset && (aw_waiting || w_waiting || aw_done_alone || w_done_alone))
      count++;
    return count;
  endfunction

  // Write takes effect at the response, half a cycle after the handshake
  always @(negedge clk) begin
    while (applying.size() > 0) begin
      write_t entry;
      entry = applying.pop_front();
      for (int word = 0; word < 4; word++) begin
        logic [39:0] key;
        logic [31:0] value;
        key = {entry.address[39:4], 4'h0} + 4 * word;
        if (entry.strobe[4 * word +: 4] == 4'h0)
          continue;
        value = memory_word.exists(key) ? memory_word[key] : 32'hDEAD_BEEF;
        for (int byte_index = 0; byte_index < 4; byte_index++)
          if (entry.strobe[4 * word + byte_index])
            value[8 * byte_index +: 8] = entry.data[32 * word + 8 * byte_index +: 8];
        memory_word[key] = value;
      end
    end
  end

  always @(posedge clk) begin
    bit new_write;
    bit port_reset_before;
    bit skipped;

    port_reset_before   = aresetn_sampled_low;
    aresetn_sampled_low = !m_axi_aresetn;

    // Port and L2 reset
    if (!m_axi_aresetn) begin
      if (port_reset_before && m_axi_bready)
        fail("m_axi_bready high after m_axi_aresetn was sampled low");
      aw_address.delete();
      w_data.delete();
      w_strobe.delete();
      responses.delete();
      aw_waiting    <= 0;
      w_waiting     <= 0;
      aw_done_alone <= 0;
      w_done_alone  <= 0;
      m_axi_awready <= 0;
      m_axi_wready  <= 0;
      m_axi_bvalid  <= 0;
      presented     = 0;
      write_pre_reset = 0;
      memory_outstanding = 0;
      pre_reset_outstanding = 0;
      memory_quiet  = 1;
      reset_cycle   = cycle;
      aresetn_high_cycles = 0;
      rst_n_seen    = rst_n;
      stall_left    = 0;
    end else begin
      aresetn_high_cycles++;

      // Core reset alone
      if (!rst_n && rst_n_seen) begin
        reset_cycle  = cycle;
        memory_quiet = 1;
        foreach (responses[i])
          responses[i].pre_reset = 1;
        current_response.pre_reset = 1;
        write_pre_reset = 1;
      end
      rst_n_seen = rst_n;

      // Constant fields
      if (m_axi_awvalid) begin
        if (m_axi_awid != 0 || m_axi_awlen != 0 || m_axi_awsize != 3'b100 || m_axi_awburst != 2'b01)
          fail($sformatf("AXI4 AW fields id %0d len %0d size %0d burst %0d, expected 0 0 4 1",
                         m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst));
        if (m_axi_awaddr[3:0] != 0)
          fail($sformatf("AXI4 address %h is not 16-byte aligned", m_axi_awaddr));
      end
      if (m_axi_wvalid) begin
        if (!m_axi_wlast)
          fail("AXI4 WLAST low on a single-beat write");
        if (m_axi_wstrb == 0)
          fail("AXI4 write with no byte strobe");
        for (int word = 0; word < 4; word++)
          if (m_axi_wstrb[4 * word +: 4] != 4'h0 && m_axi_wstrb[4 * word +: 4] != 4'hF)
            fail($sformatf("AXI4 strobe %h splits a 32-bit entry", m_axi_wstrb));
      end

      // Valid held and payload steady until accepted
      if (aw_waiting && (!m_axi_awvalid || m_axi_awaddr != aw_held_address))
        fail($sformatf("AXI4 AW withdrawn or changed before AWREADY (address %h, now %h valid %b)",
                       aw_held_address, m_axi_awaddr, m_axi_awvalid));
      if (w_waiting && (!m_axi_wvalid || m_axi_wdata != w_held_data || m_axi_wstrb != w_held_strobe))
        fail("AXI4 W withdrawn or changed before WREADY");

      // Pairing of AW and W
      new_write = m_axi_awvalid && !aw_waiting && !aw_done_alone && !w_done_alone;
      if (new_write && !m_axi_wvalid)
        fail("AXI4 AW presented without its W in the same cycle");
      if (m_axi_wvalid && !w_waiting && !aw_done_alone && !m_axi_awvalid)
        fail("AXI4 W presented without its AW");
      if (aw_done_alone && m_axi_awvalid)
        fail("AXI4 next AW presented before the W of the current write was accepted");
      if (w_done_alone && m_axi_wvalid)
        fail("AXI4 next W presented before the AW of the current write was accepted");
      if (new_write) begin
        write_pre_reset = memory_quiet && cycle <= reset_cycle + 3;
        if (memory_quiet && cycle > reset_cycle + 3)
          fail($sformatf("AXI4 write to %h presented after a core reset and before the next frame start",
                         m_axi_awaddr));
      end

      // Address and data channels
      if (m_axi_awvalid && m_axi_awready) begin
        aw_address.push_back(m_axi_awaddr);
        memory_writes++;
        if (rst_n)
          model_line_writes++;
        progress();
        if (!write_allowed(m_axi_awaddr))
          fail($sformatf("AXI4 write to %h lies outside every region that a live frame owns",
                         m_axi_awaddr));
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_data.push_back(m_axi_wdata);
        w_strobe.push_back(m_axi_wstrb);
        progress();
      end
      if (aw_address.size() > 1)
        fail("orphan AW: a second write address arrived before the first one had its W");
      if (w_data.size() > 1)
        fail("orphan W: a second W arrived before its AW");
      aw_waiting      <= m_axi_awvalid && !m_axi_awready;
      w_waiting       <= m_axi_wvalid && !m_axi_wready;
      aw_held_address <= m_axi_awaddr;
      w_held_data     <= m_axi_wdata;
      w_held_strobe   <= m_axi_wstrb;
      aw_done_alone   <= aw_address.size() > 0 && w_data.size() == 0;
      w_done_alone    <= w_data.size() > 0 && aw_address.size() == 0;

      // Paired write
      while (aw_address.size() > 0 && w_data.size() > 0) begin
        write_t entry;
        entry.address   = aw_address.pop_front();
        entry.pre_reset = write_pre_reset;
        entry.data      = w_data.pop_front();
        entry.strobe    = w_strobe.pop_front();
        entry.index     = memory_writes - 1;
        entry.response  = error_response.exists(entry.index) ? error_response[entry.index] : 2'b00;
        if (response_delay_max > 0)
          entry.due = cycle + longint'(random_range(1, response_delay_max));
        else
          entry.due = cycle + longint'(response_latency);
        if (entry.due <= last_due)
          entry.due = last_due + 1;
        last_due = entry.due;
        if (entry.address[5:4] == 2'b11 && entry.strobe[15:12] != 0 && entry.strobe[11:8] == 0)
          fail($sformatf("AXI4 write to %h carries a link without the 15th entry of its chunk", entry.address));
        responses.push_back(entry);
        memory_outstanding++;
        if (memory_outstanding > 48)
          fail($sformatf("%0d AXI4 writes outstanding, the limit is 48", memory_outstanding));
      end

      // Response channel
      if (aresetn_high_cycles > 4 && !m_axi_bready)
        fail("m_axi_bready low outside m_axi_aresetn");
      if (m_axi_bvalid && m_axi_bready) begin
        applying.push_back(current_response);
        memory_outstanding--;
        progress();
        if (!current_response.pre_reset && current_response.response != 2'b00) begin
          if (!sticky_model[STATUS_WRITE_ERROR])
            error_address_model = current_response.address;
          sticky_model[STATUS_WRITE_ERROR] = 1;
        end
      end
      if (!m_axi_bvalid || m_axi_bready) begin
        if (responses.size() > 0 && responses[0].due <= cycle && cycle >= response_hold_until) begin
          current_response = responses.pop_front();
          presented = 1;
          m_axi_bvalid <= 1;
          m_axi_bresp  <= current_response.response;
        end else begin
          presented = 0;
          m_axi_bvalid <= 0;
          m_axi_bresp  <= 0;
        end
      end
      pre_reset_outstanding = count_pre_reset();

      // Ready stalls
      if (stall_left > 0)
        stall_left--;
      else if (stall_percent > 0 && random_percent(stall_percent))
        stall_left = random_range(1, stall_length_max);
      skipped = ready_skip_period > 0 && cycle % ready_skip_period == 0;
      m_axi_awready <= stall_left == 0 && random_percent(awready_percent) && !skipped;
      m_axi_wready  <= stall_left == 0 && random_percent(wready_percent) && !skipped;
    end
  end

endmodule
