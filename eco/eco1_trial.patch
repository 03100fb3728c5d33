--- a/rtl/tcu_sequencer.sv
+++ b/rtl/tcu_sequencer.sv
@@ -306,20 +306,31 @@
         assign slot_breakpoint[s] = slot_step[s].breakpoint;
     end
 
+    logic [SLOTS-1:0] slot_blocked;
+    logic [STATES-1:0] state_final;
+    always_comb begin
+        slot_blocked[0] = 1'b0;
+        for (int s = 1; s < SLOTS; s++) slot_blocked[s] = slot_blocked[s-1] || slot_breakpoint[s-1];
+        state_final = state_after[SLOTS-1];
+        for (int s = SLOTS - 2; s >= 0; s--) begin
+            if (slot_breakpoint[s]) state_final = state_after[s];
+        end
+    end
+
     // Capture
     assign capture_before[0] = capture_start;
 
     for (genvar s = 0; s < SLOTS; s++) begin : g_capture
-        assign capture_next[s] = slot_valid[s] && (capture_before[s] || slot_step[s].arm);
-        assign capture_before[s+1] = (capture_before[s] || slot_step[s].arm) && !slot_step[s].stop;
+        assign capture_next[s] = !slot_blocked[s] && slot_valid[s] && (capture_before[s] || slot_step[s].arm);
+        assign capture_before[s+1] = slot_blocked[s] ? capture_before[s] : (capture_before[s] || slot_step[s].arm) && !slot_step[s].stop;
     end
 
     // Counter increments
     always_comb begin
         for (int k = 0; k < COUNTERS; k++) begin
             for (int s = 0; s < SLOTS; s++) begin
-                count_slots[k][s] = (slot_step[s].count[k] && action_counters[k])
-                    || (counter_enable[k] && !counter_source[k] && counter_match[k][s]);
+                count_slots[k][s] = !slot_blocked[s] && ((slot_step[s].count[k] && action_counters[k])
+                    || (counter_enable[k] && !counter_source[k] && counter_match[k][s]));
             end
         end
     end
@@ -328,7 +339,7 @@
     always_comb begin
         seq_state_next = '0;
         for (int q = 0; q < STATES; q++) begin
-            seq_state_next |= state_after[SLOTS-1][q] ? 3'(q) : 3'd0;
+            seq_state_next |= state_final[q] ? 3'(q) : 3'd0;
         end
     end
 
@@ -352,7 +363,7 @@
             bp_req <= 1'b0;
             bp_slot <= '0;
         end else begin
-            state <= state_after[SLOTS-1];
+            state <= state_final;
             seq_state <= seq_state_next;
             capture <= capture_next;
             capture_on <= capture_before[SLOTS];
