// Blend of the two references for one lane. The blend weight is formed in
// stage A from the quad's phase and the pixel's occlusion weight and is
// delayed to meet the filter results. Stage B1 reduces the weighted sum and
// the rounding constant to a sum and a carry, and stage B2 adds them and
// rounds, for the FIFO to register.
//
// The weighted sum needs no multiplier. For alpha below 256 it is Fp plus,
// for each bit of alpha, one row that holds Fn where the bit is set and Fp
// where it is clear. For alpha of 256 all nine rows hold Fn.

module mc_blend (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             issue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      occ,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       phase,
  input  logic [2:0][13:0] value_prev,
  input  logic [2:0][13:0] value_next,
  input  logic             valid_f,
  output logic [29:0]      pixel,
  output logic             valid_b
);

  // Filter results are at most 16368, so the rounded sum stays below 2^22 and
  // its top ten bits never need the clamp to 1023
  localparam int WIDTH = 22;
  localparam int TERMS = 10;
  localparam logic [WIDTH-1:0] ROUNDING = 22'd2048;

  function automatic int rows_after(int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int levels;
    rows = TERMS;
    levels = 0;
    while (rows > 2) begin
      rows = 2 * (rows / 3) + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic             issue_clk;
  logic [7:0]       occ_i;
  logic [7:0]       phase_i;
  logic [9:0]       weight_sum;
  logic [8:0]       alpha;
  logic [8:0]       alpha_a;
  logic [8:0]       alpha_m;
  logic [8:0]       alpha_r;
  logic [8:0]       alpha_f1;
  logic [7:0]       select_f2;
  logic             all_next_f2;

  logic [2:0][WIDTH-1:0] sum_b1;
  logic [2:0][WIDTH-1:0] carry_b1;

  // Stage I, taken only on issue
  mc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    occ_i <= occ[11:4];
    phase_i <= phase;
  end

  // Stage A blend weight, clamp(P + 2 (O >> 4) - 256, 0, 256)
  assign weight_sum = {2'd0, phase_i} + {1'b0, occ_i, 1'b0};

  always_comb begin
    if (weight_sum < 10'd256) begin
      alpha = 9'd0;
    end else if (weight_sum > 10'd512) begin
      alpha = 9'd256;
    end else begin
      alpha = 9'(weight_sum - 10'd256);
    end
  end

  // Delay to stage B1
  always_ff @(posedge clk) begin
    alpha_a <= alpha;
    alpha_m <= alpha_a;
    alpha_r <= alpha_m;
    alpha_f1 <= alpha_r;
    select_f2 <= alpha_f1[7:0] | {8{alpha_f1[8]}};
    all_next_f2 <= alpha_f1[8];
  end

  for (genvar component = 0; component < 3; component++) begin : component_tree
    for (genvar level = 0; level <= LEVELS; level++) begin : tree_level
      localparam int ROWS = rows_after(level);

      logic [ROWS-1:0][WIDTH-1:0] row;

      if (level == 0) begin : selects
        logic [13:0] base;

        assign base = all_next_f2 ? value_next[component] : value_prev[component];

        for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : weight_bit
          logic [13:0] selected;

          assign selected = select_f2[bit_index] ? value_next[component] : value_prev[component];
          assign row[bit_index] = {8'd0, selected} << bit_index;
        end

        assign row[8] = {8'd0, base};
        assign row[TERMS-1] = ROUNDING;
      end else begin : counters
        localparam int INPUTS = rows_after(level - 1);
        localparam int GROUPS = INPUTS / 3;

        for (genvar group = 0; group < GROUPS; group++) begin : counter_row
          logic [WIDTH-1:0] a;
          logic [WIDTH-1:0] b;
          logic [WIDTH-1:0] c;
          logic [WIDTH-1:0] majority;

          assign a = tree_level[level-1].row[3*group];
          assign b = tree_level[level-1].row[3*group+1];
          assign c = tree_level[level-1].row[3*group+2];
          assign majority = (a & b) | (a & c) | (b & c);
          assign row[2*group] = a ^ b ^ c;
          assign row[2*group+1] = majority << 1;
        end

        for (genvar rest = 0; rest < INPUTS % 3; rest++) begin : pass_row
          assign row[2*GROUPS+rest] = tree_level[level-1].row[3*GROUPS+rest];
        end
      end
    end

    // Stage B1 register
    always_ff @(posedge clk) begin
      sum_b1[component] <= tree_level[LEVELS].row[0];
      carry_b1[component] <= tree_level[LEVELS].row[1];
    end

    // Stage B2 final add and round
    assign pixel[10*component+:10] = 10'((sum_b1[component] + carry_b1[component]) >> 12);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_f;
    end
  end

endmodule
