// Tap select of one reference. The selects arrive at the end of stage A and
// are held through stage M as one-hot lines, so that in stage R, right after
// the macro read, each tap is a single AND-OR of the 16 pixels of the patch.

module mc_tap_select (
  input  logic                  clk,
  input  logic                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][63:0]      bank_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][3:0][3:0]  tap_sel,
  input  logic [1:0][1:0][3:0]  tap_fraction,
  input  logic                  valid_a,
  output logic [1:0][3:0][29:0] taps,
  output logic [1:0][1:0][3:0]  fractions,
  output logic                  valid_r
);

  logic                  valid_m;
  logic [1:0][3:0][15:0] select_m;
  logic [1:0][1:0][3:0]  fraction_m;
  logic [15:0][29:0]     patch;

  // Stage M
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_m <= 1'b0;
    end else begin
      valid_m <= valid_a;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lane_decode
    for (genvar tap = 0; tap < 4; tap++) begin : tap_decode
      always_ff @(posedge clk) begin
        select_m[lane][tap] <= 16'd1 << tap_sel[lane][tap];
      end
    end
  end

  always_ff @(posedge clk) begin
    fraction_m <= tap_fraction;
  end

  // Patch pixels, indexed by bank and half
  for (genvar bank = 0; bank < 8; bank++) begin : patch_pixel
    assign patch[2*bank] = bank_data[bank][29:0];
    assign patch[2*bank+1] = bank_data[bank][59:30];
  end

  // Stage R
  for (genvar lane = 0; lane < 2; lane++) begin : lane_tap
    for (genvar tap = 0; tap < 4; tap++) begin : tap_mux
      logic [15:0][29:0] masked;
      logic [29:0]       picked;

      for (genvar pixel = 0; pixel < 16; pixel++) begin : pixel_mask
        assign masked[pixel] = {30{select_m[lane][tap][pixel]}} & patch[pixel];
      end

      always_comb begin
        picked = '0;
        for (int pixel = 0; pixel < 16; pixel++) begin
          picked = picked | masked[pixel];
        end
      end

      always_ff @(posedge clk) begin
        taps[lane][tap] <= picked;
      end
    end
  end

  always_ff @(posedge clk) begin
    fractions <= fraction_m;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r <= 1'b0;
    end else begin
      valid_r <= valid_m;
    end
  end

endmodule
