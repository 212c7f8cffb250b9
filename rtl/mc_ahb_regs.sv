// AHB-Lite register slave. Writes take effect at the end of their data phase,
// and read data is registered at the end of the address phase from the values
// that the registers will hold after the write in flight, so a read always
// sees every earlier write. A COMMIT while the handshake is busy gets the
// two-cycle ERROR response and changes nothing.

module mc_ahb_regs #(
  parameter int LANES = 2
) (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        commit,
  output logic [7:0]  commit_phase,
  output logic [7:0]  commit_width,
  output logic [8:0]  commit_height,
  output logic [5:0]  commit_limit,
  output logic [15:0] commit_frame,
  input  logic        busy,
  input  logic        status_configured,
  input  logic        status_late,
  input  logic        status_discarded,
  input  logic        status_core_in_reset,
  input  logic        status_prev_overrun,
  input  logic        status_next_overrun,
  input  logic        status_vec_framing
);

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_PHASE = 3'd1;
  localparam logic [2:0] INDEX_GRID = 3'd2;
  localparam logic [2:0] INDEX_LIMIT = 3'd3;
  localparam logic [2:0] INDEX_COMMIT = 3'd4;
  localparam logic [2:0] INDEX_STATUS = 3'd5;

  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(LANES)};

  // Address phase
  logic        take;
  logic [2:0]  address_index;
  logic        address_defined;
  logic        address_commit;
  logic        error_start;

  // Data phase
  logic        data_valid;
  logic        data_write;
  logic [2:0]  data_index;
  logic        data_error;
  logic        write_done;

  // Registers
  logic [7:0]  phase;
  logic [7:0]  width;
  logic [8:0]  height;
  logic [5:0]  limit;
  logic [15:0] frame;
  logic        core_reset;

  logic [7:0]  phase_next;
  logic [7:0]  width_next;
  logic [8:0]  height_next;
  logic [5:0]  limit_next;
  logic [15:0] frame_next;
  logic        core_reset_next;
  logic [7:0]  width_written;
  logic [8:0]  height_written;
  logic [5:0]  limit_written;
  logic [31:0] read_value;

  // Address decode
  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_index = ahb_haddr[4:2];
  assign address_defined = (ahb_haddr[11:5] == 7'd0) & (address_index <= INDEX_STATUS);
  assign address_commit = take & ahb_hwrite & address_defined & (address_index == INDEX_COMMIT);
  assign error_start = address_commit & (busy | commit);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
      data_write <= 1'b0;
      data_index <= 3'd0;
      data_error <= 1'b0;
    end else if (ahb_hready) begin
      data_valid <= take & address_defined;
      data_write <= ahb_hwrite;
      data_index <= address_index;
      data_error <= error_start;
    end
  end

  // Response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (error_start) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (!ahb_hreadyout) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else begin
      ahb_hresp <= 1'b0;
    end
  end

  // Write data, clamped to the values in use
  assign write_done = data_valid & data_write & ~data_error & ahb_hready;
  assign width_written = (ahb_hwdata[7:0] == 8'd0) ? 8'd1 : ahb_hwdata[7:0];
  assign height_written = (ahb_hwdata[24:16] == 9'd0) ? 9'd1 : ahb_hwdata[24:16];
  assign limit_written = (ahb_hwdata[5:0] < 6'd17) ? 6'd17 :
                         (ahb_hwdata[5:0] > 6'd32) ? 6'd32 : ahb_hwdata[5:0];

  always_comb begin
    phase_next = phase;
    width_next = width;
    height_next = height;
    limit_next = limit;
    frame_next = frame;
    core_reset_next = core_reset;
    if (write_done) begin
      case (data_index)
        INDEX_PHASE: begin
          phase_next = ahb_hwdata[7:0];
        end
        INDEX_GRID: begin
          width_next = width_written;
          height_next = height_written;
        end
        INDEX_LIMIT: begin
          limit_next = limit_written;
        end
        INDEX_COMMIT: begin
          frame_next = ahb_hwdata[15:0];
        end
        INDEX_STATUS: begin
          if (ahb_hwdata[4]) begin
            core_reset_next = 1'b0;
          end
        end
        default: begin
        end
      endcase
    end
    // A core reset in progress wins over the clear
    if (status_core_in_reset) begin
      core_reset_next = 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= 8'h80;
      width <= 8'd240;
      height <= 9'd270;
      limit <= 6'd32;
      frame <= 16'd0;
      core_reset <= 1'b0;
    end else begin
      phase <= phase_next;
      width <= width_next;
      height <= height_next;
      limit <= limit_next;
      frame <= frame_next;
      core_reset <= core_reset_next;
    end
  end

  // Commit to the handshake
  assign commit = write_done & (data_index == INDEX_COMMIT);
  assign commit_phase = phase;
  assign commit_width = width;
  assign commit_height = height;
  assign commit_limit = limit;
  assign commit_frame = ahb_hwdata[15:0];

  // Read data
  always_comb begin
    case (address_index)
      INDEX_ID: begin
        read_value = ID_VALUE;
      end
      INDEX_PHASE: begin
        read_value = {24'd0, phase_next};
      end
      INDEX_GRID: begin
        read_value = {7'd0, height_next, 8'd0, width_next};
      end
      INDEX_LIMIT: begin
        read_value = {26'd0, limit_next};
      end
      INDEX_COMMIT: begin
        read_value = {16'd0, frame_next};
      end
      INDEX_STATUS: begin
        read_value = {21'd0, status_vec_framing, status_next_overrun, status_prev_overrun,
                      3'd0, core_reset_next, status_discarded, status_late,
                      status_configured, busy | commit};
      end
      default: begin
        read_value = 32'd0;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (take && !ahb_hwrite) begin
      ahb_hrdata <= address_defined ? read_value : 32'd0;
    end
  end

endmodule
