`timescale 1ns/1ps

module lsr_panel_monitor (
  input logic        cfg_clk_out,
  input logic        clk_sel,
  input logic        rst_core_n,
  input logic [29:0] pix_data,
  input logic        pix_de,
  input logic        pix_hsync,
  input logic        pix_vsync
);

  import lsr_tb_pkg::*;

  localparam int FIRST_PIXEL = LATENCY;
  localparam int LAST_PIXEL = LATENCY + IMAGE_SIZE - 1;

  bit previous_hsync;
  int ticks_since_release;
  realtime line_start_time;
  int line_pixels;
  bit line_measured;
  int line_checked_pixels;
  int line_failures;
  bit line_cut;
  int printed_pixel_failures;
  int line_races;
  int line_parities;
  int line_unsure;
  int line_unwritten;

  // line start to first pixel, kept apart for each core clock source
  bit switching;
  bit line_steady;
  bit line_source;
  bit first_pixel_seen;
  int latency_lines [2];
  int latency_low [2];
  int latency_high [2];

  initial begin
    previous_hsync = 0;
    ticks_since_release = 0;
    line_cut = 1;
    printed_pixel_failures = 0;
    first_pixel_seen = 1;
    for (int source = 0; source < 2; source++)
      latency_lines[source] = 0;
  end

  // The line start is the core cycle before pix_hsync rises at the pins, as the interface document has it,
  // because the horizontal counter itself is not visible at the ports.
  function automatic void note_first_pixel();
    int cycles = mon_c + 1;
    first_pixel_seen = 1;
    if (!line_steady || switching || clk_sel != line_source)
      return;
    if (cycles > PIXEL_LATENCY_LIMIT)
      fail($sformatf("line %0d: first pixel %0d core cycles after the line start, limit %0d", mon_line, cycles,
                     PIXEL_LATENCY_LIMIT));
    if (latency_lines[line_source] == 0 || cycles < latency_low[line_source])
      latency_low[line_source] = cycles;
    if (latency_lines[line_source] == 0 || cycles > latency_high[line_source])
      latency_high[line_source] = cycles;
    latency_lines[line_source]++;
  endfunction

  function automatic void pixel_failure(int x, logic [29:0] expected, logic [29:0] seen);
    pixel_mismatches++;
    line_failures++;
    if (printed_pixel_failures < 12)
      fail($sformatf("line %0d pixel %0d: expected %h, seen %h", mon_line, x, expected, seen));
    else
      errors++;
    printed_pixel_failures++;
  endfunction

  function automatic void finish_line();
    if (line_cut || mon_line < 0)
      return;
    if (line_measured && mon_line < IMAGE_SIZE) begin
      if (line_checked_pixels != IMAGE_SIZE || line_failures != 0) begin
        measure_rejected++;
        return;
      end
      measure_pixels += line_pixels;
      measure_ns += $realtime - line_start_time;
      measure_lines++;
      if (window_from_ns == 0.0)
        window_from_ns = line_start_time;
      window_to_ns = $realtime;
    end
  endfunction

  function automatic void begin_line(bit after_reset);
    int previous = mon_line;
    bit jumped = jump_pending;
    if (!after_reset && !line_cut && previous >= 0) begin
      if (previous == FRAME_LINES - 1)
        band_read(0);
      else if (previous < IMAGE_SIZE - BAND_LINES && previous % BAND_LINES == BAND_LINES - 1)
        band_read((previous + 1) / BAND_LINES);
    end
    if (after_reset)
      mon_line = RESTART_LINE;
    else if (jumped)
      mon_line = jump_target;
    else
      mon_line = (previous + 1) % FRAME_LINES;
    jump_pending = 0;
    line_cut = 0;
    line_start_time = $realtime;
    line_pixels = 0;
    line_checked_pixels = 0;
    line_failures = 0;
    line_measured = measure_on;
    line_steady = !switching;
    line_source = clk_sel;
    first_pixel_seen = 0;
    main_mismatches = 0;
    alt_mismatches = 0;
    race_before_line = expect_race;
    parity_before_line = expect_parity;

    coordinate_line();
    if (alt_on && alt_line < 0)
      alt_line = mon_line;
    source_on_line(mon_line);
    flux_update();

    line_checked = 0;
    if (trace_lines)
      $display("trace %0.3f ns: line %0d, coefficients %0b of band %0d, walk %0b, %0d jobs, row %0d busy, packer row %0d synced %0b, %0d checked, %0d sent",
               $realtime, mon_line, coef_valid, coef_band, walk_main.valid, source_jobs.size(), source_busy_row,
               packer_row, packer_synced, checked_lines, source_rows_sent);
    if (mon_line >= IMAGE_SIZE)
      return;
    if (black_before_read && coef_band < 0) begin
      for (int x = 0; x < IMAGE_SIZE; x++) begin
        expect_main[x] = '0;
        sure_main[x] = 1;
      end
      line_checked = 1;
      checked_lines++;
      black_lines++;
      return;
    end
    if (!walk_main.valid) begin
      unchecked_active_lines++;
      note_unknown_line();
      return;
    end
    line_checked = 1;
    checked_lines++;
    render(walk_main, mon_line, 0);
    line_races = render_races;
    line_parities = render_parities;
    line_unsure = render_unsure;
    line_unwritten = render_unwritten;
    if (alt_on && alt_line == mon_line) begin
      render(walk_alt, mon_line, 1);
      if ((line_races > 0) != (render_races > 0) || (line_parities > 0) != (render_parities > 0))
        line_unsure++;
      if (render_races == 0)
        line_races = 0;
      if (render_parities == 0)
        line_parities = 0;
      line_unsure += render_unsure;
      line_unwritten += render_unwritten;
    end
    note_events(mon_line, line_races, line_parities, line_unsure, line_unwritten);

    // the old copy of a band never written since power-on may fetch anything
    if (alt_on && alt_line == mon_line && !walk_alt.valid)
      note_unknown_line();
  endfunction

  // The outcome of a final write that met the band read is taken from the first line after the read. When
  // the bench has read it from the registers already, the pixels must agree where they can tell.
  function automatic void resolve_meeting();
    int seen = 0;
    bit told = line_checked && (main_mismatches == 0) != (alt_mismatches == 0);
    if (line_checked && main_mismatches > 0 && alt_mismatches > 0)
      fail($sformatf("line %0d matches neither the new pose (%0d pixels differ) nor the old one (%0d differ)",
                     mon_line, main_mismatches, alt_mismatches));
    if (told)
      seen = main_mismatches == 0 ? 1 : 2;
    if (alt_choice != 0 && told && seen != alt_choice)
      fail($sformatf("line %0d shows table outcome %0d, the band registers outcome %0d", mon_line, seen, alt_choice));
    if (alt_choice != 0)
      seen = alt_choice;
    if (seen == 0) begin
      fail($sformatf("line %0d cannot tell the two table outcomes apart", mon_line));
      seen = 1;
    end
    meet_resolve(seen);
  endfunction

  function automatic void check_pixel(int x);
    logic [29:0] seen = pix_data;
    if (capture_line == mon_line && !capture_done) begin
      captured[x] = seen;
      if (x == IMAGE_SIZE - 1)
        capture_done = 1;
    end
    if (!line_checked)
      return;
    if (alt_on && alt_line == mon_line) begin
      if (sure_main[x] && seen != expect_main[x])
        main_mismatches++;
      if (sure_alt[x] && seen != expect_alt[x])
        alt_mismatches++;
      return;
    end
    if (!sure_main[x]) begin
      unsure_pixels++;
      return;
    end
    checked_pixels++;
    line_checked_pixels++;
    if (seen != expect_main[x])
      pixel_failure(x, expect_main[x], seen);
  endfunction

  task automatic tick();
    bit hsync_rise;
    bit expect_de;
    if (!rst_core_n) begin
      if (mon_synced)
        fail("core reset seen by the monitor before the bench modelled it");
      mon_synced = 0;
      line_cut = 1;
      ticks_since_release = 0;
      // taken as low, since in a power-on reset pix_hsync can keep its power-up value and the stopped
      // core clock gives no later tick before the release
      previous_hsync = 0;
      return;
    end
    if ($isunknown({pix_data, pix_de, pix_hsync, pix_vsync}))
      fail("panel output unknown after reset");
    hsync_rise = pix_hsync && !previous_hsync;
    previous_hsync = pix_hsync;

    if (!mon_synced) begin
      ticks_since_release++;
      if (hsync_rise && mon_expect_restart) begin
        if (ticks_since_release > 24)
          fail($sformatf("first line start %0d cycles after the core reset ends", ticks_since_release));
        mon_synced = 1;
        mon_expect_restart = 0;
        mon_c = 0;
        begin_line(1);
      end else if (ticks_since_release == 64) begin
        fail("no line start after the core reset");
      end
      if (!mon_synced && (pix_de || pix_data != '0))
        fail("pixel output before the first line after reset");
      return;
    end

    mon_c++;
    if (hsync_rise) begin
      if (mon_c != LINE_CYCLES)
        fail($sformatf("line %0d lasted %0d core cycles", mon_line, mon_c));
      finish_line();
      mon_c = 0;
      begin_line(0);
    end else if (mon_c == LINE_CYCLES) begin
      fail($sformatf("line %0d runs past %0d core cycles", mon_line, LINE_CYCLES));
    end

    if (pix_hsync != (mon_c < HSYNC_CYCLES))
      fail($sformatf("line %0d c %0d: pix_hsync %0b", mon_line, mon_c, pix_hsync));
    if (pix_vsync != (mon_line >= VSYNC_FIRST && mon_line <= VSYNC_LAST))
      fail($sformatf("line %0d c %0d: pix_vsync %0b", mon_line, mon_c, pix_vsync));
    expect_de = mon_line < IMAGE_SIZE && mon_c >= FIRST_PIXEL && mon_c <= LAST_PIXEL;
    if (pix_de != expect_de)
      fail($sformatf("line %0d c %0d: pix_de %0b", mon_line, mon_c, pix_de));
    if (!pix_de && pix_data != '0)
      fail($sformatf("line %0d c %0d: pix_data %h while pix_de is 0", mon_line, mon_c, pix_data));
    if (pix_de && !first_pixel_seen)
      note_first_pixel();
    if (pix_de) begin
      line_pixels++;
      if (expect_de)
        check_pixel(mon_c - FIRST_PIXEL);
    end
    if (mon_c == LAST_PIXEL + 1 && alt_on && alt_line == mon_line)
      resolve_meeting();
  endtask

  // Every edge of cfg_clk_out comes from one rising edge of the core clock, whose registers, the panel
  // outputs among them, have taken their new values by the time this block wakes up.
  always @(posedge cfg_clk_out or negedge cfg_clk_out)
    tick();

  // Each phase of cfg_clk_out spans one core period from rising edge to rising edge. A runt core pulse,
  // high or low and narrower than half a clk_a period (493 ps), adds a rising edge, which shows here as a
  // phase shorter than the source period or as a second odd phase within one switch. A high phase cut
  // short at its falling edge moves no rising edge and cannot be seen at the ports.
  realtime last_edge;
  int edges_seen;
  int nominal_ps;
  int old_ps;
  int new_ps;
  bit transition_seen;
  int new_phases;
  realtime switch_time;
  int phases_checked;

  initial begin
    edges_seen = 0;
    switching = 0;
    phases_checked = 0;
  end

  // a power-on reset stops the core clock, so the phase check starts again after it
  function automatic void clock_stopped();
    edges_seen = 0;
    switching = 0;
  endfunction

  always @(clk_sel) begin
    if (edges_seen > 0) begin
      if (switching)
        fail("clk_sel changed again before the previous switch ended");
      switching = 1;
      old_ps = nominal_ps;
      new_ps = clk_sel ? period_b_ps : period_a_ps;
      transition_seen = 0;
      new_phases = 0;
      switch_time = $realtime;
    end
  end

  always @(posedge cfg_clk_out or negedge cfg_clk_out) begin
    realtime now;
    int phase_ps;
    now = $realtime;
    phase_ps = int'((now - last_edge) * 1000.0);
    last_edge = now;
    if (edges_seen < 3) begin
      edges_seen++;
      nominal_ps = clk_sel ? period_b_ps : period_a_ps;
    end else if (!switching) begin
      phases_checked++;
      if (phase_ps < nominal_ps - 1 || phase_ps > nominal_ps + 1)
        fail($sformatf("cfg_clk_out phase of %0d ps, expected %0d ps", phase_ps, nominal_ps));
    end else begin
      phases_checked++;
      if (phase_ps >= new_ps - 1 && phase_ps <= new_ps + 1) begin
        new_phases++;
        if (new_phases == 8) begin
          switching = 0;
          nominal_ps = new_ps;
        end
      end else if (phase_ps >= old_ps - 1 && phase_ps <= old_ps + 1 && !transition_seen && new_phases == 0) begin
      end else if (!transition_seen && new_phases == 0 && phase_ps >= old_ps / 2 + period_a_ps / 2) begin
        transition_seen = 1;
        // the core clock stops for a few cycles of each source, at least one of each
        if (phase_ps < old_ps + new_ps)
          fail($sformatf("core clock stopped for a phase of only %0d ps in the switch from %0d ps to %0d ps", phase_ps,
                         old_ps, new_ps));
      end else begin
        fail($sformatf("cfg_clk_out phase of %0d ps during the switch from %0d ps to %0d ps", phase_ps, old_ps,
                       new_ps));
      end
      if (switching && now - switch_time > 300.0) begin
        fail("clock switch not finished within 300 ns");
        switching = 0;
        nominal_ps = new_ps;
      end
    end
  end

endmodule
