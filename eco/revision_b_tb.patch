diff -ruN a/tb/hyrrokkin_mc_tb.sv b/tb/hyrrokkin_mc_tb.sv
--- a/tb/hyrrokkin_mc_tb.sv
+++ b/tb/hyrrokkin_mc_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [11:0] LIMIT_ADDR = 12'h00C;
   localparam logic [11:0] COMMIT_ADDR = 12'h010;
   localparam logic [11:0] STATUS_ADDR = 12'h014;
-  localparam logic [31:0] ID_VALUE = 32'h4D43_0102;
+  localparam logic [31:0] ID_VALUE = 32'h4D43_0202;
 
   // STATUS bits
   localparam int BUSY = 0;
@@ -653,6 +653,31 @@
       fail($sformatf("vector link took %0d cycles for the first two grid rows, at most %0d allowed", span, bound));
   endtask
 
+  // The writer may fill a row two ahead of setup's top row over the nodes that setup has
+  // finished with. When quad (qx + 1, qy) starts, setup has read quad qx + 1, so node qx of
+  // grid row qy + 2 must have been taken by then.
+  task automatic check_link_ahead();
+    int checked;
+    checked = 0;
+    for (int k = 0; k < frame_count; k++)
+      for (int qy = 0; qy + 2 <= frame_height(k); qy++)
+        for (int qx = 0; qx + 1 < frame_width(k); qx++) begin
+          int node;
+          int word;
+          node = node_at(k, qy + 2, qx);
+          word = (frame_first_quad[k] + qy * frame_width(k) + qx + 1) * WORDS_PER_QUAD;
+          if (node >= LINK_LOG || node >= link_taken)
+            continue;
+          checked++;
+          if (link_cycle[node] >= u_writer.word_cycle[word])
+            fail($sformatf("frame %0d: node %0d of grid row %0d taken in cycle %0d, after quad (%0d, %0d) started in cycle %0d",
+                           k, qx, qy + 2, link_cycle[node], qx + 1, qy, u_writer.word_cycle[word]));
+        end
+    $display("workload: %0d nodes two rows ahead checked against the quads that release them", checked);
+    if (checked == 0)
+      fail("no node two rows ahead was checked");
+  endtask
+
   task automatic run_workload();
     int first;
     int last;
@@ -665,6 +690,7 @@
     $display("FIGURE pixels_per_clock %0.4f", 2.0 * words_per_clock);
     $display("FIGURE lanes 2");
     check_link_rate();
+    check_link_ahead();
   endtask
 
   task automatic run_basic();
@@ -1260,14 +1286,834 @@
       write_staging(1, frame_phase(1));
       wait_not_busy(done);
       expect_status("late commit finished", 1, 1, 0, 0, 0, 0);
