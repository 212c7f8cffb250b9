`timescale 1ns/1ps

// Shift-mode flush of every scan chain in the placed netlist

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 200;

  // Chain lengths and polarities from the trace of the database
  string chain_file;
  int length [CHAINS];
  bit invert [CHAINS];
  int cycles [CHAINS];

  initial begin
    int handle;
    int bit_index;
    int flops;
    int inverting;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      chain_file = "build/sims/chains.txt";
    end
    handle = $fopen(chain_file, "r");
    if (handle == 0) begin
      $display("scan_shift: FAIL, cannot read %s", chain_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d", bit_index, flops, inverting) != 3 || bit_index != chain) begin
        $display("scan_shift: FAIL, %s has no line for chain %0d", chain_file, chain);
        $finish;
      end
      if (flops < 1 || flops > MAX_LENGTH) begin
        $display("scan_shift: FAIL, chain %0d has %0d flops", chain, flops);
        $finish;
      end
      length[chain] = flops;
      invert[chain] = inverting[0];
      cycles[chain] = flops + EXTRA;
    end
    $fclose(handle);
  end

  // Both clocks at 100 MHz, hclk a quarter period behind
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  // Functional inputs toggle at random, so only scan_en keeps them out of the chains
  logic         core_rst_n;
  logic         hresetn;
  logic         prev_fill_valid;
  logic         prev_fill_last;
  logic [8:0]   prev_fill_addr;
  logic [119:0] prev_fill_data;
  logic         next_fill_valid;
  logic         next_fill_last;
  logic [8:0]   next_fill_addr;
  logic [119:0] next_fill_data;
  logic         vec_valid;
  logic [33:0]  vec_data;
  logic         pix_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         scan_en = 1'b1;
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

  function automatic logic [119:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic toggle_core_inputs();
    logic [119:0] value;
    value = noise();
    core_rst_n = value[0];
    prev_fill_valid = value[1];
    prev_fill_last = value[2];
    next_fill_valid = value[3];
    next_fill_last = value[4];
    vec_valid = value[5];
    pix_ready = value[6];
    prev_fill_addr = value[40:32];
    next_fill_addr = value[72:64];
    vec_data = value[119:86];
    prev_fill_data = noise();
    next_fill_data = noise();
  endtask

  task automatic toggle_ahb_inputs();
    logic [119:0] value;
    value = noise();
    hresetn = value[0];
    ahb_hsel = value[1];
    ahb_hwrite = value[2];
    ahb_hready = value[3];
    ahb_htrans = value[5:4];
    ahb_hsize = value[8:6];
    ahb_haddr = value[43:32];
    ahb_hwdata = value[95:64];
  endtask

  initial begin
    toggle_core_inputs();
    toggle_ahb_inputs();
  end

  always @(negedge core_clk) begin
    toggle_core_inputs();
  end

  always @(negedge hclk) begin
    toggle_ahb_inputs();
  end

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

  // Pattern and checks. A bit driven before rising edge n leaves the chain
  // after edge n + length - 1, and is read at the falling edge after it.
  bit sent [CHAINS][MAX_LENGTH + EXTRA];
  int edges [CHAINS];
  int compared [CHAINS];
  int lost [CHAINS];
  int first_lost [CHAINS];
  bit done [CHAINS];

  task automatic shift(input int chain);
    int n;
    logic expected;
    n = edges[chain];
    if (n >= length[chain] - 1 && n < cycles[chain]) begin
      expected = sent[chain][n - length[chain] + 1] ^ invert[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        if (lost[chain] == 0) begin
          first_lost[chain] = n;
        end
        lost[chain]++;
      end
    end
    if (n + 1 < cycles[chain]) begin
      sent[chain][n + 1] = $urandom;
      scan_in[chain] = sent[chain][n + 1];
    end else begin
      done[chain] = 1'b1;
    end
    edges[chain] = n + 1;
  endtask

  initial begin
    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][0] = $urandom;
      scan_in[chain] = sent[chain][0];
    end
  end

  always @(negedge core_clk) begin
    for (int chain = 0; chain < 8; chain++) begin
      shift(chain);
    end
  end

  always @(negedge hclk) begin
    shift(8);
  end

  // Report
  initial begin
    int failures;
    int total;
    string polarity;
    wait (done[0] && done[1] && done[2] && done[3] && done[4] && done[5] && done[6] && done[7] && done[8]);
    failures = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += compared[chain];
      if (lost[chain] != 0 || compared[chain] != EXTRA + 1) begin
        failures++;
        $display("chain %0d: %0d flops, %0d of %0d bits lost, first at shift %0d",
                 chain, length[chain], lost[chain], compared[chain], first_lost[chain]);
      end else begin
        polarity = invert[chain] ? "inverting" : "not inverting";
        $display("chain %0d: %0d flops, %s, %0d bits out", chain, length[chain], polarity, compared[chain]);
      end
    end
    if (failures != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains lose bits", failures, CHAINS);
    end else begin
      $display("scan_shift: PASS, %0d chains, %0d bits shifted through", CHAINS, total);
    end
    $finish;
  end

endmodule
