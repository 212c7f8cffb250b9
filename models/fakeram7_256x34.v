// Simulation model of the ASAP7 fakeram7_256x34 macro. A write replaces the
// word, a read in the same cycle returns the old word, and the output is
// unknown after a cycle without ce_in.

module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [33:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [33:0] wd_in;
  input             clk;
  input             ce_in;

  reg [33:0] mem [0:255];

  integer word;

  always @(posedge clk) begin
    if (ce_in) begin
      // Unknown control corrupts the whole array
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= 34'bx;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 34'bx;
    end
  end

endmodule
