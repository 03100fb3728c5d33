diff -ruN eco1/rtl/tcu.sv eco2/rtl/tcu.sv
--- eco1/rtl/tcu.sv
+++ eco2/rtl/tcu.sv
@@ -137,6 +137,8 @@
     logic [COUNTERS-1:0]            counter_source;
     logic [COUNTERS-1:0][4:0]       counter_comparator;
     logic [COUNTERS-1:0]            counter_enable;
+    logic [COUNTERS-1:0]            read_held_count;
+    logic [COUNTERS-1:0]            read_hold;
     logic                           seq_enable;
     logic                           cmd_restart;
     logic                           cmd_arm;
@@ -202,7 +204,9 @@
             .counter_written_event (counter_written_event[k]),
             .counter_source     (counter_source[k]),
             .counter_comparator (counter_comparator[k]),
-            .counter_enable     (counter_enable[k])
+            .counter_enable     (counter_enable[k]),
+            .read_held_count    (read_held_count[k]),
+            .read_hold          (read_hold[k])
         );
     end
 
@@ -316,6 +320,8 @@
         .bus_wdata         (bus_wdata),
         .bus_rdata         (bus_rdata),
         .bus_hit           (bus_hit),
+        .read_held_count   (read_held_count),
+        .read_hold         (read_hold),
         .seq_enable        (seq_enable),
         .cmd_restart       (cmd_restart),
         .cmd_arm           (cmd_arm),
diff -ruN eco1/rtl/tcu_config.sv eco2/rtl/tcu_config.sv
--- eco1/rtl/tcu_config.sv
+++ eco2/rtl/tcu_config.sv
@@ -34,6 +34,8 @@
     output logic [31:0]                             bus_wdata,
     input  logic [UNITS-1:0][31:0]                  bus_rdata,
     input  logic [UNITS-1:0]                        bus_hit,
+    input  logic [COUNTERS-1:0]                     read_held_count,
+    input  logic [COUNTERS-1:0]                     read_hold,
 
     // Sequencer
     output logic                                    seq_enable,
@@ -379,6 +381,16 @@
         end
     end
 
+    // ECO 2: held counts read as all ones, and HOLD reads back
+    logic [31:0] held_rdata;
+
+    tcu_read_hold u_read_hold (
+        .unit_rdata      (unit_rdata),
+        .read_held_count (read_held_count),
+        .read_hold       (read_hold),
+        .held_rdata      (held_rdata)
+    );
+
     // The units answer only in the cycle after an access and clear their answer in the next, so the
     // return registers take it in the cycles of bus_valid_delayed and return_valid alone.
     logic return_clk;
@@ -391,7 +403,7 @@
     );
 
     always_ff @(posedge return_clk) begin
-        return_data <= unit_rdata;
+        return_data <= held_rdata;
         return_hit <= unit_hit;
     end
 
