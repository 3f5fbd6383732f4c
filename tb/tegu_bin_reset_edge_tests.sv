// ---------------------------------------------------------------------------
// tegu_bin_reset_edge_tests.sv    AXI valid outputs at reset edges
// ---------------------------------------------------------------------------

package tegu_bin_reset_edge_tests;
  import tegu_bin_tb_pkg::*;
  import tegu_bin_tb_tests::*;
  import tegu_bin_directed_tests::*;

  localparam int PORT_RESET_CYCLES     = 6;
  localparam int REGISTER_RESET_CYCLES = 4;

  // =========================================================================
  // Reset edge monitor state
  // =========================================================================

  // Edge 0 is the first edge that samples the reset pin low. Entry n holds an
  // output as it stands after edge n, and entry -1 the value that edge 0 sampled.
  bit port_edge_awvalid [int];
  bit port_edge_wvalid [int];
  bit port_edge_bready [int];
  bit register_edge_bvalid [int];
  bit register_edge_rvalid [int];

  // Response valids as the last reg_clk edge read them, which is as the edge
  // before it left them
  bit              register_bvalid;
  bit              register_rvalid;
  longint unsigned register_sample_cycle;

  function automatic void register_sampled(bit bvalid, bit rvalid);
    register_bvalid       = bvalid;
    register_rvalid       = rvalid;
    register_sample_cycle = cycle;
  endfunction

  function automatic void port_edge_seen(int number, bit awvalid, bit wvalid, bit bready);
    port_edge_awvalid[number] = awvalid;
    port_edge_wvalid[number]  = wvalid;
    port_edge_bready[number]  = bready;
  endfunction

  function automatic void register_edge_seen(int number, bit bvalid, bit rvalid);
    register_edge_bvalid[number] = bvalid;
    register_edge_rvalid[number] = rvalid;
  endfunction

  function automatic void clear_edge_logs();
    port_edge_awvalid.delete();
    port_edge_wvalid.delete();
    port_edge_bready.delete();
    register_edge_bvalid.delete();
    register_edge_rvalid.delete();
  endfunction

  // High when edge 0 samples the reset, then low after every edge that samples it low
  function automatic void expect_low_in_reset(input bit values [int], input int edges, input string signal,
                                              input string clock, input string reset, input string what);
    if (!values.exists(-1))
      fail($sformatf("%s: %s was never sampled low", what, reset));
    else if (!values[-1])
      fail($sformatf("%s: %s already low when %s edge 0 sampled %s low", what, signal, clock, reset));
    if (values.size() != edges + 1)
      fail($sformatf("%s: %s sampled low by %0d %s edges, expected %0d", what, reset, values.size() - 1,
                     clock, edges));
    for (int number = 0; number < edges; number++)
      if (values.exists(number) && values[number])
        fail($sformatf("%s: %s high after %s edge %0d of %s", what, signal, clock, number, reset));
  endfunction

  // =========================================================================
  // Tests
  // =========================================================================

  class reset_edges;

    static function automatic bit owns(string test);
      return test == "reset_edge_port" || test == "reset_edge_write" || test == "reset_edge_read";
    endfunction

    // -----------------------------------------------------------------------
    // reset_edge_port
    // -----------------------------------------------------------------------

    // A write waits at the port with both ready inputs low when m_axi_aresetn falls
    static task automatic test_port();
      config_t setup;
      prim_t   primitives[$];
      string   what;

      what = "reset_edge_port";
      response_delay_max = 0;
      response_latency   = 32;
      directed::set_ready(0);
      for (int i = 0; i < 20; i++)
        primitives.push_back(tile_rectangle(0, 0, 7, 0));

      // Frame of eight lists
      setup = tests::region_setup(0, THRESHOLD_MAX, 100);
      tests::open_frame_with(setup);
      foreach (primitives[i])
        primitive_queue.push_back(primitives[i]);
      primitive_queue.push_back(token(KIND_END));

      for (int i = 0; i < 2000 && !port_awvalid; i++)
        @(tick);
      if (!port_awvalid)
        fail($sformatf("%s: no write presented within 2000 cycles of the frame start", what));

      // Pin low from 5 cycles after the edge that raised AWVALID
      clear_edge_logs();
      port_reset_from  = cycle + 4;
      port_reset_until = port_reset_from + PORT_RESET_CYCLES;
      while (cycle < port_reset_from)
        @(tick);
      note($sformatf("%s: %0d link words still queued at the port reset", what, primitive_queue.size()));
      primitive_queue.delete();
      while (cycle < port_reset_until + 2)
        @(tick);
      expect_low_in_reset(port_edge_awvalid, PORT_RESET_CYCLES, "m_axi_awvalid", "clk", "m_axi_aresetn", what);
      expect_low_in_reset(port_edge_wvalid, PORT_RESET_CYCLES, "m_axi_wvalid", "clk", "m_axi_aresetn", what);
      expect_low_in_reset(port_edge_bready, PORT_RESET_CYCLES, "m_axi_bready", "clk", "m_axi_aresetn", what);

      // Clear, then the same frame through the port
      directed::set_ready(100);
      tests::wait_clear();
      tests::wait_idle();
      tests::check_counters(what);
      tests::check_status(what);
      directed::run_frame(tests::region_setup(1, THRESHOLD_MAX, 100), primitives,
                          "reset_edge_port frame after the reset");
      tests::check_status("reset_edge_port frame after the reset");
    endtask

    // -----------------------------------------------------------------------
    // reset_edge_write and reset_edge_read
    // -----------------------------------------------------------------------

    // The response waits with BREADY or RREADY low when reg_rst_n falls
    static task automatic test_register(input bit write, input string what);
      logic [31:0] result;
      bit          aborted;
      bit          responded;
      int          id;

      register_ready_percent = 0;
      tests::wait_cycles(4);
      clear_edge_logs();

      // Pin low from 3 reg_clk cycles after the edge that raised the response valid
      fork
        tests::register_access(write, write ? REG_THRESHOLD : REG_ID, 32'd77, 4'hF, result, aborted, id);
        begin
          responded = 0;
          for (int i = 0; i < 200 && !responded; i++) begin
            @(tick);
            responded = write ? register_bvalid : register_rvalid;
          end
          if (!responded) begin
            fail($sformatf("%s: no response within 200 cycles of the request", what));
            register_sample_cycle = cycle + cycle % 2;
          end
          register_reset_from  = register_sample_cycle + 4;
          register_reset_until = register_reset_from + 2 * REGISTER_RESET_CYCLES;
          while (cycle < register_reset_until + 1)
            @(tick);
        end
      join

      if (!aborted)
        fail($sformatf("%s: access completed with the ready input held low", what));
      register_ready_percent = 100;
      tests::staged_model     = '0;
      tests::irq_enable_model = '0;
      tests::wait_cycles(4);
      if (write)
        expect_low_in_reset(register_edge_bvalid, REGISTER_RESET_CYCLES, "s_axil_bvalid", "reg_clk", "reg_rst_n",
                            what);
      else
        expect_low_in_reset(register_edge_rvalid, REGISTER_RESET_CYCLES, "s_axil_rvalid", "reg_clk", "reg_rst_n",
                            what);

      // The slave answers again, and the staged write is gone with the reset
      tests::expect_register(REG_ID, ID_VALUE, what);
      tests::expect_register(REG_THRESHOLD, 32'h0, what);
      tests::check_status(what);
    endtask

    // =======================================================================
    // Run
    // =======================================================================

    static task automatic run(input string test);
      tests::power_on();

      case (test)
        "reset_edge_port":  test_port();
        "reset_edge_write": test_register(1, test);
        "reset_edge_read":  test_register(0, test);
        default:            fail($sformatf("unknown test %s", test));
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
