// Two-flop synchronizer for levels from another clock domain

module mc_sync #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      sample <= d;
      q <= sample;
    end
  end

endmodule
