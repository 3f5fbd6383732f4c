// ---------------------------------------------------------------------------
// tegu_bin_directed_tb.sv    Directed testbench top of tegu_bin
// ---------------------------------------------------------------------------

module tegu_bin_directed_tb;
  import tegu_bin_tb_pkg::*;
  import tegu_bin_directed_tests::*;
  import tegu_bin_reset_edge_tests::*;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic clk       = 0;
  logic reg_clk   = 0;
  logic rst_n     = 0;
  logic reg_rst_n = 0;
  logic m_axi_aresetn = 0;
  real  period_ns;

  // reg_clk rises on every second clk rise, in the same time step
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    cycle = 0;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1;
      if (cycle % 2 == 0)
        reg_clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      if (cycle % 2 == 0)
        reg_clk = 0;
    end
  end

  always @(posedge clk) begin
    rst_n         <= !core_reset_driven(cycle);
    m_axi_aresetn <= !port_reset_driven(cycle);
  end

  always @(posedge reg_clk)
    reg_rst_n <= !register_reset_driven(cycle);

  always @(posedge clk) begin
    port_prim_valid   = prim_valid;
    port_direct_valid = direct_valid;
    port_awvalid      = m_axi_awvalid;
    port_wvalid       = m_axi_wvalid;
    port_irq          = irq;
    port_rst_n        = rst_n;
    port_aresetn      = m_axi_aresetn;
    -> tick;
  end

  // =========================================================================
  // Design and bench components
  // =========================================================================

  logic         prim_valid;
  logic         prim_ready;
  logic [287:0] prim_data;
  logic         direct_valid;
  logic         direct_ready;
  logic [95:0]  direct_data;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [19:0]  scan_out;

  tegu_bin dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .m_axi_aresetn  (m_axi_aresetn),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .direct_valid   (direct_valid),
    .direct_ready   (direct_ready),
    .direct_data    (direct_data),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (20'h00000),
    .scan_out       (scan_out)
  );

  prim_driver u_driver (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_aresetn (m_axi_aresetn),
    .prim_valid    (prim_valid),
    .prim_ready    (prim_ready),
    .prim_data     (prim_data)
  );

  raster_model u_raster (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_aresetn (m_axi_aresetn),
    .direct_valid  (direct_valid),
    .direct_ready  (direct_ready),
    .direct_data   (direct_data)
  );

  axi_memory u_memory (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_aresetn (m_axi_aresetn),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp)
  );

  reg_master u_registers (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // =========================================================================
  // Port monitor
  // =========================================================================

  logic [39:0]  unpaired_address [$];
  logic [127:0] unpaired_data [$];
  logic [15:0]  unpaired_strobe [$];
  int           monitor_frame;
  logic         monitor_rst_n;

  initial begin
    monitor_frame = 0;
    monitor_rst_n = 0;
  end

  // Records and write handshakes of the edge, in the order that the fence check needs
  always @(posedge clk) begin
    logic [39:0]  address;
    logic [127:0] data;
    logic [15:0]  strobe;
    int           index;

    if (frame_count != monitor_frame) begin
      monitor_frame = frame_count;
      new_frame_logs();
    end

    if (rst_n && m_axi_aresetn && direct_valid && direct_ready) begin
      record_seen(direct_data[47:0]);
      if (direct_data[93:92] != 2'd0)
        record_seen(direct_data[95:48]);
    end

    // Port as the core reset finds it, before this edge's handshakes
    if (!rst_n && monitor_rst_n && m_axi_aresetn) begin
      reset_write_base        = write_count;
      reset_data_base         = data_count;
      reset_address_presented = m_axi_awvalid;
      reset_data_presented    = m_axi_wvalid;
      reset_address           = m_axi_awaddr;
    end
    monitor_rst_n = rst_n;

    if (!m_axi_aresetn) begin
      port_outstanding = 0;
      open_writes.delete();
      unpaired_address.delete();
      unpaired_data.delete();
      unpaired_strobe.delete();
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        write_issued(m_axi_awaddr);
        unpaired_address.push_back(m_axi_awaddr);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        data_count++;
        unpaired_data.push_back(m_axi_wdata);
        unpaired_strobe.push_back(m_axi_wstrb);
      end
      while (unpaired_address.size() > 0 && unpaired_data.size() > 0) begin
        address = unpaired_address.pop_front();
        data    = unpaired_data.pop_front();
        strobe  = unpaired_strobe.pop_front();
        if (address[5:4] == 2'b11 && strobe[15:12] == 4'hF)
          link_written[{address[39:6], 6'd0}] = data[127:96];
      end
      if (m_axi_bvalid && m_axi_bready)
        write_answered(m_axi_bresp);
    end
  end

  // Error response chosen by address, set up ahead of the handshake edge
  always @(negedge clk) begin
    if (error_watch_armed && m_axi_aresetn && m_axi_awvalid && m_axi_awready) begin
      if (m_axi_awaddr == error_watch_address &&
          writes_to_line(m_axi_awaddr) + 1 == error_watch_occurrence) begin
        error_response[memory_writes] = error_watch_response;
        error_watch_armed = 0;
        note($sformatf("error response %0d on write %0d to %h", error_watch_response, memory_writes,
                       m_axi_awaddr));
      end
    end
  end

  // =========================================================================
  // Reset edge monitor
  // =========================================================================

  // Number of the last edge that sampled the reset pin low, or -1. Each edge
  // reads the outputs that the previous edge left, before it updates them.
  int port_low_edge     = -1;
  int register_low_edge = -1;

  always @(posedge clk) begin
    if (port_low_edge >= 0 || !m_axi_aresetn)
      port_edge_seen(port_low_edge, m_axi_awvalid, m_axi_wvalid, m_axi_bready);
    port_low_edge = m_axi_aresetn ? -1 : port_low_edge + 1;
  end

  always @(posedge reg_clk) begin
    register_sampled(s_axil_bvalid, s_axil_rvalid);
    if (register_low_edge >= 0 || !reg_rst_n)
      register_edge_seen(register_low_edge, s_axil_bvalid, s_axil_rvalid);
    register_low_edge = reg_rst_n ? -1 : register_low_edge + 1;
  end

  // =========================================================================
  // Watchdog
  // =========================================================================

  longint unsigned watchdog_cycles = 20000;
  longint unsigned run_limit       = 200000;

  always @(posedge clk) begin
    if (cycle > last_progress + watchdog_cycles) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles", watchdog_cycles));
      $display("ports: prim_valid %b prim_ready %b direct_valid %b direct_ready %b awvalid %b wvalid %b bvalid %b",
               prim_valid, prim_ready, direct_valid, direct_ready, m_axi_awvalid, m_axi_wvalid, m_axi_bvalid);
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (cycle > run_limit) begin
      fail($sformatf("run exceeded %0d cycles", run_limit));
      $display("BENCH FAIL cycle limit");
      $finish;
    end
  end

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test))
      test = "chain_run";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    verbose = $test$plusargs("verbose");
    failures = 0;
    last_progress = 0;
    $display("tegu_bin_directed_tb: test %s seed %0d", test, seed);
    if (reset_edges::owns(test))
      reset_edges::run(test);
    else
      directed::run(test);
    $finish;
  end

endmodule
