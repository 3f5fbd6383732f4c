// ---------------------------------------------------------------------------
// four_state_tb.sv    Unknown states after reset on the gate netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  // SRAMS and the sram_* pin vectors come from the macro instances of the netlist
  `include "four_state_srams.svh"

  localparam int RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_LIMIT  = CLEAR_CYCLES + 64;
  localparam int AFTER_READY  = 16;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  // clk at 1250 ps, reg_clk at 2500 ps, both rising first at 625 ps
  logic clk     = 0;
  logic reg_clk = 0;

  always #0.625 clk = ~clk;

  initial begin
    #0.625 reg_clk = 1;
    forever #1.25 reg_clk = ~reg_clk;
  end

  // Resets asserted together at time 0, each released after its minimum length
  logic rst_n            = 0;
  logic reg_rst_n        = 0;
  logic m_axi_aresetn    = 0;
  bit   core_checked     = 0;
  bit   register_checked = 0;
  int   cycle            = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n         = 1;
    m_axi_aresetn = 1;
    core_checked  = 1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n        = 1;
    register_checked = 1;
  end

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
  logic [19:0]  scan_out;

  tegu_bin dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .m_axi_aresetn  (m_axi_aresetn),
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
    .scan_en        (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // =========================================================================
  // Checks
  // =========================================================================

  // Name, samples, unknown samples and first unknown cycle of each check
  localparam int SLOTS = 64;

  string names [SLOTS];
  int    samples [SLOTS];
  int    unknowns [SLOTS];
  int    first_unknown [SLOTS];

  initial
    for (int slot = 0; slot < SLOTS; slot++)
      first_unknown[slot] = -1;

  task automatic check(input int slot, input string name, input logic [127:0] value, input int width);
    names[slot] = name;
    samples[slot]++;
    if ((^(value & ((128'd1 << width) - 1))) === 1'bx) begin
      unknowns[slot]++;
      if (first_unknown[slot] < 0)
        first_unknown[slot] = cycle;
    end
  endtask

  task automatic check_core;
    check(0, "prim_ready", prim_ready, 1);
    check(1, "direct_valid", direct_valid, 1);
    check(2, "m_axi_awvalid", m_axi_awvalid, 1);
    check(3, "m_axi_wvalid", m_axi_wvalid, 1);
    check(4, "m_axi_bready", m_axi_bready, 1);
    check(5, "m_axi_awid", m_axi_awid, 4);
    check(6, "m_axi_awlen", m_axi_awlen, 8);
    check(7, "m_axi_awsize", m_axi_awsize, 3);
    check(8, "m_axi_awburst", m_axi_awburst, 2);
    check(9, "m_axi_wlast", m_axi_wlast, 1);
    for (int sram = 0; sram < SRAMS; sram++) begin
      check(10 + 4 * sram, $sformatf("sram %0d ce_in", sram), sram_ce[sram], 1);
      check(11 + 4 * sram, $sformatf("sram %0d we_in", sram), sram_we[sram], 1);
      if (sram_ce[sram] === 1'b1)
        check(12 + 4 * sram, $sformatf("sram %0d addr_in", sram), sram_address_parity[sram], 1);
      if (sram_ce[sram] === 1'b1 && sram_we[sram] === 1'b1)
        check(13 + 4 * sram, $sformatf("sram %0d wd_in", sram), sram_data_parity[sram], 1);
    end
  endtask

  task automatic check_register;
    check(50, "s_axil_awready", s_axil_awready, 1);
    check(51, "s_axil_wready", s_axil_wready, 1);
    check(52, "s_axil_bvalid", s_axil_bvalid, 1);
    check(53, "s_axil_bresp", s_axil_bresp, 2);
    check(54, "s_axil_arready", s_axil_arready, 1);
    check(55, "s_axil_rvalid", s_axil_rvalid, 1);
    check(56, "s_axil_rresp", s_axil_rresp, 2);
    check(57, "irq", irq, 1);
  endtask

  always @(negedge clk) begin
    if (core_checked)
      check_core();
    if (register_checked)
      check_register();
  end

  // =========================================================================
  // Clear walk
  // =========================================================================

  int released;
  int ready_cycle = -1;

  initial begin
    wait (core_checked);
    released = cycle;
    while (cycle - released < READY_LIMIT && prim_ready !== 1'b1)
      @(negedge clk);
    if (prim_ready === 1'b1)
      ready_cycle = cycle - released;
    repeat (AFTER_READY) @(negedge clk);

    for (int slot = 0; slot < SLOTS; slot++)
      if (samples[slot] > 0)
        $display("signal %s samples %0d unknown %0d first %0d", names[slot], samples[slot], unknowns[slot],
                 first_unknown[slot]);
    $display("four_state released %0d ready %0d cycles %0d", released, ready_cycle, cycle);
    $finish;
  end

endmodule
