module lsr_link_fifo (
  input  logic        wr_clk,
  input  logic        wr_reset,
  // bit 63 is reserved and never stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] link_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rd_clk,
  input  logic        rd_reset,
  output logic        rd_valid,
  output logic [61:0] rd_data,
  input  logic        rd_pop,
  output logic        overflow_event,
  input  logic        scan_en
);

  logic        arrival_valid;
  logic        arrival_clk;
  logic [61:0] arrival_pair;
  logic [6:0]  write_count;
  logic [6:0]  write_next;
  logic [6:0]  write_gray;
  logic [6:0]  read_gray_sync;
  logic        fifo_full;
  logic        write_enable;
  logic        pair_lost;
  logic        overflow_toggle;
  logic [61:0] entry_word [64];
  logic [6:0]  read_count;
  logic [6:0]  read_next;
  logic [6:0]  read_gray;
  logic [6:0]  write_gray_sync;
  logic        overflow_toggle_sync;
  logic        overflow_seen;
  logic        overflow_edge;
  logic        overflow_edge_held;

  // link input register
  // It is not reset, and a pair that it takes while the write side is in reset is not written.
  always_ff @(posedge wr_clk) begin
    arrival_valid <= link_data[60];
  end

  lsr_clock_gate arrival_gate (
    .clk         (wr_clk),
    .enable      (link_data[60]),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_pair <= {link_data[62:61], link_data[59:0]};
  end

  // write pointer
  assign fifo_full = write_gray == {~read_gray_sync[6:5], read_gray_sync[4:0]};
  assign write_enable = arrival_valid && !fifo_full && !wr_reset;
  assign pair_lost = arrival_valid && fifo_full;
  assign write_next = write_count + 7'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_count <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // a lost pair flips the toggle, and the read side turns each change into an event
  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      overflow_toggle <= 1'b0;
    end else if (pair_lost) begin
      overflow_toggle <= !overflow_toggle;
    end
  end

  // entries
  for (genvar index = 0; index < 64; index++) begin : entry
    logic        load;
    logic        entry_clk;
    logic [61:0] pair;

    assign load = write_enable && write_count[5:0] == 6'(index);

    lsr_clock_gate entry_gate (
      .clk         (wr_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pair <= arrival_pair;
    end

    assign entry_word[index] = pair;
  end

  // crossings
  lsr_sync #(
    .WIDTH (7)
  ) read_pointer_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  lsr_sync #(
    .WIDTH (7)
  ) write_pointer_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  lsr_sync #(
    .WIDTH (1)
  ) overflow_sync (
    .clk (rd_clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_sync)
  );

  // read pointer
  assign rd_valid = read_gray != write_gray_sync;
  assign rd_data = entry_word[read_count[5:0]];
  assign read_next = read_count + 7'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (rd_pop) begin
      read_count <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // overflow event, two read clock cycles per toggle change
  assign overflow_edge = overflow_toggle_sync ^ overflow_seen;

  always_ff @(posedge rd_clk) begin
    overflow_seen <= overflow_toggle_sync;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      overflow_edge_held <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_edge_held <= overflow_edge;
      overflow_event <= overflow_edge | overflow_edge_held;
    end
  end

endmodule
