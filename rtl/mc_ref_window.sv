// Reference window of one frame: two slots of 32 x 32 pixels in eight banks.
// A fill beat is registered at the pins, checked against its slot's state and
// registered again, then written into the two banks of one bank pair, whose
// write clock is gated by that pair's enable. The second register puts the
// first write to a freed slot one edge after the slot's last read.
// Each slot runs FREE, FILLING, FULL and IN_USE, and a freed slot returns a
// credit in the next cycle. After reset the window sends one credit per slot.

module mc_ref_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             fill_valid,
  input  logic             fill_last,
  input  logic [8:0]       fill_addr,
  input  logic [119:0]     fill_data,
  input  logic [7:0][6:0]  bank_addr,
  input  logic             read_en,
  output logic [7:0][63:0] bank_data,
  output logic [1:0]       slot_full,
  input  logic             slot_take,
  input  logic             slot_release,
  input  logic             slot_index,
  output logic             credit,
  output logic             overrun
);

  typedef enum logic [1:0] {
    FREE    = 2'd0,
    FILLING = 2'd1,
    FULL    = 2'd2,
    IN_USE  = 2'd3
  } slot_state_t;

  // Initial credits go out 16 and 17 cycles after reset
  localparam logic [4:0] FIRST_CREDIT = 5'd15;
  localparam logic [4:0] COUNT_END = 5'd17;

  logic         beat_valid;
  logic         beat_last;
  logic [8:0]   beat_addr;
  logic [119:0] beat_data;
  logic         beat_slot;
  logic         beat_open;
  logic         beat_write;
  logic [3:0]   beat_pair;
  logic [3:0]   pair_write;
  logic [6:0]   write_addr;
  logic [59:0]  write_even;
  logic [59:0]  write_odd;
  logic [3:0]   pair_write_clk;
  logic [3:0]   pair_read_clk;

  slot_state_t  slot_state [2];
  logic [4:0]   reset_count;
  logic         initial_credit;

  // Fill register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= fill_last;
    beat_addr <= fill_addr;
    beat_data <= fill_data;
  end

  // Slot check and pair decode
  assign beat_slot = beat_addr[8];
  assign beat_open = (slot_state[beat_slot] == FREE) || (slot_state[beat_slot] == FILLING);
  assign beat_write = beat_valid && beat_open;

  for (genvar pair = 0; pair < 4; pair++) begin : pair_decode
    assign beat_pair[pair] = beat_write && (beat_addr[0] == pair[1]) && (beat_addr[4] == pair[0]);
  end

  // Write register. A beat taken in the credit cycle of a freed slot would
  // otherwise be written at the edge of the freed quad's last read, through a
  // different clock pin of the macro, with no defined order between the two.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_write <= '0;
    end else begin
      pair_write <= beat_pair;
    end
  end

  // Line 2p goes to the even bank of the pair, line 2p + 1 to the odd bank
  always_ff @(posedge clk) begin
    write_addr <= {beat_addr[8], beat_addr[7:5], beat_addr[3:1]};
    write_even <= beat_data[59:0];
    write_odd <= beat_data[119:60];
  end

  // Bank pairs
  for (genvar pair = 0; pair < 4; pair++) begin : bank_pair
    mc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (pair_write[pair]),
      .test_enable (scan_en),
      .gclk        (pair_write_clk[pair])
    );

    mc_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_en),
      .test_enable (scan_en),
      .gclk        (pair_read_clk[pair])
    );

    mc_sram_1r1w u_bank_even (
      .read_clk   (pair_read_clk[pair]),
      .read_en    (read_en),
      .read_addr  (bank_addr[2*pair]),
      .read_data  (bank_data[2*pair]),
      .write_clk  (pair_write_clk[pair]),
      .write_en   (pair_write[pair]),
      .write_addr (write_addr),
      .write_data ({4'd0, write_even})
    );

    mc_sram_1r1w u_bank_odd (
      .read_clk   (pair_read_clk[pair]),
      .read_en    (read_en),
      .read_addr  (bank_addr[2*pair+1]),
      .read_data  (bank_data[2*pair+1]),
      .write_clk  (pair_write_clk[pair]),
      .write_en   (pair_write[pair]),
      .write_addr (write_addr),
      .write_data ({4'd0, write_odd})
    );
  end

  // Slot states
  for (genvar slot = 0; slot < 2; slot++) begin : slot_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[slot] <= FREE;
      end else if (slot_release && (slot_index == slot[0])) begin
        slot_state[slot] <= FREE;
      end else if (slot_take && (slot_index == slot[0])) begin
        slot_state[slot] <= IN_USE;
      end else if (beat_write && (beat_slot == slot[0]) && beat_last) begin
        slot_state[slot] <= FULL;
      end else if (beat_write && (beat_slot == slot[0])) begin
        slot_state[slot] <= FILLING;
      end
    end

    assign slot_full[slot] = (slot_state[slot] == FULL);
  end

  // Dropped beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun <= 1'b0;
    end else if (beat_valid && !beat_open) begin
      overrun <= 1'b1;
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_count <= '0;
    end else if (reset_count != COUNT_END) begin
      reset_count <= reset_count + 5'd1;
    end
  end

  assign initial_credit = (reset_count == FIRST_CREDIT) || (reset_count == FIRST_CREDIT + 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= slot_release || initial_credit;
    end
  end

endmodule
