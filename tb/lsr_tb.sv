`timescale 1ns/1ps

module lsr_tb;

  import lsr_tb_pkg::*;
  import lsr_fault_pkg::*;

  // pins
  logic        clk_a;
  logic        clk_b;
  logic        clk_link;
  logic        scan_clk;
  logic        clk_sel;
  logic        test_mode;
  logic        scan_en;
  logic        rst_core_n;
  logic        rst_link_n;
  logic        rst_cfg_n;
  logic [63:0] link_data;
  logic [29:0] pix_data;
  logic        pix_de;
  logic        pix_hsync;
  logic        pix_vsync;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        cfg_irq;
  logic        cfg_clk_out;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lsr dut (
    .clk_a        (clk_a),
    .clk_b        (clk_b),
    .clk_link     (clk_link),
    .scan_clk     (scan_clk),
    .clk_sel      (clk_sel),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
    .rst_cfg_n    (rst_cfg_n),
    .link_data    (link_data),
    .pix_data     (pix_data),
    .pix_de       (pix_de),
    .pix_hsync    (pix_hsync),
    .pix_vsync    (pix_vsync),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .cfg_irq      (cfg_irq),
    .cfg_clk_out  (cfg_clk_out),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  lsr_axi_master host (
    .clk    (cfg_clk_out),
    .reset_n(rst_cfg_n),
    .awaddr (s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata  (s_axi_wdata),
    .wstrb  (s_axi_wstrb),
    .wvalid (s_axi_wvalid),
    .wready (s_axi_wready),
    .bresp  (s_axi_bresp),
    .bvalid (s_axi_bvalid),
    .bready (s_axi_bready),
    .araddr (s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata  (s_axi_rdata),
    .rresp  (s_axi_rresp),
    .rvalid (s_axi_rvalid),
    .rready (s_axi_rready)
  );

  lsr_link_source source (
    .clk_link  (clk_link),
    .rst_link_n(rst_link_n),
    .rst_core_n(rst_core_n),
    .link_data (link_data)
  );

  lsr_panel_monitor monitor (
    .cfg_clk_out(cfg_clk_out),
    .clk_sel    (clk_sel),
    .rst_core_n (rst_core_n),
    .pix_data   (pix_data),
    .pix_de     (pix_de),
    .pix_hsync  (pix_hsync),
    .pix_vsync  (pix_vsync)
  );

  // clocks
  real period_a_ns = 0.986;
  real period_b_ns = 1.314;
  real period_link_ns = 2.222;
  real period_scan_ns = 10.0;

  // Runs that never select clk_b stop it after power-on, in its low phase, because each of its edges costs
  // simulation time. Both sources run through the power-on reset, as the mux needs.
  bit hold_b = 0;

  initial begin
    clk_a = 0;
    #(0.05);
    forever #(period_a_ns / 2.0) clk_a = ~clk_a;
  end

  initial begin
    clk_b = 0;
    #(0.21);
    forever begin
      #(period_b_ns / 2.0);
      if (hold_b && !clk_b)
        wait (!hold_b);
      clk_b = ~clk_b;
    end
  end

  initial begin
    clk_link = 0;
    #(0.37);
    forever #(period_link_ns / 2.0) clk_link = ~clk_link;
  end

  initial begin
    scan_clk = 0;
    #(1.3);
    forever #(period_scan_ns / 2.0) scan_clk = ~scan_clk;
  end

  /* verilator public_flat_rw_on */
  string test_name;
  logic [3:0] irq_enable;
  real watchdog_ns = 400000.0;
  /* verilator public_off */

  // results, printed by a process of their own whoever ends the bench
  bit bench_ready = 0;

  initial begin
    wait (bench_ready);
    wait (bench_over);
    $display("summary: %0d lines checked (%0d pixels, %0d not determinable), %0d active lines unchecked",
             checked_lines, checked_pixels, unsure_pixels, unchecked_active_lines);
    $display("summary: %0d rows sent, %0d rows finished late, %0d clock phases checked", source_rows_sent,
             source_late_rows, monitor.phases_checked);
    report_latency();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  end

  // line start to first pixel at the pins, for each mode that the run scanned; its failures are printed
  // even after the limit on printed failures
  function automatic void report_latency();
    string mode [2] = '{"func120", "func90"};
    string failure;
    for (int source = 0; source < 2; source++) begin
      int lines = monitor.latency_lines[source];
      int low = monitor.latency_low[source];
      int high = monitor.latency_high[source];
      if (lines == 0)
        continue;
      if (low == high)
        $display("latency %s: %0d core cycles from line start to first pixel at the pins (limit %0d), %0d lines",
                 mode[source], low, PIXEL_LATENCY_LIMIT, lines);
      else
        failure = $sformatf("latency %s: %0d to %0d core cycles from line start to first pixel over %0d lines",
                            mode[source], low, high, lines);
      if (high > PIXEL_LATENCY_LIMIT)
        failure = $sformatf("latency %s: up to %0d core cycles from line start to first pixel, limit %0d",
                            mode[source], high, PIXEL_LATENCY_LIMIT);
      if (failure != "") begin
        errors++;
        $display("BENCH FAIL %s", failure);
        failure = "";
      end
    end
    if (monitor.latency_lines[0] > 0 && monitor.latency_lines[1] > 0
        && monitor.latency_low[0] != monitor.latency_low[1]) begin
      errors++;
      $display("BENCH FAIL latency differs between the modes: %0d core cycles in func120, %0d in func90",
               monitor.latency_low[0], monitor.latency_low[1]);
    end
  endfunction

  task automatic end_bench();
    bench_over = 1;
    wait (0);
  endtask

  initial begin
    #(watchdog_ns);
    fail("watchdog: the test did not finish");
    bench_over = 1;
  end

  // waits on the scan position seen at the pins, served by one process so that the loop is built once
  /* verilator public_flat_rw_on */
  int wait_requests = 0;
  int wait_served = 0;
  int wait_target_line;
  int wait_target_cycle;
  /* verilator public_off */

  task automatic wait_line(int line, int cycle = 0);
    wait_target_line = line;
    wait_target_cycle = cycle;
    wait_requests++;
    wait (wait_served == wait_requests);
  endtask

  initial begin
    forever begin
      int lines_seen;
      int last;
      wait (wait_requests != wait_served);
      lines_seen = 0;
      last = mon_line;
      while (!(mon_synced && mon_line == wait_target_line && mon_c >= wait_target_cycle)) begin
        @(cfg_clk_out);
        if (mon_line != last) begin
          lines_seen++;
          last = mon_line;
        end
        if (lines_seen > 64) begin
          fail($sformatf("line %0d, cycle %0d never came", wait_target_line, wait_target_cycle));
          end_bench();
        end
      end
      wait_served++;
    end
  end

  task automatic wait_cycle(int cycle);
    int line = mon_line;
    if (mon_c > cycle)
      line = (line + 1) % FRAME_LINES;
    if (jump_pending && mon_c > cycle)
      line = jump_target;
    wait_line(line, cycle);
  endtask

  // a window of the line after its last fetch and before the next line start
  task automatic wait_quiet();
    if (!(mon_synced && mon_c >= 2800 && mon_c <= 3100))
      wait_cycle(2800);
  endtask

  task automatic wait_active_part();
    if (!(mon_synced && mon_c >= 100 && mon_c <= 2300))
      wait_cycle(100);
  endtask

  // host accesses, served by one process for the same reason
  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_CHECK = 2;
  localparam int ACCESS_TABLE_WRITE = 3;
  localparam int ACCESS_FINAL_WRITE = 4;
  localparam int ACCESS_TABLE_READ = 5;
  localparam int ACCESS_UPDATE = 6;
  localparam int ACCESS_TABLE_STATE = 7;
  localparam int ACCESS_FLAGS = 8;
  localparam int ACCESS_CLEAR = 9;
  localparam int ACCESS_SCAN_ROW = 10;
  localparam int ACCESS_JUMP = 11;

  /* verilator public_flat_rw_on */
  int access_requests = 0;
  int access_served = 0;
  int access_kind;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [31:0] access_mask;
  logic [3:0] access_strobe;
  logic [1:0] access_expected;
  int access_entry;
  int access_half;
  band_t access_band;
  string access_what;
  logic [31:0] access_result;
  /* verilator public_off */

  task automatic request_access(int kind, logic [15:0] address, logic [31:0] data, logic [31:0] mask,
                                logic [3:0] strobe, logic [1:0] expected, string what);
    access_kind = kind;
    access_address = address;
    access_data = data;
    access_mask = mask;
    access_strobe = strobe;
    access_expected = expected;
    access_what = what;
    access_requests++;
    wait (access_served == access_requests);
  endtask

  task automatic serve_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected,
                             string what);
    logic [1:0] response;
    bit completed;
    host.write(address, data, strobe, response, completed);
    if (!completed)
      fail($sformatf("%s: write to %h did not complete", what, address));
    else if (response !== expected)
      fail($sformatf("%s: write to %h answered %b, expected %b", what, address, response, expected));
  endtask

  task automatic serve_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected,
                            input string what);
    logic [1:0] response;
    bit completed;
    host.read(address, data, response, completed);
    if (!completed)
      fail($sformatf("%s: read of %h did not complete", what, address));
    else if (response !== expected)
      fail($sformatf("%s: read of %h answered %b, expected %b", what, address, response, expected));
  endtask

  task automatic serve_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    serve_read(address, data, OKAY, what);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  // table window, with the response and the effect taken from the table model
  task automatic guard_band_read(int band);
    if (mon_synced && mon_line == band_read_line(band) && mon_c > 2400)
      wait_cycle(20);
  endtask

  task automatic serve_table_write(int entry, int half, logic [31:0] data, logic [3:0] strobe, string what);
    logic [1:0] response;
    logic [1:0] expected;
    bit completed;
    guard_band_read(entry / 2);
    host.write(TABLE_BASE + 16'(entry * 8 + half * 4), data, strobe, response, completed);
    expected = table_write_model(entry, half, data, strobe);
    if (!completed)
      fail($sformatf("%s: entry %0d half %0d did not complete", what, entry, half));
    else if (response !== expected)
      fail($sformatf("%s: entry %0d half %0d answered %b, expected %b", what, entry, half, response, expected));
  endtask

  // the last write of an update issued in its band's read line, modelled before it can reach the table
  task automatic serve_final_write(int band, logic [31:0] data, string what);
    logic [1:0] response;
    bit completed;
    if (table_write_model(2 * band + 1, 1, data, 4'hF) != OKAY)
      fail($sformatf("%s: the bench's update of band %0d is out of order", what, band));
    meet_armed = 1;
    meet_band = band;
    meet_outcome = 0;
    host.write(TABLE_BASE + 16'(band * 16 + 12), data, 4'hF, response, completed);
    if (!completed || response !== OKAY)
      fail($sformatf("%s: final write of band %0d answered %b", what, band, response));
  endtask

  task automatic serve_table_read(int entry, int half, string what);
    logic [31:0] data;
    logic [31:0] expected;
    bit known;
    guard_band_read(entry / 2);
    if (core_in_reset) begin
      serve_read(TABLE_BASE + 16'(entry * 8 + half * 4), data, SLVERR, what);
      return;
    end
    serve_read(TABLE_BASE + 16'(entry * 8 + half * 4), data, OKAY, what);
    known = table_read_model(entry, half, expected);
    if (known && data !== expected)
      fail($sformatf("%s: entry %0d half %0d reads %h, expected %h", what, entry, half, data, expected));
  endtask

  task automatic serve_update(int band, band_t coef, string what);
    logic [63:0] even = band_entry(coef, 0);
    logic [63:0] odd = band_entry(coef, 1);
    serve_table_write(2 * band, 0, even[31:0], 4'hF, what);
    serve_table_write(2 * band, 1, even[63:32], 4'hF, what);
    serve_table_write(2 * band + 1, 0, odd[31:0], 4'hF, what);
    serve_table_write(2 * band + 1, 1, odd[63:32], 4'hF, what);
  endtask

  // the model is read after the wait, since a band read may fall into it
  task automatic serve_table_state(string what);
    logic [63:0] select;
    logic [63:0] ready;
    wait_active_part();
    select = select_bits();
    ready = ready_bits();
    serve_check(REG_BAND_SELECT_LO, select[31:0], '1, {what, ": band select low"});
    serve_check(REG_BAND_SELECT_HI, select[63:32], '1, {what, ": band select high"});
    serve_check(REG_BAND_READY_LO, ready[31:0], '1, {what, ": band ready low"});
    serve_check(REG_BAND_READY_HI, ready[63:32], '1, {what, ": band ready high"});
    serve_check(REG_UPDATE_STATE, update_state_model(), '1, {what, ": update state"});
  endtask

  // status flags against the scoreboard's expectation
  task automatic serve_flags(bit need_certain, string what);
    logic [31:0] status;
    logic [31:0] race_row;
    logic [3:0] certain;
    logic [3:0] expected;
    wait_quiet();
    serve_read(REG_STATUS, status, OKAY, what);
    certain = {1'b1, expect_overflow != MAYBE, expect_parity != MAYBE, expect_race != MAYBE};
    expected = {expect_core_reset, expect_overflow == SURE, expect_parity == SURE, expect_race == SURE};
    if (need_certain && certain != 4'hF)
      fail($sformatf("%s: the bench cannot predict every flag (race %0d, parity %0d, overflow %0d)", what,
                     expect_race, expect_parity, expect_overflow));
    for (int index = 0; index < 4; index++) begin
      if (certain[index] && status[index] !== expected[index])
        fail($sformatf("%s: STATUS[%0d] is %b, expected %b (line %0d)", what, index, status[index], expected[index],
                       mon_line));
    end
    if (status[8] !== core_in_reset)
      fail($sformatf("%s: STATUS.core_in_reset is %b", what, status[8]));
    if (status[31:9] !== '0 || status[7:4] !== '0)
      fail($sformatf("%s: STATUS reserved bits set (%h)", what, status));
    serve_read(REG_RACE_ROW, race_row, OKAY, what);
    if (race_row_known && race_row !== 32'(expect_race_row))
      fail($sformatf("%s: RACE_ROW reads %0d, expected %0d", what, race_row, expect_race_row));
    if (certain == 4'hF && cfg_irq !== |(expected & irq_enable))
      fail($sformatf("%s: cfg_irq is %b with STATUS %h and IRQ_ENABLE %h", what, cfg_irq, status, irq_enable));
  endtask

  task automatic serve_clear(logic [3:0] mask, string what);
    wait_quiet();
    serve_write(REG_STATUS, {28'd0, mask}, 4'hF, OKAY, what);
    if (mask[0])
      expect_race = NONE;
    if (mask[1])
      expect_parity = NONE;
    if (mask[2])
      expect_overflow = NONE;
    if (mask[3] && !core_in_reset)
      expect_core_reset = 0;
  endtask

  task automatic serve_scan_row(string what);
    logic [31:0] data;
    wait_active_part();
    serve_read(REG_SCAN_ROW, data, OKAY, what);
    if (data !== 32'(mon_line))
      fail($sformatf("%s: SCAN_ROW reads %0d, the pins show line %0d", what, data, mon_line));
  endtask

  // a scan jump lands on the next line start, so it is issued well before the line ends
  task automatic serve_jump(int line);
    if (!(mon_synced && mon_c >= 100 && mon_c <= 3000))
      wait_cycle(100);
    serve_write(REG_SCAN_JUMP, 32'h8000_0000 | 32'(line), 4'hF, OKAY, "scan jump");
    if (mon_c > 3150)
      fail("scan jump completed too late in the line");
    jump_pending = 1;
    jump_target = line;
  endtask

  initial begin
    forever begin
      wait (access_requests != access_served);
      case (access_kind)
        ACCESS_WRITE: serve_write(access_address, access_data, access_strobe, access_expected, access_what);
        ACCESS_READ: serve_read(access_address, access_result, access_expected, access_what);
        ACCESS_CHECK: serve_check(access_address, access_data, access_mask, access_what);
        ACCESS_TABLE_WRITE: serve_table_write(access_entry, access_half, access_data, access_strobe, access_what);
        ACCESS_FINAL_WRITE: serve_final_write(access_entry, access_data, access_what);
        ACCESS_TABLE_READ: serve_table_read(access_entry, access_half, access_what);
        ACCESS_UPDATE: serve_update(access_entry, access_band, access_what);
        ACCESS_TABLE_STATE: serve_table_state(access_what);
        ACCESS_FLAGS: serve_flags(access_mask[0], access_what);
        ACCESS_CLEAR: serve_clear(access_data[3:0], access_what);
        ACCESS_SCAN_ROW: serve_scan_row(access_what);
        default: serve_jump(access_entry);
      endcase
      access_served++;
    end
  end

  task automatic reg_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected,
                           string what);
    request_access(ACCESS_WRITE, address, data, '0, strobe, expected, what);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data, input logic [1:0] expected,
                          input string what);
    request_access(ACCESS_READ, address, '0, '0, '0, expected, what);
    data = access_result;
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    request_access(ACCESS_CHECK, address, expected, mask, '0, OKAY, what);
  endtask

  task automatic table_write(int entry, int half, logic [31:0] data, logic [3:0] strobe = 4'hF,
                             string what = "table write");
    access_entry = entry;
    access_half = half;
    request_access(ACCESS_TABLE_WRITE, '0, data, '0, strobe, OKAY, what);
  endtask

  task automatic final_write(int band, band_t coef, string what);
    logic [63:0] odd = band_entry(coef, 1);
    access_entry = band;
    request_access(ACCESS_FINAL_WRITE, '0, odd[63:32], '0, 4'hF, OKAY, what);
  endtask

  task automatic table_read_check(int entry, int half, string what = "table read");
    access_entry = entry;
    access_half = half;
    request_access(ACCESS_TABLE_READ, '0, '0, '0, '0, OKAY, what);
  endtask

  task automatic update_band(int band, band_t coef, string what = "band update");
    access_entry = band;
    access_band = coef;
    request_access(ACCESS_UPDATE, '0, '0, '0, '0, OKAY, what);
  endtask

  // writes 1 to 3 of an update, the last one left to final_write
  task automatic begin_update(int band, band_t coef);
    logic [63:0] even = band_entry(coef, 0);
    logic [63:0] odd = band_entry(coef, 1);
    table_write(2 * band, 0, even[31:0]);
    table_write(2 * band, 1, even[63:32]);
    table_write(2 * band + 1, 0, odd[31:0]);
  endtask

  task automatic check_table_registers(string what);
    request_access(ACCESS_TABLE_STATE, '0, '0, '0, '0, OKAY, what);
  endtask

  task automatic check_flags(string what, bit need_certain = 0);
    request_access(ACCESS_FLAGS, '0, '0, 32'(need_certain), '0, OKAY, what);
  endtask

  task automatic clear_flags(logic [3:0] mask, string what);
    request_access(ACCESS_CLEAR, '0, 32'(mask), '0, '0, OKAY, what);
  endtask

  task automatic check_scan_row(string what);
    request_access(ACCESS_SCAN_ROW, '0, '0, '0, '0, OKAY, what);
  endtask

  task automatic jump_to(int line);
    access_entry = line;
    request_access(ACCESS_JUMP, '0, '0, '0, '0, OKAY, "scan jump");
  endtask

  task automatic set_irq_enable(logic [3:0] value);
    reg_write(REG_IRQ_ENABLE, {28'd0, value}, 4'hF, OKAY, "irq enable");
    irq_enable = value;
  endtask

  task automatic check_clean(string what);
    check_flags(what, 1);
    if (expect_race != NONE || expect_parity != NONE || expect_overflow != NONE)
      fail($sformatf("%s: the scoreboard expects an event", what));
  endtask

  // power-on: the host domain leaves reset first, so the core clock runs while the core is still reset
  task automatic power_on(bit select_b, int seed);
    source_seed = seed;
    period_a_ps = int'(period_a_ns * 1000.0);
    period_b_ps = int'(period_b_ns * 1000.0);
    irq_enable = 0;
    clk_sel = select_b;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_link_n = 0;
    rst_cfg_n = 0;
    #(25.0);
    rst_cfg_n = 1;
    rst_link_n = 1;
    expect_core_reset = 1;
    repeat (20) @(posedge cfg_clk_out);
    #(0.1);
    rst_core_n = 1;
    core_in_reset = 0;
    hold_b = !select_b && test_name != "switch";
  endtask

  task automatic start(bit select_b, int seed = 1);
    power_on(select_b, seed);
    start_checks();
  endtask

  task automatic start_checks();
    reg_check(REG_ID, ID_VALUE, '1, "identification");
    reg_check(REG_STATUS, 32'h8, 32'hF, "status after power-on");

    // core-reset flag from power-on, its interrupt, and W1C without and with the byte strobe
    set_irq_enable(4'h8);
    repeat (2) @(posedge cfg_clk_out);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low with the core-reset flag set and enabled");
    reg_write(REG_STATUS, 32'hF, 4'hE, OKAY, "status W1C without byte 0");
    reg_check(REG_STATUS, 32'h8, 32'h10F, "status after a strobeless W1C");
    set_irq_enable(4'h0);
    repeat (2) @(posedge cfg_clk_out);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high with its enable cleared");
    wait (mon_synced);
    clear_flags(4'hF, "clear after power-on");
    check_scan_row("first frame");
  endtask

  task automatic start_with(bit select_b, band_t band0);
    start(select_b);
    update_band(0, band0);
    check_table_registers("band 0 marked");
  endtask

  // back to the frame's last blanking lines, so that band 0 is read again
  task automatic replay_band0();
    jump_to(FRAME_LINES - 2);
    wait_line(FRAME_LINES - 2, 0);
    wait_line(0, 0);
  endtask

  // workload

  task automatic test_workload();
    band_t warp = make_band(-CENTRE * 4259 + 1234, -CENTRE * ONE - CENTRE * 9 + 1229, 4259, 9, -9, 4259);
    real figure;
    start_with(0, warp);
    source_gap_permille = 60;
    wait_line(FRAME_LINES - 1, 100);
    measure_on = 1;
    wait_line(8, 100);
    measure_on = 0;
    wait_line(9, 0);
    check_clean("workload");
    if (unsure_pixels != 0)
      fail($sformatf("workload: %0d pixels could not be predicted", unsure_pixels));
    if (measure_rejected != 0 || measure_lines != 9 || measure_pixels != longint'(measure_lines) * IMAGE_SIZE)
      fail($sformatf("workload: %0d pixels over %0d whole checked lines, %0d lines not checked whole",
                     measure_pixels, measure_lines, measure_rejected));
    figure = real'(measure_pixels) * 2560.0 / 2600.0 / measure_ns * 1000.0;
    $display("FIGURE mpixel_per_s %0.1f", figure);
    $display("FIGURE window_from_ns %0.1f", window_from_ns);
    $display("FIGURE window_to_ns %0.1f", window_to_ns);
  endtask

  // clock switch under load, both ways

  task automatic test_switch();
    band_t slow = make_band(-CENTRE * 3072 + 700, -CENTRE * ONE + 300, 3072, 5, -5, ONE);
    start_with(0, slow);
    source_gap_permille = 30;
    wait_line(0, 1500);
    clk_sel = 1;
    wait_line(12, 0);
    check_clean("twelve lines after the switch to clk_b");
    wait_line(12, 2900);
    clk_sel = 0;
    wait_line(24, 0);
    check_clean("twelve lines after the switch to clk_a");

    // short switches, with the phase between the two sources stepped by 173 ps
    for (int index = 0; index < 24; index++) begin
      #(5.0 + 0.173 * index);
      clk_sel = !clk_sel;
      #(1.0);
      wait (!monitor.switching);
    end
    wait_line(26, 0);
    check_clean("two lines after the short switches");
    if (monitor.switching)
      fail("clock switch never settled");
    if (unsure_pixels != 0)
      fail($sformatf("switch: %0d pixels could not be predicted", unsure_pixels));
  endtask

  // sustained 90 Hz at the smallest step, with the link at its full rate

  task automatic test_func90();
    band_t step_low = make_band(-CENTRE * 3072 + 100, -CENTRE * ONE + 2000, 3072, -3, 0, ONE);
    start_with(1, step_low);
    source_gap_permille = 0;
    wait_line(7, 0);
    check_clean("sustained 90 Hz");
    if (unsure_pixels != 0)
      fail($sformatf("90 Hz: %0d pixels could not be predicted", unsure_pixels));
  endtask

  // each reset alone in mid-traffic

  task automatic pulse_link_reset(real release_after_edge = 0.1);
    @(posedge clk_link);
    #(0.1);
    rst_link_n = 0;
    repeat (12) @(posedge clk_link);
    #(release_after_edge);
  endtask

  // The core reset ends 0.1 ns after a cfg_clk_out edge, as the host's first access after it expects, and the
  // edge is picked so that the release also falls the given time after a clk_link edge.
  task automatic wait_core_release(real release_after_edge);
    real link_edge;
    real offset;
    do begin
      @(posedge clk_link);
      link_edge = $realtime;
      @(posedge cfg_clk_out);
      offset = $realtime + 0.1 - link_edge;
    end while (offset < release_after_edge - 0.15 || offset > release_after_edge + 0.15);
    #(0.1);
  endtask

  // The row was sent from a frame start sampled at the given clk_link edge after a reset. A block that takes
  // that pair when it should drop it, or the reverse, differs from the scoreboard in the lines that read the row.
  task automatic check_first_pair(int mismatches_before, int row, string reset_name, string edge_name);
    if (pixel_mismatches != mismatches_before)
      fail($sformatf("row %0d, from a frame start sampled at the %s clk_link edge after %s rose, is wrong in %0d pixels",
                     row, edge_name, reset_name, pixel_mismatches - mismatches_before));
  endtask

  task automatic test_resets();
    band_t torn = identity_band(0, 777, 333);
    band_t fresh = identity_band(0, -1500, 700);
    logic [63:0] torn_even = band_entry(torn, 0);
    logic [63:0] torn_odd = band_entry(torn, 1);
    logic [63:0] fresh_even = band_entry(fresh, 0);
    logic [63:0] fresh_odd = band_entry(fresh, 1);
    logic [1:0] response;
    logic [31:0] data;
    bit completed;
    int accepted;
    int mismatches;

    // The source drives a pair at each falling clk_link edge. After a release a quarter period after a rising
    // edge, its next pair is sampled at the first edge, and after one a quarter period before, at the second.
    real first_edge = period_link_ns / 4.0;
    real second_edge = period_link_ns * 3.0 / 4.0;

    // lines read rows r + 4 and r + 5, so that a row is read soon after it is sent
    start_with(0, make_band(-CENTRE * ONE, 2047 * ONE, ONE, 0, 0, 0));
    set_irq_enable(4'hF);
    source_gap_permille = 40;

    // row 7 is cut by a link reset and sent again from a frame start sampled at the second clk_link edge after it
    wait_line(0, 1000);
    mismatches = pixel_mismatches;
    pulse_link_reset(second_edge);
    source_abort = 1;
    source_jobs.delete();
    source_believes_synced = 0;
    source_push(7, 1);
    source_resync_row = 7;
    rst_link_n = 1;
    wait_line(4, 0);
    check_first_pair(mismatches, 7, "rst_link_n", "second");

    // a link reset that the source does not know of: the rest of row 12 is dropped, up to the frame start
    // that begins row 13
    wait_line(5, 1000);
    source_auto = 0;
    pulse_link_reset(first_edge);
    rst_link_n = 1;
    wait_line(5, 3000);
    source_auto = 1;
    source_believes_synced = 0;
    wait_line(8, 0);
    check_flags("row dropped after a link reset", 1);
    if (expect_race != SURE || expect_race_row != 8)
      fail("link reset: the scoreboard expected no lost row");
    check_scan_row("after the link resets");
    check_table_registers("after the link resets");
    clear_flags(4'h1, "clear link reset races");

    // Row 17 is cut by a link reset and sent again from a frame start sampled at the first clk_link edge after
    // it. That pair is dropped, and the rest of the row with it, up to the frame start that begins row 18.
    wait_line(10, 1000);
    mismatches = pixel_mismatches;
    pulse_link_reset(first_edge);
    source_abort = 1;
    source_jobs.delete();
    source_believes_synced = 0;
    source_push(17, 1);
    source_resync_row = 17;
    rst_link_n = 1;
    wait_line(14, 0);
    check_first_pair(mismatches, 17, "rst_link_n", "first");
    check_flags("row lost with a frame start at the first clk_link edge", 1);
    if (expect_race != SURE || expect_race_row != 13)
      fail("link reset: the scoreboard expected row 17 to be taken");
    clear_flags(4'h1, "clear the race of row 17");

    // core reset with the host in the middle of a band update, and a table write accepted just before it
    wait_line(15, 200);
    table_write(0, 0, torn_even[31:0]);
    table_write(0, 1, torn_even[63:32]);
    wait_cycle(1200);
    accepted = host.accept_count;
    fork
      host.write(TABLE_BASE + 16'h0008, torn_odd[31:0], 4'hF, response, completed);
      begin
        wait (host.accept_count != accepted);
        #(0.1);
        rst_core_n = 0;
        core_reset_model();
        expect_core_reset = 1;
      end
    join
    if (!completed || response !== SLVERR)
      fail($sformatf("table write in flight at a core reset answered %b", response));

    // accesses while the core is in reset
    table_write(4, 0, 32'h1234_5678, 4'hF, "table write in core reset");
    table_read_check(0, 0, "table read in core reset");
    reg_write(REG_SCAN_JUMP, 32'h8000_0005, 4'hF, SLVERR, "scan jump in core reset");
    reg_check(REG_ID, ID_VALUE, '1, "identification in core reset");
    reg_check(REG_STATUS, 32'h108, 32'h108, "status in core reset");
    repeat (2) @(posedge cfg_clk_out);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low while the core-reset flag is set and enabled");
    reg_write(REG_STATUS, 32'h8, 4'hF, OKAY, "clear core-reset flag in core reset");
    reg_check(REG_STATUS, 32'h108, 32'h108, "core-reset flag while the core is still in reset");
    repeat (40) @(posedge clk_link);

    // Release with a table write in the first cycle after it and a frame start sampled at the second clk_link
    // edge. Row 0 is not sent again, so line 0 shows whether that first pair was taken.
    wait_core_release(second_edge);
    source_abort = 1;
    source_jobs.delete();
    source_believes_synced = 0;
    source_push(0, 1);
    source_resync_row = 0;
    source_drop_row = 0;
    rst_core_n = 1;
    core_in_reset = 0;
    table_write(0, 0, fresh_even[31:0], 4'hF, "table write in the first cycle after a core reset");
    wait (mon_synced);
    if (mon_line != RESTART_LINE)
      fail($sformatf("scan restarted at line %0d", mon_line));
    check_table_registers("after the core reset");
    check_scan_row("after the core reset");
    table_write(0, 1, fresh_even[63:32]);
    table_write(1, 0, fresh_odd[31:0]);
    table_write(1, 1, fresh_odd[63:32]);
    check_table_registers("band 0 rewritten after the core reset");
    reg_check(REG_RACE_ROW, 0, '1, "race row after the core reset");
    check_flags("core-reset flag", 0);
    if (cfg_irq !== 1'b1)
      fail("cfg_irq low after a core reset");
    clear_flags(4'h8, "clear core-reset flag");
    repeat (3) @(posedge cfg_clk_out);
    if (cfg_irq !== 1'b0 && expect_race == NONE && expect_parity == NONE)
      fail("cfg_irq stays high after the flags are cleared");
    wait_line(FRAME_LINES - 1, 2800);
    clear_flags(4'h7, "clear events of the restart");
    mismatches = pixel_mismatches;
    wait_line(1, 0);
    check_first_pair(mismatches, 0, "rst_core_n", "second");
    wait_line(2, 0);
    check_clean("first lines after the core reset");
    clear_flags(4'h7, "clear before the host reset");

    // host reset with a table read in flight, while the scan runs on
    wait_line(3, 1000);
    accepted = host.accept_count;
    fork
      host.read(TABLE_BASE, data, response, completed);
      begin
        wait (host.accept_count != accepted);
        #(0.1);
        rst_cfg_n = 0;
      end
    join
    expect_race = NONE;
    expect_parity = NONE;
    expect_overflow = NONE;
    expect_core_reset = 0;
    irq_enable = 0;
    repeat (3) @(posedge cfg_clk_out);
    repeat (16) begin
      @(posedge cfg_clk_out);
      #(0.3);
      if (s_axi_awready || s_axi_wready || s_axi_arready || cfg_irq)
        fail("host port ready or interrupt high in host reset");
    end
    @(posedge cfg_clk_out);
    #(0.1);
    rst_cfg_n = 1;
    reg_check(REG_STATUS, 32'h0, '1, "status read in the first cycle after a host reset");
    reg_check(REG_IRQ_ENABLE, 32'h0, '1, "irq enable after a host reset");
    table_read_check(0, 0, "table read after a host reset");
    check_table_registers("after the host reset");
    check_scan_row("after the host reset");
    wait_line(4, 0);
    check_clean("lines after the host reset");

    // A short core reset while row 12 is sent, followed by a lone frame-start pair sampled at the first
    // clk_link edge and by row 1 of another image with line start alone. Both must be dropped, so the slot
    // keeps row 1 of the frame before, which the identity band reads in lines 0 and 1. A link side that took
    // the frame start would store the other image there, and one that missed the reset would store row 1 as
    // row 13, in the same slot.
    wait_line(5, 1000);
    @(posedge cfg_clk_out);
    #(0.1);
    rst_core_n = 0;
    core_reset_model();
    expect_core_reset = 1;
    repeat (16) @(posedge cfg_clk_out);
    wait_core_release(first_edge);
    source_abort = 1;
    source_jobs.delete();
    source_push(0, 0);
    source_seed++;
    source_push(1, 1);
    source_seed--;
    source_drop_row = 1;
    mismatches = pixel_mismatches;
    rst_core_n = 1;
    core_in_reset = 0;
    wait (mon_synced);
    update_band(0, identity_band(0), "band 0 after the second core reset");
    clear_flags(4'h8, "clear the second core-reset flag");
    wait_line(2, 0);
    check_first_pair(mismatches, 1, "rst_core_n", "first");
    check_clean("frame start at the first clk_link edge and a row without one after a core reset");
  endtask

  // image edges

  // The bottom edge is scanned first. Band 63 is read in line 2519, and a jump from there takes its start
  // point to line 2558, which is half a row into the bottom edge, and it steps to the identity at 2559.
  task automatic test_edges();
    band_t bottom = make_band(-CENTRE * ONE - 1024, (IMAGE_SIZE - 1 - CENTRE) * ONE + 2048, ONE, 0, 1024, -2048);
    band_t shifted = make_band(-CENTRE * ONE - 1024, -CENTRE * ONE - 2048, ONE + 1, 0, 0, ONE);
    power_on(0, 1);
    source_mode = SOURCE_OFF;
    repeat (4) @(posedge clk_link);
    source_push(IMAGE_SIZE - 1, 1);
    start_checks();
    update_band(BANDS - 1, bottom);
    update_band(0, identity_band(0));
    check_table_registers("bands 0 and 63 marked");

    // Line 2519 runs with the start point and increments left from power-on, which may dwell on one bank
    // and hold the writer, so row 2559 is complete before it starts.
    wait_line(RESTART_LINE + 2, 100);
    jump_to(IMAGE_SIZE - BAND_LINES - 1);
    wait_line(IMAGE_SIZE - BAND_LINES - 1, 100);
    jump_to(IMAGE_SIZE - 2);
    clear_flags(4'h3, "clear the fetches of a band never read");
    wait_line(IMAGE_SIZE, 0);

    // rows 0 to 6 for the top edge, while the blanking and the vertical sync pass
    for (int row = 0; row < LINK_LEAD; row++)
      source_push(row, 1);
    jump_to(VSYNC_FIRST - 1);
    wait_line(VSYNC_LAST + 1, 100);
    jump_to(FRAME_LINES - 2);
    wait_line(0, 0);
    source_mode = SOURCE_FOLLOW;

    // identity at line 0, then the shift at the top, left and right edges
    update_band(0, shifted);
    replay_band0();
    wait_line(0, 2800);
    check_clean("image edges");
    if (unsure_pixels != 0)
      fail($sformatf("edges: %0d pixels could not be predicted", unsure_pixels));
    if (checked_lines != 4)
      fail($sformatf("edges: %0d lines checked, expected lines 2558, 2559 and line 0 twice", checked_lines));
  endtask

  // host table rules, register access rules, update protocol seen in the pixels

  task automatic test_table();
    band_t pose_zero = identity_band(0, 400, 100);
    band_t pose_a = identity_band(0, -900, 500);
    band_t pose_b = identity_band(0, 1300, -700);
    band_t pose_c = identity_band(0, 2100, 1500);
    band_t pose_d = identity_band(0, -2600, -1200);
    logic [63:0] even;
    logic [63:0] odd;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit completed;

    start(0);

    // registers
    reg_write(REG_ID, 32'h0, 4'hF, OKAY, "write to identification");
    reg_check(REG_ID, ID_VALUE, '1, "identification after a write");
    reg_write(REG_IRQ_ENABLE, 32'hF, 4'hE, OKAY, "irq enable without its byte strobe");
    reg_check(REG_IRQ_ENABLE, 32'h0, '1, "irq enable unchanged");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF, OKAY, "irq enable all ones");
    reg_check(REG_IRQ_ENABLE, 32'hF, '1, "irq enable reserved bits");
    irq_enable = 4'hF;
    host.transfer(1, REG_IRQ_ENABLE, 32'h5, 4'hF, 1, REG_IRQ_ENABLE, write_response, read_response, data, completed);
    if (!completed || write_response !== OKAY || read_response !== OKAY || data !== 32'h5)
      fail($sformatf("write and read in one cycle: %b %b %h", write_response, read_response, data));
    irq_enable = 4'h5;
    set_irq_enable(4'h0);
    reg_check(REG_SCAN_JUMP, 32'h0, '1, "scan jump reads 0");
    reg_write(REG_RACE_ROW, 32'hFFFF_FFFF, 4'hF, OKAY, "write to race row");
    reg_write(REG_BAND_SELECT_LO, 32'hFFFF_FFFF, 4'hF, OKAY, "write to band select");
    reg_write(REG_BAND_SELECT_HI, 32'hFFFF_FFFF, 4'hF, OKAY, "write to band select");
    reg_write(REG_BAND_READY_LO, 32'hFFFF_FFFF, 4'hF, OKAY, "write to band ready");
    reg_write(REG_BAND_READY_HI, 32'hFFFF_FFFF, 4'hF, OKAY, "write to band ready");
    reg_write(REG_UPDATE_STATE, 32'hFFFF_FFFF, 4'hF, OKAY, "write to update state");
    reg_write(REG_SCAN_ROW, 32'h0, 4'hF, OKAY, "write to scan row");
    reg_check(REG_RACE_ROW, 32'h0, '1, "race row unchanged");
    check_table_registers("read-only registers unchanged");
    check_scan_row("scan row unchanged");

    reg_read(16'h002C, data, SLVERR, "unmapped read");
    if (data !== 0)
      fail("unmapped read returns data");
    reg_read(16'h0FFC, data, SLVERR, "unmapped read");
    reg_read(16'h1400, data, SLVERR, "read past the table");
    if (data !== 0)
      fail("read past the table returns data");
    reg_read(16'hFFFC, data, SLVERR, "unmapped read");
    reg_write(16'h002C, 32'h1, 4'hF, SLVERR, "unmapped write");
    reg_write(16'h1400, 32'h1, 4'hF, SLVERR, "write past the table");
    reg_write(16'h8000, 32'h1, 4'hF, SLVERR, "unmapped write");

    // interrupt with no flag set
    reg_write(REG_STATUS, 32'h0, 4'hF, OKAY, "status write of zeros");
    set_irq_enable(4'hF);
    reg_check(REG_STATUS, 32'h0, 32'hF, "status stays clear");
    repeat (2) @(posedge cfg_clk_out);
    if (cfg_irq !== 1'b0)
      fail("cfg_irq high with no flag set");
    set_irq_enable(4'h0);

    // scan jumps to a line beyond the frame and without the go bit are ignored
    reg_write(REG_SCAN_JUMP, 32'h8000_0000 | 32'd2600, 4'hF, OKAY, "scan jump to 2600");
    reg_write(REG_SCAN_JUMP, 32'h8000_0FFF, 4'hF, OKAY, "scan jump to 4095");
    reg_write(REG_SCAN_JUMP, 32'h0000_0005, 4'hF, OKAY, "scan jump without go");
    reg_write(REG_SCAN_JUMP, 32'h8000_0005, 4'h7, OKAY, "scan jump without the strobe of byte 3");
    check_scan_row("after ignored jumps");

    // order of halves and out-of-order writes, band 5
    even = band_entry(pose_a, 0);
    odd = band_entry(pose_a, 1);
    table_write(10, 1, even[63:32], 4'hF, "upper half first");
    check_table_registers("refused upper half");
    table_write(10, 0, even[31:0]);
    check_table_registers("first half taken");
    table_read_check(10, 0, "staging is not visible");
    table_write(10, 1, even[63:32]);
    table_read_check(10, 0);
    table_read_check(10, 1);
    table_write(11, 0, odd[31:0], 4'h7, "partial strobe");
    table_write(11, 1, odd[63:32], 4'hF, "fourth write before the third");
    table_write(13, 0, odd[31:0], 4'hF, "other band's third write");
    check_table_registers("refused writes change nothing");
    table_write(11, 0, odd[31:0]);
    table_write(11, 1, odd[63:32]);
    table_read_check(11, 0);
    table_read_check(11, 1);
    check_table_registers("band 5 marked");
    even = band_entry(pose_b, 0);
    odd = band_entry(pose_b, 1);
    table_write(10, 0, even[31:0]);
    check_table_registers("first write withdraws the mark");
    table_read_check(10, 0, "old half until the upper half");
    table_write(10, 1, even[63:32]);
    table_read_check(10, 0);
    table_read_check(10, 1);
    table_read_check(11, 0, "second entry still old");
    table_write(12, 0, odd[31:0], 4'hF, "other band's first write");
    table_write(11, 0, odd[31:0], 4'hF, "discarded update continues");
    check_table_registers("update moved to band 6");
    table_write(12, 0, 32'h0, 4'h1, "partial first write");
    check_table_registers("partial first write changes nothing");

    // entries that differ only in address bit 5, and a band written while band 0 still selects copy 0
    update_band(21, pose_c);
    update_band(2, pose_d);
    for (int entry = 10; entry < 12; entry++) begin
      table_read_check(entry, 0, "band 5 after band 21");
      table_read_check(entry, 1, "band 5 after band 21");
    end
    check_table_registers("bands 2, 5 and 21 marked");

    // pixels: a partly refused update does not go live
    update_band(0, pose_zero);
    wait_line(0, 100);
    update_band(0, pose_a);
    check_table_registers("pose A marked");
    even = band_entry(pose_b, 0);
    odd = band_entry(pose_b, 1);
    table_write(0, 0, even[31:0]);
    table_write(0, 1, even[63:32]);
    table_write(1, 0, odd[31:0], 4'h3, "refused third write");
    check_table_registers("mixed copy not marked");
    table_read_check(0, 0);
    table_read_check(1, 0);
    replay_band0();
    check_table_registers("band 0 kept its copy");
    for (int entry = 4; entry < 6; entry++) begin
      table_read_check(entry, 0, "band 2 with band 0 on its other copy");
      table_read_check(entry, 1, "band 2 with band 0 on its other copy");
    end

    // a marked band takes a newer pose
    update_band(0, pose_c);
    update_band(0, pose_d);
    check_table_registers("pose D marked");
    replay_band0();
    check_table_registers("pose D live");

    // the last line is a jump target, and a jump beyond it leaves the pending one in place
    wait_active_part();
    jump_to(FRAME_LINES - 1);
    reg_write(REG_SCAN_JUMP, 32'h8000_0000 | 32'd2600, 4'hF, OKAY, "scan jump to 2600 behind a pending one");
    if (!jump_pending)
      fail("the jump to the last line was not pending when the jump to 2600 was written");
    wait_line(FRAME_LINES - 1, 100);
    check_scan_row("after a jump to the last line");
    wait_line(0, 100);
    check_scan_row("line after the last line");
    check_clean("table");
  endtask

  // band updates that meet the band read

  // Which band registers show after a final write that met the read: 1 when the band flipped at the read,
  // 2 when the mark waits for the next one.
  task automatic read_outcome(int band, bit select_before);
    logic [31:0] select;
    logic [31:0] ready;
    reg_read(REG_BAND_SELECT_LO, select, OKAY, "band select after a meeting");
    reg_read(REG_BAND_READY_LO, ready, OKAY, "band ready after a meeting");
    if (select[band] != select_before && !ready[band])
      alt_choice = 1;
    else if (select[band] == select_before && ready[band])
      alt_choice = 2;
    else
      fail($sformatf("band %0d after a meeting: select %b ready %b, select before %b", band, select[band],
                     ready[band], select_before));
  endtask

  task automatic test_bands();
    band_t pose_a = identity_band(0, 300, -90);
    band_t pose_b = identity_band(0, -450, 210);
    band_t wrap = make_band(-CENTRE * ONE + 150, -CENTRE * ONE + 60, ONE, 0, 0, 37 * ONE);
    int early = 2400;
    int late = 3100;
    int probe;
    int band;
    int target;
    int next_target;
    bit select_before;

    start(0);

    // band 0 across the frame wrap, written in the last blanking line before its read
    wait_line(FRAME_LINES - 1, 1000);
    update_band(0, wrap);
    wait_line(0, 100);

    // The cycle from which a final write misses the read is searched on bands 1 and up, one line each: the
    // line that reads band b jumps to the line that reads band b + 1, so every line shows the outcome of one
    // band in the registers and updates the next. These bands point outside the image and fetch nothing,
    // line 39 finds other rows in its slots because band 0 steps 37 rows a line, and a band whose final
    // write missed its read scans the next line with the copy left from power-on.
    source_mode = SOURCE_OFF;
    band = 1;
    target = BAND_LINES - 1;
    probe = ((early + late) / 2) & ~1;
    begin_update(band, make_band(-2000 * ONE, 0, 0, 0, 0, ONE));
    jump_to(target);
    while (1) begin
      wait_line(target, 100);
      if (band > 1) begin
        read_outcome(band - 1, select_before);
        if (alt_choice == 1)
          early = probe;
        else if (alt_choice == 2)
          late = probe;
        if (late - early <= 2)
          break;
        if (target == FRAME_LINES - 2) begin
          fail("the search for the band read did not converge");
          break;
        end
        probe = ((early + late) / 2) & ~1;
        begin_update(band, make_band(-2000 * ONE, band, 0, 0, 0, ONE));
      end
      next_target = late - early <= 4 ? FRAME_LINES - 2 : (band + 1) * BAND_LINES - 1;
      jump_to(next_target);
      select_before = band_select[band];
      wait_line(target, probe);
      final_write(band, make_band(-2000 * ONE, band, 0, 0, 0, ONE), "search");
      band++;
      target = next_target;
    end
    $display("a final write issued at cycle %0d of the read line is read in the same frame, at cycle %0d in the next",
             early, late);
    if (target != FRAME_LINES - 2) begin
      jump_to(FRAME_LINES - 2);
      wait_line(FRAME_LINES - 2, 100);
    end
    check_table_registers("after the search");
    clear_flags(4'h3, "clear the events of the search");

    // band 0 with the pixels: a write just ahead of the read, then one that meets it
    begin_update(0, pose_a);
    wait_line(FRAME_LINES - 1, early);
    final_write(0, pose_a, "just ahead of the read");
    wait_line(0, 2600);
    if (meet_outcome != 1)
      fail("a band updated just ahead of its read did not use the new pose from its first line");
    jump_to(FRAME_LINES - 2);
    wait_line(FRAME_LINES - 2, 100);
    begin_update(0, pose_b);
    wait_line(FRAME_LINES - 1, late);
    final_write(0, pose_b, "in the read cycle");
    wait_line(0, 2600);
    if (meet_outcome != 2)
      fail("a final write in the read cycle went live in the same frame");
    jump_to(FRAME_LINES - 2);
    check_table_registers("mark waiting for the next frame");
    wait_line(0, 0);
    check_table_registers("mark taken a frame later");
    check_clean("bands");
  endtask

  // link pacing errors, parity, source rows beyond reach, FIFO overflow, refused writes to a marked band

  task automatic test_errors();
    band_t above = make_band(-CENTRE * ONE, 2047 * ONE, ONE, 0, 0, 0);
    band_t dwell = make_band(-CENTRE * ONE + 2 * ONE + 1000, 2047 * ONE, 0, 0, 0, 0);
    logic [63:0] even = band_entry(above, 0);
    logic [63:0] odd = band_entry(above, 1);
    start_with(0, above);

    // writes 2 to 4 find no update in progress on a marked band
    table_write(0, 1, even[63:32], 4'hF, "upper half to a marked band");
    table_write(1, 0, odd[31:0], 4'hF, "third write to a marked band");
    table_write(1, 1, odd[63:32], 4'hF, "fourth write to a marked band");
    check_table_registers("marked band after refused writes");

    // parity error on row 10, read by lines 5 and 6
    wait_line(4, 2900);
    parity_fault_row = 12'd10;
    parity_fault_armed = 1;
    source_skip_row = 12;
    wait_line(6, 2700);
    parity_fault_armed = 0;
    check_flags("parity error", 1);
    if (expect_parity != SURE || expect_race != NONE)
      fail("parity: scoreboard expectation wrong");
    clear_flags(4'h2, "clear parity");

    // row 12 never sent in its window: lines 7 and 8 read row 0's words in its slot
    wait_line(8, 0);
    check_flags("row sent too late", 1);
    if (expect_race != SURE || expect_race_row != 8)
      fail("late row: scoreboard expectation wrong");
    clear_flags(4'h1, "clear late-row race");

    // rows sent ten lines early overwrite rows that are still read
    wait_line(9, 100);
    source_mode = SOURCE_FREE;
    source_free_next = 17;
    jump_to(FRAME_LINES - 2);
    wait_line(1, 100);
    source_mode = SOURCE_FOLLOW;
    check_flags("rows sent too early", 1);
    if (expect_race != SURE || expect_race_row != 1)
      fail("early rows: scoreboard expectation wrong");
    clear_flags(4'h1, "clear early-row race");

    // one line that dwells on words 0 and 1 holds the packer, so the FIFO overflows
    update_band(0, dwell);
    replay_band0();
    packer_lossy = 1;
    wait_line(0, 2800);
    expect_overflow = SURE;
    check_flags("FIFO overflow", 0);

    // a link reset after an overflow sets no flag, and the next overflow sets it again
    source_mode = SOURCE_OFF;
    wait_line(1, 2800);
    clear_flags(4'h4, "clear overflow");
    pulse_link_reset();
    rst_link_n = 1;
    source_believes_synced = 0;
    wait_line(2, 2800);
    check_flags("link reset after an overflow", 0);
    if (expect_overflow != NONE)
      fail("link reset: scoreboard expectation wrong");
    source_mode = SOURCE_FOLLOW;
    wait_line(3, 2800);
    expect_overflow = SURE;
    check_flags("FIFO overflow after a link reset", 0);

    // Rows 40 and 41 are sent while band 0 dwells, so the FIFO overflows in each, and band 1 shows them
    // one to one.
    update_band(1, identity_band(1));
    jump_to(BAND_LINES - LINK_LEAD);
    for (int line = BAND_LINES; line < BAND_LINES + 2; line++) begin
      capture_line = line;
      capture_done = 0;
      wait_line(line, LATENCY + IMAGE_SIZE + 2);
      if (!capture_done)
        fail($sformatf("overflow: line %0d not captured", line));
      else
        check_overflow_row(line);
    end
    capture_line = -1;
    check_flags("rows written through an overflow", 0);
  endtask

  // A row that lost pairs in the FIFO holds the pairs that got through in the order sent, from its first word
  // on. The words after them were not written for this row, so they fail their tag check and show black.
  function automatic void check_overflow_row(int row);
    int next = 0;
    int kept = 0;
    bit ended = 0;
    for (int word = 0; word < WORDS_PER_ROW; word++) begin
      bit written = 0;
      for (int lane = 0; lane < 8; lane++)
        if (captured[8 * word + lane] != '0)
          written = 1;
      if (!written) begin
        ended = 1;
        continue;
      end
      if (ended) begin
        fail($sformatf("overflow: row %0d shows word %0d after a word that was not written", row, word));
        return;
      end
      for (int pair = 4 * word; pair < 4 * word + 4; pair++) begin
        logic [29:0] even = captured[2 * pair];
        logic [29:0] odd = captured[2 * pair + 1];
        int sent = next;
        while (sent < PAIRS_PER_ROW && !(image_pixel(source_seed, row, 2 * sent) == even
                                         && image_pixel(source_seed, row, 2 * sent + 1) == odd))
          sent++;
        if (sent == PAIRS_PER_ROW) begin
          fail($sformatf("overflow: row %0d pair %0d (%h %h) is no pair sent after pair %0d", row, pair, even, odd,
                         next - 1));
          return;
        end
        next = sent + 1;
        kept++;
      end
    end
    if (next == kept)
      fail($sformatf("overflow: row %0d lost no pair before its last kept one, so it proves nothing", row));
    $display("overflow: row %0d kept %0d pairs, the last of them pair %0d", row, kept, next - 1);
  endfunction

  // reference model vectors, then start points beyond the range

  logic [31:0] vector_image [VECTOR_ROWS * IMAGE_SIZE];
  logic [63:0] vector_bands [12];
  logic [31:0] vector_expected [4 * IMAGE_SIZE];

  task automatic test_vectors();
    band_t u_beyond = make_band(2047 * ONE, -CENTRE * ONE, 5120, 0, 0, ONE);
    band_t v_beyond = make_band(-CENTRE * ONE, 2047 * ONE + 2048, ONE, 0, 0, ONE);
    int line;
    int model_errors;
    int pixel_errors;
    $readmemh("tests/cases/lsr_rows.hex", vector_image);
    $readmemh("tests/cases/lsr_bands.hex", vector_bands);
    $readmemh("tests/cases/lsr_expected.hex", vector_expected);
    for (int index = 0; index < VECTOR_ROWS * IMAGE_SIZE; index++) begin
      if ($isunknown(vector_image[index]))
        fail("vector image incomplete");
      vector_rows[index] = vector_image[index];
    end
    if ($isunknown(vector_bands[11]) || $isunknown(vector_expected[4 * IMAGE_SIZE - 1]))
      fail("vector files incomplete");

    start(0, VECTOR_SEED);
    for (int case_index = 0; case_index < 4; case_index++) begin
      band_t band = unpack_band(vector_bands[3 * case_index], vector_bands[3 * case_index + 1]);
      line = int'(vector_bands[3 * case_index + 2]);
      update_band(0, band);
      if (case_index > 0)
        replay_band0();
      capture_line = line;
      capture_done = 0;
      wait_line(line, LATENCY + IMAGE_SIZE + 2);
      if (!capture_done || !line_checked)
        fail($sformatf("vector case %0d: line %0d not captured", case_index, line));
      model_errors = 0;
      pixel_errors = 0;
      for (int x = 0; x < IMAGE_SIZE; x++) begin
        logic [29:0] expected = vector_expected[case_index * IMAGE_SIZE + x][29:0];
        if (expect_main[x] !== expected || !sure_main[x]) begin
          if (model_errors < 4)
            fail($sformatf("vector case %0d pixel %0d: bench arithmetic gives %h, the model %h", case_index, x,
                           expect_main[x], expected));
          model_errors++;
        end
        if (captured[x] !== expected) begin
          if (pixel_errors < 8)
            fail($sformatf("vector case %0d line %0d pixel %0d: expected %h, seen %h", case_index, line, x,
                           expected, captured[x]));
          pixel_errors++;
        end
      end
      if (model_errors + pixel_errors > 0)
        fail($sformatf("vector case %0d: %0d pixels differ from the model, the bench differs in %0d", case_index,
                       pixel_errors, model_errors));
      capture_line = -1;
    end

    // A pixel sum and a line start sum that leave the range. The v sum leaves it at line 1, and from line 4
    // on a wrapped v would clamp to row 0 and show it.
    update_band(0, u_beyond);
    replay_band0();
    update_band(0, v_beyond);
    replay_band0();
    wait_line(6, 0);
    check_clean("vectors and sums beyond the range");
    if (unsure_pixels != 0)
      fail($sformatf("vectors: %0d pixels could not be predicted", unsure_pixels));
  endtask


  // cases named in their failures

  task automatic start_case(string name);
    begin_case(name);
    monitor.printed_pixel_failures = 0;
  endtask

  // power-on and overlapping core and host resets

  // the host domain forgets its flags and enables
  function automatic void host_reset_model();
    expect_race = NONE;
    expect_parity = NONE;
    expect_overflow = NONE;
    expect_core_reset = 0;
    irq_enable = 0;
  endfunction

  task automatic scan_row_is(int line, string what);
    logic [31:0] data;
    reg_read(REG_SCAN_ROW, data, OKAY, what);
    if (data !== 32'(line))
      fail($sformatf("%s: SCAN_ROW reads %0d, expected %0d", what, data, line));
  endtask

  // Both pins fall together, so the mux and the divider stop the core clock and clk_cfg. clk_b runs
  // through the reset, as the mux needs.
  task automatic overlap_reset(bit core_first);
    hold_b = 0;
    core_reset_model();
    rst_core_n = 0;
    rst_cfg_n = 0;
    host_reset_model();
    monitor.clock_stopped();
    #(30.0);
    rst_core_n = 1;
    core_in_reset = 0;
    if (core_first)
      #(10.0);
    rst_cfg_n = 1;
    wait (mon_synced);
    hold_b = !clk_sel;
  endtask

  // A write whose handshake is followed, after the given number of clk_cfg cycles, by a power-on reset.
  // The handshake is polled with short delays, because Verilator turns a wait on an expression with a local
  // variable into a trigger of its own, which every run then evaluates at every step. The case is named
  // when the resets fall, so that what the previous case left on the pins stays with it.
  task automatic write_into_overlap(logic [15:0] address, logic [31:0] data, int cycles, bit core_first,
                                    string what);
    logic [1:0] response;
    bit completed;
    int accepted;
    wait_active_part();
    accepted = host.accept_count;
    fork
      host.write(address, data, 4'hF, response, completed);
      begin
        while (host.accept_count == accepted)
          #(0.05);
        repeat (cycles) @(posedge cfg_clk_out);
        #(0.1);
        start_case(what);
        overlap_reset(core_first);
      end
    join
  endtask

  // The first two lines after the restart, with the registers of the table and the update. SCAN_ROW is
  // read as the line starts, ahead of the pixels that a wrong jump would show.
  task automatic check_restart(bit both_lines);
    wait_line(RESTART_LINE, 0);
    scan_row_is(RESTART_LINE, "first line after the restart");
    check_table_registers("table after the restart");
    if (both_lines) begin
      wait_line(RESTART_LINE + 1, 0);
      scan_row_is(RESTART_LINE + 1, "second line after the restart");
    end
  endtask

  task automatic test_poweron();
    int jump_line = 100;
    int band = 5;
    band_t pose = identity_band(9, 700, -300);
    logic [63:0] odd = band_entry(pose, 1);
    string what;

    // both resets low from time zero and released together, no host access
    start_case("power-on, both resets released together");
    period_a_ps = int'(period_a_ns * 1000.0);
    period_b_ps = int'(period_b_ns * 1000.0);
    irq_enable = 0;
    source_mode = SOURCE_OFF;
    #(30.0);
    rst_core_n = 1;
    rst_cfg_n = 1;
    rst_link_n = 1;
    core_in_reset = 0;
    wait (mon_synced);
    hold_b = 1;
    check_restart(1);

    // a pending scan jump, reset 0 to 2 clk_cfg cycles after its handshake
    for (int cycles = 0; cycles < 3; cycles++) begin
      what = $sformatf("power-on %0d clk_cfg cycles after a SCAN_JUMP handshake", cycles);
      write_into_overlap(REG_SCAN_JUMP, 32'h8000_0000 | 32'(jump_line), cycles, 0, what);
      check_restart(1);
    end
    what = "power-on with rst_core_n released first, 1 clk_cfg cycle after a SCAN_JUMP handshake";
    write_into_overlap(REG_SCAN_JUMP, 32'h8000_0000 | 32'(jump_line), 1, 1, what);
    check_restart(1);

    // the first write of an update in flight
    for (int cycles = 1; cycles < 4; cycles++) begin
      what = $sformatf("power-on %0d clk_cfg cycles after the handshake of TABLE write 1", cycles);
      write_into_overlap(TABLE_BASE + 16'(band * 16), 32'h0123_4567, cycles, 0, what);
      check_restart(0);
    end
    what = "power-on with rst_core_n released first, 2 clk_cfg cycles after the handshake of TABLE write 1";
    write_into_overlap(TABLE_BASE + 16'(band * 16), 32'h0123_4567, 2, 1, what);
    check_restart(0);

    // the last write of an update in flight
    what = "power-on 2 clk_cfg cycles after the handshake of TABLE write 4";
    begin_update(9, pose);
    write_into_overlap(TABLE_BASE + 16'(9 * 16 + 12), odd[63:32], 2, 0, what);
    check_restart(0);
    begin_case("");
  endtask

  // active lines scanned after a core reset and before the first band read

  task automatic test_restart();
    int band = 5;
    int stale_line = 9;
    int first_line = band * BAND_LINES + 10;
    int read_line = (band + 1) * BAND_LINES - 1;
    int lines_before;
    longint pixels_before;
    longint unsure_before;
    string what = $sformatf("lines %0d and %0d to %0d before the first band read after a core reset", stale_line,
                            first_line, read_line);

    // identity everywhere, and band 0 read in line 2599 and scanned in line 0
    start(0);
    for (int index = 0; index < BANDS; index++)
      update_band(index, identity_band(index));
    jump_to(FRAME_LINES - 2);
    wait_line(0, 2800);
    if (coef_band != 0 || !walk_main.valid)
      fail("band 0 was not read before the core reset");

    // core reset in the middle of line 1
    wait_line(1, 1000);
    @(posedge cfg_clk_out);
    #(0.1);
    rst_core_n = 0;
    core_reset_model();
    expect_core_reset = 1;
    repeat (16) @(posedge cfg_clk_out);
    #(0.1);
    source_abort = 1;
    source_jobs.delete();
    source_believes_synced = 0;
    rst_core_n = 1;
    core_in_reset = 0;
    wait (mon_synced);

    // Line 9 comes first. Band 0's walk, if kept through the reset, would stand at row 2 there and read
    // rows 5 and 6 at the reach limit, which the link wrote before the reset, so it would show in the
    // pixels and not only as a race.
    start_case(what);
    black_before_read = 1;
    lines_before = black_lines;
    jump_to(stale_line);
    clear_flags(4'hF, "clear after the core reset");
    wait_line(stale_line, 100);
    jump_to(first_line);
    wait_line(first_line, 2800);
    check_flags($sformatf("flags after line %0d", first_line), 1);
    clear_flags(4'h7, "clear after the first black lines");

    // rewrite the table, each band as one update
    for (int index = 0; index < BANDS; index++)
      update_band(index, identity_band(index), "band rewritten after the core reset");

    // Eight lines before the read, so that the link sends rows 240 to 242 in their own lines.
    jump_to(read_line - 7);
    wait_line(read_line, 2800);
    check_flags($sformatf("flags after line %0d", read_line), 1);
    if (black_lines - lines_before < 9)
      fail($sformatf("only %0d black lines were checked", black_lines - lines_before));
    clear_flags(4'h7, "clear after the black lines");
    race_row_known = 0;

    // the band read brings the own rows back
    start_case($sformatf("lines %0d and %0d after the first band read", read_line + 1, read_line + 2));
    pixels_before = checked_pixels;
    unsure_before = unsure_pixels;
    wait_line(read_line + 2, 2800);
    check_clean("identity after the first band read");
    if (checked_pixels - pixels_before != 2 * IMAGE_SIZE || unsure_pixels != unsure_before)
      fail($sformatf("%0d pixels checked, %0d not determinable, expected %0d and 0", checked_pixels - pixels_before,
                     unsure_pixels - unsure_before, 2 * IMAGE_SIZE));
    begin_case("");
  endtask

  // rows whose last pair arrives just before their deadline

  function automatic longint to_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  function automatic longint modulo(longint value, longint base);
    return ((value % base) + base) % base;
  endfunction

  function automatic longint core_period_ps();
    return clk_sel ? longint'(period_b_ps) : longint'(period_a_ps);
  endfunction

  // +deadline_lead_ps and +deadline_phase_ps move the rows, for sweeps of the deadline outside the bench
  /* verilator public_flat_rw_on */
  longint link_edge_ps;
  longint link_period_ps;
  longint deadline_lead_ps = 0;
  longint deadline_phase_ps = -1;
  longint row_lag_ps [16];
  /* verilator public_off */

  // A core reset held for 32 core cycles and released 0.1 ns after a core clock edge, a given number of
  // edges later. The edges are counted as time, because a reset pin written after a wait on both edges of
  // clk_cfg made every run of the bench some 3% slower.
  task automatic core_reset_after(int edges);
    real period = real'(core_period_ps()) / 1000.0;
    @(posedge cfg_clk_out);
    #(0.1);
    rst_core_n = 0;
    core_reset_model();
    expect_core_reset = 1;
    source_abort = 1;
    source_jobs.delete();
    source_believes_synced = 0;
    #(real'(32 + edges) * period);
    rst_core_n = 1;
    core_in_reset = 0;
  endtask

  // The scan restarts a fixed number of core cycles after the edge before the release. The first reset
  // measures that delay, and the second is released at the core edge that puts the start of the line the
  // given number of lines after 2592 at the given phase after a rising edge of clk_link.
  task automatic phased_core_reset(int lines_after, longint lag_ps);
    longint period = core_period_ps();
    longint line_ps = period * LINE_CYCLES;
    longint release_ps;
    longint delay_ps;
    longint start_ps;
    int edges;
    core_reset_after(0);
    release_ps = to_ps($realtime) - 100;
    wait (mon_synced);
    delay_ps = to_ps(monitor.line_start_time) - period - release_ps;
    @(posedge cfg_clk_out);
    release_ps = to_ps($realtime) + 32 * period;
    edges = -1;
    for (int index = 0; index < 2 * int'(link_period_ps); index++) begin
      start_ps = release_ps + index * period + delay_ps + lines_after * line_ps;
      if (modulo(start_ps - link_edge_ps, link_period_ps) == lag_ps) begin
        edges = index;
        break;
      end
    end
    if (edges < 0) begin
      fail($sformatf("bench: no core edge gives a lag of %0d ps", lag_ps));
      edges = 0;
    end
    #(0.1);
    rst_core_n = 0;
    core_reset_model();
    source_abort = 1;
    source_jobs.delete();
    source_believes_synced = 0;
    #(real'(32 + edges) * real'(period) / 1000.0);
    rst_core_n = 1;
    core_in_reset = 0;
    wait (mon_synced);
    start_ps = to_ps(monitor.line_start_time) - period + lines_after * line_ps;
    if (modulo(start_ps - link_edge_ps, link_period_ps) != lag_ps)
      fail($sformatf("bench: the restart missed its phase (%0d ps against %0d ps)",
                     modulo(start_ps - link_edge_ps, link_period_ps), lag_ps));
  endtask

  // Called as line row - 6 starts. The row goes at one pair a clk_link cycle, and its last pair is sampled
  // at the last rising edge of clk_link that is at least the lead ahead of the start of line row - 5.
  task automatic send_by_deadline(int row);
    longint period = core_period_ps();
    longint start_ps = to_ps(monitor.line_start_time) - period + period * LINE_CYCLES;
    longint last_ps = start_ps - deadline_lead_ps;
    longint push_ps;
    longint now_ps = to_ps($realtime);
    last_ps -= modulo(last_ps - link_edge_ps, link_period_ps);
    push_ps = last_ps - (PAIRS_PER_ROW - 1) * link_period_ps - link_period_ps / 2 - 300;
    row_lag_ps[row % 16] = start_ps - last_ps;
    if (push_ps <= now_ps) begin
      fail($sformatf("bench: row %0d scheduled too late", row));
      return;
    end
    #((push_ps - now_ps) / 1000.0);
    source_push(row, 1);
  endtask

  task automatic wait_line_start(int line);
    while (!(mon_synced && mon_line == line))
      @(posedge cfg_clk_out);
  endtask

  // row first_line + 4 goes early, and each later row by the start of the line that reads it first
  task automatic deadline_source(int first_line);
    wait_line_start(FRAME_LINES - 2);
    source_push(first_line + REACH, 1);
    for (int line = first_line; line < first_line + 8; line++) begin
      wait_line_start(line == first_line ? FRAME_LINES - 1 : line - 1);
      send_by_deadline(line + REACH + 1);
    end
  endtask

  // Lines first_line to first_line + 7 read word 319 of rows r + 4 and r + 5, so the first pixels of line r
  // fetch the last word of a row that was finished just before the line started. The ring slots of those
  // rows must hold other rows, or a late word would read its own older copy and pass its check.
  task automatic deadline_mode(string mode, int first_line, int offset, longint lag_ps);
    int last_line = first_line + 7;
    logic [31:0] status;
    logic [31:0] race_row;
    longint pixels_before;
    longint unsure_before;
    real sent_ns;
    string what;

    start_case({"deadline ", mode});
    if (deadline_phase_ps >= 0)
      lag_ps = deadline_phase_ps;
    phased_core_reset(3, lag_ps);
    pixels_before = checked_pixels;
    unsure_before = unsure_pixels;
    fork
      deadline_source(first_line);
    join_none
    jump_to(FRAME_LINES - 2);
    clear_flags(4'hF, "clear after the core reset");
    for (int index = 0; index < BANDS; index++) begin
      update_band(index, make_band((IMAGE_SIZE - 8 - CENTRE + (index + offset) % 7) * ONE,
                                   (index * BAND_LINES + 300 - CENTRE) * ONE, ONE, 0, 0, ONE));
      if (index == 0 && first_line != 0) begin
        wait_line(FRAME_LINES - 1, 100);
        jump_to(first_line);
      end
    end

    for (int line = first_line; line <= last_line; line++) begin
      int row = line + REACH + 1;
      if (line == last_line) begin
        wait_line(line, 100);
        jump_to(FRAME_LINES - 2);
      end
      wait_line(line, 2800);
      what = $sformatf("row %0d, last pair %0.3f ns before line %0d starts", row,
                       real'(row_lag_ps[row % 16]) / 1000.0, line);
      sent_ns = source_last_pair_ns + real'(link_period_ps / 2) / 1000.0;
      if (to_ps(sent_ns) != to_ps(monitor.line_start_time) - core_period_ps() - row_lag_ps[row % 16])
        fail($sformatf("bench: row %0d last pair at %0.3f ns, not as planned", row, sent_ns));
      reg_read(REG_STATUS, status, OKAY, what);
      reg_read(REG_RACE_ROW, race_row, OKAY, what);
      $display("deadline %s row %0d: lag %0.3f ns, race %0b, race row %0d", mode, row,
               real'(row_lag_ps[row % 16]) / 1000.0, status[0], race_row);
      if (status[0] !== 1'b0) begin
        fail($sformatf("%s: STATUS.race set, RACE_ROW %0d", what, race_row));
        reg_write(REG_STATUS, 32'h1, 4'hF, OKAY, "clear the race of a deadline row");
      end
    end
    check_clean("after the last row");
    if (checked_pixels - pixels_before != 8 * IMAGE_SIZE || unsure_pixels != unsure_before)
      fail($sformatf("%0d pixels checked, %0d not determinable, expected %0d and 0", checked_pixels - pixels_before,
                     unsure_pixels - unsure_before, 8 * IMAGE_SIZE));
    begin_case("");
  endtask

  task automatic test_deadline();
    link_period_ps = to_ps(period_link_ns);
    void'($value$plusargs("deadline_lead_ps=%d", deadline_lead_ps));
    void'($value$plusargs("deadline_phase_ps=%d", deadline_phase_ps));
    source_mode = SOURCE_OFF;
    start(0);
    @(posedge clk_link);
    link_edge_ps = to_ps($realtime);

    // Lags over the eight rows: 0, 0.376, 0.752, 1.128, 1.504, 1.880, 0.034 and 0.410 ns at 120 Hz,
    // 0.368, 0.184, 0, 2.038, 1.854, 1.670, 1.486 and 1.302 ns at 90 Hz.
    deadline_mode("120 Hz", 0, 0, 0);
    hold_b = 0;
    wait_line(FRAME_LINES - 2, 100);
    clk_sel = 1;
    #(1.0);
    wait (!monitor.switching);
    deadline_mode("90 Hz", 12, 4, 368);
  endtask

  // set-up, test and results run in processes of their own, see the note on shared state in the package
  initial begin
    clk_sel = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_core_n = 0;
    rst_link_n = 0;
    rst_cfg_n = 0;
    bench_init();
    if ($value$plusargs("period_ns=%f", period_a_ns)) begin
      if (period_a_ns < 0.976 || period_a_ns > 0.996)
        note($sformatf("clk_a period %0.3f ns differs from 0.986 ns", period_a_ns));
    end
    trace_lines = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, clk_a %0.3f ns", test_name, period_a_ns);
    bench_ready = 1;
  end

  initial begin
    wait (bench_ready);
    case (test_name)
      "workload": test_workload();
      "switch": test_switch();
      "func90": test_func90();
      "resets": test_resets();
      "edges": test_edges();
      "table": test_table();
      "bands": test_bands();
      "errors": test_errors();
      "vectors": test_vectors();
      "poweron": test_poweron();
      "restart": test_restart();
      "deadline": test_deadline();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench_over = 1;
  end

endmodule
