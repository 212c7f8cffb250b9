// Simulation model of the ASAP7 fakeregfile_128x64 register file macro. A read
// in the cycle of a write to the same word returns the old word, and the
// output holds while ren_in is low.

module fakeregfile_128x64 (
  rclk,
  wclk,
  ren_in,
  wen_in,
  raddr_in,
  waddr_in,
  wdata_in,
  wmask_in,
  rdata_out
);

  input             rclk;
  input             wclk;
  input             ren_in;
  input             wen_in;
  input      [6:0]  raddr_in;
  input      [6:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  output reg [63:0] rdata_out;

  reg [63:0] mem [0:127];

  // Write under mask
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
