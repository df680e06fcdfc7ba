module lsr_coord (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [11:0] scan_h,
  input  logic [11:0] scan_row,
  input  logic        line_start,
  input  logic        pixel_active,
  output logic        band_read,
  output logic [5:0]  band_index,
  input  logic [63:0] band_data,
  output logic [3:0]  req_valid,
  output logic [3:0]  req_parity,
  output logic [11:0] req_phase,
  output logic [31:0] req_addr,
  output logic [11:0] check_row,
  output logic [3:0]  check_fetched,
  output logic [2:0]  sample_lane,
  output logic [5:0]  sample_wx,
  output logic [5:0]  sample_wy,
  output logic        sample_active
);

  // the band read takes h = 2600 and 2601, the line point moves at h = 2601
  localparam logic [11:0] PLAN_POINT = 12'd2596;

  function automatic logic [3:0] ring_slot(input logic [11:0] row);
    logic [3:0] digit_sum;
    logic [1:0] remainder;
    digit_sum = {2'd0, row[3:2]} + {2'd0, row[5:4]} + {2'd0, row[7:6]} + {2'd0, row[9:8]} + {2'd0, row[11:10]};
    remainder = 2'(digit_sum % 4'd3);
    return {remainder, row[1:0]};
  endfunction

  // ring slot of row r - 4 + j, halved, from the slot of r
  function automatic logic [2:0] slot_pair(input logic [3:0] slot, input int j);
    logic [4:0] shifted;
    shifted = 5'(slot) + 5'(j + 8);
    if (shifted >= 5'd24) begin
      shifted = shifted - 5'd24;
    end else if (shifted >= 5'd12) begin
      shifted = shifted - 5'd12;
    end
    return shifted[3:1];
  endfunction

  function automatic logic [7:0] slot_base(input logic [2:0] pair);
    logic [7:0] base;
    case (pair)
      3'd0: base = 8'd0;
      3'd1: base = 8'd40;
      3'd2: base = 8'd80;
      3'd3: base = 8'd120;
      3'd4: base = 8'd160;
      default: base = 8'd200;
    endcase
    return base;
  endfunction

  logic        coef_clk;
  logic        line_clk;
  logic        pixel_clk;
  logic        stage2_clk;
  logic        stage3_clk;
  logic        stage4_clk;
  logic        stage5_clk;
  logic        stage6_clk;
  logic        stage7_clk;

  // band plan
  logic [11:0] plan_line;
  logic [5:0]  plan_digit_sum;
  logic [4:0]  plan_sixteenths;
  logic        plan_aligned;
  logic [6:0]  quotient;
  logic        band_first_line;
  logic        band_start;
  logic        line_update;
  logic        entry_high;

  // line / 40 = (line / 8) / 5, and with line / 8 = 16a + b that is 3a + (a + b) / 5
  assign quotient = {1'b0, plan_sixteenths, 1'b0} + {2'd0, plan_sixteenths} + 7'(plan_digit_sum / 6'd5);
  assign band_first_line = plan_aligned && (plan_digit_sum % 6'd5 == 6'd0) && !quotient[6];

  // the band is read in line 40b - 1 whatever line the next line start loads
  always_ff @(posedge clk) begin
    if (scan_h == PLAN_POINT) begin
      plan_line <= (scan_row == 12'd2599) ? 12'd0 : scan_row + 12'd1;
    end
    if (scan_h == PLAN_POINT + 12'd1) begin
      plan_digit_sum <= {1'b0, plan_line[11:7]} + {2'd0, plan_line[6:3]};
      plan_sixteenths <= plan_line[11:7];
      plan_aligned <= (plan_line[2:0] == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      band_start <= 1'b0;
      band_index <= 6'd0;
      band_read <= 1'b0;
      line_update <= 1'b0;
      entry_high <= 1'b0;
    end else begin
      if (scan_h == PLAN_POINT + 12'd2) begin
        band_start <= band_first_line;
        band_index <= quotient[5:0];
      end
      band_read <= (scan_h == PLAN_POINT + 12'd3) && band_start;
      line_update <= (scan_h == PLAN_POINT + 12'd4);
      entry_high <= line_update && band_start;
    end
  end

  // band coefficients and line start point
  logic [19:0] du_dx;
  logic [19:0] dv_dx;
  logic [19:0] du_dy;
  logic [19:0] dv_dy;
  logic [23:0] line_u;
  logic [23:0] line_v;
  logic        line_outside;
  logic [24:0] line_sum_u;
  logic [24:0] line_sum_v;
  logic        line_overflow_u;
  logic        line_overflow_v;

  assign line_sum_u = {line_u[23], line_u} + {{5{du_dy[19]}}, du_dy};
  assign line_sum_v = {line_v[23], line_v} + {{5{dv_dy[19]}}, dv_dy};
  assign line_overflow_u = line_sum_u[24] ^ line_sum_u[23];
  assign line_overflow_v = line_sum_v[24] ^ line_sum_v[23];

  lsr_clock_gate coef_gate (
    .clk         (clk),
    .enable      (reset | line_update | entry_high),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // An overflowing sum is stored anyway, because the outside flag stays set until the next band
  // load and the wrapped value never reaches a pixel. A core reset sets the flag too, so the lines
  // before the first band load are black and fetch nothing.
  always_ff @(posedge coef_clk) begin
    if (reset) begin
      line_outside <= 1'b1;
    end else if (line_update) begin
      if (band_start) begin
        line_u <= band_data[23:0];
        line_v <= band_data[47:24];
        line_outside <= 1'b0;
        du_dx[15:0] <= band_data[63:48];
      end else begin
        line_u <= line_sum_u[23:0];
        line_v <= line_sum_v[23:0];
        line_outside <= line_outside | line_overflow_u | line_overflow_v;
      end
    end
    if (entry_high) begin
      du_dx[19:16] <= band_data[3:0];
      dv_dx <= band_data[23:4];
      du_dy <= band_data[43:24];
      dv_dy <= band_data[63:44];
    end
  end

  // per-line constants, for the rows r - 4 + j (j = 0 to 9) around scan line r
  logic [11:0]        line_first_row;
  logic signed [12:0] line_low_limit;
  logic signed [12:0] line_high_limit;
  logic [29:0]        line_pair;
  logic [9:0]         line_inside;
  logic [3:0]         row_slot;

  lsr_clock_gate line_gate (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  assign row_slot = ring_slot(scan_row);

  // the limits compare against v[23:12], which is y0 - 1280
  always_ff @(posedge line_clk) begin
    line_first_row <= scan_row - 12'd4;
    line_low_limit <= $signed({1'b0, scan_row}) - 13'sd1284;
    line_high_limit <= $signed({1'b0, scan_row}) - 13'sd1276;
    for (int j = 0; j < 10; j++) begin
      line_pair[3*j +: 3] <= slot_pair(row_slot, j);
      line_inside[j] <= ({1'b0, scan_row} + 13'(j) >= 13'd4) && ({1'b0, scan_row} + 13'(j) <= 13'd2563);
    end
  end

  // stage 0: pixel accumulators, wrapping like the line point under a sticky outside flag
  logic [23:0] pixel_u;
  logic [23:0] pixel_v;
  logic        pixel_outside;
  logic [24:0] pixel_sum_u;
  logic [24:0] pixel_sum_v;
  logic        pixel_overflow_u;
  logic        pixel_overflow_v;

  assign pixel_sum_u = {pixel_u[23], pixel_u} + {{5{du_dx[19]}}, du_dx};
  assign pixel_sum_v = {pixel_v[23], pixel_v} + {{5{dv_dx[19]}}, dv_dx};
  assign pixel_overflow_u = pixel_sum_u[24] ^ pixel_sum_u[23];
  assign pixel_overflow_v = pixel_sum_v[24] ^ pixel_sum_v[23];

  lsr_clock_gate pixel_gate (
    .clk         (clk),
    .enable      (pixel_active),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (line_start) begin
      pixel_u <= line_u;
      pixel_v <= line_v;
      pixel_outside <= line_outside;
    end else begin
      pixel_u <= pixel_sum_u[23:0];
      pixel_v <= pixel_sum_v[23:0];
      pixel_outside <= pixel_outside | pixel_overflow_u | pixel_overflow_v;
    end
  end

  // active flags
  logic stage1_active;
  logic stage2_active;
  logic stage3_active;
  logic stage4_active;
  logic stage5_active;
  logic stage6_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_active <= 1'b0;
      stage2_active <= 1'b0;
      stage3_active <= 1'b0;
      stage4_active <= 1'b0;
      stage5_active <= 1'b0;
      stage6_active <= 1'b0;
      sample_active <= 1'b0;
    end else begin
      stage1_active <= pixel_active;
      stage2_active <= stage1_active;
      stage3_active <= stage2_active;
      stage4_active <= stage3_active;
      stage5_active <= stage4_active;
      stage6_active <= stage5_active;
      sample_active <= stage6_active;
    end
  end

  // stage 1: integer split and reach clamp
  logic signed [11:0] source_u;
  logic signed [11:0] source_v;
  logic [11:0]        source_x;
  logic               x_inside;
  logic               x_next_inside;
  logic               reach_low;
  logic               reach_high;
  logic [3:0]         reach;
  logic [5:0]         weight_y;

  assign source_u = $signed(pixel_u[23:12]);
  assign source_v = $signed(pixel_v[23:12]);
  assign source_x = pixel_u[23:12] + 12'd1280;
  assign x_inside = (source_u >= -12'sd1280) && (source_u <= 12'sd1279);
  assign x_next_inside = (source_u >= -12'sd1288) && (source_u <= 12'sd1271);
  assign reach_low = ($signed({source_v[11], source_v}) < line_low_limit);
  assign reach_high = ($signed({source_v[11], source_v}) > line_high_limit);

  // reach = y0 - (r - 4), in 0 to 8 after the clamp
  always_comb begin
    if (reach_low) begin
      reach = 4'd0;
    end else if (reach_high) begin
      reach = 4'd8;
    end else begin
      reach = pixel_v[15:12] - line_first_row[3:0];
    end
  end

  assign weight_y = (reach_low | reach_high) ? 6'd0 : pixel_v[11:6];

  logic [8:0] stage2_word;
  logic [2:0] stage2_lane;
  logic       stage2_x_inside;
  logic       stage2_x_next_inside;
  logic [3:0] stage2_reach;
  logic [5:0] stage2_wx;
  logic [5:0] stage2_wy;
  logic       stage2_outside;

  lsr_clock_gate stage2_gate (
    .clk         (clk),
    .enable      (stage1_active),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_word <= source_x[11:3];
    stage2_lane <= source_x[2:0];
    stage2_x_inside <= x_inside;
    stage2_x_next_inside <= x_next_inside;
    stage2_reach <= reach;
    stage2_wx <= pixel_u[11:6];
    stage2_wy <= weight_y;
    stage2_outside <= pixel_outside;
  end

  // stage 2: banks and addresses
  logic       row_inside_top;
  logic       row_inside_bottom;
  logic [2:0] pair_top;
  logic [2:0] pair_bottom;
  logic [7:0] base_top;
  logic [7:0] base_bottom;
  logic [5:0] group;
  logic [5:0] group_next;
  logic [2:0] phase;
  logic [2:0] phase_next;
  logic       parity_top;
  logic       fetch_allowed;
  logic [3:0] fetch;

  assign row_inside_top = line_inside[stage2_reach];
  assign row_inside_bottom = line_inside[stage2_reach + 4'd1];
  assign pair_top = line_pair[3*stage2_reach +: 3];
  assign pair_bottom = line_pair[3*(stage2_reach + 4'd1) +: 3];
  assign base_top = slot_base(pair_top);
  assign base_bottom = slot_base(pair_bottom);

  // word -1 has group 63, whose successor wraps to group 0
  assign group = stage2_word[8:3];
  assign group_next = stage2_word[8:3] + {5'd0, &stage2_word[2:0]};
  assign phase = stage2_word[2:0];
  assign phase_next = stage2_word[2:0] + 3'd1;
  assign parity_top = line_first_row[0] ^ stage2_reach[0];

  assign fetch_allowed = stage2_active && !stage2_outside;
  assign fetch[0] = fetch_allowed && row_inside_top && stage2_x_inside;
  assign fetch[1] = fetch_allowed && row_inside_top && stage2_x_next_inside;
  assign fetch[2] = fetch_allowed && row_inside_bottom && stage2_x_inside;
  assign fetch[3] = fetch_allowed && row_inside_bottom && stage2_x_next_inside;

  logic [3:0] stage3_reach;
  logic [2:0] stage3_lane;
  logic [5:0] stage3_wx;
  logic [5:0] stage3_wy;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 4'd0;
    end else begin
      req_valid <= fetch;
    end
  end

  lsr_clock_gate stage3_gate (
    .clk         (clk),
    .enable      (stage2_active),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    req_parity <= {!parity_top, !parity_top, parity_top, parity_top};
    req_phase <= {phase_next, phase, phase_next, phase};
    req_addr[7:0] <= base_top + {2'd0, group};
    req_addr[15:8] <= base_top + {2'd0, group_next};
    req_addr[23:16] <= base_bottom + {2'd0, group};
    req_addr[31:24] <= base_bottom + {2'd0, group_next};
    stage3_reach <= stage2_reach;
    stage3_lane <= stage2_lane;
    stage3_wx <= stage2_wx;
    stage3_wy <= stage2_wy;
  end

  // stages 3 to 6: side pipeline to the east register
  logic [3:0] stage4_fetched;
  logic [3:0] stage5_fetched;
  logic [3:0] stage4_reach;
  logic [2:0] stage4_lane;
  logic [5:0] stage4_wx;
  logic [5:0] stage4_wy;
  logic [3:0] stage5_reach;
  logic [2:0] stage5_lane;
  logic [5:0] stage5_wx;
  logic [5:0] stage5_wy;
  logic [2:0] stage6_lane;
  logic [5:0] stage6_wx;
  logic [5:0] stage6_wy;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_fetched <= 4'd0;
      stage5_fetched <= 4'd0;
      check_fetched <= 4'd0;
    end else begin
      stage4_fetched <= req_valid;
      stage5_fetched <= stage4_fetched;
      check_fetched <= stage5_fetched;
    end
  end

  lsr_clock_gate stage4_gate (
    .clk         (clk),
    .enable      (stage3_active),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_reach <= stage3_reach;
    stage4_lane <= stage3_lane;
    stage4_wx <= stage3_wx;
    stage4_wy <= stage3_wy;
  end

  lsr_clock_gate stage5_gate (
    .clk         (clk),
    .enable      (stage4_active),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_reach <= stage4_reach;
    stage5_lane <= stage4_lane;
    stage5_wx <= stage4_wx;
    stage5_wy <= stage4_wy;
  end

  lsr_clock_gate stage6_gate (
    .clk         (clk),
    .enable      (stage5_active),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    check_row <= line_first_row + {8'd0, stage5_reach};
    stage6_lane <= stage5_lane;
    stage6_wx <= stage5_wx;
    stage6_wy <= stage5_wy;
  end

  lsr_clock_gate stage7_gate (
    .clk         (clk),
    .enable      (stage6_active),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    sample_lane <= stage6_lane;
    sample_wx <= stage6_wx;
    sample_wy <= stage6_wy;
  end

endmodule
