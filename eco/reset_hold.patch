--- a/rtl/mfc_egress.sv
+++ b/rtl/mfc_egress.sv
@@ -14,6 +14,7 @@
 );
 
   logic        load;
+  logic        show;
   logic        result_clk;
   logic        saturated;
   logic        result_end;
@@ -23,22 +24,27 @@
 
   assign load = !stall & result_valid_s30;
 
+  // A result is shown in a cycle in which stage 30 moves on out of reset. The rst_n port term
+  // drops it in the first cycle of the internal reset; during a reset of one cycle stage 30 is
+  // still valid, and the reset_active term keeps that result in.
+  assign show = load & rst_n & !reset_active;
+
   // SATURATION FLAG
   // A window sum never reaches the lower limit of the score, so only the upper one is flagged.
   // Index 7 with the upper limit is the empty mask, not a saturated score.
   assign saturated = (score_s30 == 16'h7fff) & (index_s30 != 3'h7);
 
   // OUTPUT VALID
-  // The rst_n port term drops out_valid in the first cycle of the internal reset. During a reset
-  // of one cycle stage 30 is still valid, and the reset_active term keeps that result in.
   always_ff @(posedge clk) begin
-    out_valid <= load & rst_n & !reset_active;
+    out_valid <= show;
   end
 
   // RESULT REGISTER
+  // Loaded only with out_valid, so that out_data holds the last result shown while out_valid is
+  // low, through a reset too.
   mfc_clock_gate u_result_gate (
     .clk         (clk),
-    .enable      (load),
+    .enable      (show),
     .test_enable (scan_en),
     .gated_clk   (result_clk)
   );
--- a/tb/mfc_tb.sv
+++ b/tb/mfc_tb.sv
@@ -84,6 +84,8 @@
   int phase_stream [8];
   int phase_end [8];
   int phase_trigger_percent [8];
+  int phase_reset_cycles [8];  // rst_n low cycles of the reset that ends a phase
+  bit phase_on_result [8];     // out_ready high and no gaps, and the reset starts as a result leaves
 
   // RUN SETTINGS
   string test_name;
@@ -319,6 +321,7 @@
   bit  shown_held;           // a result has been shown
   int  saturated_results;
   int  saturated_held_cycles; // stall cycles with a saturated result held on out_data
+  int  resets_on_result;      // resets started with a result leaving and out_ready high the cycle before
   logic drive_reset;
   logic drive_ready;
   logic drive_valid;
@@ -474,8 +477,9 @@
     drive_reset = 1'b0;
     drive_valid = 1'b0;
     reset_start_cycle = cycle + 1;