diff -ruN eco1/rtl/tcu_count_hold.sv eco2/rtl/tcu_count_hold.sv
--- eco1/rtl/tcu_count_hold.sv
+++ eco2/rtl/tcu_count_hold.sv
@@ -0,0 +1,64 @@
+// HOLD bit of a counter in revision eco2. With HOLD set, an update that wraps the count leaves it held
+// at 0xFFFFFFFF until COUNT is written: the event need drops to 0 (the count is at or above any
+// threshold), and reads of COUNT return all ones by a flag that the read data joins in the
+// configuration unit. The count registers themselves go on as in the base, unseen while held.
+module tcu_count_hold (
+    input  logic       clk,
+    input  logic       config_clk,
+    input  logic       rst,
+
+    input  logic       hold_written,
+    input  logic [1:0] offset,
+    input  logic       read_select,
+    input  logic       write_select,
+    input  logic       write_control,
+    input  logic       update_wrap,
+    input  logic [2:0] walk_need,
+    input  logic       written_event,
+
+    output logic [2:0] held_need,
+    output logic       held_written_event,
+    output logic       read_held_count,
+    output logic       read_hold
+);
+
+    localparam logic [1:0] OFFSET_CONTROL = 2'd0;
+    localparam logic [1:0] OFFSET_COUNT = 2'd1;
+
+    logic hold;
+    logic held;
+    logic write_count;
+
+    assign write_count = write_select && offset == OFFSET_COUNT;
+
+    // HOLD and the read flags, with the counter's configuration registers
+    always_ff @(posedge config_clk) begin
+        if (rst) begin
+            hold <= 1'b0;
+            read_held_count <= 1'b0;
+            read_hold <= 1'b0;
+        end else begin
+            if (write_control) begin
+                hold <= hold_written;
+            end
+            read_held_count <= read_select && offset == OFFSET_COUNT && held;
+            read_hold <= read_select && offset == OFFSET_CONTROL && hold;
+        end
+    end
+
+    // Held count, set by a wrapping update under HOLD and cleared by a write to COUNT. The wrap comes
+    // last of all, at the end of the walk, so it passes one gate only.
+    logic keep_held;
+    logic set_held;
+
+    assign keep_held = !rst && !write_count;
+    assign set_held = keep_held && hold;
+
+    always_ff @(posedge clk) begin
+        held <= (keep_held && held) || (set_held && update_wrap);
+    end
+
+    assign held_need = held ? 3'd0 : walk_need;
+    assign held_written_event = written_event || (held && !write_count);
+
+endmodule
diff -ruN eco1/rtl/tcu_counter.sv eco2/rtl/tcu_counter.sv
--- eco1/rtl/tcu_counter.sv
+++ eco2/rtl/tcu_counter.sv
@@ -29,7 +29,9 @@
     output logic                counter_written_event,
     output logic                counter_source,
     output logic [4:0]          counter_comparator,
-    output logic                counter_enable
+    output logic                counter_enable,
+    output logic                read_held_count,
+    output logic                read_hold
 );
 
     localparam logic [15:0] BASE = COUNTER_BASE + 16'(4 * INDEX);
@@ -160,7 +162,6 @@
     // The count flags that set the event after this walk, 0 for always and 7 for never. The sequencer
     // keeps its own copy of the event from the same need and flags.
     assign walk_need = wrap_hold ? 3'd0 : event_need;
-    assign counter_need = walk_need;
 
     // Host writes
     logic [32:0] count_written_distance;
