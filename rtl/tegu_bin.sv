// ---------------------------------------------------------------------------
// tegu_bin.sv    Tegu-BIN primitive binner top level
// ---------------------------------------------------------------------------

module tegu_bin (
  // clocks and resets
  input  logic           clk,
  input  logic           reg_clk,
  input  logic           rst_n,
  input  logic           reg_rst_n,
  input  logic           m_axi_aresetn,

  // primitive link
  input  logic           prim_valid,
  output logic           prim_ready,
  input  logic [287:0]   prim_data,

  // direct stream
  output logic           direct_valid,
  input  logic           direct_ready,
  output logic [95:0]    direct_data,

  // AXI4 write master
  output logic           m_axi_awvalid,
  input  logic           m_axi_awready,
  output logic [3:0]     m_axi_awid,
  output logic [39:0]    m_axi_awaddr,
  output logic [7:0]     m_axi_awlen,
  output logic [2:0]     m_axi_awsize,
  output logic [1:0]     m_axi_awburst,
  output logic           m_axi_wvalid,
  input  logic           m_axi_wready,
  output logic [127:0]   m_axi_wdata,
  output logic [15:0]    m_axi_wstrb,
  output logic           m_axi_wlast,
  input  logic           m_axi_bvalid,
  output logic           m_axi_bready,
  input  logic [3:0]     m_axi_bid,
  input  logic [1:0]     m_axi_bresp,

  // AXI4-Lite register slave
  input  logic           s_axil_awvalid,
  output logic           s_axil_awready,
  input  logic [11:0]    s_axil_awaddr,
  input  logic [2:0]     s_axil_awprot,
  input  logic           s_axil_wvalid,
  output logic           s_axil_wready,
  input  logic [31:0]    s_axil_wdata,
  input  logic [3:0]     s_axil_wstrb,
  output logic           s_axil_bvalid,
  input  logic           s_axil_bready,
  output logic [1:0]     s_axil_bresp,
  input  logic           s_axil_arvalid,
  output logic           s_axil_arready,
  input  logic [11:0]    s_axil_araddr,
  input  logic [2:0]     s_axil_arprot,
  output logic           s_axil_rvalid,
  input  logic           s_axil_rready,
  output logic [31:0]    s_axil_rdata,
  output logic [1:0]     s_axil_rresp,
  output logic           irq,

  // scan
  input  logic           scan_en,
  input  logic [19:0]    scan_in,
  output logic [19:0]    scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic reset;
  logic reg_reset;
  logic port_reset;

  // The AXI4 port reset also resets the core
  reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n & m_axi_aresetn),
    .reset   (reset)
  );

  reset_sync u_reg_reset_sync (
    .clk     (reg_clk),
    .reset_n (reg_rst_n),
    .reset   (reg_reset)
  );

  reset_sync u_port_reset_sync (
    .clk     (clk),
    .reset_n (m_axi_aresetn),
    .reset   (port_reset)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The chains are stitched after placement, so the RTL reads no scan_in
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, s_axil_awprot, s_axil_arprot, s_axil_awaddr[1:0], s_axil_araddr[1:0]};
  assign scan_out      = '0;

  // ---------------------------------------------------------------------------
  // Internal signals
  // ---------------------------------------------------------------------------

  // frame shadow and state
  logic [31:6]               shadow_list_base;
  logic [31:6]               shadow_pool_base;
  logic [19:0]               shadow_slice_chunks;
  logic [12:0]               shadow_threshold;
  logic [7:0]                shadow_addr_hi;
  logic                      armed;
  logic                      frame_open;
  logic                      frame_start_latch;
  logic                      frame_done;
  logic                      clearing;

  // tokens
  logic                      accept_enable;
  logic                      token_start;
  logic                      token_end;
  logic [23:0]               token_id;
  logic                      token_done;
  logic                      token_dropped;
  logic                      primitive_binned;

  // prim_in to edge_setup
  logic                      primitive_valid;
  logic                      primitive_ready;
  logic [31:0]               primitive_entry;
  logic [23:0]               primitive_box;
  logic [227:0]              primitive_edges;

  // edge_setup to cov_walk
  logic                      walk_valid;
  logic                      walk_ready;
  logic [31:0]               walk_entry;
  logic [23:0]               walk_box;
  logic [2:0][3:0][41:0]     walk_lanes;
  logic [2:0][17:0]          walk_step_x;
  logic [2:0][17:0]          walk_step_y;
  logic [2:0]                walk_falls_east;

  // cov_walk to tile_xbar
  logic                      window_valid;
  logic                      window_ready;
  logic [3:0]                window_mask;
  logic [5:0]                window_x;
  logic [5:0]                window_y;
  logic [31:0]               window_entry;

  // idle reports
  logic                      setup_idle;
  logic                      walk_idle;
  logic                      front_idle;
  logic [3:0]                bank_idle;
  logic                      writer_idle;
  logic                      port_idle;
  logic                      mode_idle;

  // tile_xbar to banks
  logic [3:0]                update_valid;
  logic [3:0]                update_ready;
  logic [3:0][11:0]          update_bin;
  logic [3:0][31:0]          update_entry;
  logic [3:0]                update_same_word;

  // bank control
  logic                      bank_frame_start;
  logic                      walk_start;
  logic                      clear_active;
  logic [7:0]                clear_address;
  logic                      flush;

  // banks to list_writer
  logic [3:0]                append_valid;
  logic [3:0]                append_ready;
  logic [3:0][11:0]          append_bin;
  logic [3:0][31:2]          append_address;
  logic [3:0][31:0]          append_entry;
  logic [3:0]                append_link_valid;
  logic [3:0][31:6]          append_link;
  logic [3:0]                append_close;

  // banks to mode_unit
  logic [3:0]                record_valid;
  logic [3:0]                record_ready;
  logic [3:0][1:0]           record_kind;
  logic [3:0][11:0]          record_bin;
  logic [3:0][31:0]          record_payload;

  // list_writer to mode_unit
  logic [3:0]                close_sequence_valid;
  logic [3:0][7:0]           close_sequence;
  logic                      response_valid;
  logic [7:0]                response_sequence;

  // frame markers
  logic                      marker_valid;
  logic                      marker_ready;
  logic                      marker_end;
  logic [23:0]               marker_id;
  logic                      marker_sent;

  // error injection
  logic [3:0]                inject_parity;
  logic [3:0]                inject_done;

  // events
  logic [3:0]                tile_update;
  logic [3:0]                list_append;
  logic [3:0]                crossing;
  logic [3:0]                disabled_drop;
  logic [3:0]                parity_error;
  logic [3:0][11:0]          parity_error_bin;
  logic [3:0]                pool_exhausted;
  logic                      line_write;
  logic [1:0]                direct_records;
  logic [1:0]                tail_tokens;
  logic                      write_error;
  logic [39:0]               write_error_address;

  // register file to core
  logic [31:6]               staged_list_base;
  logic [31:6]               staged_pool_base;
  logic [19:0]               staged_slice_chunks;
  logic [12:0]               staged_threshold;
  logic [7:0]                staged_addr_hi;
  logic                      commit_toggle;
  logic                      status_clear_toggle;
  logic [4:0]                status_clear_mask;
  logic                      counter_clear_toggle;
  logic                      inject_toggle;
  logic [3:0]                inject_mask;

  // core to register file
  logic [4:0]                sticky_status;
  logic [39:0]               error_address;
  logic [11:0]               parity_bin;
  logic [9:0][31:0]          counters;

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  prim_in u_prim_in (
    .clk              (clk),
    .reset            (reset),
    .reset_request    (~(rst_n & m_axi_aresetn)),
    .scan_en          (scan_en),
    .prim_valid       (prim_valid),
    .prim_ready       (prim_ready),
    .prim_data        (prim_data),
    .accept_enable    (accept_enable),
    .token_done       (token_done),
    .frame_open       (frame_open),
    .armed            (armed),
    .token_start      (token_start),
    .token_end        (token_end),
    .token_id         (token_id),
    .token_dropped    (token_dropped),
    .primitive_binned (primitive_binned),
    .primitive_valid  (primitive_valid),
    .primitive_ready  (primitive_ready),
    .primitive_entry  (primitive_entry),
    .primitive_box    (primitive_box),
    .primitive_edges  (primitive_edges)
  );

  edge_setup u_edge_setup (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .primitive_valid (primitive_valid),
    .primitive_ready (primitive_ready),
    .primitive_entry (primitive_entry),
    .primitive_box   (primitive_box),
    .primitive_edges (primitive_edges),
    .walk_valid      (walk_valid),
    .walk_ready      (walk_ready),
    .walk_entry      (walk_entry),
    .walk_box        (walk_box),
    .walk_lanes      (walk_lanes),
    .walk_step_x     (walk_step_x),
    .walk_step_y     (walk_step_y),
    .walk_falls_east (walk_falls_east),
    .setup_idle      (setup_idle)
  );

  cov_walk u_cov_walk (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .walk_valid      (walk_valid),
    .walk_ready      (walk_ready),
    .walk_entry      (walk_entry),
    .walk_box        (walk_box),
    .walk_lanes      (walk_lanes),
    .walk_step_x     (walk_step_x),
    .walk_step_y     (walk_step_y),
    .walk_falls_east (walk_falls_east),
    .window_valid    (window_valid),
    .window_ready    (window_ready),
    .window_mask     (window_mask),
    .window_x        (window_x),
    .window_y        (window_y),
    .window_entry    (window_entry),
    .walk_idle       (walk_idle)
  );

  tile_xbar u_tile_xbar (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .window_valid     (window_valid),
    .window_ready     (window_ready),
    .window_mask      (window_mask),
    .window_x         (window_x),
    .window_y         (window_y),
    .window_entry     (window_entry),
    .update_valid     (update_valid),
    .update_ready     (update_ready),
    .update_bin       (update_bin),
    .update_entry     (update_entry),
    .update_same_word (update_same_word),
    .setup_idle       (setup_idle),
    .walk_idle        (walk_idle),
    .front_idle       (front_idle)
  );

  // ---------------------------------------------------------------------------
  // Bin banks
  // ---------------------------------------------------------------------------

  bin_bank #(.BANK(0)) u_bank0 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .update_valid        (update_valid[0]),
    .update_ready        (update_ready[0]),
    .update_bin          (update_bin[0]),
    .update_entry        (update_entry[0]),
    .update_same_word    (update_same_word[0]),
    .shadow_list_base    (shadow_list_base),
    .shadow_pool_base    (shadow_pool_base),
    .shadow_slice_chunks (shadow_slice_chunks),
    .shadow_threshold    (shadow_threshold),
    .frame_start         (bank_frame_start),
    .walk_start          (walk_start),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .bank_idle           (bank_idle[0]),
    .append_valid        (append_valid[0]),
    .append_ready        (append_ready[0]),
    .append_bin          (append_bin[0]),
    .append_address      (append_address[0]),
    .append_entry        (append_entry[0]),
    .append_link_valid   (append_link_valid[0]),
    .append_link         (append_link[0]),
    .append_close        (append_close[0]),
    .record_valid        (record_valid[0]),
    .record_ready        (record_ready[0]),
    .record_kind         (record_kind[0]),
    .record_bin          (record_bin[0]),
    .record_payload      (record_payload[0]),
    .inject_parity       (inject_parity[0]),
    .inject_done         (inject_done[0]),
    .tile_update         (tile_update[0]),
    .list_append         (list_append[0]),
    .crossing            (crossing[0]),
    .disabled_drop       (disabled_drop[0]),
    .parity_error        (parity_error[0]),
    .parity_bin          (parity_error_bin[0]),
    .pool_exhausted      (pool_exhausted[0])
  );

  bin_bank #(.BANK(1)) u_bank1 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .update_valid        (update_valid[1]),
    .update_ready        (update_ready[1]),
    .update_bin          (update_bin[1]),
    .update_entry        (update_entry[1]),
    .update_same_word    (update_same_word[1]),
    .shadow_list_base    (shadow_list_base),
    .shadow_pool_base    (shadow_pool_base),
    .shadow_slice_chunks (shadow_slice_chunks),
    .shadow_threshold    (shadow_threshold),
    .frame_start         (bank_frame_start),
    .walk_start          (walk_start),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .bank_idle           (bank_idle[1]),
    .append_valid        (append_valid[1]),
    .append_ready        (append_ready[1]),
    .append_bin          (append_bin[1]),
    .append_address      (append_address[1]),
    .append_entry        (append_entry[1]),
    .append_link_valid   (append_link_valid[1]),
    .append_link         (append_link[1]),
    .append_close        (append_close[1]),
    .record_valid        (record_valid[1]),
    .record_ready        (record_ready[1]),
    .record_kind         (record_kind[1]),
    .record_bin          (record_bin[1]),
    .record_payload      (record_payload[1]),
    .inject_parity       (inject_parity[1]),
    .inject_done         (inject_done[1]),
    .tile_update         (tile_update[1]),
    .list_append         (list_append[1]),
    .crossing            (crossing[1]),
    .disabled_drop       (disabled_drop[1]),
    .parity_error        (parity_error[1]),
    .parity_bin          (parity_error_bin[1]),
    .pool_exhausted      (pool_exhausted[1])
  );

  bin_bank #(.BANK(2)) u_bank2 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .update_valid        (update_valid[2]),
    .update_ready        (update_ready[2]),
    .update_bin          (update_bin[2]),
    .update_entry        (update_entry[2]),
    .update_same_word    (update_same_word[2]),
    .shadow_list_base    (shadow_list_base),
    .shadow_pool_base    (shadow_pool_base),
    .shadow_slice_chunks (shadow_slice_chunks),
    .shadow_threshold    (shadow_threshold),
    .frame_start         (bank_frame_start),
    .walk_start          (walk_start),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .bank_idle           (bank_idle[2]),
    .append_valid        (append_valid[2]),
    .append_ready        (append_ready[2]),
    .append_bin          (append_bin[2]),
    .append_address      (append_address[2]),
    .append_entry        (append_entry[2]),
    .append_link_valid   (append_link_valid[2]),
    .append_link         (append_link[2]),
    .append_close        (append_close[2]),
    .record_valid        (record_valid[2]),
    .record_ready        (record_ready[2]),
    .record_kind         (record_kind[2]),
    .record_bin          (record_bin[2]),
    .record_payload      (record_payload[2]),
    .inject_parity       (inject_parity[2]),
    .inject_done         (inject_done[2]),
    .tile_update         (tile_update[2]),
    .list_append         (list_append[2]),
    .crossing            (crossing[2]),
    .disabled_drop       (disabled_drop[2]),
    .parity_error        (parity_error[2]),
    .parity_bin          (parity_error_bin[2]),
    .pool_exhausted      (pool_exhausted[2])
  );

  bin_bank #(.BANK(3)) u_bank3 (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .update_valid        (update_valid[3]),
    .update_ready        (update_ready[3]),
    .update_bin          (update_bin[3]),
    .update_entry        (update_entry[3]),
    .update_same_word    (update_same_word[3]),
    .shadow_list_base    (shadow_list_base),
    .shadow_pool_base    (shadow_pool_base),
    .shadow_slice_chunks (shadow_slice_chunks),
    .shadow_threshold    (shadow_threshold),
    .frame_start         (bank_frame_start),
    .walk_start          (walk_start),
    .clear_active        (clear_active),
    .clear_address       (clear_address),
    .bank_idle           (bank_idle[3]),
    .append_valid        (append_valid[3]),
    .append_ready        (append_ready[3]),
    .append_bin          (append_bin[3]),
    .append_address      (append_address[3]),
    .append_entry        (append_entry[3]),
    .append_link_valid   (append_link_valid[3]),
    .append_link         (append_link[3]),
    .append_close        (append_close[3]),
    .record_valid        (record_valid[3]),
    .record_ready        (record_ready[3]),
    .record_kind         (record_kind[3]),
    .record_bin          (record_bin[3]),
    .record_payload      (record_payload[3]),
    .inject_parity       (inject_parity[3]),
    .inject_done         (inject_done[3]),
    .tile_update         (tile_update[3]),
    .list_append         (list_append[3]),
    .crossing            (crossing[3]),
    .disabled_drop       (disabled_drop[3]),
    .parity_error        (parity_error[3]),
    .parity_bin          (parity_error_bin[3]),
    .pool_exhausted      (pool_exhausted[3])
  );

  // ---------------------------------------------------------------------------
  // List writer and AXI4 write port
  // ---------------------------------------------------------------------------

  list_writer u_list_writer (
    .clk                  (clk),
    .reset                (reset),
    .port_reset           (port_reset),
    .port_reset_request   (~m_axi_aresetn),
    .scan_en              (scan_en),
    .append_valid         (append_valid),
    .append_ready         (append_ready),
    .append_bin           (append_bin),
    .append_address       (append_address),
    .append_entry         (append_entry),
    .append_link_valid    (append_link_valid),
    .append_link          (append_link),
    .append_close         (append_close),
    .shadow_addr_hi       (shadow_addr_hi),
    .clearing             (clearing),
    .flush                (flush),
    .writer_idle          (writer_idle),
    .port_idle            (port_idle),
    .close_sequence_valid (close_sequence_valid),
    .close_sequence       (close_sequence),
    .response_valid       (response_valid),
    .response_sequence    (response_sequence),
    .line_write           (line_write),
    .write_error          (write_error),
    .write_error_address  (write_error_address),
    .m_axi_awvalid        (m_axi_awvalid),
    .m_axi_awready        (m_axi_awready),
    .m_axi_awid           (m_axi_awid),
    .m_axi_awaddr         (m_axi_awaddr),
    .m_axi_awlen          (m_axi_awlen),
    .m_axi_awsize         (m_axi_awsize),
    .m_axi_awburst        (m_axi_awburst),
    .m_axi_wvalid         (m_axi_wvalid),
    .m_axi_wready         (m_axi_wready),
    .m_axi_wdata          (m_axi_wdata),
    .m_axi_wstrb          (m_axi_wstrb),
    .m_axi_wlast          (m_axi_wlast),
    .m_axi_bvalid         (m_axi_bvalid),
    .m_axi_bready         (m_axi_bready),
    .m_axi_bid            (m_axi_bid),
    .m_axi_bresp          (m_axi_bresp)
  );

  // ---------------------------------------------------------------------------
  // Mode unit and direct stream
  // ---------------------------------------------------------------------------

  mode_unit u_mode_unit (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_kind          (record_kind),
    .record_bin           (record_bin),
    .record_payload       (record_payload),
    .close_sequence_valid (close_sequence_valid),
    .close_sequence       (close_sequence),
    .response_valid       (response_valid),
    .response_sequence    (response_sequence),
    .marker_valid         (marker_valid),
    .marker_ready         (marker_ready),
    .marker_end           (marker_end),
    .marker_id            (marker_id),
    .marker_sent          (marker_sent),
    .mode_idle            (mode_idle),
    .direct_valid         (direct_valid),
    .direct_ready         (direct_ready),
    .direct_data          (direct_data),
    .direct_records       (direct_records),
    .tail_tokens          (tail_tokens)
  );

  // ---------------------------------------------------------------------------
  // Frame control
  // ---------------------------------------------------------------------------

  frame_ctrl u_frame_ctrl (
    .clk               (clk),
    .reset             (reset),
    .accept_enable     (accept_enable),
    .token_start       (token_start),
    .token_end         (token_end),
    .token_id          (token_id),
    .token_done        (token_done),
    .frame_open        (frame_open),
    .frame_start_latch (frame_start_latch),
    .frame_done        (frame_done),
    .clearing          (clearing),
    .front_idle        (front_idle),
    .bank_idle         (bank_idle),
    .writer_idle       (writer_idle),
    .port_idle         (port_idle),
    .mode_idle         (mode_idle),
    .bank_frame_start  (bank_frame_start),
    .walk_start        (walk_start),
    .clear_active      (clear_active),
    .clear_address     (clear_address),
    .flush             (flush),
    .marker_valid      (marker_valid),
    .marker_ready      (marker_ready),
    .marker_end        (marker_end),
    .marker_id         (marker_id),
    .marker_sent       (marker_sent)
  );

  // ---------------------------------------------------------------------------
  // Core status
  // ---------------------------------------------------------------------------

  core_status u_core_status (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .reg_reset            (reg_reset),
    .staged_list_base     (staged_list_base),
    .staged_pool_base     (staged_pool_base),
    .staged_slice_chunks  (staged_slice_chunks),
    .staged_threshold     (staged_threshold),
    .staged_addr_hi       (staged_addr_hi),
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

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------

  reg_file u_reg_file (
    .reg_clk              (reg_clk),
    .reg_reset            (reg_reset),
    .reg_rst_n            (reg_rst_n),
    .scan_en              (scan_en),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_awaddr        (s_axil_awaddr[11:2]),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_araddr        (s_axil_araddr[11:2]),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .irq                  (irq),
    .staged_list_base     (staged_list_base),
    .staged_pool_base     (staged_pool_base),
    .staged_slice_chunks  (staged_slice_chunks),
    .staged_threshold     (staged_threshold),
    .staged_addr_hi       (staged_addr_hi),
    .commit_toggle        (commit_toggle),
    .status_clear_toggle  (status_clear_toggle),
    .status_clear_mask    (status_clear_mask),
    .counter_clear_toggle (counter_clear_toggle),
    .inject_toggle        (inject_toggle),
    .inject_mask          (inject_mask),
    .core_reset           (reset),
    .frame_open           (frame_open),
    .armed                (armed),
    .clearing             (clearing),
    .sticky_status        (sticky_status),
    .error_address        (error_address),
    .parity_bin           (parity_bin),
    .counters             (counters)
  );

endmodule