+    if (phase_on_result[phase] && out_valid === 1'b1 && ready_last) resets_on_result = resets_on_result + 1;
     $display("mfc_tb: rst_n low in cycles %0d to %0d, %0d beats of %s taken, %0d results seen, %0d in flight",
-             reset_start_cycle, reset_start_cycle + RESET_CYCLES - 1, stream_accepted, stream_name[stream], result_index,
+             reset_start_cycle, reset_start_cycle + phase_reset_cycles[phase] - 1, stream_accepted, stream_name[stream], result_index,
              queue_count);
     start_phase(phase + 1);
   endfunction
@@ -516,6 +520,10 @@
     share_target_permille = 400;
     phase_end[0] = END_COMPLETE;
     phase_trigger_percent[0] = 0;
+    for (int index = 0; index < 8; index++) begin
+      phase_reset_cycles[index] = RESET_CYCLES;
+      phase_on_result[index] = 1'b0;
+    end
     stream_total = 1;
     stream_name[0] = test_name;
     phase_stream[0] = 0;
@@ -561,9 +569,21 @@
       phase_stream[3] = 1;
       phase_end[3] = END_RESET_BUSY;
       phase_trigger_percent[3] = 50;
-      phase_stream[4] = 1;
-      phase_end[4] = END_COMPLETE;
-      phase_trigger_percent[4] = 0;
+      // Then results leave in every cycle, and resets of one and then two cycles start in a cycle
+      // in which a result leaves: out_data must keep that result through the reset and after it.
+      phase_stream[4] = 0;
+      phase_end[4] = END_RESET_BUSY;
+      phase_trigger_percent[4] = 50;
+      phase_reset_cycles[4] = 1;
+      phase_on_result[4] = 1'b1;
+      phase_stream[5] = 1;
+      phase_end[5] = END_RESET_BUSY;
+      phase_trigger_percent[5] = 50;
+      phase_reset_cycles[5] = 2;
+      phase_on_result[5] = 1'b1;
+      phase_stream[6] = 1;
+      phase_end[6] = END_COMPLETE;
+      phase_trigger_percent[6] = 0;
     end else begin
       $display("ERROR: unknown test '%s'", test_name);
       return 1'b0;
@@ -603,6 +623,7 @@
     shown_held = 1'b0;
     saturated_results = 0;
     saturated_held_cycles = 0;
+    resets_on_result = 0;
     drive_reset = 1'b0;
     drive_ready = 1'b1;
     drive_valid = 1'b0;
@@ -767,6 +788,7 @@
 
       STEP_PLAY: begin
         drive_ready = next_ready();
+        if (phase_on_result[phase]) drive_ready = 1'b1;
         if (phase > 0 && step_count <= READY_LOW_AFTER_RESET) begin
           if (phase_end[phase - 1] == END_RESET_HOLD_LOW) drive_ready = 1'b0;
           if (phase_end[phase - 1] == END_RESET_READY_LATE) drive_ready = 1'b1;
@@ -777,13 +799,14 @@
           drive_beat(1'b0, 1'b0);
           first_beat_due = phase > 0 && phase_end[phase - 1] == END_RESET_READY_LATE;
         end else begin
-          drive_beat(transfer, 1'b1);
+          drive_beat(transfer, !phase_on_result[phase]);
         end
 
         if (phase_end[phase] == END_RESET_HOLD_LOW || phase_end[phase] == END_RESET_READY_LATE
             || phase_end[phase] == END_RESET_BUSY) begin
           if (stream_accepted * 100 >= phase_trigger_percent[phase] * stream_beat_count[stream]
-              && geometry_in_stripe && geometry_y >= 1 && queue_count >= 8 && result_index >= 1) begin
+              && geometry_in_stripe && geometry_y >= 1 && queue_count >= 8 && result_index >= 1
+              && (!phase_on_result[phase] || (out_valid === 1'b1 && ready_last))) begin
             if (phase_end[phase] == END_RESET_BUSY) begin
               drive_ready = 1'b1;
               start_reset();
@@ -832,9 +855,9 @@
         drive_valid = 1'b0;
         last_progress_cycle = cycle;
         if (phase_end[phase - 1] == END_RESET_HOLD_LOW) drive_ready = 1'b0;
-        else if (phase_end[phase - 1] == END_RESET_READY_LATE) drive_ready = step_count >= RESET_CYCLES - 1;
+        else if (phase_end[phase - 1] == END_RESET_READY_LATE) drive_ready = step_count >= phase_reset_cycles[phase - 1] - 1;
         else drive_ready = 1'b1;
-        if (step_count >= RESET_CYCLES) release_reset();
+        if (step_count >= phase_reset_cycles[phase - 1]) release_reset();
       end
 
       default: begin
@@ -870,6 +893,10 @@
     if (test_name == "saturation_flag" && saturated_held_cycles == 0) begin
       report_error("no saturated result was held on out_data through a stall");
     end
+    if (test_name == "reset" && resets_on_result < 2) begin
+      report_error($sformatf("%0d of the two resets with out_ready high started while a result was leaving",
+                             resets_on_result));
+    end
     if (is_workload && latency_free_count != results_total) begin
       report_error($sformatf("%0d of %0d workload results saw a stall", results_total - latency_free_count, results_total));
     end
