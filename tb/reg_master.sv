// ---------------------------------------------------------------------------
// reg_master.sv    AXI4-Lite register master and slave checks
// ---------------------------------------------------------------------------

module reg_master
  import tegu_bin_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        s_axil_awvalid,
  input  logic        s_axil_awready,
  output logic [11:0] s_axil_awaddr,
  output logic [2:0]  s_axil_awprot,
  output logic        s_axil_wvalid,
  input  logic        s_axil_wready,
  output logic [31:0] s_axil_wdata,
  output logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_bvalid,
  output logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,
  output logic        s_axil_arvalid,
  input  logic        s_axil_arready,
  output logic [11:0] s_axil_araddr,
  output logic [2:0]  s_axil_arprot,
  input  logic        s_axil_rvalid,
  output logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp
);

  register_request_t current;
  bit          busy;
  bit          aw_done;
  bit          w_done;
  bit          ar_done;
  int          aw_wait;
  int          w_wait;
  int          low_edges;
  int          high_edges;
  bit          b_held;
  bit          r_held;
  logic [31:0] r_held_data;

  initial begin
    s_axil_awvalid = 0;
    s_axil_awaddr  = 0;
    s_axil_awprot  = 0;
    s_axil_wvalid  = 0;
    s_axil_wdata   = 0;
    s_axil_wstrb   = 0;
    s_axil_bready  = 0;
    s_axil_arvalid = 0;
    s_axil_araddr  = 0;
    s_axil_arprot  = 0;
    s_axil_rready  = 0;
    busy       = 0;
    low_edges  = 0;
    high_edges = 0;
    b_held     = 0;
    r_held     = 0;
  end

  always @(posedge reg_clk) begin
    bit ready_any;

    // Reset and the ready outputs around it
    ready_any = s_axil_awready || s_axil_wready || s_axil_arready;
    if (!reg_rst_n) begin
      if (high_edges > 0)
        low_edges = 0;
      high_edges = 0;
      low_edges++;
      if (low_edges >= 4 && ready_any)
        fail("AXI4-Lite ready high during the register reset");
    end else begin
      high_edges++;
      if (low_edges >= 4 && high_edges <= 3 && ready_any)
        fail($sformatf("AXI4-Lite ready high %0d register cycles after the register reset",
                       high_edges - 1));
    end

    if (!reg_rst_n) begin
      if (busy) begin
        register_aborted[current.id] = 1;
        register_done[current.id]    = 1;
        busy = 0;
      end
      b_held = 0;
      r_held = 0;
    end else begin
      // Slave rules
      if (b_held && !s_axil_bvalid)
        fail("AXI4-Lite BVALID withdrawn before BREADY");
      if (r_held && (!s_axil_rvalid || s_axil_rdata != r_held_data))
        fail("AXI4-Lite RVALID withdrawn or RDATA changed before RREADY");
      if (s_axil_bvalid && !(busy && current.write && aw_done && w_done))
        fail("AXI4-Lite write response with no write outstanding");
      if (s_axil_rvalid && !(busy && !current.write && ar_done))
        fail("AXI4-Lite read response with no read outstanding");

      // Handshakes
      if (s_axil_awvalid && s_axil_awready)
        aw_done = 1;
      if (s_axil_wvalid && s_axil_wready)
        w_done = 1;
      if (s_axil_arvalid && s_axil_arready) begin
        ar_done = 1;
        register_issue_cycle[current.id] = cycle;
      end
      if (busy && current.write && aw_done && w_done && s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp != 2'b00)
          fail($sformatf("AXI4-Lite write to %h answered %0d", current.address, s_axil_bresp));
        register_response_cycle[current.id] = cycle;
        register_done[current.id] = 1;
        busy = 0;
        progress();
      end
      if (busy && !current.write && ar_done && s_axil_rvalid && s_axil_rready) begin
        if (s_axil_rresp != 2'b00)
          fail($sformatf("AXI4-Lite read of %h answered %0d", current.address, s_axil_rresp));
        register_data[current.id] = s_axil_rdata;
        register_response_cycle[current.id] = cycle;
        register_done[current.id] = 1;
        busy = 0;
        progress();
      end
      b_held = s_axil_bvalid && !s_axil_bready;
      r_held = s_axil_rvalid && !s_axil_rready;
      r_held_data = s_axil_rdata;
    end

    // Next request, presented from the first cycle after a register reset
    if (!busy && !register_reset_driven(cycle) && register_queue.size() > 0) begin
      current = register_queue.pop_front();
      busy    = 1;
      aw_done = 0;
      w_done  = 0;
      ar_done = 0;
      aw_wait = current.aw_delay;
      w_wait  = current.w_delay;
      register_issue_cycle[current.id] = cycle;
    end

    // Drive
    if (register_reset_driven(cycle) || !busy) begin
      s_axil_awvalid <= 0;
      s_axil_wvalid  <= 0;
      s_axil_arvalid <= 0;
    end else if (current.write) begin
      s_axil_awvalid <= !aw_done && aw_wait == 0;
      s_axil_wvalid  <= !w_done && w_wait == 0;
      s_axil_awaddr  <= current.address;
      s_axil_wdata   <= current.data;
      s_axil_wstrb   <= current.strobe;
      s_axil_arvalid <= 0;
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
    end else begin
      s_axil_awvalid <= 0;
      s_axil_wvalid  <= 0;
      s_axil_arvalid <= !ar_done;
      s_axil_araddr  <= current.address;
    end
    s_axil_bready <= random_percent(register_ready_percent);
    s_axil_rready <= random_percent(register_ready_percent);
  end

endmodule
