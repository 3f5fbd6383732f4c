// ---------------------------------------------------------------------------
// scan_flush_tb.sv    Scan shift flush through every chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  // CHAINS, SHIFTS, LENGTHS and INVERT come from the traced netlist
  `include "scan_chains.svh"

  // =========================================================================
  // Shift clocks
  // =========================================================================

  // Shift rate of 100 MHz, rising edges together
  logic clk     = 0;
  logic reg_clk = 0;

  always #5 clk     = ~clk;
  always #5 reg_clk = ~reg_clk;

  // =========================================================================
  // Design
  // =========================================================================

  logic         prim_ready;
  logic         direct_valid;
  logic [95:0]  direct_data;
  logic         m_axi_awvalid;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  tegu_bin dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (1'b1),
    .reg_rst_n      (1'b1),
    .m_axi_aresetn  (1'b1),
    .prim_valid     (1'b0),
    .prim_ready     (prim_ready),
    .prim_data      (288'd0),
    .direct_valid   (direct_valid),
    .direct_ready   (1'b0),
    .direct_data    (direct_data),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .irq            (irq),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Shift and compare
  // =========================================================================

  // Each chain has its own 32-bit maximal-length LFSR, and its bit toggles on about one shift in eight.
  // Fewer toggles mean fewer events in the logic cones behind the flops, and the run takes about half as
  // long as with a new random bit at every shift.
  bit [31:0] lfsr [CHAINS];
  bit        level [CHAINS];
  bit        sent [CHAINS][SHIFTS];
  int        checked [CHAINS];
  int        errors [CHAINS];
  int        first_error [CHAINS];
  int        length [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]        = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      level[chain]       = 0;
      checked[chain]     = 0;
      errors[chain]      = 0;
      first_error[chain] = -1;
      length[chain]      = LENGTHS[32 * chain +: 32];
    end

    // scan_out is sampled before the next bit is driven. A bit sent at shift n appears there at shift n + length.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][shift - length[chain]] ^ INVERT[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = shift;
          end
        end
        lfsr[chain]        = {lfsr[chain][30:0],
                              lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        level[chain]       = level[chain] ^ (lfsr[chain][2:0] == 3'b111);
        sent[chain][shift] = level[chain];
        scan_in[chain]     = level[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("flush chain %0d checked %0d errors %0d first %0d", chain, checked[chain], errors[chain],
               first_error[chain]);
    $display("flush done");
    $finish;
  end

endmodule
