// Quad sequencer. Setup's bundle is copied into the position generators'
// next-quad registers and becomes current at the last issue of the quad
// before, or at once when nothing is running. A current quad issues eight row
// pairs of 16 columns, one pair a cycle, from the first cycle in which its
// slot is full in both windows, and holds while the output FIFO has no room
// for the pairs in flight.

module mc_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       setup_valid,
  output logic       setup_take,
  output logic       pg_load_next,
  output logic       pg_advance,

  output logic       issue,
  output logic [3:0] issue_col,
  output logic [2:0] issue_pair,
  output logic       issue_slot,

  input  logic [1:0] prev_slot_full,
  input  logic [1:0] next_slot_full,
  output logic       slot_take,
  output logic       slot_release,
  output logic       slot_index,

  input  logic [4:0] fifo_level
);

  logic       loaded;
  logic       current;
  logic       started;
  logic [6:0] pixel;
  logic       slot;
  logic       slots_full;
  logic       last;
  logic [7:0] history;
  logic [3:0] in_flight;
  logic [5:0] fifo_bound;
  logic       room;

  // Issue
  assign slots_full = prev_slot_full[slot] & next_slot_full[slot];
  assign issue = current & room & (started | slots_full);
  assign last = (pixel == 7'd127);
  assign issue_col = pixel[3:0];
  assign issue_pair = pixel[6:4];
  assign issue_slot = slot;

  // Slots
  assign slot_take = issue & ~started;
  assign slot_release = issue & last;
  assign slot_index = slot;

  // Bundle hand-over. The last issue of a quad never waits for the slots,
  // so the advance is decoded from registers only.
  assign setup_take = setup_valid & ~loaded;
  assign pg_load_next = setup_take;
  assign pg_advance = loaded & (~current | (room & last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      current <= 1'b0;
      started <= 1'b0;
      pixel <= 7'd0;
      slot <= 1'b0;
    end else begin
      if (setup_take) begin
        loaded <= 1'b1;
      end else if (pg_advance) begin
        loaded <= 1'b0;
      end
      if (pg_advance) begin
        current <= 1'b1;
      end else if (issue && last) begin
        current <= 1'b0;
      end
      if (pg_advance || (issue && last)) begin
        started <= 1'b0;
      end else if (issue) begin
        started <= 1'b1;
      end
      if (issue) begin
        pixel <= pixel + 7'd1;
      end
      if (issue && last) begin
        slot <= ~slot;
      end
    end
  end

  // FIFO room. The check is made a cycle early to keep it off the issue path.
  // The FIFO gains at most one word a cycle, so the level plus the pairs
  // issued in the last eight cycles stays below 16 if it is below 15 with
  // this cycle's issue counted.
  assign fifo_bound = {1'b0, fifo_level} + {2'b0, in_flight} + {5'b0, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= 8'd0;
      in_flight <= 4'd0;
      room <= 1'b0;
    end else begin
      history <= {history[6:0], issue};
      in_flight <= in_flight + {3'b0, issue} - {3'b0, history[7]};
      room <= (fifo_bound < 6'd15);
    end
  end

endmodule