@@ -176,7 +177,6 @@
         ^ {count_carry && &count_upper, 32'd0};
     assign written_distance = write_count ? count_written_distance : threshold_written_distance;
     assign written_event = write_count ? bus_wdata >= threshold : count_true >= bus_wdata || wrap_hold;
-    assign counter_written_event = written_event;
 
     // Update for each increment
     // Every register that follows the walk gets its next value for an increment of 0 to 6 from the
@@ -271,6 +271,25 @@
 
     assign update_wrap = update.distance_wrap;
 
+    // ECO 2: HOLD holds the count at the top instead of wrapping
+    tcu_count_hold u_count_hold (
+        .clk                (clk),
+        .config_clk         (config_clk),
+        .rst                (rst),
+        .hold_written       (bus_wdata[7]),
+        .offset             (offset),
+        .read_select        (read_select),
+        .write_select       (write_select),
+        .write_control      (write_control),
+        .update_wrap        (update_wrap),
+        .walk_need          (walk_need),
+        .written_event      (written_event),
+        .held_need          (counter_need),
+        .held_written_event (counter_written_event),
+        .read_held_count    (read_held_count),
+        .read_hold          (read_hold)
+    );
+
     // The event resets to 1, since the count and threshold both reset to 0.
     always_ff @(posedge clk) begin
         if (rst) begin
diff -ruN eco1/rtl/tcu_read_hold.sv eco2/rtl/tcu_read_hold.sv
--- eco1/rtl/tcu_read_hold.sv
+++ eco2/rtl/tcu_read_hold.sv
@@ -0,0 +1,14 @@
+// Read data of revision eco2: a read of a held COUNT returns all ones, and a read of CTR_CONTROL
+// returns the counter's HOLD bit as bit 7.
+module tcu_read_hold
+    import tcu_pkg::*;
+(
+    input  logic [31:0]         unit_rdata,
+    input  logic [COUNTERS-1:0] read_held_count,
+    input  logic [COUNTERS-1:0] read_hold,
+    output logic [31:0]         held_rdata
+);
+
+    assign held_rdata = unit_rdata | {32{|read_held_count}} | {24'd0, |read_hold, 7'd0};
+
+endmodule
diff -ruN eco1/model/tcu_model.sv eco2/model/tcu_model.sv
--- eco1/model/tcu_model.sv
+++ eco2/model/tcu_model.sv
@@ -14,6 +14,7 @@
   // Revisions of the block
   localparam int REVISION_BASE = 0;
   localparam int REVISION_ECO1 = 1;
+  localparam int REVISION_ECO2 = 2;
 
   // Register addresses
   localparam bit [15:0] ID_ADDRESS = 16'h000;
@@ -375,7 +376,7 @@
   endclass
 
   class tcu_model;
-    static int revision = REVISION_ECO1;
+    static int revision = REVISION_ECO2;
     int num_comparators;
 
     // Configuration and walk state
@@ -387,10 +388,11 @@
     bit [31:0] mask_high [MAX_COMPARATORS];
     bit [31:0] range_bounds [RANGE_COMPARATORS];
     bit [20:0] arc [STATES][ARCS];
-    bit [6:0] counter_control [COUNTERS];
+    bit [7:0] counter_control [COUNTERS];
     bit [31:0] counter_count [COUNTERS];
     bit [31:0] counter_threshold [COUNTERS];
     bit counter_wrap [COUNTERS];
+    bit counter_held [COUNTERS];
     bit counter_event [COUNTERS];
     bit [2:0] state;
     bit capture;
@@ -433,6 +435,7 @@
         counter_count[k] = 0;
         counter_threshold[k] = 0;
         counter_wrap[k] = 0;
+        counter_held[k] = 0;
         counter_event[k] = 1;
       end
       state = 0;
@@ -509,7 +512,7 @@
       if (address >= COUNTER_BASE && address < COUNTER_BASE + COUNTERS * 4) begin
         k = (address - COUNTER_BASE) >> 2;
         case (address[1:0])
-          2'd0: return {25'd0, counter_control[k]};
+          2'd0: return {24'd0, counter_control[k]};
           2'd1: return counter_count[k];
           2'd2: return counter_threshold[k];
           default: return {31'd0, counter_event[k]};
@@ -562,10 +565,11 @@
       if (address >= COUNTER_BASE && address < COUNTER_BASE + COUNTERS * 4) begin
         k = (address - COUNTER_BASE) >> 2;
         case (address[1:0])
-          2'd0: counter_control[k] = data[6:0];
+          2'd0: counter_control[k] = {revision >= REVISION_ECO2 ? data[7] : 1'b0, data[6:0]};
           2'd1: begin
             counter_count[k] = data;
             counter_wrap[k] = 0;
+            counter_held[k] = 0;
           end
           2'd2: counter_threshold[k] = data;
           default: ;
@@ -677,6 +681,12 @@
           if (counter_control[k][1]) increment = sequencer_counts[k];
           else increment = $countones(match_bits[counter_control[k][6:2]] & walked);
           sum = {1'b0, counter_count[k]} + increment;
+
+          // A held count stays at the top until COUNT is written, and holding is no wrap
+          if (counter_held[k] || (counter_control[k][7] && sum[32])) begin
+            counter_held[k] = 1;
+            sum = 33'h0_FFFF_FFFF;
+          end
           counter_count[k] = sum[31:0];
           if (sum[32]) counter_wrap[k] = 1;
           else if (valid != 0) counter_wrap[k] = 0;
diff -ruN eco1/tb/tcu_tb.sv eco2/tb/tcu_tb.sv
--- eco1/tb/tcu_tb.sv
+++ eco2/tb/tcu_tb.sv
@@ -117,6 +117,7 @@
   real dbg_phase;
   real watchdog_ns;
   random_source random;
+  random_source hold_random;
   tcu_model model;
   tcu_model reset_model;
   trace_checker trace_check;
@@ -1154,9 +1155,9 @@
     endtask
 
     task automatic set_counter(int k, bit enable, bit sequencer, int comparator, bit [31:0] count,
-                               bit [31:0] threshold);
+                               bit [31:0] threshold, bit hold = 0);
       bit [31:0] words [$];
