// Quad setup. For each quad in raster order we read the four corner nodes,
// scale them by the frame phase with one shared multiplier, and pass each
// reference and axis in turn through a pipeline that finds the corner pixels,
// the warped box, the lane spread and the stepping parameters. A second shared
// multiplier then evaluates the fold-over cross products of both references,
// and the finished quad waits in working registers until the sequencer has
// taken the previous bundle, so the next quad can be prepared early.

module mc_quad_setup (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              cfg_configured,
  output logic                              cfg_frame_start,
  input  logic [7:0]                        cfg_phase,
  input  logic [5:0]                        cfg_limit,
  input  logic [7:0]                        cfg_width,
  input  logic [8:0]                        cfg_height,

  output logic [7:0]                        vb_qx,
  input  logic                              vb_avail,
  output logic                              vb_rd_en,
  output logic [7:0]                        vb_rd_addr,
  // Bits 33:32 carry the link flags, which only the vector buffer uses.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0]                       vb_rd_top,
  input  logic [33:0]                       vb_rd_bot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              vb_release,
  output logic                              vb_row_end,
  output logic                              vb_frame_end,

  output logic                              setup_valid,
  input  logic                              setup_take,
  output logic signed [1:0][1:0][1:0][23:0] setup_row_start,
  output logic signed [1:0][1:0][23:0]      setup_row_step,
  output logic signed [1:0][1:0][1:0][25:0] setup_col_start,
  output logic signed [1:0][1:0][23:0]      setup_col_step,
  output logic [1:0][11:0]                  setup_occ_row_start,
  output logic signed [9:0]                 setup_occ_row_step,
  output logic signed [1:0][10:0]           setup_occ_col_start,
  output logic signed [5:0]                 setup_occ_col_step,
  output logic [7:0]                        setup_phase,
  output logic                              setup_accepted
);

  // Schedule, in steps after the first read
  localparam logic [5:0] STEP_SCALE_FIRST = 6'd2;
  localparam logic [5:0] STEP_PIPE_FIRST = 6'd8;
  localparam logic [5:0] STEP_PIPE_LAST = 6'd20;
  localparam logic [5:0] STEP_FOLD_FIRST = 6'd18;
  localparam logic [5:0] STEP_CHECK_FIRST = 6'd22;
  localparam logic [5:0] STEP_LAST = 6'd37;

  typedef enum logic [1:0] {
    WAIT_AVAIL,
    FRAME_START,
    RUN,
    HOLD
  } state_t;

  state_t      state;
  logic [5:0]  step;
  logic [7:0]  qx;
  logic [8:0]  qy;
  logic [7:0]  quad_x;
  logic [8:0]  quad_y;
  logic [7:0]  frame_phase;
  logic [5:0]  frame_span_max;
  logic [7:0]  frame_width;
  logic [8:0]  frame_height;
  logic        first_quad;
  logic        last_column;
  logic        last_row;
  logic        bundle_free;
  logic        running;

  assign first_quad = (qx == 8'd0) && (qy == 9'd0);
  assign last_column = (qx == frame_width - 8'd1);
  assign last_row = (qy == frame_height - 9'd1);
  assign bundle_free = !setup_valid || setup_take;
  assign running = (state == RUN);
  assign vb_qx = qx;

  // Quad sequence and vector buffer handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_AVAIL;
      step <= 6'd0;
      qx <= 8'd0;
      qy <= 9'd0;
      cfg_frame_start <= 1'b0;
      vb_rd_en <= 1'b0;
      vb_rd_addr <= 8'd0;
      vb_release <= 1'b0;
      vb_row_end <= 1'b0;
      vb_frame_end <= 1'b0;
    end else begin
      cfg_frame_start <= 1'b0;
      vb_rd_en <= 1'b0;
      vb_release <= 1'b0;
      vb_row_end <= 1'b0;
      vb_frame_end <= 1'b0;
      case (state)
        WAIT_AVAIL: begin
          if (vb_avail && cfg_configured) begin
            if (first_quad) begin
              state <= FRAME_START;
              cfg_frame_start <= 1'b1;
            end else begin
              state <= RUN;
              step <= 6'd0;
              vb_rd_en <= 1'b1;
              vb_rd_addr <= qx;
            end
          end
        end
        FRAME_START: begin
          state <= RUN;
          step <= 6'd0;
          vb_rd_en <= 1'b1;
          vb_rd_addr <= qx;
        end
        RUN: begin
          step <= step + 6'd1;
          if (step == 6'd0) begin
            vb_rd_en <= 1'b1;
            vb_rd_addr <= qx + 8'd1;
          end
          if (step == 6'd1) begin
            vb_release <= 1'b1;
            vb_row_end <= last_column;
            vb_frame_end <= last_column && last_row;
          end
          // The next quad is requested as soon as this one's corners are held,
          // so that the buffer has settled its availability long before we look.
          if (step == 6'd2) begin
            if (last_column) begin
              qx <= 8'd0;
              qy <= last_row ? 9'd0 : qy + 9'd1;
            end else begin
              qx <= qx + 8'd1;
            end
          end
          if (step == STEP_LAST) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (bundle_free) begin
            state <= WAIT_AVAIL;
          end
        end
        default: begin
          state <= WAIT_AVAIL;
        end
      endcase
    end
  end

  // Frame configuration and quad position
  always_ff @(posedge clk) begin
    if (running && step == 6'd0) begin
      quad_x <= qx;
      quad_y <= qy;
      if (first_quad) begin
        frame_phase <= cfg_phase;
        frame_span_max <= cfg_limit - 6'd2;
        frame_width <= cfg_width;
        frame_height <= cfg_height;
      end
    end
  end

  // Corner nodes: 0 = 00, 1 = 10, 2 = 01, 3 = 11
  logic signed [13:0] node_x [4];
  logic signed [13:0] node_y [4];
  logic [3:0]         node_occ [4];

  always_ff @(posedge clk) begin
    if (running && step == 6'd1) begin
      node_x[0] <= vb_rd_top[13:0];
      node_y[0] <= vb_rd_top[27:14];
      node_occ[0] <= vb_rd_top[31:28];
      node_x[2] <= vb_rd_bot[13:0];
      node_y[2] <= vb_rd_bot[27:14];
      node_occ[2] <= vb_rd_bot[31:28];
    end
    if (running && step == 6'd2) begin
      node_x[1] <= vb_rd_top[13:0];
      node_y[1] <= vb_rd_top[27:14];
      node_occ[1] <= vb_rd_top[31:28];
      node_x[3] <= vb_rd_bot[13:0];
      node_y[3] <= vb_rd_bot[27:14];
      node_occ[3] <= vb_rd_bot[31:28];
    end
  end

  // Scaling
  // One product a step, in the order combo (prev x, prev y, next x, next y)
  // and corner within the combo. A 14 x 10 multiply does not fit one cycle at
  // the slow corner, so the vector is cut into three slices whose partial
  // products are added a step later. These registers run freely, and the
  // pipeline picks them up only at its own steps.
  logic [3:0]         scale_index;
  logic [1:0]         scale_corner;
  logic signed [9:0]  phase_signed;
  logic signed [13:0] scale_vector;
  logic signed [9:0]  scale_factor;
  logic signed [12:0] scale_high;
  logic signed [14:0] scale_middle;
  logic signed [14:0] scale_low;
  logic signed [21:0] scale_sum;
  logic signed [21:0] corner_d [4];

  assign scale_index = 4'(step - STEP_SCALE_FIRST);
  assign scale_corner = scale_index[1:0];
  assign phase_signed = $signed({2'b00, frame_phase});
  // Every scaled vector lies in -2^21 to 2^21 - 1, so the sum is exact at 22 bits.
  assign scale_sum = (22'(scale_high) <<< 10) + (22'(scale_middle) <<< 5) + 22'(scale_low);

  always_ff @(posedge clk) begin
    scale_vector <= scale_index[2] ? node_y[scale_corner] : node_x[scale_corner];
    scale_factor <= scale_index[3] ? 10'sd256 - phase_signed : -phase_signed;
    scale_high <= $signed(scale_vector[13:10]) * scale_factor;
    scale_middle <= $signed({1'b0, scale_vector[9:5]}) * scale_factor;
    scale_low <= $signed({1'b0, scale_vector[4:0]}) * scale_factor;
    corner_d[3] <= scale_sum;
    corner_d[2] <= corner_d[3];
    corner_d[1] <= corner_d[2];
    corner_d[0] <= corner_d[1];
  end

  // Pipeline entry
  // Combo index is {ref, axis}, so bit 0 selects y and bit 1 the next frame.
  logic       pipe_start;
  logic [1:0] pipe_combo;
  logic [3:0] pipe_offset;

  assign pipe_offset = 4'(step - STEP_PIPE_FIRST);
  assign pipe_start = running && step >= STEP_PIPE_FIRST && step <= STEP_PIPE_LAST && pipe_offset[1:0] == 2'd0;
  assign pipe_combo = pipe_offset[3:2];

  logic       st1_valid;
  logic       st2_valid;
  logic       st3_valid;
  logic       st4_valid;
  logic       st5_valid;
  logic       st6_valid;
  logic       st7_valid;
  logic       st8_valid;
  logic [1:0] st1_combo;
  logic [1:0] st2_combo;
  logic [1:0] st3_combo;
  logic [1:0] st4_combo;
  logic [1:0] st5_combo;
  logic [1:0] st6_combo;
  logic [1:0] st7_combo;
  logic [1:0] st8_combo;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st1_valid <= 1'b0;
      st2_valid <= 1'b0;
      st3_valid <= 1'b0;
      st4_valid <= 1'b0;
      st5_valid <= 1'b0;
      st6_valid <= 1'b0;
      st7_valid <= 1'b0;
      st8_valid <= 1'b0;
    end else begin
      st1_valid <= pipe_start;
      st2_valid <= st1_valid;
      st3_valid <= st2_valid;
      st4_valid <= st3_valid;
      st5_valid <= st4_valid;
      st6_valid <= st5_valid;
      st7_valid <= st6_valid;
      st8_valid <= st7_valid;
    end
  end

  always_ff @(posedge clk) begin
    st1_combo <= pipe_combo;
    st2_combo <= st1_combo;
    st3_combo <= st2_combo;
    st4_combo <= st3_combo;
    st5_combo <= st4_combo;
    st6_combo <= st5_combo;
    st7_combo <= st6_combo;
    st8_combo <= st7_combo;
  end

  // Working registers per combo
  logic [19:0]        work_row_base0 [4];
  logic [23:0]        work_row_base1 [4];
  logic signed [23:0] work_row_step [4];
  logic [25:0]        work_col_start0 [4];
  logic [25:0]        work_col_start1 [4];
  logic signed [23:0] work_col_step [4];
  logic [11:0]        work_mean_frac [4];
  logic [7:0]         work_origin [4];
  logic signed [10:0] work_edge [4][4];

  // Stage 1: bilinear coefficients and the row start of row 0
  // Absolute positions are kept at 28 bits, enough for the last quad row of a
  // 511-row frame with any vector, so that the checks never wrap even on quads
  // that will fall back.
  logic signed [27:0] quad_base;
  logic signed [22:0] st1_b;
  logic signed [22:0] st1_c;
  logic signed [22:0] st1_f;
  logic [13:0]        st1_sum_top;
  logic [13:0]        st1_sum_bottom;
  logic signed [27:0] st1_p0;

  assign quad_base = pipe_combo[0] ? $signed({3'b000, quad_y, 16'h0000}) : $signed({4'h0, quad_x, 16'h0000});

  always_ff @(posedge clk) begin
    st1_b <= 23'(corner_d[1]) - 23'(corner_d[0]);
    st1_c <= 23'(corner_d[2]) - 23'(corner_d[0]);
    st1_f <= 23'(corner_d[3]) - 23'(corner_d[1]);
    st1_sum_top <= 14'(corner_d[0]) + 14'(corner_d[1]);
    st1_sum_bottom <= 14'(corner_d[2]) + 14'(corner_d[3]);
    st1_p0 <= quad_base + 28'(corner_d[0]);
  end

  // Stage 2: cross term, row 15 offset, column step of row 0, lane spread at i = 0
  // The constants hold the unit step of the axis (2^16 per row in y, 2^20 per
  // column in x) and the rounding terms. At i = 0 the lane spread is a bound
  // on c alone, (2^20 - 4096) / 16 and, for y, (3 * 2^20 - 4096) / 16 below.
  logic               st1_y;
  logic signed [23:0] st2_e;
  logic signed [27:0] st2_row15;
  logic signed [19:0] st2_step0;
  logic               st2_lane;
  logic signed [27:0] st2_p0;
  logic signed [22:0] st2_b;
  logic signed [22:0] st2_c;

  assign st1_y = st1_combo[0];

  always_ff @(posedge clk) begin
    st2_e <= 24'(st1_f) - 24'(st1_c);
    st2_row15 <= (28'(st1_c) <<< 4) - 28'(st1_c) + (st1_y ? 28'sd983048 : 28'sd8);
    st2_step0 <= 20'((24'(st1_b) + (st1_y ? 24'sd8 : 24'sd65544)) >>> 4);
    st2_lane <= (st1_c <= 23'sd65280) && (st1_c >= (st1_y ? -23'sd196352 : -23'sd65280));
    st2_p0 <= st1_p0;
    st2_b <= st1_b;
    st2_c <= st1_c;
  end

  always_ff @(posedge clk) begin
    if (st1_valid) begin
      work_row_base0[st1_combo] <= st1_p0[19:0];
      work_row_step[st1_combo] <= 24'(st1_c) + (st1_y ? 24'sd65536 : 24'sd0);
      work_col_start0[st1_combo] <= (26'(st1_b) <<< 4) + (st1_y ? 26'sd0 : 26'sd1048576);
      work_mean_frac[st1_combo] <= 12'((st1_sum_top + st1_sum_bottom + 14'd2) >> 2);
    end
  end

  // Stage 3: corners K1 and K3
  logic               st2_y;
  logic signed [27:0] st3_e15;
  logic signed [27:0] st3_p0;
  logic signed [27:0] st3_p1;
  logic signed [27:0] st3_p3;
  logic signed [22:0] st3_b;
  logic signed [22:0] st3_c;
  logic               st3_lane;
  logic               st3_p1_greater;

  assign st2_y = st2_combo[0];

  always_ff @(posedge clk) begin
    st3_e15 <= (28'(st2_e) <<< 4) - 28'(st2_e);
    st3_p0 <= st2_p0;
    st3_p1 <= st2_p0 + (28'(st2_step0) <<< 4) - 28'(st2_step0);
    st3_p3 <= st2_p0 + (st2_row15 >>> 4);
    st3_b <= st2_b;
    st3_c <= st2_c;
    st3_lane <= st2_lane;
    st3_p1_greater <= st2_step0 > 20'sd0;
  end

  always_ff @(posedge clk) begin
    if (st2_valid) begin
      work_col_step[st2_combo] <= st2_e;
      work_col_start1[st2_combo] <= (26'(st2_b) <<< 4) + 26'(st2_e) + (st2_y ? 26'sd0 : 26'sd1048576);
      work_row_base1[st2_combo] <= (24'(st2_p0) <<< 4) + 24'(st2_c) + (st2_y ? 24'sd65536 : 24'sd0);
    end
  end

  // Stage 4: column step of row 15, lane spread at i = 15
  logic               st3_y;
  logic signed [21:0] st4_step15;
  logic signed [29:0] st4_spread15;
  logic signed [27:0] st4_p0;
  logic signed [27:0] st4_p1;
  logic signed [27:0] st4_p3;
  logic               st4_lane;
  logic               st4_p1_greater;

  assign st3_y = st3_combo[0];

  always_ff @(posedge clk) begin
    st4_step15 <= 22'(((30'(st3_b) <<< 4) + 30'(st3_e15) + (st3_y ? 30'sd128 : 30'sd1048704)) >>> 8);
    st4_spread15 <= (30'(st3_c) <<< 4) + 30'(st3_e15) + (st3_y ? 30'sd1048576 : 30'sd0);
    st4_p0 <= st3_p0;
    st4_p1 <= st3_p1;
    st4_p3 <= st3_p3;
    st4_lane <= st3_lane;
    st4_p1_greater <= st3_p1_greater;
  end

  // Stage 5: corner K2
  logic               st4_y;
  logic signed [29:0] spread_max;
  logic signed [27:0] st5_p0;
  logic signed [27:0] st5_p1;
  logic signed [27:0] st5_p2;
  logic signed [27:0] st5_p3;
  logic               st5_lane;
  logic               st5_p1_greater;
  logic               st5_p2_greater;

  assign st4_y = st4_combo[0];
  assign spread_max = st4_y ? 30'sd2093056 : 30'sd1044480;

  always_ff @(posedge clk) begin
    st5_p0 <= st4_p0;
    st5_p1 <= st4_p1;
    st5_p2 <= st4_p3 + (28'(st4_step15) <<< 4) - 28'(st4_step15);
    st5_p3 <= st4_p3;
    st5_lane <= st4_lane && (st4_spread15 <= spread_max) && (st4_spread15 >= -spread_max);
    st5_p1_greater <= st4_p1_greater;
    st5_p2_greater <= st4_step15 > 22'sd0;
  end

  // Stage 6: pairwise extremes and fold-over edges at 1/16 pixel
  // K1 lies 15 column steps of row 0 from K0 and K2 15 of row 15 from K3, so
  // the signs of those steps order each pair without a compare.
  logic [10:0]        corner_k [4];
  logic signed [27:0] st6_min01;
  logic signed [27:0] st6_max01;
  logic signed [27:0] st6_min23;
  logic signed [27:0] st6_max23;
  logic               st6_lane;

  assign corner_k[0] = st5_p0[18:8];
  assign corner_k[1] = st5_p1[18:8];
  assign corner_k[2] = st5_p2[18:8];
  assign corner_k[3] = st5_p3[18:8];

  always_ff @(posedge clk) begin
    st6_min01 <= st5_p1_greater ? st5_p0 : st5_p1;
    st6_max01 <= st5_p1_greater ? st5_p1 : st5_p0;
    st6_min23 <= st5_p2_greater ? st5_p3 : st5_p2;
    st6_max23 <= st5_p2_greater ? st5_p2 : st5_p3;
    st6_lane <= st5_lane;
  end

  always_ff @(posedge clk) begin
    if (st5_valid) begin
      for (int n = 0; n < 4; n++) begin
        work_edge[st5_combo][n] <= $signed(corner_k[(n + 1) % 4] - corner_k[n]);
      end
    end
  end

  // Stage 7: box edges of each pair with the 16 u guard
  logic signed [15:0] st7_lo01;
  logic signed [15:0] st7_lo23;
  logic signed [15:0] st7_hi01;
  logic signed [15:0] st7_hi23;
  logic               st7_lane;

  always_ff @(posedge clk) begin
    st7_lo01 <= 16'((st6_min01 - 28'sd16) >>> 12);
    st7_lo23 <= 16'((st6_min23 - 28'sd16) >>> 12);
    st7_hi01 <= 16'((st6_max01 + 28'sd16) >>> 12);
    st7_hi23 <= 16'((st6_max23 + 28'sd16) >>> 12);
    st7_lane <= st6_lane;
  end

  // Stage 8: warped box
  logic signed [15:0] st8_lo;
  logic signed [15:0] st8_hi;
  logic               st8_lane;

  always_ff @(posedge clk) begin
    st8_lo <= (st7_lo01 < st7_lo23) ? st7_lo01 : st7_lo23;
    st8_hi <= (st7_hi01 < st7_hi23) ? st7_hi23 : st7_hi01;
    st8_lane <= st7_lane;
  end

  // Stage 9: footprint, the box spans st8_hi - st8_lo + 2 pixels
  logic signed [16:0] span_excess;
  logic               st8_pass;
  logic               st9_fail;

  assign span_excess = 17'(st8_hi) - 17'(st8_lo) - $signed({11'd0, frame_span_max});
  assign st8_pass = st8_lane && (span_excess <= 17'sd0);

  always_ff @(posedge clk) begin
    st9_fail <= st8_valid && !st8_pass;
    if (st8_valid) begin
      work_origin[st8_combo] <= st8_lo[7:0];
    end
  end

  // Fold-over
  // Each edge pair takes two products, ex(n) ey(n+1) and then ey(n) ex(n+1),
  // and the cross product is positive when the first is the larger. Like the
  // scaling, each product is made in three slices and summed a step later.
  logic [3:0]         fold_index;
  logic [1:0]         fold_x;
  logic [1:0]         fold_y;
  logic [1:0]         fold_corner;
  logic [1:0]         fold_corner_next;
  logic               fold_check;
  logic signed [10:0] fold_a;
  logic signed [10:0] fold_b;
  logic signed [13:0] fold_high;
  logic signed [15:0] fold_middle;
  logic signed [15:0] fold_low;
  logic signed [21:0] fold_product;
  logic signed [21:0] fold_first;
  logic               fold_fail;

  assign fold_index = 4'(step - STEP_FOLD_FIRST);
  assign fold_x = {fold_index[3], 1'b0};
  assign fold_y = {fold_index[3], 1'b1};
  assign fold_corner = fold_index[2:1];
  assign fold_corner_next = fold_index[2:1] + 2'd1;
  assign fold_check = running && step >= STEP_CHECK_FIRST && step < STEP_LAST && !step[0];

  always_ff @(posedge clk) begin
    if (fold_index[0]) begin
      fold_a <= work_edge[fold_y][fold_corner];
      fold_b <= work_edge[fold_x][fold_corner_next];
    end else begin
      fold_a <= work_edge[fold_x][fold_corner];
      fold_b <= work_edge[fold_y][fold_corner_next];
    end
    fold_high <= fold_a * $signed(fold_b[10:8]);
    fold_middle <= fold_a * $signed({1'b0, fold_b[7:4]});
    fold_low <= fold_a * $signed({1'b0, fold_b[3:0]});
    fold_product <= (22'(fold_high) <<< 8) + (22'(fold_middle) <<< 4) + 22'(fold_low);
    fold_first <= fold_product;
    fold_fail <= fold_check && fold_product >= fold_first;
  end

  // Decision
  logic accept;

  always_ff @(posedge clk) begin
    if (running && step == 6'd0) begin
      accept <= 1'b1;
    end else if (st9_fail || fold_fail) begin
      accept <= 1'b0;
    end
  end

  // Occlusion steps
  logic signed [4:0]  occ_dx;
  logic signed [4:0]  occ_dy;
  logic signed [5:0]  occ_dxy;
  logic signed [10:0] occ_col_start0;
  logic signed [9:0]  occ_row_step;

  assign occ_dx = $signed({1'b0, node_occ[1]}) - $signed({1'b0, node_occ[0]});
  assign occ_dy = $signed({1'b0, node_occ[2]}) - $signed({1'b0, node_occ[0]});
  assign occ_dxy = $signed({2'b00, node_occ[3]}) - $signed({2'b00, node_occ[1]}) - $signed({2'b00, node_occ[2]}) + $signed({2'b00, node_occ[0]});
  assign occ_col_start0 = 11'(occ_dx) <<< 4;
  assign occ_row_step = 10'(occ_dy) <<< 4;

  // Bundle
  // A fallback quad steps by whole pixels from the mean vector's fraction,
  // which is its position relative to the top-left pixel of box T.
  logic write_bundle;

  assign write_bundle = (state == HOLD) && bundle_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else if (write_bundle) begin
      setup_valid <= 1'b1;
    end else if (setup_take) begin
      setup_valid <= 1'b0;
    end
  end

  // Taking 4096 times the origin off a row start only changes its top byte at
  // 24 bits, so an 8-bit subtract per lane is enough.
  for (genvar r = 0; r < 2; r++) begin : g_ref
    for (genvar a = 0; a < 2; a++) begin : g_axis
      localparam int C = 2 * r + a;
      localparam logic Y = (a == 1);

      always_ff @(posedge clk) begin
        if (write_bundle) begin
          if (accept) begin
            setup_row_start[r][0][a] <= {work_row_base0[C][19:12] - work_origin[C], work_row_base0[C][11:0], 4'h0};
            setup_row_start[r][1][a] <= {work_row_base1[C][23:16] - work_origin[C], work_row_base1[C][15:0]};
            setup_row_step[r][a] <= work_row_step[C];
            setup_col_start[r][0][a] <= work_col_start0[C];
            setup_col_start[r][1][a] <= work_col_start1[C];
            setup_col_step[r][a] <= work_col_step[C];
          end else begin
            setup_row_start[r][0][a] <= {8'h00, work_mean_frac[C], 4'h0};
            setup_row_start[r][1][a] <= {7'h00, Y, work_mean_frac[C], 4'h0};
            setup_row_step[r][a] <= {7'h00, Y, 16'h0000};
            setup_col_start[r][0][a] <= {5'h00, !Y, 20'h00000};
            setup_col_start[r][1][a] <= {5'h00, !Y, 20'h00000};
            setup_col_step[r][a] <= 24'h000000;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_bundle) begin
      setup_occ_row_start[0] <= {node_occ[0], 8'h00};
      setup_occ_row_start[1] <= {node_occ[0], 8'h00} + 12'(occ_row_step);
      setup_occ_row_step <= occ_row_step;
      setup_occ_col_start[0] <= occ_col_start0;
      setup_occ_col_start[1] <= occ_col_start0 + 11'(occ_dxy);
      setup_occ_col_step <= occ_dxy;
      setup_phase <= frame_phase;
      setup_accepted <= accept;
    end
  end

endmodule
