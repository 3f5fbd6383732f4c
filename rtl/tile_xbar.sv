// ---------------------------------------------------------------------------
// tile_xbar.sv    Tile crossbar and bank queues
// ---------------------------------------------------------------------------

module tile_xbar (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // covered windows from the walker
  input  logic              window_valid,
  output logic              window_ready,
  input  logic [3:0]        window_mask,
  input  logic [5:0]        window_x,
  input  logic [5:0]        window_y,
  input  logic [31:0]       window_entry,

  // tile updates to the banks
  output logic [3:0]        update_valid,
  input  logic [3:0]        update_ready,
  output logic [3:0][11:0]  update_bin,
  output logic [3:0][31:0]  update_entry,
  output logic [3:0]        update_same_word,

  // idle of the front end
  input  logic              setup_idle,
  input  logic              walk_idle,
  output logic              front_idle
);

  localparam int QUEUE_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Lane to bank routing
  // ---------------------------------------------------------------------------

  // Bank k takes the lane k ^ {y[0], x[0]}, whose tile has column parity k[0] and row parity k[1].
  logic [3:0]               bank_need;
  logic [3:0][11:0]         bank_bin;
  logic [4:0]               column_high_next;
  logic [4:0]               row_high_next;
  logic [3:0]               queue_full;
  logic [3:0]               push;

  assign column_high_next = window_x[5:1] + 5'd1;
  assign row_high_next    = window_y[5:1] + 5'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_need[bank]        = window_mask[bank[1:0] ^ {window_y[0], window_x[0]}];
      bank_bin[bank][0]      = bank[0];
      bank_bin[bank][5:1]    = (window_x[0] & ~bank[0]) ? column_high_next : window_x[5:1];
      bank_bin[bank][6]      = bank[1];
      bank_bin[bank][11:7]   = (window_y[0] & ~bank[1]) ? row_high_next : window_y[5:1];
    end
  end

  assign window_ready = ~|(bank_need & queue_full);
  assign push         = {4{window_valid & window_ready}} & bank_need;

  // ---------------------------------------------------------------------------
  // Same-word bit
  // ---------------------------------------------------------------------------

  // The bit compares an entry with the one queued just before it for the same
  // bank, so the bank's chain decision needs no word compare at issue.
  logic [3:0][7:0]          bank_word;
  logic [3:0][7:0]          last_word;
  logic [3:0]               last_valid;
  logic [3:0]               same_word;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_word[bank] = {bank_bin[bank][11:7], bank_bin[bank][5:3]};
      same_word[bank] = last_valid[bank] & (bank_word[bank] == last_word[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= '0;
    end else begin
      last_valid <= last_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (push[bank]) begin
        last_word[bank] <= bank_word[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank queues
  // ---------------------------------------------------------------------------

  // Each queue shifts toward entry 0 on a pop, so the head comes straight from a flop.
  logic [3:0][QUEUE_DEPTH-1:0]        filled;
  logic [3:0][QUEUE_DEPTH-1:0][44:0]  slot;
  logic [3:0]                         pop;

  assign pop = update_valid & update_ready;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    always_ff @(posedge clk) begin
      if (reset) begin
        filled[bank] <= '0;
      end else if (push[bank] & ~pop[bank]) begin
        filled[bank] <= {filled[bank][QUEUE_DEPTH-2:0], 1'b1};
      end else if (pop[bank] & ~push[bank]) begin
        filled[bank] <= {1'b0, filled[bank][QUEUE_DEPTH-1:1]};
      end
    end

    assign queue_full[bank]       = filled[bank][QUEUE_DEPTH-1];
    assign update_valid[bank]     = filled[bank][0];
    assign update_same_word[bank] = slot[bank][0][44];
    assign update_bin[bank]       = slot[bank][0][43:32];
    assign update_entry[bank]     = slot[bank][0][31:0];

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_slot
      logic         next_filled;
      logic         write_in_place;
      logic         slot_enable;
      logic         slot_clock;
      logic [44:0]  data;

      if (index == 0) begin : g_bottom
        assign next_filled = 1'b1;
      end else begin : g_upper
        assign next_filled = filled[bank][index - 1];
      end

      assign write_in_place = push[bank] & ~filled[bank][index] & next_filled;
      assign slot_enable    = (pop[bank] & filled[bank][index]) | write_in_place | reset;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (scan_en),
        .gated_clock (slot_clock)
      );

      // A push in the cycle of a pop lands one slot lower, behind the shifted entries.
      if (index == QUEUE_DEPTH - 1) begin : g_top
        always_ff @(posedge slot_clock) begin
          data <= {same_word[bank], bank_bin[bank], window_entry};
        end
      end else begin : g_inner
        logic  write_after_pop;

        assign write_after_pop = push[bank] & filled[bank][index] & ~filled[bank][index + 1];

        always_ff @(posedge slot_clock) begin
          if (pop[bank] & ~write_after_pop) begin
            data <= slot[bank][index + 1];
          end else begin
            data <= {same_word[bank], bank_bin[bank], window_entry};
          end
        end
      end

      assign slot[bank][index] = data;
    end

  end

  // ---------------------------------------------------------------------------
  // Front idle
  // ---------------------------------------------------------------------------

  logic  queues_empty;

  assign queues_empty = ~|{filled[3][0], filled[2][0], filled[1][0], filled[0][0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      front_idle <= 1'b1;
    end else begin
      front_idle <= setup_idle & walk_idle & queues_empty;
    end
  end

endmodule
