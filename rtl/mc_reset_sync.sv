// Two-flop synchronizer for the core reset pin

module mc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic sample;

  always_ff @(posedge clk) begin
    sample <= rst_pin_n;
    rst_sync_n <= sample;
  end

endmodule
