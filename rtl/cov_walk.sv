// ---------------------------------------------------------------------------
// cov_walk.sv    Tile box walk and coverage test
// ---------------------------------------------------------------------------

module cov_walk (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // primitives from edge setup
  input  logic                   walk_valid,
  output logic                   walk_ready,
  input  logic [31:0]            walk_entry,
  input  logic [23:0]            walk_box,
  input  logic [2:0][3:0][41:0]  walk_lanes,
  input  logic [2:0][17:0]       walk_step_x,
  input  logic [2:0][17:0]       walk_step_y,
  input  logic [2:0]             walk_falls_east,

  // covered windows to the crossbar
  output logic                   window_valid,
  input  logic                   window_ready,
  output logic [3:0]             window_mask,
  output logic [5:0]             window_x,
  output logic [5:0]             window_y,
  output logic [31:0]            window_entry,

  output logic                   walk_idle
);

  // ---------------------------------------------------------------------------
  // Walk state
  // ---------------------------------------------------------------------------

  logic                  busy;
  logic [2:0][3:0][41:0] lane_value;
  logic [2:0][1:0][41:0] row_value;
  logic [2:0][17:0]      step_x;
  logic [2:0][17:0]      step_y;
  logic [2:0]            falls_east;
  logic [31:0]           entry;
  logic [5:0]            x_min;
  logic [5:0]            width;
  logic [5:0]            window_column;
  logic [5:0]            window_row;
  logic [5:0]            columns_left;
  logic [5:0]            rows_left;

  // ---------------------------------------------------------------------------
  // Coverage of the current window
  // ---------------------------------------------------------------------------

  logic                  column_pair;
  logic                  row_pair;
  logic                  row_last;
  logic                  column_last;
  logic [3:0]            in_box;
  logic [2:0][3:0]       edge_fail;
  logic [3:0]            covered;
  logic [2:0]            edge_rejects;
  logic                  early_end;
  logic                  row_end;
  logic                  primitive_end;

  assign column_pair = |columns_left;
  assign row_pair    = |rows_left;
  assign column_last = ~|columns_left[5:1];
  assign row_last    = ~|rows_left[5:1];

  assign in_box = {column_pair & row_pair, row_pair, column_pair, 1'b1};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        edge_fail[i][lane] = lane_value[i][lane][41];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      covered[lane] = in_box[lane] & ~edge_fail[0][lane] & ~edge_fail[1][lane] & ~edge_fail[2][lane];
    end
  end

  // An edge that never rises toward the east and fails every tile of this window fails the rest of the row too.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      edge_rejects[i] = falls_east[i] & (&(edge_fail[i] | ~in_box));
    end
  end

  assign early_end     = |edge_rejects;
  assign row_end       = column_last | early_end;
  assign primitive_end = row_end & row_last;

  // ---------------------------------------------------------------------------
  // Walk control
  // ---------------------------------------------------------------------------

  logic                  output_free;
  logic                  step;
  logic                  load;
  logic                  state_enable;
  logic                  take_new;

  assign output_free  = ~window_valid | window_ready;
  assign step         = busy & output_free;
  assign walk_ready   = ~busy | (output_free & primitive_end);
  assign load         = walk_valid & walk_ready;
  assign state_enable = step | load;

  // Mux selects leave out the handshake, because the gate enable already decides whether the values change.
  assign take_new = ~busy | primitive_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (state_enable) begin
      busy <= load | ~primitive_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Edge values
  // ---------------------------------------------------------------------------

  // Steps are added above the bits that a step of 512 or 1024 units leaves unchanged.
  logic [2:0][3:0][41:0] column_step;
  logic [2:0][1:0][41:0] row_step_near;
  logic [2:0][1:0][41:0] row_step_far;
  logic [2:0][3:0][41:0] lane_next;
  logic [2:0][1:0][41:0] row_next;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        column_step[i][lane][9:0]   = lane_value[i][lane][9:0];
        column_step[i][lane][41:10] = lane_value[i][lane][41:10] + 32'($signed(step_x[i]));
      end
      for (int half = 0; half < 2; half++) begin
        row_step_near[i][half][8:0]  = row_value[i][half][8:0];
        row_step_near[i][half][41:9] = row_value[i][half][41:9] + 33'($signed(step_y[i]));
        row_step_far[i][half][9:0]   = row_value[i][half][9:0];
        row_step_far[i][half][41:10] = row_value[i][half][41:10] + 32'($signed(step_y[i]));
      end
    end
  end

  // The row value holds the upper lanes of the first window of the row.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (take_new) begin
        lane_next[i]   = walk_lanes[i];
        row_next[i][0] = walk_lanes[i][2];
        row_next[i][1] = walk_lanes[i][3];
      end else if (row_end) begin
        lane_next[i]   = {row_step_far[i][1], row_step_far[i][0], row_step_near[i][1], row_step_near[i][0]};
        row_next[i]    = row_step_far[i];
      end else begin
        lane_next[i]   = column_step[i];
        row_next[i]    = row_value[i];
      end
    end
  end

  logic                  lane_clock;
  logic                  row_clock;
  logic                  primitive_clock;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (state_enable | reset),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_value <= lane_next;
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load | (step & row_end) | reset),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_value <= row_next;
  end

  clock_gate u_primitive_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clock (primitive_clock)
  );

  always_ff @(posedge primitive_clock) begin
    step_x     <= walk_step_x;
    step_y     <= walk_step_y;
    falls_east <= walk_falls_east;
    entry      <= walk_entry;
    x_min      <= walk_box[23:18];
    width      <= walk_box[11:6] - walk_box[23:18];
  end

  // ---------------------------------------------------------------------------
  // Window position
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      window_column <= '0;
      window_row    <= '0;
      columns_left  <= '0;
      rows_left     <= '0;
    end else if (load) begin
      window_column <= walk_box[23:18];
      window_row    <= walk_box[17:12];
      columns_left  <= walk_box[11:6] - walk_box[23:18];
      rows_left     <= walk_box[5:0] - walk_box[17:12];
    end else if (step & row_end) begin
      window_column <= x_min;
      window_row    <= window_row + 6'd2;
      columns_left  <= width;
      rows_left     <= rows_left - 6'd2;
    end else if (step) begin
      window_column <= window_column + 6'd2;
      columns_left  <= columns_left - 6'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Window output
  // ---------------------------------------------------------------------------

  logic                  window_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else if (output_free) begin
      window_valid <= busy & (|covered);
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (step | reset),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_mask  <= covered;
    window_x     <= window_column;
    window_y     <= window_row;
    window_entry <= entry;
  end

  assign walk_idle = ~busy & ~window_valid;

endmodule
