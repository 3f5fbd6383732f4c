// ---------------------------------------------------------------------------
// axi_write_port.sv    AXI4 single-beat write master
// ---------------------------------------------------------------------------

module axi_write_port #(
  parameter int OUTSTANDING = 40
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            port_reset,
  input  logic            port_reset_request,
  input  logic            scan_en,
  input  logic            clearing,
  input  logic [7:0]      shadow_addr_hi,

  // next line
  input  logic            write_valid,
  output logic            write_taken,
  input  logic [31:4]     write_address,
  input  logic [127:0]    write_data,
  input  logic [3:0]      write_slots,

  // responses and status
  output logic            response_valid,
  output logic [7:0]      response_sequence,
  output logic            port_idle,
  output logic            line_write,
  output logic            write_error,
  output logic [39:0]     write_error_address,

  // AXI4 write master
  output logic            m_axi_awvalid,
  input  logic            m_axi_awready,
  output logic [3:0]      m_axi_awid,
  output logic [39:0]     m_axi_awaddr,
  output logic [7:0]      m_axi_awlen,
  output logic [2:0]      m_axi_awsize,
  output logic [1:0]      m_axi_awburst,
  output logic            m_axi_wvalid,
  input  logic            m_axi_wready,
  output logic [127:0]    m_axi_wdata,
  output logic [15:0]     m_axi_wstrb,
  output logic            m_axi_wlast,
  input  logic            m_axi_bvalid,
  output logic            m_axi_bready,
  input  logic [3:0]      m_axi_bid,
  input  logic [1:0]      m_axi_bresp
);

  localparam int POINTER_WIDTH = $clog2(OUTSTANDING);
  localparam int COUNT_WIDTH   = $clog2(OUTSTANDING + 1);

  assign m_axi_awid    = 4'd0;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'b100;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wlast   = 1'b1;

  // ---------------------------------------------------------------------------
  // Take
  // ---------------------------------------------------------------------------

  logic                    staging_valid;
  logic                    staging_drop;
  logic                    port_room;
  logic                    response_accepted;
  logic [COUNT_WIDTH-1:0]  outstanding;
  logic [COUNT_WIDTH-1:0]  outstanding_next;

  // The take sees registered state only, because it releases a line of the
  // list writer and so feeds its allocation.
  assign write_taken = write_valid & ~staging_valid & port_room & ~reset;

  // A core reset clears a staged write, which the L2 has not seen, so no
  // write is first presented after the reset. The write gives back its
  // count and its address FIFO entry.
  assign staging_drop = staging_valid & reset;

  assign outstanding_next = outstanding + COUNT_WIDTH'(write_taken) - COUNT_WIDTH'(response_accepted) - COUNT_WIDTH'(staging_drop);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      outstanding <= '0;
      port_room   <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      port_room   <= outstanding_next != COUNT_WIDTH'(OUTSTANDING);
    end
  end

  assign port_idle = outstanding == '0;

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  logic          address_left;
  logic          data_left;
  logic          presented_done;
  logic          output_load;
  logic          staging_load;
  logic          output_clock;
  logic          staging_clock;
  logic [39:4]   staging_address;
  logic [127:0]  staging_data;
  logic [3:0]    staging_slots;

  // The ready inputs reach only the channel flops, staging_valid and the
  // load enables. A taken line goes to the staging register when the
  // presented write is still waiting for a handshake.
  assign address_left   = m_axi_awvalid & ~m_axi_awready;
  assign data_left      = m_axi_wvalid & ~m_axi_wready;
  assign presented_done = ~address_left & ~data_left;
  assign output_load    = presented_done & ((staging_valid & ~reset) | write_taken);
  assign staging_load   = write_taken & ~presented_done;

  // The valids fall one edge after m_axi_aresetn is sampled low, as bready
  // does, ahead of the retimed port reset: AXI4 drives them low in reset.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
    end else begin
      m_axi_awvalid <= (address_left | output_load) & ~port_reset_request;
      m_axi_wvalid  <= (data_left | output_load) & ~port_reset_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= (staging_valid & ~presented_done) | staging_load;
    end
  end

  // staging register, with bits 39:32 captured at the take
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (staging_load | port_reset),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    staging_address <= {shadow_addr_hi, write_address};
    staging_data    <= write_data;
    staging_slots   <= write_slots;
  end

  // AW and W registers
  logic [39:4]  load_address;
  logic [127:0] load_data;
  logic [3:0]   load_slots;

  assign load_address = staging_valid ? staging_address : {shadow_addr_hi, write_address};
  assign load_data    = staging_valid ? staging_data : write_data;
  assign load_slots   = staging_valid ? staging_slots : write_slots;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load | port_reset),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (port_reset) begin
      m_axi_awaddr <= '0;
      m_axi_wdata  <= '0;
      m_axi_wstrb  <= '0;
    end else begin
      m_axi_awaddr <= {load_address, 4'd0};
      m_axi_wdata  <= load_data;
      m_axi_wstrb  <= {{4{load_slots[3]}}, {4{load_slots[2]}}, {4{load_slots[1]}}, {4{load_slots[0]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_write <= 1'b0;
    end else begin
      line_write <= m_axi_awvalid & m_axi_awready & ~clearing;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  logic        response_seen;
  logic        response_error;
  logic        ready_seen;

  // bready falls one edge after m_axi_aresetn is sampled low, ahead of the
  // retimed port reset, so no response is taken while the port is in reset.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_bready  <= 1'b0;
      response_seen <= 1'b0;
      ready_seen    <= 1'b0;
    end else begin
      m_axi_bready  <= ~port_reset_request;
      response_seen <= m_axi_bvalid;
      ready_seen    <= m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    response_error <= m_axi_bresp[1];
  end

  assign response_accepted = response_seen & ready_seen;

  // Responses during a core reset and the clear after it belong to writes of
  // the old frame. They are counted down and dropped.
  logic [7:0]  response_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid    <= 1'b0;
      response_sequence <= '0;
      response_count    <= '0;
    end else begin
      response_valid    <= response_accepted & ~clearing;
      response_sequence <= response_count;
      response_count    <= response_count + {7'd0, response_accepted & ~clearing};
    end
  end

  // ---------------------------------------------------------------------------
  // Addresses of outstanding writes
  // ---------------------------------------------------------------------------

  // Bits 39:32 are the frame's ADDR_HI, which cannot change while a write of
  // the frame is outstanding, so only bits 31:4 are kept.
  logic [POINTER_WIDTH-1:0]  address_write_pointer;
  logic [POINTER_WIDTH-1:0]  address_read_pointer;
  logic [31:4]               address_store [OUTSTANDING];

  always_ff @(posedge clk) begin
    if (port_reset) begin
      address_write_pointer <= '0;
      address_read_pointer  <= '0;
    end else begin
      if (write_taken) begin
        address_write_pointer <= (address_write_pointer == POINTER_WIDTH'(OUTSTANDING - 1)) ? '0 : address_write_pointer + 1'b1;
      end else if (staging_drop) begin
        address_write_pointer <= (address_write_pointer == '0) ? POINTER_WIDTH'(OUTSTANDING - 1) : address_write_pointer - 1'b1;
      end
      if (response_accepted) begin
        address_read_pointer <= (address_read_pointer == POINTER_WIDTH'(OUTSTANDING - 1)) ? '0 : address_read_pointer + 1'b1;
      end
    end
  end

  for (genvar i = 0; i < OUTSTANDING; i++) begin : g_address
    logic        entry_clock;
    logic [31:4] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write_taken & (address_write_pointer == POINTER_WIDTH'(i))) | port_reset),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_address;
    end

    assign address_store[i] = entry;
  end

  // one-hot read, an indexed read of the store maps to a wide shifter
  logic [31:4] head_address;

  always_comb begin
    head_address = '0;
    for (int i = 0; i < OUTSTANDING; i++) begin
      head_address = head_address | ({28{address_read_pointer == POINTER_WIDTH'(i)}} & address_store[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_error <= 1'b0;
    end else begin
      write_error <= response_accepted & response_error & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    write_error_address <= {shadow_addr_hi, head_address, 4'd0};
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  outstanding_bound : assert property (@(posedge clk) disable iff (port_reset) outstanding <= COUNT_WIDTH'(OUTSTANDING));

  staged_only_behind_presented : assert property (@(posedge clk) disable iff (port_reset | port_reset_request) staging_valid |-> (m_axi_awvalid | m_axi_wvalid));

endmodule
