// Simulation model of the ASAP7 fakeregfile_128x64 register file macro. A read
// and a write of the same word at one clock edge stop the simulation with an
// error, and the output holds while ren_in is low.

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

  // Last access on each port
  real      read_time = -1.0;
  reg [6:0] read_word = 7'd0;
  real      write_time = -1.0;
  reg [6:0] write_word = 7'd0;

  // The two clocks rise in one time step when both gates are open, and the
  // macro gives no order between them. Each port checks the other's last
  // access, so the collision is found whichever block runs first.
  task collision;
    input [6:0] word;
    begin
      $error("%m: read and write of word %0d at the same edge, %0.3f ns", word, $realtime);
      $fatal(1, "%m: the macro returns no defined word for this read");
    end
  endtask

  // Nothing is judged until both enables have been low together, which the
  // block's reset brings about. A start from all ones opens both gates on
  // word 127 before the reset has reached the window.
  reg armed = 1'b0;
  always @(wen_in or ren_in) begin
    if (wen_in === 1'b0 && ren_in === 1'b0)
      armed = 1'b1;
  end

  // Write under mask
  always @(posedge wclk) begin
    if (wen_in) begin
`ifndef BANK_COLLISIONS_ALLOWED
      if (armed && read_time == $realtime && read_word == waddr_in)
        collision(waddr_in);
`endif
      write_time = $realtime;
      write_word = waddr_in;
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read
  always @(posedge rclk) begin
    if (ren_in) begin
`ifndef BANK_COLLISIONS_ALLOWED
      if (armed && write_time == $realtime && write_word == raddr_in)
        collision(raddr_in);
`endif
      read_time = $realtime;
      read_word = raddr_in;
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
