module lsr (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        clk_link,
  input  logic        scan_clk,
  input  logic        clk_sel,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rst_core_n,
  input  logic        rst_link_n,
  input  logic        rst_cfg_n,
  input  logic [63:0] link_data,
  output logic [29:0] pix_data,
  output logic        pix_de,
  output logic        pix_hsync,
  output logic        pix_vsync,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        cfg_irq,
  output logic        cfg_clk_out,
  // scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic          clk_core;
  logic          clk_cfg;
  logic          clk_link_int;
  logic          power_on_reset_n;
  logic          fifo_reset_n;
  logic          rst_core;
  logic          rst_cfg;
  logic          rst_fifo_wr;
  logic          rst_fifo_rd;

  logic          fifo_valid;
  logic [61:0]   fifo_data;
  logic          fifo_pop;
  logic          overflow_event;
  logic          wr_valid;
  logic [2:0]    wr_phase;
  logic          wr_parity;
  logic [7:0]    wr_addr;
  logic [255:0]  wr_data;
  logic [7:0]    slot_free;
  logic [1023:0] chain [5];

  logic [11:0]   scan_h;
  logic [11:0]   scan_row;
  logic          line_start;
  logic          pixel_active;
  logic          line_hsync;
  logic          line_vsync;
  logic          band_read;
  logic [5:0]    band_index;
  logic [63:0]   band_data;
  logic [3:0]    req_valid;
  logic [3:0]    req_parity;
  logic [11:0]   req_phase;
  logic [31:0]   req_addr;
  logic [11:0]   check_row;
  logic [3:0]    check_fetched;
  logic [2:0]    sample_lane;
  logic [5:0]    sample_wx;
  logic [5:0]    sample_wy;
  logic          sample_active;
  logic [1023:0] port_word;
  logic [3:0]    port_good;
  logic          race_event;
  logic          parity_event;
  logic [11:0]   race_row;

  logic          access_start;
  logic          access_write;
  logic [15:0]   access_address;
  logic [31:0]   access_wdata;
  logic [3:0]    access_wstrb;
  logic          access_done;
  logic          access_error;
  logic [31:0]   access_rdata;
  logic          jump_request;
  logic [11:0]   jump_line;
  logic          host_req;
  logic          host_we;
  logic [6:0]    host_entry;
  logic          host_half;
  logic [31:0]   host_wdata;
  logic          host_ack;
  logic          host_err;
  logic [31:0]   host_rdata;
  logic          host_in_reset;
  logic          jump_request_core;
  logic          host_req_core;
  logic [63:0]   band_sel;
  logic [63:0]   band_ready;
  logic [15:0]   update_state;

  // clocks
  // The mux and the divider are reset only while both rst_core_n and rst_cfg_n are low, because either
  // domain alone in reset still needs the core clock and clk_cfg to run its own reset synchronizers.
  assign power_on_reset_n = rst_core_n || rst_cfg_n;

  lsr_clock_mux clock_mux (
    .clk_a            (clk_a),
    .clk_b            (clk_b),
    .clk_sel          (clk_sel),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .power_on_reset_n (power_on_reset_n),
    .clk_core         (clk_core)
  );

  lsr_clock_divider clock_divider (
    .clk_core         (clk_core),
    .test_mode        (test_mode),
    .power_on_reset_n (power_on_reset_n),
    .clk_cfg          (clk_cfg)
  );

  lsr_clock_select link_clock_select (
    .clk_functional (clk_link),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_link_int)
  );

  assign cfg_clk_out = clk_cfg;

  // domain resets
  assign fifo_reset_n = rst_link_n && rst_core_n;

  lsr_reset_sync core_reset_sync (
    .clk           (clk_core),
    .reset_n_async (rst_core_n),
    .reset         (rst_core)
  );

  lsr_reset_sync cfg_reset_sync (
    .clk           (clk_cfg),
    .reset_n_async (rst_cfg_n),
    .reset         (rst_cfg)
  );

  lsr_reset_sync fifo_write_reset_sync (
    .clk           (clk_link_int),
    .reset_n_async (fifo_reset_n),
    .reset         (rst_fifo_wr)
  );

  lsr_reset_sync fifo_read_reset_sync (
    .clk           (clk_core),
    .reset_n_async (fifo_reset_n),
    .reset         (rst_fifo_rd)
  );

  // link path
  lsr_link_fifo link_fifo (
    .wr_clk         (clk_link_int),
    .wr_reset       (rst_fifo_wr),
    .link_data      (link_data),
    .rd_clk         (clk_core),
    .rd_reset       (rst_fifo_rd),
    .rd_valid       (fifo_valid),
    .rd_data        (fifo_data),
    .rd_pop         (fifo_pop),
    .overflow_event (overflow_event),
    .scan_en        (scan_en)
  );

  lsr_packer packer (
    .clk        (clk_core),
    .reset      (rst_fifo_rd),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_pop   (fifo_pop),
    .wr_valid   (wr_valid),
    .wr_phase   (wr_phase),
    .wr_parity  (wr_parity),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data),
    .slot_free  (slot_free),
    .scan_en    (scan_en)
  );

  // row store
  assign chain[0] = '0;

  for (genvar column = 0; column < 4; column++) begin : store

    lsr_store_column #(
      .COLUMN (column)
    ) store_column (
      .clk        (clk_core),
      .reset      (rst_core),
      .scan_en    (scan_en),
      .req_valid  (req_valid),
      .req_parity (req_parity),
      .req_phase  (req_phase),
      .req_addr   (req_addr),
      .chain_in   (chain[column]),
      .chain_out  (chain[column + 1]),
      .wr_valid   (wr_valid),
      .wr_phase   (wr_phase),
      .wr_parity  (wr_parity),
      .wr_addr    (wr_addr),
      .wr_data    (wr_data),
      .slot_free  (slot_free[2*column +: 2])
    );

  end

  // host requests into the core
  // The host registers are reset on clk_cfg edges, and at power-on the first of them comes after the
  // core has left its reset, so the core ignores their requests while the host domain is in reset.
  // The host reset is asserted asynchronously and is registered once before it gates them.
  always_ff @(posedge clk_core) begin
    host_in_reset <= rst_cfg;
  end

  assign jump_request_core = jump_request && !host_in_reset;
  assign host_req_core = host_req && !host_in_reset;

  // scan and sample
  lsr_scan_timing scan_timing (
    .clk          (clk_core),
    .reset        (rst_core),
    .jump_request (jump_request_core),
    .jump_line    (jump_line),
    .scan_h       (scan_h),
    .scan_row     (scan_row),
    .line_start   (line_start),
    .pixel_active (pixel_active),
    .line_hsync   (line_hsync),
    .line_vsync   (line_vsync)
  );

  lsr_coef_table coef_table (
    .clk          (clk_core),
    .reset        (rst_core),
    .scan_en      (scan_en),
    .band_read    (band_read),
    .band_index   (band_index),
    .band_data    (band_data),
    .host_req     (host_req_core),
    .host_we      (host_we),
    .host_entry   (host_entry),
    .host_half    (host_half),
    .host_wdata   (host_wdata),
    .host_ack     (host_ack),
    .host_err     (host_err),
    .host_rdata   (host_rdata),
    .band_sel     (band_sel),
    .band_ready   (band_ready),
    .update_state (update_state)
  );

  lsr_coord coord (
    .clk           (clk_core),
    .reset         (rst_core),
    .scan_en       (scan_en),
    .scan_h        (scan_h),
    .scan_row      (scan_row),
    .line_start    (line_start),
    .pixel_active  (pixel_active),
    .band_read     (band_read),
    .band_index    (band_index),
    .band_data     (band_data),
    .req_valid     (req_valid),
    .req_parity    (req_parity),
    .req_phase     (req_phase),
    .req_addr      (req_addr),
    .check_row     (check_row),
    .check_fetched (check_fetched),
    .sample_lane   (sample_lane),
    .sample_wx     (sample_wx),
    .sample_wy     (sample_wy),
    .sample_active (sample_active)
  );

  lsr_race_guard race_guard (
    .clk           (clk_core),
    .reset         (rst_core),
    .scan_en       (scan_en),
    .chain_in      (chain[4]),
    .check_row     (check_row),
    .check_fetched (check_fetched),
    .scan_row      (scan_row),
    .port_word     (port_word),
    .port_good     (port_good),
    .race_event    (race_event),
    .parity_event  (parity_event),
    .race_row      (race_row)
  );

  lsr_sampler sampler (
    .clk           (clk_core),
    .reset         (rst_core),
    .scan_en       (scan_en),
    .port_word     (port_word),
    .port_good     (port_good),
    .sample_lane   (sample_lane),
    .sample_wx     (sample_wx),
    .sample_wy     (sample_wy),
    .sample_active (sample_active),
    .line_hsync    (line_hsync),
    .line_vsync    (line_vsync),
    .pix_data      (pix_data),
    .pix_de        (pix_de),
    .pix_hsync     (pix_hsync),
    .pix_vsync     (pix_vsync)
  );

  // host interface
  lsr_axi_slave axi_slave (
    .clk            (clk_cfg),
    .reset          (rst_cfg),
    .scan_en        (scan_en),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  lsr_regs regs (
    .clk            (clk_cfg),
    .reset          (rst_cfg),
    .scan_en        (scan_en),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .race_event     (race_event),
    .parity_event   (parity_event),
    .overflow_event (overflow_event),
    .core_in_reset  (rst_core),
    .scan_row       (scan_row),
    .race_row       (race_row),
    .band_sel       (band_sel),
    .band_ready     (band_ready),
    .update_state   (update_state),
    .jump_request   (jump_request),
    .jump_line      (jump_line),
    .host_req       (host_req),
    .host_we        (host_we),
    .host_entry     (host_entry),
    .host_half      (host_half),
    .host_wdata     (host_wdata),
    .host_ack       (host_ack),
    .host_err       (host_err),
    .host_rdata     (host_rdata),
    .cfg_irq        (cfg_irq)
  );

  assign scan_out = '0;

endmodule
