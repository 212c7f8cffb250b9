// Output FIFO of 16 words. The head word sits in the pixel port register and
// the other 15 in a circular buffer whose entries are clock gated. A write
// into an empty FIFO goes straight to the port register, so it is on the port
// in the next cycle.

module mc_output_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic [59:0] wdata,
  output logic [4:0]  level,
  output logic        pix_valid,
  output logic [59:0] pix_data,
  input  logic        pix_ready
);

  localparam int ENTRIES = 15;
  localparam logic [3:0] LAST_ENTRY = 4'(ENTRIES - 1);

  logic [ENTRIES-1:0][59:0] stored;
  logic [ENTRIES-1:0]       entry_clk;
  logic [3:0]               read_index;
  logic [3:0]               write_index;
  logic                     pop;
  logic                     buffer_empty;
  logic                     head_free;
  logic                     to_buffer;
  logic                     from_buffer;

  assign pop = pix_valid && pix_ready;
  assign buffer_empty = (level[4:1] == 4'd0);
  assign head_free = !pix_valid || pop;
  assign to_buffer = write && pix_valid && !(pop && buffer_empty);
  assign from_buffer = head_free && !buffer_empty;

  // Buffer entries. An entry is written whenever the head is occupied, and
  // the write index only moves when the word really stays in the buffer, so
  // the enable does not wait for pix_ready.
  for (genvar index = 0; index < ENTRIES; index++) begin : buffer_entry
    mc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && pix_valid && (write_index == 4'(index))),
      .test_enable (scan_en),
      .gclk        (entry_clk[index])
    );

    logic [59:0] entry;

    always_ff @(posedge entry_clk[index]) begin
      entry <= wdata;
    end

    assign stored[index] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (to_buffer) begin
      write_index <= (write_index == LAST_ENTRY) ? 4'd0 : write_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
    end else if (from_buffer) begin
      read_index <= (read_index == LAST_ENTRY) ? 4'd0 : read_index + 4'd1;
    end
  end

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else if (head_free) begin
      pix_valid <= write || !buffer_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      pix_data <= buffer_empty ? wdata : stored[read_index];
    end
  end

  // Words held
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= '0;
    end else begin
      level <= level + {4'd0, write} - {4'd0, pop};
    end
  end

endmodule
