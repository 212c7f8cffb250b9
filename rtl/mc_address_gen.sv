// Address generator of one reference. In stage I it finds the 4 x 4 patch
// that holds both lanes' taps, from the even column at or left of the smaller
// x and the smaller y. In stage A it forms each bank's word address, the bank
// and half of every tap and the bilinear fractions. Every bank has its own
// address register so that the register can be placed beside its macro pair.

module mc_address_gen (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    issue,
  input  logic                    issue_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [1:0][19:0] pos_x,
  input  logic signed [1:0][19:0] pos_y,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0][6:0]         bank_addr,
  output logic [1:0][3:0][3:0]    tap_sel,
  output logic [1:0][1:0][3:0]    tap_fraction,
  output logic                    valid_a
);

  // Positions lie in 0 to 32 pixels, so five integer bits address the slot
  logic [1:0][4:0] column;
  logic [1:0][4:0] line;
  logic [4:1]      base_column;
  logic [4:0]      base_line;

  logic            valid_i;
  logic            slot_i;
  logic [4:1]      base_column_i;
  logic [4:0]      base_line_i;
  logic [1:0][1:0] column_i;
  logic [1:0][1:0] line_i;
  logic [1:0][3:0] fraction_x_i;
  logic [1:0][3:0] fraction_y_i;
  logic [3:0]      line_wrap;
  logic [1:0]      column_wrap;

  // Patch base
  for (genvar lane = 0; lane < 2; lane++) begin : lane_position
    assign column[lane] = pos_x[lane][16:12];
    assign line[lane] = pos_y[lane][16:12];
  end

  assign base_column = (column[0][4:1] < column[1][4:1]) ? column[0][4:1] : column[1][4:1];
  assign base_line = (line[0] < line[1]) ? line[0] : line[1];

  // Stage I register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_i <= 1'b0;
    end else begin
      valid_i <= issue;
    end
  end

  always_ff @(posedge clk) begin
    slot_i <= issue_slot;
    base_column_i <= base_column;
    base_line_i <= base_line;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lane_register
    always_ff @(posedge clk) begin
      column_i[lane] <= column[lane][1:0];
      line_i[lane] <= line[lane][1:0];
      fraction_x_i[lane] <= pos_x[lane][11:8];
      fraction_y_i[lane] <= pos_y[lane][11:8];
    end
  end

  // Bank addresses. A bank left of the base column or above the base line
  // reads the next word, which wraps inside the slot.
  assign line_wrap = ~(4'b1111 << base_line_i[1:0]);
  assign column_wrap = {1'b0, base_column_i[1]};

  for (genvar bank_column = 0; bank_column < 2; bank_column++) begin : bank_col
    for (genvar bank_row = 0; bank_row < 4; bank_row++) begin : bank_row_addr
      logic [2:0] word_line;
      logic [2:0] word_column;

      assign word_line = base_line_i[4:2] + {2'd0, line_wrap[bank_row]};
      assign word_column = base_column_i[4:2] + {2'd0, column_wrap[bank_column]};

      // Many of these bits equal those of other banks. Synthesis must keep
      // the copies, or the registers can no longer sit beside their macros.
      always_ff @(posedge clk) begin
        bank_addr[4*bank_column+bank_row] <= {slot_i, word_line, word_column};
      end
    end
  end

  // Tap selects, taps in the order t00, t10, t01, t11, and fractions
  for (genvar lane = 0; lane < 2; lane++) begin : lane_select
    logic [1:0] column_right;
    logic [1:0] line_below;

    assign column_right = column_i[lane] + 2'd1;
    assign line_below = line_i[lane] + 2'd1;

    always_ff @(posedge clk) begin
      tap_sel[lane][0] <= {column_i[lane][1], line_i[lane], column_i[lane][0]};
      tap_sel[lane][1] <= {column_right[1], line_i[lane], column_right[0]};
      tap_sel[lane][2] <= {column_i[lane][1], line_below, column_i[lane][0]};
      tap_sel[lane][3] <= {column_right[1], line_below, column_right[0]};
      tap_fraction[lane][0] <= fraction_x_i[lane];
      tap_fraction[lane][1] <= fraction_y_i[lane];
    end
  end

  // Stage A valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= valid_i;
    end
  end

endmodule
