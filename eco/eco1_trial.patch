--- a/rtl/tcu_sequencer.sv
+++ b/rtl/tcu_sequencer.sv
@@ -85,6 +85,9 @@
         logic [2:0]               set;
         logic                     pass_end;
         logic                     set_end;
+        logic [STATES-1:0]        end_state;
+        logic [2:0]               end_number;
+        logic                     breakpoint;
     } part_t;
 
     // Takes the first arc whose condition holds, or keeps the state when none does.
@@ -343,45 +346,76 @@
         relative_step = relative;
     end
 
-    // Both parts for each state that starts them
+    // Both parts for each state that starts them. ECO 1: a breakpoint stops the later slots of its part
+    // from counting, capturing and moving the state.
     always_comb begin
         for (int q = 0; q < STATES; q++) begin
             logic pass;
             logic set;
+            logic blocked;
+            logic [SLOTS-1:0] live;
+
+            live = '0;
+            blocked = 1'b0;
+            for (int s = 1; s < 3; s++) begin
+                live[s] = !blocked;
+                blocked = blocked || relative_step[s][q].breakpoint;
+            end
+            blocked = 1'b0;
+            for (int s = 3; s < SLOTS; s++) begin
+                live[s] = !blocked;
+                blocked = blocked || relative_step[s][q].breakpoint;
+            end
 
             middle_parts[q] = '0;
             late_parts[q] = '0;
             for (int k = 0; k < COUNTERS; k++) begin
                 logic [2:0] pair;
+                logic       c1, c2, c3, c4, c5;
 
