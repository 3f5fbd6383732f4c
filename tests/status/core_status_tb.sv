// ---------------------------------------------------------------------------
// core_status_tb.sv    Unit testbench of core_status clears and events
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module core_status_tb;

  // =========================================================================
  // Clock and design
  // =========================================================================

  logic clk = 0;

  always #0.625 clk = ~clk;

  logic              reset;
  logic              reg_reset;
  logic              commit_toggle;
  logic              status_clear_toggle;
  logic [4:0]        status_clear_mask;
  logic              counter_clear_toggle;
  logic              inject_toggle;
  logic [3:0]        inject_mask;
  logic              frame_start_latch;
  logic              primitive_binned;
  logic              token_dropped;
  logic [3:0]        tile_update;
  logic [3:0]        list_append;
  logic [3:0]        crossing;
  logic [3:0]        disabled_drop;
  logic [3:0]        parity_error;
  logic [3:0][11:0]  parity_error_bin;
  logic [3:0]        pool_exhausted;
  logic              line_write;
  logic [1:0]        direct_records;
  logic [1:0]        tail_tokens;
  logic              write_error;
  logic [39:0]       write_error_address;
  logic              frame_done;
  logic [3:0]        inject_done;

  logic              armed;
  logic [31:6]       shadow_list_base;
  logic [31:6]       shadow_pool_base;
  logic [19:0]       shadow_slice_chunks;
  logic [12:0]       shadow_threshold;
  logic [7:0]        shadow_addr_hi;
  logic [3:0]        inject_parity;
  logic [4:0]        sticky_status;
  logic [39:0]       error_address;
  logic [11:0]       parity_bin;
  logic [9:0][31:0]  counters;

  core_status dut (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (1'b0),
    .reg_reset            (reg_reset),
    .staged_list_base     (26'h0123456),
    .staged_pool_base     (26'h0234567),
    .staged_slice_chunks  (20'd64),
    .staged_threshold     (13'd6),
    .staged_addr_hi       (8'h40),
    .commit_toggle        (commit_toggle),
    .status_clear_toggle  (status_clear_toggle),
    .status_clear_mask    (status_clear_mask),
    .counter_clear_toggle (counter_clear_toggle),
    .inject_toggle        (inject_toggle),
    .inject_mask          (inject_mask),
    .frame_start_latch    (frame_start_latch),
    .armed                (armed),
    .shadow_list_base     (shadow_list_base),
    .shadow_pool_base     (shadow_pool_base),
    .shadow_slice_chunks  (shadow_slice_chunks),
    .shadow_threshold     (shadow_threshold),
    .shadow_addr_hi       (shadow_addr_hi),
    .primitive_binned     (primitive_binned),
    .token_dropped        (token_dropped),
    .tile_update          (tile_update),
    .list_append          (list_append),
    .crossing             (crossing),
    .disabled_drop        (disabled_drop),
    .parity_error         (parity_error),
    .parity_error_bin     (parity_error_bin),
    .pool_exhausted       (pool_exhausted),
    .line_write           (line_write),
    .direct_records       (direct_records),
    .tail_tokens          (tail_tokens),
    .write_error          (write_error),
    .write_error_address  (write_error_address),
    .frame_done           (frame_done),
    .inject_parity        (inject_parity),
    .inject_done          (inject_done),
    .sticky_status        (sticky_status),
    .error_address        (error_address),
    .parity_bin           (parity_bin),
    .counters             (counters)
  );

  // =========================================================================
  // Stimulus helpers
  // =========================================================================

  localparam int STICKY_BITS = 5;
  localparam int COUNTERS    = 10;

  int failures   = 0;
  int checks     = 0;
  int edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  function automatic void check(bit good, string what);
    checks++;
    if (!good) begin
      failures++;
      $display("STATUS FAIL cycle %0d: %s", edge_count, what);
    end
  endfunction

  // Inputs change half a cycle after a rising edge, so every flop samples them at the next one
  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic idle_inputs();
    frame_start_latch   = 0;
    primitive_binned    = 0;
    token_dropped       = 0;
    tile_update         = '0;
    list_append         = '0;
    crossing            = '0;
    disabled_drop       = '0;
    parity_error        = '0;
    parity_error_bin    = '0;
    pool_exhausted      = '0;
    line_write          = 0;
    direct_records      = '0;
    tail_tokens         = '0;
    write_error         = 0;
    write_error_address = '0;
    frame_done          = 0;
    inject_done         = '0;
  endtask

  // Event of sticky bit b; variant picks the bank for the per-bank events
  task automatic sticky_event(input int b, input int variant);
    case (b)
      0: begin
        write_error         = 1;
        write_error_address = 40'h40_0010_0040;
      end
      1: pool_exhausted[variant % 4] = 1;
      2: token_dropped = 1;
      3: begin
        parity_error[variant % 4]     = 1;
        parity_error_bin[variant % 4] = 12'(variant + 1);
      end
      default: frame_done = 1;
    endcase
  endtask

  // Event of counter c, and the count that it adds
  task automatic counter_event(input int c, input int variant, output int amount);
    amount = 1;
    case (c)
      0: primitive_binned = 1;
      1: begin
        tile_update = 4'b1011;
        amount = 3;
      end
      2: list_append[variant % 4] = 1;
      3: line_write = 1;
      4: begin
        direct_records = 2'd2;
        amount = 2;
      end
      5: tail_tokens = 2'd1;
      6: token_dropped = 1;
      7: begin
        crossing = 4'b0110;
        amount = 2;
      end
      8: frame_done = 1;
      default: disabled_drop[variant % 4] = 1;
    endcase
  endtask

  // Rising edges of reg_clk fall on every second edge of clk
  task automatic to_register_edge();
    next_cycle();
    while (edge_count % 2 != 0)
      next_cycle();
  endtask

  // =========================================================================
  // Status clear against an event
  // =========================================================================

  // The toggle changes on a reg_clk edge and the clear acts at the next clk edge. The event is
  // sampled one edge before the clear (offset -1), with it (0) or one edge after it (1).
  task automatic clear_against_event(input int b, input int offset, input int variant);
    bit expected;

    idle_inputs();
    sticky_event(b, variant);
    next_cycle();
    idle_inputs();
    next_cycle();
    check(sticky_status[b] === 1'b1, $sformatf("STATUS bit %0d not set by its event", b + 8));

    to_register_edge();
    next_cycle();
    if (offset == -1)
      sticky_event(b, variant);
    next_cycle();

    idle_inputs();
    status_clear_mask   = 5'(1 << b);
    status_clear_toggle = ~status_clear_toggle;
    if (offset == 0)
      sticky_event(b, variant);
    next_cycle();
    if (offset == -1)
      check(sticky_status[b] === 1'b0,
            $sformatf("STATUS bit %0d not cleared at the first clk edge after its toggle", b + 8));

    idle_inputs();
    if (offset == 1)
      sticky_event(b, variant);
    next_cycle();
    idle_inputs();
    repeat (3)
      next_cycle();

    expected = offset >= 0;
    check(sticky_status[b] === expected,
          $sformatf("STATUS bit %0d reads %b after an event %0d cycles from its clear, expected %b%s", b + 8,
                    sticky_status[b], offset, expected, offset == 0 ? " (the clear won over the event)" : ""));
  endtask

  // =========================================================================
  // Counter clear against an event
  // =========================================================================

  task automatic counter_clear_against_event(input int c, input int offset, input int variant);
    int amount;
    int expected;

    idle_inputs();
    counter_event(c, variant, amount);
    next_cycle();
    idle_inputs();
    repeat (3)
      next_cycle();
    check(counters[c] != 0, $sformatf("counter %0d not counting", c));

    to_register_edge();
    next_cycle();
    if (offset == -1)
      counter_event(c, variant, amount);
    next_cycle();

    idle_inputs();
    counter_clear_toggle = ~counter_clear_toggle;
    if (offset == 0)
      counter_event(c, variant, amount);
    next_cycle();

    idle_inputs();
    if (offset == 1)
      counter_event(c, variant, amount);
    next_cycle();
    idle_inputs();
    repeat (4)
      next_cycle();

    expected = offset >= 0 ? amount : 0;
    check(counters[c] == 32'(expected),
          $sformatf("counter %0d reads %0d after an event of %0d, %0d cycles from its clear, expected %0d",
                    c, counters[c], amount, offset, expected));
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    logic [4:0]       held;
    logic [9:0][31:0] counts;

    reset                = 1;
    reg_reset            = 1;
    commit_toggle        = 0;
    status_clear_toggle  = 0;
    status_clear_mask    = '0;
    counter_clear_toggle = 0;
    inject_toggle        = 0;
    inject_mask          = '0;
    idle_inputs();
    repeat (4)
      next_cycle();
    reset     = 0;
    reg_reset = 0;
    repeat (4)
      next_cycle();

    // Status clear
    for (int b = 0; b < STICKY_BITS; b++)
      for (int offset = -1; offset <= 1; offset++)
        for (int variant = 0; variant < ((b == 1 || b == 3) ? 4 : 1); variant++)
          clear_against_event(b, offset, variant);

    // A clear of one bit leaves the others set
    for (int b = 0; b < STICKY_BITS; b++)
      sticky_event(b, 0);
    next_cycle();
    idle_inputs();
    to_register_edge();
    status_clear_mask   = 5'b00100;
    status_clear_toggle = ~status_clear_toggle;
    repeat (3)
      next_cycle();
    check(sticky_status === 5'b11011, $sformatf("STATUS reads %b after clearing bit 10 alone", sticky_status));

    // Counter clear
    for (int c = 0; c < COUNTERS; c++)
      for (int offset = -1; offset <= 1; offset++)
        counter_clear_against_event(c, offset, c + offset + 1);

    // A register reset drops the toggles, and no command follows
    to_register_edge();
    status_clear_mask    = '0;
    status_clear_toggle  = 1;
    counter_clear_toggle = 1;
    commit_toggle        = 1;
    next_cycle();
    next_cycle();
    frame_start_latch = 1;
    next_cycle();
    frame_start_latch = 0;
    tile_update = 4'b0001;
    next_cycle();
    idle_inputs();
    repeat (4)
      next_cycle();
    held   = sticky_status;
    counts = counters;
    check(held != '0 && counts[1] != 0 && armed === 1'b0, "no state to keep across the register reset");

    to_register_edge();
    reg_reset            = 1;
    status_clear_mask    = 5'b11111;
    status_clear_toggle  = 0;
    counter_clear_toggle = 0;
    commit_toggle        = 0;
    repeat (4)
      next_cycle();
    reg_reset = 0;
    repeat (4)
      next_cycle();
    check(sticky_status === held, $sformatf("STATUS reads %b after a register reset, %b before", sticky_status, held));
    check(counters === counts, "counters changed by a register reset");
    check(armed === 1'b0, "a register reset armed a configuration");

    $display("core_status_tb: %0d checks, %0d failed", checks, failures);
    if (failures == 0)
      $display("STATUS PASS");
    else
      $display("STATUS FAIL");
    $finish;
  end

endmodule
