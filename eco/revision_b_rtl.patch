diff -ruN a/rtl/hyrrokkin_mc.sv b/rtl/hyrrokkin_mc.sv
--- a/rtl/hyrrokkin_mc.sv
+++ b/rtl/hyrrokkin_mc.sv
@@ -67,9 +67,8 @@
   logic                              status_late;
   logic                              status_discarded;
   logic                              status_core_in_reset;
-  logic                              status_prev_overrun;
-  logic                              status_next_overrun;
-  logic                              status_vec_framing;
+  logic [2:0]                        event_arrival;
+  logic                              event_taken;
   logic                              cfg_configured;
   logic                              cfg_frame_start;
   logic [7:0]                        cfg_phase;
@@ -187,9 +186,7 @@
     .status_late          (status_late),
     .status_discarded     (status_discarded),
     .status_core_in_reset (status_core_in_reset),
-    .status_prev_overrun  (status_prev_overrun),
-    .status_next_overrun  (status_next_overrun),
-    .status_vec_framing   (status_vec_framing)
+    .event_arrival        (event_arrival)
   );
 
   mc_config_sync u_config (
@@ -206,15 +203,14 @@
     .status_late          (status_late),
     .status_discarded     (status_discarded),
     .status_core_in_reset (status_core_in_reset),
-    .status_prev_overrun  (status_prev_overrun),
-    .status_next_overrun  (status_next_overrun),
-    .status_vec_framing   (status_vec_framing),
+    .event_arrival        (event_arrival),
     .clk                  (core_clk),
     .rst_n                (rst_n),
     .cfg_frame_start      (cfg_frame_start),
     .prev_overrun         (overrun[0]),
     .next_overrun         (overrun[1]),
     .vec_framing          (framing_error),
+    .event_taken          (event_taken),
     .cfg_configured       (cfg_configured),
     .cfg_phase            (cfg_phase),
     .cfg_limit            (cfg_limit),
@@ -241,7 +237,8 @@
     .vb_release    (vb_release),
     .vb_row_end    (vb_row_end),
     .vb_frame_end  (vb_frame_end),
-    .framing_error (framing_error)
+    .framing_error (framing_error),
+    .framing_taken (event_taken)
   );
 
   mc_quad_setup u_setup (
@@ -390,7 +387,8 @@
       .slot_release (slot_release),
       .slot_index   (slot_index),
       .credit       (credit[ref_index]),
-      .overrun      (overrun[ref_index])
+      .overrun       (overrun[ref_index]),
+      .overrun_taken (event_taken)
     );
 
     mc_tap_select u_taps (
diff -ruN a/rtl/mc_ahb_regs.sv b/rtl/mc_ahb_regs.sv
--- a/rtl/mc_ahb_regs.sv
+++ b/rtl/mc_ahb_regs.sv
@@ -2,7 +2,9 @@
 // and read data is registered at the end of the address phase from the values
 // that the registers will hold after the write in flight, so a read always
 // sees every earlier write. A COMMIT while the handshake is busy gets the
-// two-cycle ERROR response and changes nothing.
+// two-cycle ERROR response and changes nothing. The core event flags in STATUS
+// are sticky here: a core event arriving from the handshake sets one, a
+// write of one clears it, and an event in the same cycle wins.
 
 module mc_ahb_regs #(
   parameter int LANES = 2
@@ -35,9 +37,7 @@
   input  logic        status_late,
   input  logic        status_discarded,
   input  logic        status_core_in_reset,
-  input  logic        status_prev_overrun,
-  input  logic        status_next_overrun,
-  input  logic        status_vec_framing
+  input  logic [2:0]  event_arrival
 );
 
   localparam logic [2:0] INDEX_ID = 3'd0;
@@ -47,7 +47,7 @@
   localparam logic [2:0] INDEX_COMMIT = 3'd4;
   localparam logic [2:0] INDEX_STATUS = 3'd5;
 
-  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4D43, 8'h02, 8'(LANES)};
 
   // Address phase
   logic        take;
@@ -70,6 +70,7 @@
   logic [5:0]  limit;
   logic [15:0] frame;
   logic        core_reset;
