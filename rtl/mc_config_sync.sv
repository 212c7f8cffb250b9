// Configuration handshake between the AHB slave and the core. A commit loads
// the committed copy, which has no reset and changes only while no commit is
// open, and raises a four-phase request. The core captures the copy, applies
// it at the first quad of the requested frame (at once when it is not yet
// configured) and acknowledges with a result that stays put until the next
// acknowledge. Core status levels go back to hclk through synchronizers.

module mc_config_sync (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        commit,
  input  logic [7:0]  commit_phase,
  input  logic [7:0]  commit_width,
  input  logic [8:0]  commit_height,
  input  logic [5:0]  commit_limit,
  input  logic [15:0] commit_frame,
  output logic        busy,
  output logic        status_configured,
  output logic        status_late,
  output logic        status_discarded,
  output logic        status_core_in_reset,
  output logic        status_prev_overrun,
  output logic        status_next_overrun,
  output logic        status_vec_framing,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_frame_start,
  input  logic        prev_overrun,
  input  logic        next_overrun,
  input  logic        vec_framing,
  output logic        cfg_configured,
  output logic [7:0]  cfg_phase,
  output logic [5:0]  cfg_limit,
  output logic [7:0]  cfg_width,
  output logic [8:0]  cfg_height,

  input  logic        scan_en
);

  typedef enum logic [1:0] {
    START,
    IDLE,
    CAPTURED,
    ACKNOWLEDGE
  } state_t;

  // hclk side
  logic        request;
  logic        acknowledge_seen;
  logic        load;
  logic        committed_clk;
  logic [46:0] committed;
  logic [4:0]  status_levels;

  // core side
  state_t      state;
  logic        request_seen;
  logic        acknowledge;
  logic        result_late;
  logic        result_discarded;
  logic        capture;
  logic        captured_clk;
  logic [46:0] captured;
  logic [15:0] captured_frame;
  logic [15:0] frame_count;
  logic [15:0] frames_behind;
  logic        frame_due;
  logic        frame_past;
  logic        apply;
  logic        active_load;
  logic        active_clk;

  // Committed copy
  assign load = commit & ~busy;
  assign busy = request | acknowledge_seen;

  mc_clock_gate u_committed_gate (
    .clk         (hclk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed <= {commit_frame, commit_limit, commit_height, commit_width, commit_phase};
  end

  // Request and result
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      status_late <= 1'b0;
      status_discarded <= 1'b0;
    end else begin
      if (load) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
      if (request && acknowledge_seen) begin
        status_late <= result_late;
        status_discarded <= result_discarded;
      end
    end
  end

  // The acknowledge synchronizer resets to one, so busy holds after hresetn
  // until the core is seen to have dropped an acknowledge that it may still
  // be holding for the request that the reset took away.
  mc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Core status levels
  mc_sync #(
    .WIDTH       (5),
    .RESET_VALUE (5'b00001)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({vec_framing, next_overrun, prev_overrun, cfg_configured, rst_n}),
    .q     (status_levels)
  );

  assign status_core_in_reset = ~status_levels[0];
  assign status_configured = status_levels[1];
  assign status_prev_overrun = status_levels[2];
  assign status_next_overrun = status_levels[3];
  assign status_vec_framing = status_levels[4];

  // The request synchronizer has no reset, so that the core sees at the end
  // of its own reset whether a commit is open and discards it.
  mc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // Capture
  assign capture = (state == IDLE) & request_seen;

  mc_clock_gate u_captured_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (captured_clk)
  );

  always_ff @(posedge captured_clk) begin
    captured <= committed;
  end

  assign captured_frame = captured[46:31];

  // Frame test
  assign frames_behind = frame_count - captured_frame;
  assign frame_due = (frames_behind == 16'd0);
  assign frame_past = ~frames_behind[15] & ~frame_due;
  assign apply = (state == CAPTURED) & request_seen &
                 (~cfg_configured | (cfg_frame_start & (frame_due | frame_past)));

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= START;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        START: begin
          if (request_seen) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= CAPTURED;
          end
        end
        CAPTURED: begin
          if (!request_seen) begin
            state <= IDLE;
          end else if (apply) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // The result has no reset. It is only read while the acknowledge is high,
  // and keeping it through a core reset lets hclk take a whole result even
  // when the reset cuts the acknowledge short.
  always_ff @(posedge clk) begin
    if (state == START && request_seen) begin
      result_late <= 1'b0;
      result_discarded <= 1'b1;
    end else if (apply) begin
      result_late <= cfg_configured & frame_past;
      result_discarded <= 1'b0;
    end
  end

  // Frame count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_configured <= 1'b0;
      frame_count <= 16'd0;
    end else begin
      if (apply) begin
        cfg_configured <= 1'b1;
      end
      if (apply && !cfg_configured) begin
        frame_count <= captured_frame;
      end else if (cfg_frame_start && cfg_configured) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // Active configuration
  assign active_load = apply | ~rst_n;

  mc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      cfg_phase <= 8'h80;
      cfg_width <= 8'd240;
      cfg_height <= 9'd270;
      cfg_limit <= 6'd32;
    end else begin
      cfg_phase <= captured[7:0];
      cfg_width <= captured[15:8];
      cfg_height <= captured[24:16];
      cfg_limit <= captured[30:25];
    end
  end

endmodule
