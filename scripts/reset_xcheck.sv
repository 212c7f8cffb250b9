`timescale 1ns/1ps

// Control outputs known after the shortest resets, from an all-X start

module reset_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AHB_RESET_CYCLES = 2;
  localparam int CORE_CHECK_CYCLES = 400;
  localparam int AHB_CHECK_CYCLES = 150;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #0.421 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  // Inputs idle and defined from the start
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         prev_fill_valid = 1'b0;
  logic         prev_fill_last = 1'b0;
  logic [8:0]   prev_fill_addr = '0;
  logic [119:0] prev_fill_data = '0;
  logic         next_fill_valid = 1'b0;
  logic         next_fill_last = 1'b0;
  logic [8:0]   next_fill_addr = '0;
  logic [119:0] next_fill_data = '0;
  logic         vec_valid = 1'b0;
  logic [33:0]  vec_data = '0;
  logic         pix_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;

  wire          vec_ready;
  wire          credit_prev;
  wire          credit_next;
  wire          pix_valid;
  wire [59:0]   pix_data;
  wire [31:0]   ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [8:0]    scan_out;

  hyrrokkin_mc dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .prev_fill_valid (prev_fill_valid),
    .prev_fill_last  (prev_fill_last),
    .prev_fill_addr  (prev_fill_addr),
    .prev_fill_data  (prev_fill_data),
    .next_fill_valid (next_fill_valid),
    .next_fill_last  (next_fill_last),
    .next_fill_addr  (next_fill_addr),
    .next_fill_data  (next_fill_data),
    .vec_valid       (vec_valid),
    .vec_data        (vec_data),
    .vec_ready       (vec_ready),
    .credit_prev     (credit_prev),
    .credit_next     (credit_next),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_ready       (pix_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Control outputs by domain
  localparam int CORE_OUTPUTS = 4;
  localparam int AHB_OUTPUTS = 2;
  localparam int OUTPUTS = CORE_OUTPUTS + AHB_OUTPUTS;
  string names [OUTPUTS] = '{"vec_ready", "credit_prev", "credit_next", "pix_valid", "ahb_hreadyout", "ahb_hresp"};
  logic [OUTPUTS-1:0] values;
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int known_from [OUTPUTS];

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      known_from[index] = index < CORE_OUTPUTS ? 1 - CORE_RESET_CYCLES : 1 - AHB_RESET_CYCLES;
    end
  end

  assign values = {ahb_hresp, ahb_hreadyout, pix_valid, credit_next, credit_prev, vec_ready};

  // Reset pulses of the minimum length. core_rst_n is asynchronous, so it
  // rises between edges, and hresetn just after an hclk edge.
  bit core_released;
  bit ahb_released;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
    ahb_released <= 1'b1;
  end

  // Samples at the falling edge. Cycle n follows the nth rising edge after
  // the reset pin rises, so cycles up to 0 lie inside the reset pulse.
  task automatic sample(input int first, input int last, input int cycle, input bit released);
    for (int index = first; index <= last; index++) begin
      if ($isunknown(values[index])) begin
        known_from[index] = cycle + 1;
        if (released) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = cycle;
          end
          unknown[index]++;
        end
      end
    end
  endtask

  int core_cycle = 1 - CORE_RESET_CYCLES;
  int ahb_cycle = 1 - AHB_RESET_CYCLES;
  string credits [2] = '{"", ""};

  always @(negedge core_clk) begin
    sample(0, CORE_OUTPUTS - 1, core_cycle, core_released);
    if (credit_prev === 1'b1) begin
      credits[0] = $sformatf("%s %0d", credits[0], core_cycle);
    end
    if (credit_next === 1'b1) begin
      credits[1] = $sformatf("%s %0d", credits[1], core_cycle);
    end
    core_cycle++;
  end

  always @(negedge hclk) begin
    sample(CORE_OUTPUTS, OUTPUTS - 1, ahb_cycle, ahb_released);
    ahb_cycle++;
  end

  // Report
  initial begin
    int failures;
    wait (core_cycle >= CORE_CHECK_CYCLES && ahb_cycle >= AHB_CHECK_CYCLES);
    failures = 0;
    $display("cycle 0 is the last of %0d core and %0d hclk reset cycles", CORE_RESET_CYCLES, AHB_RESET_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        failures++;
        $display("%-13s unknown in %0d cycles after reset, first in cycle %0d", names[index], unknown[index], first_unknown[index]);
      end else begin
        $display("%-13s known from cycle %0d", names[index], known_from[index]);
      end
    end
    for (int window = 0; window < 2; window++) begin
      if (credits[window] == "") begin
        credits[window] = " none";
      end
    end
    $display("credit_prev high in cycles%s, credit_next in%s", credits[0], credits[1]);
    if (failures != 0) begin
      $display("reset_xcheck: FAIL, %0d control outputs unknown after reset", failures);
    end else begin
      $display("reset_xcheck: PASS, %0d control outputs known after reset", OUTPUTS);
    end
    $finish;
  end

endmodule
