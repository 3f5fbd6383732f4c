// ---------------------------------------------------------------------------
// edge_setup.sv    Edge values at the tile box origin
// ---------------------------------------------------------------------------

module edge_setup (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // primitives from the link
  input  logic                   primitive_valid,
  output logic                   primitive_ready,
  input  logic [31:0]            primitive_entry,
  input  logic [23:0]            primitive_box,
  input  logic [227:0]           primitive_edges,

  // primitives to the walker
  output logic                   walk_valid,
  input  logic                   walk_ready,
  output logic [31:0]            walk_entry,
  output logic [23:0]            walk_box,
  output logic [2:0][3:0][41:0]  walk_lanes,
  output logic [2:0][17:0]       walk_step_x,
  output logic [2:0][17:0]       walk_step_y,
  output logic [2:0]             walk_falls_east,

  output logic                   setup_idle
);

  // ---------------------------------------------------------------------------
  // Stage control
  // ---------------------------------------------------------------------------

  logic           input_valid;
  logic           product_valid;
  logic           input_empty_box;
  logic           product_ready;
  logic           lane_ready;
  logic           input_load;
  logic           product_load;
  logic           lane_load;

  assign lane_ready    = ~walk_valid | walk_ready;
  assign product_ready = ~product_valid | lane_ready;

  // The ready chain is flattened so that walk_ready passes through one gate only.
  assign primitive_ready = ~input_valid | input_empty_box | ~product_valid | ~walk_valid | walk_ready;

  assign input_load   = primitive_valid & primitive_ready;
  assign product_load = input_valid & ~input_empty_box & product_ready;
  assign lane_load    = product_valid & lane_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid   <= 1'b0;
      product_valid <= 1'b0;
      walk_valid    <= 1'b0;
    end else begin
      if (primitive_ready) begin
        input_valid <= primitive_valid;
      end
      if (product_ready) begin
        product_valid <= input_valid & ~input_empty_box;
      end
      if (lane_ready) begin
        walk_valid <= product_valid;
      end
    end
  end

  assign setup_idle = ~primitive_valid & ~input_valid & ~product_valid & ~walk_valid;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  // The multiplier factor x_min + (A > 0) is formed ahead of the input register, so that the
  // product stage holds only the partial product tree.
  logic [2:0][17:0]      edge_a;
  logic [2:0][17:0]      edge_b;
  logic [2:0]            edge_a_positive;
  logic [2:0]            edge_b_positive;
  logic [2:0][6:0]       column_factor;
  logic [2:0][6:0]       row_factor;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      edge_a[i]           = primitive_edges[227 - 76 * i -: 18];
      edge_b[i]           = primitive_edges[209 - 76 * i -: 18];
      edge_a_positive[i]  = ~edge_a[i][17] & (|edge_a[i]);
      edge_b_positive[i]  = ~edge_b[i][17] & (|edge_b[i]);
      column_factor[i]    = {1'b0, primitive_box[23:18]} + 7'(edge_a_positive[i]);
      row_factor[i]       = {1'b0, primitive_box[17:12]} + 7'(edge_b_positive[i]);
    end
  end

  logic                  input_clock;
  logic [31:0]           input_entry;
  logic [5:0]            input_x_min;
  logic [5:0]            input_y_min;
  logic [5:0]            input_x_max;
  logic [5:0]            input_y_max;
  logic [2:0][17:0]      input_a;
  logic [2:0][17:0]      input_b;
  logic [2:0][39:0]      input_c;
  logic [2:0][6:0]       input_column_factor;
  logic [2:0][6:0]       input_row_factor;
  logic [2:0]            input_falls_east;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load | reset),
    .test_enable (scan_en),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_entry         <= primitive_entry;
    input_x_min         <= primitive_box[23:18];
    input_y_min         <= primitive_box[17:12];
    input_x_max         <= primitive_box[11:6];
    input_y_max         <= primitive_box[5:0];
    input_a             <= edge_a;
    input_b             <= edge_b;
    input_column_factor <= column_factor;
    input_row_factor    <= row_factor;
    input_falls_east    <= ~edge_a_positive;
    for (int i = 0; i < 3; i++) begin
      input_c[i] <= primitive_edges[191 - 76 * i -: 40];
    end
  end

  assign input_empty_box = (input_x_min > input_x_max) | (input_y_min > input_y_max);

  // ---------------------------------------------------------------------------
  // Product stage
  // ---------------------------------------------------------------------------

  // Each product is a sum of carry-save rows with one final adder, because a generic multiplier
  // followed by further adds does not meet the cycle.
  function automatic logic [24:0] majority(input logic [24:0] x, input logic [24:0] y, input logic [24:0] z);
    logic [24:0] carry;
    carry = (x & y) | (x & z) | (y & z);
    return carry << 1;
  endfunction

  // A factor of 64 has bit 5 clear, so its bit 6 row shares the bit 5 slot.
  function automatic logic [49:0] scaled_pair(input logic [17:0] coefficient, input logic [6:0] factor);
    logic [24:0]       wide;
    logic [5:0][24:0]  row;
    logic [24:0]       sum_low;
    logic [24:0]       carry_low;
    logic [24:0]       sum_high;
    logic [24:0]       carry_high;
    logic [24:0]       sum_middle;
    logic [24:0]       carry_middle;
    logic [24:0]       sum_last;
    logic [24:0]       carry_last;
    logic [24:0]       sum_next;
    logic [24:0]       carry_next;
    logic [24:0]       first;
    logic [24:0]       second;

    wide = {{7{coefficient[17]}}, coefficient};
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      row[bit_index] = factor[bit_index] ? (wide << bit_index) : 25'd0;
    end
    row[5] = factor[5] ? (wide << 5) : (factor[6] ? (wide << 6) : 25'd0);

    // coefficient times factor
    sum_low      = row[0] ^ row[1] ^ row[2];
    carry_low    = majority(row[0], row[1], row[2]);
    sum_high     = row[3] ^ row[4] ^ row[5];
    carry_high   = majority(row[3], row[4], row[5]);
    sum_middle   = sum_low ^ carry_low ^ sum_high;
    carry_middle = majority(sum_low, carry_low, sum_high);
    sum_last     = sum_middle ^ carry_middle ^ carry_high;
    carry_last   = majority(sum_middle, carry_middle, carry_high);
    first        = sum_last + carry_last;

    // coefficient times factor plus one
    sum_next     = sum_last ^ carry_last ^ wide;
    carry_next   = majority(sum_last, carry_last, wide);
    second       = sum_next + carry_next;

    return {second, first};
  endfunction

  logic [2:0][24:0]      column_first;
  logic [2:0][24:0]      column_second;
  logic [2:0][24:0]      row_first;
  logic [2:0][24:0]      row_second;
  logic [2:0][40:0]      c_biased;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      {column_second[i], column_first[i]} = scaled_pair(input_a[i], input_column_factor[i]);
      {row_second[i], row_first[i]}       = scaled_pair(input_b[i], input_row_factor[i]);
      c_biased[i]      = {input_c[i][39], input_c[i]} - 41'd1;
    end
  end

  logic                  product_clock;
  logic [31:0]           product_entry;
  logic [23:0]           product_box;
  logic [2:0][24:0]      product_column_first;
  logic [2:0][24:0]      product_column_second;
  logic [2:0][24:0]      product_row_first;
  logic [2:0][24:0]      product_row_second;
  logic [2:0][40:0]      product_c;
  logic [2:0][17:0]      product_a;
  logic [2:0][17:0]      product_b;
  logic [2:0]            product_falls_east;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load | reset),
    .test_enable (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_entry         <= input_entry;
    product_box           <= {input_x_min, input_y_min, input_x_max, input_y_max};
    product_column_first  <= column_first;
    product_column_second <= column_second;
    product_row_first     <= row_first;
    product_row_second    <= row_second;
    product_c             <= c_biased;
    product_a             <= input_a;
    product_b             <= input_b;
    product_falls_east    <= input_falls_east;
  end

  // ---------------------------------------------------------------------------
  // Lane stage
  // ---------------------------------------------------------------------------

  // Lane values are stored as E - 1, so that a tile passes an edge when the sign bit is clear.
  logic [2:0][3:0][41:0] lanes;
  logic [2:0][3:0][32:0] lane_column;
  logic [2:0][3:0][32:0] lane_row;
  logic [2:0][32:0]      lane_constant;
  logic [2:0][3:0][32:0] lane_sum;
  logic [2:0][3:0][32:0] lane_carry;
  logic [2:0][3:0][17:0] lane_low;
  logic [2:0][3:0][15:0] lane_high;
  logic [2:0][3:0][15:0] lane_high_carried;

  // The final add is split at bit 17 and its upper half computed for both
  // carries, because the 33-bit ripple set the block's worst placed path.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      lane_constant[i] = {product_c[i][40], product_c[i][40:9]};
      for (int lane = 0; lane < 4; lane++) begin
        lane_column[i][lane]       = 33'($signed(lane[0] ? product_column_second[i] : product_column_first[i]));
        lane_row[i][lane]          = 33'($signed(lane[1] ? product_row_second[i] : product_row_first[i]));
        lane_sum[i][lane]          = lane_column[i][lane] ^ lane_row[i][lane] ^ lane_constant[i];
        lane_carry[i][lane]        = (lane_column[i][lane] & lane_row[i][lane]) | (lane_column[i][lane] & lane_constant[i]) | (lane_row[i][lane] & lane_constant[i]);
        lane_low[i][lane]          = {1'b0, lane_sum[i][lane][16:0]} + {1'b0, lane_carry[i][lane][15:0], 1'b0};
        lane_high[i][lane]         = lane_sum[i][lane][32:17] + lane_carry[i][lane][31:16];
        lane_high_carried[i][lane] = lane_sum[i][lane][32:17] + lane_carry[i][lane][31:16] + 16'd1;
        lanes[i][lane][8:0]        = product_c[i][8:0];
        lanes[i][lane][25:9]       = lane_low[i][lane][16:0];
        lanes[i][lane][41:26]      = lane_low[i][lane][17] ? lane_high_carried[i][lane] : lane_high[i][lane];
      end
    end
  end

  logic                  lane_clock;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_load | reset),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    walk_entry      <= product_entry;
    walk_box        <= product_box;
    walk_lanes      <= lanes;
    walk_step_x     <= product_a;
    walk_step_y     <= product_b;
    walk_falls_east <= product_falls_east;
  end

endmodule
