// Vector node buffer. Link nodes pass a pin register and a two-entry skid
// FIFO, and grid rows are written alternately into two 256 x 34 memories at
// their node index. The writer may run up to two rows ahead of quad setup's
// top row, the second of them only over nodes that setup has released. Quad
// setup reads both rows at once and always wins the memory ports.

module mc_vector_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        vec_valid,
  input  logic [33:0] vec_data,
  output logic        vec_ready,

  input  logic        configured,

  input  logic [7:0]  vb_qx,
  output logic        vb_avail,
  input  logic        vb_rd_en,
  input  logic [7:0]  vb_rd_addr,
  output logic [33:0] vb_rd_top,
  output logic [33:0] vb_rd_bot,
  input  logic        vb_release,
  input  logic        vb_row_end,
  input  logic        vb_frame_end,

  output logic        framing_error
);

  // Link side
  logic        accept;
  logic        link_valid;
  logic        link_clk;
  logic [33:0] link_data;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic        fifo_write_pointer;
  logic        fifo_read_pointer;
  logic [1:0]  entry_load;
  logic [1:0]  entry_clk;
  logic [33:0] entry0_data;
  logic [33:0] entry1_data;
  logic [1:0]  occupancy_next;

  // Row writer
  logic        head_valid;
  logic [33:0] head_data;
  logic        head_start;
  logic        head_row_end;
  logic        aligned;
  logic        discard;
  logic        room;
  logic        write;
  logic        pop;
  logic        write_bank;
  logic [7:0]  write_node;
  logic [7:0]  row_last [4];

  // Rows against quad setup
  logic [1:0]  rows_ahead;
  logic [3:0]  rows_ahead_next;
  logic [1:0]  rows_released;
  logic [7:0]  nodes_released;
  logic        top_bank;
  logic [1:0]  top_row;
  logic [1:0]  bottom_row;
  logic [1:0]  write_row;
  logic        read_top_bank;
  logic [8:0]  last_node;
  logic        row_check_fail;
  logic        frame_check_fail;

  // Memories
  logic [1:0]  memory_enable;
  logic [1:0]  memory_write;
  logic [7:0]  memory_address;
  logic [33:0] memory_data [2];

  // Link pin register
  assign accept = vec_valid & vec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= accept;
    end
  end

  mc_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= vec_data;
  end

  // Skid FIFO. vec_ready is registered, so it may only be high when the FIFO
  // can take the node in the pin register and the one accepted in that cycle.
  assign fifo_count_next = fifo_count + {1'b0, link_valid} - {1'b0, pop};
  assign occupancy_next = fifo_count_next + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
      fifo_write_pointer <= 1'b0;
      fifo_read_pointer <= 1'b0;
      vec_ready <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      if (link_valid) begin
        fifo_write_pointer <= ~fifo_write_pointer;
      end
      if (pop) begin
        fifo_read_pointer <= ~fifo_read_pointer;
      end
      vec_ready <= configured & (occupancy_next < 2'd2);
    end
  end

  assign entry_load[0] = link_valid & ~fifo_write_pointer;
  assign entry_load[1] = link_valid & fifo_write_pointer;

  mc_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry_load[0]),
    .test_enable (scan_en),
    .gclk        (entry_clk[0])
  );

  mc_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry_load[1]),
    .test_enable (scan_en),
    .gclk        (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0_data <= link_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1_data <= link_data;
  end

  // Row writer
  assign head_valid = (fifo_count != 2'd0);
  assign head_data = fifo_read_pointer ? entry1_data : entry0_data;
  assign head_start = head_data[33];
  assign head_row_end = head_data[32];
  assign discard = head_valid & ~aligned & ~head_start;
  assign room = (rows_ahead <= 2'd1) | ((rows_ahead == 2'd2) & (write_node < nodes_released));
  assign write = head_valid & (aligned | head_start) & room & ~vb_rd_en;
  assign pop = discard | write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      write_bank <= 1'b0;
      write_node <= 8'd0;
    end else if (write) begin
      aligned <= 1'b1;
      if (head_row_end) begin
        write_bank <= ~write_bank;
        write_node <= 8'd0;
      end else begin
        write_node <= write_node + 8'd1;
      end
    end
  end

  // Row lengths are kept for four rows, because the writer can finish the
  // next frame's first row before setup checks the last row of this one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_row <= 2'd0;
    end else if (write && head_row_end) begin
      write_row <= write_row + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_last[0] <= 8'd0;
      row_last[1] <= 8'd0;
      row_last[2] <= 8'd0;
      row_last[3] <= 8'd0;
    end else if (write && head_row_end) begin
      row_last[write_row] <= write_node;
    end
  end

  // Row accounting
  assign rows_released = !(vb_release && vb_row_end) ? 2'd0 :
                         vb_frame_end ? 2'd2 : 2'd1;
  assign rows_ahead_next = {2'b0, rows_ahead} + {3'b0, write & head_row_end} - {2'b0, rows_released};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_ahead <= 2'd0;
      nodes_released <= 8'd0;
      top_bank <= 1'b0;
      top_row <= 2'd0;
    end else begin
      // Counts out of range only follow a framing error
      if (rows_ahead_next[3]) begin
        rows_ahead <= 2'd0;
      end else if (rows_ahead_next[2]) begin
        rows_ahead <= 2'd3;
      end else begin
        rows_ahead <= rows_ahead_next[1:0];
      end
      if (vb_release) begin
        nodes_released <= vb_row_end ? 8'd0 : vb_qx + 8'd1;
      end
      if (vb_release && vb_row_end && !vb_frame_end) begin
        top_bank <= ~top_bank;
      end
      if (vb_release && vb_row_end) begin
        top_row <= top_row + {vb_frame_end, ~vb_frame_end};
      end
    end
  end

  // Quad setup may read a quad once its bottom right node has been written
  assign last_node = {1'b0, vb_qx} + 9'd1;
  assign vb_avail = (rows_ahead >= 2'd2) | ((rows_ahead == 2'd1) & ({1'b0, write_node} > last_node));

  // Framing checks
  assign bottom_row = top_row + 2'd1;
  assign row_check_fail = ({1'b0, row_last[top_row]} != last_node);
  assign frame_check_fail = (rows_ahead < 2'd2) | ({1'b0, row_last[bottom_row]} != last_node);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else begin
      if (write && head_start && write_node != 8'd0) begin
        framing_error <= 1'b1;
      end
      if (vb_release && vb_row_end && row_check_fail) begin
        framing_error <= 1'b1;
      end
      if (vb_release && vb_frame_end && frame_check_fail) begin
        framing_error <= 1'b1;
      end
    end
  end

  // Memories. A setup read takes both rows in one cycle.
  assign memory_address = vb_rd_en ? vb_rd_addr : write_node;
  assign memory_enable[0] = vb_rd_en | (write & ~write_bank);
  assign memory_enable[1] = vb_rd_en | (write & write_bank);
  assign memory_write[0] = write & ~write_bank;
  assign memory_write[1] = write & write_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mc_sram_1rw u_row (
      .clk     (clk),
      .ce_in   (memory_enable[bank]),
      .we_in   (memory_write[bank]),
      .addr_in (memory_address),
      .wd_in   (head_data),
      .rd_out  (memory_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_top_bank <= 1'b0;
    end else if (vb_rd_en) begin
      read_top_bank <= top_bank;
    end
  end

  assign vb_rd_top = read_top_bank ? memory_data[1] : memory_data[0];
  assign vb_rd_bot = read_top_bank ? memory_data[0] : memory_data[1];

endmodule
