`timescale 1ns/1ps

// Top-level testbench of hyrrokkin_mc

module hyrrokkin_mc_tb;

  // Register map
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] PHASE_ADDR = 12'h004;
  localparam logic [11:0] GRID_ADDR = 12'h008;
  localparam logic [11:0] LIMIT_ADDR = 12'h00C;
  localparam logic [11:0] COMMIT_ADDR = 12'h010;
  localparam logic [11:0] STATUS_ADDR = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h4D43_0102;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int CONFIGURED = 1;
  localparam int LATE = 2;
  localparam int DISCARDED = 3;
  localparam int CORE_RESET = 4;
  localparam int PREV_OVERRUN = 8;
  localparam int NEXT_OVERRUN = 9;
  localparam int VEC_FRAMING = 10;

  localparam int MAX_FRAMES = 64;
  localparam int WORDS_PER_QUAD = 128;
  localparam int CYCLE_LIMIT = 80000;
  localparam int QUIET_LIMIT = 8000;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn;

  // Hub side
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
  logic         vec_ready;
  logic         credit_prev;
  logic         credit_next;

  // Frame writer side
  logic         pix_valid;
  logic [59:0]  pix_data;
  logic         pix_ready;

  // AHB-Lite
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic [8:0]   scan_out;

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
    .scan_en         (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  hyrrokkin_mc_tb_hub u_hub (
    .clk             (core_clk),
    .core_rst_n      (core_rst_n),
    .vec_ready       (vec_ready),
    .credit_prev     (credit_prev),
    .credit_next     (credit_next),
    .vec_valid       (vec_valid),
    .vec_data        (vec_data),
    .prev_fill_valid (prev_fill_valid),
    .prev_fill_last  (prev_fill_last),
    .prev_fill_addr  (prev_fill_addr),
    .prev_fill_data  (prev_fill_data),
    .next_fill_valid (next_fill_valid),
    .next_fill_last  (next_fill_last),
    .next_fill_addr  (next_fill_addr),
    .next_fill_data  (next_fill_data)
  );

  hyrrokkin_mc_tb_writer u_writer (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_ready  (pix_ready)
  );

  hyrrokkin_mc_tb_ahb u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // Run settings
  string test_name = "basic";
  string case_name = "basic";
  int seed = 1;
  real period_ns = 0.84175;
  int period_ps = 842;
  int core_low_ps = 421;
  int core_high_ps = 421;
  int hclk_offset_ps = 1;

  // Case
  logic [31:0] meta [0:2];
  logic [63:0] frame_words [0:MAX_FRAMES-1];
  int frame_count = 0;
  int vector_total = 0;
  int quad_total = 0;
  int word_total = 0;
  int frame_first_quad [0:MAX_FRAMES];

  // Bench state
  int errors = 0;
  int cycle = 0;
  bit pin_previous = 1'b0;
  int rise_edges = 0;
  int fall_edges = 1;
  int initial_credits [2];
  bit config_written = 1'b0;
  bit vec_ready_reported = 1'b0;
  bit abort = 1'b0;
  bit ahb_locked = 1'b0;
  int commits_written = 0;
  int unsigned random_state = 32'h2545_F491;
  int last_progress_cycle = 0;
  int last_progress_index = 0;

  // Cycles in which the core took vector nodes, counted from each core reset
  localparam int LINK_LOG = 512;
  int link_taken = 0;
  int link_cycle [0:LINK_LOG-1];

  initial begin
    initial_credits[0] = 0;
    initial_credits[1] = 0;
  end

  // ------------------------------------------------------------------
  // Utility tasks

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic int total_errors();
    return errors + u_hub.errors + u_writer.errors + u_ahb.errors;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random32() % 32'(limit));
  endfunction

  // $realtime goes through a real variable, because Verilator truncates it to the time unit
  // inside a product
  function automatic longint time_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint cycle_time_ps(input int n);
    return longint'(core_low_ps) + (longint'(n) - 1) * longint'(period_ps);
  endfunction

  function automatic int frame_number(input int k);
    return int'(frame_words[k][15:0]);
  endfunction

  function automatic int frame_phase(input int k);
    return int'(frame_words[k][23:16]);
  endfunction

  function automatic int frame_limit(input int k);
    return int'(frame_words[k][29:24]);
  endfunction

  function automatic int frame_width(input int k);
    return int'(frame_words[k][39:32]);
  endfunction

  function automatic int frame_height(input int k);
    return int'(frame_words[k][56:48]);
  endfunction

  function automatic bit is_hex_digit(input byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  // Data lines of a $readmemh file, or -1 when it cannot be opened
  function automatic int count_lines(input string path);
    int fd;
    int n;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    n = 0;
    while ($fgets(line, fd) != 0) begin
      int i;
      i = 0;
      while (i < line.len() && (line[i] == " " || line[i] == "\t"))
        i++;
      if (i < line.len() && is_hex_digit(line[i]))
        n++;
    end
    $fclose(fd);
    return n;
  endfunction

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_words(input int n, input int limit);
    int start;
    start = cycle;
    while (u_writer.index < n && cycle - start < limit)
      @(posedge core_clk);
    if (u_writer.index < n)
      fail($sformatf("only %0d of %0d output words after %0d cycles", u_writer.index, n, limit));
  endtask

  // ------------------------------------------------------------------
  // Case files

  task automatic load_case();
    string directory;
    int lines;
    int quads;
    int nodes;
    directory = {"tests/cases/", case_name};
    lines = count_lines({directory, "/meta.hex"});
    if (lines != 3) begin
      fail($sformatf("case %s: meta.hex missing or malformed (%0d lines)", case_name, lines));
      finish_run();
    end
    $readmemh({directory, "/meta.hex"}, meta);
    frame_count = int'(meta[0]);
    vector_total = int'(meta[1]);
    quad_total = int'(meta[2]);
    word_total = quad_total * WORDS_PER_QUAD;
    if (frame_count < 1 || frame_count > MAX_FRAMES || vector_total > 4096 || quad_total > 1024) begin
      fail($sformatf("case %s: sizes out of range (%0d frames, %0d nodes, %0d quads)", case_name,
                     frame_count, vector_total, quad_total));
      finish_run();
    end
    if (count_lines({directory, "/frames.hex"}) != frame_count)
      fail($sformatf("case %s: frames.hex does not hold %0d frames", case_name, frame_count));
    if (count_lines({directory, "/vectors.hex"}) != vector_total)
      fail($sformatf("case %s: vectors.hex does not hold %0d nodes", case_name, vector_total));
    if (count_lines({directory, "/quads.hex"}) != quad_total)
      fail($sformatf("case %s: quads.hex does not hold %0d quads", case_name, quad_total));
    if (count_lines({directory, "/expect.hex"}) != word_total)
      fail($sformatf("case %s: expect.hex does not hold %0d words", case_name, word_total));
    if (errors > 0)
      finish_run();
    $readmemh({directory, "/frames.hex"}, frame_words);
    u_hub.load(directory);
    u_writer.load(directory);
    u_hub.vector_count = vector_total;
    u_hub.quad_count = quad_total;
    u_writer.total = word_total;

    quads = 0;
    nodes = 0;
    for (int k = 0; k < frame_count; k++) begin
      frame_first_quad[k] = quads;
      quads += frame_width(k) * frame_height(k);
      nodes += (frame_width(k) + 1) * (frame_height(k) + 1);
      if (k > 0 && frame_number(k) != ((frame_number(k - 1) + 1) & 32'hFFFF))
        fail($sformatf("case %s: frame %0d is numbered %04h after %04h", case_name, k, frame_number(k),
                       frame_number(k - 1)));
    end
    frame_first_quad[frame_count] = quads;
    if (quads != quad_total || nodes != vector_total)
      fail($sformatf("case %s: frames describe %0d quads and %0d nodes, meta.hex %0d and %0d", case_name,
                     quads, nodes, quad_total, vector_total));
    if (errors > 0)
      finish_run();
    $display("case %s: %0d frames, %0d nodes, %0d quads, %0d words", case_name, frame_count, vector_total,
             quad_total, word_total);
  endtask

  // ------------------------------------------------------------------
  // Register access

  task automatic lock_ahb();
    while (ahb_locked)
      @(posedge hclk);
    ahb_locked = 1'b1;
  endtask

  task automatic unlock_ahb();
    ahb_locked = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    lock_ahb();
    u_ahb.read(addr, data);
    unlock_ahb();
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    lock_ahb();
    u_ahb.write(addr, data);
    unlock_ahb();
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input string what);
    lock_ahb();
    u_ahb.check(addr, expected, what);
    unlock_ahb();
  endtask

  task automatic write_staging(input int k, input int phase);
    reg_write(PHASE_ADDR, 32'(phase));
    reg_write(GRID_ADDR, {7'd0, 9'(frame_height(k)), 8'd0, 8'(frame_width(k))});
    reg_write(LIMIT_ADDR, 32'(frame_limit(k)));
  endtask

  task automatic commit(input int number);
    bit error;
    lock_ahb();
    u_ahb.write_response(COMMIT_ADDR, 32'(number & 32'hFFFF), error);
    unlock_ahb();
    $display("COMMIT of frame %04h at cycle %0d, output word %0d", number & 32'hFFFF, cycle, u_writer.index);
    if (error) begin
      fail($sformatf("COMMIT of frame %04h got ERROR", number));
    end else begin
      config_written = 1'b1;
      commits_written++;
    end
  endtask

  task automatic configure(input int k);
    write_staging(k, frame_phase(k));
    commit(frame_number(k));
  endtask

  // Poll STATUS until no commit is open; gives up quietly when the test aborts the episode
  task automatic wait_not_busy(output bit done);
    logic [31:0] status;
    int polls;
    done = 1'b0;
    polls = 0;
    while (!done && !abort && polls < 4000) begin
      reg_read(STATUS_ADDR, status);
      if (!status[BUSY]) begin
        done = 1'b1;
      end else begin
        polls++;
        repeat (4) @(posedge hclk);
      end
    end
    if (!done && !abort)
      fail("STATUS busy never cleared");
  endtask

  // STATUS after the synchronizers have caught up; a field of -1 is not checked
  task automatic expect_status(input string what, input int configured, input int late, input int discarded,
                               input int core_reset, input int overrun, input int framing);
    logic [31:0] status;
    repeat (6) @(posedge hclk);
    reg_read(STATUS_ADDR, status);
    if (configured >= 0 && status[CONFIGURED] != 1'(configured))
      fail($sformatf("%s: STATUS %08h, configured should be %0d", what, status, configured));
    if (late >= 0 && status[LATE] != 1'(late))
      fail($sformatf("%s: STATUS %08h, late should be %0d", what, status, late));
    if (discarded >= 0 && status[DISCARDED] != 1'(discarded))
      fail($sformatf("%s: STATUS %08h, discarded should be %0d", what, status, discarded));
    if (core_reset >= 0 && status[CORE_RESET] != 1'(core_reset))
      fail($sformatf("%s: STATUS %08h, core_reset should be %0d", what, status, core_reset));
    if (overrun >= 0 && status[NEXT_OVERRUN:PREV_OVERRUN] != 2'(overrun))
      fail($sformatf("%s: STATUS %08h, overrun bits should be %0d", what, status, overrun));
    if (framing >= 0 && status[VEC_FRAMING] != 1'(framing))
      fail($sformatf("%s: STATUS %08h, vec_framing should be %0d", what, status, framing));
    if (status[31:11] != 0 || status[7:5] != 0)
      fail($sformatf("%s: STATUS %08h has undefined bits set", what, status));
  endtask

  // Commits for frames from..last, each once the previous one is done
  task automatic run_commits(input int from);
    bit done;
    for (int k = from; k < frame_count; k++) begin
      wait_not_busy(done);
      if (!done)
        return;
      configure(k);
    end
    wait_not_busy(done);
  endtask

  // ------------------------------------------------------------------
  // Resets

  // busy must fall within a few hclk cycles of hresetn rising
  task automatic expect_idle_after_ahb_reset(input string what, input bit core_alone);
    logic [31:0] status;
    bit first;
    first = 1'b1;
    do begin
      reg_read(STATUS_ADDR, status);
      if (first && (status[DISCARDED:LATE] != 2'b00 || (core_alone && status[CORE_RESET])))
        fail($sformatf("%s: STATUS %08h right after hresetn, late, discarded and core_reset should be clear",
                       what, status));
      first = 1'b0;
    end while (status[BUSY] && u_ahb.cycle - u_ahb.release_cycle < 12);
    if (status[BUSY])
      fail($sformatf("%s: busy still set 12 hclk cycles after hresetn rose", what));
  endtask

  // Transfer in the first cycle after hresetn rises: read ID or write PHASE
  task automatic first_transfer(input int kind, input string what);
    logic [31:0] data;
    bit error;
    if (kind == 0) begin
      u_ahb.transfer(1'b0, ID_ADDR, '0, 3'b010, data, error);
      if (error || data !== ID_VALUE)
        fail($sformatf("%s: ID read in the first cycle after hresetn returned %08h (error %0b)", what, data, error));
    end else begin
      u_ahb.transfer(1'b1, PHASE_ADDR, 32'h0000_005A, 3'b010, data, error);
      if (error)
        fail($sformatf("%s: PHASE write in the first cycle after hresetn got ERROR", what));
      u_ahb.check(PHASE_ADDR, 32'h0000_005A, {what, ": PHASE written in the first cycle after hresetn"});
    end
  endtask

  // hresetn low for two edges from the current hclk edge, then a transfer in the first cycle
  task automatic ahb_reset_now(input int kind, input string what);
    u_ahb.assert_reset();
    repeat (2) @(posedge hclk);
    u_ahb.release_reset();
    first_transfer(kind, what);
  endtask

  // core_rst_n alone, from a random point inside a core cycle, for exactly length cycles
  task automatic core_reset(input int length, input bit commit_while_low);
    longint fall_ps;
    longint rise_ps;
    longint now_ps;
    @(posedge core_clk);
    #(real'(period_ps) * (0.1 + 0.008 * below(100)) / 1000.0);
    core_rst_n = 1'b0;
    fall_ps = time_ps();
    rise_ps = fall_ps + longint'(length) * longint'(period_ps);
    u_hub.junk_nodes = 2 + below(3);
    $display("core_rst_n low for %0d cycles at cycle %0d, output word %0d", length, cycle, u_writer.index);
    if (commit_while_low) begin
      core_cycles(8);
      commit(frame_number(0));
    end
    now_ps = time_ps();
    if (now_ps >= rise_ps)
      fail("core reset ran past its length while committing");
    else
      #(real'(rise_ps - now_ps) / 1000.0);
    release_core_reset();
  endtask

  // The probe beats and node sit on the ports until the first core edge after the pin rises
  task automatic release_core_reset();
    core_rst_n = 1'b1;
    config_written = 1'b0;
    u_hub.probe = 1'b1;
    @(posedge core_clk);
    #0.1;
    u_hub.probe = 1'b0;
  endtask

  // Both resets asserted on the same hclk edge
  task automatic both_reset(input int ahb_cycles, input int core_length);
    @(posedge hclk);
    u_ahb.assert_reset();
    core_rst_n = 1'b0;
    u_hub.junk_nodes = 2 + below(3);
    $display("both resets at cycle %0d, output word %0d: hresetn %0d hclk cycles, core_rst_n %0d core cycles",
             cycle, u_writer.index, ahb_cycles, core_length);
    fork
      begin
        repeat (ahb_cycles) @(posedge hclk);
        u_ahb.release_reset();
        first_transfer(0, "both resets");
      end
      begin
        #(real'(core_length * period_ps) / 1000.0);
        release_core_reset();
      end
    join
  endtask

  // After core_rst_n: the core is unconfigured, then it is configured again for frame 0
  task automatic recover_core(input string what, input int late, input int discarded, input int core_reset_flag);
    bit done;
    logic [31:0] status;
    core_cycles(30);
    wait_not_busy(done);
    expect_status(what, 0, late, discarded, core_reset_flag, 0, 0);
    reg_write(STATUS_ADDR, 32'h0000_0010);
    reg_read(STATUS_ADDR, status);
    if (status[CORE_RESET])
      fail($sformatf("%s: core_reset still set after writing 1 to clear it", what));
    configure(0);
    wait_not_busy(done);
    expect_status({what, ", configured again"}, 1, 0, 0, 0, 0, 0);
  endtask

  // Both domains at reset from time zero; the core leaves reset first
  task automatic start_run();
    core_cycles(24);
    #(real'(period_ps) * 0.37 / 1000.0);
    release_core_reset();
    core_cycles(30);
    lock_ahb();
    @(posedge hclk);
    u_ahb.release_reset();
    first_transfer(0, "start");
    unlock_ahb();
    expect_idle_after_ahb_reset("start", 1'b1);
  endtask

  // ------------------------------------------------------------------
  // End of a case

  task automatic finish_case(input int late, input int busy, input int overrun, input int framing);
    logic [31:0] status;
    wait_words(word_total, 200000);
    core_cycles(300);
    if (u_writer.index != word_total)
      fail($sformatf("%0d output words for %0d expected", u_writer.index, word_total));
    if (u_writer.mismatches > 0)
      fail($sformatf("%0d of %0d output words differ from expect.hex", u_writer.mismatches, word_total));
    for (int r = 0; r < 2; r++) begin
      if (u_hub.quad_index[r] != quad_total)
        fail($sformatf("hub filled %0d of %0d quads on window %0d", u_hub.quad_index[r], quad_total, r));
      if (u_hub.credits[r] != 2)
        fail($sformatf("window %0d holds %0d credits at the end, expected both slots back", r, u_hub.credits[r]));
    end
    expect_status("end of case", 1, late, 0, -1, overrun, framing);
    if (busy >= 0) begin
      reg_read(STATUS_ADDR, status);
      if (status[BUSY] != 1'(busy))
        fail($sformatf("end of case: STATUS %08h, busy should be %0d", status, busy));
    end
  endtask

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Runs

  task automatic run_standard();
    bit done;
    start_run();
    configure(0);
    wait_not_busy(done);
    expect_status("frame 0 committed", 1, 0, 0, 0, 0, 0);
    run_commits(1);
    finish_case(0, 0, 0, 0);
  endtask

  // Link rate over the first two grid rows after configuration, with nodes sent back to back.
  // We allow one node every second cycle, and two blocked cycles for each quad that setup
  // reads meanwhile. Only the W quads of the first quad row can be read before row 2 comes,
  // so the 2(W + 1) nodes take at most 4(W + 1) + 2W cycles, 52 at W = 8. A setup that holds
  // the buffer for about 40 cycles of even one quad goes past that at this W.
  task automatic check_link_rate();
    int nodes;
    int quads;
    int span;
    int bound;
    nodes = 2 * (frame_width(0) + 1);
    quads = frame_width(0);
    if (link_taken < nodes) begin
      fail($sformatf("vector link took only %0d nodes", link_taken));
      return;
    end
    span = link_cycle[nodes - 1] - link_cycle[0] + 1;
    bound = 2 * nodes + 2 * quads;
    $display("workload: vector link took the first %0d nodes in %0d cycles, bound %0d", nodes, span, bound);
    if (span > bound)
      fail($sformatf("vector link took %0d cycles for the first two grid rows, at most %0d allowed", span, bound));
  endtask

  task automatic run_workload();
    int first;
    int last;
    real words_per_clock;
    run_standard();
    first = u_writer.word_cycle[0];
    last = u_writer.word_cycle[word_total - 1];
    words_per_clock = real'(word_total) / real'(last - first + 1);
    $display("workload: %0d words from cycle %0d to %0d", word_total, first, last);
    $display("FIGURE pixels_per_clock %0.4f", 2.0 * words_per_clock);
    $display("FIGURE lanes 2");
    check_link_rate();
  endtask

  task automatic run_basic();
    run_standard();
    $display("basic: %0d fill beats went out in the cycle of their credit", u_hub.early_beats);
    if (u_hub.early_beats == 0)
      fail("no fill beat went out in the cycle of its credit");
  endtask

  // ------------------------------------------------------------------
  // Fill race

  // Fill address of the word that holds lane 0's top-left tap when quad q issues its last pair,
  // pixel (15, 14), from the stepped position of the quad setup arithmetic
  function automatic logic [8:0] last_read_word(input int q, input int r);
    int k;
    int qx;
    int qy;
    longint scale;
    longint d [2][4];
    longint a [2];
    longint b [2];
    longint c [2];
    longint e [2];
    longint px;
    longint py;
    int column;
    int line;
    int nodes [4];
    k = 0;
    while (k + 1 < frame_count && q >= frame_first_quad[k + 1])
      k++;
    qx = (q - frame_first_quad[k]) % frame_width(k);
    qy = (q - frame_first_quad[k]) / frame_width(k);
    scale = (r == 0) ? -longint'(frame_phase(k)) : 256 - longint'(frame_phase(k));

    // Corners 00, 10, 01 and 11
    nodes[0] = node_at(k, qy, qx);
    nodes[1] = node_at(k, qy, qx + 1);
    nodes[2] = node_at(k, qy + 1, qx);
    nodes[3] = node_at(k, qy + 1, qx + 1);
    for (int n = 0; n < 4; n++) begin
      d[0][n] = longint'($signed(u_hub.vectors[nodes[n]][13:0])) * scale;
      d[1][n] = longint'($signed(u_hub.vectors[nodes[n]][27:14])) * scale;
    end

    // A fallback quad moves by its mean vector alone
    for (int axis = 0; axis < 2; axis++) begin
      if (u_hub.quads[q][96]) begin
        a[axis] = d[axis][0];
        b[axis] = d[axis][1] - d[axis][0];
        c[axis] = d[axis][2] - d[axis][0];
        e[axis] = d[axis][3] - d[axis][1] - d[axis][2] + d[axis][0];
      end else begin
        a[axis] = (d[axis][0] + d[axis][1] + d[axis][2] + d[axis][3] + 2) >>> 2;
        b[axis] = 0;
        c[axis] = 0;
        e[axis] = 0;
      end
    end

    px = ((16 * (longint'(qx) * 65536 + a[0]) + 14 * c[0] + 8) >>> 4)
       + 15 * ((1048576 + 16 * b[0] + 14 * e[0] + 128) >>> 8);
    py = ((16 * (longint'(qy) * 65536 + a[1]) + 14 * (65536 + c[1]) + 8) >>> 4)
       + 15 * ((16 * b[1] + 14 * e[1] + 128) >>> 8);
    column = int'(px >>> 12) - u_hub.origin_x(q, r);
    line = int'(py >>> 12) - u_hub.origin_y(q, r);
    if (column < 0 || column > 31 || line < 0 || line > 31)
      fail($sformatf("quad %0d reference %0d: last pair at window column %0d, line %0d", q, r, column, line));
    return {1'(q), 4'(line >> 1), 4'(column >> 1)};
  endfunction

  // Hub at full speed, each quad's first beat in its credit cycle
  task automatic race_setup();
    for (int q = 0; q < quad_total; q++)
      for (int r = 0; r < 2; r++)
        u_hub.race_word[r][q] = last_read_word(q, r);
    for (int r = 0; r < 2; r++) begin
      u_hub.race_beats[r][0] = 0;
      u_hub.race_beats[r][1] = 0;
    end
    u_hub.race_missed = 0;
    u_hub.vector_gap_pct = 0;
    u_hub.fill_gap_pct = 0;
    u_hub.delay_min = 1;
    u_hub.delay_max = 6;
    u_hub.shuffle = 1'b1;
    u_hub.early_pct = 0;
    u_hub.race = 1'b1;
  endtask

  task automatic race_check();
    $display("fill_race: first beats in the credit cycle on the last read word: previous %0d + %0d, next %0d + %0d (slots 0 + 1), %0d not in the next box",
             u_hub.race_beats[0][0], u_hub.race_beats[0][1], u_hub.race_beats[1][0], u_hub.race_beats[1][1],
             u_hub.race_missed);
    for (int r = 0; r < 2; r++)
      for (int slot = 0; slot < 2; slot++)
        if (u_hub.race_beats[r][slot] == 0)
          fail($sformatf("no fill race on window %0d, slot %0d", r, slot));
  endtask

  task automatic run_fill_race();
    race_setup();
    run_standard();
    race_check();
  endtask

  // The same after a core reset, at the end of another run
  task automatic fill_race_pass();
    core_reset(16, 1'b0);
    race_setup();
    recover_core("fill race after a core reset", -1, -1, 1);
    run_commits(1);
    finish_case(0, 0, 0, 0);
    race_check();
  endtask

  // The first quad of each frame is held back by its last beats, so that its first word
  // appears at a known cycle, and the commit for the next frame ends near that word
  task automatic run_phase();
    bit done;
    int q0;
    int base;
    int c;
    int offset;
    int number;
    int start;
    longint target_ps;
    longint now_ps;
    longint end_ps;
    logic [31:0] unused;
    bit error;
    for (int k = 0; k < frame_count; k++)
      u_hub.hold_quad[frame_first_quad[k]] = 1'b1;
    start_run();
    configure(0);
    wait_not_busy(done);
    expect_status("frame 0 committed", 1, 0, 0, 0, 0, 0);
    for (int k = 0; k < frame_count; k++) begin
      q0 = frame_first_quad[k];
      base = q0 * WORDS_PER_QUAD;
      offset = -3 + ((seed + 2 * k) % 7);
      if (k + 1 < frame_count) begin
        write_staging(k + 1, frame_phase(k + 1));
        number = frame_number(k + 1);
      end else begin
        write_staging(k, frame_phase(k));
        number = (frame_number(k) + 1) & 32'hFFFF;
      end
      if (k > 0)
        wait_not_busy(done);

      start = cycle;
      while (!(u_hub.holding[0] && u_hub.holding[1] && u_hub.quad_index[0] == q0 && u_hub.quad_index[1] == q0
               && u_writer.index >= base) && cycle - start < 20000)
        @(negedge core_clk);
      if (cycle - start >= 20000) begin
        fail($sformatf("frame %0d: quad %0d never became ready for release", k, q0));
        return;
      end
      core_cycles(3);
      @(negedge core_clk);
      u_hub.release_upto = q0;
      @(posedge core_clk);
      @(negedge core_clk);
      c = u_hub.last_beat_cycle[0];
      if (u_hub.last_beat_cycle[1] != c)
        fail($sformatf("frame %0d: last beats left in cycles %0d and %0d", k, c, u_hub.last_beat_cycle[1]));

      // Commit whose data phase ends within half an hclk period of offset core cycles from the
      // expected first word; the transfer starts two and a half hclk periods ahead of that
      target_ps = cycle_time_ps(c + 10) + longint'(offset) * longint'(period_ps);
      lock_ahb();
      now_ps = time_ps();
      if (target_ps - 6250 > now_ps)
        #(real'(target_ps - 6250 - now_ps) / 1000.0);
      @(posedge hclk);
      u_ahb.transfer(1'b1, COMMIT_ADDR, 32'(number), 3'b010, unused, error);
      end_ps = time_ps();
      unlock_ahb();
      if (error) begin
        fail($sformatf("frame %0d: COMMIT of frame %04h got ERROR", k, number));
      end else begin
        config_written = 1'b1;
        commits_written++;
      end

      wait_words(base + 1, 2000);
      if (u_writer.index > base) begin
        if (u_writer.word_cycle[base] - 1 != c + 10)
          fail($sformatf("frame %0d: first word on pix_data in cycle %0d, last beat in cycle %0d (expected +10)", k,
                         u_writer.word_cycle[base] - 1, c));
        $display("phase: frame %0d (P %02h), commit for frame %04h ended %0.2f cycles from its first word", k,
                 frame_phase(k), number, real'(end_ps - cycle_time_ps(u_writer.word_cycle[base] - 1)) / real'(period_ps));
      end
    end
    finish_case(0, 1, 0, 0);
  endtask

  task automatic run_core_reset();
    bit done;
    int frame0_words;
    start_run();
    configure(0);
    wait_not_busy(done);
    expect_status("frame 0 committed", 1, 0, 0, 0, 0, 0);
    frame0_words = (frame_first_quad[1] - frame_first_quad[0]) * WORDS_PER_QUAD;

    // Minimum length while the commit for frame 1 is open
    if (frame_count > 1) begin
      fork
        run_commits(1);
        begin
          while (commits_written < 2)
            @(posedge core_clk);
          wait_words(u_writer.index + 32 + below(frame0_words / 4), 20000);
          abort = 1'b1;
        end
      join
      abort = 1'b0;
      core_reset(16, 1'b0);
      recover_core("core reset with a commit open", 0, 1, 1);
    end else begin
      wait_words(64 + below(word_total / 2), 20000);
      core_reset(16, 1'b0);
      recover_core("core reset", -1, -1, 1);
    end

    // From a random point in the last frame, once no commit is open, with a commit written
    // while core_rst_n is low
    run_commits(1);
    wait_words(u_writer.index + below(word_total - 64 - u_writer.index), 40000);
    write_staging(0, frame_phase(0));
    core_reset(40, 1'b1);
    recover_core("commit written during core reset", 0, 1, 1);

    // Early, while the first quads are filled
    fork
      run_commits(1);
      begin
        core_cycles(20 + below(130));
        abort = 1'b1;
      end
    join
    abort = 1'b0;
    core_reset(16 + below(9), 1'b0);
    recover_core("early core reset", -1, -1, 1);

    run_commits(1);
    finish_case(0, 0, 0, 0);
  endtask

  task automatic run_both_reset();
    bit done;
    start_run();
    configure(0);
    wait_not_busy(done);
    expect_status("frame 0 committed", 1, 0, 0, 0, 0, 0);
    for (int n = 0; n < 2; n++) begin
      fork
        run_commits(1);
        begin
          wait_words(32 + below(word_total - 96), 40000);
          abort = 1'b1;
        end
      join
      abort = 1'b0;
      lock_ahb();
      if (n == 0)
        both_reset(2, 16);
      else
        both_reset(2 + below(7), 16 + below(25));
      unlock_ahb();
      expect_idle_after_ahb_reset("both resets", 1'b0);
      recover_core("both resets", 0, 0, -1);
    end
    run_commits(1);
    finish_case(0, 0, 0, 0);
  endtask

  task automatic run_ahb_reset();
    bit done;
    logic [31:0] status;
    int sweep;
    int step;
    string what;
    sweep = 10;
    start_run();

    // hresetn in each hclk cycle of the first commit, which the core applies at once
    for (int k = 0; k < sweep; k++) begin
      what = $sformatf("hresetn %0d hclk cycles after the first COMMIT", k);
      if (k > 0) begin
        core_reset(16 + below(8), 1'b0);
        core_cycles(30);
        wait_not_busy(done);
        expect_status("core reset before the sweep step", 0, -1, -1, -1, 0, 0);
      end
      write_staging(0, frame_phase(0));
      lock_ahb();
      u_ahb.write(COMMIT_ADDR, 32'(frame_number(0)));
      config_written = 1'b1;
      repeat (k) @(posedge hclk);
      ahb_reset_now(k % 2, what);
      unlock_ahb();
      expect_idle_after_ahb_reset(what, 1'b1);
      write_staging(0, frame_phase(0));
      repeat (6) @(posedge hclk);
      reg_read(STATUS_ADDR, status);
      $display("%s: core %s", what, status[CONFIGURED] ? "applied it" : "dropped it");
      if (!status[CONFIGURED]) begin
        commit(frame_number(0));
        wait_not_busy(done);
        expect_status({what, ", committed again"}, 1, 0, 0, -1, 0, 0);
      end
      if (k < sweep - 1)
        wait_words(2 * WORDS_PER_QUAD, 20000);
    end

    // hresetn in each of the first cycles of a commit that waits for its frame, three steps in
    // each frame; the wrong phase in the first step, and the reset values of the staging
    // registers in the others, show if a cancelled commit is ever applied
    step = 0;
    for (int k = 1; k < frame_count; k++) begin
      for (int n = 0; n < 3 && step < 6; n++) begin
        what = $sformatf("hresetn %0d hclk cycles after a COMMIT for frame %0d", step, k);
        if (n == 0)
          write_staging(k, frame_phase(k) ^ 32'h5A);
        lock_ahb();
        u_ahb.write(COMMIT_ADDR, 32'(frame_number(k)));
        repeat (step) @(posedge hclk);
        ahb_reset_now(step % 2, what);
        unlock_ahb();
        expect_idle_after_ahb_reset(what, 1'b1);
        expect_status(what, 1, 0, 0, 0, 0, 0);
        step++;
      end
      if (u_writer.index > (frame_first_quad[k] - 4) * WORDS_PER_QUAD)
        fail($sformatf("hresetn sweep ran too close to the start of frame %0d", k));
      configure(k);
      wait_not_busy(done);
    end
    finish_case(0, 0, 0, 0);
  endtask

  task automatic run_bad_hub();
    bit done;
    int pairs;
    u_hub.extra_nodes[0] = {2'b10, 4'd8, 28'd0};
    u_hub.extra_nodes[1] = {2'b10, 4'd8, 28'd0};
    u_hub.extra_count = 2;
    start_run();
    configure(0);
    wait_not_busy(done);
    expect_status("frame 0 committed", 1, 0, 0, 0, 0, 0);
    fork
      run_commits(1);
      begin
        // Beat without a credit to a FULL slot of the previous-frame window
        while (u_hub.quad_index[0] < 2)
          @(posedge core_clk);
        core_cycles(2);
        @(negedge core_clk);
        u_hub.inject_addr[0] = 9'h100;
        u_hub.inject[0] = 1'b1;
        core_cycles(40);
        expect_status("beat to a full previous-frame slot", 1, -1, -1, -1, 1, 0);

        // Beat without a credit to the IN_USE slot of the next-frame window, late in its box
        wait_words(2 * WORDS_PER_QUAD + 30, 20000);
        pairs = ((u_hub.box_lines(2, 1) - 1) >> 1) + 1;
        @(negedge core_clk);
        u_hub.inject_addr[1] = {1'b0, 4'(pairs - 1), 4'd0};
        u_hub.inject[1] = 1'b1;
        core_cycles(40);
        expect_status("beat to a slot in use", 1, -1, -1, -1, 3, 0);
      end
    join
    wait_words(word_total, 200000);
    u_hub.extra_enable = 1'b1;
    begin
      int start;
      start = cycle;
      while (u_hub.nodes_taken < vector_total + 2 && cycle - start < 5000)
        @(posedge core_clk);
      if (u_hub.nodes_taken < vector_total + 2)
        fail("nodes after the last frame were never taken");
    end
    core_cycles(20);
    finish_case(0, 0, 3, 1);
  endtask

  // Stream index of node (column, row) of frame k
  function automatic int node_at(input int k, input int row, input int column);
    int n;
    n = 0;
    for (int j = 0; j < k; j++)
      n += (frame_width(j) + 1) * (frame_height(j) + 1);
    return n + row * (frame_width(k) + 1) + column;
  endfunction

  // Case stream back in the hub, flags as written by the model
  task automatic restore_vectors();
    u_hub.load({"tests/cases/", case_name});
    u_hub.vector_count = vector_total;
    u_hub.vector_hold = 1'b0;
  endtask

  // Moves the rest of the stream up by one
  task automatic insert_vector(input int index, input logic [33:0] value);
    for (int n = u_hub.vector_count; n > index; n--)
      u_hub.vectors[n] = u_hub.vectors[n - 1];
    u_hub.vectors[index] = value;
    u_hub.vector_count++;
  endtask

  // Until the last word, or until no word has come for quiet cycles
  task automatic wait_settled(input int quiet);
    int index;
    int start;
    index = u_writer.index;
    start = cycle;
    while (u_writer.index < word_total && cycle - start < quiet) begin
      @(posedge core_clk);
      if (u_writer.index != index) begin
        index = u_writer.index;
        start = cycle;
      end
    end
  endtask

  // Frames before the badly framed one must come out whole and right. Nothing is promised for
  // the words from that frame on, so they are counted but not compared. The block may also
  // wait for rows that never come, so the pass ends once the output has settled.
  task automatic framing_pass(input string what, input int bad_frame, input int hold_quad);
    u_writer.check_limit = frame_first_quad[bad_frame] * WORDS_PER_QUAD;
    fork
      run_commits(1);
      begin
        if (hold_quad >= 0) begin
          wait_words(hold_quad * WORDS_PER_QUAD + 1, 6000);
          u_hub.vector_hold = 1'b0;
        end
        wait_settled(2000);
        abort = 1'b1;
      end
    join
    abort = 1'b0;
    $display("%s: %0d of %0d output words, %0d nodes taken", what, u_writer.index, word_total,
             u_hub.nodes_taken);
    if (u_writer.index < u_writer.check_limit)
      fail($sformatf("%s: only %0d words before the badly framed frame, %0d expected", what, u_writer.index,
                     u_writer.check_limit));
    expect_status(what, 1, -1, -1, -1, 0, 1);
    core_reset(16, 1'b0);
    restore_vectors();
    u_writer.check_limit = word_total;
  endtask

  // Follows the bad_hub case after a core reset
  task automatic run_framing();
    int width;
    int height;
    int index;
    width = frame_width(1);
    height = frame_height(1);
    u_hub.extra_enable = 1'b0;
    u_hub.extra_count = 0;
    core_reset(16, 1'b0);
    restore_vectors();

    // Extra end-of-row flag on node 1 of a middle row of frame 1
    index = node_at(1, height / 2, 1);
    u_hub.vectors[index][32] = 1'b1;
    recover_core("misplaced hub beats", -1, -1, 1);
    framing_pass("early end of a middle row", 1, -1);

    // End-of-row flag of the last row of frame 2 moved one node early
    index = node_at(2, frame_height(2), frame_width(2));
    u_hub.vectors[index][32] = 1'b0;
    u_hub.vectors[index - 1][32] = 1'b1;
    recover_core("early end of a middle row", -1, -1, 1);
    framing_pass("early end of the last row", 2, -1);

    // End-of-row flag of the last row of frame 1 one node late. The late node waits until
    // the frame's last quad has started, so that setup has released the last row first.
    index = node_at(1, height, width);
    u_hub.vectors[index][32] = 1'b0;
    insert_vector(index + 1, {2'b01, 4'd8, 28'd0});
    u_hub.vector_stop = index + 1;
    u_hub.vector_hold = 1'b1;
    recover_core("early end of the last row", -1, -1, 1);
    framing_pass("late end of the last row", 1, frame_first_quad[2] - 1);

    // Clean stream after the core reset
    recover_core("late end of the last row", -1, -1, 1);
    run_commits(1);
    finish_case(0, 0, 0, 0);
  endtask

  task automatic run_commit();
    bit done;
    bit error;
    logic [31:0] status;
    logic [11:0] undefined [6];
    start_run();

    // Reset values
    reg_check(ID_ADDR, ID_VALUE, "ID reset value");
    reg_check(PHASE_ADDR, 32'h0000_0080, "PHASE reset value");
    reg_check(GRID_ADDR, 32'h010E_00F0, "GRID reset value");
    reg_check(LIMIT_ADDR, 32'h0000_0020, "LIMIT reset value");
    reg_check(COMMIT_ADDR, 32'h0000_0000, "COMMIT reset value");
    reg_check(STATUS_ADDR, 32'h0000_0000, "STATUS once idle after reset");

    // Fields, clamping and word writes of any size
    reg_write(PHASE_ADDR, 32'hFFFF_FFFF);
    reg_check(PHASE_ADDR, 32'h0000_00FF, "PHASE field");
    lock_ahb();
    u_ahb.write_sized(PHASE_ADDR, 32'h1234_5678, 3'b000);
    unlock_ahb();
    reg_check(PHASE_ADDR, 32'h0000_0078, "PHASE written with a byte size");
    reg_write(GRID_ADDR, 32'h0000_0000);
    reg_check(GRID_ADDR, 32'h0001_0001, "GRID of zero");
    reg_write(GRID_ADDR, 32'hFFFF_FFFF);
    reg_check(GRID_ADDR, 32'h01FF_00FF, "GRID fields");
    reg_write(GRID_ADDR, 32'h00A5_0037);
    reg_check(GRID_ADDR, 32'h00A5_0037, "GRID");
    reg_write(LIMIT_ADDR, 32'd0);
    reg_check(LIMIT_ADDR, 32'd17, "LIMIT of 0");
    reg_write(LIMIT_ADDR, 32'd16);
    reg_check(LIMIT_ADDR, 32'd17, "LIMIT of 16");
    reg_write(LIMIT_ADDR, 32'd20);
    reg_check(LIMIT_ADDR, 32'd20, "LIMIT of 20");
    reg_write(LIMIT_ADDR, 32'd33);
    reg_check(LIMIT_ADDR, 32'd32, "LIMIT of 33");
    reg_write(LIMIT_ADDR, 32'hFFFF_FFFF);
    reg_check(LIMIT_ADDR, 32'd32, "LIMIT of all ones");
    reg_write(LIMIT_ADDR, 32'h0000_0040);
    reg_check(LIMIT_ADDR, 32'd17, "LIMIT with a zero field");
    reg_write(LIMIT_ADDR, 32'd17);
    reg_check(LIMIT_ADDR, 32'd17, "LIMIT of 17");
    reg_write(ID_ADDR, 32'h0000_0000);
    reg_check(ID_ADDR, ID_VALUE, "ID after a write");
    reg_write(STATUS_ADDR, 32'hFFFF_FFFF);
    reg_check(STATUS_ADDR, 32'h0000_0000, "STATUS after writing ones");

    // Undefined addresses read zero and ignore writes
    undefined = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'hFFC};
    foreach (undefined[n]) begin
      reg_write(undefined[n], 32'hFFFF_FFFF);
      reg_check(undefined[n], 32'h0000_0000, "undefined address");
    end

    // Transfers that the slave must not take
    lock_ahb();
    u_ahb.ignored_write(1'b0, PHASE_ADDR, 32'h11);
    u_ahb.ignored_write(1'b1, PHASE_ADDR, 32'h22);
    unlock_ahb();
    reg_check(PHASE_ADDR, 32'h0000_0078, "PHASE after transfers that are not taken");
    reg_check(GRID_ADDR, 32'h00A5_0037, "GRID after the undefined writes");
    reg_check(LIMIT_ADDR, 32'd17, "LIMIT after the undefined writes");

    // First commit: busy from the write on
    configure(0);
    reg_read(STATUS_ADDR, status);
    if (!status[BUSY])
      fail($sformatf("STATUS %08h right after COMMIT, busy should be set", status));
    wait_not_busy(done);
    reg_check(COMMIT_ADDR, 32'(frame_number(0)), "COMMIT after the first commit");
    expect_status("frame 0 committed", 1, 0, 0, 0, 0, 0);

    if (frame_count > 1) begin
      // A commit for a frame already passed, made once frame 0 is under way, serves frame 1 late
      wait_words(1, 20000);
      write_staging(1, frame_phase(1));
      commit((frame_number(0) - 1) & 32'hFFFF);
      reg_read(STATUS_ADDR, status);
      if (!status[BUSY])
        fail($sformatf("STATUS %08h with a commit open, busy should be set", status));

      // COMMIT while busy: ERROR, and neither the open commit nor COMMIT changes
      reg_write(PHASE_ADDR, 32'(frame_phase(1) ^ 8'hFF));
      lock_ahb();
      u_ahb.write_response(COMMIT_ADDR, 32'(frame_number(1)), error);
      unlock_ahb();
      if (!error)
        fail("COMMIT while busy did not get ERROR");
      reg_check(COMMIT_ADDR, 32'((frame_number(0) - 1) & 32'hFFFF), "COMMIT after a refused COMMIT");
      reg_read(STATUS_ADDR, status);
      if (!status[BUSY])
        fail($sformatf("STATUS %08h after a refused COMMIT, busy should still be set", status));
      write_staging(1, frame_phase(1));
      wait_not_busy(done);
      expect_status("late commit finished", 1, 1, 0, 0, 0, 0);
      run_commits(2);
      finish_case((frame_count > 2) ? 0 : 1, 0, 0, 0);
    end else begin
      finish_case(0, 0, 0, 0);
    end
  endtask

  // ------------------------------------------------------------------
  // Monitors

  always @(posedge core_clk) begin
    cycle++;
    if (core_rst_n && !pin_previous) begin
      rise_edges = 1;
      initial_credits[0] = 0;
      initial_credits[1] = 0;
      vec_ready_reported = 1'b0;
      link_taken = 0;
    end else if (core_rst_n) begin
      rise_edges++;
    end
    if (!core_rst_n && pin_previous)
      fall_edges = 1;
    else if (!core_rst_n)
      fall_edges++;
    pin_previous = core_rst_n;

    // Quiet ports during reset and its tail
    if ((!core_rst_n && fall_edges >= 7) || (core_rst_n && rise_edges <= 5)) begin
      if (pix_valid || vec_ready || credit_prev || credit_next)
        fail($sformatf("pix_valid %0b vec_ready %0b credit_prev %0b credit_next %0b during core reset", pix_valid,
                       vec_ready, credit_prev, credit_next));
    end

    // Initial credits, 20 to 24 cycles after core_rst_n rises; a credit sampled at rise edge n was
    // on the port in cycle n - 1
    if (core_rst_n) begin
      if (rise_edges - 1 < 20 && (credit_prev || credit_next))
        fail($sformatf("credit %0d cycles after core_rst_n rose, the earliest is 20", rise_edges - 1));
      if (rise_edges - 1 >= 20 && rise_edges - 1 <= 24) begin
        initial_credits[0] += int'(credit_prev);
        initial_credits[1] += int'(credit_next);
      end
      if (rise_edges - 1 == 25 && (initial_credits[0] != 2 || initial_credits[1] != 2))
        fail($sformatf("%0d previous-frame and %0d next-frame credits in cycles 20 to 24 after core_rst_n rose",
                       initial_credits[0], initial_credits[1]));
      if (vec_ready && !config_written && !vec_ready_reported) begin
        fail("vec_ready high before the core was configured");
        vec_ready_reported = 1'b1;
      end
    end

    if (core_rst_n && vec_valid && vec_ready) begin
      if (link_taken < LINK_LOG)
        link_cycle[link_taken] = cycle;
      link_taken++;
    end

    // Output progress and the overall limit
    if (u_writer.index != last_progress_index || !u_writer.active || u_writer.index >= word_total) begin
      last_progress_index = u_writer.index;
      last_progress_cycle = cycle;
    end
    if (cycle - last_progress_cycle > QUIET_LIMIT) begin
      fail($sformatf("no output word for %0d cycles at word %0d of %0d", QUIET_LIMIT, u_writer.index, word_total));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, CYCLE_LIMIT));
      finish_run();
    end
    if (total_errors() >= 30) begin
      $display("BENCH FAIL: stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // ------------------------------------------------------------------
  // Main

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    core_high_ps = period_ps / 2;
    core_low_ps = period_ps - core_high_ps;
    hclk_offset_ps = 2 * ((seed * 761 + 379) % 1250) + 1;
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0)
      random_state = 32'h2545_F491;
    u_hub.set_seed(seed);
    u_writer.set_seed(seed);

    fork
      forever begin
        #(real'(core_low_ps) / 1000.0);
        core_clk = 1'b1;
        #(real'(core_high_ps) / 1000.0);
        core_clk = 1'b0;
      end
      begin
        #(real'(hclk_offset_ps) / 1000.0);
        forever begin
          hclk = 1'b1;
          #1.25;
          hclk = 1'b0;
          #1.25;
        end
      end
    join_none

    case (test_name)
      "workload", "backpressure": case_name = "workload";
      "phase": case_name = "phase";
      "wide": case_name = "wide";
      "nonaffine": case_name = "nonaffine";
      "both_reset": case_name = "phase";
      default: case_name = "basic";
    endcase
    $display("test %s, case %s, seed %0d, core period %0d ps, hclk offset %0d ps", test_name, case_name, seed,
             period_ps, hclk_offset_ps);
    load_case();

    // Hub and frame writer behaviour
    if (test_name == "workload" || test_name == "backpressure") begin
      u_hub.vector_gap_pct = (test_name == "workload") ? 0 : 10;
      u_hub.fill_gap_pct = 0;
      u_hub.delay_min = 1;
      u_hub.delay_max = 6;
      u_hub.shuffle = 1'b0;
    end else begin
      u_hub.vector_gap_pct = 20;
      u_hub.fill_gap_pct = 15;
      u_hub.delay_min = 1;
      u_hub.delay_max = 12;
      u_hub.shuffle = 1'b1;
    end
    u_hub.poison = (test_name == "poison");
    u_hub.early_pct = (test_name == "basic") ? 50 : 0;
    u_writer.ready_pct = (test_name == "backpressure") ? 65 : 100;

    case (test_name)
      "workload": run_workload();
      "basic": begin
        run_basic();
        fill_race_pass();
      end
      "fill_race": run_fill_race();
      "poison", "wide", "nonaffine", "backpressure": run_standard();
      "phase": run_phase();
      "core_reset": run_core_reset();
      "both_reset": run_both_reset();
      "ahb_reset": run_ahb_reset();
      "bad_hub": begin
        run_bad_hub();
        run_framing();
      end
      "commit": run_commit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
