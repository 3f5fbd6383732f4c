// ---------------------------------------------------------------------------
// frame_ctrl.sv    Frame state, frame end sequence and reset clear
// ---------------------------------------------------------------------------

module frame_ctrl (
  input  logic           clk,
  input  logic           reset,

  // token handshake with the primitive input
  output logic           accept_enable,
  input  logic           token_start,
  input  logic           token_end,
  input  logic [23:0]    token_id,
  output logic           token_done,

  // frame state and status
  output logic           frame_open,
  output logic           frame_start_latch,
  output logic           frame_done,
  output logic           clearing,

  // idle reports
  input  logic           front_idle,
  input  logic [3:0]     bank_idle,
  input  logic           writer_idle,
  input  logic           port_idle,
  input  logic           mode_idle,

  // bank and list writer control
  output logic           bank_frame_start,
  output logic           walk_start,
  output logic           clear_active,
  output logic [7:0]     clear_address,
  output logic           flush,

  // frame markers
  output logic           marker_valid,
  input  logic           marker_ready,
  output logic           marker_end,
  output logic [23:0]    marker_id,
  input  logic           marker_sent
);

  localparam logic [3:0] STATE_CLEAR      = 4'd0;
  localparam logic [3:0] STATE_PORT_WAIT  = 4'd1;
  localparam logic [3:0] STATE_READY      = 4'd2;
  localparam logic [3:0] STATE_LATCH      = 4'd3;
  localparam logic [3:0] STATE_START      = 4'd4;
  localparam logic [3:0] STATE_UPDATES    = 4'd5;
  localparam logic [3:0] STATE_FLUSH      = 4'd6;
  localparam logic [3:0] STATE_WALK_START = 4'd7;
  localparam logic [3:0] STATE_WALK       = 4'd8;
  localparam logic [3:0] STATE_DRAIN      = 4'd9;
  localparam logic [3:0] STATE_END        = 4'd10;
  localparam logic [3:0] STATE_END_SENT   = 4'd11;

  logic [3:0]  state;
  logic        banks_idle;

  assign banks_idle = bank_idle == 4'b1111;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      state             <= STATE_CLEAR;
      clearing          <= 1'b1;
      clear_active      <= 1'b0;
      clear_address     <= '0;
      accept_enable     <= 1'b0;
      frame_open        <= 1'b0;
      frame_start_latch <= 1'b0;
      bank_frame_start  <= 1'b0;
      walk_start        <= 1'b0;
      flush             <= 1'b0;
      marker_valid      <= 1'b0;
      marker_end        <= 1'b0;
      token_done        <= 1'b0;
      frame_done        <= 1'b0;
    end else begin
      frame_start_latch <= 1'b0;
      bank_frame_start  <= 1'b0;
      walk_start        <= 1'b0;
      token_done        <= 1'b0;
      frame_done        <= 1'b0;

      case (state)
        // write-only walk of all bin memories after reset
        STATE_CLEAR: begin
          clear_active <= 1'b1;
          if (clear_active) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
              clear_active <= 1'b0;
              state        <= STATE_PORT_WAIT;
            end
          end
        end

        // writes issued before the reset must have had their responses
        STATE_PORT_WAIT: begin
          if (port_idle) begin
            clearing      <= 1'b0;
            accept_enable <= 1'b1;
            state         <= STATE_READY;
          end
        end

        // the link stays closed from a token until its token_done
        STATE_READY: begin
          accept_enable <= 1'b1;
          if (token_start) begin
            accept_enable     <= 1'b0;
            frame_start_latch <= 1'b1;
            state             <= STATE_LATCH;
          end else if (token_end) begin
            accept_enable <= 1'b0;
            state         <= STATE_UPDATES;
          end
        end

        // the shadow is loaded at this edge, the banks take it at the next
        STATE_LATCH: begin
          bank_frame_start <= 1'b1;
          frame_open       <= 1'b1;
          marker_valid     <= 1'b1;
          marker_end       <= 1'b0;
          state            <= STATE_START;
        end

        STATE_START: begin
          if (marker_ready) begin
            marker_valid  <= 1'b0;
            token_done    <= 1'b1;
            accept_enable <= 1'b1;
            state         <= STATE_READY;
          end
        end

        STATE_UPDATES: begin
          if (front_idle & banks_idle) begin
            flush <= 1'b1;
            state <= STATE_FLUSH;
          end
        end

        STATE_FLUSH: begin
          if (writer_idle) begin
            flush      <= 1'b0;
            walk_start <= 1'b1;
            state      <= STATE_WALK_START;
          end
        end

        STATE_WALK_START: begin
          state <= STATE_WALK;
        end

        STATE_WALK: begin
          if (banks_idle) begin
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (mode_idle) begin
            marker_valid <= 1'b1;
            marker_end   <= 1'b1;
            state        <= STATE_END;
          end
        end

        STATE_END: begin
          if (marker_ready) begin
            marker_valid <= 1'b0;
            state        <= STATE_END_SENT;
          end
        end

        STATE_END_SENT: begin
          if (marker_sent) begin
            frame_open    <= 1'b0;
            frame_done    <= 1'b1;
            token_done    <= 1'b1;
            accept_enable <= 1'b1;
            state         <= STATE_READY;
          end
        end

        default: begin
          state <= STATE_READY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (token_start | token_end) begin
      marker_id <= token_id;
    end
  end

endmodule
