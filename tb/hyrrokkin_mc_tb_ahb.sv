`timescale 1ns/1ps

// AHB-Lite master, hresetn driver and response checks

module hyrrokkin_mc_tb_ahb (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  // Task-driven signals change this long after an hclk edge, because non-blocking assignments
  // in initial-block tasks would race the slave's own sampling of that edge
  localparam real SKEW = 0.1;

  int  errors = 0;
  int  cycle = 0;
  int  release_cycle = 0;
  bit  error_second = 1'b0;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = '0;
  end

  // Single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL ahb: %s (time %0t)", message, $time);
  endfunction

  // Response shape
  always @(posedge hclk) begin
    cycle++;
    if (!hresetn) begin
      error_second = 1'b0;
    end else if (error_second) begin
      if (!(hresp && hreadyout))
        fail($sformatf("ERROR response not finished in its second cycle (hresp %0b, hreadyout %0b)", hresp, hreadyout));
      error_second = 1'b0;
    end else if (!hreadyout) begin
      if (!hresp)
        fail("hreadyout low without an ERROR response");
      error_second = 1'b1;
    end else if (hresp) begin
      fail("ERROR response without its first cycle");
    end
  end

  // One transfer, started at an hclk edge; returns at the edge that ends its data phase
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    int wait_cycles;
    #SKEW;
    hsel = 1'b1;
    haddr = addr;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    while (!hready) @(posedge hclk);
    #SKEW;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    if (write)
      hwdata = wdata;
    wait_cycles = 0;
    @(posedge hclk);
    while (!hreadyout && wait_cycles < 4) begin
      wait_cycles++;
      @(posedge hclk);
    end
    if (!hreadyout)
      fail($sformatf("transfer to %03h never completed", addr));
    error = hresp;
    rdata = hrdata;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    @(posedge hclk);
    transfer(1'b1, addr, data, WORD, unused, error);
    if (error)
      fail($sformatf("write of %08h to %03h got ERROR", data, addr));
  endtask

  task automatic write_sized(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] unused;
    bit error;
    @(posedge hclk);
    transfer(1'b1, addr, data, size, unused, error);
    if (error)
      fail($sformatf("write of %08h to %03h got ERROR", data, addr));
  endtask

  task automatic write_response(input logic [11:0] addr, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    @(posedge hclk);
    transfer(1'b1, addr, data, WORD, unused, error);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    @(posedge hclk);
    transfer(1'b0, addr, '0, WORD, data, error);
    if (error)
      fail($sformatf("read of %03h got ERROR", addr));
  endtask

  task automatic check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, addr, expected));
  endtask

  // Address phase that the slave must ignore: select low, or IDLE
  task automatic ignored_write(input bit selected, input logic [11:0] addr, input logic [31:0] data);
    @(posedge hclk);
    #SKEW;
    hsel = selected;
    haddr = addr;
    htrans = selected ? IDLE : NONSEQ;
    hwrite = 1'b1;
    hsize = WORD;
    @(posedge hclk);
    #SKEW;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = data;
    @(posedge hclk);
  endtask

  // Reset control from an hclk edge; release leaves the caller in the first cycle after reset
  task automatic assert_reset();
    #SKEW;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  task automatic release_reset();
    #SKEW;
    hresetn = 1'b1;
    release_cycle = cycle;
  endtask

endmodule