+  logic [2:0]  core_flags;
 
   logic [7:0]  phase_next;
   logic [7:0]  width_next;
@@ -77,6 +78,7 @@
   logic [5:0]  limit_next;
   logic [15:0] frame_next;
   logic        core_reset_next;
+  logic [2:0]  core_flags_next;
   logic [7:0]  width_written;
   logic [8:0]  height_written;
   logic [5:0]  limit_written;
@@ -133,6 +135,7 @@
     limit_next = limit;
     frame_next = frame;
     core_reset_next = core_reset;
+    core_flags_next = core_flags;
     if (write_done) begin
       case (data_index)
         INDEX_PHASE: begin
@@ -152,14 +155,18 @@
           if (ahb_hwdata[4]) begin
             core_reset_next = 1'b0;
           end
+          core_flags_next = core_flags & ~ahb_hwdata[10:8];
         end
         default: begin
         end
       endcase
     end
-    // A core reset in progress wins over the clear
+    core_flags_next = core_flags_next | event_arrival;
+    // A core reset in progress wins over the clear, and drops every event
+    // from before it
     if (status_core_in_reset) begin
       core_reset_next = 1'b1;
+      core_flags_next = 3'd0;
     end
   end
 
@@ -171,6 +178,7 @@
       limit <= 6'd32;
       frame <= 16'd0;
       core_reset <= 1'b0;
+      core_flags <= 3'd0;
     end else begin
       phase <= phase_next;
       width <= width_next;
@@ -178,6 +186,7 @@
       limit <= limit_next;
       frame <= frame_next;
       core_reset <= core_reset_next;
+      core_flags <= core_flags_next;
     end
   end
 