-      run_commits(2);
-      finish_case((frame_count > 2) ? 0 : 1, 0, 0, 0);
+
+      // A commit for 1024 frames before frame 2, made once frame 1 is under way, is in the past
+      // and serves frame 2 late
+      if (frame_count > 2) begin
+        wait_words(frame_first_quad[1] * WORDS_PER_QUAD + 1, 20000);
+        write_staging(2, frame_phase(2));
+        commit((frame_number(2) - 1024) & 32'hFFFF);
+        wait_not_busy(done);
+        expect_status("commit 1024 frames late finished", 1, 1, 0, 0, 0, 0);
+      end
+      finish_case(1, 0, 0, 0);
     end else begin
       finish_case(0, 0, 0, 0);
     end
   endtask
 
   // ------------------------------------------------------------------
+  // Event bits of STATUS
+
+  localparam longint HCLK_PS = 2500;
+  localparam longint NEVER = 64'h0FFF_FFFF_FFFF_FFFF;
+  localparam logic [31:0] EVENT_MASK = 32'h0000_0700;
+  localparam logic [33:0] START_NODE = {2'b10, 4'd8, 28'd0};
+
+  // The specification does not say in which cycle a taken node is written. With quad setup idle
+  // and the link buffer empty we allow its write from one to three cycles after it is taken.
+  localparam int NODE_WRITE_MIN = 1;
+  localparam int NODE_WRITE_MAX = 3;
+
+  longint last_event_ps = 0;
+  int sweep_trials = 0;
+  int sweep_seen = 0;
+  int sweep_cleared = 0;
+  int sweep_same_edge = 0;
+
+  task automatic wait_until_ps(input longint t);
+    longint now;
+    now = time_ps();
+    if (t > now)
+      #(real'(t - now) / 1000.0);
+  endtask
+
+  function automatic longint later(input longint a, input longint b);
+    return (a > b) ? a : b;
+  endfunction
+
+  // First hclk rising edge after t
+  function automatic longint hclk_edge_after(input longint t);
+    if (t < longint'(hclk_offset_ps))
+      return longint'(hclk_offset_ps);
+    return longint'(hclk_offset_ps) + ((t - longint'(hclk_offset_ps)) / HCLK_PS + 1) * HCLK_PS;
+  endfunction
+
+  // First core edge after t, as a cycle number
+  function automatic int core_edge_after(input longint t);
+    if (t < longint'(core_low_ps))
+      return 1;
+    return int'((t - longint'(core_low_ps)) / longint'(period_ps)) + 2;
+  endfunction
+
+  // Returns between core edge n and the next one
+  task automatic at_edge(input int n);
+    if (cycle > n)
+      fail($sformatf("event planned after core edge %0d, but the bench is at edge %0d", n, cycle));
+    while (cycle < n)
+      @(negedge core_clk);
+  endtask
+
+  // With no transfer open the bits are set at the third hclk edge after the launch, which is the
+  // core edge after the event edge. A launch on an hclk edge may be seen there or one edge later,
+  // because simulation orders the two clocks either way.
+  function automatic void add_arrivals(input int first_edge, input int last_edge, ref longint arrivals[$]);
+    for (int n = first_edge; n <= last_edge; n++) begin
+      longint launch;
+      longint first;
+      launch = cycle_time_ps(n + 1);
+      first = hclk_edge_after(launch);
+      arrivals.push_back(first + 2 * HCLK_PS);
+      if (first - launch == HCLK_PS)
+        arrivals.push_back(first + HCLK_PS);
+    end
+  endfunction
+
+  // Every hclk edge after low_ps up to high_ps
+  function automatic void add_arrival_window(input longint low_ps, input longint high_ps, ref longint arrivals[$]);
+    for (longint t = hclk_edge_after(low_ps); t <= high_ps; t += HCLK_PS)
+      arrivals.push_back(t);
+  endfunction
+
+  // A sticky bit as a read whose address phase ends at edge_ps returns it: before the burst it
+  // was prior, an arrival sets it, and a W1C clears it at clear_ps (0 for none) unless the
+  // arrival comes at that same edge
+  function automatic bit sticky_value(input bit prior, input longint arrival_ps, input longint clear_ps,
+                                      input longint edge_ps);
+    if (clear_ps == 0 || edge_ps < clear_ps)
+      return prior || arrival_ps <= edge_ps;
+    return arrival_ps >= clear_ps && arrival_ps <= edge_ps;
+  endfunction
+
+  // STATUS reads of the last burst from from_ps to until_ps against each candidate arrival of one bit
+  function automatic bit burst_explained(input int index, input bit prior, ref longint arrivals[$],
+                                         input longint clear_ps, input longint from_ps = 0,
+                                         input longint until_ps = NEVER);
+    foreach (arrivals[c]) begin
+      bit ok;
+      ok = 1'b1;
+      for (int k = 0; k < u_ahb.burst_count; k++)
+        if (!u_ahb.burst_write[k] && u_ahb.burst_addr[k] == STATUS_ADDR && u_ahb.burst_edge_ps[k] >= from_ps
+            && u_ahb.burst_edge_ps[k] <= until_ps
+            && u_ahb.burst_rdata[k][index] != sticky_value(prior, arrivals[c], clear_ps, u_ahb.burst_edge_ps[k]))
+          ok = 1'b0;
+      if (ok)
+        return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic bit burst_steady(input int index, input bit value, input longint from_ps);
+    for (int k = 0; k < u_ahb.burst_count; k++)
+      if (!u_ahb.burst_write[k] && u_ahb.burst_addr[k] == STATUS_ADDR && u_ahb.burst_edge_ps[k] >= from_ps
+          && u_ahb.burst_rdata[k][index] != value)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic void burst_dump(input string what, input longint origin_ps, ref longint arrivals[$]);
+    string line;
+    line = "";
+    for (int k = 0; k < u_ahb.burst_count; k++)
+      line = {line, $sformatf(" %s%0d:%03h", u_ahb.burst_write[k] ? "W" : "R",
+                              (u_ahb.burst_edge_ps[k] - origin_ps), u_ahb.burst_write[k] ? u_ahb.burst_wdata[k][10:0]
+                                                                                          : u_ahb.burst_rdata[k][10:0])};
+    $display("  %s, times in ps from %0d:%s", what, origin_ps, line);
+    line = "";
+    foreach (arrivals[c])
+      line = {line, $sformatf(" %0d", arrivals[c] - origin_ps)};
+    $display("  allowed arrivals:%s", line);
+  endfunction
+
+  // Dropped beat on window r (bit 8 or 9) whose event edge is core edge n. It is on the port in
+  // the cycle that ends at edge n - 1 and meets the slot state in the cycle after.
+  task automatic drop_beat(input int r, input int n);
+    at_edge(n - 3);
+    u_hub.inject_addr[r] = 9'h000;
+    u_hub.inject_last[r] = 1'b0;
+    u_hub.inject[r] = 1'b1;
+  endtask
+
+  // Event of kind 0 or 1 (a dropped beat) or 2 (a start-of-frame flag that is not on the first
+  // node of a row), planned for core edge n; gives the range of its event edge
+  task automatic make_event(input int kind, input int n, output int first_edge, output int last_edge);
+    if (kind < 2) begin
+      drop_beat(kind, n);
+      first_edge = n;
+      last_edge = n;
+    end else begin
+      int taken;
+      int start;
+      taken = u_hub.node_inject_cycle;
+      at_edge(n - 4);
+      u_hub.node_inject_data = START_NODE;
+      u_hub.node_inject = 1'b1;
+      start = cycle;
+      while (u_hub.node_inject_cycle == taken && cycle - start < 20)
+        @(negedge core_clk);
+      if (u_hub.node_inject_cycle == taken)
+        fail("a node for a framing event was not taken");
+      first_edge = u_hub.node_inject_cycle + NODE_WRITE_MIN;
+      last_edge = u_hub.node_inject_cycle + NODE_WRITE_MAX;
+    end
+  endtask
+
+  // Slot 0 of both windows made FULL by a beat with last, so every later beat to it is dropped
+  task automatic fill_slots(input int n);
+    at_edge(n);
+    for (int r = 0; r < 2; r++) begin
+      u_hub.inject_addr[r] = 9'h000;
+      u_hub.inject_last[r] = 1'b1;
+      u_hub.inject[r] = 1'b1;
+    end
+  endtask
+
+  // Hub and frame writer left quiet after a case, so that events come only from the bench
+  task automatic event_setup(input bit vectors);
+    int first_edge;
+    int last_edge;
+    u_hub.quad_count = 0;
+    u_hub.vector_count = 0;
+    u_hub.extra_enable = 1'b0;
+    u_hub.reset_delay_span = 1;
+    u_hub.reset_delay = 4;
+    u_writer.total = 0;
+    word_total = 0;
+    fill_slots(cycle + 1);
+    core_cycles(4);
+
+    // A start-of-frame flag on the first node of a row is in place; it starts the frame whose
+    // later nodes carry the misplaced flags
+    if (vectors) begin
+      make_event(2, cycle + 6, first_edge, last_edge);
+      core_cycles(6);
+      expect_events("start-of-frame node in place", 3'b000);
+    end
+  endtask
+
+  task automatic expect_events(input string what, input logic [2:0] bits);
+    logic [31:0] status;
+    reg_read(STATUS_ADDR, status);
+    if (status[10:8] !== bits)
+      fail($sformatf("%s: STATUS %08h, bits 10 to 8 should be %03b", what, status, bits));
+  endtask
+
+  // Events for the clear kinds, then time for them to arrive and their transfers to close
+  task automatic raise_events(input logic [2:0] kinds, input string what);
+    int first_edge;
+    int last_edge;
+    logic [31:0] status;
+    for (int kind = 0; kind < 3; kind++)
+      if (kinds[kind]) begin
+        make_event(kind, cycle + 6, first_edge, last_edge);
+        last_event_ps = cycle_time_ps(last_edge);
+      end
+    wait_until_ps(last_event_ps + 40000);
+    reg_read(STATUS_ADDR, status);
+    if ((status[10:8] & kinds) != kinds)
+      fail($sformatf("%s: STATUS %08h 40 ns after events of kinds %03b", what, status, kinds));
+  endtask
+
+  // B1: W1C of one bit with its event offset core cycles from the first core edge after the end
+  // of the write's data phase, while the other two bits stay set
+  task automatic clear_trial(input int kind, input int offset);
+    int index;
+    int n;
+    int first_edge;
+    int last_edge;
+    int reads;
+    longint start_ps;
+    longint clear_ps;
+    longint latest_ps;
+    longint arrivals[$];
+    logic [31:0] status;
+    index = 8 + kind;
+    reg_read(STATUS_ADDR, status);
+    if (status[10:8] != 3'b111)
+      raise_events(~status[10:8], "set before a clear");
+
+    start_ps = hclk_edge_after(later(time_ps() + 16000, last_event_ps + 40000 + 13 * period_ps));
+    clear_ps = start_ps + 2 * HCLK_PS;
+    n = core_edge_after(clear_ps) + offset;
+    latest_ps = cycle_time_ps(n + 3) + 3 * HCLK_PS;
+    reads = int'((latest_ps - clear_ps) / HCLK_PS) + 2;
+    u_ahb.burst_clear();
+    u_ahb.burst_add(1'b1, STATUS_ADDR, 32'(1) << index);
+    repeat (reads)
+      u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+    lock_ahb();
+    fork
+      begin
+        wait_until_ps(start_ps - 200);
+        @(posedge hclk);
+        u_ahb.burst();
+      end
+      make_event(kind, n, first_edge, last_edge);
+    join
+    unlock_ahb();
+    if (u_ahb.burst_edge_ps[1] != clear_ps)
+      fail($sformatf("clear sweep: write data phase ended at %0d ps, planned for %0d ps", u_ahb.burst_edge_ps[1],
+                     clear_ps));
+
+    add_arrivals(first_edge, last_edge, arrivals);
+    if (!burst_explained(index, 1'b1, arrivals, clear_ps)) begin
+      fail($sformatf("clear sweep: bit %0d cleared with an event %0d core cycles from the write", index, offset));
+      burst_dump("reads", clear_ps, arrivals);
+    end
+    for (int other = 8; other <= 10; other++)
+      if (other != index && !burst_steady(other, 1'b1, 0))
+        fail($sformatf("clear sweep: bit %0d changed while bit %0d was cleared", other, index));
+
+    sweep_trials++;
+    if (u_ahb.burst_rdata[reads][index])
+      sweep_seen++;
+    else
+      sweep_cleared++;
+    foreach (arrivals[c])
+      if (arrivals[c] == clear_ps)
+        sweep_same_edge++;
+    last_event_ps = cycle_time_ps(last_edge);
+  endtask
+
+  // Events during an open transfer: a dropped beat A at core edge n, then A again and an event B
+  // of another kind delay cycles later. A's bit is cleared right after its arrival, and the
+  // later events must come in the next transfer, which sets its bits at least 4 Tc + 4 Th and at
+  // most 6 Tc + 6 Th after A's.
+  task automatic pending_trial(input int delay);
+    int kind;
+    int other;
+    int n;
+    int reads;
+    int second_first;
+    int second_last;
+    longint set_ps;
+    longint clear_ps;
+    longint high_ps;
+    longint start_ps;
+    longint arrivals[$];
+    longint second_arrivals[$];
+    longint repeat_arrivals[$];
+    string what;
+    kind = delay & 1;
+    other = (delay % 3 == 2) ? 2 : 1 - kind;
+    what = $sformatf("events %0d cycles into an open transfer", delay);
+    reg_write(STATUS_ADDR, EVENT_MASK);
+
+    n = core_edge_after(later(time_ps() + 20000, last_event_ps + 40000));
+    add_arrivals(n, n, arrivals);
+    if (arrivals.size() > 1) begin
+      n++;
+      arrivals.delete();
+      add_arrivals(n, n, arrivals);
+    end
+    set_ps = arrivals[0];
+    clear_ps = set_ps + 2 * HCLK_PS;
+    start_ps = hclk_edge_after(cycle_time_ps(n));
+    high_ps = later(cycle_time_ps(n + delay + 3) + period_ps + 3 * HCLK_PS, set_ps + 6 * period_ps + 6 * HCLK_PS);
+
+    // Reads up to A's arrival, a W1C of A's bit, then reads until the later events are in
+    u_ahb.burst_clear();
+    reads = int'((set_ps - start_ps) / HCLK_PS);
+    repeat (reads)
+      u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+    u_ahb.burst_add(1'b1, STATUS_ADDR, 32'(1) << (8 + kind));
+    reads = int'((high_ps - clear_ps) / HCLK_PS) + 3;
+    repeat (reads)
+      u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+    lock_ahb();
+    fork
+      drop_beat(kind, n);
+      if (delay > 0)
+        drop_beat(kind, n + delay);
+      make_event(other, n + delay, second_first, second_last);
+      begin
+        wait_until_ps(start_ps - 200);
+        @(posedge hclk);
+        u_ahb.burst();
+      end
+    join
+    unlock_ahb();
+
+    // Every later event leaves A's launch edge or a later one pending for the next transfer
+    if (delay == 0) begin
+      second_arrivals = arrivals;
+      repeat_arrivals = '{NEVER};
+    end else begin
+      add_arrival_window(later(cycle_time_ps(n + delay) + period_ps + 2 * HCLK_PS, set_ps + 4 * period_ps + 4 * HCLK_PS),
+                         later(cycle_time_ps(n + delay) + period_ps + 3 * HCLK_PS, set_ps + 6 * period_ps + 6 * HCLK_PS),
+                         repeat_arrivals);
+      add_arrival_window(later(cycle_time_ps(second_first) + period_ps + 2 * HCLK_PS, set_ps + 4 * period_ps + 4 * HCLK_PS),
+                         later(cycle_time_ps(second_last) + period_ps + 3 * HCLK_PS, set_ps + 6 * period_ps + 6 * HCLK_PS),
+                         second_arrivals);
+    end
+    if (!burst_explained(8 + kind, 1'b0, arrivals, 0, 0, clear_ps - 1)) begin
+      fail($sformatf("%s: first event not reported at its edge", what));
+      burst_dump("reads", cycle_time_ps(n), arrivals);
+    end
+    if (!burst_explained(8 + kind, 1'b0, repeat_arrivals, clear_ps, clear_ps)
+        || !burst_explained(8 + other, 1'b0, second_arrivals, 0)) begin
+      fail($sformatf("%s: bits %0d and %0d not reported in the next transfer", what, 8 + kind, 8 + other));
+      burst_dump("reads", cycle_time_ps(n), second_arrivals);
+    end
+    last_event_ps = cycle_time_ps(n + delay + 3);
+    wait_until_ps(high_ps);
+    cleared_once(what);
+  endtask
+
+  task automatic run_clear_sweep();
+    event_setup(1'b1);
+    raise_events(3'b111, "clear sweep start");
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = -12; offset <= 40; offset++)
+        clear_trial(kind, offset);
+    $display("clear sweep: %0d trials, event seen after the write in %0d, cleared in %0d, %0d with an arrival at the write's own edge allowed",
+             sweep_trials, sweep_seen, sweep_cleared, sweep_same_edge);
+    for (int delay = 0; delay <= 26; delay++)
+      pending_trial(delay);
+  endtask
+
+  // B4: hresetn at its minimum length, falling just after the hclk edge step cycles from the one
+  // at which an event's bits are set. A second event at the launch edge waits in the core.
+  task automatic ahb_reset_trial(input int step);
+    int kind;
+    int other;
+    int n;
+    int reads;
+    bit retaken;
+    bit dropped;
+    bit second;
+    longint set_ps;
+    longint launch_ps;
+    longint reset_ps;
+    longint expect_ps;
+    longint start_ps;
+    longint low_ps;
+    longint high_ps;
+    longint arrivals[$];
+    longint second_arrivals[$];
+    logic [31:0] status;
+    string what;
+    kind = step & 1;
+    other = 1 - kind;
+    second = (step <= 3);
+    what = $sformatf("hresetn %0d hclk cycles from the set edge", step);
+
+    reg_write(STATUS_ADDR, 32'h0000_0300);
+    reg_read(STATUS_ADDR, status);
+    if (status[10:8] != 3'b100)
+      raise_events(3'b100, "set before hresetn");
+    expect_events({what, ", before"}, 3'b100);
+
+    n = core_edge_after(later(time_ps() + 20000, last_event_ps + 40000));
+    add_arrivals(n, n, arrivals);
+    if (arrivals.size() > 1) begin
+      n++;
+      arrivals.delete();
+      add_arrivals(n, n, arrivals);
+    end
+    set_ps = arrivals[0];
+    launch_ps = cycle_time_ps(n + 1);
+    reset_ps = set_ps + longint'(step) * HCLK_PS;
+    retaken = (reset_ps + HCLK_PS > launch_ps && reset_ps + HCLK_PS <= set_ps)
+              || (reset_ps + 2 * HCLK_PS > launch_ps && reset_ps + 2 * HCLK_PS <= set_ps);
+    dropped = (reset_ps + HCLK_PS > set_ps);
+    expect_ps = dropped ? NEVER : (retaken ? reset_ps + 5 * HCLK_PS : set_ps);
+
+    lock_ahb();
+    fork
+      begin
+        drop_beat(kind, n);
+        if (second)
+          drop_beat(other, n + 1);
+      end
+      begin
+        // Reads up to the reset, then reads from the first cycle after it
+        start_ps = hclk_edge_after(time_ps() + 1000);
+        reads = int'((reset_ps - start_ps) / HCLK_PS) - 1;
+        u_ahb.burst_clear();
+        repeat (reads)
+          u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+        if (reads > 0) begin
+          wait_until_ps(start_ps - 200);
+          @(posedge hclk);
+          u_ahb.burst();
+        end else begin
+          wait_until_ps(reset_ps - 200);
+          @(posedge hclk);
+        end
+        arrivals.delete();
+        arrivals.push_back(dropped ? set_ps : NEVER);
+        if (time_ps() != reset_ps)
+          fail($sformatf("%s: reset planned at %0d ps, reached at %0d ps", what, reset_ps, time_ps()));
+        if (!burst_explained(8 + kind, 1'b0, arrivals, 0) || !burst_steady(8 + other, 1'b0, 0)
+            || !burst_steady(10, 1'b1, 0)) begin
+          fail({what, ": reads before the reset"});
+          burst_dump("reads", set_ps, arrivals);
+        end
+
+        u_ahb.assert_reset();
+        repeat (2) @(posedge hclk);
+        u_ahb.release_reset();
+        low_ps = reset_ps + 2 * HCLK_PS;
+        if (!dropped)
+          low_ps = later(low_ps, expect_ps);
+        high_ps = later(expect_ps == NEVER ? 0 : expect_ps, reset_ps + 2 * HCLK_PS) + 6 * HCLK_PS + 6 * period_ps;
+        u_ahb.burst_clear();
+        reads = int'((high_ps + 12000 - time_ps()) / HCLK_PS);
+        repeat (reads)
+          u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+        u_ahb.burst();
+      end
+    join
+    unlock_ahb();
+
+    arrivals.delete();
+    arrivals.push_back(expect_ps);
+    add_arrival_window(low_ps, high_ps, second_arrivals);
+    if (!second)
+      second_arrivals = '{NEVER};
+    if (!burst_explained(8 + kind, 1'b0, arrivals, 0)) begin
+      fail($sformatf("%s: event %s", what, dropped ? "reported after the reset" : (retaken ? "not taken again at the third edge after the reset" : "not reported")));
+      burst_dump("reads from the first cycle after hresetn", reset_ps, arrivals);
+    end
+    if (!burst_explained(8 + other, 1'b0, second_arrivals, 0)) begin
+      fail($sformatf("%s: event pending in the core not reported once after the reset", what));
+      burst_dump("reads from the first cycle after hresetn", reset_ps, second_arrivals);
+    end
+    if (!burst_steady(10, 1'b0, 0))
+      fail($sformatf("%s: vec_framing not cleared by hresetn", what));
+    if (!u_ahb.burst_rdata[0][BUSY])
+      fail($sformatf("%s: STATUS %08h in the first cycle after hresetn, busy should be set until the acknowledge is seen low",
+                     what, u_ahb.burst_rdata[0]));
+    last_event_ps = cycle_time_ps(n + 1);
+    if (dropped)
+      $display("%s: event dropped", what);
+    else if (retaken)
+      $display("%s: event taken again after the reset", what);
+    else
+      $display("%s: event reported as usual", what);
+    wait_until_ps(high_ps);
+    cleared_once(what);
+  endtask
+
+  task automatic run_ahb_reset_events();
+    event_setup(1'b1);
+    for (int step = -5; step <= 9; step++)
+      ahb_reset_trial(step);
+  endtask
+
+  // Reads of STATUS from start_ps to end_ps, started from an hclk edge
+  task automatic read_window(input longint start_ps, input longint end_ps);
+    int reads;
+    reads = int'((end_ps - start_ps) / HCLK_PS) + 1;
+    u_ahb.burst_clear();
+    repeat (reads)
+      u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+    lock_ahb();
+    wait_until_ps(start_ps - 200);
+    @(posedge hclk);
+    u_ahb.burst();
+    unlock_ahb();
+  endtask
+
+  // After a core reset whose pin rose at core edge rise_edge: slot 0 of both windows made FULL,
+  // and a beat dropped as soon as the hub and the core are out of reset
+  task automatic event_after_reset(input int kind, input int rise_edge);
+    fill_slots(rise_edge + 4);
+    drop_beat(kind, rise_edge + 9);
+  endtask
+
+  // The core may wait for the acknowledge of a transfer from before the reset, so the first
+  // launch can come up to 3 Th + 3 Tc after the core leaves reset, four cycles after the pin
+  function automatic longint launch_after_reset(input int rise_edge);
+    return later(cycle_time_ps(rise_edge + 10), cycle_time_ps(rise_edge + 3) + 3 * HCLK_PS + 3 * period_ps);
+  endfunction
+
+  function automatic void arrivals_after_reset(input int rise_edge, ref longint arrivals[$]);
+    add_arrival_window(cycle_time_ps(rise_edge + 10) + 2 * HCLK_PS, launch_after_reset(rise_edge) + 3 * HCLK_PS,
+                       arrivals);
+  endfunction
+
+  // Reported once: nothing comes back after a clear
+  task automatic cleared_once(input string what);
+    reg_write(STATUS_ADDR, EVENT_MASK);
+    wait_until_ps(time_ps() + 30000);
+    expect_events({what, ", 30 ns after a clear"}, 3'b000);
+  endtask
+
+  // B4: core_rst_n at its minimum length, falling step cycles after an event edge. Then another
+  // event right after the reset.
+  task automatic core_reset_trial(input int step);
+    int kind;
+    int other;
+    int n;
+    int rise_edge;
+    longint fall_ps;
+    longint rise_ps;
+    longint zero_ps;
+    longint set_ps;
+    longint arrivals[$];
+    string what;
+    kind = step & 1;
+    other = 1 - kind;
+    what = $sformatf("core_rst_n %0d cycles after an event", step);
+    reg_write(STATUS_ADDR, EVENT_MASK);
+    expect_events({what, ", before"}, 3'b000);
+
+    n = core_edge_after(later(time_ps() + 20000, last_event_ps + 40000));
+    add_arrivals(n, n, arrivals);
+    if (arrivals.size() > 1) begin
+      n++;
+      arrivals.delete();
+      add_arrivals(n, n, arrivals);
+    end
+    set_ps = arrivals[0];
+    fall_ps = cycle_time_ps(n + step) + longint'(period_ps) * longint'(10 + below(80)) / 100;
+    rise_ps = fall_ps + 16 * longint'(period_ps);
+    rise_edge = core_edge_after(rise_ps);
+    zero_ps = hclk_edge_after(fall_ps + 4 * period_ps) + 2 * HCLK_PS;
+    fork
+      begin
+        drop_beat(kind, n);
+        event_after_reset(other, rise_edge);
+      end
+      begin
+        wait_until_ps(fall_ps);
+        core_rst_n = 1'b0;
+        wait_until_ps(rise_ps);
+        release_core_reset();
+      end
+      read_window(hclk_edge_after(cycle_time_ps(n)), launch_after_reset(rise_edge) + 6 * HCLK_PS);
+    join
+
+    // Set only when its transfer ends before the pin falls, and clear from the third hclk edge
+    // after the core is in reset
+    for (int k = 0; k < u_ahb.burst_count; k++) begin
+      longint edge_ps;
+      logic [2:0] bits;
+      edge_ps = u_ahb.burst_edge_ps[k];
+      bits = u_ahb.burst_rdata[k][10:8] & ~(3'b001 << other);
+      if (edge_ps >= zero_ps && bits != 3'b000
+          || edge_ps < set_ps && bits != 3'b000
+          || edge_ps >= set_ps && edge_ps < fall_ps && bits != (3'b001 << kind)) begin
+        fail($sformatf("%s: STATUS bits 10 to 8 read %03b at %0d ps from the pin falling", what,
+                       u_ahb.burst_rdata[k][10:8], edge_ps - fall_ps));
+        burst_dump("reads", fall_ps, arrivals);
+        break;
+      end
+    end
+    arrivals.delete();
+    arrivals_after_reset(rise_edge, arrivals);
+    if (!burst_explained(8 + other, 1'b0, arrivals, 0)) begin
+      fail($sformatf("%s: event right after the reset not reported in time", what));
+      burst_dump("reads", rise_ps, arrivals);
+    end
+    last_event_ps = cycle_time_ps(rise_edge + 9);
+    cleared_once(what);
+  endtask
+
+  task automatic run_core_reset_events();
+    event_setup(1'b0);
+    for (int step = -4; step <= 26; step++)
+      core_reset_trial(step);
+  endtask
+
+  // B4: both resets from the same hclk edge at a random point of an event transfer, and an event
+  // right after the core reset
+  task automatic both_reset_trial(input int trial);
+    int kind;
+    int other;
+    int n;
+    int ahb_cycles;
+    int core_length;
+    int rise_edge;
+    longint reset_ps;
+    longint rise_ps;
+    longint arrivals[$];
+    string what;
+    kind = trial & 1;
+    other = 1 - kind;
+    reg_write(STATUS_ADDR, EVENT_MASK);
+    n = core_edge_after(later(time_ps() + 20000, last_event_ps + 40000));
+    reset_ps = hclk_edge_after(cycle_time_ps(n) - 2 * HCLK_PS + longint'(below(30 * period_ps)));
+    ahb_cycles = 2 + below(7);
+    core_length = 16 + below(25);
+    rise_ps = reset_ps + 100 + longint'(core_length) * longint'(period_ps);
+    rise_edge = core_edge_after(rise_ps);
+    what = $sformatf("both resets %0d ps after an event, %0d hclk and %0d core cycles", reset_ps - cycle_time_ps(n),
+                     ahb_cycles, core_length);
+    $display("%s", what);
+    lock_ahb();
+    fork
+      begin
+        drop_beat(kind, n);
+        event_after_reset(other, rise_edge);
+      end
+      begin
+        wait_until_ps(reset_ps - 200);
+        @(posedge hclk);
+        u_ahb.assert_reset();
+        core_rst_n = 1'b0;
+        fork
+          begin
+            repeat (ahb_cycles) @(posedge hclk);
+            u_ahb.release_reset();
+            u_ahb.burst_clear();
+            repeat (int'((launch_after_reset(rise_edge) + 6 * HCLK_PS - time_ps()) / HCLK_PS))
+              u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+            u_ahb.burst();
+          end
+          begin
+            wait_until_ps(rise_ps);
+            release_core_reset();
+          end
+        join
+      end
+    join
+    unlock_ahb();
+    arrivals_after_reset(rise_edge, arrivals);
+    if (!burst_steady(8 + kind, 1'b0, 0) || !burst_steady(10, 1'b0, 0) || !burst_explained(8 + other, 1'b0, arrivals, 0)) begin
+      fail($sformatf("%s: bits 10 to 8 should read 0 from the first cycle after hresetn until the event after the core reset", what));
+      burst_dump("reads", rise_ps, arrivals);
+    end
+    last_event_ps = cycle_time_ps(rise_edge + 9);
+    cleared_once(what);
+  endtask
+
+  task automatic run_both_reset_events();
+    event_setup(1'b0);
+    for (int trial = 0; trial < 6; trial++)
+      both_reset_trial(trial);
+  endtask
+
+  // W1C next to other writes, and bit 4 beside bits 8 to 10
+  task automatic expect_burst_read(input int k, input logic [31:0] mask, input logic [31:0] expected, input string what);
+    if ((u_ahb.burst_rdata[k] & mask) !== expected)
+      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, u_ahb.burst_rdata[k], expected, mask));
+  endtask
+
+  task automatic commit_after_core_reset(input bit clear_first, input string what);
+    bit done;
+    logic [31:0] status;
+    core_reset(16, 1'b0);
+    core_cycles(30);
+    fill_slots(cycle + 1);
+    core_cycles(4);
+    raise_events(3'b011, what);
+    reg_read(STATUS_ADDR, status);
+    if (!status[CORE_RESET] || status[CONFIGURED])
+      fail($sformatf("%s: STATUS %08h after the core reset", what, status));
+    write_staging(0, frame_phase(0));
+    config_written = 1'b1;
+    u_ahb.burst_clear();
+    if (clear_first) begin
+      u_ahb.burst_add(1'b1, STATUS_ADDR, 32'h0000_0200);
+      u_ahb.burst_add(1'b1, COMMIT_ADDR, 32'(frame_number(0)));
+    end else begin
+      u_ahb.burst_add(1'b1, COMMIT_ADDR, 32'(frame_number(0)));
+      u_ahb.burst_add(1'b1, STATUS_ADDR, 32'h0000_0100);
+    end
+    u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+    u_ahb.burst_add(1'b0, COMMIT_ADDR, '0);
+    lock_ahb();
+    @(posedge hclk);
+    u_ahb.burst();
+    unlock_ahb();
+    expect_burst_read(2, 32'h0000_0711, clear_first ? 32'h0000_0111 : 32'h0000_0211, what);
+    expect_burst_read(3, 32'h0000_FFFF, 32'(frame_number(0)), {what, ", COMMIT"});
+    wait_not_busy(done);
+    expect_status(what, 1, 0, 0, 1, clear_first ? 1 : 2, 0);
+  endtask
+
+  task automatic run_status_writes();
+    bit error;
+    logic [31:0] values [3];
+    logic [11:0] staging [3];
+    event_setup(1'b1);
+
+    // A read with the last write's data still on the bus changes nothing
+    staging = '{PHASE_ADDR, GRID_ADDR, LIMIT_ADDR};
+    values = '{32'h0000_0033, 32'h0005_0007, 32'h0000_0013};
+    foreach (staging[a])
+      foreach (staging[b])
+        if (a != b) begin
+          reg_write(staging[a], values[a]);
+          reg_write(staging[b], 32'h0000_001C);
+          reg_check(staging[a], values[a], "staging register read after a write of another one");
+          reg_check(staging[a], values[a], "staging register read again");
+        end
+
+    // A COMMIT for a frame long ahead stays open, a second one gets ERROR, and a write
+    // presented in the ERROR's first cycle and cancelled in its second is not taken
+    reg_write(PHASE_ADDR, 32'h0000_0044);
+    commit((frame_number(frame_count - 1) + 1024) & 32'hFFFF);
+    core_cycles(200);
+    lock_ahb();
+    u_ahb.error_then_cancel(COMMIT_ADDR, 32'h0000_0001, PHASE_ADDR, 32'h0000_0055, error);
+    unlock_ahb();
+    if (!error)
+      fail("COMMIT while a commit for a later frame is open did not get ERROR");
+    reg_check(PHASE_ADDR, 32'h0000_0044, "PHASE after a write cancelled in an ERROR response");
+    lock_ahb();
+    u_ahb.error_then_cancel(COMMIT_ADDR, 32'h0000_0002, COMMIT_ADDR, 32'h0000_0003, error);
+    unlock_ahb();
+    if (!error)
+      fail("second COMMIT while a commit for a later frame is open did not get ERROR");
+    reg_check(COMMIT_ADDR, (frame_number(frame_count - 1) + 1024) & 32'hFFFF, "COMMIT after a COMMIT cancelled in an ERROR response");
+    reg_read(STATUS_ADDR, values[0]);
+    if (!values[0][BUSY])
+      fail($sformatf("STATUS %08h with a commit for a frame 1024 ahead, busy should be set", values[0]));
+    raise_events(3'b111, "all three");
+
+    // Zeros leave bits 8 to 10 alone, and a one clears only its own bit
+    reg_write(STATUS_ADDR, ~EVENT_MASK);
+    expect_events("W1C with zeros in bits 8 to 10", 3'b111);
+    for (int kind = 0; kind < 3; kind++) begin
+      reg_write(STATUS_ADDR, 32'(1) << (8 + kind));
+      expect_events($sformatf("W1C of bit %0d alone", 8 + kind), 3'b111 & ~(3'b001 << kind));
+      raise_events(3'b001 << kind, "set again");
+    end
+
+    // Back to back
+    u_ahb.burst_clear();
+    u_ahb.burst_add(1'b1, STATUS_ADDR, 32'h0000_0100);
+    u_ahb.burst_add(1'b1, STATUS_ADDR, 32'h0000_0200);
+    u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+    u_ahb.burst_add(1'b1, STATUS_ADDR, 32'h0000_0400);
+    u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+    lock_ahb();
+    @(posedge hclk);
+    u_ahb.burst();
+    unlock_ahb();
+    expect_burst_read(2, EVENT_MASK, 32'h0000_0400, "two W1C writes back to back");
+    expect_burst_read(4, EVENT_MASK, 32'h0000_0000, "third W1C write");
+    raise_events(3'b111, "set again");
+    u_ahb.burst_clear();
+    u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+    u_ahb.burst_add(1'b1, STATUS_ADDR, 32'h0000_0300);
+    u_ahb.burst_add(1'b1, STATUS_ADDR, 32'h0000_0300);
+    u_ahb.burst_add(1'b1, STATUS_ADDR, 32'h0000_0000);
+    u_ahb.burst_add(1'b0, STATUS_ADDR, '0);
+    lock_ahb();
+    @(posedge hclk);
+    u_ahb.burst();
+    unlock_ahb();
+    expect_burst_read(0, EVENT_MASK, EVENT_MASK, "read ahead of W1C writes");
+    expect_burst_read(4, EVENT_MASK, 32'h0000_0400, "the same W1C twice, then zeros");
+
+    // Beside COMMIT, and bit 4 with its own meaning
+    commit_after_core_reset(1'b0, "W1C right after COMMIT");
+    reg_write(STATUS_ADDR, EVENT_MASK);
+    expect_status("W1C of bits 8 to 10 leaves core_reset", 1, 0, 0, 1, 0, 0);
+    raise_events(3'b011, "set again");
+    reg_write(STATUS_ADDR, 32'h0000_0010);
+    expect_status("W1C of bit 4 leaves bits 8 to 10", 1, 0, 0, 0, 3, 0);
+    commit_after_core_reset(1'b1, "W1C right before COMMIT");
+    reg_write(STATUS_ADDR, EVENT_MASK);
+    expect_events("all clear", 3'b000);
+  endtask
+
+  // ------------------------------------------------------------------
   // Monitors
 
   always @(posedge core_clk) begin
@@ -1401,6 +2247,10 @@
     u_hub.poison = (test_name == "poison");
     u_hub.early_pct = (test_name == "basic") ? 50 : 0;
     u_writer.ready_pct = (test_name == "backpressure") ? 65 : 100;
+    if (test_name == "backpressure") begin
+      u_writer.hold_every = 173;
+      u_writer.hold_cycles = 40;
+    end
 
     case (test_name)
       "workload": run_workload();
@@ -1411,14 +2261,27 @@
       "fill_race": run_fill_race();
       "poison", "wide", "nonaffine", "backpressure": run_standard();
       "phase": run_phase();
-      "core_reset": run_core_reset();
-      "both_reset": run_both_reset();
-      "ahb_reset": run_ahb_reset();
+      "core_reset": begin
+        run_core_reset();
+        run_core_reset_events();
+      end
+      "both_reset": begin
+        run_both_reset();
+        run_both_reset_events();
+      end
+      "ahb_reset": begin
+        run_ahb_reset();
+        run_ahb_reset_events();
+      end
       "bad_hub": begin
         run_bad_hub();
         run_framing();
+        run_clear_sweep();
+      end
+      "commit": begin
+        run_commit();
+        run_status_writes();
       end
-      "commit": run_commit();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff -ruN a/tb/hyrrokkin_mc_tb_ahb.sv b/tb/hyrrokkin_mc_tb_ahb.sv
--- a/tb/hyrrokkin_mc_tb_ahb.sv
+++ b/tb/hyrrokkin_mc_tb_ahb.sv
@@ -154,6 +154,90 @@
     @(posedge hclk);
   endtask
 
+  // Back-to-back transfers from an hclk edge, each address phase inside the previous data phase.
+  // Read data is taken at the falling edge inside the data phase, which is the value that the
+  // slave drives for the whole phase.
+  localparam int BURST_MAX = 64;
+  int          burst_count = 0;
+  bit          burst_write [BURST_MAX];
+  logic [11:0] burst_addr [BURST_MAX];
+  logic [31:0] burst_wdata [BURST_MAX];
+  logic [31:0] burst_rdata [BURST_MAX];
+  longint      burst_edge_ps [BURST_MAX];
+
+  function automatic void burst_clear();
+    burst_count = 0;
+  endfunction
+
+  function automatic void burst_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
+    if (burst_count >= BURST_MAX) begin
+      fail("burst too long");
+      return;
+    end
+    burst_write[burst_count] = write;
+    burst_addr[burst_count] = addr;
+    burst_wdata[burst_count] = wdata;
+    burst_count++;
+  endfunction
+
+  task automatic burst();
+    real now;
+    for (int k = 0; k <= burst_count; k++) begin
+      #SKEW;
+      if (k > 0 && burst_write[k - 1])
+        hwdata = burst_wdata[k - 1];
+      if (k < burst_count) begin
+        hsel = 1'b1;
+        haddr = burst_addr[k];
+        htrans = NONSEQ;
+        hwrite = burst_write[k];
+        hsize = WORD;
+      end else begin
+        hsel = 1'b0;
+        htrans = IDLE;
+        hwrite = 1'b0;
+      end
+      if (k > 0) begin
+        @(negedge hclk);
+        burst_rdata[k - 1] = hrdata;
+        if (!hreadyout || hresp)
+          fail($sformatf("burst transfer %0d to %03h did not end OKAY in one cycle", k - 1, burst_addr[k - 1]));
+      end
+      @(posedge hclk);
+      now = $realtime;
+      if (k < burst_count)
+        burst_edge_ps[k] = longint'(now * 1000.0);
+    end
+  endtask
+
+  // A write refused with ERROR, with the next write presented in the first ERROR cycle and
+  // cancelled in the second. The cancelled transfer must not be taken, though its data is driven.
+  task automatic error_then_cancel(input logic [11:0] addr, input logic [31:0] data, input logic [11:0] cancel_addr,
+                                   input logic [31:0] cancel_data, output bit error);
+    @(posedge hclk);
+    #SKEW;
+    hsel = 1'b1;
+    haddr = addr;
+    htrans = NONSEQ;
+    hwrite = 1'b1;
+    hsize = WORD;
+    @(posedge hclk);
+    #SKEW;
+    hwdata = data;
+    haddr = cancel_addr;
+    @(negedge hclk);
+    error = hresp && !hreadyout;
+    @(posedge hclk);
+    #SKEW;
+    hsel = 1'b0;
+    htrans = IDLE;
+    hwrite = 1'b0;
+    hwdata = cancel_data;
+    @(negedge hclk);
+    error = error && hresp && hreadyout;
+    @(posedge hclk);
+  endtask
+
   // Reset control from an hclk edge; release leaves the caller in the first cycle after reset
   task automatic assert_reset();
     #SKEW;
diff -ruN a/tb/hyrrokkin_mc_tb_hub.sv b/tb/hyrrokkin_mc_tb_hub.sv
--- a/tb/hyrrokkin_mc_tb_hub.sv
+++ b/tb/hyrrokkin_mc_tb_hub.sv
@@ -46,7 +46,11 @@
   bit hold_quad [0:MAX_QUADS-1];
   int release_upto = -1;
   bit inject [2];
+  bit inject_last [2];
   logic [8:0] inject_addr [2];
+  bit node_inject = 1'b0;
+  logic [33:0] node_inject_data = '0;
+  int reset_delay_span = 13;
   bit probe = 1'b0;
   int early_pct = 0;
 
@@ -69,6 +73,7 @@
   int node_index = 0;
   int nodes_taken = 0;
   int early_beats = 0;
+  int node_inject_cycle = 0;
 
   // Fill sequencing
   typedef enum int {FILL_IDLE, FILL_SEND} fill_state_t;
@@ -92,10 +97,12 @@
   logic [8:0]   fill_addr_q [2];
   logic [119:0] fill_data_q [2];
   logic         early_q [2];
+  bit           node_injected_q = 1'b0;
 
   initial begin
     for (int r = 0; r < 2; r++) begin
       inject[r] = 1'b0;
+      inject_last[r] = 1'b0;
       inject_addr[r] = '0;
       credits[r] = 0;
       quad_index[r] = 0;
@@ -313,11 +320,13 @@
     // Own reset synchronizer of 4 to 16 cycles on core_rst_n
     pin_history = {pin_history[14:0], core_rst_n};
     if (!core_rst_n && !hub_rst_n)
-      reset_delay = 4 + below(13);
+      reset_delay = 4 + below(reset_delay_span);
     hub_rst_n = pin_history[reset_delay-1];
 
     if (!hub_rst_n) begin
       vec_valid_q <= 1'b0;
+      node_injected_q = 1'b0;
+      node_inject = 1'b0;
       node_index = -junk_nodes;
       nodes_taken = 0;
       for (int r = 0; r < 2; r++) begin
@@ -336,11 +345,22 @@
 
       // Vector link
       if (vec_valid_q && vec_ready) begin
-        node_index++;
-        nodes_taken++;
+        if (node_injected_q) begin
+          node_inject_cycle = cycle;
+        end else begin
+          node_index++;
+          nodes_taken++;
+        end
       end
       if (!vec_valid_q || vec_ready) begin
-        if (node_index < vector_count + (extra_enable ? extra_count : 0)
+        node_injected_q = 1'b0;
+        if (node_inject) begin
+          // A node outside the case stream takes the link once
+          vec_valid_q <= 1'b1;
+          vec_data_q <= node_inject_data;
+          node_inject = 1'b0;
+          node_injected_q = 1'b1;
+        end else if (node_index < vector_count + (extra_enable ? extra_count : 0)
             && !(vector_hold && node_index >= vector_stop)
             && !(vector_gap_pct > 0 && chance(vector_gap_pct))) begin
           vec_valid_q <= 1'b1;
@@ -416,6 +436,7 @@
         if (inject[r]) begin
           // A beat outside the credit protocol takes the port for one cycle
           fill_valid_q[r] <= 1'b1;
+          fill_last_q[r] <= inject_last[r];
           fill_addr_q[r] <= inject_addr[r];
           fill_data_q[r] <= {4{POISON}};
           inject[r] = 1'b0;
diff -ruN a/tb/hyrrokkin_mc_tb_writer.sv b/tb/hyrrokkin_mc_tb_writer.sv
--- a/tb/hyrrokkin_mc_tb_writer.sv
+++ b/tb/hyrrokkin_mc_tb_writer.sv
@@ -18,6 +18,8 @@
 
   // Behaviour set by the test
   int ready_pct = 100;
+  int hold_every = 0;
+  int hold_cycles = 0;
   int check_limit = MAX_WORDS;
 
   // State seen by the test
@@ -33,6 +35,7 @@
   logic [59:0] stalled_data = '0;
   bit ready_state = 1'b1;
   int ready_run = 0;
+  int hold_left = 0;
   int unsigned random_state = 32'h0BAD_5EED;
 
   initial pix_ready = 1'b1;
@@ -109,7 +112,16 @@
     end
     if (ready_run > 0)
       ready_run--;
-    pix_ready <= ready_state;
+
+    // Long stalls fill the output FIFO
+    if (hold_every > 0 && cycle % hold_every == 0)
+      hold_left = hold_cycles;
+    if (hold_left > 0) begin
+      hold_left--;
+      pix_ready <= 1'b0;
+    end else begin
+      pix_ready <= ready_state;
+    end
   end
 
 endmodule
