// ---------------------------------------------------------------------------
// prim_in.sv    Primitive link registers and token decode
// ---------------------------------------------------------------------------

module prim_in (
  input  logic           clk,
  input  logic           reset,
  input  logic           reset_request,
  input  logic           scan_en,

  // primitive link
  input  logic           prim_valid,
  output logic           prim_ready,
  // Bits 1:0 of the word are reserved and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [287:0]   prim_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // frame control
  input  logic           accept_enable,
  input  logic           token_done,
  input  logic           frame_open,
  input  logic           armed,
  output logic           token_start,
  output logic           token_end,
  output logic [23:0]    token_id,
  output logic           token_dropped,
  output logic           primitive_binned,

  // in-frame primitives to edge setup
  output logic           primitive_valid,
  input  logic           primitive_ready,
  output logic [31:0]    primitive_entry,
  output logic [23:0]    primitive_box,
  output logic [227:0]   primitive_edges
);

  localparam logic [1:0] KIND_PRIMITIVE   = 2'd0;
  localparam logic [1:0] KIND_FRAME_START = 2'd1;
  localparam logic [1:0] KIND_FRAME_END   = 2'd2;

  // ---------------------------------------------------------------------------
  // Link registers
  // ---------------------------------------------------------------------------

  logic           pin_valid;
  logic           pin_taken;
  logic [285:0]   pin_word;
  logic           pin_clock;

  logic           pin_held;
  logic           pin_full;
  logic           skid_full;
  logic [285:0]   skid_word;
  logic           skid_load;
  logic           skid_clock;

  logic           token_in_flight;
  logic           token_wait;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (prim_ready | reset),
    .test_enable (scan_en),
    .gated_clock (pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    pin_word <= prim_data[287:2];
  end

  always_ff @(posedge clk) begin
    pin_valid <= prim_valid;
  end

  assign pin_full = (pin_valid & pin_taken) | pin_held;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | reset),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= pin_word;
  end

  // ---------------------------------------------------------------------------
  // Head decode
  // ---------------------------------------------------------------------------

  logic [285:0]   head_word;
  logic           head_valid;
  logic [1:0]     head_kind;
  logic           head_active;
  logic           head_bin;
  logic           head_start;
  logic           head_end;
  logic           head_drop;
  logic           head_hold;
  logic           consume;

  assign head_word  = skid_full ? skid_word : pin_word;
  assign head_valid = skid_full | pin_full;
  assign head_kind  = head_word[285:284];

  assign head_active = head_valid & accept_enable & ~token_wait;

  always_comb begin
    head_bin   = 1'b0;
    head_start = 1'b0;
    head_end   = 1'b0;
    head_hold  = 1'b0;
    case (head_kind)
      KIND_PRIMITIVE: begin
        head_bin = frame_open;
      end
      KIND_FRAME_START: begin
        head_start = ~frame_open & armed;
        head_hold  = ~frame_open & ~armed;
      end
      KIND_FRAME_END: begin
        head_end = frame_open;
      end
      default: begin
      end
    endcase
  end

  assign head_drop = ~head_bin & ~head_start & ~head_end & ~head_hold;

  assign primitive_valid = head_active & head_bin;
  assign primitive_entry = {head_word[259:252], head_word[283:260]};
  assign primitive_box   = head_word[251:228];
  assign primitive_edges = head_word[227:0];

  assign consume = head_active & (head_drop | head_start | head_end | (head_bin & primitive_ready));

  // ---------------------------------------------------------------------------
  // Link occupancy and ready
  // ---------------------------------------------------------------------------

  logic           pin_consume;
  logic           skid_consume;
  logic           skid_full_next;
  logic           pin_token;
  logic           token_in_flight_next;
  logic           token_wait_next;

  assign skid_consume = consume & skid_full;
  assign pin_consume  = consume & ~skid_full;

  // The word in the pin register moves to the skid register when a new word can arrive behind it.
  assign skid_load      = pin_full & ~pin_consume & prim_ready;
  assign skid_full_next = skid_full ? ~skid_consume : skid_load;

  // A frame token drops prim_ready straight from the pins, so that no word follows it until it is resolved.
  assign pin_token = prim_valid & prim_ready & (prim_data[287] ^ prim_data[286]);

  assign token_in_flight_next = (token_in_flight & ~(consume & (head_kind[1] ^ head_kind[0]))) | pin_token;
  assign token_wait_next      = (token_wait & ~token_done) | (consume & (head_start | head_end));

  // The raw reset request drops prim_ready one edge after rst_n is sampled
  // low, before the retimed reset arrives, so no transfer is taken while the
  // logic behind the link is in reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      prim_ready      <= 1'b0;
      pin_taken       <= 1'b0;
      pin_held        <= 1'b0;
      skid_full       <= 1'b0;
      token_in_flight <= 1'b0;
      token_wait      <= 1'b0;
    end else begin
      prim_ready      <= accept_enable & ~skid_full_next & ~token_in_flight_next & ~token_wait_next & ~reset_request;
      pin_taken       <= prim_ready;
      pin_held        <= pin_full & ~pin_consume & ~prim_ready;
      skid_full       <= skid_full_next;
      token_in_flight <= token_in_flight_next;
      token_wait      <= token_wait_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Token and event pulses
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      token_start      <= 1'b0;
      token_end        <= 1'b0;
      token_dropped    <= 1'b0;
      primitive_binned <= 1'b0;
    end else begin
      token_start      <= consume & head_start;
      token_end        <= consume & head_end;
      token_dropped    <= consume & head_drop;
      primitive_binned <= consume & head_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_id <= '0;
    end else if (consume & (head_start | head_end)) begin
      token_id <= head_word[283:260];
    end
  end

endmodule
