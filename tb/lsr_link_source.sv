`timescale 1ns/1ps

module lsr_link_source (
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic        rst_core_n,
  output logic [63:0] link_data
);

  import lsr_tb_pkg::*;

  job_t job;
  bit job_active;
  int pair_index;
  bit resets_high_at_edge;

  initial begin
    link_data = '0;
    job_active = 0;
    pair_index = 0;
    resets_high_at_edge = 0;
  end

  function automatic job_t single_pair(int row, bit frame);
    job_t pair;
    pair.row = row;
    pair.seed = 0;
    pair.full = 0;
    pair.frame = frame;
    pair.line = !frame;
    pair.planned = 0;
    return pair;
  endfunction

  function automatic void start_job();
    job = source_jobs.pop_front();
    if (job.planned) begin
      job.planned = 0;
      if (job.row == source_skip_row) begin
        job.full = 0;
        source_skip_row = -1;
      end
      if (job.row == 0) begin
        job.frame = 1;
        job.line = 1'($urandom_range(1));
      end else if (source_believes_synced && source_last_row == job.row - 1) begin
        job.line = 1;
      end else if (source_auto) begin
        // restart the frame and step to the row with one pair per row, which completes no word
        job.line = 1;
        source_jobs.push_front(job);
        for (int row = job.row - 1; row >= 1; row--)
          source_jobs.push_front(single_pair(row, 0));
        source_jobs.push_front(single_pair(0, 1));
        job = source_jobs.pop_front();
      end else begin
        job.line = 1;
      end
    end
    if (job.frame)
      source_believes_synced = 1;
    source_last_row = job.row;
    source_busy_row = job.row;
    source_busy_full = job.full;
    source_busy_pairs = 0;
    job_active = 1;
    pair_index = 0;
  endfunction

  function automatic void finish_job();
    int lateness;
    job_active = 0;
    source_busy_row = -1;
    source_busy_full = 0;
    if (!job.full)
      return;
    source_rows_sent++;
    // the next row starts from a frame start again, so that a lost row stays alone
    if (job.row == source_resync_row) begin
      source_believes_synced = 0;
      source_resync_row = -1;
    end
    if (source_mode == SOURCE_FOLLOW && mon_synced) begin
      lateness = (mon_line - (job.row - LINK_LEAD) + FRAME_LINES) % FRAME_LINES;
      if (lateness >= 2 && lateness < 1000)
        source_late_rows++;
    end
  endfunction

  function automatic void emit_pair(bit accepting);
    logic [29:0] even;
    logic [29:0] odd;
    bit first = pair_index == 0;
    bit frame = first && job.frame;
    bit line = first && job.line;
    if (job.full) begin
      even = image_pixel(job.seed, job.row, 2 * pair_index);
      odd = image_pixel(job.seed, job.row, 2 * pair_index + 1);
    end else begin
      even = 30'($urandom);
      odd = 30'($urandom);
    end
    link_data = {1'($urandom_range(1)), frame, line, 1'b1, odd, even};
    if (accepting)
      packer_take(frame, line, job.full ? job.row : -1, job.seed, pair_index);
    if (job.full && pair_index == PAIRS_PER_ROW - 1)
      source_last_pair_ns = $realtime;
    pair_index++;
    source_busy_pairs = pair_index;
    if (!job.full || pair_index == PAIRS_PER_ROW)
      finish_job();
  endfunction

  always @(posedge clk_link)
    resets_high_at_edge = rst_link_n && rst_core_n;

  // Pairs are taken from the second clk_link edge after both resets are high, so a pair driven here is dropped
  // unless they were already high at the edge before it.
  always @(negedge clk_link) begin
    bit accepting;
    accepting = resets_high_at_edge && rst_link_n && rst_core_n;
    if (!accepting)
      packer_lose_sync();
    if (source_abort) begin
      source_abort = 0;
      job_active = 0;
      source_busy_row = -1;
      source_busy_full = 0;
    end
    if (!job_active && source_jobs.size() > 0)
      start_job();
    if (job_active && !(source_gap_permille > 0 && $urandom_range(999) < source_gap_permille)) begin
      emit_pair(accepting);
    end else begin
      link_data = {$urandom, $urandom};
      link_data[60] = 1'b0;
    end
  end

endmodule
