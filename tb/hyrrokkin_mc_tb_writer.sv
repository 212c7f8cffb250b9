`timescale 1ns/1ps

// Frame writer model: pixel port back-pressure and output scoreboard

module hyrrokkin_mc_tb_writer (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pix_valid,
  input  logic [59:0] pix_data,
  output logic        pix_ready
);

  localparam int MAX_WORDS = 131072;

  logic [59:0] expected [0:MAX_WORDS-1];
  int word_cycle [0:MAX_WORDS-1];
  int total = 0;

  // Behaviour set by the test
  int ready_pct = 100;
  int check_limit = MAX_WORDS;

  // State seen by the test
  int errors = 0;
  int mismatches = 0;
  int cycle = 0;
  int index = 0;
  int extra_words = 0;
  bit active = 1'b0;

  bit pin_previous = 1'b0;
  bit stalled = 1'b0;
  logic [59:0] stalled_data = '0;
  bit ready_state = 1'b1;
  int ready_run = 0;
  int unsigned random_state = 32'h0BAD_5EED;

  initial pix_ready = 1'b1;

  task automatic load(input string directory);
    $readmemh({directory, "/expect.hex"}, expected);
  endtask

  function automatic void set_seed(input int seed);
    random_state = 32'h7F4A_7C15 ^ (32'(seed) * 32'd2246822519);
    if (random_state == 0)
      random_state = 32'h0BAD_5EED;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL writer: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic string describe(input int n);
    return $sformatf("word %0d (quad %0d, row pair %0d, column %0d)", n, n / 128, (n % 128) / 16, n % 16);
  endfunction

  always @(posedge clk) begin
    cycle++;

    // The frame writer restarts with the block at each core reset
    if (core_rst_n && !pin_previous) begin
      index = 0;
      active = 1'b1;
      stalled = 1'b0;
    end

    if (core_rst_n && pin_previous && stalled) begin
      if (!pix_valid)
        fail($sformatf("pix_valid dropped before %s was taken", describe(index)));
      else if (pix_data !== stalled_data)
        fail($sformatf("pix_data changed while %s waited for pix_ready", describe(index)));
    end
    pin_previous = core_rst_n;

    if (active && pix_valid && pix_ready) begin
      if (index >= total) begin
        extra_words++;
        if (extra_words <= 4)
          fail($sformatf("unexpected word %015h after the last expected word", pix_data));
      end else begin
        word_cycle[index] = cycle;
        if (index < check_limit && pix_data !== expected[index]) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("%s: got lane0 %08h lane1 %08h, expected lane0 %08h lane1 %08h", describe(index),
                           pix_data[29:0], pix_data[59:30], expected[index][29:0], expected[index][59:30]));
        end
      end
      index++;
    end
    stalled = active && pix_valid && !pix_ready;
    stalled_data = pix_data;

    // Bursts of ready and not ready
    if (ready_pct >= 100) begin
      ready_state = 1'b1;
    end else if (ready_run == 0) begin
      ready_state = (random32() % 100) < 32'(ready_pct);
      ready_run = 1 + int'(random32() % 6);
    end
    if (ready_run > 0)
      ready_run--;
    pix_ready <= ready_state;
  end

endmodule
