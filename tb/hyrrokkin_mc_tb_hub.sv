`timescale 1ns/1ps

// Video hub model: vector link, slot credits and window fill

module hyrrokkin_mc_tb_hub (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         vec_ready,
  input  logic         credit_prev,
  input  logic         credit_next,
  output logic         vec_valid,
  output logic [33:0]  vec_data,
  output logic         prev_fill_valid,
  output logic         prev_fill_last,
  output logic [8:0]   prev_fill_addr,
  output logic [119:0] prev_fill_data,
  output logic         next_fill_valid,
  output logic         next_fill_last,
  output logic [8:0]   next_fill_addr,
  output logic [119:0] next_fill_data
);

  localparam logic [29:0] POISON = 30'h15555555;
  localparam int MAX_VECTORS = 4096;
  localparam int MAX_QUADS = 1024;

  // Case data
  logic [33:0] vectors [0:MAX_VECTORS-1];
  logic [96:0] quads [0:MAX_QUADS-1];
  int vector_count = 0;
  int quad_count = 0;
  logic [33:0] extra_nodes [0:7];
  int extra_count = 0;
  bit extra_enable = 1'b0;

  // Behaviour set by the test
  int vector_gap_pct = 0;
  int fill_gap_pct = 0;
  int delay_min = 1;
  int delay_max = 6;
  bit shuffle = 1'b0;
  bit poison = 1'b0;
  int junk_nodes = 0;
  bit vector_hold = 1'b0;
  int vector_stop = 0;
  bit hold_quad [0:MAX_QUADS-1];
  int release_upto = -1;
  bit inject [2];
  logic [8:0] inject_addr [2];
  bit probe = 1'b0;
  int early_pct = 0;

  // Fill race: the first beat of quad q goes out with its credit, aimed at the
  // word that quad q - 2 reads last in the same slot
  bit race = 1'b0;
  logic [8:0] race_word [2][0:MAX_QUADS-1];
  int race_beats [2][2];
  int race_missed = 0;

  // State seen by the test
  int errors = 0;
  int cycle = 0;
  bit hub_rst_n = 1'b0;
  int reset_delay = 4;
  int credits [2];
  int quad_index [2];
  bit holding [2];
  int last_beat_cycle [2];
  int node_index = 0;
  int nodes_taken = 0;
  int early_beats = 0;

  // Fill sequencing
  typedef enum int {FILL_IDLE, FILL_SEND} fill_state_t;
  fill_state_t state [2];
  int credit_cycle [2][0:7];
  int credit_waiting [2];
  int start_cycle [2];
  int beat_count [2];
  int beat_position [2];
  logic [8:0] beat_addr [2][0:255];
  bit beat_poison [2][0:255];
  int early_quad [2];

  logic [15:0] pin_history = '0;
  int unsigned random_state = 32'h1234_5678;

  logic         vec_valid_q = 1'b0;
  logic [33:0]  vec_data_q = '0;
  logic         fill_valid_q [2];
  logic         fill_last_q [2];
  logic [8:0]   fill_addr_q [2];
  logic [119:0] fill_data_q [2];
  logic         early_q [2];

  initial begin
    for (int r = 0; r < 2; r++) begin
      inject[r] = 1'b0;
      inject_addr[r] = '0;
      credits[r] = 0;
      quad_index[r] = 0;
      holding[r] = 1'b0;
      last_beat_cycle[r] = 0;
      state[r] = FILL_IDLE;
      credit_waiting[r] = 0;
      start_cycle[r] = 0;
      beat_count[r] = 0;
      beat_position[r] = 0;
      fill_valid_q[r] = 1'b0;
      fill_last_q[r] = 1'b0;
      fill_addr_q[r] = '0;
      fill_data_q[r] = '0;
      early_q[r] = 1'b0;
      early_quad[r] = -1;
      race_beats[r][0] = 0;
      race_beats[r][1] = 0;
    end
    for (int q = 0; q < MAX_QUADS; q++)
      hold_quad[q] = 1'b0;
  end

  // A probe beat and node sit on the ports in the first cycle after core_rst_n rises
  assign vec_valid = probe | vec_valid_q;
  assign vec_data = probe ? vectors[0] : vec_data_q;

  // An early beat waits on the fill registers and goes out with the credit pulse itself
  assign prev_fill_valid = probe | fill_valid_q[0] | (early_q[0] & credit_prev);
  assign prev_fill_last = probe | fill_last_q[0];
  assign prev_fill_addr = probe ? 9'h000 : fill_addr_q[0];
  assign prev_fill_data = probe ? {4{POISON}} : fill_data_q[0];
  assign next_fill_valid = probe | fill_valid_q[1] | (early_q[1] & credit_next);
  assign next_fill_last = probe | fill_last_q[1];
  assign next_fill_addr = probe ? 9'h100 : fill_addr_q[1];
  assign next_fill_data = probe ? {4{POISON}} : fill_data_q[1];

  task automatic load(input string directory);
    $readmemh({directory, "/vectors.hex"}, vectors);
    $readmemh({directory, "/quads.hex"}, quads);
  endtask

  function automatic void set_seed(input int seed);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0)
      random_state = 32'h1234_5678;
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

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  // Reference image
  function automatic logic [9:0] component(input int reference, input int k, input int x, input int y);
    logic [31:0] column;
    logic [31:0] row;
    logic [31:0] product;
    logic [31:0] h;
    column = 32'(x) & 32'hFFFF;
    row = 32'(y) & 32'hFFFF;
    product = (column * row) & 32'hFFFF;
    h = column * 32'd40503 + row * 32'd32603 + product * 32'd7 + 32'(k) * 32'd797 + 32'(reference) * 32'd373;
    h = (h ^ (h >> 11)) >> 2;
    return h[9:0];
  endfunction

  function automatic logic [29:0] pixel(input int reference, input int x, input int y);
    return {component(reference, 2, x, y), component(reference, 1, x, y), component(reference, 0, x, y)};
  endfunction

  // Quad record fields
  function automatic int origin_x(input int q, input int reference);
    return int'($signed(quads[q][48*reference +: 16]));
  endfunction

  function automatic int origin_y(input int q, input int reference);
    return int'($signed(quads[q][48*reference + 16 +: 16]));
  endfunction

  function automatic int box_columns(input int q, input int reference);
    return int'(quads[q][48*reference + 32 +: 8]);
  endfunction

  function automatic int box_lines(input int q, input int reference);
    return int'(quads[q][48*reference + 40 +: 8]);
  endfunction

  function automatic int word_columns(input int q, input int reference);
    return ((box_columns(q, reference) - 1) >> 1) + 1;
  endfunction

  function automatic int line_pairs(input int q, input int reference);
    return ((box_lines(q, reference) - 1) >> 1) + 1;
  endfunction

  function automatic logic [119:0] beat_data(input int q, input int reference, input logic [8:0] addr);
    int x;
    int y;
    x = origin_x(q, reference) + 2 * int'(addr[3:0]);
    y = origin_y(q, reference) + 2 * int'(addr[7:4]);
    return {pixel(reference, x + 1, y + 1), pixel(reference, x, y + 1), pixel(reference, x + 1, y), pixel(reference, x, y)};
  endfunction

  function automatic logic [33:0] node(input int index);
    if (index < 0)
      return {2'b00, random32()} & 34'h0_FFFF_FFFF;
    if (index < vector_count)
      return vectors[index];
    return extra_nodes[index - vector_count];
  endfunction

  // Beat list of one quad: poison words first when asked, then the box in one of four orders
  function automatic void plan_beats(input int r, input int fixed_order);
    int q;
    int slot;
    int columns;
    int pairs;
    int order;
    int n;
    int pick;
    logic [8:0] swap;
    q = quad_index[r];
    slot = q & 1;
    columns = word_columns(q, r);
    pairs = line_pairs(q, r);
    if (columns < 1 || columns > 16 || pairs < 1 || pairs > 16) begin
      errors++;
      $display("BENCH FAIL hub: quad %0d reference %0d has a box of %0d x %0d pixels", q, r,
               box_columns(q, r), box_lines(q, r));
      columns = 1;
      pairs = 1;
    end
    n = 0;
    if (poison) begin
      for (int p = 0; p < 16; p++) begin
        for (int c = 0; c < 16; c++) begin
          if (p >= pairs || c >= columns) begin
            beat_addr[r][n] = {1'(slot), 4'(p), 4'(c)};
            beat_poison[r][n] = 1'b1;
            n++;
          end
        end
      end
    end
    if (fixed_order >= 0)
      order = fixed_order;
    else
      order = shuffle ? below(4) : 0;
    for (int k = 0; k < columns * pairs; k++) begin
      int p;
      int c;
      case (order)
        1: begin
          p = k % pairs;
          c = k / pairs;
        end
        2: begin
          p = pairs - 1 - k / columns;
          c = columns - 1 - k % columns;
        end
        default: begin
          p = k / columns;
          c = k % columns;
        end
      endcase
      beat_addr[r][n + k] = {1'(slot), 4'(p), 4'(c)};
      beat_poison[r][n + k] = 1'b0;
    end
    if (order == 3) begin
      for (int k = columns * pairs - 1; k > 0; k--) begin
        pick = below(k + 1);
        swap = beat_addr[r][n + k];
        beat_addr[r][n + k] = beat_addr[r][n + pick];
        beat_addr[r][n + pick] = swap;
      end
    end
    beat_count[r] = n + columns * pairs;
    beat_position[r] = 0;
  endfunction

  // Moves the beat for addr to the front of the planned list; 0 when the box lacks it
  function automatic bit lead_with(input int r, input logic [8:0] addr);
    logic [8:0] swap;
    for (int k = 0; k < beat_count[r]; k++) begin
      if (beat_addr[r][k] == addr && !beat_poison[r][k]) begin
        swap = beat_addr[r][0];
        beat_addr[r][0] = addr;
        beat_addr[r][k] = swap;
        beat_poison[r][k] = beat_poison[r][0];
        beat_poison[r][0] = 1'b0;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    logic [1:0] credit_in;
    cycle++;
    credit_in = {credit_next, credit_prev};

    // Own reset synchronizer of 4 to 16 cycles on core_rst_n
    pin_history = {pin_history[14:0], core_rst_n};
    if (!core_rst_n && !hub_rst_n)
      reset_delay = 4 + below(13);
    hub_rst_n = pin_history[reset_delay-1];

    if (!hub_rst_n) begin
      vec_valid_q <= 1'b0;
      node_index = -junk_nodes;
      nodes_taken = 0;
      for (int r = 0; r < 2; r++) begin
        fill_valid_q[r] <= 1'b0;
        fill_last_q[r] <= 1'b0;
        credits[r] = 0;
        credit_waiting[r] = 0;
        quad_index[r] = 0;
        holding[r] = 1'b0;
        state[r] = FILL_IDLE;
        inject[r] = 1'b0;
        early_q[r] <= 1'b0;
        early_quad[r] = -1;
      end
    end else begin

      // Vector link
      if (vec_valid_q && vec_ready) begin
        node_index++;
        nodes_taken++;
      end
      if (!vec_valid_q || vec_ready) begin
        if (node_index < vector_count + (extra_enable ? extra_count : 0)
            && !(vector_hold && node_index >= vector_stop)
            && !(vector_gap_pct > 0 && chance(vector_gap_pct))) begin
          vec_valid_q <= 1'b1;
          vec_data_q <= node(node_index);
        end else begin
          vec_valid_q <= 1'b0;
        end
      end

      // Credits and fill, one window each
      for (int r = 0; r < 2; r++) begin
        if (credit_in[r]) begin
          credits[r]++;
          if (credit_waiting[r] < 8) begin
            credit_cycle[r][credit_waiting[r]] = cycle;
            credit_waiting[r]++;
          end
        end
        fill_valid_q[r] <= 1'b0;
        fill_last_q[r] <= 1'b0;

        // Early beat taken with this credit
        if (early_q[r] && credit_in[r]) begin
          early_q[r] <= 1'b0;
          early_beats++;
          if (race)
            race_beats[r][quad_index[r] & 1]++;
          credits[r]--;
          for (int k = 0; k < 7; k++)
            credit_cycle[r][k] = credit_cycle[r][k + 1];
          credit_waiting[r]--;
          beat_position[r] = 1;
          start_cycle[r] = cycle;
          state[r] = FILL_SEND;
        end

        if (state[r] == FILL_IDLE && quad_index[r] < quad_count && credits[r] > 0) begin
          int delay;
          credits[r]--;
          delay = delay_min + below(delay_max - delay_min + 1);
          start_cycle[r] = credit_cycle[r][0] + delay - 1;
          for (int k = 0; k < 7; k++)
            credit_cycle[r][k] = credit_cycle[r][k + 1];
          credit_waiting[r]--;
          plan_beats(r, -1);
          state[r] = FILL_SEND;
        end

        // Some quads that wait for their credit get an early beat, the bottom-right one, which
        // is the word that the freed quad's last pixels are most likely to read
        if (state[r] == FILL_IDLE && quad_index[r] < quad_count && credits[r] == 0 && !early_q[r]
            && early_quad[r] != quad_index[r]) begin
          early_quad[r] = quad_index[r];
          if (race) begin
            if (quad_index[r] >= 2) begin
              plan_beats(r, -1);
              if (lead_with(r, race_word[r][quad_index[r] - 2])) begin
                early_q[r] <= 1'b1;
                fill_addr_q[r] <= beat_addr[r][0];
                fill_data_q[r] <= beat_data(quad_index[r], r, beat_addr[r][0]);
              end else begin
                race_missed++;
              end
            end
          end else if (early_pct > 0 && chance(early_pct)) begin
            plan_beats(r, 2);
            early_q[r] <= 1'b1;
            fill_addr_q[r] <= beat_addr[r][0];
            fill_data_q[r] <= beat_data(quad_index[r], r, beat_addr[r][0]);
          end
        end

        if (inject[r]) begin
          // A beat outside the credit protocol takes the port for one cycle
          fill_valid_q[r] <= 1'b1;
          fill_addr_q[r] <= inject_addr[r];
          fill_data_q[r] <= {4{POISON}};
          inject[r] = 1'b0;
        end else if (state[r] == FILL_SEND && cycle >= start_cycle[r]) begin
          int position;
          bit final_beat;
          position = beat_position[r];
          final_beat = (position == beat_count[r] - 1);
          if (final_beat && hold_quad[quad_index[r]] && release_upto < quad_index[r]) begin
            holding[r] = 1'b1;
          end else if (hold_quad[quad_index[r]] && final_beat
                       || !(fill_gap_pct > 0 && position > 0 && chance(fill_gap_pct))) begin
            fill_valid_q[r] <= 1'b1;
            fill_last_q[r] <= final_beat;
            fill_addr_q[r] <= beat_addr[r][position];
            fill_data_q[r] <= beat_poison[r][position] ? {4{POISON}} : beat_data(quad_index[r], r, beat_addr[r][position]);
            beat_position[r]++;
            if (final_beat) begin
              last_beat_cycle[r] = cycle;
              holding[r] = 1'b0;
              quad_index[r]++;
              state[r] = FILL_IDLE;
            end
          end
        end
      end
    end
  end

endmodule