-      words.push_back({25'd0, 5'(comparator), sequencer, enable});
+      words.push_back({24'd0, hold, 5'(comparator), sequencer, enable});
       words.push_back(count);
       words.push_back(threshold);
       write_block(COUNTER_BASE + 16'(4 * k), words);
@@ -1233,7 +1234,8 @@
           1: threshold = random.next32();
           default: threshold = count + 32'(random.below(30));
         endcase
-        set_counter(k, random.chance(85), random.chance(40), random.below(comparators_in_use), count, threshold);
+        set_counter(k, random.chance(85), random.chance(40), random.below(comparators_in_use), count, threshold,
+                    hold_random.chance(30));
       end
     endtask
 
@@ -2617,6 +2619,270 @@
       breakpoint_losses();
     endtask
 
+    // Counter hold cases (ECO 2)
+
+    function automatic bit [31:0] counter_word(bit enable, bit sequencer, int comparator, bit hold);
+      return {24'd0, hold, 5'(comparator), sequencer, enable};
+    endfunction
+
+    // Comparator (3k + 1) mod n matches data bit k, so each counter adds the slots of its own pattern
+    task automatic bit_comparators();
+      for (int k = 0; k < COUNTERS; k++)
+        set_comparator((3 * k + 1) % num_comparators, 1, 0, 64'(1) << k, 64'(1) << k, 16'd0, 16'd0);
+    endtask
+
+    function automatic group_t pattern_group(bit [5:0] pattern [COUNTERS]);
+      group_t group;
+      group.valid = 6'h3F;
+      for (int s = 0; s < SLOTS; s++) begin
+        group.records[64*s +: 64] = {random.next32(), random.next32()};
+        for (int k = 0; k < COUNTERS; k++) group.records[64*s + k] = pattern[k][s];
+      end
+      return group;
+    endfunction
+
+    function automatic bit [5:0] some_slots(int count);
+      bit [5:0] pattern;
+      pattern = 0;
+      while ($countones(pattern) < count) pattern[random.below(SLOTS)] = 1'b1;
+      return pattern;
+    endfunction
+
+    task automatic counter_group(bit [5:0] pattern [COUNTERS]);
+      script.push_back(pattern_group(pattern));
+      wait_script();
+      idle_groups(4);
+      check_register_block(COUNTER_BASE, 16);
+      check_register_block(COUNTER_BASE + 16, 16);
+    endtask
+
+    function automatic void expect_counts(string label, bit [31:0] counts [COUNTERS]);
+      for (int k = 0; k < COUNTERS; k++)
+        if (model.counter_count[k] != counts[k])
+          error($sformatf("model: %s leaves counter %0d at %h, the case needs %h", label, k, model.counter_count[k],
+                          counts[k]));
+    endfunction
+
+    // Every counter from one to five short of 0xFFFF_FFFF, by a group that lands on it or crosses it, with
+    // HOLD set or clear and THRESHOLD one below, at or one above where the count lands without HOLD. Then a
+    // group that adds one to three more, and a valid group that adds nothing. Over the rounds each counter
+    // meets all twelve combinations.
+    task automatic hold_crossings();
+      bit [5:0] pattern [COUNTERS];
+      bit [5:0] more [COUNTERS];
+      bit [5:0] nothing [COUNTERS];
+      bit [31:0] words [$];
+      bit [31:0] counts [COUNTERS];
+      bit [31:0] threshold [COUNTERS];
+      bit [32:0] sum [COUNTERS];
+      bit hold [COUNTERS];
+      int combination;
+      int distance;
+      int step;
+      string label;
+
+      for (int round = 0; round < 12; round++) begin
+        idle_groups(2);
+        words.delete();
+        for (int k = 0; k < COUNTERS; k++) begin
+          combination = (round + k) % 12;
+          hold[k] = combination % 2 == 1;
+          distance = 1 + (round + 2 * k) % 5;
+          step = (combination / 2) % 2 == 0 ? distance : distance + 1 + (round + k) % (SLOTS - distance);
+          sum[k] = 33'(32'hFFFF_FFFF - 32'(distance)) + 33'(step);
+          threshold[k] = sum[k][31:0] + 32'(combination / 4) - 32'd1;
+          pattern[k] = some_slots(step);
+          more[k] = some_slots(1 + (round + k) % 3);
+          nothing[k] = 0;
+          words.push_back(counter_word(1, 0, (3 * k + 1) % num_comparators, hold[k]));
+          words.push_back(32'hFFFF_FFFF - 32'(distance));
+          words.push_back(threshold[k]);
+          words.push_back(32'd0);
+        end
+        write_block(COUNTER_BASE, words[0:15]);
+        write_block(COUNTER_BASE + 16, words[16:31]);
+        idle_groups(2);
+        check_register_block(COUNTER_BASE, 16);
+        check_register_block(COUNTER_BASE + 16, 16);
+
+        label = $sformatf("hold round %0d", round);
+        counter_group(pattern);
+        for (int k = 0; k < COUNTERS; k++) counts[k] = hold[k] ? 32'hFFFF_FFFF : sum[k][31:0];
+        expect_counts({label, " crossing"}, counts);
+        counter_group(more);
+        for (int k = 0; k < COUNTERS; k++) counts[k] = hold[k] ? 32'hFFFF_FFFF : sum[k][31:0] + 32'($countones(more[k]));
+        expect_counts({label, " after more"}, counts);
+        counter_group(nothing);
+        for (int k = 0; k < COUNTERS; k++)
+          if (model.counter_event[k] != (hold[k] || counts[k] >= threshold[k]))
+            error($sformatf("model: %s gives counter %0d event %b", label, k, model.counter_event[k]));
+      end
+    endtask
+
+    // HOLD set and cleared at the top, while held and after a wrap, THRESHOLD written while held, COUNT
+    // written to release, on every counter; even and odd counters take different turns
+    task automatic hold_sequence();
+      bit [5:0] pattern [COUNTERS];
+      bit [31:0] counts [COUNTERS];
+      bit [31:0] words [$];
+
+      // Exactly to the top with HOLD clear, then HOLD set and a valid group that adds nothing
+      for (int k = 0; k < COUNTERS; k++) begin
+        set_counter(k, 1, 0, (3 * k + 1) % num_comparators, 32'hFFFF_FFFD, 3);
+        pattern[k] = some_slots(2);
+      end
+      counter_group(pattern);
+      for (int k = 0; k < COUNTERS; k++) begin
+        write_register(COUNTER_BASE + 16'(4 * k), counter_word(1, 0, (3 * k + 1) % num_comparators, 1));
+        pattern[k] = 0;
+      end
+      counter_group(pattern);
+
+      // One more: even counters with HOLD clear again wrap to 0, odd ones hold
+      for (int k = 0; k < COUNTERS; k += 2)
+        write_register(COUNTER_BASE + 16'(4 * k), counter_word(1, 0, (3 * k + 1) % num_comparators, 0));
+      for (int k = 0; k < COUNTERS; k++) begin
+        pattern[k] = some_slots(1);
+        counts[k] = k % 2 == 0 ? 32'd0 : 32'hFFFF_FFFF;
+      end
+      counter_group(pattern);
+      expect_counts("HOLD set at the top", counts);
+
+      // HOLD set after the wrap, and cleared while held: neither changes a count
+      for (int k = 0; k < COUNTERS; k++)
+        write_register(COUNTER_BASE + 16'(4 * k), counter_word(1, 0, (3 * k + 1) % num_comparators, k % 2 == 0));
+      check_register_block(COUNTER_BASE, 16);
+      check_register_block(COUNTER_BASE + 16, 16);
+      for (int k = 0; k < COUNTERS; k++) begin
+        pattern[k] = some_slots(2);
+        counts[k] = k % 2 == 0 ? 32'd2 : 32'hFFFF_FFFF;
+      end
+      counter_group(pattern);
+      expect_counts("HOLD cleared while held", counts);
+
+      // While held: THRESHOLD to the top or to 0, and HOLD set again on some
+      for (int k = 1; k < COUNTERS; k += 2) begin
+        write_register(COUNTER_BASE + 16'(4 * k + 2), k % 4 == 1 ? 32'hFFFF_FFFF : 32'd0);
+        if (k % 4 == 3) write_register(COUNTER_BASE + 16'(4 * k), counter_word(1, 0, (3 * k + 1) % num_comparators, 1));
+      end
+      check_register_block(COUNTER_BASE, 16);
+      check_register_block(COUNTER_BASE + 16, 16);
+      for (int k = 0; k < COUNTERS; k++) pattern[k] = some_slots(3);
+      counter_group(pattern);
+
+      // COUNT written two short of the top releases: with HOLD clear the count wraps, with it set it holds again
+      for (int k = 1; k < COUNTERS; k += 2) write_register(COUNTER_BASE + 16'(4 * k + 1), 32'hFFFF_FFFE);
+      check_register_block(COUNTER_BASE, 16);
+      check_register_block(COUNTER_BASE + 16, 16);
+      for (int k = 0; k < COUNTERS; k++) counts[k] = k % 2 == 0 ? 32'd8 : k % 4 == 1 ? 32'd1 : 32'hFFFF_FFFF;
+      counter_group(pattern);
+      expect_counts("COUNT written while held", counts);
+
+      // Every bit of CTR_CONTROL written
+      words.delete();
+      words.push_back(32'hFFFF_FFFF);
+      words.push_back(32'hFFFF_FFF0);
+      words.push_back(32'h0000_0080);
+      words.push_back(32'hFFFF_FF7F);
+      write_block(COUNTER_BASE + 28, words);
+      write_register(COUNTER_BASE + 24, 32'hFFFF_FF80);
+      check_register_block(COUNTER_BASE + 16, 16);
+    endtask
+
+    // Sequencer counts: counters 0 and 1 count COUNT actions two a group from two short of the top, 0 with
+    // HOLD and 1 without. Groups right after probe the event of one counter at slot 0.
+    task automatic hold_sequencer();
+      bit [5:0] count_slots [COUNTERS];
+      bit [5:0] probe_zero [COUNTERS];
+      bit [5:0] probe_one [COUNTERS];
+      bit [3:0] expected [$];
+      bit [31:0] counts [COUNTERS];
+
+      clear_arcs();
+      for (int k = 0; k < COUNTERS; k++) begin
+        count_slots[k] = 0;
+        probe_zero[k] = 0;
+        probe_one[k] = 0;
+        if (k >= 2) set_counter(k, 0, 0, 31, 0, 32'hFFFF_FFFF);
+      end
+      count_slots[0] = 6'b000101;
+      count_slots[1] = 6'b001010;
+      probe_zero[2][0] = 1'b1;
+      probe_one[3][0] = 1'b1;
+      set_arc(0, 0, arc_word(1, 1, 0, 0, 0, 0, 0, 1, 0, 0));
+      set_arc(0, 1, arc_word(1, 4, 0, 0, 0, 0, 0, 1, 0, 1));
+      set_arc(0, 2, arc_word(1, 7, 1, 0, 0, 0, 0, 0, 1, 0));
+      set_arc(0, 3, arc_word(1, 2, 1, 1, 0, 0, 0, 0, 1, 0));
+      write_register(COUNTER_BASE, counter_word(1, 1, 0, 1));
+      write_register(COUNTER_BASE + 1, 32'hFFFF_FFFC);
+      write_register(COUNTER_BASE + 2, 32'hFFFF_FFFF);
+      write_register(COUNTER_BASE + 4, counter_word(1, 1, 0, 0));
+      write_register(COUNTER_BASE + 5, 32'hFFFF_FFFC);
+      write_register(COUNTER_BASE + 6, 32'hFFFF_FFFF);
+      command(SEQ_ENABLE | COMMAND_RESTART);
+      idle_groups(4);
+
+      script.push_back(pattern_group(count_slots));
+      script.push_back(pattern_group(probe_zero));
+      script.push_back(pattern_group(probe_one));
+      script.push_back(pattern_group(count_slots));
+      script.push_back(pattern_group(probe_one));
+      script.push_back(pattern_group(probe_zero));
+      script.push_back(pattern_group(probe_one));
+      script.push_back(pattern_group(probe_zero));
+      script.push_back(pattern_group(count_slots));
+      script.push_back(pattern_group(probe_zero));
+      script.push_back(pattern_group(probe_one));
+      expected = '{4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b1000, 4'b1000, 4'b0000, 4'b1000, 4'b0000, 4'b1000,
+                   4'b0000};
+      run_script("sequencer counts with and without HOLD", expected);
+      idle_groups(8);
+      counts[0] = 32'hFFFF_FFFF;
+      counts[1] = 32'd2;
+      for (int k = 2; k < COUNTERS; k++) counts[k] = 0;
+      expect_counts("sequencer counts with and without HOLD", counts);
+      check_register_block(COUNTER_BASE, 16);
+    endtask
+
+    // CTR_CONTROL rewritten while the counter takes six every cycle: no increment may be lost
+    task automatic hold_writes_under_counting();
+      group_t group;
+      bit [31:0] count;
+      clear_arcs();
+      set_comparator(0, 1, 0, 64'h0, 64'h0, 16'd0, 16'd0);
+      set_counter(0, 1, 0, 0, 0, 32'hFFFF_FFFF);
+      idle_groups(4);
+      group.valid = 6'h3F;
+      for (int g = 0; g < 1500; g++) begin
+        for (int i = 0; i < 12; i++) group.records[32*i +: 32] = random.next32();
+        script.push_back(group);
+      end
+      for (int w = 0; w < 12; w++) begin
+        write_register(COUNTER_BASE, counter_word(1, 0, 0, w % 2 == 0));
+        repeat (random.below(10)) @(negedge dbg_clk);
+      end
+      if (script.size() == 0) error("hold writes: the groups ran out before the last write");
+      wait_script();
+      idle_groups(8);
+      read_register(COUNTER_BASE + 1, count);
+      if (count != 32'd9000)
+        error($sformatf("CTR_CONTROL written while counting: COUNT reads %0d after 1500 groups of six", count));
+      check_register_block(COUNTER_BASE, 4);
+    endtask
+
+    // ECO 2: HOLD stops a count at 0xFFFF_FFFF
+    task automatic run_counter_hold();
+      setup_link(10, 90);
+      command(SEQ_ENABLE | COMMAND_RESTART);
+      clear_arcs();
+      idle_groups(8);
+      bit_comparators();
+      hold_crossings();
+      hold_sequence();
+      hold_sequencer();
+      hold_writes_under_counting();
+    endtask
+
     // Configuration rewritten while capture stays on
     task automatic run_config();
       bit [31:0] word;
@@ -3443,6 +3709,8 @@
       end
     end
     random = new(64'(seed) * 64'd1000003 + 64'(test_names[0].len()) * 64'd7919 + 64'(test_names[0].getc(0)));
+    // HOLD draws come from a generator of their own, so the other draws stay those of the revisions before
+    hold_random = new(64'(seed) * 64'd1000033 + 64'd17);
     trace_check = new();
     tasks = new();
 
@@ -3451,6 +3719,7 @@
       case (revision_name)
         "base": tcu_model::revision = REVISION_BASE;
         "eco1": tcu_model::revision = REVISION_ECO1;
+        "eco2": tcu_model::revision = REVISION_ECO2;
         default: begin
           tasks.error($sformatf("unknown revision %s", revision_name));
           tasks.finish_run();
@@ -3477,6 +3746,7 @@
         "sync_budget": tasks.run_sync_budget();
         "rewrite": tasks.run_rewrite();
         "breakpoint_walk": tasks.run_breakpoint_walk();
+        "counter_hold": tasks.run_counter_hold();
         default: tasks.error($sformatf("unknown test %s", test_names[t]));
       endcase
     end
diff -ruN eco1/design.json eco2/design.json
--- eco1/design.json
+++ eco2/design.json
@@ -12,10 +12,12 @@
     "rtl/tcu_comparator.sv",
     "rtl/tcu_breakpoint_stop.sv",
     "rtl/tcu_sequencer.sv",
+    "rtl/tcu_count_hold.sv",
     "rtl/tcu_counter.sv",
     "rtl/tcu_compressor.sv",
     "rtl/tcu_packer.sv",
     "rtl/tcu_trace_buffer.sv",
+    "rtl/tcu_read_hold.sv",
     "rtl/tcu_config.sv",
     "rtl/tcu_link.sv",
     "rtl/tcu.sv"
@@ -59,7 +61,7 @@
       "+test=sync_budget+armstop +seed=2",
       "+test=overload +seed=3",
       "+test=comparators +seed=4",
-      "+test=counters +seed=5",
+      "+test=counters+counter_hold +seed=5",
       "+test=sequencer+breakpoint_walk +seed=6",
       "+test=config+rewrite +seed=7",
       "+test=link +seed=8",
