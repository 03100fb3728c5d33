diff -ruN base/rtl/tcu_breakpoint_stop.sv eco1/rtl/tcu_breakpoint_stop.sv
--- base/rtl/tcu_breakpoint_stop.sv
+++ eco1/rtl/tcu_breakpoint_stop.sv
@@ -0,0 +1,69 @@
+// End of the walk in revision eco1: the first breakpoint of a group stops the slots after it. Their
+// count flags and capture are masked by the walk's open flags (no breakpoint before the slot), and the
+// state and capture state after the group are those after the breakpoint's slot.
+module tcu_breakpoint_stop
+    import tcu_pkg::*;
+(
+    input  logic [STATES-1:0]         state_after [SLOTS],
+    input  logic [SLOTS-1:0]          slot_breakpoint,
+    input  logic [SLOTS-1:1]          slot_open,
+    input  logic [SLOTS-2:0]          capture_after,
+    input  logic [SLOTS-1:0]          capture_next,
+    input  logic                      capture_on_next,
+    input  logic [COUNTERS-1:0]       count_slot1,
+    input  logic [COUNTERS-1:0]       count_slot2,
+    input  logic [COUNTERS-1:0]       count_slot3,
+    input  logic [COUNTERS-1:0]       count_slot4,
+    input  logic [COUNTERS-1:0]       count_slot5,
+
+    output logic [STATES-1:0]         stopped_state,
+    output logic [SLOTS-1:1]          stopped_capture,
+    output logic                      stopped_capture_on,
+    output logic [COUNTERS-1:0]       stopped_slot1,
+    output logic [COUNTERS-1:0]       stopped_slot2,
+    output logic [COUNTERS-1:0]       stopped_slot3,
+    output logic [COUNTERS-1:0]       stopped_slot4,
+    output logic [COUNTERS-1:0]       stopped_slot5
+);
+
+    // Walked slots and the first breakpoint
+    logic [SLOTS-1:0]  walked;
+    logic [SLOTS-2:0]  first;
+    logic [STATES-1:0] state_at_stop;
+
+    assign walked = {slot_open, 1'b1};
+
+    always_comb begin
+        for (int s = 0; s < SLOTS - 1; s++) begin
+            first[s] = walked[s] && slot_breakpoint[s];
+        end
+    end
+
+    // State at a stop
+    always_comb begin
+        state_at_stop = '0;
+        for (int s = 0; s < SLOTS - 1; s++) begin
+            state_at_stop |= first[s] ? state_after[s] : '0;
+        end
+    end
+
+    // State and capture after the group
+    always_comb begin
+        stopped_state = walked[SLOTS-1] ? state_after[SLOTS-1] : state_at_stop;
+        stopped_capture_on = walked[SLOTS-1] && capture_on_next;
+        for (int s = 0; s < SLOTS - 1; s++) begin
+            stopped_capture_on |= first[s] && capture_after[s];
+        end
+        for (int s = 1; s < SLOTS; s++) begin
+            stopped_capture[s] = capture_next[s] && walked[s];
+        end
+    end
+
+    // Count flags of the walked slots
+    assign stopped_slot1 = count_slot1 & {COUNTERS{walked[1]}};
+    assign stopped_slot2 = count_slot2 & {COUNTERS{walked[2]}};
+    assign stopped_slot3 = count_slot3 & {COUNTERS{walked[3]}};
+    assign stopped_slot4 = count_slot4 & {COUNTERS{walked[4]}};
+    assign stopped_slot5 = count_slot5 & {COUNTERS{walked[5]}};
+
+endmodule
diff -ruN base/rtl/tcu_sequencer.sv eco1/rtl/tcu_sequencer.sv
--- base/rtl/tcu_sequencer.sv
+++ eco1/rtl/tcu_sequencer.sv
@@ -422,16 +422,48 @@
         end
     end
 
+    // ECO 1: the first breakpoint of a group stops the slots after it
+    logic [STATES-1:0]    stopped_state;
+    logic [SLOTS-1:1]     stopped_capture;
+    logic                 stopped_capture_on;
+    logic [COUNTERS-1:0]  stopped_slot1;
+    logic [COUNTERS-1:0]  stopped_slot2;
+    logic [COUNTERS-1:0]  stopped_slot3;
+    logic [COUNTERS-1:0]  stopped_slot4;
+    logic [COUNTERS-1:0]  stopped_slot5;
+
+    tcu_breakpoint_stop u_breakpoint_stop (
+        .state_after        (state_after),
+        .slot_breakpoint    (slot_breakpoint),
+        .slot_open          (slot_open),
+        .capture_after      (capture_after),
+        .capture_next       (capture_next),
+        .capture_on_next    (capture_on_next),
+        .count_slot1        (count_slot1),
+        .count_slot2        (count_slot2),
+        .count_slot3        (count_slot3),
+        .count_slot4        (count_slot4),
+        .count_slot5        (count_slot5),
+        .stopped_state      (stopped_state),
+        .stopped_capture    (stopped_capture),
+        .stopped_capture_on (stopped_capture_on),
+        .stopped_slot1      (stopped_slot1),
+        .stopped_slot2      (stopped_slot2),
+        .stopped_slot3      (stopped_slot3),
+        .stopped_slot4      (stopped_slot4),
+        .stopped_slot5      (stopped_slot5)
+    );
+
     // Counted slots of each part: the first slot's count, one-hot, moved up by those of the others.
     // ECO 1 masks the slots' count flags, so they stay on this path rather than in the parts.
     always_comb begin
         for (int k = 0; k < COUNTERS; k++) begin
-            middle_count[k] = count_slot2[k] ? {count_slot1[k], !count_slot1[k], 1'b0}
-                                             : {1'b0, count_slot1[k], !count_slot1[k]};
-            case ({count_slot4[k], count_slot5[k]})
-                2'b00:   late_count[k] = {2'b00, count_slot3[k], !count_slot3[k]};
-                2'b11:   late_count[k] = {count_slot3[k], !count_slot3[k], 2'b00};
-                default: late_count[k] = {1'b0, count_slot3[k], !count_slot3[k], 1'b0};
+            middle_count[k] = stopped_slot2[k] ? {stopped_slot1[k], !stopped_slot1[k], 1'b0}
+                                               : {1'b0, stopped_slot1[k], !stopped_slot1[k]};
+            case ({stopped_slot4[k], stopped_slot5[k]})
+                2'b00:   late_count[k] = {2'b00, stopped_slot3[k], !stopped_slot3[k]};
+                2'b11:   late_count[k] = {stopped_slot3[k], !stopped_slot3[k], 2'b00};
+                default: late_count[k] = {1'b0, stopped_slot3[k], !stopped_slot3[k], 1'b0};
             endcase
         end
     end
@@ -487,9 +519,9 @@
             bp_req <= 1'b0;
             bp_slot <= '0;
         end else begin
-            state <= state_after[SLOTS-1];
-            capture <= capture_next;
-            capture_on <= capture_on_next;
+            state <= stopped_state;
+            capture <= {stopped_capture, capture_next[0]};
+            capture_on <= stopped_capture_on;
             bp_req <= slot_breakpoint != '0;
             bp_slot <= bp_slot_next;
         end
diff -ruN base/model/tcu_model.sv eco1/model/tcu_model.sv
--- base/model/tcu_model.sv
+++ eco1/model/tcu_model.sv
@@ -11,6 +11,10 @@
   localparam int LINE_NIBBLES = 64;
   localparam int SYNC_INTERVAL = 32;
 
+  // Revisions of the block
+  localparam int REVISION_BASE = 0;
+  localparam int REVISION_ECO1 = 1;
+
   // Register addresses
   localparam bit [15:0] ID_ADDRESS = 16'h000;
   localparam bit [15:0] CONTROL_ADDRESS = 16'h001;
@@ -371,6 +375,7 @@
   endclass
 
   class tcu_model;
+    static int revision = REVISION_ECO1;
     int num_comparators;
 
     // Configuration and walk state
@@ -607,6 +612,8 @@
       bit condition;
       bit found;
       int stop_slot;
+      int last_walked;
+      bit [5:0] walked;
       bit branch;
       int increment;
       bit [32:0] sum;
@@ -627,7 +634,9 @@
       capture_before = capture;
       flush_waiting_before = packer.flush_waiting();
 
-      for (int i = 0; i < SLOTS; i++) begin
+      // From ECO 1 on, the first breakpoint ends the walk of its group
+      last_walked = SLOTS - 1;
+      for (int i = 0; i <= last_walked; i++) begin
         if (!valid[i]) continue;
         if (!seq_enable) begin
           captured[i] = capture;
@@ -657,14 +666,16 @@
         end
         if (fired[16]) sequencer_counts[fired[20:18]]++;
         if (fired[17]) breakpoints[i] = 1;
+        if (fired[17] && revision >= REVISION_ECO1) last_walked = i;
         state = fired[13:11];
       end
+      walked = 6'h3F >> (SLOTS - 1 - last_walked);
 
       // Counters after the walk
       for (int k = 0; k < COUNTERS; k++) begin
         if (counter_control[k][0]) begin
           if (counter_control[k][1]) increment = sequencer_counts[k];
-          else increment = $countones(match_bits[counter_control[k][6:2]]);
+          else increment = $countones(match_bits[counter_control[k][6:2]] & walked);
           sum = {1'b0, counter_count[k]} + increment;
           counter_count[k] = sum[31:0];
           if (sum[32]) counter_wrap[k] = 1;
diff -ruN base/tb/tcu_tb.sv eco1/tb/tcu_tb.sv
--- base/tb/tcu_tb.sv
+++ eco1/tb/tcu_tb.sv
@@ -68,6 +68,17 @@
   localparam int SOURCE_LOW_PC = 7;
   localparam bit [15:0] STOP_PC = 16'hFACE;
 
+  // Slot kinds of the breakpoint cases. Kind n (1 to 7) is matched on its micro-PC by comparator n - 1.
+  localparam int MARK_PLAIN = 0;
+  localparam int MARK_BREAK = 1;
+  localparam int MARK_ARM = 2;
+  localparam int MARK_STOP = 3;
+  localparam int MARK_COUNT = 4;
+  localparam int MARK_MOVE = 5;
+  localparam int MARK_PROBE = 6;
+  localparam int MARK_OTHER_PROBE = 7;
+  localparam int EVERY_SLOT_COMPARATOR = 7;
+
   typedef struct {
     bit [5:0] valid;
     bit [383:0] records;
@@ -100,6 +111,7 @@
   // Run control
   string test_name;
   string test_names [$];
+  string revision_name;
   int seed;
   real core_period;
   real dbg_phase;
@@ -2310,6 +2322,301 @@
       end
     endtask
 
+    // Breakpoint cases (ECO 1)
+
+    function automatic bit [15:0] marker_pc(int kind);
+      case (kind)
+        MARK_BREAK: return 16'hB000;
+        MARK_ARM: return 16'hA000;
+        MARK_STOP: return 16'h5000;
+        MARK_COUNT: return 16'hC000;
+        MARK_MOVE: return 16'hE000;
+        MARK_PROBE: return 16'h6000;
+        MARK_OTHER_PROBE: return 16'h7000;
+        default: return 16'h0000;
+      endcase
+    endfunction
+
+    // One slot of each kind given, plain slots in micro-PC order, and the case number in every record
+    function automatic group_t marker_group(int kinds [SLOTS], bit [5:0] valid, int label);
+      group_t group;
+      bit [15:0] pc;
+      group.valid = valid;
+      for (int i = 0; i < SLOTS; i++) begin
+        pc = kinds[i] == MARK_PLAIN ? 16'h1000 + 16'(8 * label + i) : marker_pc(kinds[i]);
+        group.records[64*i +: 64] = {pc, 32'h2000_0000 + 32'(label), 8'(i), 8'(kinds[i])};
+      end
+      return group;
+    endfunction
+
+    task automatic marker_comparators();
+      for (int kind = MARK_BREAK; kind <= MARK_OTHER_PROBE; kind++) match_pc(kind - 1, marker_pc(kind));
+      set_comparator(EVERY_SLOT_COMPARATOR, 1, 0, 64'h0, 64'h0, 16'd0, 16'd0);
+    endtask
+
+    // Slot f of each case fires BREAKPOINT, with the actions of the case, and moves to state 1. Slots
+    // before it count, arm or stop, and each of them swaps the state between 0 and 7, which both hold the
+    // breakpoint arc. Slots after it carry markers that state 1 and states 2 to 5 act on, so any slot
+    // walked past the breakpoint moves the state, captures, counts or breaks again. Each counter counts
+    // one kind of slot, or every valid slot, or the COUNT actions.
+    task automatic breakpoint_positions();
+      int kinds [SLOTS];
+      int before_kinds [4] = '{MARK_PLAIN, MARK_COUNT, MARK_ARM, MARK_STOP};
+      int later_kinds [6] = '{MARK_ARM, MARK_STOP, MARK_COUNT, MARK_BREAK, MARK_MOVE, MARK_PLAIN};
+      int counter_kind [COUNTERS] = '{-1, -1, -1, MARK_COUNT, MARK_BREAK, MARK_ARM, MARK_MOVE, MARK_STOP};
+      bit [31:0] words [$];
+      bit [31:0] counts_before [COUNTERS];
+      bit [31:0] expected_delta [COUNTERS];
+      bit [3:0] expected [$];
+      bit [5:0] valid;
+      bit [5:0] expected_captured;
+      bit capture;
+      bit arm;
+      bit stop;
+      bit count;
+      bit capture_before;
+      bit other_late;
+      int f;
+      int index;
+      string label;
+
+      set_counter(0, 1, 1, 0, 0, 32'hFFFF_FFFF);
+      set_counter(1, 1, 1, 0, 0, 32'hFFFF_FFFF);
+      set_counter(2, 1, 0, EVERY_SLOT_COMPARATOR, 0, 32'hFFFF_FFFF);
+      for (int k = 3; k < COUNTERS; k++) set_counter(k, 1, 0, counter_kind[k] - 1, 0, 32'hFFFF_FFFF);
+
+      // States 2 to 6 keep acting on every marker
+      words.delete();
+      for (int q = 2; q < 7; q++) begin
+        words.push_back(arc_word(1, MARK_BREAK - 1, 0, 0, q, 0, 0, 1, 1, 0));
+        words.push_back(arc_word(1, MARK_ARM - 1, 0, 0, q, 1, 0, 0, 0, 0));
+        words.push_back(arc_word(1, MARK_STOP - 1, 0, 0, q, 0, 1, 0, 0, 0));
+        words.push_back(arc_word(1, MARK_COUNT - 1, 0, 0, q, 0, 0, 1, 0, 1));
+      end
+      write_block(ARC_BASE + 8, words[0:15]);
+      write_block(ARC_BASE + 24, words[16:19]);
+      set_arc(0, 1, arc_word(1, MARK_COUNT - 1, 0, 0, 7, 0, 0, 1, 0, 1));
+      set_arc(0, 2, arc_word(1, MARK_ARM - 1, 0, 0, 7, 1, 0, 0, 0, 0));
+      set_arc(0, 3, arc_word(1, MARK_STOP - 1, 0, 0, 7, 0, 1, 0, 0, 0));
+
+      for (int j = 0; j < 72; j++) begin
+        f = j % SLOTS;
+        arm = (j / SLOTS) % 6 inside {1, 4, 5};
+        stop = (j / SLOTS) % 6 inside {2, 4, 5};
+        count = (j / SLOTS) % 6 inside {3, 5};
+        capture_before = j >= 36;
+        other_late = (j / SLOTS + j) % 2 == 1;
+
+        // The breakpoint arcs, and state 1
+        words.delete();
+        if (!other_late) begin
+          words.push_back(arc_word(1, MARK_BREAK - 1, 0, 0, 2, 0, 0, 0, 1, 0));
+          words.push_back(arc_word(1, MARK_ARM - 1, 0, 0, 3, 1, 0, 0, 0, 0));
+          words.push_back(arc_word(1, MARK_STOP - 1, 0, 0, 4, 0, 1, 0, 0, 0));
+          words.push_back(arc_word(1, MARK_COUNT - 1, 0, 0, 5, 0, 0, 1, 0, 1));
+        end else begin
+          words.push_back(arc_word(1, MARK_MOVE - 1, 0, 0, 6, 0, 0, 0, 0, 0));
+          words.push_back(arc_word(1, MARK_ARM - 1, 0, 0, 3, 1, 0, 1, 0, 1));
+          words.push_back(arc_word(1, MARK_STOP - 1, 0, 0, 4, 1, 1, 0, 0, 0));
+          words.push_back(arc_word(1, MARK_BREAK - 1, 0, 0, 5, 0, 0, 1, 1, 0));
+        end
+        write_block(ARC_BASE + 4, words);
+        words.delete();
+        words.push_back(arc_word(1, MARK_BREAK - 1, 0, 0, 1, arm, stop, count, 1, 0));
+        words.push_back(arc_word(1, MARK_COUNT - 1, 0, 0, 0, 0, 0, 1, 0, 1));
+        words.push_back(arc_word(1, MARK_ARM - 1, 0, 0, 0, 1, 0, 0, 0, 0));
+        words.push_back(arc_word(1, MARK_STOP - 1, 0, 0, 0, 0, 1, 0, 0, 0));
+        write_block(ARC_BASE + 28, words);
+        set_arc(0, 0, words[0]);
+        command(SEQ_ENABLE | COMMAND_RESTART | (capture_before ? COMMAND_ARM : 0));
+
+        for (int i = 0; i < SLOTS; i++)
+          kinds[i] = i < f ? before_kinds[(j / SLOTS + i) % 4] : i == f ? MARK_BREAK :
+                     later_kinds[(j / SLOTS + j / 36 + i) % 6];
+        valid = 6'h3F;
+        if (j % 5 == 4) valid[(f + 1 + (j / 5) % 5) % SLOTS] = 1'b0;
+
+        // Slots 0 to f as the base walks them, and nothing after
+        capture = capture_before;
+        expected_captured = 0;
+        for (int k = 0; k < COUNTERS; k++) expected_delta[k] = 0;
+        for (int i = 0; i <= f; i++) begin
+          if (!valid[i]) continue;
+          expected_delta[2]++;
+          for (int k = 3; k < COUNTERS; k++) if (kinds[i] == counter_kind[k]) expected_delta[k]++;
+          if (kinds[i] == MARK_COUNT) expected_delta[1]++;
+          if (kinds[i] == MARK_ARM || (i == f && arm)) capture = 1;
+          expected_captured[i] = capture;
+          if (kinds[i] == MARK_STOP || (i == f && stop)) capture = 0;
+        end
+        if (count) expected_delta[0]++;
+
+        for (int k = 0; k < COUNTERS; k++) counts_before[k] = model.counter_count[k];
+        index = model.group_captured.size();
+        label = $sformatf("breakpoint at slot %0d, case %0d", f, j);
+        script.push_back(marker_group(kinds, valid, j));
+        expected.delete();
+        expected.push_back({1'b1, 3'(f)});
+        run_script(label, expected);
+        idle_groups(4);
+        if (model.group_captured[index] != expected_captured)
+          error($sformatf("model: %s captures %b, the case needs %b", label, model.group_captured[index],
+                          expected_captured));
+        if (model.state != 1 || model.capture != capture)
+          error($sformatf("model: %s leaves state %0d capture %b, the case needs state 1 capture %b", label,
+                          model.state, model.capture, capture));
+        for (int k = 0; k < COUNTERS; k++)
+          if (model.counter_count[k] - counts_before[k] != expected_delta[k])
+            error($sformatf("model: %s adds %0d to counter %0d, the case needs %0d", label,
+                            model.counter_count[k] - counts_before[k], k, expected_delta[k]));
+        check_register_block(STATUS_ADDRESS, 1);
+        check_register_block(COUNTER_BASE, 16);
+        check_register_block(COUNTER_BASE + 16, 16);
+      end
+    endtask
+
+    // Events left by a group with a breakpoint, seen by the group right after it. Probes in state 1 break
+    // on the event of counter 0 or 1 and on that of counter 3. Counter 0 counts the breakpoint's own COUNT
+    // action, counter 1 the COUNT markers, and counter 3 matches them. The threshold of counter 1 sits at
+    // what slots 0 to f give or one above, and counter 3 ends one or no step short of 0xFFFF_FFFF, so a
+    // slot counted after f raises an event or wraps. A move marker after f would take the walk to state 2,
+    // where the probe breaks on no event. COUNT markers before f swap the state between 0 and 6, which
+    // both hold the breakpoint arc.
+    task automatic breakpoint_events();
+      int kinds [SLOTS];
+      int follow [SLOTS];
+      bit [3:0] expected [$];
+      bit [31:0] threshold;
+      bit [31:0] start;
+      bit [2:0] probe_slot;
+      bit [2:0] other_slot;
+      bit with_count;
+      bit event_zero;
+      bit event_one;
+      bit event_three;
+      bit event_probe;
+      int probe_counter;
+      int counted_early;
+      int f;
+
+      clear_arcs();
+      for (int k = 0; k < COUNTERS; k++) set_counter(k, 0, 0, 31, 0, 32'hFFFF_FFFF);
+      set_arc(0, 1, arc_word(1, MARK_COUNT - 1, 0, 0, 6, 0, 0, 1, 0, 1));
+      set_arc(6, 1, arc_word(1, MARK_COUNT - 1, 0, 0, 0, 0, 0, 1, 0, 1));
+      set_arc(1, 0, arc_word(1, MARK_COUNT - 1, 0, 0, 1, 0, 0, 1, 0, 1));
+      set_arc(1, 1, arc_word(1, MARK_MOVE - 1, 0, 0, 2, 0, 0, 0, 0, 0));
+      set_arc(1, 3, arc_word(1, MARK_OTHER_PROBE - 1, 1, 3, 1, 0, 0, 0, 1, 0));
+      set_arc(2, 0, arc_word(1, MARK_PROBE - 1, 0, 0, 2, 0, 0, 0, 1, 0));
+
+      for (int c = 0; c < 24; c++) begin
+        f = c % SLOTS;
+        with_count = (c / 2) % 2 == 1;
+        probe_counter = (c / SLOTS) % 2 == 0 ? 1 : 0;
+        counted_early = 0;
+        for (int i = 0; i < SLOTS; i++) begin
+          kinds[i] = i < f ? ((c + i) % 2 == 0 ? MARK_COUNT : MARK_PLAIN) : i == f ? MARK_BREAK : MARK_COUNT;
+          if (i < f && kinds[i] == MARK_COUNT) counted_early++;
+        end
+        if (c % 3 == 1 && f < 4) kinds[5] = MARK_MOVE;
+
+        set_arc(0, 0, arc_word(1, MARK_BREAK - 1, 0, 0, 1, 0, 0, with_count, 1, 0));
+        set_arc(6, 0, arc_word(1, MARK_BREAK - 1, 0, 0, 1, 0, 0, with_count, 1, 0));
+        set_arc(1, 2, arc_word(1, MARK_PROBE - 1, 1, probe_counter, 1, 0, 0, 0, 1, 0));
+        set_counter(0, 1, 1, 0, 0, 1);
+        threshold = (c / 12) % 2 == 0 ? 32'(counted_early + 1) : 32'(counted_early);
+        set_counter(1, 1, 1, 0, 0, threshold);
+        start = 32'hFFFF_FFFF - 32'(counted_early) - ((c / 3) % 2 == 0 ? 32'd1 : 32'd0);
+        set_counter(3, 1, 0, MARK_COUNT - 1, start, 32'hFFFF_FFFF);
+        command(SEQ_ENABLE | COMMAND_RESTART);
+
+        // Events after slots 0 to f alone
+        event_zero = with_count;
+        event_one = counted_early >= threshold;
+        event_three = (c / 3) % 2 == 1;
+        event_probe = probe_counter == 1 ? event_one : event_zero;
+        probe_slot = c % 2 == 0 ? 3'd0 : 3'd3;
+        other_slot = c % 2 == 0 ? 3'd3 : 3'd0;
+        for (int i = 0; i < SLOTS; i++) follow[i] = MARK_PLAIN;
+        follow[probe_slot] = MARK_PROBE;
+        follow[other_slot] = MARK_OTHER_PROBE;
+
+        script.push_back(marker_group(kinds, 6'h3F, 100 + 2 * c));
+        script.push_back(marker_group(follow, 6'h3F, 101 + 2 * c));
+        expected.delete();
+        expected.push_back({1'b1, 3'(f)});
+        if (event_probe && (probe_slot == 0 || !event_three)) expected.push_back({1'b1, probe_slot});
+        else if (event_three) expected.push_back({1'b1, other_slot});
+        else expected.push_back(4'b0000);
+        run_script($sformatf("events after a breakpoint at slot %0d, case %0d", f, c), expected);
+        idle_groups(4);
+        check_register_block(STATUS_ADDRESS, 1);
+        check_register_block(COUNTER_BASE, 16);
+      end
+    endtask
+
+    // Long records with a breakpoint in some groups, more than the packer takes: slots after a breakpoint
+    // are no records, so the overflow items count only slots up to it
+    task automatic breakpoint_losses();
+      group_t group;
+      int f;
+      clear_arcs();
+      set_arc(0, 0, arc_word(1, MARK_BREAK - 1, 0, 0, 0, 0, 0, 0, 1, 0));
+      command(SEQ_ENABLE | COMMAND_RESTART | COMMAND_ARM);
+      for (int g = 0; g < 240; g++) begin
+        f = g % 8;
+        group.valid = 6'h3F;
+        for (int i = 0; i < SLOTS; i++) begin
+          previous_record = shaped_record(previous_record, 17);
+          if (i == f) previous_record[63:48] = marker_pc(MARK_BREAK);
+          else if (previous_record[63:48] == marker_pc(MARK_BREAK)) previous_record[63:48] = 16'h0001;
+          group.records[64*i +: 64] = previous_record;
+        end
+        script.push_back(group);
+      end
+      wait_script();
+      idle_groups(16);
+      command(SEQ_ENABLE | COMMAND_STOP);
+      check_trace("breakpoints under overload", 0);
+      if (trace_check.overflow_items == 0) error("breakpoint walk: no group was dropped under overload");
+    endtask
+
+    // ECO 1: the first breakpoint of a group ends its walk
+    task automatic run_breakpoint_walk();
+      int kinds [SLOTS];
+      bit [3:0] expected [$];
+      int index;
+
+      setup_link(10, 90);
+      command(SEQ_ENABLE | COMMAND_RESTART);
+      clear_arcs();
+      idle_groups(8);
+      clear_trace();
+      marker_comparators();
+      breakpoint_positions();
+      breakpoint_events();
+
+      // With the sequencer disabled nothing fires, so every slot is captured and counted
+      set_counter(2, 1, 0, EVERY_SLOT_COMPARATOR, 0, 32'hFFFF_FFFF);
+      set_counter(3, 1, 0, MARK_COUNT - 1, 0, 32'hFFFF_FFFF);
+      set_arc(0, 0, arc_word(1, MARK_BREAK - 1, 0, 0, 1, 0, 1, 1, 1, 0));
+      command(COMMAND_RESTART | COMMAND_ARM);
+      kinds = '{MARK_PLAIN, MARK_BREAK, MARK_COUNT, MARK_BREAK, MARK_PLAIN, MARK_COUNT};
+      index = model.group_captured.size();
+      script.push_back(marker_group(kinds, 6'h3F, 200));
+      expected = '{4'b0000};
+      run_script("breakpoint with the sequencer disabled", expected);
+      idle_groups(4);
+      if (model.group_captured[index] != 6'h3F || model.counter_count[2] != 6 || model.counter_count[3] != 2)
+        error("model: with the sequencer disabled a breakpoint marker changes the walk");
+      check_register_block(STATUS_ADDRESS, 1);
+      check_register_block(COUNTER_BASE, 16);
+      command(COMMAND_STOP);
+      command(SEQ_ENABLE | COMMAND_RESTART);
+      check_trace("breakpoint walk", 1);
+
+      breakpoint_losses();
+    endtask
+
     // Configuration rewritten while capture stays on
     task automatic run_config();
       bit [31:0] word;
@@ -3138,6 +3445,19 @@
     random = new(64'(seed) * 64'd1000003 + 64'(test_names[0].len()) * 64'd7919 + 64'(test_names[0].getc(0)));
     trace_check = new();
     tasks = new();
+
+    // The revision that the model follows, by default the latest
+    if ($value$plusargs("revision=%s", revision_name)) begin
+      case (revision_name)
+        "base": tcu_model::revision = REVISION_BASE;
+        "eco1": tcu_model::revision = REVISION_ECO1;
+        default: begin
+          tasks.error($sformatf("unknown revision %s", revision_name));
+          tasks.finish_run();
+        end
+      endcase
+    end
+
     tasks.start_run();
     foreach (test_names[t]) begin
       case (test_names[t])
@@ -3156,6 +3476,7 @@
         "lost_saturation": tasks.run_lost_saturation();
         "sync_budget": tasks.run_sync_budget();
         "rewrite": tasks.run_rewrite();
+        "breakpoint_walk": tasks.run_breakpoint_walk();
         default: tasks.error($sformatf("unknown test %s", test_names[t]));
       endcase
     end
diff -ruN base/design.json eco1/design.json
--- base/design.json
+++ eco1/design.json
@@ -10,6 +10,7 @@
     "rtl/tcu_async_fifo.sv",
     "rtl/tcu_ingress.sv",
     "rtl/tcu_comparator.sv",
+    "rtl/tcu_breakpoint_stop.sv",
     "rtl/tcu_sequencer.sv",
     "rtl/tcu_counter.sv",
     "rtl/tcu_compressor.sv",
@@ -59,7 +60,7 @@
       "+test=overload +seed=3",
       "+test=comparators +seed=4",
       "+test=counters +seed=5",
-      "+test=sequencer +seed=6",
+      "+test=sequencer+breakpoint_walk +seed=6",
       "+test=config+rewrite +seed=7",
       "+test=link +seed=8",
       "+test=core_reset +seed=9",
@@ -89,4 +90,4 @@
     "kind": "own",
     "documents": []
   }
-}
\ No newline at end of file
+}
