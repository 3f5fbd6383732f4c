// ---------------------------------------------------------------------------
// axi_write_port.sv    AXI4 single-beat write master
// ---------------------------------------------------------------------------

module axi_write_port #(
  parameter int OUTSTANDING = 48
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
  // Write channels
  // ---------------------------------------------------------------------------

  logic                    address_left;
  logic                    data_left;
  logic                    port_room;
  logic [COUNT_WIDTH-1:0]  outstanding;
  logic                    output_clock;

  // Only the handshake of the current write decides whether the next one is
  // presented at this edge, so the ready inputs reach the channel flops and
  // the output register gate through two gates. A core reset alone does not
  // touch these flops, and the presented write completes.
  assign address_left = m_axi_awvalid & ~m_axi_awready;
  assign data_left    = m_axi_wvalid & ~m_axi_wready;
  assign port_room    = outstanding != COUNT_WIDTH'(OUTSTANDING);
  assign write_taken  = write_valid & ~reset & port_room & ~address_left & ~data_left;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid  <= 1'b0;
    end else begin
      m_axi_awvalid <= write_taken | address_left;
      m_axi_wvalid  <= write_taken | data_left;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (write_taken | port_reset),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (port_reset) begin
      m_axi_awaddr <= '0;
      m_axi_wdata  <= '0;
      m_axi_wstrb  <= '0;
    end else begin
      m_axi_awaddr <= {shadow_addr_hi, write_address, 4'd0};
      m_axi_wdata  <= write_data;
      m_axi_wstrb  <= {{4{write_slots[3]}}, {4{write_slots[2]}}, {4{write_slots[1]}}, {4{write_slots[0]}}};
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
  logic        response_accepted;
  logic        write_loaded;

  // bready falls one edge after m_axi_aresetn is sampled low, ahead of the
  // retimed port reset, so no response is taken while the port is in reset.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      m_axi_bready  <= 1'b0;
      response_seen <= 1'b0;
      ready_seen    <= 1'b0;
      write_loaded  <= 1'b0;
    end else begin
      m_axi_bready  <= ~port_reset_request;
      response_seen <= m_axi_bvalid;
      ready_seen    <= m_axi_bready;
      write_loaded  <= write_taken;
    end
  end

  always_ff @(posedge clk) begin
    response_error <= m_axi_bresp[1];
  end

  assign response_accepted = response_seen & ready_seen;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_WIDTH'(write_taken) - COUNT_WIDTH'(response_accepted);
    end
  end

  assign port_idle = outstanding == '0;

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
      if (write_loaded) begin
        address_write_pointer <= (address_write_pointer == POINTER_WIDTH'(OUTSTANDING - 1)) ? '0 : address_write_pointer + 1'b1;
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
      .enable      ((write_loaded & (address_write_pointer == POINTER_WIDTH'(i))) | port_reset),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= m_axi_awaddr[31:4];
    end

    assign address_store[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_error <= 1'b0;
    end else begin
      write_error <= response_accepted & response_error & ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    write_error_address <= {shadow_addr_hi, address_store[address_read_pointer], 4'd0};
  end

endmodule
