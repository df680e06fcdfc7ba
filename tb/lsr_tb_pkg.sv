`timescale 1ns/1ps

package lsr_tb_pkg;

  import lsr_fault_pkg::*;

  // raster and store
  localparam int IMAGE_SIZE = 2560;
  localparam int WORDS_PER_ROW = 320;
  localparam int PAIRS_PER_ROW = 1280;
  localparam int RING_SLOTS = 12;
  localparam int LINE_CYCLES = 3250;
  localparam int FRAME_LINES = 2600;
  localparam int BAND_LINES = 40;
  localparam int BANDS = 64;
  localparam int ENTRIES = 128;
  localparam int LATENCY = 12;
  localparam int PIXEL_LATENCY_LIMIT = 13;
  localparam int HSYNC_CYCLES = 8;
  localparam int VSYNC_FIRST = 2564;
  localparam int VSYNC_LAST = 2567;
  localparam int RESTART_LINE = 2592;
  localparam int REACH = 4;
  localparam int LINK_LEAD = 7;

  // coordinates
  localparam int ONE = 4096;
  localparam int CENTRE = 1280;
  localparam int COORDINATE_MAX = 8388607;
  localparam int COORDINATE_MIN = -8388608;
  localparam int INCREMENT_MAX = 524287;
  localparam int INCREMENT_MIN = -524288;

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] REG_SCAN_ROW = 16'h000C;
  localparam logic [15:0] REG_RACE_ROW = 16'h0010;
  localparam logic [15:0] REG_SCAN_JUMP = 16'h0014;
  localparam logic [15:0] REG_BAND_SELECT_LO = 16'h0018;
  localparam logic [15:0] REG_BAND_SELECT_HI = 16'h001C;
  localparam logic [15:0] REG_BAND_READY_LO = 16'h0020;
  localparam logic [15:0] REG_BAND_READY_HI = 16'h0024;
  localparam logic [15:0] REG_UPDATE_STATE = 16'h0028;
  localparam logic [15:0] TABLE_BASE = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h4C53_5201;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // how sure an expected flag is
  localparam int NONE = 0;
  localparam int MAYBE = 1;
  localparam int SURE = 2;

  // fetched word outcome
  localparam int WORD_ABSENT = 0;
  localparam int WORD_GOOD = 1;
  localparam int WORD_RACE = 2;
  localparam int WORD_PARITY = 3;
  localparam int WORD_UNSURE = 4;

  // source modes
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_FOLLOW = 1;
  localparam int SOURCE_FREE = 2;

  localparam int VECTOR_SEED = 32'h4C53;
  localparam int VECTOR_ROWS = 3;

  typedef struct {
    int u0;
    int v0;
    int dudx;
    int dvdx;
    int dudy;
    int dvdy;
  } band_t;

  typedef struct {
    band_t coef;
    int u;
    int v;
    bit line_out;
    bit valid;
  } walk_t;

  typedef struct {
    int row;
    int seed;
    bit full;
    bit frame;
    bit line;
    bit planned;
  } job_t;

  // The state below is public because Verilator 5.046 carries a constant written before an if or case with a
  // waiting branch past that branch, although another process changes the variable meanwhile.
  /* verilator public_flat_rw_on */

  // failures
  int errors;
  int failures_printed;
  int pixel_mismatches;
  bit bench_over;
  string bench_case;

  function automatic void fail(string text);
    errors++;
    if (failures_printed < 40) begin
      if (bench_case == "")
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
      else
        $display("BENCH FAIL at %0.3f ns: %s: %s", $realtime, bench_case, text);
      failures_printed++;
    end
  endfunction

  // each case gets its own allowance of printed failures
  function automatic void begin_case(string name);
    bench_case = name;
    failures_printed = 0;
  endfunction

  function automatic void note(string text);
    $display("note at %0.3f ns: %s", $realtime, text);
  endfunction

  // band coefficients
  function automatic band_t make_band(int u0, int v0, int dudx, int dvdx, int dudy, int dvdy);
    band_t band;
    band.u0 = u0;
    band.v0 = v0;
    band.dudx = dudx;
    band.dvdx = dvdx;
    band.dudy = dudy;
    band.dvdy = dvdy;
    if (u0 > COORDINATE_MAX || u0 < COORDINATE_MIN || v0 > COORDINATE_MAX || v0 < COORDINATE_MIN)
      fail($sformatf("bench band start point out of range (%0d, %0d)", u0, v0));
    if (dudx > INCREMENT_MAX || dudx < INCREMENT_MIN || dvdx > INCREMENT_MAX || dvdx < INCREMENT_MIN
        || dudy > INCREMENT_MAX || dudy < INCREMENT_MIN || dvdy > INCREMENT_MAX || dvdy < INCREMENT_MIN)
      fail("bench band increment out of range");
    return band;
  endfunction

  function automatic band_t identity_band(int index, int u_offset = 0, int v_offset = 0);
    return make_band(-CENTRE * ONE + u_offset, (index * BAND_LINES - CENTRE) * ONE + v_offset, ONE, 0, 0, ONE);
  endfunction

  function automatic logic [63:0] band_entry(band_t band, int odd);
    logic [31:0] u0 = band.u0;
    logic [31:0] v0 = band.v0;
    logic [31:0] dudx = band.dudx;
    logic [31:0] dvdx = band.dvdx;
    logic [31:0] dudy = band.dudy;
    logic [31:0] dvdy = band.dvdy;
    if (odd == 0)
      return {dudx[15:0], v0[23:0], u0[23:0]};
    return {dvdy[19:0], dudy[19:0], dvdx[19:0], dudx[19:16]};
  endfunction

  function automatic band_t unpack_band(logic [63:0] even, logic [63:0] odd);
    band_t band;
    band.u0 = int'($signed(even[23:0]));
    band.v0 = int'($signed(even[47:24]));
    band.dudx = int'($signed({odd[3:0], even[63:48]}));
    band.dvdx = int'($signed(odd[23:4]));
    band.dudy = int'($signed(odd[43:24]));
    band.dvdy = int'($signed(odd[63:44]));
    return band;
  endfunction

  function automatic string band_text(band_t band);
    return $sformatf("u0 %0d v0 %0d dudx %0d dvdx %0d dudy %0d dvdy %0d",
                     band.u0, band.v0, band.dudx, band.dvdx, band.dudy, band.dvdy);
  endfunction

  // image content
  logic [31:0] vector_rows [VECTOR_ROWS * IMAGE_SIZE];

  function automatic logic [29:0] image_pixel(int seed, int row, int x);
    logic [31:0] hash;
    if (seed == VECTOR_SEED && row >= 0 && row < VECTOR_ROWS)
      return vector_rows[row * IMAGE_SIZE + x][29:0];
    hash = seed * 32'h9E37_79B1 + row * 32'h85EB_CA77 + x * 32'hC2B2_AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    hash = hash * 32'h297A_2D39;
    hash = hash ^ (hash >> 15);
    if (hash[31:27] == 5'h1F)
      return '1;
    if (hash[31:27] == 5'h00)
      return '0;
    return hash[29:0];
  endfunction

  // row store as the packer leaves it
  int store_tag [RING_SLOTS][WORDS_PER_ROW];
  int store_row [RING_SLOTS][WORDS_PER_ROW];
  int store_seed [RING_SLOTS][WORDS_PER_ROW];
  bit store_unsure [RING_SLOTS][WORDS_PER_ROW];
  bit slot_flux [RING_SLOTS];
  bit store_all_unsure;

  function automatic void store_clear();
    for (int slot = 0; slot < RING_SLOTS; slot++) begin
      slot_flux[slot] = 0;
      for (int word = 0; word < WORDS_PER_ROW; word++) begin
        store_tag[slot][word] = -1;
        store_row[slot][word] = -1;
        store_seed[slot][word] = 0;
        store_unsure[slot][word] = 0;
      end
    end
  endfunction

  function automatic int word_status(int row, int word);
    int slot;
    if (row < 0 || row >= IMAGE_SIZE || word < 0 || word >= WORDS_PER_ROW)
      return WORD_ABSENT;
    slot = row % RING_SLOTS;
    if (store_all_unsure || slot_flux[slot] || store_unsure[slot][word] || store_tag[slot][word] < 0)
      return WORD_UNSURE;
    if (store_tag[slot][word] != row)
      return WORD_RACE;
    if (parity_fault_armed && store_tag[slot][word] == int'(parity_fault_row))
      return WORD_PARITY;
    return WORD_GOOD;
  endfunction

  // packer model, fed with every pair that the link source sends
  bit packer_synced;
  int packer_row;
  int packer_pair;
  bit packer_lossy;
  int recent_slot [$];
  int recent_word [$];

  function automatic void packer_take(bit frame_start, bit line_start, int source_row, int source_seed, int source_pair);
    int word;
    int slot;
    if (frame_start) begin
      packer_synced = 1;
      packer_row = 0;
      packer_pair = 0;
    end else if (!packer_synced) begin
      return;
    end else if (line_start) begin
      packer_row++;
      packer_pair = 0;
    end else begin
      packer_pair++;
    end
    if (packer_pair % 4 != 3 || packer_pair / 4 >= WORDS_PER_ROW || packer_row >= IMAGE_SIZE)
      return;
    word = packer_pair / 4;
    slot = packer_row % RING_SLOTS;
    store_tag[slot][word] = packer_row;
    store_row[slot][word] = source_row;
    store_seed[slot][word] = source_seed;
    store_unsure[slot][word] = packer_lossy || source_row < 0 || source_pair != packer_pair;
    recent_slot.push_back(slot);
    recent_word.push_back(word);
    if (recent_slot.size() > 40) begin
      void'(recent_slot.pop_front());
      void'(recent_word.pop_front());
    end
  endfunction

  // a reset may catch the last words in the FIFO or in a write slot
  function automatic void packer_lose_sync();
    if (!packer_synced)
      return;
    packer_synced = 0;
    foreach (recent_slot[index])
      store_unsure[recent_slot[index]][recent_word[index]] = 1;
    recent_slot.delete();
    recent_word.delete();
  endfunction

  // link source schedule
  job_t source_jobs [$];
  int source_mode;
  bit source_auto;
  int source_seed;
  int source_free_next;
  int source_skip_row;
  int source_drop_row;
  int source_resync_row;
  int source_gap_permille;
  int source_last_row;
  bit source_believes_synced;
  int source_busy_row;
  int source_busy_pairs;
  bit source_busy_full;
  int source_rows_sent;
  int source_late_rows;
  bit source_abort;
  real source_last_pair_ns;

  function automatic void source_push(int row, bit full);
    job_t job;
    job.row = row;
    job.seed = source_seed;
    job.full = full;
    job.frame = 0;
    job.line = 0;
    job.planned = 1;
    source_jobs.push_back(job);
  endfunction

  function automatic void source_on_line(int line);
    int row;
    if (source_mode == SOURCE_FOLLOW) begin
      row = (line + LINK_LEAD) % FRAME_LINES;
      if (row == source_drop_row)
        source_drop_row = -1;
      else if (row < IMAGE_SIZE)
        source_push(row, 1);
    end else if (source_mode == SOURCE_FREE) begin
      if (source_free_next < IMAGE_SIZE)
        source_push(source_free_next, 1);
      source_free_next++;
    end
  endfunction

  // slots that a write may reach during the coming line
  function automatic void flux_update();
    for (int slot = 0; slot < RING_SLOTS; slot++)
      slot_flux[slot] = 0;
    if (source_busy_row >= 0 && source_busy_full) begin
      slot_flux[source_busy_row % RING_SLOTS] = 1;
      if (packer_synced)
        slot_flux[packer_row % RING_SLOTS] = 1;
    end
    foreach (source_jobs[index]) begin
      if (source_jobs[index].row >= 0 && source_jobs[index].full) begin
        slot_flux[source_jobs[index].row % RING_SLOTS] = 1;
        if (packer_synced)
          slot_flux[(packer_row + 1 + index) % RING_SLOTS] = 1;
      end
    end
  endfunction

  // coefficient table
  logic [63:0] table_copy [2][ENTRIES];
  bit table_known [2][ENTRIES];
  bit band_select [BANDS];
  bit band_ready [BANDS];
  bit tracker_busy;
  int tracker_band;
  int tracker_step;
  logic [31:0] tracker_staging;
  bit core_in_reset;

  function automatic void table_reset();
    for (int band = 0; band < BANDS; band++) begin
      band_select[band] = 0;
      band_ready[band] = 0;
    end
    tracker_busy = 0;
    tracker_band = 0;
    tracker_step = 0;
  endfunction

  function automatic logic [1:0] table_write_model(int entry, int half, logic [31:0] data, logic [3:0] strobe);
    int band = entry / 2;
    int step = 2 * (entry % 2) + half;
    bit copy;
    if (core_in_reset || strobe != 4'hF)
      return SLVERR;
    if (step == 0) begin
      tracker_busy = 1;
      tracker_band = band;
      tracker_step = 1;
      tracker_staging = data;
      band_ready[band] = 0;
      return OKAY;
    end
    if (!(tracker_busy && tracker_band == band && tracker_step == step))
      return SLVERR;
    if (half == 1) begin
      copy = !band_select[band];
      table_copy[copy][entry] = {data, tracker_staging};
      table_known[copy][entry] = 1;
    end else begin
      tracker_staging = data;
    end
    if (step == 3) begin
      band_ready[band] = 1;
      tracker_busy = 0;
      tracker_step = 0;
    end else begin
      tracker_step++;
    end
    return OKAY;
  endfunction

  function automatic bit table_read_model(int entry, int half, output logic [31:0] data);
    bit copy = !band_select[entry / 2];
    data = half != 0 ? table_copy[copy][entry][63:32] : table_copy[copy][entry][31:0];
    return table_known[copy][entry];
  endfunction

  function automatic logic [31:0] update_state_model();
    if (!tracker_busy)
      return 0;
    return 32'h8000 | (tracker_step << 8) | tracker_band;
  endfunction

  function automatic logic [63:0] select_bits();
    logic [63:0] bits;
    for (int band = 0; band < BANDS; band++)
      bits[band] = band_select[band];
    return bits;
  endfunction

  function automatic logic [63:0] ready_bits();
    logic [63:0] bits;
    for (int band = 0; band < BANDS; band++)
      bits[band] = band_ready[band];
    return bits;
  endfunction

  // coefficients loaded by the coordinate unit
  bit coef_valid;
  int coef_band;
  band_t coef_now;
  walk_t walk_main;

  // A final write that may meet the band read is modelled when it is issued. The read then keeps both
  // outcomes until the first line after it, or a register read, tells which one happened: 1 when the
  // mark was set before the read and flipped the band, 2 when the write waited for the read.
  bit meet_armed;
  int meet_band;
  bit alt_on;
  int alt_band;
  int alt_line;
  int alt_choice;
  band_t alt_coef;
  bit alt_coef_valid;
  walk_t walk_alt;
  int meet_outcome;
  bit read_done;

  function automatic void band_read(int band);
    bit active = band_select[band];
    bit other = !active;
    read_done = 1;
    coef_band = band;
    if (meet_armed && meet_band == band) begin
      meet_armed = 0;
      alt_on = 1;
      alt_band = band;
      alt_line = -1;
      alt_choice = 0;
      alt_coef_valid = table_known[active][2 * band] && table_known[active][2 * band + 1];
      alt_coef = unpack_band(table_copy[active][2 * band], table_copy[active][2 * band + 1]);
    end
    if (band_ready[band]) begin
      band_select[band] = other;
      band_ready[band] = 0;
      active = other;
    end
    coef_valid = table_known[active][2 * band] && table_known[active][2 * band + 1];
    coef_now = unpack_band(table_copy[active][2 * band], table_copy[active][2 * band + 1]);
  endfunction

  function automatic void meet_resolve(int outcome);
    int band = alt_band;
    if (outcome == 2) begin
      band_select[band] = !band_select[band];
      band_ready[band] = 1;
      coef_now = alt_coef;
      coef_valid = alt_coef_valid;
      walk_main = walk_alt;
    end
    alt_on = 0;
    meet_outcome = outcome;
  endfunction

  function automatic bit accumulate(inout int value, input int increment);
    int total = value + increment;
    if (total > COORDINATE_MAX || total < COORDINATE_MIN)
      return 1;
    value = total;
    return 0;
  endfunction

  function automatic walk_t walk_load(band_t coef, bit valid);
    walk_t walk;
    walk.coef = coef;
    walk.u = coef.u0;
    walk.v = coef.v0;
    walk.line_out = 0;
    walk.valid = valid;
    return walk;
  endfunction

  function automatic void walk_step(inout walk_t walk);
    bit u_over = accumulate(walk.u, walk.coef.dudy);
    bit v_over = accumulate(walk.v, walk.coef.dvdy);
    walk.line_out = walk.line_out | u_over | v_over;
  endfunction

  // The line point is loaded in the line that reads a band and steps at every other line start, blanking
  // and jumps included, so a jump continues from the lines actually scanned.
  function automatic void coordinate_line();
    if (read_done) begin
      walk_main = walk_load(coef_now, coef_valid);
      if (alt_on && alt_line < 0)
        walk_alt = walk_load(alt_coef, alt_coef_valid);
    end else begin
      walk_step(walk_main);
      if (alt_on)
        walk_step(walk_alt);
    end
    read_done = 0;
  endfunction

  // expected pixels of one line
  logic [29:0] expect_main [IMAGE_SIZE];
  bit sure_main [IMAGE_SIZE];
  logic [29:0] expect_alt [IMAGE_SIZE];
  bit sure_alt [IMAGE_SIZE];
  int render_races;
  int render_parities;
  int render_unsure;
  int render_unwritten;

  function automatic logic [29:0] bilinear(logic [29:0] p00, logic [29:0] p01, logic [29:0] p10, logic [29:0] p11,
                                          int wx, int wy);
    logic [29:0] pixel;
    for (int shift = 0; shift < 30; shift += 10) begin
      int a = int'(p00[shift +: 10]);
      int b = int'(p01[shift +: 10]);
      int c = int'(p10[shift +: 10]);
      int d = int'(p11[shift +: 10]);
      int upper = a * (64 - wx) + b * wx;
      int lower = c * (64 - wx) + d * wx;
      int total = upper * (64 - wy) + lower * wy;
      int rounded = (total + 2048) >>> 12;
      pixel[shift +: 10] = rounded[9:0];
    end
    return pixel;
  endfunction

  function automatic logic [29:0] stored_pixel(int status, int row, int word, int x);
    int slot;
    if (status != WORD_GOOD)
      return '0;
    slot = row % RING_SLOTS;
    return image_pixel(store_seed[slot][word], store_row[slot][word], x);
  endfunction

  function automatic void render(walk_t walk, int line, bit alt);
    int u = walk.u;
    int v = walk.v;
    bit outside = walk.line_out;
    render_races = 0;
    render_parities = 0;
    render_unsure = 0;
    render_unwritten = 0;
    if (!walk.valid) begin
      for (int x = 0; x < IMAGE_SIZE; x++) begin
        if (alt)
          sure_alt[x] = 0;
        else
          sure_main[x] = 0;
      end
      render_unsure = IMAGE_SIZE;
      return;
    end
    for (int x = 0; x < IMAGE_SIZE; x++) begin
      logic [29:0] value;
      bit sure;
      if (x > 0 && !outside) begin
        bit u_over = accumulate(u, walk.coef.dudx);
        bit v_over = accumulate(v, walk.coef.dvdx);
        outside = u_over | v_over;
      end
      if (outside) begin
        value = '0;
        sure = 1;
      end else begin
        int image_x = u + CENTRE * ONE;
        int image_y = v + CENTRE * ONE;
        int x0 = image_x >>> 12;
        int y0 = image_y >>> 12;
        int wx = (image_x & (ONE - 1)) >> 6;
        int wy = (image_y & (ONE - 1)) >> 6;
        int word;
        int lane;
        int status [4];
        int s00;
        int s01;
        int s10;
        int s11;
        logic [29:0] p00;
        logic [29:0] p01;
        logic [29:0] p10;
        logic [29:0] p11;
        if (y0 < line - REACH) begin
          y0 = line - REACH;
          wy = 0;
        end else if (y0 > line + REACH) begin
          y0 = line + REACH;
          wy = 0;
        end
        word = x0 >>> 3;
        lane = x0 & 7;
        status[0] = word_status(y0, word);
        status[1] = word_status(y0, word + 1);
        status[2] = word_status(y0 + 1, word);
        status[3] = word_status(y0 + 1, word + 1);
        for (int port = 0; port < 4; port++) begin
          if (status[port] == WORD_RACE)
            render_races++;
          if (status[port] == WORD_PARITY)
            render_parities++;
          if (status[port] == WORD_UNSURE)
            render_unsure++;
        end
        for (int port = 0; port < 4; port++) begin
          int row = y0 + port / 2;
          int column = word + port % 2;
          if (status[port] == WORD_UNSURE && store_tag[row % RING_SLOTS][column] < 0)
            render_unwritten++;
        end
        s00 = status[0];
        s10 = status[2];
        s01 = lane < 7 ? status[0] : status[1];
        s11 = lane < 7 ? status[2] : status[3];
        p00 = stored_pixel(s00, y0, word, x0);
        p10 = stored_pixel(s10, y0 + 1, word, x0);
        p01 = stored_pixel(s01, y0, lane < 7 ? word : word + 1, x0 + 1);
        p11 = stored_pixel(s11, y0 + 1, lane < 7 ? word : word + 1, x0 + 1);
        value = bilinear(p00, p01, p10, p11, wx, wy);
        sure = !(s00 == WORD_UNSURE || (wx > 0 && s01 == WORD_UNSURE) || (wy > 0 && s10 == WORD_UNSURE)
                 || (wx > 0 && wy > 0 && s11 == WORD_UNSURE));
      end
      if (alt) begin
        expect_alt[x] = value;
        sure_alt[x] = sure;
      end else begin
        expect_main[x] = value;
        sure_main[x] = sure;
      end
    end
  endfunction

  // status flags expected since the last clear
  int expect_race;
  int expect_parity;
  int expect_overflow;
  bit expect_core_reset;
  int expect_race_row;
  bit race_row_known;

  // Every word that the link writes has good parity, so a parity error comes from the injected fault or from
  // a word never written since power-on.
  function automatic void note_events(int line, int races, int parities, int unsure, int unwritten);
    if (races > 0)
      expect_race = SURE;
    else if (unsure > 0 && expect_race == NONE)
      expect_race = MAYBE;
    if (parities > 0)
      expect_parity = SURE;
    else if ((unwritten > 0 || unsure > 0 && parity_fault_armed) && expect_parity == NONE)
      expect_parity = MAYBE;
    if (races + parities > 0) begin
      expect_race_row = line;
      race_row_known = 1;
    end else if (unsure > 0) begin
      race_row_known = 0;
    end
  endfunction

  function automatic void note_unknown_line();
    if (expect_race == NONE)
      expect_race = MAYBE;
    if (expect_parity == NONE)
      expect_parity = MAYBE;
    race_row_known = 0;
  endfunction

  // scan position seen at the pins
  int mon_line;
  int mon_c;
  bit mon_synced;
  bit mon_expect_restart;
  bit jump_pending;
  int jump_target;
  bit line_checked;
  int line_mismatches;
  int alt_mismatches;
  int main_mismatches;
  longint checked_pixels;
  longint unsure_pixels;
  int checked_lines;
  int unchecked_active_lines;

  // after a core reset the active lines are black until the first band read
  bit black_before_read;
  int black_lines;

  bit trace_lines;
  int race_before_line;
  int parity_before_line;

  // core clock periods in ps for the phase check of cfg_clk_out
  int period_a_ps;
  int period_b_ps;

  // throughput window, whole checked lines only
  bit measure_on;
  longint measure_pixels;
  real measure_ns;
  int measure_lines;
  int measure_rejected;
  real window_from_ns;
  real window_to_ns;

  // captured output line for comparison with stored vectors
  int capture_line;
  bit capture_done;
  logic [29:0] captured [IMAGE_SIZE];

  function automatic int band_read_line(int band);
    return band == 0 ? FRAME_LINES - 1 : band * BAND_LINES - 1;
  endfunction

  // the core domain forgets its selects, marks and update, and the line in progress is cut
  function automatic void core_reset_model();
    table_reset();
    core_in_reset = 1;
    coef_valid = 0;
    coef_band = -1;
    walk_main.valid = 0;
    alt_on = 0;
    meet_armed = 0;
    read_done = 0;
    if (mon_synced && mon_line < IMAGE_SIZE) begin
      if (expect_race != race_before_line && race_before_line != SURE)
        expect_race = MAYBE;
      if (expect_parity != parity_before_line && parity_before_line != SURE)
        expect_parity = MAYBE;
    end
    expect_race_row = 0;
    race_row_known = 1;
    mon_synced = 0;
    mon_expect_restart = 1;
    jump_pending = 0;
    line_checked = 0;
  endfunction

  function automatic void bench_init();
    errors = 0;
    failures_printed = 0;
    pixel_mismatches = 0;
    bench_over = 0;
    bench_case = "";
    store_clear();
    store_all_unsure = 0;
    packer_synced = 0;
    packer_row = 0;
    packer_pair = 0;
    packer_lossy = 0;
    source_jobs.delete();
    source_mode = SOURCE_FOLLOW;
    source_auto = 1;
    source_seed = 1;
    source_free_next = 0;
    source_skip_row = -1;
    source_drop_row = -1;
    source_resync_row = -1;
    source_gap_permille = 0;
    source_last_row = -1;
    source_believes_synced = 0;
    source_busy_row = -1;
    source_busy_pairs = 0;
    source_busy_full = 0;
    source_rows_sent = 0;
    source_late_rows = 0;
    source_abort = 0;
    source_last_pair_ns = 0.0;
    for (int copy = 0; copy < 2; copy++)
      for (int entry = 0; entry < ENTRIES; entry++)
        table_known[copy][entry] = 0;
    table_reset();
    core_in_reset = 1;
    coef_valid = 0;
    coef_band = -1;
    walk_main.valid = 0;
    meet_armed = 0;
    alt_on = 0;
    alt_line = -1;
    alt_choice = 0;
    meet_outcome = 0;
    read_done = 0;
    expect_race = NONE;
    expect_parity = NONE;
    expect_overflow = NONE;
    expect_core_reset = 0;
    expect_race_row = 0;
    race_row_known = 1;
    mon_line = -1;
    mon_c = 0;
    mon_synced = 0;
    mon_expect_restart = 1;
    jump_pending = 0;
    line_checked = 0;
    checked_pixels = 0;
    unsure_pixels = 0;
    checked_lines = 0;
    unchecked_active_lines = 0;
    black_before_read = 0;
    black_lines = 0;
    measure_on = 0;
    measure_pixels = 0;
    measure_ns = 0.0;
    measure_lines = 0;
    measure_rejected = 0;
    window_from_ns = 0.0;
    window_to_ns = 0.0;
    capture_line = -1;
    capture_done = 0;
    race_before_line = NONE;
    parity_before_line = NONE;
    period_a_ps = 986;
    period_b_ps = 1314;
    parity_fault_armed = 0;
    parity_fault_row = '0;
  endfunction

  /* verilator public_off */

endpackage