-                pair = {relative_step[1][q].count[k] && relative_step[2][q].count[k],
-                        relative_step[1][q].count[k] ^ relative_step[2][q].count[k],
-                        !relative_step[1][q].count[k] && !relative_step[2][q].count[k]};
+                c1 = relative_step[1][q].count[k] && live[1];
+                c2 = relative_step[2][q].count[k] && live[2];
+                c3 = relative_step[3][q].count[k] && live[3];
+                c4 = relative_step[4][q].count[k] && live[4];
+                c5 = relative_step[5][q].count[k] && live[5];
+                pair = {c1 && c2, c1 ^ c2, !c1 && !c2};
                 middle_parts[q].count[k] = {1'b0, pair};
-                pair = {relative_step[3][q].count[k] && relative_step[4][q].count[k],
-                        relative_step[3][q].count[k] ^ relative_step[4][q].count[k],
-                        !relative_step[3][q].count[k] && !relative_step[4][q].count[k]};
-                late_parts[q].count[k] = relative_step[5][q].count[k] ? {pair, 1'b0} : {1'b0, pair};
+                pair = {c3 && c4, c3 ^ c4, !c3 && !c4};
+                late_parts[q].count[k] = c5 ? {pair, 1'b0} : {1'b0, pair};
             end
 
             pass = 1'b1;
             set = 1'b0;
+            middle_parts[q].end_state = STATES'(1) << q;
+            middle_parts[q].end_number = 3'(q);
             for (int s = 1; s < 3; s++) begin
-                middle_parts[q].pass[s-1] = pass;
-                middle_parts[q].set[s-1] = set || relative_step[s][q].arm;
-                set = (set || relative_step[s][q].arm) && !relative_step[s][q].stop;
-                pass = pass && !relative_step[s][q].stop;
+                middle_parts[q].pass[s-1] = pass && live[s];
+                middle_parts[q].set[s-1] = (set || relative_step[s][q].arm) && live[s];
+                if (live[s]) begin
+                    set = (set || relative_step[s][q].arm) && !relative_step[s][q].stop;
+                    pass = pass && !relative_step[s][q].stop;
+                    middle_parts[q].end_state = relative_step[s][q].next_state;
+                    middle_parts[q].end_number = relative_step[s][q].number;
+                    middle_parts[q].breakpoint |= relative_step[s][q].breakpoint;
+                end
             end
             middle_parts[q].pass_end = pass;
             middle_parts[q].set_end = set;
 
             pass = 1'b1;
             set = 1'b0;
+            late_parts[q].end_state = STATES'(1) << q;
+            late_parts[q].end_number = 3'(q);
             for (int s = 3; s < SLOTS; s++) begin
-                late_parts[q].pass[s-3] = pass;
-                late_parts[q].set[s-3] = set || relative_step[s][q].arm;
-                set = (set || relative_step[s][q].arm) && !relative_step[s][q].stop;
-                pass = pass && !relative_step[s][q].stop;
+                late_parts[q].pass[s-3] = pass && live[s];
+                late_parts[q].set[s-3] = (set || relative_step[s][q].arm) && live[s];
+                if (live[s]) begin
+                    set = (set || relative_step[s][q].arm) && !relative_step[s][q].stop;
+                    pass = pass && !relative_step[s][q].stop;
+                    late_parts[q].end_state = relative_step[s][q].next_state;
+                    late_parts[q].end_number = relative_step[s][q].number;
+                    late_parts[q].breakpoint |= relative_step[s][q].breakpoint;
+                end
             end
             late_parts[q].pass_end = pass;
             late_parts[q].set_end = set;
@@ -408,29 +442,53 @@
         assign slot_breakpoint[s] = slot_step[s].breakpoint;
     end
 
+    // ECO 1: a breakpoint in slot 0 stops both parts, one in slots 1 and 2 the last part.
+    logic              middle_blocked;
+    logic              late_blocked;
+    logic [STATES-1:0] state_final;
+    logic [2:0]        number_final;
+
+    assign middle_blocked = slot_step[0].breakpoint;
+    assign late_blocked = slot_step[0].breakpoint || middle.breakpoint;
+
+    always_comb begin
+        if (slot_step[0].breakpoint) begin
+            state_final = slot_step[0].next_state;
+            number_final = slot_step[0].number;
+        end else if (middle.breakpoint) begin
+            state_final = middle.end_state;
+            number_final = middle.end_number;
+        end else begin
+            state_final = late.end_state;
+            number_final = late.end_number;
+        end
+    end
+
     // Capture: on before slot 1 and before slot 3, then each slot and after the group
     assign capture_first = (capture_start || slot_step[0].arm) && !slot_step[0].stop;
-    assign capture_middle = (capture_first && middle.pass_end) || middle.set_end;
+    assign capture_middle = middle_blocked ? capture_first : (capture_first && middle.pass_end) || middle.set_end;
     assign capture_next[0] = slot_valid[0] && (capture_start || slot_step[0].arm);
     for (genvar s = 1; s < 3; s++) begin : g_capture_middle
-        assign capture_next[s] = slot_valid[s] && ((capture_first && middle.pass[s-1]) || middle.set[s-1]);
+        assign capture_next[s] = !middle_blocked && slot_valid[s]
+            && ((capture_first && middle.pass[s-1]) || middle.set[s-1]);
     end
     for (genvar s = 3; s < SLOTS; s++) begin : g_capture_late
-        assign capture_next[s] = slot_valid[s] && ((capture_middle && late.pass[s-3]) || late.set[s-3]);
+        assign capture_next[s] = !late_blocked && slot_valid[s]
+            && ((capture_middle && late.pass[s-3]) || late.set[s-3]);
     end
-    assign capture_on_next = (capture_middle && late.pass_end) || late.set_end;
+    assign capture_on_next = late_blocked ? capture_middle : (capture_middle && late.pass_end) || late.set_end;
 
     // Counted slots of each counter
     always_comb begin
         for (int k = 0; k < COUNTERS; k++) begin
             count_first[k] = slot_step[0].count[k];
-            count_middle[k] = middle.count[k][2:0];
-            count_late[k] = late.count[k];
+            count_middle[k] = middle_blocked ? 3'b001 : middle.count[k][2:0];
+            count_late[k] = late_blocked ? 4'b0001 : late.count[k];
         end
     end
 
     // Number of the state after the group
-    assign seq_state_next = slot_step[SLOTS-1].number;
+    assign seq_state_next = number_final;
 
     // Lowest breakpoint slot
     always_comb begin
@@ -452,7 +510,7 @@
             bp_req <= 1'b0;
             bp_slot <= '0;
         end else begin
-            state <= state_after[SLOTS-1];
+            state <= state_final;
             seq_state <= seq_state_next;
             capture <= capture_next;
             capture_on <= capture_on_next;
