// ---------------------------------------------------------------------------
// reg_file.sv    AXI4-Lite register slave and staged configuration
// ---------------------------------------------------------------------------

module reg_file (
  input  logic              reg_clk,
  input  logic              reg_reset,
  input  logic              reg_rst_n,
  input  logic              scan_en,

  // AXI4-Lite slave
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [11:2]       s_axil_awaddr,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  input  logic [11:2]       s_axil_araddr,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,
  output logic              irq,

  // staged configuration
  output logic [31:6]       staged_list_base,
  output logic [31:6]       staged_pool_base,
  output logic [19:0]       staged_slice_chunks,
  output logic [12:0]       staged_threshold,
  output logic [7:0]        staged_addr_hi,

  // commands to the core
  output logic              commit_toggle,
  output logic              status_clear_toggle,
  output logic [4:0]        status_clear_mask,
  output logic              counter_clear_toggle,
  output logic              inject_toggle,
  output logic [3:0]        inject_mask,

  // core-domain values
  input  logic              core_reset,
  input  logic              frame_open,
  input  logic              armed,
  input  logic              clearing,
  input  logic [4:0]        sticky_status,
  input  logic [39:0]       error_address,
  input  logic [11:0]       parity_bin,
  input  logic [9:0][31:0]  counters
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] BLOCK_ID = 32'h5442_0001;

  localparam logic [11:0] OFFSET_ID             = 12'h000;
  localparam logic [11:0] OFFSET_LIST_BASE      = 12'h010;
  localparam logic [11:0] OFFSET_POOL_BASE      = 12'h014;
  localparam logic [11:0] OFFSET_SLICE_CHUNKS   = 12'h018;
  localparam logic [11:0] OFFSET_THRESHOLD      = 12'h01C;
  localparam logic [11:0] OFFSET_ADDR_HI        = 12'h020;
  localparam logic [11:0] OFFSET_COMMIT         = 12'h024;
  localparam logic [11:0] OFFSET_STATUS         = 12'h040;
  localparam logic [11:0] OFFSET_IRQ_ENABLE     = 12'h044;
  localparam logic [11:0] OFFSET_ERROR_ADDR_LO  = 12'h048;
  localparam logic [11:0] OFFSET_ERROR_ADDR_HI  = 12'h04C;
  localparam logic [11:0] OFFSET_PARITY_BIN     = 12'h050;
  localparam logic [11:0] OFFSET_ERROR_INJECT   = 12'h054;
  localparam logic [11:0] OFFSET_PRIMITIVES     = 12'h080;
  localparam logic [11:0] OFFSET_TILE_UPDATES   = 12'h084;
  localparam logic [11:0] OFFSET_LIST_APPENDS   = 12'h088;
  localparam logic [11:0] OFFSET_LINE_WRITES    = 12'h08C;
  localparam logic [11:0] OFFSET_DIRECT_RECORDS = 12'h090;
  localparam logic [11:0] OFFSET_TAIL_TOKENS    = 12'h094;
  localparam logic [11:0] OFFSET_DROPPED_TOKENS = 12'h098;
  localparam logic [11:0] OFFSET_CROSSINGS      = 12'h09C;
  localparam logic [11:0] OFFSET_FRAMES         = 12'h0A0;
  localparam logic [11:0] OFFSET_DISABLED_DROPS = 12'h0A4;
  localparam logic [11:0] OFFSET_COUNTER_CLEAR  = 12'h0C0;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    WRITE_RESPONSE,
    READ_ACCEPT,
    READ_RESPONSE
  } slave_state_t;

  // ---------------------------------------------------------------------------
  // Pin registers
  // ---------------------------------------------------------------------------

  logic        awvalid_pin;
  logic [11:2] awaddr_pin;
  logic        wvalid_pin;
  logic [31:0] wdata_pin;
  logic [3:0]  wstrb_pin;
  logic        arvalid_pin;
  logic [11:2] araddr_pin;

  always_ff @(posedge reg_clk) begin
    awvalid_pin <= s_axil_awvalid;
    awaddr_pin  <= s_axil_awaddr;
    wvalid_pin  <= s_axil_wvalid;
    wdata_pin   <= s_axil_wdata;
    wstrb_pin   <= s_axil_wstrb;
    arvalid_pin <= s_axil_arvalid;
    araddr_pin  <= s_axil_araddr;
  end

  // ---------------------------------------------------------------------------
  // Transaction control
  // ---------------------------------------------------------------------------

  slave_state_t state;
  logic         active;
  logic         read_first;
  logic         start_write;
  logic         start_read;
  logic         aw_held;
  logic         w_held;
  logic         perform_write;
  logic [11:2]  write_word;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;

  // The ready flops look at the reset pin as well as the retimed reset, so
  // that no handshake completes in the two cycles before the retimed reset
  // reaches the slave.
  assign active = reg_rst_n & ~reg_reset;

  // Alternate between reads and writes when both wait
  assign start_write = active & (state == IDLE) & (awvalid_pin | wvalid_pin) & (~arvalid_pin | ~read_first);
  assign start_read  = active & (state == IDLE) & arvalid_pin & (~(awvalid_pin | wvalid_pin) | read_first);

  assign perform_write = active & (state == WRITE_ACCEPT) & aw_held & w_held;

  // A valid pin register that reads 1 means that the master holds valid until
  // the handshake, so each ready is raised for exactly one cycle.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      state          <= IDLE;
      read_first     <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_arready <= 1'b0;
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write) begin
            state          <= WRITE_ACCEPT;
            read_first     <= 1'b1;
            s_axil_awready <= awvalid_pin;
            s_axil_wready  <= wvalid_pin;
          end else if (start_read) begin
            state          <= READ_ACCEPT;
            read_first     <= 1'b0;
            s_axil_arready <= 1'b1;
          end
        end

        WRITE_ACCEPT: begin
          s_axil_awready <= active & ~aw_held & ~s_axil_awready & awvalid_pin;
          s_axil_wready  <= active & ~w_held & ~s_axil_wready & wvalid_pin;
          if (perform_write) begin
            state         <= WRITE_RESPONSE;
            aw_held       <= 1'b0;
            w_held        <= 1'b0;
            s_axil_bvalid <= 1'b1;
          end else begin
            aw_held <= aw_held | s_axil_awready;
            w_held  <= w_held | s_axil_wready;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state         <= IDLE;
            s_axil_bvalid <= 1'b0;
          end
        end

        READ_ACCEPT: begin
          state          <= READ_RESPONSE;
          s_axil_arready <= 1'b0;
          s_axil_rvalid  <= 1'b1;
        end

        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state         <= IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // The response valids fall one edge after reg_rst_n is sampled low,
      // ahead of the retimed reset: AXI4-Lite drives them low in reset.
      if (!reg_rst_n) begin
        s_axil_bvalid <= 1'b0;
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  // Held write address and data
  always_ff @(posedge reg_clk) begin
    if (s_axil_awready) begin
      write_word <= awaddr_pin;
    end
    if (s_axil_wready) begin
      write_data   <= wdata_pin;
      write_strobe <= wstrb_pin;
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  logic       write_list_base;
  logic       write_pool_base;
  logic       write_slice_chunks;
  logic       write_threshold;
  logic       write_addr_hi;
  logic       write_commit;
  logic       write_status;
  logic       write_irq_enable;
  logic       write_inject;
  logic       write_counter_clear;
  logic       config_clock;
  logic [4:0] irq_enable;

  assign write_list_base     = perform_write & (write_word == OFFSET_LIST_BASE[11:2]);
  assign write_pool_base     = perform_write & (write_word == OFFSET_POOL_BASE[11:2]);
  assign write_slice_chunks  = perform_write & (write_word == OFFSET_SLICE_CHUNKS[11:2]);
  assign write_threshold     = perform_write & (write_word == OFFSET_THRESHOLD[11:2]);
  assign write_addr_hi       = perform_write & (write_word == OFFSET_ADDR_HI[11:2]);
  assign write_commit        = perform_write & (write_word == OFFSET_COMMIT[11:2]);
  assign write_status        = perform_write & (write_word == OFFSET_STATUS[11:2]);
  assign write_irq_enable    = perform_write & (write_word == OFFSET_IRQ_ENABLE[11:2]);
  assign write_inject        = perform_write & (write_word == OFFSET_ERROR_INJECT[11:2]);
  assign write_counter_clear = perform_write & (write_word == OFFSET_COUNTER_CLEAR[11:2]);

  clock_gate u_config_gate (
    .clk         (reg_clk),
    .enable      (perform_write | reg_reset),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  // Staged registers and command masks
  logic [31:0] byte_mask;

  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_ff @(posedge config_clock) begin
    if (reg_reset) begin
      staged_list_base    <= '0;
      staged_pool_base    <= '0;
      staged_slice_chunks <= '0;
      staged_threshold    <= '0;
      staged_addr_hi      <= '0;
      irq_enable          <= '0;
      status_clear_mask   <= '0;
      inject_mask         <= '0;
    end else begin
      if (write_list_base) begin
        staged_list_base <= (staged_list_base & ~byte_mask[31:6]) | (write_data[31:6] & byte_mask[31:6]);
      end
      if (write_pool_base) begin
        staged_pool_base <= (staged_pool_base & ~byte_mask[31:6]) | (write_data[31:6] & byte_mask[31:6]);
      end
      if (write_slice_chunks) begin
        staged_slice_chunks <= (staged_slice_chunks & ~byte_mask[19:0]) | (write_data[19:0] & byte_mask[19:0]);
      end
      if (write_threshold) begin
        staged_threshold <= (staged_threshold & ~byte_mask[12:0]) | (write_data[12:0] & byte_mask[12:0]);
      end
      if (write_addr_hi) begin
        staged_addr_hi <= (staged_addr_hi & ~byte_mask[7:0]) | (write_data[7:0] & byte_mask[7:0]);
      end
      if (write_irq_enable) begin
        irq_enable <= (irq_enable & ~byte_mask[12:8]) | (write_data[12:8] & byte_mask[12:8]);
      end
      if (write_status) begin
        status_clear_mask <= write_data[12:8] & byte_mask[12:8];
      end
      if (write_inject) begin
        inject_mask <= write_data[3:0] & byte_mask[3:0];
      end
    end
  end

  // Command toggles, each flipped in the cycle that writes its mask
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      commit_toggle        <= 1'b0;
      status_clear_toggle  <= 1'b0;
      counter_clear_toggle <= 1'b0;
      inject_toggle        <= 1'b0;
    end else begin
      commit_toggle        <= commit_toggle ^ write_commit;
      status_clear_toggle  <= status_clear_toggle ^ write_status;
      counter_clear_toggle <= counter_clear_toggle ^ write_counter_clear;
      inject_toggle        <= inject_toggle ^ write_inject;
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  logic        core_visible;
  logic [31:0] status_word;
  logic [31:0] read_data;

  // Core-domain registers read 0 while the core is in reset
  assign core_visible = ~core_reset;
  assign status_word  = {19'b0, sticky_status, 5'b0, clearing, armed, frame_open};

  always_comb begin
    case (araddr_pin)
      OFFSET_ID[11:2]:             read_data = BLOCK_ID;
      OFFSET_LIST_BASE[11:2]:      read_data = {staged_list_base, 6'b0};
      OFFSET_POOL_BASE[11:2]:      read_data = {staged_pool_base, 6'b0};
      OFFSET_SLICE_CHUNKS[11:2]:   read_data = {12'b0, staged_slice_chunks};
      OFFSET_THRESHOLD[11:2]:      read_data = {19'b0, staged_threshold};
      OFFSET_ADDR_HI[11:2]:        read_data = {24'b0, staged_addr_hi};
      OFFSET_STATUS[11:2]:         read_data = status_word & {32{core_visible}};
      OFFSET_IRQ_ENABLE[11:2]:     read_data = {19'b0, irq_enable, 8'b0};
      OFFSET_ERROR_ADDR_LO[11:2]:  read_data = error_address[31:0] & {32{core_visible}};
      OFFSET_ERROR_ADDR_HI[11:2]:  read_data = {24'b0, error_address[39:32] & {8{core_visible}}};
      OFFSET_PARITY_BIN[11:2]:     read_data = {20'b0, parity_bin & {12{core_visible}}};
      OFFSET_PRIMITIVES[11:2]:     read_data = counters[0] & {32{core_visible}};
      OFFSET_TILE_UPDATES[11:2]:   read_data = counters[1] & {32{core_visible}};
      OFFSET_LIST_APPENDS[11:2]:   read_data = counters[2] & {32{core_visible}};
      OFFSET_LINE_WRITES[11:2]:    read_data = counters[3] & {32{core_visible}};
      OFFSET_DIRECT_RECORDS[11:2]: read_data = counters[4] & {32{core_visible}};
      OFFSET_TAIL_TOKENS[11:2]:    read_data = counters[5] & {32{core_visible}};
      OFFSET_DROPPED_TOKENS[11:2]: read_data = counters[6] & {32{core_visible}};
      OFFSET_CROSSINGS[11:2]:      read_data = counters[7] & {32{core_visible}};
      OFFSET_FRAMES[11:2]:         read_data = counters[8] & {32{core_visible}};
      OFFSET_DISABLED_DROPS[11:2]: read_data = counters[9] & {32{core_visible}};
      default:                     read_data = 32'b0;
    endcase
  end

  // Read data is taken in the cycle of the AR handshake
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      s_axil_rdata <= '0;
    end else if (state == READ_ACCEPT) begin
      s_axil_rdata <= read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      irq <= 1'b0;
    end else begin
      irq <= reg_rst_n & (|(sticky_status & irq_enable));
    end
  end

endmodule
