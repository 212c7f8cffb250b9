// Four-tap bilinear filter of one reference and lane. For each component the
// 36 partial products of tap times weight bit and the rounding constant are
// reduced by rows of 3:2 counters to a sum and a carry, registered at the end
// of F1. Stage F2 adds them and drops the four fraction bits of the weights.

module mc_bilinear (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0][29:0]     taps,
  input  logic [3:0][8:0]      weights,
  input  logic                 valid_r,
  output logic [2:0][13:0]     value,
  output logic                 valid_f
);

  // Weights sum to 256, so every sum fits in 18 bits
  localparam int WIDTH = 18;
  localparam int TERMS = 37;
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

  logic [2:0][WIDTH-1:0] sum_f1;
  logic [2:0][WIDTH-1:0] carry_f1;
  logic                  valid_f1;

  for (genvar component = 0; component < 3; component++) begin : component_tree
    for (genvar level = 0; level <= LEVELS; level++) begin : tree_level
      localparam int ROWS = rows_after(level);

      logic [ROWS-1:0][WIDTH-1:0] row;

      if (level == 0) begin : products
        for (genvar tap = 0; tap < 4; tap++) begin : tap_rows
          logic [WIDTH-1:0] pixel;

          assign pixel = {8'd0, taps[tap][10*component+:10]};

          for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : weight_bit
            assign row[9*tap+bit_index] = weights[tap][bit_index] ? (pixel << bit_index) : '0;
          end
        end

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

    // Stage F1 register
    always_ff @(posedge clk) begin
      sum_f1[component] <= tree_level[LEVELS].row[0];
      carry_f1[component] <= tree_level[LEVELS].row[1];
    end

    // Stage F2 final add
    always_ff @(posedge clk) begin
      value[component] <= 14'((sum_f1[component] + carry_f1[component]) >> 4);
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
