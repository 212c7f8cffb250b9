// Position accumulator of one reference and lane. The position steps by the
// column step on every issue and jumps to the next row pair's start after
// column 15. Row starts and column steps are kept with their rounding bias
// added in ahead registers, which step to the next row pair at column 0, so
// the one-cycle path is a 20-bit add and a mux. The next quad's bundle is
// copied unchanged on pg_load_next and biased on the way into the current
// registers at pg_advance. Instances with OCCLUSION set also step the quad's
// occlusion weight exactly and hold its phase.

module mc_position_gen #(
  parameter bit OCCLUSION = 1'b0
) (
  input  logic                    clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    scan_en,
  input  logic                    pg_load_next,
  input  logic                    pg_advance,
  input  logic                    issue,
  input  logic [3:0]              issue_col,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              issue_pair,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [1:0][23:0] setup_row_start,
  input  logic signed [1:0][23:0] setup_row_step,
  input  logic signed [1:0][25:0] setup_col_start,
  input  logic signed [1:0][23:0] setup_col_step,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]             setup_occ_row_start,
  input  logic signed [9:0]       setup_occ_row_step,
  input  logic signed [10:0]      setup_occ_col_start,
  input  logic signed [5:0]       setup_occ_col_step,
  input  logic [7:0]              setup_phase,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic signed [19:0]      pos_x,
  output logic signed [19:0]      pos_y,
  output logic [11:0]             occ,
  output logic [7:0]              phase
);

  // Rounding biases of the row start (u / 16) and column step (u / 256)
  localparam logic [23:0] ROW_BIAS = 24'd8;
  localparam logic [25:0] COL_BIAS = 26'd128;

  logic first_column;
  logic row_change;
  logic row_end;
  logic load_clk;
  logic advance_clk;
  logic ahead_clk;
  logic row_clk;
  logic pos_clk;

  logic [1:0][19:0] position;

  assign first_column = issue && (issue_col == 4'd0);
  assign row_change = issue && (issue_col == 4'd15);

  // The position registers are clocked only on an advance or an issue, so
  // below the advance the column alone tells a row change. Their selects then
  // come from registers and do not wait for the issue.
  assign row_end = (issue_col == 4'd15);

  // Clock gates. The accumulators hold data only, so they have no reset.
  mc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (pg_load_next),
    .test_enable (scan_en),
    .gclk        (load_clk)
  );

  mc_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (pg_advance),
    .test_enable (scan_en),
    .gclk        (advance_clk)
  );

  mc_clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (pg_advance || first_column),
    .test_enable (scan_en),
    .gclk        (ahead_clk)
  );

  mc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (pg_advance || row_change),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  mc_clock_gate u_pos_gate (
    .clk         (clk),
    .enable      (pg_advance || issue),
    .test_enable (scan_en),
    .gclk        (pos_clk)
  );

  for (genvar axis = 0; axis < 2; axis++) begin : axis_step
    logic [23:0] row_biased;
    logic [25:0] col_biased;

    logic [23:0] next_row_start;
    logic [25:0] next_col_start;
    logic [23:0] next_row_pair_step;
    logic [25:0] next_col_pair_step;

    logic [17:0] column_step;
    logic [23:0] row_ahead;
    logic [25:0] col_ahead;
    logic [23:0] row_pair_step;
    logic [25:0] col_pair_step;

    // Next quad, as loaded
    always_ff @(posedge load_clk) begin
      next_row_start <= setup_row_start[axis];
      next_col_start <= setup_col_start[axis];
      next_row_pair_step <= {setup_row_step[axis][22:0], 1'b0};
      next_col_pair_step <= {setup_col_step[axis][23], setup_col_step[axis], 1'b0};
    end

    assign row_biased = next_row_start + ROW_BIAS;
    assign col_biased = next_col_start + COL_BIAS;

    // Steps per row pair
    always_ff @(posedge advance_clk) begin
      row_pair_step <= next_row_pair_step;
      col_pair_step <= next_col_pair_step;
    end

    // Row pair starts, from the first pair after an advance and from the next
    // pair after column 0
    always_ff @(posedge ahead_clk) begin
      if (pg_advance) begin
        row_ahead <= row_biased;
        col_ahead <= col_biased;
      end else begin
        row_ahead <= row_ahead + row_pair_step;
        col_ahead <= col_ahead + col_pair_step;
      end
    end

    // Column step
    always_ff @(posedge row_clk) begin
      if (pg_advance) begin
        column_step <= col_biased[25:8];
      end else begin
        column_step <= col_ahead[25:8];
      end
    end

    // Position
    always_ff @(posedge pos_clk) begin
      if (pg_advance) begin
        position[axis] <= row_biased[23:4];
      end else if (row_end) begin
        position[axis] <= row_ahead[23:4];
      end else begin
        position[axis] <= position[axis] + {{2{column_step[17]}}, column_step};
      end
    end
  end

  assign pos_x = position[0];
  assign pos_y = position[1];

  if (OCCLUSION) begin : occlusion_step
    logic [11:0] next_occ;
    logic [11:0] next_occ_column_step;
    logic [11:0] next_occ_row_pair_step;
    logic [11:0] next_occ_col_pair_step;
    logic [7:0]  next_phase;

    logic [11:0] occ_column_step;
    logic [11:0] occ_row_ahead;
    logic [11:0] occ_col_ahead;
    logic [11:0] occ_row_pair_step;
    logic [11:0] occ_col_pair_step;
    logic [7:0]  occ_phase;
    logic [11:0] occ_value;

    // The weight stays within 0 to 3840, so every sum is taken modulo 4096
    always_ff @(posedge load_clk) begin
      next_occ <= setup_occ_row_start;
      next_occ_column_step <= {setup_occ_col_start[10], setup_occ_col_start};
      next_occ_row_pair_step <= {setup_occ_row_step[9], setup_occ_row_step, 1'b0};
      next_occ_col_pair_step <= {{5{setup_occ_col_step[5]}}, setup_occ_col_step, 1'b0};
      next_phase <= setup_phase;
    end

    always_ff @(posedge advance_clk) begin
      occ_row_pair_step <= next_occ_row_pair_step;
      occ_col_pair_step <= next_occ_col_pair_step;
      occ_phase <= next_phase;
    end

    always_ff @(posedge ahead_clk) begin
      if (pg_advance) begin
        occ_row_ahead <= next_occ;
        occ_col_ahead <= next_occ_column_step;
      end else begin
        occ_row_ahead <= occ_row_ahead + occ_row_pair_step;
        occ_col_ahead <= occ_col_ahead + occ_col_pair_step;
      end
    end

    always_ff @(posedge row_clk) begin
      if (pg_advance) begin
        occ_column_step <= next_occ_column_step;
      end else begin
        occ_column_step <= occ_col_ahead;
      end
    end

    always_ff @(posedge pos_clk) begin
      if (pg_advance) begin
        occ_value <= next_occ;
      end else if (row_end) begin
        occ_value <= occ_row_ahead;
      end else begin
        occ_value <= occ_value + occ_column_step;
      end
    end

    assign occ = occ_value;
    assign phase = occ_phase;
  end else begin : no_occlusion
    assign occ = '0;
    assign phase = '0;
  end

endmodule