@@ -208,7 +217,7 @@
         read_value = {16'd0, frame_next};
       end
       INDEX_STATUS: begin
-        read_value = {21'd0, status_vec_framing, status_next_overrun, status_prev_overrun,
+        read_value = {21'd0, core_flags_next,
                       3'd0, core_reset_next, status_discarded, status_late,
                       status_configured, busy | commit};
       end
diff -ruN a/rtl/mc_config_sync.sv b/rtl/mc_config_sync.sv
--- a/rtl/mc_config_sync.sv
+++ b/rtl/mc_config_sync.sv
@@ -3,7 +3,10 @@
 // open, and raises a four-phase request. The core captures the copy, applies
 // it at the first quad of the requested frame (at once when it is not yet
 // configured) and acknowledges with a result that stays put until the next
-// acknowledge. Core status levels go back to hclk through synchronizers.
+// acknowledge. Core events (dropped beats, misplaced vector flags) wait in
+// pending bits in the units and cross to hclk in a second four-phase
+// transfer, whose in-flight mask changes only while no request is open. The
+// configured and reset levels go back to hclk through synchronizers.
 
 module mc_config_sync (
   input  logic        hclk,
@@ -19,9 +22,7 @@
   output logic        status_late,
   output logic        status_discarded,
   output logic        status_core_in_reset,
-  output logic        status_prev_overrun,
-  output logic        status_next_overrun,
-  output logic        status_vec_framing,
+  output logic [2:0]  event_arrival,
 
   input  logic        clk,
   input  logic        rst_n,
@@ -29,6 +30,7 @@
   input  logic        prev_overrun,
   input  logic        next_overrun,
   input  logic        vec_framing,
+  output logic        event_taken,
   output logic        cfg_configured,
   output logic [7:0]  cfg_phase,
   output logic [5:0]  cfg_limit,
@@ -51,7 +53,9 @@
   logic        load;
   logic        committed_clk;
   logic [46:0] committed;
-  logic [4:0]  status_levels;
+  logic [1:0]  status_levels;
+  logic        event_request_seen;
+  logic        event_acknowledge;
 
   // core side
   state_t      state;
@@ -70,6 +74,11 @@
   logic        apply;
   logic        active_load;
   logic        active_clk;
+  logic [2:0]  event_pending;
+  logic        event_launch;
+  logic [2:0]  event_flight;
+  logic        event_request;
+  logic        event_acknowledge_seen;
 
   // Committed copy
   assign load = commit & ~busy;
@@ -120,20 +129,37 @@
 
   // Core status levels
   mc_sync #(
-    .WIDTH       (5),
-    .RESET_VALUE (5'b00001)
+    .WIDTH       (2),
+    .RESET_VALUE (2'b01)
   ) u_status_sync (
     .clk   (hclk),
     .rst_n (hresetn),
-    .d     ({vec_framing, next_overrun, prev_overrun, cfg_configured, rst_n}),
+    .d     ({cfg_configured, rst_n}),
     .q     (status_levels)
   );
 
   assign status_core_in_reset = ~status_levels[0];
   assign status_configured = status_levels[1];
-  assign status_prev_overrun = status_levels[2];
-  assign status_next_overrun = status_levels[3];
-  assign status_vec_framing = status_levels[4];
+
+  // Core events, hclk side
+  mc_sync #(
+    .WIDTH (1)
+  ) u_event_request_sync (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (event_request),
+    .q     (event_request_seen)
+  );
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      event_acknowledge <= 1'b0;
+    end else begin
+      event_acknowledge <= event_request_seen;
+    end
+  end
+
+  assign event_arrival = (event_request_seen & ~event_acknowledge) ? event_flight : 3'd0;
 
   // The request synchronizer has no reset, so that the core sees at the end
   // of its own reset whether a commit is open and discards it.
@@ -237,6 +263,39 @@
     end
   end
 
+  // Core events, core side
+  assign event_pending = {vec_framing, next_overrun, prev_overrun};
+  assign event_launch = ~event_request & ~event_acknowledge_seen & (event_pending != 3'd0);
+  assign event_taken = event_launch;
+
+  always_ff @(posedge clk) begin
+    if (event_launch) begin
+      event_flight <= event_pending;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      event_request <= 1'b0;
+    end else if (event_launch) begin
+      event_request <= 1'b1;
+    end else if (event_acknowledge_seen) begin
+      event_request <= 1'b0;
+    end
+  end
+
+  // The acknowledge synchronizer has no reset and follows hclk through a
+  // core reset. The shortest core reset outlasts the hclk side's drop of an
+  // acknowledge that the reset cut short, so no transfer opens on a stale one.
+  mc_sync #(
+    .WIDTH (1)
+  ) u_event_acknowledge_sync (
+    .clk   (clk),
+    .rst_n (1'b1),
+    .d     (event_acknowledge),
+    .q     (event_acknowledge_seen)
+  );
+
   // Active configuration
   assign active_load = apply | ~rst_n;
 
diff -ruN a/rtl/mc_ref_window.sv b/rtl/mc_ref_window.sv
--- a/rtl/mc_ref_window.sv
+++ b/rtl/mc_ref_window.sv
@@ -22,7 +22,8 @@
   input  logic             slot_release,
   input  logic             slot_index,
   output logic             credit,
-  output logic             overrun
+  output logic             overrun,
+  input  logic             overrun_taken
 );
 
   typedef enum logic [1:0] {
@@ -155,12 +156,14 @@
     assign slot_full[slot] = (slot_state[slot] == FULL);
   end
 
-  // Dropped beats
+  // Dropped beats, pending until the event transfer takes them
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       overrun <= 1'b0;
     end else if (beat_valid && !beat_open) begin
       overrun <= 1'b1;
+    end else if (overrun_taken) begin
+      overrun <= 1'b0;
     end
   end
 
diff -ruN a/rtl/mc_vector_buffer.sv b/rtl/mc_vector_buffer.sv
--- a/rtl/mc_vector_buffer.sv
+++ b/rtl/mc_vector_buffer.sv
@@ -25,7 +25,8 @@
   input  logic        vb_row_end,
   input  logic        vb_frame_end,
 
-  output logic        framing_error
+  output logic        framing_error,
+  input  logic        framing_taken
 );
 
   // Link side
@@ -239,6 +240,9 @@
     if (!rst_n) begin
       framing_error <= 1'b0;
     end else begin
+      if (framing_taken) begin
+        framing_error <= 1'b0;
+      end
       if (write && head_start && write_node != 8'd0) begin
         framing_error <= 1'b1;
       end
