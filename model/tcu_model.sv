// Reference model of the trace capture unit, used by the testbench as its scoreboard
package tcu_model_pkg;

  localparam int SLOTS = 6;
  localparam int STATES = 8;
  localparam int ARCS = 4;
  localparam int COUNTERS = 8;
  localparam int MAX_COMPARATORS = 32;
  localparam int RANGE_COMPARATORS = 4;
  localparam int LINES = 2048;
  localparam int LINE_NIBBLES = 64;
  localparam int SYNC_INTERVAL = 32;

  // Register addresses
  localparam bit [15:0] ID_ADDRESS = 16'h000;
  localparam bit [15:0] CONTROL_ADDRESS = 16'h001;
  localparam bit [15:0] STATUS_ADDRESS = 16'h002;
  localparam bit [15:0] TRACE_STATUS_ADDRESS = 16'h003;
  localparam bit [15:0] TRACE_CONTROL_ADDRESS = 16'h004;
  localparam bit [15:0] LOST_RECORDS_ADDRESS = 16'h005;
  localparam bit [15:0] STORED_RECORDS_ADDRESS = 16'h006;
  localparam bit [15:0] COMPARATOR_BASE = 16'h100;
  localparam bit [15:0] ARC_BASE = 16'h200;
  localparam bit [15:0] COUNTER_BASE = 16'h300;

  // Command and field bits
  localparam bit [31:0] SEQ_ENABLE = 32'h1;
  localparam bit [31:0] COMMAND_RESTART = 32'h2;
  localparam bit [31:0] COMMAND_ARM = 32'h4;
  localparam bit [31:0] COMMAND_STOP = 32'h8;
  localparam int STATUS_CORE_RESET = 4;
  localparam int STATUS_LOSS = 5;
  localparam int STATUS_FLUSH_WAITING = 6;

  // Link opcodes and statuses
  localparam bit [3:0] OPCODE_WRITE = 4'h1;
  localparam bit [3:0] OPCODE_READ = 4'h2;
  localparam bit [3:0] OPCODE_TRACE_READ = 4'h3;
  localparam bit [3:0] OPCODE_NOTICE = 4'hF;
  localparam bit [31:0] FILLER = 32'hFFFF_FFFF;

  // Trace items
  localparam int ITEM_RECORD = 0;
  localparam int ITEM_OVERFLOW = 1;
  localparam int ITEM_PAD = 2;

  // Decoder start points
  localparam int START_LINE_ZERO = 0;
  localparam int START_OLDEST_SYNC = 1;
  localparam int START_WINDOW = 2;

  typedef struct {
    int kind;
    bit [3:0] code;
    bit [15:0] pc_field;
    bit [31:0] control_field;
    bit [15:0] data_field;
    bit [63:0] value;
    bit resolved;
    bit full;
    bit natural;
    int length;
    int count;
    longint position;
  } trace_item_t;

  function automatic bit [3:0] record_code(bit [63:0] previous, bit [63:0] current);
    bit u;
    bit k;
    bit [1:0] d;
    bit [15:0] difference;
    u = current[63:48] != previous[63:48] + 16'd1;
    k = current[47:16] != previous[47:16];
    difference = current[15:0] - previous[15:0];
    if (difference == 16'd0) d = 2'd0;
    else if (difference <= 16'd7 || difference >= 16'hFFF8) d = 2'd1;
    else d = 2'd2;
    return {u, k, d};
  endfunction

  function automatic int code_length(bit [3:0] code);
    int length;
    length = 1;
    if (code[3]) length += 4;
    if (code[2]) length += 8;
    if (code[1:0] == 2'd1) length += 1;
    if (code[1:0] == 2'd2) length += 4;
    return length;
  endfunction

  // Coded record, first nibble at bits 67:64
  function automatic bit [67:0] record_item(bit [63:0] previous, bit [63:0] current, bit full,
                                            output int length);
    bit [3:0] code;
    bit [67:0] item;
    bit [15:0] difference;
    int used;
    code = full ? 4'hE : record_code(previous, current);
    difference = current[15:0] - previous[15:0];
    item = '0;
    item[67:64] = code;
    used = 1;
    if (code[3]) begin
      item[67-4*used -: 16] = current[63:48];
      used += 4;
    end
    if (code[2]) begin
      item[67-4*used -: 32] = current[47:16];
      used += 8;
    end
    if (code[1:0] == 2'd1) begin
      item[67-4*used -: 4] = difference[3:0];
      used += 1;
    end
    if (code[1:0] == 2'd2) begin
      item[67-4*used -: 16] = current[15:0];
      used += 4;
    end
    length = used;
    return item;
  endfunction

  // Small deterministic generator, so that every simulator draws the same run
  class random_source;
    bit [63:0] seed_state;

    function new(bit [63:0] seed);
      seed_state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (seed_state == 0) seed_state = 64'h1;
      void'(next64());
    endfunction

    function bit [63:0] next64();
      seed_state ^= seed_state << 13;
      seed_state ^= seed_state >> 7;
      seed_state ^= seed_state << 17;
      return seed_state;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // 0 to limit - 1
    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next32() % limit);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Item placement into lines, sync pointers and the full-record rule
  class reference_packer;
    bit [255:0] lines [$];
    bit [255:0] current;
    int nibble;
    int line_number;
    bit line_open;
    bit pointer_set;
    bit sync_pending;
    bit need_full;
    bit [63:0] previous;

    function new();
      lines.delete();
      line_number = 0;
      need_full = 1;
      previous = 0;
      line_open = 0;
      start_line();
    endfunction

    function int line_start();
      return line_number % SYNC_INTERVAL == 0 ? 2 : 0;
    endfunction

    function void start_line();
      current = '0;
      pointer_set = 0;
      nibble = line_start();
      if (line_number % SYNC_INTERVAL == 0) sync_pending = 1;
    endfunction

    function void finish_line();
      lines.push_back(current);
      line_number++;
      start_line();
    endfunction

    // Nibbles of the partial line that the backlog holds, pointer included once the line has begun
    function int partial_nibbles();
      return line_open ? nibble : 0;
    endfunction

    function void put_nibble(bit [3:0] value);
      current[4*nibble +: 4] = value;
      nibble++;
      line_open = 1;
      if (nibble == LINE_NIBBLES) finish_line();
    endfunction

    function void begin_item();
      line_open = 1;
      if (line_number % SYNC_INTERVAL == 0 && !pointer_set) begin
        current[7:0] = nibble[7:0];
        pointer_set = 1;
      end
    endfunction

    function void put_item(bit [67:0] item, int length);
      begin_item();
      for (int j = 0; j < length; j++) put_nibble(item[67-4*j -: 4]);
    endfunction

    function void put_overflow(int count);
      bit [67:0] item;
      item = '0;
      item[67:64] = 4'h3;
      item[63:48] = count > 16'hFFFF ? 16'hFFFF : count[15:0];
      put_item(item, 5);
      need_full = 1;
    endfunction

    function int group_nibbles(bit [63:0] records [$], bit full_first);
      int total;
      int length;
      bit [63:0] earlier;
      bit [67:0] item;
      total = 0;
      earlier = previous;
      foreach (records[i]) begin
        item = record_item(earlier, records[i], i == 0 && (full_first || need_full || sync_pending), length);
        total += length;
        earlier = records[i];
      end
      return total;
    endfunction

    function void put_group(bit [63:0] records [$]);
      bit [67:0] item;
      int length;
      bit full;
      foreach (records[i]) begin
        full = i == 0 && (need_full || sync_pending);
        if (i == 0) begin
          need_full = 0;
          sync_pending = 0;
        end
        item = record_item(previous, records[i], full, length);
        put_item(item, length);
        previous = records[i];
      end
    endfunction

    // Pads and closes a partial line, leaving the next line unopened
    function void flush();
      if (!line_open || nibble == line_start()) return;
      begin_item();
      while (nibble < LINE_NIBBLES) begin
        current[4*nibble +: 4] = 4'hF;
        nibble++;
      end
      finish_line();
      line_open = 0;
    endfunction
  endclass

  // The packer cycle by cycle: one line write, then the overflow item, then the group or a flush
  class packer_model;
    localparam int BACKLOG = 192;
    reference_packer placer;
    int written;
    int loss_waiting;
    longint lost_total;
    longint stored_total;
    int dropped_groups;

    function new();
      placer = new();
      written = 0;
      loss_waiting = 0;
      lost_total = 0;
      stored_total = 0;
      dropped_groups = 0;
    endfunction

    function int held();
      return (placer.lines.size() - written) * LINE_NIBBLES + placer.partial_nibbles();
    endfunction

    function bit flush_waiting();
      return held() != 0 || loss_waiting != 0;
    endfunction

    function bit wrapped();
      return written >= LINES;
    endfunction

    function bit [31:0] lost_count();
      return lost_total > 32'hFFFF_FFFF ? 32'hFFFF_FFFF : lost_total[31:0];
    endfunction

    // Returns 1 when the group was stored
    function bit step(bit [63:0] records [$], bit capture_after);
      bit full_line_at_start;
      bit loss_at_start;
      int need;
      full_line_at_start = placer.lines.size() > written;
      loss_at_start = loss_waiting != 0;
      if (full_line_at_start) written++;
      if (loss_waiting != 0 && held() + 5 + 2 <= BACKLOG) begin
        placer.put_overflow(loss_waiting);
        loss_waiting = 0;
      end
      if (records.size() > 0) begin
        need = placer.group_nibbles(records, 0) + (loss_waiting != 0 ? 5 : 0) + 2;
        if (held() + need <= BACKLOG) begin
          placer.put_group(records);
          stored_total += records.size();
          return 1;
        end
        loss_waiting += records.size();
        if (loss_waiting > 16'hFFFF) loss_waiting = 16'hFFFF;
        lost_total += records.size();
        dropped_groups++;
        return 0;
      end
      if (!capture_after && !loss_at_start && !full_line_at_start && placer.partial_nibbles() > placer.line_start()) begin
        placer.flush();
        written = placer.lines.size();
      end
      return 0;
    endfunction

    // Whether the next cycle would store these records, without changing anything
    function bit would_store(bit [63:0] records [$]);
      int room;
      int waiting;
      bit full_first;
      room = held();
      if (placer.lines.size() > written) room -= LINE_NIBBLES;
      waiting = loss_waiting;
      full_first = 0;
      if (waiting != 0 && room + 5 + 2 <= BACKLOG) begin
        room += 5;
        waiting = 0;
        full_first = 1;
      end
      return room + placer.group_nibbles(records, full_first) + (waiting != 0 ? 5 : 0) + 2 <= BACKLOG;
    endfunction

    // Expected contents of a buffer line, if the current stream wrote it
    function bit line_known(int line);
      return line < written || (written >= LINES);
    endfunction

    function bit [255:0] line_contents(int line);
      int index;
      index = (written - 1) - (((written - 1) % LINES - line + LINES) % LINES);
      return placer.lines[index];
    endfunction
  endclass

  class tcu_model;
    int num_comparators;

    // Configuration and walk state
    bit seq_enable;
    bit [1:0] comparator_control [MAX_COMPARATORS];
    bit [31:0] value_low [MAX_COMPARATORS];
    bit [31:0] value_high [MAX_COMPARATORS];
    bit [31:0] mask_low [MAX_COMPARATORS];
    bit [31:0] mask_high [MAX_COMPARATORS];
    bit [31:0] range_bounds [RANGE_COMPARATORS];
    bit [20:0] arc [STATES][ARCS];
    bit [6:0] counter_control [COUNTERS];
    bit [31:0] counter_count [COUNTERS];
    bit [31:0] counter_threshold [COUNTERS];
    bit counter_wrap [COUNTERS];
    bit counter_event [COUNTERS];
    bit [2:0] state;
    bit capture;
    bit core_reset_flag;
    bit loss_flag;
    bit clear_pending;
    packer_model packer;

    // Groups walked and records captured since reset or clear
    longint group_edge [$];
    bit [5:0] group_captured [$];
    bit group_flushable [$];
    int group_stop_slot [$];
    bit group_branch [$];
    bit [63:0] captured_value [$];
    int captured_group [$];
    bit captured_first [$];
    bit [63:0] last_captured;
    bit have_captured;

    function new(int comparators);
      num_comparators = comparators;
      core_reset();
    endfunction

    function void core_reset();
      seq_enable = 0;
      for (int c = 0; c < MAX_COMPARATORS; c++) begin
        comparator_control[c] = 0;
        value_low[c] = 0;
        value_high[c] = 0;
        mask_low[c] = 0;
        mask_high[c] = 0;
      end
      for (int c = 0; c < RANGE_COMPARATORS; c++) range_bounds[c] = 0;
      for (int s = 0; s < STATES; s++)
        for (int a = 0; a < ARCS; a++) arc[s][a] = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        counter_control[k] = 0;
        counter_count[k] = 0;
        counter_threshold[k] = 0;
        counter_wrap[k] = 0;
        counter_event[k] = 1;
      end
      state = 0;
      capture = 0;
      core_reset_flag = 1;
      loss_flag = 0;
      clear_pending = 0;
      trace_restart();
    endfunction

    function void trace_restart();
      group_edge.delete();
      group_captured.delete();
      group_flushable.delete();
      group_stop_slot.delete();
      group_branch.delete();
      captured_value.delete();
      captured_group.delete();
      captured_first.delete();
      have_captured = 0;
      last_captured = 0;
      packer = new();
    endfunction

    // Register map
    function bit register_hit(bit [15:0] address);
      int c;
      if (address <= STORED_RECORDS_ADDRESS) return 1;
      if (address >= COMPARATOR_BASE && address < ARC_BASE) begin
        c = (address - COMPARATOR_BASE) >> 3;
        if (c >= num_comparators) return 0;
        if (address[2:0] >= 6) return 0;
        if (address[2:0] == 5 && c >= RANGE_COMPARATORS) return 0;
        return 1;
      end
      if (address >= ARC_BASE && address < ARC_BASE + STATES * ARCS) return 1;
      if (address >= COUNTER_BASE && address < COUNTER_BASE + COUNTERS * 4) return 1;
      return 0;
    endfunction

    // Bits of a register that the model predicts while no group is in flight
    function bit [31:0] register_mask(bit [15:0] address);
      return 32'hFFFF_FFFF;
    endfunction

    function bit [31:0] register_read(bit [15:0] address);
      int c;
      int k;
      if (!register_hit(address)) return 0;
      case (address)
        ID_ADDRESS: return 32'h5443_0100 | num_comparators;
        CONTROL_ADDRESS: return {31'd0, seq_enable};
        STATUS_ADDRESS: return {25'd0, packer.flush_waiting(), loss_flag, core_reset_flag, capture, state};
        TRACE_STATUS_ADDRESS: return {20'd0, packer.wrapped(), 11'(packer.written % LINES)};
        TRACE_CONTROL_ADDRESS: return 0;
        LOST_RECORDS_ADDRESS: return packer.lost_count();
        STORED_RECORDS_ADDRESS: return packer.stored_total[31:0];
        default: ;
      endcase
      if (address >= COMPARATOR_BASE && address < ARC_BASE) begin
        c = (address - COMPARATOR_BASE) >> 3;
        case (address[2:0])
          3'd0: return {30'd0, comparator_control[c]};
          3'd1: return value_low[c];
          3'd2: return value_high[c];
          3'd3: return mask_low[c];
          3'd4: return mask_high[c];
          3'd5: return range_bounds[c];
          default: return 0;
        endcase
      end
      if (address >= ARC_BASE && address < ARC_BASE + STATES * ARCS)
        return {11'd0, arc[(address - ARC_BASE) >> 2][address[1:0]]};
      if (address >= COUNTER_BASE && address < COUNTER_BASE + COUNTERS * 4) begin
        k = (address - COUNTER_BASE) >> 2;
        case (address[1:0])
          2'd0: return {25'd0, counter_control[k]};
          2'd1: return counter_count[k];
          2'd2: return counter_threshold[k];
          default: return {31'd0, counter_event[k]};
        endcase
      end
      return 0;
    endfunction

    // Host write, between two groups
    function void register_write(bit [15:0] address, bit [31:0] data);
      int c;
      int k;
      if (!register_hit(address)) return;
      if (address == CONTROL_ADDRESS) begin
        seq_enable = data[0];
        if (data[1]) begin
          state = 0;
          capture = 0;
        end
        if (data[2]) capture = 1;
        if (data[3]) capture = 0;
        return;
      end
      if (address == STATUS_ADDRESS) begin
        if (data[STATUS_CORE_RESET]) core_reset_flag = 0;
        if (data[STATUS_LOSS]) loss_flag = 0;
        return;
      end
      if (address == TRACE_CONTROL_ADDRESS) begin
        if (data[0]) clear_pending = 1;
        return;
      end
      if (address >= COMPARATOR_BASE && address < ARC_BASE) begin
        c = (address - COMPARATOR_BASE) >> 3;
        case (address[2:0])
          3'd0: comparator_control[c] = {c < RANGE_COMPARATORS ? data[1] : 1'b0, data[0]};
          3'd1: value_low[c] = data;
          3'd2: value_high[c] = data;
          3'd3: mask_low[c] = data;
          3'd4: mask_high[c] = data;
          3'd5: range_bounds[c] = data;
          default: ;
        endcase
        return;
      end
      if (address >= ARC_BASE && address < ARC_BASE + STATES * ARCS) begin
        arc[(address - ARC_BASE) >> 2][address[1:0]] = data[20:0];
        return;
      end
      if (address >= COUNTER_BASE && address < COUNTER_BASE + COUNTERS * 4) begin
        k = (address - COUNTER_BASE) >> 2;
        case (address[1:0])
          2'd0: counter_control[k] = data[6:0];
          2'd1: begin
            counter_count[k] = data;
            counter_wrap[k] = 0;
          end
          2'd2: counter_threshold[k] = data;
          default: ;
        endcase
        counter_event[k] = counter_count[k] >= counter_threshold[k] || counter_wrap[k];
      end
    endfunction

    // Matching
    function bit [5:0] comparator_matches(int c, bit [5:0] valid, bit [383:0] records);
      bit [63:0] value;
      bit [63:0] mask;
      bit [63:0] record;
      bit [15:0] low;
      bit [15:0] high;
      bit range_mode;
      bit [5:0] hits;
      hits = 0;
      if (c < 0 || c >= num_comparators) return 0;
      if (!comparator_control[c][0]) return 0;
      value = {value_high[c], value_low[c]};
      mask = {mask_high[c], mask_low[c]};
      range_mode = c < RANGE_COMPARATORS && comparator_control[c][1];
      if (range_mode) mask[63:48] = 0;
      low = c < RANGE_COMPARATORS ? range_bounds[c][15:0] : 16'd0;
      high = c < RANGE_COMPARATORS ? range_bounds[c][31:16] : 16'd0;
      for (int i = 0; i < SLOTS; i++) begin
        record = records[64*i +: 64];
        if (valid[i] && ((record ^ value) & mask) == 64'd0) begin
          if (!range_mode || (record[63:48] >= low && record[63:48] <= high)) hits[i] = 1;
        end
      end
      return hits;
    endfunction

    // One group through the walk, the counters and capture
    function void walk(bit [5:0] valid, bit [383:0] records, longint sample_edge, output bit bp,
                       output bit [2:0] bp_slot, output bit [5:0] captured);
      bit [5:0] match_bits [MAX_COMPARATORS];
      bit events [COUNTERS];
      int sequencer_counts [COUNTERS];
      bit [5:0] breakpoints;
      bit [20:0] fired;
      bit condition;
      bit found;
      int stop_slot;
      bit branch;
      int increment;
      bit [32:0] sum;
      bit [63:0] record;
      bit first_in_group;
      bit capture_before;
      bit flush_waiting_before;
      bit [63:0] group_records [$];

      for (int c = 0; c < MAX_COMPARATORS; c++) match_bits[c] = comparator_matches(c, valid, records);
      for (int k = 0; k < COUNTERS; k++) begin
        events[k] = counter_event[k];
        sequencer_counts[k] = 0;
      end
      breakpoints = 0;
      captured = 0;
      stop_slot = -1;
      capture_before = capture;
      flush_waiting_before = packer.flush_waiting();

      for (int i = 0; i < SLOTS; i++) begin
        if (!valid[i]) continue;
        if (!seq_enable) begin
          captured[i] = capture;
          continue;
        end
        found = 0;
        fired = 0;
        for (int a = 0; a < ARCS; a++) begin
          condition = arc[state][a][0];
          if (arc[state][a][1]) condition &= match_bits[arc[state][a][6:2]][i];
          if (arc[state][a][7]) condition &= events[arc[state][a][10:8]];
          if (condition) begin
            found = 1;
            fired = arc[state][a];
            break;
          end
        end
        if (!found) begin
          captured[i] = capture;
          continue;
        end
        captured[i] = capture | fired[14];
        if (fired[14]) capture = 1;
        if (fired[15]) begin
          capture = 0;
          if (stop_slot < 0) stop_slot = i;
        end
        if (fired[16]) sequencer_counts[fired[20:18]]++;
        if (fired[17]) breakpoints[i] = 1;
        state = fired[13:11];
      end

      // Counters after the walk
      for (int k = 0; k < COUNTERS; k++) begin
        if (counter_control[k][0]) begin
          if (counter_control[k][1]) increment = sequencer_counts[k];
          else increment = $countones(match_bits[counter_control[k][6:2]]);
          sum = {1'b0, counter_count[k]} + increment;
          counter_count[k] = sum[31:0];
          if (sum[32]) counter_wrap[k] = 1;
          else if (valid != 0) counter_wrap[k] = 0;
        end
        counter_event[k] = counter_count[k] >= counter_threshold[k] || counter_wrap[k];
      end

      bp = breakpoints != 0;
      bp_slot = 0;
      for (int i = SLOTS - 1; i >= 0; i--)
        if (breakpoints[i]) bp_slot = i[2:0];

      // Captured records
      branch = 0;
      first_in_group = 1;
      for (int i = 0; i < SLOTS; i++) begin
        if (!captured[i]) continue;
        record = records[64*i +: 64];
        if (have_captured && record[63:48] != last_captured[63:48] + 16'd1) branch = 1;
        group_records.push_back(record);
        captured_value.push_back(record);
        captured_group.push_back(group_edge.size());
        captured_first.push_back(first_in_group);
        first_in_group = 0;
        last_captured = record;
        have_captured = 1;
      end
      group_edge.push_back(sample_edge);
      group_captured.push_back(captured);
      group_flushable.push_back(captured == 0 && !capture);
      group_stop_slot.push_back(stop_slot);
      group_branch.push_back(branch);

      // Packer, and a clear held until capture rests and nothing waits
      if (group_records.size() > 0 && !packer.step(group_records, capture)) loss_flag = 1;
      if (group_records.size() == 0) void'(packer.step(group_records, capture));
      if (clear_pending && !capture_before && captured == 0 && !capture && !flush_waiting_before) begin
        clear_pending = 0;
        trace_restart();
      end
    endfunction

    function int group_size(int group);
      return $countones(group_captured[group]);
    endfunction
  endclass

  // Line decoder and stream checks against the captured sequence
  class trace_checker;
    bit [255:0] lines [$];
    int first_line;
    int mode;
    bit complete;

    trace_item_t items [$];
    string errors [$];
    int max_errors;

    // Results
    int records;
    int full_records;
    int overflow_items;
    longint overflow_total;
    int pads;
    int skipped_at_start;
    int first_index;
    int aligned_index [$];
    int aligned_length [$];
    int dropped_groups;
    int drop_then_six;
    int dropped_branch;
    int dropped_stop_slot [SLOTS];

    function new();
      max_errors = 8;
      clear();
    endfunction

    function void clear();
      lines.delete();
      items.delete();
      errors.delete();
      first_line = 0;
      mode = START_LINE_ZERO;
      complete = 1;
    endfunction

    function void error(string message);
      if (errors.size() < max_errors) errors.push_back(message);
    endfunction

    function bit is_sync(int index);
      return ((first_line + index) % SYNC_INTERVAL) == 0;
    endfunction

    function int line_start(int index);
      return is_sync(index) ? 2 : 0;
    endfunction

    // Cursor over the stream
    int cursor_line;
    int cursor_nibble;

    function bit cursor_ready();
      if (cursor_nibble >= LINE_NIBBLES) begin
        cursor_line++;
        cursor_nibble = (cursor_line < lines.size()) ? line_start(cursor_line) : 0;
      end
      return cursor_line < lines.size();
    endfunction

    function bit read_nibble(output bit [3:0] value);
      bit [255:0] line;
      value = 0;
      if (!cursor_ready()) return 0;
      line = lines[cursor_line];
      value = line[4*cursor_nibble +: 4];
      cursor_nibble++;
      return 1;
    endfunction

    function bit read_field(int nibbles, output bit [31:0] value);
      bit [3:0] part;
      value = 0;
      for (int j = 0; j < nibbles; j++) begin
        if (!read_nibble(part)) return 0;
        value = {value[27:0], part};
      end
      return 1;
    endfunction

    function string where(longint position);
      return $sformatf("line %0d nibble %0d", (first_line + position / LINE_NIBBLES) % LINES,
                       position % LINE_NIBBLES);
    endfunction

    // Items from the lines
    function void parse();
      bit seen [$];
      trace_item_t item;
      bit [255:0] line;
      bit [3:0] code;
      bit [31:0] field;
      int start_line;
      int start_nibble;
      int pointer;
      bit truncated;

      items.delete();
      if (lines.size() == 0) return;
      foreach (lines[i]) seen.push_back(0);
      if (mode == START_LINE_ZERO) begin
        if (first_line != 0) error("a stream from reset must start at line 0");
        cursor_line = 0;
        cursor_nibble = 2;
      end else begin
        if (!is_sync(0)) error($sformatf("decoding must start at a sync line, not line %0d", first_line));
        line = lines[0];
        pointer = line[7:0];
        if (pointer < 2 || pointer > 63) begin
          error($sformatf("sync line %0d has pointer %0d", first_line, pointer));
          return;
        end
        cursor_line = 0;
        cursor_nibble = pointer;
        seen[0] = 1;
      end

      forever begin
        if (!cursor_ready()) break;
        start_line = cursor_line;
        start_nibble = cursor_nibble;
        line = lines[start_line];
        if (!seen[start_line]) begin
          seen[start_line] = 1;
          if (is_sync(start_line) && line[7:0] != start_nibble)
            error($sformatf("sync line %0d points to nibble %0d, its first item starts at %0d",
                            (first_line + start_line) % LINES, line[7:0], start_nibble));
        end
        item = '{default: 0};
        item.position = longint'(start_line) * LINE_NIBBLES + start_nibble;
        void'(read_nibble(code));
        item.code = code;
        truncated = 0;
        if (code == 4'hF) begin
          item.kind = ITEM_PAD;
          item.length = LINE_NIBBLES - start_nibble;
          if (start_nibble == line_start(start_line))
            error($sformatf("empty line written at %s", where(item.position)));
          for (int j = start_nibble; j < LINE_NIBBLES; j++) begin
            if (line[4*j +: 4] != 4'hF) begin
              error($sformatf("pad followed by nibble %h at %s", line[4*j +: 4],
                              where(longint'(start_line) * LINE_NIBBLES + j)));
              break;
            end
          end
          cursor_nibble = LINE_NIBBLES;
        end else if (code == 4'h3) begin
          item.kind = ITEM_OVERFLOW;
          item.length = 5;
          if (!read_field(4, field)) truncated = 1;
          item.count = field[15:0];
          if (!truncated && item.count == 0) error($sformatf("overflow item of count 0 at %s", where(item.position)));
        end else if (code == 4'h7 || code == 4'hB) begin
          error($sformatf("reserved code %h at %s", code, where(item.position)));
          break;
        end else begin
          item.kind = ITEM_RECORD;
          item.length = code_length(code);
          item.full = code == 4'hE;
          if (code[3]) begin
            if (!read_field(4, field)) truncated = 1;
            item.pc_field = field[15:0];
          end
          if (code[2] && !truncated) begin
            if (!read_field(8, field)) truncated = 1;
            item.control_field = field;
          end
          if (code[1:0] == 2'd1 && !truncated) begin
            if (!read_field(1, field)) truncated = 1;
            item.data_field = field[15:0];
          end
          if (code[1:0] == 2'd2 && !truncated) begin
            if (!read_field(4, field)) truncated = 1;
            item.data_field = field[15:0];
          end
        end
        if (truncated) begin
          if (complete) error($sformatf("item at %s runs past the last written line", where(item.position)));
          break;
        end
        items.push_back(item);
      end
    endfunction

    // Record values from the coded fields
    function void resolve();
      bit have_previous;
      bit [63:0] previous;
      bit [63:0] value;
      bit [15:0] difference;
      have_previous = 0;
      previous = 0;
      skipped_at_start = 0;
      foreach (items[i]) begin
        if (items[i].kind != ITEM_RECORD) continue;
        if (items[i].full) begin
          value = {items[i].pc_field, items[i].control_field, items[i].data_field};
          items[i].natural = have_previous && record_code(previous, value) == 4'hE;
        end else begin
          if (!have_previous) begin
            if (mode == START_LINE_ZERO)
              error($sformatf("first record at %s is not full", where(items[i].position)));
            skipped_at_start++;
            continue;
          end
          value[63:48] = items[i].code[3] ? items[i].pc_field : previous[63:48] + 16'd1;
          value[47:16] = items[i].code[2] ? items[i].control_field : previous[47:16];
          case (items[i].code[1:0])
            2'd0: value[15:0] = previous[15:0];
            2'd1: value[15:0] = previous[15:0] + {{12{items[i].data_field[3]}}, items[i].data_field[3:0]};
            default: value[15:0] = items[i].data_field;
          endcase
          difference = value[15:0] - previous[15:0];
          if (record_code(previous, value) != items[i].code)
            error($sformatf("record at %s coded %h, expected %h (previous %h, record %h)",
                            where(items[i].position), items[i].code, record_code(previous, value),
                            previous, value));
        end
        items[i].value = value;
        items[i].resolved = 1;
        previous = value;
        have_previous = 1;
      end
    endfunction

    // Stream against the captured sequence of the model
    function bit align_from(tcu_model model, int start, int first_item, bit dry_run);
      int index;
      int skip;
      int target;
      bit expect_full;
      bit sync_pending;
      longint next_sync;
      bit pad_pending;
      int last_group;
      int total;
      bit required;
      bit flushable_between;
      string reason;

      index = start;
      skip = 0;
      expect_full = mode == START_LINE_ZERO;
      sync_pending = 0;
      next_sync = 2;
      pad_pending = 0;
      last_group = -1;
      total = model.captured_value.size();
      if (!dry_run) begin
        records = 0;
        full_records = 0;
        overflow_items = 0;
        overflow_total = 0;
        pads = 0;
        dropped_groups = 0;
        drop_then_six = 0;
        dropped_branch = 0;
        for (int s = 0; s < SLOTS; s++) dropped_stop_slot[s] = 0;
        aligned_index.delete();
        aligned_length.delete();
        first_index = start;
      end

      for (int i = first_item; i < items.size(); i++) begin
        while (next_sync <= items[i].position) begin
          sync_pending = 1;
          next_sync += LINE_NIBBLES * SYNC_INTERVAL;
        end
        case (items[i].kind)
          ITEM_PAD: begin
            pad_pending = 1;
            if (!dry_run) pads++;
          end
          ITEM_OVERFLOW: begin
            skip += items[i].count;
            expect_full = 1;
            if (!dry_run) begin
              overflow_items++;
              overflow_total += items[i].count;
            end
          end
          default: begin
            if (!items[i].resolved) continue;
            target = index + skip;
            if (target >= total) begin
              if (!dry_run) error($sformatf("record %h at %s beyond the %0d records captured", items[i].value,
                                            where(items[i].position), total));
              return 0;
            end
            if (model.captured_value[target] != items[i].value) begin
              if (!dry_run)
                error($sformatf("record at %s is %h, expected captured record %0d (group %0d) %h",
                                where(items[i].position), items[i].value, target,
                                model.captured_group[target], model.captured_value[target]));
              return 0;
            end
            if (dry_run) begin
              index = target + 1;
              skip = 0;
              if (i > first_item + 64) return 1;
              continue;
            end
            if (skip > 0) begin
              if (!model.captured_first[index] || !model.captured_first[target])
                error($sformatf("records %0d to %0d lost at %s are not whole groups", index, target - 1,
                                where(items[i].position)));
              for (int g = model.captured_group[index]; g < model.captured_group[target]; g++) begin
                if (model.group_captured[g] == 0) continue;
                dropped_groups++;
                if (model.group_branch[g]) dropped_branch++;
                if (model.group_stop_slot[g] >= 0) dropped_stop_slot[model.group_stop_slot[g]]++;
              end
              if (model.captured_group[target] == model.captured_group[target - 1] + 1 &&
                  model.group_size(model.captured_group[target]) == SLOTS)
                drop_then_six++;
            end
            required = expect_full || (sync_pending && model.captured_first[target]);
            if (required && !items[i].full) begin
              reason = expect_full ? "first after reset, clear or overflow" : "first group after a sync line";
              error($sformatf("record %0d at %s should be stored full (%s)", target, where(items[i].position), reason));
            end
            if (!required && items[i].full && !items[i].natural && records > 0)
              error($sformatf("record %0d at %s is stored full without cause", target, where(items[i].position)));
            if (sync_pending && model.captured_first[target]) sync_pending = 0;
            if (pad_pending && last_group >= 0) begin
              flushable_between = 0;
              for (int g = last_group + 1; g < model.captured_group[target]; g++)
                if (model.group_flushable[g]) flushable_between = 1;
              if (!flushable_between)
                error($sformatf("line padded at %s between groups %0d and %0d, which captured without a break",
                                where(items[i].position), last_group, model.captured_group[target]));
            end
            pad_pending = 0;
            last_group = model.captured_group[target];
            records++;
            if (items[i].full) full_records++;
            aligned_index.push_back(target);
            aligned_length.push_back(items[i].length);
            index = target + 1;
            skip = 0;
            expect_full = 0;
          end
        endcase
      end
      if (dry_run) return 1;
      if (complete && index + skip != total)
        error($sformatf("%0d captured records neither stored nor counted lost (stream accounts for %0d of %0d)",
                        total - index - skip, index + skip, total));
      if (index + skip > total)
        error($sformatf("overflow counts exceed the records captured (%0d of %0d)", index + skip, total));
      if (skip > 0 && index < total && !model.captured_first[index])
        error($sformatf("records lost at the end start inside group %0d", model.captured_group[index]));
      if (complete && skip > 0) begin
        for (int g = model.captured_group[index]; g < model.group_captured.size(); g++) begin
          if (model.group_captured[g] == 0) continue;
          dropped_groups++;
          if (model.group_branch[g]) dropped_branch++;
          if (model.group_stop_slot[g] >= 0) dropped_stop_slot[model.group_stop_slot[g]]++;
        end
      end
      return 1;
    endfunction

    function void check(tcu_model model);
      int first_item;
      int total;
      int start;
      int tail;
      bit found;

      parse();
      resolve();
      if (errors.size() > 0) return;

      first_item = 0;
      while (first_item < items.size() && !(items[first_item].kind == ITEM_RECORD && items[first_item].resolved))
        first_item++;
      if (mode == START_LINE_ZERO) first_item = 0;
      if (mode != START_LINE_ZERO && skipped_at_start >= SLOTS)
        error($sformatf("%0d records after the sync pointer of line %0d precede the first full record",
                        skipped_at_start, first_line));
      total = model.captured_value.size();

      if (mode == START_LINE_ZERO) begin
        start = 0;
      end else if (first_item >= items.size()) begin
        start = total;
      end else if (mode == START_OLDEST_SYNC) begin
        tail = 0;
        for (int i = first_item; i < items.size(); i++) begin
          if (items[i].kind == ITEM_RECORD) tail++;
          if (items[i].kind == ITEM_OVERFLOW) tail += items[i].count;
        end
        start = total - tail;
        if (start < 0) begin
          error($sformatf("stream from line %0d holds %0d records, more than the %0d captured", first_line, tail, total));
          return;
        end
      end else begin
        found = 0;
        for (int c = 0; c < total && !found; c++) begin
          if (model.captured_value[c] != items[first_item].value) continue;
          if (align_from(model, c, first_item, 1)) begin
            start = c;
            found = 1;
          end
        end
        if (!found) begin
          error($sformatf("records read from line %0d match no captured stretch (first %h)", first_line,
                          items[first_item].value));
          return;
        end
      end
      void'(align_from(model, start, first_item, 0));
    endfunction
  endclass

  // Encoder, packer and decoder against each other on random streams
  function automatic int self_test(bit [63:0] seed, output string message);
    random_source random;
    tcu_model model;
    reference_packer packer;
    trace_checker trace_check;
    bit [63:0] group_records [$];
    bit [63:0] record;
    bit [383:0] records;
    bit [5:0] valid;
    bit [5:0] captured;
    int lost;
    int failures;
    int groups;
    int sync_line;
    bit bp;
    bit [2:0] bp_slot;
    bit [255:0] corrupted;
    int line_index;
    int nibble;

    random = new(seed);
    model = new(24);
    packer = new();
    trace_check = new();
    failures = 0;
    message = "";
    lost = 0;
    record = {random.next32(), random.next32()};
    model.capture = 1;
    groups = 600;

    for (int g = 0; g < groups; g++) begin
      valid = random.chance(10) ? 6'd0 : 6'(random.next32());
      for (int i = 0; i < SLOTS; i++) begin
        case (random.below(5))
          0: record = {random.next32(), random.next32()};
          1: record[15:0] += 16'(random.between(-8, 7));
          2: record[47:16] = random.next32();
          default: ;
        endcase
        record[63:48] += random.chance(80) ? 16'd1 : 16'(random.next32());
        records[64*i +: 64] = record;
      end
      model.capture = !random.chance(5);
      model.walk(valid, records, g, bp, bp_slot, captured);
      if (captured == 0) begin
        if (model.group_flushable[g] && random.chance(30) && lost == 0) packer.flush();
        continue;
      end
      if (random.chance(8)) begin
        lost += $countones(captured);
        continue;
      end
      if (lost > 0) begin
        packer.put_overflow(lost);
        lost = 0;
      end
      group_records.delete();
      for (int i = 0; i < SLOTS; i++)
        if (captured[i]) group_records.push_back(records[64*i +: 64]);
      packer.put_group(group_records);
    end
    if (lost > 0) packer.put_overflow(lost);
    packer.flush();

    // Whole stream from line 0
    trace_check.lines = packer.lines;
    trace_check.first_line = 0;
    trace_check.mode = START_LINE_ZERO;
    trace_check.complete = 1;
    trace_check.check(model);
    if (trace_check.errors.size() != 0) begin
      failures++;
      message = {message, "stream from line 0: ", trace_check.errors[0], "; "};
    end

    // From a later sync line, as after a wrap
    sync_line = SYNC_INTERVAL * (1 + random.below(packer.lines.size() / SYNC_INTERVAL - 1));
    trace_check.clear();
    for (int l = sync_line; l < packer.lines.size(); l++) trace_check.lines.push_back(packer.lines[l]);
    trace_check.first_line = sync_line;
    trace_check.mode = START_OLDEST_SYNC;
    trace_check.complete = 1;
    trace_check.check(model);
    if (trace_check.errors.size() != 0) begin
      failures++;
      message = {message, "stream from a sync line: ", trace_check.errors[0], "; "};
    end

    // A window in the middle
    trace_check.clear();
    for (int l = sync_line; l < sync_line + SYNC_INTERVAL && l < packer.lines.size(); l++)
      trace_check.lines.push_back(packer.lines[l]);
    trace_check.first_line = sync_line;
    trace_check.mode = START_WINDOW;
    trace_check.complete = 0;
    trace_check.check(model);
    if (trace_check.errors.size() != 0) begin
      failures++;
      message = {message, "window: ", trace_check.errors[0], "; "};
    end

    // Every corrupted nibble must be seen
    for (int trial = 0; trial < 20; trial++) begin
      trace_check.clear();
      trace_check.lines = packer.lines;
      line_index = random.below(packer.lines.size());
      nibble = random.below(LINE_NIBBLES);
      corrupted = packer.lines[line_index];
      corrupted[4*nibble +: 4] = corrupted[4*nibble +: 4] ^ 4'(random.between(1, 15));
      trace_check.lines[line_index] = corrupted;
      trace_check.first_line = 0;
      trace_check.mode = START_LINE_ZERO;
      trace_check.complete = 1;
      trace_check.check(model);
      if (trace_check.errors.size() == 0) begin
        failures++;
        message = {message, $sformatf("corrupted nibble %0d of line %0d went unseen; ", nibble, line_index)};
      end
    end
    return failures;
  endfunction

endpackage
