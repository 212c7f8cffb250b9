// Hyrrokkin-MC mesh-warp motion compensation slice

module hyrrokkin_mc #(
  parameter int LANES = 2
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic                   prev_fill_valid,
  input  logic                   prev_fill_last,
  input  logic [8:0]             prev_fill_addr,
  input  logic [119:0]           prev_fill_data,

  input  logic                   next_fill_valid,
  input  logic                   next_fill_last,
  input  logic [8:0]             next_fill_addr,
  input  logic [119:0]           next_fill_data,

  input  logic                   vec_valid,
  input  logic [33:0]            vec_data,
  output logic                   vec_ready,

  output logic                   credit_prev,
  output logic                   credit_next,

  output logic                   pix_valid,
  output logic [30*LANES-1:0]    pix_data,
  input  logic                   pix_ready,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  // Every access is a word access
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]             scan_out
);

  // Core reset
  logic                              reset_sync_n;
  logic                              reset_stage_n;
  logic                              rst_n;

  // Configuration
  logic                              commit;
  logic [7:0]                        commit_phase;
  logic [7:0]                        commit_width;
  logic [8:0]                        commit_height;
  logic [5:0]                        commit_limit;
  logic [15:0]                       commit_frame;
  logic                              busy;
  logic                              status_configured;
  logic                              status_late;
  logic                              status_discarded;
  logic                              status_core_in_reset;
  logic                              status_prev_overrun;
  logic                              status_next_overrun;
  logic                              status_vec_framing;
  logic                              cfg_configured;
  logic                              cfg_frame_start;
  logic [7:0]                        cfg_phase;
  logic [5:0]                        cfg_limit;
  logic [7:0]                        cfg_width;
  logic [8:0]                        cfg_height;

  // Vector buffer
  logic [7:0]                        vb_qx;
  logic                              vb_avail;
  logic                              vb_rd_en;
  logic [7:0]                        vb_rd_addr;
  logic [33:0]                       vb_rd_top;
  logic [33:0]                       vb_rd_bot;
  logic                              vb_release;
  logic                              vb_row_end;
  logic                              vb_frame_end;
  logic                              framing_error;

  // Setup bundle
  logic                              setup_valid;
  logic                              setup_take;
  logic signed [1:0][1:0][1:0][23:0] setup_row_start;
  logic signed [1:0][1:0][23:0]      setup_row_step;
  logic signed [1:0][1:0][1:0][25:0] setup_col_start;
  logic signed [1:0][1:0][23:0]      setup_col_step;
  logic [1:0][11:0]                  setup_occ_row_start;
  logic signed [9:0]                 setup_occ_row_step;
  logic signed [1:0][10:0]           setup_occ_col_start;
  logic signed [5:0]                 setup_occ_col_step;
  logic [7:0]                        setup_phase;

  // Sequencer
  logic                              pg_load_next;
  logic                              pg_advance;
  logic                              issue;
  logic [3:0]                        issue_col;
  logic [2:0]                        issue_pair;
  logic                              issue_slot;
  logic                              slot_take;
  logic                              slot_release;
  logic                              slot_index;
  logic [4:0]                        fifo_level;

  // Pixel pipeline, [reference][lane] with reference 0 the previous frame
  logic signed [1:0][1:0][19:0]      pos_x;
  logic signed [1:0][1:0][19:0]      pos_y;
  logic [1:0][11:0]                  occ;
  logic [1:0][7:0]                   phase;
  logic [1:0]                        fill_valid;
  logic [1:0]                        fill_last;
  logic [1:0][8:0]                   fill_addr;
  logic [1:0][119:0]                 fill_data;
  logic [1:0]                        credit;
  logic [1:0][7:0][6:0]              bank_addr;
  logic [1:0][1:0][3:0][3:0]         tap_sel;
  logic [1:0][1:0][1:0][3:0]         tap_fraction;
  logic [1:0]                        valid_a;
  logic [1:0][7:0][63:0]             bank_data;
  logic [1:0][1:0]                   slot_full;
  logic [1:0]                        overrun;
  logic [1:0][1:0][3:0][29:0]        taps;
  logic [1:0][1:0][1:0][3:0]         fractions;
  logic [1:0]                        valid_r;
  logic [1:0][1:0][2:0][13:0]        value;
  logic [1:0][29:0]                  pixel;

  // Debug flag, unused copies of valids, occlusion outputs of the next-frame generators
  /* verilator lint_off UNUSEDSIGNAL */
  logic                              setup_accepted;
  logic [1:0][11:0]                  next_occ;
  logic [1:0][7:0]                   next_phase;
  logic [1:0][1:0]                   valid_f;
  logic [1:0]                        valid_b;
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan chains are stitched after synthesis
  assign scan_out = 9'd0;

  // Core reset: synchronizer, then two distribution stages
  mc_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .rst_sync_n (reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    reset_stage_n <= reset_sync_n;
    rst_n <= reset_stage_n;
  end

  // Registers and configuration handshake
  mc_ahb_regs #(
    .LANES (LANES)
  ) u_registers (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .commit               (commit),
    .commit_phase         (commit_phase),
    .commit_width         (commit_width),
    .commit_height        (commit_height),
    .commit_limit         (commit_limit),
    .commit_frame         (commit_frame),
    .busy                 (busy),
    .status_configured    (status_configured),
    .status_late          (status_late),
    .status_discarded     (status_discarded),
    .status_core_in_reset (status_core_in_reset),
    .status_prev_overrun  (status_prev_overrun),
    .status_next_overrun  (status_next_overrun),
    .status_vec_framing   (status_vec_framing)
  );

  mc_config_sync u_config (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .commit               (commit),
    .commit_phase         (commit_phase),
    .commit_width         (commit_width),
    .commit_height        (commit_height),
    .commit_limit         (commit_limit),
    .commit_frame         (commit_frame),
    .busy                 (busy),
    .status_configured    (status_configured),
    .status_late          (status_late),
    .status_discarded     (status_discarded),
    .status_core_in_reset (status_core_in_reset),
    .status_prev_overrun  (status_prev_overrun),
    .status_next_overrun  (status_next_overrun),
    .status_vec_framing   (status_vec_framing),
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .cfg_frame_start      (cfg_frame_start),
    .prev_overrun         (overrun[0]),
    .next_overrun         (overrun[1]),
    .vec_framing          (framing_error),
    .cfg_configured       (cfg_configured),
    .cfg_phase            (cfg_phase),
    .cfg_limit            (cfg_limit),
    .cfg_width            (cfg_width),
    .cfg_height           (cfg_height),
    .scan_en              (scan_en)
  );

  // Vector buffer and quad setup
  mc_vector_buffer u_vectors (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .vec_valid     (vec_valid),
    .vec_data      (vec_data),
    .vec_ready     (vec_ready),
    .configured    (cfg_configured),
    .vb_qx         (vb_qx),
    .vb_avail      (vb_avail),
    .vb_rd_en      (vb_rd_en),
    .vb_rd_addr    (vb_rd_addr),
    .vb_rd_top     (vb_rd_top),
    .vb_rd_bot     (vb_rd_bot),
    .vb_release    (vb_release),
    .vb_row_end    (vb_row_end),
    .vb_frame_end  (vb_frame_end),
    .framing_error (framing_error)
  );

  mc_quad_setup u_setup (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .cfg_configured      (cfg_configured),
    .cfg_frame_start     (cfg_frame_start),
    .cfg_phase           (cfg_phase),
    .cfg_limit           (cfg_limit),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .vb_qx               (vb_qx),
    .vb_avail            (vb_avail),
    .vb_rd_en            (vb_rd_en),
    .vb_rd_addr          (vb_rd_addr),
    .vb_rd_top           (vb_rd_top),
    .vb_rd_bot           (vb_rd_bot),
    .vb_release          (vb_release),
    .vb_row_end          (vb_row_end),
    .vb_frame_end        (vb_frame_end),
    .setup_valid         (setup_valid),
    .setup_take          (setup_take),
    .setup_row_start     (setup_row_start),
    .setup_row_step      (setup_row_step),
    .setup_col_start     (setup_col_start),
    .setup_col_step      (setup_col_step),
    .setup_occ_row_start (setup_occ_row_start),
    .setup_occ_row_step  (setup_occ_row_step),
    .setup_occ_col_start (setup_occ_col_start),
    .setup_occ_col_step  (setup_occ_col_step),
    .setup_phase         (setup_phase),
    .setup_accepted      (setup_accepted)
  );

  // Sequencer
  mc_sequencer u_sequencer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .setup_valid    (setup_valid),
    .setup_take     (setup_take),
    .pg_load_next   (pg_load_next),
    .pg_advance     (pg_advance),
    .issue          (issue),
    .issue_col      (issue_col),
    .issue_pair     (issue_pair),
    .issue_slot     (issue_slot),
    .prev_slot_full (slot_full[0]),
    .next_slot_full (slot_full[1]),
    .slot_take      (slot_take),
    .slot_release   (slot_release),
    .slot_index     (slot_index),
    .fifo_level     (fifo_level)
  );

  // Position generators. The previous-frame instances also carry the
  // occlusion weight and phase of their lane.
  for (genvar lane = 0; lane < 2; lane++) begin : g_position
    mc_position_gen #(
      .OCCLUSION (1'b1)
    ) u_prev_position (
      .clk                 (core_clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .pg_load_next        (pg_load_next),
      .pg_advance          (pg_advance),
      .issue               (issue),
      .issue_col           (issue_col),
      .issue_pair          (issue_pair),
      .setup_row_start     (setup_row_start[0][lane]),
      .setup_row_step      (setup_row_step[0]),
      .setup_col_start     (setup_col_start[0][lane]),
      .setup_col_step      (setup_col_step[0]),
      .setup_occ_row_start (setup_occ_row_start[lane]),
      .setup_occ_row_step  (setup_occ_row_step),
      .setup_occ_col_start (setup_occ_col_start[lane]),
      .setup_occ_col_step  (setup_occ_col_step),
      .setup_phase         (setup_phase),
      .pos_x               (pos_x[0][lane]),
      .pos_y               (pos_y[0][lane]),
      .occ                 (occ[lane]),
      .phase               (phase[lane])
    );

    mc_position_gen #(
      .OCCLUSION (1'b0)
    ) u_next_position (
      .clk                 (core_clk),
      .rst_n               (rst_n),
      .scan_en             (scan_en),
      .pg_load_next        (pg_load_next),
      .pg_advance          (pg_advance),
      .issue               (issue),
      .issue_col           (issue_col),
      .issue_pair          (issue_pair),
      .setup_row_start     (setup_row_start[1][lane]),
      .setup_row_step      (setup_row_step[1]),
      .setup_col_start     (setup_col_start[1][lane]),
      .setup_col_step      (setup_col_step[1]),
      .setup_occ_row_start (setup_occ_row_start[lane]),
      .setup_occ_row_step  (setup_occ_row_step),
      .setup_occ_col_start (setup_occ_col_start[lane]),
      .setup_occ_col_step  (setup_occ_col_step),
      .setup_phase         (setup_phase),
      .pos_x               (pos_x[1][lane]),
      .pos_y               (pos_y[1][lane]),
      .occ                 (next_occ[lane]),
      .phase               (next_phase[lane])
    );
  end

  // Window read path, one per reference frame
  assign fill_valid = {next_fill_valid, prev_fill_valid};
  assign fill_last = {next_fill_last, prev_fill_last};
  assign fill_addr = {next_fill_addr, prev_fill_addr};
  assign fill_data = {next_fill_data, prev_fill_data};
  assign credit_prev = credit[0];
  assign credit_next = credit[1];

  for (genvar ref_index = 0; ref_index < 2; ref_index++) begin : g_reference
    mc_address_gen u_address (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .issue      (issue),
      .issue_slot (issue_slot),
      .pos_x      (pos_x[ref_index]),
      .pos_y      (pos_y[ref_index]),
      .bank_addr  (bank_addr[ref_index]),
      .tap_sel    (tap_sel[ref_index]),
      .tap_fraction (tap_fraction[ref_index]),
      .valid_a    (valid_a[ref_index])
    );

    mc_ref_window u_window (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .fill_valid   (fill_valid[ref_index]),
      .fill_last    (fill_last[ref_index]),
      .fill_addr    (fill_addr[ref_index]),
      .fill_data    (fill_data[ref_index]),
      .bank_addr    (bank_addr[ref_index]),
      .read_en      (valid_a[ref_index]),
      .bank_data    (bank_data[ref_index]),
      .slot_full    (slot_full[ref_index]),
      .slot_take    (slot_take),
      .slot_release (slot_release),
      .slot_index   (slot_index),
      .credit       (credit[ref_index]),
      .overrun      (overrun[ref_index])
    );

    mc_tap_select u_taps (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .bank_data  (bank_data[ref_index]),
      .tap_sel    (tap_sel[ref_index]),
      .tap_fraction (tap_fraction[ref_index]),
      .valid_a    (valid_a[ref_index]),
      .taps       (taps[ref_index]),
      .fractions  (fractions[ref_index]),
      .valid_r    (valid_r[ref_index])
    );

    for (genvar filter_lane = 0; filter_lane < 2; filter_lane++) begin : g_lane
      mc_bilinear u_filter (
        .clk     (core_clk),
        .rst_n   (rst_n),
        .taps    (taps[ref_index][filter_lane]),
        .fractions (fractions[ref_index][filter_lane]),
        .valid_r (valid_r[ref_index]),
        .value   (value[ref_index][filter_lane]),
        .valid_f (valid_f[ref_index][filter_lane])
      );
    end
  end

  // Blend and output
  for (genvar lane = 0; lane < 2; lane++) begin : g_blend
    mc_blend u_blend (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .issue      (issue),
      .occ        (occ[lane]),
      .phase      (phase[lane]),
      .value_prev (value[0][lane]),
      .value_next (value[1][lane]),
      .valid_f    (valid_f[0][lane]),
      .pixel      (pixel[lane]),
      .valid_b    (valid_b[lane])
    );
  end

  mc_output_fifo u_fifo (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (valid_b[0]),
    .wdata     ({pixel[1], pixel[0]}),
    .level     (fifo_level),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .pix_ready (pix_ready)
  );

endmodule
