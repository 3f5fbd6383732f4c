// ---------------------------------------------------------------------------
// prim_driver.sv    Primitive link driver and link rule checks
// ---------------------------------------------------------------------------

module prim_driver
  import tegu_bin_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         m_axi_aresetn,
  output logic         prim_valid,
  input  logic         prim_ready,
  output logic [287:0] prim_data
);

  logic            reset_seen;
  longint unsigned reset_cycle;
  longint unsigned release_cycle;
  bit              in_reset;

  initial begin
    prim_valid    = 0;
    prim_data     = '0;
    reset_seen    = 0;
    reset_cycle   = 0;
    release_cycle = 0;
    // Start out of reset, so that the power-on reset is timed from the first
    // edge that samples it, as every later reset is
    in_reset      = 0;
  end

  always @(posedge clk) begin
    bit core_reset;
    prim_t word;

    core_reset = !rst_n || !m_axi_aresetn;

    // Reset edges
    if (core_reset && !in_reset) begin
      reset_cycle = cycle;
      core_reset_model();
    end
    if (!core_reset && in_reset)
      release_cycle = cycle;
    in_reset = core_reset;

    // Ready low from the first edge after the reset is sampled, and through the clear
    if (prim_ready) begin
      if (core_reset && cycle >= reset_cycle + 1)
        fail("prim_ready high during a core reset");
      if (!core_reset && cycle < release_cycle + 256)
        fail($sformatf("prim_ready high %0d cycles after the core reset, during the 256-cycle clear",
                       cycle - release_cycle));
      if (!core_reset && pre_reset_outstanding > 0)
        fail($sformatf("prim_ready high with %0d writes from before the core reset still outstanding",
                       pre_reset_outstanding));
    end

    // Handshake
    if (prim_valid && prim_ready) begin
      word = prim_data;
      if (primitive_queue.size() > 0)
        void'(primitive_queue.pop_front());
      progress();
      if (core_reset) begin
        // Taken during the reset's retiming and lost with the reset
      end else begin
        if (end_marker_pending)
          fail("primitive link accepted a transfer before the frame-end marker was sent");
        if (frame_waiting_commit > 0)
          fail("primitive link accepted a transfer while a frame start waits for a commit");
        link_accept(word);
      end
    end

    // Next word, valid held until the handshake
    if (!prim_valid || prim_ready) begin
      if (primitive_queue.size() > 0 && !random_percent(primitive_gap_percent)) begin
        prim_valid <= 1;
        prim_data  <= primitive_queue[0];
      end else begin
        prim_valid <= 0;
      end
    end
  end

endmodule
