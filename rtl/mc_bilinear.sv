// Four-tap bilinear filter of one reference and lane, computed as two linear
// interpolations per component. Stage F1 interpolates the top and bottom tap
// pairs along x, H = (16 - fx) t_left + fx t_right, and stage F2 interpolates
// the two results along y and drops the four fraction bits. Each
// interpolation is reduced by 3:2 counters and ends in one carry-propagate add.
//
// The interpolations need no multiplier. Because 16 - f = 1 + (15 - f), the
// sum (16 - f) p + f q is p plus, for each bit of f, one row that holds q
// where the bit is set and p where it is clear, so every row is a 2:1 select.

module mc_bilinear (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0][29:0]     taps,
  input  logic [1:0][3:0]      fractions,
  input  logic                 valid_r,
  output logic [2:0][13:0]     value,
  output logic                 valid_f
);

  // Trees 0 and 1 are the top and bottom tap rows in F1, tree 2 the column in
  // F2. Results stay below 2^18, and the F1 results below 2^14.
  localparam int WIDTH = 18;
  localparam int TERMS = 6;
  localparam logic [WIDTH-1:0] ROUNDING = 18'd8;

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

  logic [3:0] fraction_x;
  logic [3:0] fraction_y;
  logic [3:0] fraction_y_f1;
  logic       valid_f1;

  assign fraction_x = fractions[0];
  assign fraction_y = fractions[1];

  always_ff @(posedge clk) begin
    fraction_y_f1 <= fraction_y;
  end

  for (genvar component = 0; component < 3; component++) begin : component_filter
    logic [1:0][13:0]      row_value_f1;
    logic [2:0][WIDTH-1:0] total;

    for (genvar tree = 0; tree < 3; tree++) begin : interpolation
      logic [3:0]       fraction;
      logic [13:0]      start_value;
      logic [13:0]      end_value;
      logic [WIDTH-1:0] constant;

      // Operands
      if (tree < 2) begin : horizontal
        assign fraction = fraction_x;
        assign start_value = {4'd0, taps[2*tree][10*component+:10]};
        assign end_value = {4'd0, taps[2*tree+1][10*component+:10]};
        assign constant = '0;
      end else begin : vertical
        assign fraction = fraction_y_f1;
        assign start_value = row_value_f1[0];
        assign end_value = row_value_f1[1];
        assign constant = ROUNDING;
      end

      for (genvar level = 0; level <= LEVELS; level++) begin : tree_level
        localparam int ROWS = rows_after(level);

        logic [ROWS-1:0][WIDTH-1:0] row;

        if (level == 0) begin : selects
          for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : fraction_bit
            logic [13:0] selected;

            assign selected = fraction[bit_index] ? end_value : start_value;
            assign row[bit_index] = {4'd0, selected} << bit_index;
          end

          assign row[4] = {4'd0, start_value};
          assign row[5] = constant;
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

      assign total[tree] = tree_level[LEVELS].row[0] + tree_level[LEVELS].row[1];
    end

    // Stage F1 register
    always_ff @(posedge clk) begin
      row_value_f1[0] <= total[0][13:0];
      row_value_f1[1] <= total[1][13:0];
    end

    // Stage F2 register
    always_ff @(posedge clk) begin
      value[component] <= total[2][17:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_f1 <= 1'b0;
      valid_f <= 1'b0;
    end else begin
      valid_f1 <= valid_r;
      valid_f <= valid_f1;
    end
  end

endmodule
