`timescale 1ns/1ps
// Self-checking top-level testbench of tcu
module tcu_tb;
  import tcu_model_pkg::*;

  // Ports
  logic core_clk;
  logic dbg_clk;
  logic core_rst_n;
  logic dbg_rst_n;
  logic [5:0] ret_valid;
  logic [383:0] ret_record;
  logic bp_req;
  logic [2:0] bp_slot;
  logic link_in_valid;
  logic [31:0] link_in_data;
  logic link_in_ready;
  logic link_out_valid;
  logic [31:0] link_out_data;
  logic link_out_ready;
  logic test_mode;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  tcu dut (
    .core_clk       (core_clk),
    .dbg_clk        (dbg_clk),
    .core_rst_n     (core_rst_n),
    .dbg_rst_n      (dbg_rst_n),
    .ret_valid      (ret_valid),
    .ret_record     (ret_record),
    .bp_req         (bp_req),
    .bp_slot        (bp_slot),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_in_ready  (link_in_ready),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .link_out_ready (link_out_ready),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Minimum reset lengths of the specification
  localparam real DBG_PERIOD = 2.857;
  localparam int CORE_RESET_CORE_CYCLES = 48;
  localparam int CORE_RESET_DBG_CYCLES = 16;
  localparam int DEBUG_RESET_DBG_CYCLES = 8;
  localparam int DEBUG_RESET_CORE_CYCLES = 24;
  localparam int LINK_OPEN_DBG_CYCLES = 16;

  // Allowance for the reset synchronizers and trees before the ports must show a reset
  localparam int DEBUG_RESET_SETTLE = 4;
  localparam int CORE_CLOSE_SETTLE = 8;
  localparam int BREAKPOINT_SETTLE = 7;

  // Group sources
  localparam int SOURCE_EMPTY = 0;
  localparam int SOURCE_WORKLOAD = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_MIXED_LOAD = 3;
  localparam int SOURCE_STOP_BURST = 4;
  localparam int SOURCE_LONG_PLACEMENT = 5;
  localparam int SOURCE_SHORT_FIRST = 6;
  localparam int SOURCE_LOW_PC = 7;
  localparam bit [15:0] STOP_PC = 16'hFACE;

  typedef struct {
    bit [5:0] valid;
    bit [383:0] records;
  } group_t;

  class host_request;
    int id;
    bit [3:0] opcode;
    int count;
    bit [15:0] address;
    bit [31:0] words [$];
    bit [31:0] expected_header;
    bit check_data;
    bit [31:0] expected_data [$];
    bit [31:0] expected_mask [$];
    bit have_alternative;
    bit [31:0] alternative_data [$];
    int epoch;
    bit header_sent;
    int words_sent;
    realtime header_time;
    longint header_edge;
    bit done;
    bit lost;
    bit settled;
    bit [31:0] header;
    bit [31:0] data [$];
  endclass

  // Run control
  string test_name;
  string test_names [$];
  int seed;
  real core_period;
  real dbg_phase;
  real watchdog_ns;
  random_source random;
  tcu_model model;
  tcu_model reset_model;
  trace_checker trace_check;
  int num_comparators;
  int errors;

  // Trace bookkeeping
  bit [255:0] line_cache [int];
  int trace_lines_read;

  // Clocks
  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.952;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    int phase_seed;
    dbg_clk = 0;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    dbg_phase = ((phase_seed * 1237 + 311) % 2857) / 1000.0;
    #(dbg_phase);
    forever begin
      #1.428;
      dbg_clk = 1;
      #1.429;
      dbg_clk = 0;
    end
  end

  // Clock edges seen
  longint core_edge;
  longint dbg_edge;

  // Group sources
  int source;
  group_t script [$];
  bit script_results_enabled;
  bit [3:0] script_results [$];
  bit [63:0] previous_record;
  int valid_percent;
  int target_percent;
  int sequential_percent;
  int heavy_percent;
  bit [63:0] target_value [$];
  bit [63:0] target_mask [$];
  bit [15:0] target_low [$];
  bit [15:0] target_high [$];
  int generated_groups;
  int burst_groups;
  int burst_stop_slot;
  int stops_dropped;
  int stops_after_drop;
  int placement_phase;
  int placement_groups;
  int long_placements;
  int long_placements_wanted;
  int short_first_left;

  // Expected breakpoints by the edge that sampled the group
  bit expected_known [64];
  bit expected_bp [64];
  bit [2:0] expected_slot [64];
  longint expected_edge [64];
  longint breakpoints_seen;

  // Resets
  bit model_frozen;
  int model_epoch;
  bit core_pin_low;
  bit debug_pin_low;
  bit debug_window;
  bit debug_recovering;
  longint core_fall_edge;
  longint core_fall_dbg_edge;
  longint debug_fall_dbg_edge;
  longint debug_release_dbg_edge;
  realtime core_release_time;
  bit port_checks;

  // Preload of the lost-record count, which a top of its own deposits on the packer's register
  bit preload_request;
  bit preload_done;
  bit [31:0] preload_lost;

  // Host side of the link
  host_request send_queue [$];
  host_request outstanding [$];
  host_request sending;
  int send_index;
  host_request receiving;
  int receive_remaining;
  host_request deferred;
  bit host_enabled;
  bit in_valid_driven;
  bit in_ready_seen;
  bit out_ready_driven;
  bit out_valid_seen;
  bit [31:0] out_data_seen;
  int in_gap_percent;
  int out_ready_percent;
  bit out_hold;
  bit cut_possible;
  bit notice_expected;
  bit notice_optional;
  int optional_notices;
  int notices_seen;
  int last_notice_status;
  int next_request_id;
  longint words_received;

  // Procedures of the bench. They sit in a class because Verilator copies a module's tasks into every caller.
  class bench_procedures;

    // Errors and the end of a run
    function automatic void error(string message);
      errors++;
      if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
    endfunction

    task automatic finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("ERROR %0d errors in run %s", errors, test_name);
        $display("BENCH FAIL");
        $error("bench failed");
      end
      $finish;
    endtask

    // Record shapes, by length in nibbles
    function automatic bit [31:0] new_control(bit [31:0] previous);
      bit [31:0] control;
      control[31:24] = 8'h10 + 8'(random.below(12));
      control[23:0] = random.next32();
      if (control == previous) control[0] = ~control[0];
      return control;
    endfunction

    function automatic bit [63:0] shaped_record(bit [63:0] previous, int length);
      bit u;
      bit k;
      int d;
      bit [63:0] record;
      case (length)
        1: begin u = 0; k = 0; d = 0; end
        2: begin u = 0; k = 0; d = 1; end
        5: begin if (random.chance(50)) begin u = 1; k = 0; d = 0; end else begin u = 0; k = 0; d = 2; end end
        6: begin u = 1; k = 0; d = 1; end
        9: begin if (random.chance(50)) begin u = 0; k = 1; d = 0; end else begin u = 1; k = 0; d = 2; end end
        10: begin u = 0; k = 1; d = 1; end
        13: begin if (random.chance(50)) begin u = 1; k = 1; d = 0; end else begin u = 0; k = 1; d = 2; end end
        14: begin u = 1; k = 1; d = 1; end
        default: begin u = 1; k = 1; d = 2; end
      endcase
      record[63:48] = u ? previous[63:48] + 16'd2 + 16'(random.below(16'hFFFE)) : previous[63:48] + 16'd1;
      record[47:16] = k ? new_control(previous[47:16]) : previous[47:16];
      case (d)
        0: record[15:0] = previous[15:0];
        1: record[15:0] = previous[15:0] + 16'(random.chance(50) ? random.between(1, 7) : -random.between(1, 8));
        default: record[15:0] = previous[15:0] + 16'd8 + 16'(random.below(16'hFFF0));
      endcase
      if (code_length(record_code(previous, record)) != length)
        error($sformatf("bench: record %h after %h does not code to %0d nibbles", record, previous, length));
      return record;
    endfunction

    // Six records of 63 nibbles in all, 42 bits a record on average
    function automatic group_t workload_group();
      group_t group;
      int lengths [6];
      int pattern;
      int other;
      int swap;
      pattern = random.below(5);
      case (pattern)
        0: lengths = '{13, 10, 10, 10, 10, 10};
        1: lengths = '{14, 9, 10, 10, 10, 10};
        2: lengths = '{9, 9, 9, 9, 13, 14};
        3: lengths = '{9, 9, 9, 10, 13, 13};
        default: lengths = '{9, 9, 9, 9, 10, 17};
      endcase
      for (int i = SLOTS - 1; i > 0; i--) begin
        other = random.below(i + 1);
        swap = lengths[i];
        lengths[i] = lengths[other];
        lengths[other] = swap;
      end
      group.valid = 6'h3F;
      for (int i = 0; i < SLOTS; i++) begin
        previous_record = shaped_record(previous_record, lengths[i]);
        group.records[64*i +: 64] = previous_record;
      end
      return group;
    endfunction

    // Long groups that the packer cannot keep up with, mixed with short ones
    function automatic group_t mixed_load_group();
      group_t group;
      bit heavy;
      heavy = random.chance(heavy_percent);
      group.valid = 6'h3F;
      for (int i = 0; i < SLOTS; i++) begin
        if (heavy) previous_record = shaped_record(previous_record, random.chance(50) ? 17 : 13);
        else previous_record = shaped_record(previous_record, random.chance(70) ? 1 : 2);
        group.records[64*i +: 64] = previous_record;
      end
      return group;
    endfunction

    // Six long records that never carry the stop marker
    function automatic group_t heavy_group();
      group_t group;
      group.valid = 6'h3F;
      for (int i = 0; i < SLOTS; i++) begin
        previous_record = shaped_record(previous_record, random.chance(60) ? 17 : 13);
        if (previous_record[63:48] == STOP_PC) previous_record[63:48] = 16'h0001;
        group.records[64*i +: 64] = previous_record;
      end
      return group;
    endfunction

    // Long groups until the model's packer would drop the one that stops capture, then that one
    function automatic group_t stop_burst_group();
      group_t group;
      bit [63:0] captured [$];
      group = heavy_group();
      group.records[64 * burst_stop_slot + 48 +: 16] = STOP_PC;
      for (int i = 0; i <= burst_stop_slot; i++) captured.push_back(group.records[64*i +: 64]);
      burst_groups++;
      if (burst_groups >= 8 && (burst_stop_slot == 1 ? model.packer.loss_waiting != 0 :
                                !model.packer.would_store(captured)) || burst_groups >= 60) begin
        if (burst_stop_slot == 1 && model.packer.loss_waiting != 0) stops_after_drop++;
        if (burst_stop_slot != 1 && !model.packer.would_store(captured)) stops_dropped++;
        source = SOURCE_EMPTY;
        return group;
      end
      return heavy_group();
    endfunction

    // Record lengths that add up to a group length, the first one full if it must be
    function automatic bit group_lengths(int total, bit first_full, output int lengths [$]);
      int options [9] = '{17, 14, 13, 10, 9, 6, 5, 2, 1};
      bit reach [SLOTS+1][103];
      int records;
      int left;
      bit found;
      lengths.delete();
      if (total < 1 || total > 102) return 0;
      for (int r = 0; r <= SLOTS; r++)
        for (int t = 0; t <= 102; t++) reach[r][t] = r == 0 && t == 0;
      for (int r = 1; r <= SLOTS; r++)
        for (int t = 1; t <= total; t++)
          foreach (options[o])
            if (t >= options[o] && reach[r-1][t - options[o]] && !(r == 1 && first_full && options[o] != 17))
              reach[r][t] = 1;
      records = SLOTS;
      while (records > 0 && !reach[records][total]) records--;
      if (records == 0) return 0;
      left = total;
      for (int r = records; r >= 1; r--) begin
        found = 0;
        foreach (options[o]) begin
          if (!found && left >= options[o] && reach[r-1][left - options[o]] &&
              !(r == 1 && first_full && options[o] != 17)) begin
            lengths.push_front(options[o]);
            left -= options[o];
            found = 1;
          end
        end
      end
      return 1;
    endfunction

    // Longest placement: a group dropped behind a full line, then the overflow item and six full records
    // placed from nibble 61 or 62 of the partial line, which reach into the third line of the backlog.
    // The model's packer before this cycle steers the group lengths.
    function automatic group_t long_placement_group();
      group_t group;
      int lengths [$];
      int waiting;
      int room_used;
      bit first_full;
      bit [63:0] record;
      waiting = model.packer.placer.lines.size() - model.packer.written;
      room_used = model.packer.held() - (waiting > 0 ? LINE_NIBBLES : 0);
      first_full = model.packer.placer.need_full || model.packer.placer.sync_pending;
      placement_groups++;
      case (placement_phase)
        0: begin
          if (model.packer.loss_waiting != 0) lengths.delete();
          else if (room_used <= 86) lengths = '{17, 17, 17, 17, 17, 17};
          else if (group_lengths(189 - room_used, first_full, lengths) ||
                   group_lengths(190 - room_used, first_full, lengths)) placement_phase = 1;
          else void'(group_lengths(first_full ? 35 : 18, first_full, lengths));
        end
        1: begin
          lengths = '{17, 17, 17, 17, 17, 17};
          placement_phase = room_used + 102 + 2 > 192 ? 2 : 0;
        end
        default: begin
          lengths = '{17, 17, 17, 17, 17, 17};
          if (model.packer.loss_waiting != 0 && room_used >= 61 && room_used <= 63) long_placements++;
          placement_phase = 0;
        end
      endcase
      if (long_placements >= long_placements_wanted || placement_groups > 2000) source = SOURCE_EMPTY;

      group.valid = 0;
      for (int i = 0; i < SLOTS; i++) group.records[64*i +: 64] = {random.next32(), random.next32()};
      foreach (lengths[i]) begin
        // The last nibbles of the group carry data that a lost nibble would change
        do record = shaped_record(previous_record, lengths[i]);
        while (lengths[i] == 17 && i == SLOTS - 1 &&
               (record[3:0] == 0 || record[7:4] == 0 || record[11:8] == 0 || record[15:12] == 0));
        previous_record = record;
        group.valid[i] = 1'b1;
        group.records[64*i +: 64] = record;
      end
      return group;
    endfunction

    // Six records of 63 nibbles whose first one continues the record before it and codes to its code
    // nibble alone, then 14, 14, 14, 10 and 10 nibbles in a shuffled order
    function automatic group_t short_first_group();
      group_t group;
      int lengths [6];
      int other;
      int swap;
      lengths = '{1, 14, 14, 14, 10, 10};
      for (int i = SLOTS - 1; i > 1; i--) begin
        other = 1 + random.below(i);
        swap = lengths[i];
        lengths[i] = lengths[other];
        lengths[other] = swap;
      end
      group.valid = 6'h3F;
      for (int i = 0; i < SLOTS; i++) begin
        previous_record = shaped_record(previous_record, lengths[i]);
        group.records[64*i +: 64] = previous_record;
      end
      short_first_left--;
      if (short_first_left <= 0) source = SOURCE_EMPTY;
      return group;
    endfunction

    // Six valid records with micro-PCs below 0x8000
    function automatic group_t low_pc_group();
      group_t group;
      group.valid = 6'h3F;
      for (int i = 0; i < 12; i++) group.records[32*i +: 32] = random.next32();
      for (int i = 0; i < SLOTS; i++) group.records[64*i + 63] = 1'b0;
      return group;
    endfunction

    function automatic bit [63:0] target_record(int t);
      bit [63:0] record;
      record = {random.next32(), random.next32()};
      record = (record & ~target_mask[t]) | (target_value[t] & target_mask[t]);
      if (target_low[t] <= target_high[t] && random.chance(80))
        record[63:48] = target_low[t] + 16'(random.below(int'(target_high[t] - target_low[t]) + 1));
      if (random.chance(15)) record[random.below(64)] ^= 1'b1;
      return record;
    endfunction

    function automatic group_t random_group();
      group_t group;
      int choice;
      for (int i = 0; i < SLOTS; i++) begin
        group.valid[i] = random.chance(valid_percent);
        choice = random.below(100);
        if (choice < target_percent && target_value.size() > 0)
          previous_record = target_record(random.below(target_value.size()));
        else if (choice < target_percent + sequential_percent)
          previous_record = shaped_record(previous_record, random.chance(60) ? 2 : 10);
        else
          previous_record = {random.next32(), random.next32()};
        group.records[64*i +: 64] = previous_record;
      end
      return group;
    endfunction

    function automatic group_t junk_group();
      group_t group;
      group.valid = 6'(random.next32());
      for (int i = 0; i < 12; i++) group.records[32*i +: 32] = random.next32();
      return group;
    endfunction

    function automatic group_t next_group();
      group_t group;
      if (script.size() > 0) return script.pop_front();
      case (source)
        SOURCE_WORKLOAD: group = workload_group();
        SOURCE_RANDOM: group = random_group();
        SOURCE_MIXED_LOAD: group = mixed_load_group();
        SOURCE_STOP_BURST: group = stop_burst_group();
        SOURCE_LONG_PLACEMENT: group = long_placement_group();
        SOURCE_SHORT_FIRST: group = short_first_group();
        SOURCE_LOW_PC: group = low_pc_group();
        default: begin
          group.valid = 0;
          for (int i = 0; i < 12; i++) group.records[32*i +: 32] = random.next32();
        end
      endcase
      return group;
    endfunction

    // Groups and quiet periods
    task automatic wait_script();
      while (script.size() > 0) @(negedge core_clk);
      @(negedge core_clk);
    endtask

    task automatic idle_groups(int cycles);
      wait_script();
      source = SOURCE_EMPTY;
      repeat (cycles) @(negedge core_clk);
    endtask

    task automatic run_groups(int count);
      repeat (count) @(negedge core_clk);
    endtask

    function automatic group_t plain_group(bit [5:0] valid, bit [15:0] pc);
      group_t group;
      group.valid = valid;
      for (int i = 0; i < SLOTS; i++) group.records[64*i +: 64] = {pc + 16'(i), 32'h2000_0000, 16'h0100};
      return group;
    endfunction

    function automatic group_t set_slot(group_t group, int slot, bit [63:0] record);
      group_t changed;
      changed = group;
      changed.records[64*slot +: 64] = record;
      return changed;
    endfunction

    // Host side of the debug link

    function automatic bit [31:0] expected_header(bit [3:0] opcode, bit [15:0] address, int count);
      bit unmapped;
      case (opcode)
        OPCODE_WRITE, OPCODE_READ: begin
          unmapped = 0;
          for (int j = 0; j < count; j++) if (!model.register_hit(address + 16'(j))) unmapped = 1;
          return {opcode, opcode == OPCODE_READ ? 8'(count) : 8'd0, 4'(unmapped), address};
        end
        OPCODE_TRACE_READ: return {opcode, 8'(8 * count), 4'(address[15:11] != 0), address};
        default: return {opcode, 8'd0, 4'd2, address};
      endcase
    endfunction

    function automatic host_request new_request(bit [3:0] opcode, bit [15:0] address, int count,
                                                bit [31:0] payload [$], bit check);
      host_request request;
      if (count < 1 || count > 16) error($sformatf("bench: request of %0d words", count));
      request = new();
      request.id = next_request_id++;
      request.opcode = opcode;
      request.count = count;
      request.address = address;
      request.words.push_back({opcode, 4'(count - 1), 8'h00, address});
      if (opcode == OPCODE_WRITE) foreach (payload[j]) request.words.push_back(payload[j]);
      request.expected_header = expected_header(opcode, address, count);
      request.check_data = check;
      request.epoch = model_epoch;
      return request;
    endfunction

    function automatic void issue(host_request request);
      send_queue.push_back(request);
    endfunction

    // Register values as the request executes, known while no traffic can change them
    function automatic void prepare_expectation(host_request request);
      bit [15:0] address;
      request.expected_data.delete();
      request.expected_mask.delete();
      if (request.opcode != OPCODE_READ) return;
      if (model_frozen || core_pin_low) request.check_data = 0;
      for (int j = 0; j < request.count; j++) begin
        address = request.address + 16'(j);
        request.expected_data.push_back(model.register_read(address));
        request.expected_mask.push_back(model.register_hit(address) ? model.register_mask(address) : 32'hFFFF_FFFF);
      end
    endfunction

    function automatic bit data_matches(host_request request, bit [31:0] expected [$], int words);
      for (int j = 0; j < words && j < request.data.size(); j++)
        if (((request.data[j] ^ expected[j]) & request.expected_mask[j]) != 0) return 0;
      return 1;
    endfunction

    // Judging a complete response, where a cut one ends in filler
    function automatic void settle(host_request request, bit cut);
      int prefix;
      request.settled = 1;
      if (request.header !== request.expected_header) begin
        error($sformatf("request %0d (opcode %h address %h count %0d): response header %h, expected %h", request.id,
                        request.opcode, request.address, request.count, request.header, request.expected_header));
        return;
      end
      if (cut) begin
        prefix = request.data.size();
        while (prefix > 0 && request.data[prefix - 1] == FILLER) prefix--;
        if (prefix == request.data.size())
          error($sformatf("request %0d: reset notice says its response was cut, but it ends in no filler", request.id));
        if (request.check_data && request.opcode == OPCODE_READ &&
            !data_matches(request, request.expected_data, prefix) &&
            !(request.have_alternative && data_matches(request, request.alternative_data, prefix)))
          error($sformatf("request %0d: cut response data before the filler is wrong", request.id));
        return;
      end
      if (request.check_data && request.opcode == OPCODE_READ) begin
        if (!data_matches(request, request.expected_data, request.count) &&
            !(request.have_alternative && data_matches(request, request.alternative_data, request.count))) begin
          for (int j = 0; j < request.count; j++) begin
            if (((request.data[j] ^ request.expected_data[j]) & request.expected_mask[j]) != 0) begin
              error($sformatf("request %0d: register %h reads %h, expected %h (mask %h)", request.id,
                              request.address + 16'(j), request.data[j], request.expected_data[j],
                              request.expected_mask[j]));
              break;
            end
          end
        end
      end
    endfunction

    function automatic void handle_notice(bit [31:0] word);
      int expected_lost;
      int cut;
      // A core reset that began while the link recovered from a debug reset may send a notice that loses nothing
      if (!notice_expected && notice_optional) begin
        optional_notices++;
        notice_optional = 0;
        if (word[27:0] != {8'd0, 4'd4, 16'd0})
          error($sformatf("reset notice %h after a core reset during the recovery from a debug reset", word));
        return;
      end
      notices_seen++;
      last_notice_status = word[19:16];
      if (!notice_expected) error($sformatf("reset notice %h with no core reset to report", word));
      if (word[27:20] != 0) error($sformatf("reset notice %h claims data words", word));
      cut = 0;
      if (word[19:16] == 4'd5) begin
        if (deferred == null) error("reset notice of a cut response with no response before it");
        else settle(deferred, 1);
        cut = 1;
      end else if (word[19:16] == 4'd4) begin
        if (deferred != null) settle(deferred, 0);
      end else begin
        error($sformatf("reset notice %h has status %0d", word, word[19:16]));
      end
      deferred = null;
      expected_lost = cut;
      foreach (outstanding[i]) if (outstanding[i].header_time < core_release_time) expected_lost++;
      if (word[15:0] != expected_lost)
        error($sformatf("reset notice counts %0d lost requests, expected %0d", word[15:0], expected_lost));
      for (int i = cut; i < expected_lost && outstanding.size() > 0; i++) begin
        outstanding[0].lost = 1;
        outstanding[0].done = 1;
        void'(outstanding.pop_front());
      end
      notice_expected = 0;
      cut_possible = 0;
    endfunction

    function automatic void word_received(bit [31:0] word);
      host_request request;
      words_received++;
      if (receiving == null) begin
        if (word[31:28] == OPCODE_NOTICE && word[19:16] != 4'd2) begin
          handle_notice(word);
          return;
        end
        if (deferred != null) begin
          settle(deferred, 0);
          deferred = null;
        end
        notice_optional = 0;
        if (outstanding.size() == 0) begin
          error($sformatf("response word %h with no request outstanding", word));
          return;
        end
        receiving = outstanding.pop_front();
        receiving.header = word;
        receiving.data.delete();
        receive_remaining = word[27:20];
        if (word !== receiving.expected_header) receive_remaining = receiving.expected_header[27:20];
      end else begin
        receiving.data.push_back(word);
        receive_remaining--;
      end
      if (receive_remaining <= 0) begin
        request = receiving;
        receiving = null;
        if (cut_possible) deferred = request;
        else settle(request, 0);
        request.done = 1;
      end
    endfunction

    function automatic void word_sent();
      if (send_index == 0) begin
        sending.header_sent = 1;
        sending.header_time = $realtime;
        sending.header_edge = dbg_edge;
        sending.epoch = model_epoch;
        prepare_expectation(sending);
        outstanding.push_back(sending);
      end
      send_index++;
      sending.words_sent = send_index;
      // Requests execute in order, so a write is in the model before the next request's header
      if (send_index == sending.words.size()) begin
        if (sending.opcode == OPCODE_WRITE && !model_frozen && !core_pin_low && sending.epoch == model_epoch)
          for (int j = 0; j < sending.count; j++) model.register_write(sending.address + 16'(j), sending.words[j + 1]);
        sending = null;
      end
    endfunction

    // The host forgets everything on a debug reset
    function automatic void host_reset();
      foreach (outstanding[i]) begin
        outstanding[i].lost = 1;
        outstanding[i].done = 1;
      end
      outstanding.delete();
      foreach (send_queue[i]) begin
        send_queue[i].lost = 1;
        send_queue[i].done = 1;
      end
      send_queue.delete();
      if (sending != null) begin
        sending.lost = 1;
        sending.done = 1;
      end
      if (receiving != null) begin
        receiving.lost = 1;
        receiving.done = 1;
      end
      if (deferred != null) settle(deferred, 0);
      sending = null;
      receiving = null;
      deferred = null;
      in_valid_driven = 0;
      in_ready_seen = 0;
      out_valid_seen = 0;
      out_ready_driven = 0;
      link_in_valid = 0;
      link_out_ready = 0;
      cut_possible = 0;
      notice_expected = 0;
      notice_optional = 0;
    endfunction

    task automatic wait_request(host_request request);
      int cycles;
      cycles = 0;
      while (!request.done) begin
        @(negedge dbg_clk);
        cycles++;
        if (cycles > 20000) begin
          error($sformatf("request %0d (opcode %h address %h) got no response", request.id, request.opcode,
                          request.address));
          finish_run();
        end
      end
    endtask

    task automatic write_block(bit [15:0] address, bit [31:0] values [$]);
      host_request request;
      request = new_request(OPCODE_WRITE, address, values.size(), values, 1);
      issue(request);
      wait_request(request);
    endtask

    task automatic write_register(bit [15:0] address, bit [31:0] value);
      bit [31:0] values [$];
      values.push_back(value);
      write_block(address, values);
    endtask

    task automatic read_block(bit [15:0] address, int count, bit check, output bit [31:0] values [$]);
      host_request request;
      bit [31:0] none [$];
      request = new_request(OPCODE_READ, address, count, none, check);
      issue(request);
      wait_request(request);
      values = request.data;
    endtask

    task automatic read_register(bit [15:0] address, output bit [31:0] value);
      bit [31:0] values [$];
      read_block(address, 1, 0, values);
      value = values.size() > 0 ? values[0] : 32'd0;
    endtask

    task automatic check_register_block(bit [15:0] address, int count);
      bit [31:0] values [$];
      for (int done = 0; done < count; done += 16)
        read_block(address + 16'(done), count - done > 16 ? 16 : count - done, 1, values);
    endtask

    task automatic read_lines(int first, int count, output bit [255:0] lines [$]);
      host_request request;
      bit [31:0] none [$];
      bit [255:0] line;
      int chunk;
      int done_lines;
      lines.delete();
      done_lines = 0;
      while (done_lines < count) begin
        chunk = count - done_lines > 16 ? 16 : count - done_lines;
        request = new_request(OPCODE_TRACE_READ, 16'((first + done_lines) % LINES), chunk, none, 0);
        issue(request);
        wait_request(request);
        for (int l = 0; l < chunk; l++) begin
          for (int w = 0; w < 8; w++)
            line[32*w +: 32] = (8 * l + w < request.data.size()) ? request.data[8 * l + w] : 32'd0;
          lines.push_back(line);
        end
        done_lines += chunk;
      end
    endtask

    // Every register that the model predicts
    task automatic check_registers();
      check_register_block(ID_ADDRESS, 7);
      for (int c = 0; c < num_comparators; c += 2) check_register_block(COMPARATOR_BASE + 16'(8 * c), 16);
      check_register_block(ARC_BASE, 16);
      check_register_block(ARC_BASE + 16, 16);
      check_register_block(COUNTER_BASE, 16);
      check_register_block(COUNTER_BASE + 16, 16);
    endtask

    // Resets

    // A random point inside a debug cycle that never meets a clock edge exactly
    function automatic real phase_delay();
      int picoseconds;
      picoseconds = random.below(2850);
      if (picoseconds % 1428 == 0 || picoseconds % 1429 == 0) picoseconds += 3;
      return picoseconds / 1000.0;
    endfunction

    function automatic real core_reset_length();
      real by_core;
      real by_debug;
      by_core = CORE_RESET_CORE_CYCLES * core_period;
      by_debug = CORE_RESET_DBG_CYCLES * DBG_PERIOD;
      return by_core > by_debug ? by_core : by_debug;
    endfunction

    function automatic real debug_reset_length();
      real by_core;
      real by_debug;
      by_core = DEBUG_RESET_CORE_CYCLES * core_period;
      by_debug = DEBUG_RESET_DBG_CYCLES * DBG_PERIOD;
      return by_core > by_debug ? by_core : by_debug;
    endfunction

    function automatic void core_reset_begin();
      longint edge_now;
      if (core_pin_low) return;
      core_rst_n = 0;
      core_pin_low = 1;
      core_fall_edge = core_edge;
      core_fall_dbg_edge = dbg_edge;
      model_frozen = 1;
      edge_now = core_edge;
      for (int i = 0; i < 64; i++) if (expected_edge[i] >= edge_now - 8) expected_known[i] = 0;
      // Requests in flight may execute on either side of the reset
      foreach (outstanding[i]) begin
        outstanding[i].have_alternative = 1;
        outstanding[i].alternative_data.delete();
        for (int j = 0; j < outstanding[i].count; j++)
          outstanding[i].alternative_data.push_back(reset_model.register_read(outstanding[i].address + 16'(j)));
      end
      if (!debug_pin_low && !debug_recovering) begin
        cut_possible = 1;
        notice_expected = 1;
      end else if (!debug_pin_low) begin
        notice_optional = 1;
      end
    endfunction

    function automatic void core_reset_end();
      if (!core_pin_low) return;
      core_rst_n = 1;
      core_pin_low = 0;
      core_release_time = $realtime;
      model_epoch++;
      model.core_reset();
      model_frozen = 0;
      cache_clear();
    endfunction

    function automatic void debug_reset_begin();
      if (debug_pin_low) return;
      dbg_rst_n = 0;
      debug_pin_low = 1;
      debug_fall_dbg_edge = dbg_edge;
      debug_window = 1;
      out_ready_driven = 0;
      link_out_ready = 0;
      cut_possible = 0;
      notice_expected = 0;
      notice_optional = 0;
    endfunction

    // A pulse shorter than the settling edges leaves the window open, so the host goes on until the
    // ports show the reset and forgets everything then.
    function automatic void debug_reset_end();
      if (!debug_pin_low) return;
      dbg_rst_n = 1;
      debug_pin_low = 0;
      debug_release_dbg_edge = dbg_edge;
      debug_recovering = 1;
    endfunction

    task automatic pulse_core_reset(real length);
      core_reset_begin();
      #(length);
      core_reset_end();
    endtask

    task automatic pulse_debug_reset(real length);
      debug_reset_begin();
      #(length);
      debug_reset_end();
    endtask

    // Waits for the reset notice that a core reset alone owes
    task automatic wait_notice();
      int cycles;
      cycles = 0;
      while (notice_expected) begin
        @(negedge dbg_clk);
        cycles++;
        if (cycles > 4000) begin
          error("no reset notice after a core reset");
          notice_expected = 0;
          cut_possible = 0;
        end
      end
    endtask

    // A read offered in the first debug cycle after a reset, answered from the model
    task automatic first_access(bit [15:0] address, int count, bit check_open_time);
      host_request request;
      bit [31:0] none [$];
      request = new_request(OPCODE_READ, address, count, none, 1);
      issue(request);
      wait_request(request);
      if (request.lost) error("first access after a reset was lost");
      if (check_open_time && request.header_edge - debug_release_dbg_edge > LINK_OPEN_DBG_CYCLES + 1)
        error($sformatf("link opened %0d debug cycles after the debug reset ended",
                        request.header_edge - debug_release_dbg_edge));
    endtask

    // Trace readback and checks

    function automatic void cache_clear();
      line_cache.delete();
    endfunction

    task automatic trace_registers(output bit [10:0] next_line, output bit wrapped, output bit [31:0] lost,
                                   output bit [31:0] stored, output bit [31:0] status);
      bit [31:0] values [$];
      read_block(STATUS_ADDRESS, 5, 0, values);
      status = values[0];
      next_line = values[1][10:0];
      wrapped = values[1][11];
      lost = values[3];
      stored = values[4];
    endtask

    // Whole stream since reset or clear, after capture has stopped and the line is flushed
    task automatic check_trace(string label, bit lossless);
      bit [10:0] next_line;
      bit wrapped;
      bit [31:0] lost;
      bit [31:0] stored;
      bit [31:0] status;
      bit [255:0] lines [$];
      bit [255:0] fresh [$];
      int first;
      int count;
      int missing;
      int total;
      int line;

      idle_groups(24);
      check_register_block(STATUS_ADDRESS, 5);
      trace_registers(next_line, wrapped, lost, stored, status);
      if (status[STATUS_FLUSH_WAITING]) error($sformatf("%s: flush still waiting after capture stopped", label));

      trace_check.clear();
      if (!wrapped) begin
        first = 0;
        count = next_line;
        missing = 0;
        while (missing < count && line_cache.exists(missing)) missing++;
        if (missing < count) begin
          read_lines(missing, count - missing, fresh);
          foreach (fresh[i]) line_cache[missing + i] = fresh[i];
        end
        for (int l = 0; l < count; l++) lines.push_back(line_cache[l]);
        trace_check.mode = START_LINE_ZERO;
      end else begin
        cache_clear();
        first = (int'(next_line) + SYNC_INTERVAL - 1) / SYNC_INTERVAL * SYNC_INTERVAL % LINES;
        count = (int'(next_line) - first + LINES) % LINES;
        if (count == 0) count = LINES;
        read_lines(first, count, lines);
        trace_check.mode = START_OLDEST_SYNC;
      end
      trace_lines_read += count;

      // Decoded against the captured records
      trace_check.lines = lines;
      trace_check.first_line = first;
      trace_check.complete = 1;
      trace_check.check(model);
      foreach (trace_check.errors[i]) error($sformatf("%s: %s", label, trace_check.errors[i]));
      total = model.captured_value.size();
      if (!wrapped) begin
        if (lost != trace_check.overflow_total)
          error($sformatf("%s: LOST_RECORDS %0d, overflow items count %0d", label, lost, trace_check.overflow_total));
        if (stored != trace_check.records)
          error($sformatf("%s: STORED_RECORDS %0d, records in the trace %0d", label, stored, trace_check.records));
      end
      if (longint'(lost) + longint'(stored) != total)
        error($sformatf("%s: %0d stored and %0d lost records, %0d captured", label, stored, lost, total));
      if (lossless && model.packer.lost_total != 0)
        error($sformatf("%s: the case loses %0d records in the model", label, model.packer.lost_total));

      // Line by line against the packer model
      foreach (lines[l]) begin
        line = (first + l) % LINES;
        if (!model.packer.line_known(line)) begin
          error($sformatf("%s: line %0d read back but not written in the model", label, line));
          break;
        end
        if (lines[l] !== model.packer.line_contents(line)) begin
          error($sformatf("%s: line %0d is %h, the packer model has %h", label, line, lines[l],
                          model.packer.line_contents(line)));
          break;
        end
      end
      $display("%s: %0d lines, %0d records (%0d full), %0d lost in %0d overflow items, %0d pads", label, count,
               trace_check.records, trace_check.full_records, trace_check.overflow_total, trace_check.overflow_items,
               trace_check.pads);
    endtask

    // Recent lines while capture runs, from a sync line, against the captured sequence
    task automatic check_window(string label, int lines_back, bit from_zero);
      bit [10:0] next_line;
      bit wrapped;
      bit [31:0] lost;
      bit [31:0] stored;
      bit [31:0] status;
      bit [255:0] lines [$];
      int first;
      trace_registers(next_line, wrapped, lost, stored, status);
      first = from_zero ? 0 : int'(next_line) - lines_back - SYNC_INTERVAL;
      if (!wrapped && (first < 0 || int'(next_line) < lines_back)) begin
        error($sformatf("%s: only %0d lines written", label, next_line));
        return;
      end
      first = ((first + LINES) % LINES) / SYNC_INTERVAL * SYNC_INTERVAL;
      read_lines(first, lines_back, lines);
      trace_check.clear();
      trace_check.lines = lines;
      trace_check.first_line = first;
      trace_check.mode = from_zero ? START_LINE_ZERO : START_WINDOW;
      trace_check.complete = 0;
      trace_check.check(model);
      foreach (trace_check.errors[i]) error($sformatf("%s: %s", label, trace_check.errors[i]));
      $display("%s: lines %0d to %0d read during capture, %0d records matched from captured record %0d", label,
               first, (first + lines_back - 1) % LINES, trace_check.records, trace_check.first_index);
      if (trace_check.records < 20) error($sformatf("%s: only %0d records decoded from %0d lines", label, trace_check.records,
                                                lines_back));
    endtask

    // Configuration

    function automatic bit [31:0] arc_word(bit use_comparator, int comparator, bit use_event, int event_counter,
                                           int next_state, bit arm, bit stop, bit count, bit breakpoint,
                                           int count_counter);
      bit [31:0] word;
      word = 0;
      word[0] = 1;
      word[1] = use_comparator;
      word[6:2] = 5'(comparator);
      word[7] = use_event;
      word[10:8] = 3'(event_counter);
      word[13:11] = 3'(next_state);
      word[14] = arm;
      word[15] = stop;
      word[16] = count;
      word[17] = breakpoint;
      word[20:18] = 3'(count_counter);
      return word;
    endfunction

    task automatic set_arc(int state, int arc, bit [31:0] word);
      write_register(ARC_BASE + 16'(4 * state + arc), word);
    endtask

    task automatic clear_arcs();
      bit [31:0] zeros [$];
      for (int i = 0; i < 16; i++) zeros.push_back(0);
      write_block(ARC_BASE, zeros);
      write_block(ARC_BASE + 16, zeros);
    endtask

    task automatic set_comparator(int c, bit enable, bit range, bit [63:0] value, bit [63:0] mask, bit [15:0] low,
                                  bit [15:0] high);
      bit [31:0] words [$];
      words.push_back({30'd0, range, enable});
      words.push_back(value[31:0]);
      words.push_back(value[63:32]);
      words.push_back(mask[31:0]);
      words.push_back(mask[63:32]);
      if (c < RANGE_COMPARATORS) words.push_back({high, low});
      write_block(COMPARATOR_BASE + 16'(8 * c), words);
    endtask

    task automatic set_counter(int k, bit enable, bit sequencer, int comparator, bit [31:0] count,
                               bit [31:0] threshold);
      bit [31:0] words [$];
      words.push_back({25'd0, 5'(comparator), sequencer, enable});
      words.push_back(count);
      words.push_back(threshold);
      write_block(COUNTER_BASE + 16'(4 * k), words);
    endtask

    task automatic command(bit [31:0] value);
      write_register(CONTROL_ADDRESS, value);
    endtask

    // Comparator on the micro-PC alone
    task automatic match_pc(int c, bit [15:0] pc);
      set_comparator(c, 1, 0, {pc, 48'd0}, {16'hFFFF, 48'd0}, 16'd0, 16'd0);
    endtask

    function automatic void add_target(bit [63:0] value, bit [63:0] mask, bit [15:0] low, bit [15:0] high);
      target_value.push_back(value);
      target_mask.push_back(mask);
      target_low.push_back(low);
      target_high.push_back(high);
    endfunction

    function automatic bit [63:0] sparse_mask(int bits);
      bit [63:0] mask;
      mask = 0;
      repeat (bits) mask[random.below(64)] = 1'b1;
      return mask;
    endfunction

    // Random comparator and a matching target for the traffic
    task automatic random_comparator(int c, bit range);
      bit [63:0] value;
      bit [63:0] mask;
      bit [15:0] low;
      bit [15:0] high;
      value = {random.next32(), random.next32()};
      mask = sparse_mask(random.between(4, 24));
      low = 16'(random.next32());
      high = low + 16'(random.below(256));
      if (high < low) high = 16'hFFFF;
      if (random.chance(10)) mask = 0;
      set_comparator(c, 1, range, value, mask, low, high);
      add_target(value, mask, range ? low : 16'd1, range ? high : 16'd0);
    endtask

    function automatic bit [31:0] random_arc(int comparators_in_use);
      int comparator;
      comparator = random.chance(5) ? random.between(num_comparators, 31) : random.below(comparators_in_use);
      return arc_word(random.chance(60), comparator, random.chance(25), random.below(COUNTERS), random.below(STATES),
                      random.chance(25), random.chance(20), random.chance(30), random.chance(15),
                      random.below(COUNTERS));
    endfunction

    task automatic random_program(int comparators_in_use);
      bit [31:0] words [$];
      for (int i = 0; i < STATES * ARCS; i++) words.push_back(random.chance(75) ? random_arc(comparators_in_use) : 0);
      for (int i = 0; i < STATES * ARCS; i++) if (!random.chance(90)) words[i][0] = 0;
      write_block(ARC_BASE, words[0:15]);
      write_block(ARC_BASE + 16, words[16:31]);
    endtask

    // Counts near the wrap, below a carry into any upper bit, anywhere, or small
    task automatic random_counters(int comparators_in_use);
      bit [31:0] count;
      bit [31:0] threshold;
      for (int k = 0; k < COUNTERS; k++) begin
        case (random.below(6))
          0: count = 32'hFFFF_FFF0 + 32'(random.below(16));
          1: count = (32'd1 << random.between(3, 31)) - 32'(random.between(1, 12));
          2: count = random.next32();
          default: count = 32'(random.below(40));
        endcase
        case (random.below(6))
          0: threshold = 32'hFFFF_FFFF;
          1: threshold = random.next32();
          default: threshold = count + 32'(random.below(30));
        endcase
        set_counter(k, random.chance(85), random.chance(40), random.below(comparators_in_use), count, threshold);
      end
    endtask

    // Capture must be off and flushed, so that the clear acts at once
    task automatic clear_trace();
      write_register(TRACE_CONTROL_ADDRESS, 1);
      idle_groups(8);
      cache_clear();
    endtask

    task automatic setup_link(int gap, int ready);
      in_gap_percent = gap;
      out_ready_percent = ready;
    endtask

    // Start of every run

    task automatic start_run();
      bit [31:0] id;
      host_request request;
      bit [31:0] none [$];

      core_rst_n = 0;
      dbg_rst_n = 0;
      core_pin_low = 1;
      debug_pin_low = 1;
      test_mode = 0;
      scan_en = 0;
      scan_in = 0;
      ret_valid = 0;
      ret_record = 0;
      link_in_valid = 0;
      link_in_data = 0;
      link_out_ready = 0;
      model_frozen = 1;
      model_epoch = 0;
      source = SOURCE_EMPTY;
      valid_percent = 80;
      target_percent = 40;
      sequential_percent = 30;
      heavy_percent = 50;
      previous_record = {random.next32(), random.next32()};
      host_enabled = 1;
      in_gap_percent = 10;
      out_ready_percent = 80;
      out_hold = 0;
      cut_possible = 0;
      notice_expected = 0;
      port_checks = 0;
      for (int i = 0; i < 64; i++) begin
        expected_known[i] = 0;
        expected_edge[i] = -1;
      end

      // Both resets at once, released in either order
      #(core_reset_length() + 5.0);
      if (random.chance(50)) begin
        debug_pin_low = 0;
        dbg_rst_n = 1;
        #(random.below(20000) / 1000.0);
        core_pin_low = 0;
        core_rst_n = 1;
      end else begin
        core_pin_low = 0;
        core_rst_n = 1;
        #(random.below(20000) / 1000.0);
        debug_pin_low = 0;
        dbg_rst_n = 1;
      end
      core_release_time = $realtime;
      debug_release_dbg_edge = dbg_edge;
      repeat (2) @(negedge dbg_clk);
      port_checks = 1;

      // The identity register tells the comparator count
      model = new(8);
      request = new_request(OPCODE_READ, ID_ADDRESS, 1, none, 0);
      request.expected_header = {OPCODE_READ, 8'd1, 4'd0, ID_ADDRESS};
      issue(request);
      wait_request(request);
      id = request.data.size() > 0 ? request.data[0] : 0;
      num_comparators = id[7:0];
      if (id[31:8] != 24'h544301 || num_comparators < 8 || num_comparators > 28) begin
        error($sformatf("ID register reads %h", id));
        finish_run();
      end
      model = new(num_comparators);
      reset_model = new(num_comparators);
      model_frozen = 0;
      $display("run %s seed %0d: %0d comparators, core period %0.3f ns, debug phase %0.3f ns", test_name, seed,
               num_comparators, core_period, dbg_phase);
    endtask

    // Runs

    // Sustained capture of 42-bit records, with readback during capture and after the wrap
    task automatic run_workload();
      int groups;
      int start;
      int first_group;
      int last_group;
      longint bits;
      longint cycles;
      bit [31:0] values [$];
      bit [31:0] lost;
      bit [10:0] next_line;
      bit wrapped;
      bit [31:0] stored;
      bit [31:0] status;
      bit window_done;
      bit [63:0] value;
      bit [63:0] mask;
      bit [255:0] across [$];
      bit [255:0] before_end [$];
      bit [255:0] after_start [$];
      bit [255:0] expected_line;
      host_request request;
      bit [31:0] none [$];
      int spare;
      string message;

      if (self_test(64'(seed), message) != 0) error($sformatf("model self-test: %s", message));

      setup_link(20, 70);
      spare = num_comparators - 4;
      for (int c = 0; c < spare; c++) begin
        value = {16'h4000, 8'h10 + 8'(c % 12), 40'd0};
        mask = {16'h0000, 8'hFF, 40'd0};
        if (c % 4 == 3) mask[21:16] = 6'h01;
        set_comparator(c, 1, c < RANGE_COMPARATORS && c % 2 == 1, value, mask, 16'h4000, 16'h7FFF);
      end
      for (int k = 0; k < COUNTERS; k++) set_counter(k, 1, 0, (3 * k) % spare, 0, 32'(1000 + random.below(5000)));
      command(SEQ_ENABLE);
      idle_groups(8);
      command(SEQ_ENABLE | COMMAND_ARM);

      groups = 3000;
      start = generated_groups;
      source = SOURCE_WORKLOAD;

      // Lines from 0 while capture runs
      while (generated_groups - start < 150) @(negedge core_clk);
      check_window("workload lines from 0", 32, 1);

      // Configuration traffic that leaves capture alone
      window_done = 0;
      while (generated_groups - start < groups) begin
        if (!window_done && generated_groups - start >= 2300) begin
          trace_registers(next_line, wrapped, lost, stored, status);
          if (wrapped) check_window("workload lines after the wrap", 32, 0);
          else error("workload: the trace has not wrapped after 2300 groups");
          window_done = 1;
        end
        case (random.below(5))
          0: trace_registers(next_line, wrapped, lost, stored, status);
          1: write_register(ARC_BASE + 16'(random.below(STATES * ARCS)), random.next32() & 32'hFFFF_FFFE);
          2: begin
            values.delete();
            for (int j = 0; j < 4; j++) values.push_back(random.next32());
            write_block(COMPARATOR_BASE + 16'(8 * (spare + random.below(4)) + 1), values);
          end
          3: check_register_block(COMPARATOR_BASE + 16'(8 * spare), 32);
          default: check_register_block(ARC_BASE, 16);
        endcase
        repeat (random.below(30)) @(negedge dbg_clk);
      end
      if (!window_done) error("workload: the trace did not wrap during capture");

      idle_groups(16);
      command(SEQ_ENABLE | COMMAND_STOP);
      setup_link(0, 100);
      check_trace("workload", 1);

      // Sustained window: whole groups from the first full record after the oldest sync line
      first_group = -1;
      last_group = -1;
      bits = 0;
      foreach (trace_check.aligned_index[i]) begin
        if (first_group < 0 && model.captured_first[trace_check.aligned_index[i]])
          first_group = model.captured_group[trace_check.aligned_index[i]];
        if (first_group >= 0) begin
          bits += 4 * trace_check.aligned_length[i];
          last_group = model.captured_group[trace_check.aligned_index[i]];
        end
      end
      if (first_group < 0) begin
        error("workload: no whole group decoded");
      end else begin
        cycles = model.group_edge[last_group] - model.group_edge[first_group] + 1;
        for (int g = first_group; g <= last_group; g++)
          if (model.group_captured[g] != 6'h3F) error($sformatf("workload: group %0d not fully captured", g));
        if (cycles != last_group - first_group + 1) error("workload: the sustained window has gaps");
        $display("workload: %0d groups over %0d core cycles decoded after the wrap", last_group - first_group + 1,
                 cycles);
        $display("FIGURE trace_bits_per_cycle %0.2f", real'(bits) / real'(cycles));
      end
      read_register(LOST_RECORDS_ADDRESS, lost);
      $display("FIGURE trace_lost_records %0d", lost);

      // Counters, events and configuration after the run
      check_registers();

      // Trace reads across line 2047 and with address bits above the buffer
      request = new_request(OPCODE_TRACE_READ, 16'h07FC, 8, none, 0);
      issue(request);
      wait_request(request);
      read_lines(16'h07FC, 4, before_end);
      read_lines(0, 4, after_start);
      for (int l = 0; l < 8; l++) begin
        expected_line = l < 4 ? before_end[l] : after_start[l - 4];
        for (int w = 0; w < 8; w++)
          if (request.data[8 * l + w] != expected_line[32*w +: 32])
            error($sformatf("TRACE_READ across line 2047: word %0d of line %0d differs", w, l));
      end
      request = new_request(OPCODE_TRACE_READ, 16'h2801, 1, none, 0);
      issue(request);
      wait_request(request);
      read_lines(1, 1, across);
      expected_line = across[0];
      for (int w = 0; w < 8; w++)
        if (request.data[w] != expected_line[32*w +: 32]) error("TRACE_READ with address bits above 10 read another line");
    endtask

    // Two states that arm and stop on alternate slots: nothing may be lost or padded
    task automatic run_armstop();
      int start;
      int groups;
      setup_link(10, 90);
      set_arc(0, 0, arc_word(0, 0, 0, 0, 1, 1, 0, 0, 0, 0));
      set_arc(1, 0, arc_word(0, 0, 0, 0, 0, 0, 1, 0, 0, 0));
      command(SEQ_ENABLE);
      idle_groups(8);
      start = model.captured_value.size();
      groups = generated_groups;
      source = SOURCE_WORKLOAD;
      run_groups(700);
      idle_groups(8);
      if (model.captured_value.size() - start != (generated_groups - groups) * SLOTS)
        error($sformatf("armstop: model captured %0d records in %0d groups", model.captured_value.size() - start,
                        generated_groups - groups));
      check_trace("arm and stop every group", 1);
    endtask

    // Bursts that the packer cannot take, stops inside dropped groups, and a clear
    task automatic run_overload();
      bit [10:0] next_line;
      bit wrapped;
      bit [31:0] lost;
      bit [31:0] stored;
      bit [31:0] status;
      bit [10:0] next_before;
      bit [31:0] stored_before;

      setup_link(10, 90);
      match_pc(0, STOP_PC);
      set_arc(0, 0, arc_word(1, 0, 0, 0, 0, 0, 1, 0, 0, 0));
      command(SEQ_ENABLE);

      // Burst, then a stop in slot 1 or 5 of a group that the packer drops
      for (int burst = 0; burst < 8; burst++) begin
        idle_groups(8);
        command(SEQ_ENABLE | COMMAND_ARM);
        burst_groups = 0;
        burst_stop_slot = burst % 2 == 0 ? 1 : 5;
        source = SOURCE_STOP_BURST;
        while (source != SOURCE_EMPTY) @(negedge core_clk);
        idle_groups(40);
        check_trace($sformatf("overload burst %0d", burst), 0);
      end
      // A stop in slot 1 leaves too few records for a drop, so it comes right after one
      if (stops_dropped == 0 || trace_check.dropped_stop_slot[5] == 0 || stops_after_drop == 0)
        error($sformatf("overload: %0d stops inside dropped groups (%0d decoded), %0d stops right after a drop",
                        stops_dropped, trace_check.dropped_stop_slot[5], stops_after_drop));

      // Long and short groups mixed: drops followed at once by six records
      idle_groups(8);
      command(SEQ_ENABLE | COMMAND_ARM);
      heavy_percent = 55;
      source = SOURCE_MIXED_LOAD;
      run_groups(500);
      idle_groups(16);
      command(SEQ_ENABLE | COMMAND_STOP);
      check_trace("overload mixed", 0);
      if (trace_check.drop_then_six == 0) error("overload: no dropped group was followed by six stored records");
      if (trace_check.dropped_branch == 0) error("overload: no branch inside a dropped group");
      if (trace_check.overflow_items < 2) error("overload: fewer than two overflow items");
      $display("overload: %0d dropped groups, %0d followed at once by six records, %0d with a branch",
               trace_check.dropped_groups, trace_check.drop_then_six, trace_check.dropped_branch);

      // A clear with capture off acts at once
      clear_trace();
      check_register_block(STATUS_ADDRESS, 5);
      command(SEQ_ENABLE | COMMAND_ARM);
      source = SOURCE_WORKLOAD;
      run_groups(30);
      idle_groups(8);
      command(SEQ_ENABLE | COMMAND_STOP);
      check_trace("after a clear at rest", 1);

      // A clear waits while capture is on, and acts once capture stops and the line is flushed
      command(SEQ_ENABLE | COMMAND_ARM);
      source = SOURCE_WORKLOAD;
      run_groups(20);
      idle_groups(8);
      trace_registers(next_before, wrapped, lost, stored_before, status);
      write_register(TRACE_CONTROL_ADDRESS, 1);
      source = SOURCE_WORKLOAD;
      run_groups(20);
      idle_groups(8);
      trace_registers(next_line, wrapped, lost, stored, status);
      if (next_line <= next_before || stored <= stored_before)
        error($sformatf("TRACE_CONTROL.CLEAR acted while capture was on (next line %0d, was %0d)", next_line,
                        next_before));
      if (!model.clear_pending) error("model: clear not held while capture is on");
      command(SEQ_ENABLE | COMMAND_STOP);
      idle_groups(24);
      cache_clear();
      if (model.clear_pending) error("model: clear still held after capture stopped");
      check_register_block(STATUS_ADDRESS, 5);

      // Sticky bits clear by writing one
      write_register(STATUS_ADDRESS, 32'h0000_0030);
      check_register_block(STATUS_ADDRESS, 1);

      // A new stream from line 0
      command(SEQ_ENABLE | COMMAND_ARM);
      source = SOURCE_WORKLOAD;
      run_groups(40);
      idle_groups(8);
      command(SEQ_ENABLE | COMMAND_STOP);
      check_trace("after clear", 1);

      // Placements that reach from the end of the partial line into the third backlog line
      clear_arcs();
      clear_trace();
      command(SEQ_ENABLE | COMMAND_ARM);
      placement_phase = 0;
      placement_groups = 0;
      long_placements = 0;
      long_placements_wanted = 12;
      source = SOURCE_LONG_PLACEMENT;
      while (source != SOURCE_EMPTY) @(negedge core_clk);
      idle_groups(16);
      command(SEQ_ENABLE | COMMAND_STOP);
      check_trace("long placements", 0);
      if (long_placements < long_placements_wanted)
        error($sformatf("overload: %0d of %0d long placements reached in %0d groups", long_placements,
                        long_placements_wanted, placement_groups));
    endtask

    // Lost-record count at its top. Some 7 x 10^8 cycles of loss would take it there, so the run asks for
    // the count to be preloaded: tests/unit/tb_lost_preload.sv deposits it on the packer's register, and
    // the run fails under any other top.
    task automatic run_lost_saturation();
      bit [31:0] lost;
      int cycles;

      setup_link(10, 90);
      idle_groups(8);
      preload_lost = 32'hFFFF_FFF2;
      preload_request = 1;
      cycles = 0;
      while (!preload_done && cycles < 100) begin
        @(negedge core_clk);
        cycles++;
      end
      if (!preload_done) begin
        error("lost-record count not preloaded: this run needs the top tests/unit/tb_lost_preload.sv");
        finish_run();
      end
      model.packer.lost_total = preload_lost;
      check_register_block(STATUS_ADDRESS, 5);

      // Loss up to the top and on past it, read at rest after each burst
      for (int burst = 0; burst < 4; burst++) begin
        command(SEQ_ENABLE | COMMAND_ARM);
        heavy_percent = 55;
        source = SOURCE_MIXED_LOAD;
        run_groups(20 + 40 * burst);
        idle_groups(16);
        command(SEQ_ENABLE | COMMAND_STOP);
        idle_groups(24);
        read_register(LOST_RECORDS_ADDRESS, lost);
        $display("lost_saturation: LOST_RECORDS %h after burst %0d, %0d groups dropped in all", lost, burst,
                 model.packer.dropped_groups);
        check_register_block(STATUS_ADDRESS, 5);
      end
      if (lost != 32'hFFFF_FFFF) error($sformatf("LOST_RECORDS %h after the loss past its top", lost));

      // A clear takes the count back to 0 and a new stream starts
      clear_trace();
      check_register_block(STATUS_ADDRESS, 5);
      command(SEQ_ENABLE | COMMAND_ARM);
      source = SOURCE_WORKLOAD;
      run_groups(30);
      idle_groups(8);
      command(SEQ_ENABLE | COMMAND_STOP);
      check_trace("after a clear at the top", 1);
    endtask

    // Groups at the loss-free bound of 252 bits, each led by a one-nibble record. A sync point stores that
    // record full, 16 nibbles longer, and adds two pointer nibbles. The spare nibble of each line between
    // sync points must make up both, so no record may be lost.
    task automatic run_sync_budget();
      bit [10:0] next_line;
      bit wrapped;
      bit [31:0] lost;
      bit [31:0] stored;
      bit [31:0] status;
      int groups;

      setup_link(10, 90);
      command(COMMAND_ARM);
      groups = 1950;
      short_first_left = groups;
      source = SOURCE_SHORT_FIRST;
      while (source != SOURCE_EMPTY) @(negedge core_clk);
      command(COMMAND_STOP);
      idle_groups(24);

      // Loss registers, then the whole trace from line 0
      trace_registers(next_line, wrapped, lost, stored, status);
      $display("sync_budget: %0d groups, LOST_RECORDS %0d, STORED_RECORDS %0d, STATUS.LOSS %0d, %0d lines", groups,
               lost, stored, status[STATUS_LOSS], next_line);
      if (lost != 0 || status[STATUS_LOSS])
        error($sformatf("sync_budget: LOST_RECORDS %0d, STATUS.LOSS %0d at 252 bits a group", lost,
                        status[STATUS_LOSS]));
      if (stored != groups * SLOTS)
        error($sformatf("sync_budget: STORED_RECORDS %0d, expected %0d", stored, groups * SLOTS));
      if (wrapped) error("sync_budget: the trace wrapped");
      check_trace("sync budget", 1);
      if (trace_check.records != groups * SLOTS || trace_check.overflow_items != 0)
        error($sformatf("sync_budget: %0d records and %0d overflow items decoded, expected %0d and none",
                        trace_check.records, trace_check.overflow_items, groups * SLOTS));
      if (trace_check.full_records > 0)
        $display("sync_budget: %0d sync points stored a full record in place of a one-nibble one",
                 trace_check.full_records - 1);
    endtask

    // Whole-record compares of every bit of every slot, through every comparator and its quadrant copy.
    // Even comparators hold one value and odd ones its complement, so a bit stuck either way misses a
    // match, and records one bit away from either value must match nothing.
    task automatic comparator_bits();
      group_t group;
      bit [63:0] value;
      bit [63:0] record;
      clear_arcs();
      for (int base = 0; base < num_comparators; base += COUNTERS) begin
        idle_groups(8);
        value = {random.next32(), random.next32()};
        for (int c = base; c < base + COUNTERS && c < num_comparators; c++)
          set_comparator(c, 1, 0, c % 2 == 0 ? value : ~value, 64'hFFFF_FFFF_FFFF_FFFF, 16'd0, 16'd0);
        for (int k = 0; k < COUNTERS; k++)
          set_counter(k, 1, 0, base + k < num_comparators ? base + k : 31, 0, 32'hFFFF_FFFF);
        idle_groups(4);

        // Each value in every slot, alternating, and under random valid bits
        for (int pattern = 0; pattern < 6; pattern++) begin
          group.valid = pattern >= 3 ? 6'(random.next32()) : 6'h3F;
          for (int s = 0; s < SLOTS; s++)
            group.records[64*s +: 64] = pattern == 1 || (pattern >= 2 && (s + pattern) % 2 == 1) ? ~value : value;
          script.push_back(group);
        end

        // One bit changed in every slot, each bit once per slot against each value
        for (int sweep = 0; sweep < 2; sweep++) begin
          for (int g = 0; g < 64; g++) begin
            group.valid = 6'h3F;
            for (int s = 0; s < SLOTS; s++) begin
              record = (s + sweep) % 2 == 0 ? value : ~value;
              record[(g + 11 * s) % 64] ^= 1'b1;
              group.records[64*s +: 64] = record;
            end
            script.push_back(group);
          end
        end
        wait_script();
        idle_groups(12);
        check_register_block(COUNTER_BASE, 16);
        check_register_block(COUNTER_BASE + 16, 16);
      end
    endtask

    // Every comparator masked, 0 to 3 also as ranges, seen through counters and breakpoints
    task automatic run_comparators();
      int base;
      int used;
      bit range_pass;
      setup_link(10, 90);
      command(SEQ_ENABLE);
      for (int pass = 0; pass * 8 < num_comparators + 8; pass++) begin
        range_pass = pass * 8 >= num_comparators;
        base = range_pass ? 0 : pass * 8;
        used = num_comparators - base < 8 ? num_comparators - base : 8;
        idle_groups(8);
        target_value.delete();
        target_mask.delete();
        target_low.delete();
        target_high.delete();
        for (int c = base; c < base + used; c++) random_comparator(c, range_pass && c < RANGE_COMPARATORS);
        if (pass == 0) begin
          set_comparator(base + 7, 1, 0, 64'h0, 64'h0, 16'd0, 16'd0);
          set_comparator(base + 6, 0, 0, target_value[0], target_mask[0], 16'd0, 16'd0);
        end
        if (range_pass) set_comparator(2, 1, 1, target_value[2], target_mask[2], 16'h9000, 16'h1000);
        for (int k = 0; k < COUNTERS; k++)
          set_counter(k, 1, 0, k < used ? base + k : 31, 32'(random.below(1000)), 32'hFFFF_FFFF);
        for (int a = 0; a < ARCS; a++) begin
          set_arc(0, a, arc_word(1, base + a, 0, 0, 1, 0, 0, 0, 1, 0));
          set_arc(1, a, arc_word(1, a + 4 < used ? base + a + 4 : 31, 0, 0, 0, 0, 0, 0, 1, 0));
        end
        command(SEQ_ENABLE | COMMAND_RESTART);
        valid_percent = 80;
        target_percent = 50;
        sequential_percent = 20;
        source = SOURCE_RANDOM;
        run_groups(300);
        idle_groups(12);
        check_registers();
      end
      if (breakpoints_seen < 50) error($sformatf("comparators: only %0d breakpoints seen", breakpoints_seen));
      comparator_bits();
      check_register_block(COMPARATOR_BASE + 16'(8 * num_comparators), 16);
      write_register(COMPARATOR_BASE + 16'(8 * 5), 32'h3);
      write_register(COMPARATOR_BASE + 16'(8 * 5 + 5), 32'h1234_5678);
      check_register_block(COMPARATOR_BASE + 16'(8 * 4), 16);
    endtask

    // Expected walk results of a directed script, from the model
    task automatic run_script(string label, bit [3:0] expected [$]);
      script_results.delete();
      script_results_enabled = 1;
      wait_script();
      script_results_enabled = 0;
      if (script_results.size() != expected.size()) begin
        error($sformatf("%s: %0d groups walked, %0d expected", label, script_results.size(), expected.size()));
        return;
      end
      foreach (expected[i])
        if (script_results[i] != expected[i])
          error($sformatf("%s: model gives bp %b slot %0d at group %0d, the case needs bp %b slot %0d", label,
                          script_results[i][3], script_results[i][2:0], i, expected[i][3], expected[i][2:0]));
    endtask

    // COUNT and THRESHOLD rewritten with the values they hold while every group is valid: the event may
    // not change for a single group. Counts one below or equal to the threshold, at both ends of the range,
    // put every bit of both compares next to the decision.
    task automatic counter_rewrites();
      bit [31:0] counts [$];
      bit [31:0] thresholds [$];
      bit [31:0] value;
      int pair;
      clear_arcs();
      counts = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0000};
      thresholds = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0001};
      for (int k = 0; k < COUNTERS; k++) begin
        for (int round = 0; round < 5; round++) begin
          idle_groups(4);
          pair = (round + k) % 4;
          if (round < 4) begin
            set_counter(k, 0, 0, 31, counts[pair], thresholds[pair]);
          end else begin
            value = random.next32() >> random.below(32);
            if (value == 0) value = 1;
            set_counter(k, 0, 0, 31, random.chance(50) ? value : value - 1, value);
          end
          set_arc(0, 0, arc_word(0, 0, 1, k, 0, 0, 0, 0, 1, 0));
          source = SOURCE_WORKLOAD;
          run_groups(8);
          write_register(COUNTER_BASE + 16'(4 * k + 2), model.counter_threshold[k]);
          run_groups(4);
          write_register(COUNTER_BASE + 16'(4 * k + 1), model.counter_count[k]);
          run_groups(8);
        end
      end
      idle_groups(8);
      check_register_block(COUNTER_BASE, 16);
      check_register_block(COUNTER_BASE + 16, 16);
    endtask

    // Counts a few increments short of the wrap or of the threshold, or exactly there, with the slots
    // that add to each counter chosen apart: comparator k matches data bit k, so every counter takes its
    // own slot pattern from the same group. Over the first 64 rounds each counter meets every pattern.
    // In the last rounds every count rests at 0xFFFF_FFFF for a few cycles before it wraps.
    task automatic counter_slot_patterns();
      group_t group;
      bit [31:0] words [$];
      bit [5:0] pattern [COUNTERS];
      bit [31:0] count;
      bit [31:0] threshold;
      int need;
      int comparator;
      clear_arcs();
      for (int k = 0; k < COUNTERS; k++)
        set_comparator((3 * k + 1) % num_comparators, 1, 0, 64'(1) << k, 64'(1) << k, 16'd0, 16'd0);
      for (int round = 0; round < 80; round++) begin
        idle_groups(2);
        words.delete();
        for (int k = 0; k < COUNTERS; k++) begin
          if (round >= 64) begin
            pattern[k] = 6'(random.between(1, 63));
            count = 32'hFFFF_FFFF;
            threshold = random.next32();
          end else begin
            pattern[k] = 6'((round * 37 + k * 11) % 64);
            need = $countones(pattern[k]) + (round + k) % 2;
            if (need == 0) need = 1;
            if (((round >> 1) + k) % 2 == 0) begin
              count = 32'd0 - 32'(need);
              threshold = random.next32();
            end else begin
              count = random.chance(50) ? (32'd1 << random.between(3, 31)) - 32'(random.between(1, 7)) :
                                          random.next32();
              if (count > 32'hFFFF_FF00) count -= 32'h100;
              threshold = count + 32'(need);
            end
          end
          comparator = (3 * k + 1) % num_comparators;
          words.push_back({25'd0, 5'(comparator), 1'b0, 1'b1});
          words.push_back(count);
          words.push_back(threshold);
          words.push_back(32'd0);
        end
        write_block(COUNTER_BASE, words[0:15]);
        write_block(COUNTER_BASE + 16, words[16:31]);
        idle_groups(2 + random.below(4));

        // The pattern group, a group that may add more, and one that releases a held wrap event
        group.valid = round % 7 == 6 ? 6'h3F : ~(6'd1 << (round % 7));
        for (int s = 0; s < SLOTS; s++) begin
          group.records[64*s +: 64] = {random.next32(), random.next32()};
          for (int k = 0; k < COUNTERS; k++) group.records[64*s + k] = pattern[k][s];
        end
        script.push_back(group);
        group.valid = 6'h3F;
        for (int s = 0; s < SLOTS; s++) group.records[64*s +: 8] = random.chance(30) ? 8'(random.next32()) : 8'd0;
        script.push_back(group);
        for (int s = 0; s < SLOTS; s++) group.records[64*s +: 8] = 8'd0;
        script.push_back(group);
        wait_script();
        idle_groups(6);
        check_register_block(COUNTER_BASE, 16);
        check_register_block(COUNTER_BASE + 16, 16);
      end
    endtask

    // Each counter wraps in the walk of one group and then rests, first behind empty groups and then
    // disabled while valid groups pass. The new count lies below the threshold, so only the held wrap
    // keeps the event up. An arc that breaks on the event at micro-PC 0x4444 shows it to the walk.
    task automatic counter_wrap_rests();
      bit [31:0] start;
      bit [31:0] threshold;
      bit [15:0] address;
      bit [15:0] pc;
      bit [3:0] expected [$];
      clear_arcs();
      set_comparator(4, 1, 0, 64'h0, 64'h0, 16'd0, 16'd0);
      match_pc(7, 16'h4444);
      for (int k = 0; k < COUNTERS; k++) begin
        start = 32'hFFFF_FFFA + 32'(k % 6);
        threshold = k % 2 == 0 ? 32'hFFFF_FFFF : 32'h0000_1000;
        address = COUNTER_BASE + 16'(4 * k);
        pc = 16'h1000 + 16'(k) * 16'h0100;
        set_counter(k, 1, 0, 4, start, threshold);
        set_arc(0, 0, arc_word(1, 7, 1, k, 0, 0, 0, 0, 1, 0));
        idle_groups(4);
        check_register_block(address, 4);

        // Wrap, then empty groups
        script.push_back(plain_group(6'h3F, pc));
        expected = '{4'b0000};
        run_script($sformatf("counter %0d wraps", k), expected);
        idle_groups(12);
        check_register_block(address, 4);
        if (model.counter_count[k] != start + 32'd6 || !model.counter_event[k])
          error($sformatf("model: counter %0d holds no wrap event behind empty groups", k));
        script.push_back(set_slot(plain_group(6'h3F, pc + 16'h0010), 4, {16'h4444, 48'h0}));
        script.push_back(set_slot(plain_group(6'h3F, pc + 16'h0020), 2, {16'h4444, 48'h0}));
        expected = '{4'b1100, 4'b0000};
        run_script($sformatf("counter %0d wrap event behind empty groups", k), expected);
        idle_groups(8);
        check_register_block(address, 4);

        // Wrap, then disabled while valid groups pass
        set_counter(k, 1, 0, 4, start, threshold);
        idle_groups(4);
        script.push_back(plain_group(6'h3F, pc + 16'h0030));
        expected = '{4'b0000};
        run_script($sformatf("counter %0d wraps again", k), expected);
        idle_groups(4);
        write_register(address, {25'd0, 5'd4, 1'b0, 1'b0});
        idle_groups(4);
        check_register_block(address, 4);
        script.push_back(set_slot(plain_group(6'h3F, pc + 16'h0040), 1, {16'h4444, 48'h0}));
        script.push_back(set_slot(plain_group(6'h3F, pc + 16'h0050), 3, {16'h4444, 48'h0}));
        expected = '{4'b1001, 4'b1011};
        run_script($sformatf("counter %0d wrap event while disabled", k), expected);
        idle_groups(8);
        check_register_block(address, 4);
        if (model.counter_count[k] != start + 32'd6 || !model.counter_event[k])
          error($sformatf("model: disabled counter %0d loses its wrap event", k));
        write_register(address, {25'd0, 5'd4, 1'b0, 1'b1});
        idle_groups(4);
        script.push_back(set_slot(plain_group(6'h3F, pc + 16'h0060), 5, {16'h4444, 48'h0}));
        script.push_back(set_slot(plain_group(6'h3F, pc + 16'h0070), 0, {16'h4444, 48'h0}));
        expected = '{4'b1101, 4'b0000};
        run_script($sformatf("counter %0d wrap event released", k), expected);
        idle_groups(8);
        check_register_block(address, 4);
        if (model.counter_event[k]) error($sformatf("model: counter %0d keeps its wrap event after a walk", k));
        write_register(address, 32'd0);
      end
    endtask

    // Events one group later, behind an empty group, on a wrap, and with host writes
    task automatic run_counters();
      group_t group;
      bit [3:0] expected [$];
      bit [31:0] count;
      int issued;
      int answered;
      int finished;
      host_request request;
      bit [31:0] payload [$];

      setup_link(10, 90);
      script_results_enabled = 0;

      // Event one group later, counter fed by comparator matches
      idle_groups(8);
      match_pc(3, 16'h1234);
      set_counter(0, 1, 0, 3, 9, 10);
      set_arc(0, 0, arc_word(0, 0, 1, 0, 0, 0, 0, 0, 1, 0));
      command(SEQ_ENABLE);
      idle_groups(4);
      script.push_back(plain_group(6'h3F, 16'h0100));
      script.push_back(set_slot(plain_group(6'h3F, 16'h0110), 2, {16'h1234, 48'h0}));
      script.push_back(plain_group(6'h3F, 16'h0200));
      script.push_back(plain_group(6'h3F, 16'h0300));
      expected = '{4'b0000, 4'b0000, 4'b1000, 4'b1000};
      run_script("event from matches", expected);
      idle_groups(8);
      check_register_block(COUNTER_BASE, 4);

      // Event one group later, counter fed by count actions
      clear_arcs();
      set_counter(0, 0, 0, 3, 0, 10);
      match_pc(5, 16'h2000);
      set_counter(1, 1, 1, 0, 0, 3);
      set_arc(0, 0, arc_word(0, 0, 1, 1, 0, 0, 0, 0, 1, 0));
      set_arc(0, 1, arc_word(1, 5, 0, 0, 0, 0, 0, 1, 0, 1));
      idle_groups(4);
      script.push_back(plain_group(6'h3F, 16'h0400));
      group = plain_group(6'h3F, 16'h0500);
      for (int i = 0; i < 3; i++) group = set_slot(group, i, {16'h2000, 48'h0});
      script.push_back(group);
      script.push_back(plain_group(6'h3F, 16'h0600));
      expected = '{4'b0000, 4'b0000, 4'b1000};
      run_script("event from count actions", expected);
      idle_groups(8);
      check_register_block(COUNTER_BASE + 4, 4);

      // An empty group between the event and its use
      clear_arcs();
      set_counter(1, 0, 1, 0, 0, 3);
      match_pc(6, 16'h3000);
      set_counter(2, 1, 0, 6, 0, 2);
      set_arc(0, 0, arc_word(0, 0, 1, 2, 0, 0, 0, 0, 1, 0));
      idle_groups(4);
      group = plain_group(6'h3F, 16'h0700);
      group = set_slot(group, 1, {16'h3000, 48'h0});
      group = set_slot(group, 4, {16'h3000, 48'h0});
      script.push_back(group);
      script.push_back(plain_group(6'h00, 16'h0800));
      script.push_back(plain_group(6'h38, 16'h0900));
      expected = '{4'b0000, 4'b0000, 4'b1011};
      run_script("event behind an empty group", expected);
      idle_groups(8);
      check_register_block(COUNTER_BASE + 8, 4);

      // A wrap raises the event until a group with a valid slot has been walked
      for (int variant = 0; variant < 2; variant++) begin
        clear_arcs();
        set_counter(2, 0, 0, 6, 0, 2);
        set_comparator(4, 1, 0, 64'h0, 64'h0, 16'd0, 16'd0);
        match_pc(7, 16'h4444);
        set_counter(3, 0, 0, 4, 32'hFFFF_FFFE, 32'hFFFF_FFFF);
        write_register(COUNTER_BASE + 12, {25'd0, 5'd4, 1'b0, 1'b1});
        set_arc(0, 0, arc_word(1, 7, 1, 3, 0, 0, 0, 0, 1, 0));
        idle_groups(4);
        check_register_block(COUNTER_BASE + 12, 4);
        script.push_back(plain_group(6'h3F, 16'h0A00));
        expected = '{4'b0000};
        run_script("six matches wrap the count", expected);
        idle_groups(12);
        check_register_block(COUNTER_BASE + 12, 4);
        if (model.counter_count[3] != 4 || !model.counter_event[3]) error("model: wrap case gives no event");
        if (variant == 0) begin
          script.push_back(set_slot(plain_group(6'h3F, 16'h0B00), 4, {16'h4444, 48'h0}));
          script.push_back(set_slot(plain_group(6'h3F, 16'h0C00), 4, {16'h4444, 48'h0}));
          expected = '{4'b1100, 4'b0000};
        end else begin
          script.push_back(plain_group(6'h3F, 16'h0B00));
          script.push_back(set_slot(plain_group(6'h3F, 16'h0C00), 2, {16'h4444, 48'h0}));
          expected = '{4'b0000, 4'b0000};
        end
        run_script("wrap event held for one valid group", expected);
        idle_groups(8);
        check_register_block(COUNTER_BASE + 12, 4);
      end

      // A write to COUNT clears a pending wrap event
      script.push_back(plain_group(6'h3F, 16'h0D00));
      write_register(COUNTER_BASE + 13, 32'hFFFF_FFFE);
      idle_groups(4);
      script.push_back(plain_group(6'h3F, 16'h0D10));
      wait_script();
      idle_groups(8);
      check_register_block(COUNTER_BASE + 12, 4);
      write_register(COUNTER_BASE + 13, 32'd5);
      idle_groups(4);
      check_register_block(COUNTER_BASE + 12, 4);

      // A wrap in every counter, held while the counter rests
      counter_wrap_rests();

      // Exact crossing, and a disabled counter keeping its count and event
      clear_arcs();
      set_counter(3, 0, 0, 4, 0, 32'hFFFF_FFFF);
      set_counter(4, 1, 0, 4, 0, 10);
      set_counter(5, 1, 0, 4, 0, 7);
      set_arc(0, 0, arc_word(0, 0, 1, 5, 0, 0, 0, 0, 1, 0));
      idle_groups(4);
      script.push_back(plain_group(6'h3F, 16'h0E00));
      script.push_back(plain_group(6'h3F, 16'h0E10));
      script.push_back(plain_group(6'h3F, 16'h0E20));
      expected = '{4'b0000, 4'b0000, 4'b1000};
      run_script("threshold crossed exactly", expected);
      idle_groups(8);
      write_register(COUNTER_BASE + 16, {25'd0, 5'd4, 1'b0, 1'b0});
      script.push_back(plain_group(6'h3F, 16'h0F00));
      script.push_back(plain_group(6'h3F, 16'h0F10));
      wait_script();
      idle_groups(8);
      check_register_block(COUNTER_BASE + 16, 8);

      // A write to COUNT while the counter counts every slot: the write wins
      clear_arcs();
      set_counter(6, 1, 0, 4, 0, 32'hFFFF_FFFF);
      idle_groups(4);
      source = SOURCE_WORKLOAD;
      run_groups(20);
      payload.delete();
      payload.push_back(32'd1000);
      request = new_request(OPCODE_WRITE, COUNTER_BASE + 25, 1, payload, 1);
      issued = generated_groups;
      issue(request);
      wait_request(request);
      answered = generated_groups;
      run_groups(20);
      idle_groups(12);
      finished = generated_groups;
      read_register(COUNTER_BASE + 25, count);
      if ((count - 1000) % 6 != 0 || (count - 1000) / 6 > finished - issued + 4 || (count - 1000) / 6 < finished - answered - 4)
        error($sformatf("COUNT written to 1000 during counting reads %0d (%0d to %0d groups finished)", count,
                        finished - answered, finished - issued));
      model.counter_count[6] = count;
      model.counter_event[6] = 0;

      counter_rewrites();
      counter_slot_patterns();
      count_action_targets();

      // Random counters, thresholds and programs that use events
      for (int round = 0; round < 4; round++) begin
        idle_groups(8);
        target_value.delete();
        target_mask.delete();
        target_low.delete();
        target_high.delete();
        for (int c = 0; c < 8; c++) random_comparator(c, 0);
        random_counters(8);
        random_program(8);
        command(SEQ_ENABLE | COMMAND_RESTART);
        valid_percent = 70;
        target_percent = 30;
        sequential_percent = 60;
        source = SOURCE_RANDOM;
        run_groups(300);
        idle_groups(12);
        check_registers();
      end
      command(SEQ_ENABLE | COMMAND_STOP);
      check_trace("counters", 0);
    endtask

    // Arcs from every state to every other, fired at every slot. Arc a of state q goes to state q + a, or
    // q + a + 4 in the second and fourth variants, on a comparator that matches data bits 2:0 = 4 + a, so
    // each slot holds or takes one of the four arcs. In the first two variants every arc arms and stops,
    // so exactly the firing slots are captured. Breakpoints and counts sit on some arcs. A lost action or
    // state bit in any slot's selection changes the captured slots, a breakpoint, a count or the state.
    task automatic sequencer_chains();
      bit [31:0] words [$];
      int comparator [ARCS];
      group_t group;
      int choice;
      idle_groups(8);
      for (int a = 0; a < ARCS; a++) begin
        comparator[a] = (a * num_comparators / ARCS + 2) % num_comparators;
        set_comparator(comparator[a], 1, 0, 64'(4 + a), 64'h7, 16'd0, 16'd0);
        set_counter(a, 1, 1, 0, 0, 32'hFFFF_FFFF);
      end
      for (int variant = 0; variant < 4; variant++) begin
        clear_trace();
        words.delete();
        for (int q = 0; q < STATES; q++)
          for (int a = 0; a < ARCS; a++)
            words.push_back(arc_word(1, comparator[a], 0, 0, (q + a + 4 * (variant % 2)) % STATES,
                                     variant < 2 || a % 2 == 0, variant < 2 || a < 2, (q + a + variant) % 2 == 1,
                                     (q + a + variant) % 3 == 0, a));
        write_block(ARC_BASE, words[0:15]);
        write_block(ARC_BASE + 16, words[16:31]);
        command(SEQ_ENABLE | COMMAND_RESTART);
        idle_groups(4);
        for (int g = 0; g < 300; g++) begin
          group.valid = random.chance(90) ? 6'h3F : 6'(random.next32());
          for (int s = 0; s < SLOTS; s++) begin
            choice = random.below(5);
            group.records[64*s +: 64] = {16'h7000 + 16'(SLOTS * g + s), 32'h2400_0000, 13'd0,
                                         choice == 4 ? 3'(random.below(4)) : 3'(4 + choice)};
          end
          script.push_back(group);
        end
        wait_script();
        idle_groups(12);
        check_register_block(STATUS_ADDRESS, 1);
        check_register_block(COUNTER_BASE, 16);
        command(SEQ_ENABLE | COMMAND_STOP);
        check_trace($sformatf("state chains %0d", variant), 0);
      end
    endtask

    // Every arc counts in turn: one arc position in all eight states, each state's arc moving the walk on
    // to the next state, in two passes that give each arc a different counter. All eight counters count
    // actions, so that a count that reaches any other counter shows in its register.
    task automatic count_action_targets();
      for (int k = 0; k < COUNTERS; k++) set_counter(k, 1, 1, 0, 0, 32'hFFFF_FFFF);
      for (int position = 0; position < ARCS; position++) begin
        for (int shift = 0; shift < 2; shift++) begin
          idle_groups(8);
          clear_arcs();
          for (int q = 0; q < STATES; q++) begin
            set_arc(q, position, arc_word(0, 0, 0, 0, (q + 1) % STATES, 0, 0, 1, 0, (q + shift) % COUNTERS));
          end
          command(SEQ_ENABLE | COMMAND_RESTART);
          source = SOURCE_RANDOM;
          run_groups(6);
          idle_groups(12);
          check_register_block(COUNTER_BASE, 4 * COUNTERS);
        end
      end
      clear_arcs();
    endtask

    // Every action, breakpoints in each slot, host commands and random programs
    task automatic run_sequencer();
      group_t group;
      bit [3:0] expected [$];
      int first_group;

      setup_link(10, 90);

      // A breakpoint in each slot, and the lowest of several
      match_pc(1, 16'h5000);
      set_arc(0, 0, arc_word(1, 1, 0, 0, 0, 0, 0, 0, 1, 0));
      command(SEQ_ENABLE);
      idle_groups(4);
      expected.delete();
      for (int s = 0; s < SLOTS; s++) begin
        script.push_back(set_slot(plain_group(6'h3F, 16'h1000), s, {16'h5000, 48'h0}));
        expected.push_back({1'b1, 3'(s)});
        script.push_back(plain_group(6'h3F, 16'h1100));
        expected.push_back(4'b0000);
        script.push_back(set_slot(plain_group(6'h3F << s, 16'h1200), s, {16'h5000, 48'h0}));
        expected.push_back({1'b1, 3'(s)});
      end
      script.push_back(set_slot(set_slot(plain_group(6'h3F, 16'h1300), 4, {16'h5000, 48'h0}), 2, {16'h5000, 48'h0}));
      expected.push_back(4'b1010);
      script.push_back(set_slot(plain_group(6'h37, 16'h1400), 3, {16'h5000, 48'h0}));
      expected.push_back(4'b0000);
      for (int s = 0; s < SLOTS; s++) begin
        script.push_back(set_slot(plain_group(6'h3F, 16'h1500), s, {16'h5000, 48'h0}));
        expected.push_back({1'b1, 3'(s)});
      end
      run_script("breakpoint in each slot", expected);

      // Arm, stop, both, count and breakpoint on a chain of states
      idle_groups(8);
      clear_arcs();
      match_pc(4, 16'h6000);
      match_pc(5, 16'h6001);
      match_pc(6, 16'h6002);
      match_pc(7, 16'h6003);
      set_counter(7, 1, 1, 0, 0, 32'hFFFF_FFFF);
      set_arc(0, 0, arc_word(1, 4, 0, 0, 1, 1, 0, 0, 0, 0));
      set_arc(1, 0, arc_word(1, 5, 0, 0, 2, 0, 1, 0, 0, 0));
      set_arc(1, 1, arc_word(1, 6, 0, 0, 1, 0, 0, 1, 0, 7));
      set_arc(2, 0, arc_word(1, 4, 0, 0, 3, 1, 1, 0, 0, 0));
      set_arc(3, 0, arc_word(1, 7, 0, 0, 0, 0, 0, 1, 1, 7));
      set_arc(3, 1, arc_word(1, 6, 0, 0, 4, 1, 0, 0, 0, 0));
      set_arc(4, 0, arc_word(0, 0, 0, 0, 5, 0, 0, 0, 0, 0));
      set_arc(5, 3, arc_word(1, 7, 0, 0, 0, 0, 1, 1, 1, 7));
      command(SEQ_ENABLE | COMMAND_RESTART);
      idle_groups(4);
      group = plain_group(6'h3F, 16'h2000);
      group = set_slot(group, 0, {16'h6000, 48'h1});
      group = set_slot(group, 2, {16'h6002, 48'h2});
      group = set_slot(group, 3, {16'h6001, 48'h3});
      first_group = model.group_captured.size();
      script.push_back(group);
      group = plain_group(6'h3F, 16'h2100);
      group = set_slot(group, 1, {16'h6000, 48'h4});
      group = set_slot(group, 4, {16'h6003, 48'h5});
      script.push_back(group);
      group = plain_group(6'h3F, 16'h2200);
      group = set_slot(group, 0, {16'h6000, 48'h6});
      group = set_slot(group, 1, {16'h6001, 48'h7});
      group = set_slot(group, 2, {16'h6000, 48'h8});
      group = set_slot(group, 3, {16'h6002, 48'h9});
      group = set_slot(group, 5, {16'h6003, 48'hA});
      script.push_back(group);
      expected = '{4'b0000, 4'b1100, 4'b1101};
      run_script("actions on a chain of states", expected);
      if (model.group_captured[first_group] != 6'b001111 || model.group_captured[first_group + 1] != 6'b000010 ||
          model.group_captured[first_group + 2] != 6'b111111)
        error("model: captured slots of the action chain differ from the case");
      idle_groups(8);
      check_register_block(STATUS_ADDRESS, 1);
      check_register_block(COUNTER_BASE + 28, 4);

      // Host commands
      command(SEQ_ENABLE | COMMAND_RESTART);
      idle_groups(4);
      check_register_block(STATUS_ADDRESS, 1);
      command(SEQ_ENABLE | COMMAND_ARM);
      idle_groups(4);
      check_register_block(STATUS_ADDRESS, 1);
      script.push_back(plain_group(6'h2D, 16'h3000));
      wait_script();
      command(SEQ_ENABLE | COMMAND_ARM | COMMAND_STOP);
      idle_groups(4);
      check_register_block(STATUS_ADDRESS, 1);
      command(COMMAND_ARM);
      idle_groups(4);
      script.push_back(set_slot(plain_group(6'h3F, 16'h3100), 0, {16'h6000, 48'h8}));
      script.push_back(set_slot(plain_group(6'h3F, 16'h3200), 0, {16'h6003, 48'h9}));
      expected = '{4'b0000, 4'b0000};
      run_script("sequencer disabled", expected);
      idle_groups(8);
      check_register_block(STATUS_ADDRESS, 1);
      command(COMMAND_STOP);
      command(SEQ_ENABLE | COMMAND_RESTART);
      check_trace("sequencer actions", 1);
      sequencer_chains();

      // Random programs
      for (int round = 0; round < 5; round++) begin
        idle_groups(8);
        target_value.delete();
        target_mask.delete();
        target_low.delete();
        target_high.delete();
        for (int c = 0; c < 8; c++) random_comparator(c, c < RANGE_COMPARATORS && random.chance(50));
        random_counters(8);
        random_program(8);
        command(SEQ_ENABLE | COMMAND_RESTART | (random.chance(50) ? COMMAND_ARM : 0));
        valid_percent = 75;
        target_percent = 35;
        sequential_percent = 55;
        source = SOURCE_RANDOM;
        run_groups(300);
        idle_groups(12);
        check_registers();
        command(SEQ_ENABLE | COMMAND_STOP);
        check_trace($sformatf("random program %0d", round), 0);
      end
    endtask

    // Configuration rewritten while capture stays on
    task automatic run_config();
      bit [31:0] word;
      bit [31:0] values [$];

      setup_link(15, 80);
      for (int c = 0; c < 8; c++) random_comparator(c, c < RANGE_COMPARATORS && random.chance(50));
      random_counters(8);
      random_program(8);
      for (int i = 0; i < STATES * ARCS; i++) begin
        word = model.arc[i / ARCS][i % ARCS];
        word[15] = 0;
        set_arc(i / ARCS, i % ARCS, word);
      end
      command(SEQ_ENABLE | COMMAND_ARM);
      valid_percent = 80;
      target_percent = 25;
      sequential_percent = 65;
      source = SOURCE_RANDOM;
      for (int round = 0; round < 16; round++) begin
        run_groups(80);
        // Registers that no arc or counter uses change under traffic
        values.delete();
        for (int j = 0; j < 4; j++) values.push_back(random.next32());
        write_block(COMPARATOR_BASE + 16'(8 * (8 + random.below(4)) + 1), values);
        check_register_block(COMPARATOR_BASE + 16'(8 * 8), 32);
        if (round % 2 == 1) begin
          idle_groups(8);
          case (random.below(3))
            0: random_comparator(random.below(8), 0);
            1: begin
              word = random_arc(8);
              word[15] = 0;
              set_arc(random.below(STATES), random.below(ARCS), word);
            end
            default: set_counter(random.below(COUNTERS), 1, random.chance(50), random.below(8),
                                 32'(random.below(50)), 32'(random.below(80)));
          endcase
          source = SOURCE_RANDOM;
        end
      end
      idle_groups(12);
      check_registers();
      command(SEQ_ENABLE | COMMAND_STOP);
      check_trace("configuration changed while capturing", 0);
    endtask

    // One register rewritten while every slot of every group is valid. Neither word alone can fire or count,
    // so a breakpoint or a count can only come from a group that acted on parts of both words.
    task automatic run_rewrite();
      bit [31:0] arc_never_event;
      bit [31:0] arc_never_match;
      bit [31:0] control_enabled;
      bit [31:0] control_disabled;
      bit [31:0] count;
      longint breakpoints_before;
      int writes;

      setup_link(0, 100);
      writes = 24;

      // State 0 with every arc off, whatever ran before
      command(COMMAND_RESTART);
      clear_arcs();

      // Comparator 0 matches micro-PC 0xFFFF only. Counter 0's event is 1 and counter 1's is 0.
      set_comparator(0, 1, 0, {16'hFFFF, 48'd0}, {16'hFFFF, 48'd0}, 16'd0, 16'd0);
      set_counter(0, 0, 0, 0, 0, 0);
      set_counter(1, 0, 0, 0, 0, 1);

      // Arc 0 of state 0 between the event of counter 1 alone and comparator 0 with the event of counter 0
      arc_never_event = arc_word(0, 0, 1, 1, 0, 0, 0, 0, 1, 0);
      arc_never_match = arc_word(1, 0, 1, 0, 0, 0, 0, 0, 1, 0);
      set_arc(0, 0, arc_never_event);
      command(SEQ_ENABLE);
      source = SOURCE_LOW_PC;
      run_groups(20);
      breakpoints_before = breakpoints_seen;
      for (int i = 0; i < writes; i++) begin
        set_arc(0, 0, i % 2 == 0 ? arc_never_match : arc_never_event);
        run_groups(5 + (7 * i) % 11);
      end
      run_groups(12);
      $display("rewrite: %0d bp_req pulses in %0d writes of arc 0 of state 0, alternately %h and %h",
               breakpoints_seen - breakpoints_before, writes, arc_never_match, arc_never_event);
      if (breakpoints_seen != breakpoints_before)
        error($sformatf("rewrite: %0d breakpoints from an arc whose words never fire",
                        breakpoints_seen - breakpoints_before));
      idle_groups(8);

      // Counter 2 between disabled on comparator 1, which matches every valid slot, and enabled on an
      // index at or above the comparator count, which never matches
      set_comparator(1, 1, 0, 64'd0, 64'd0, 16'd0, 16'd0);
      set_counter(2, 0, 0, 1, 0, 32'hFFFF_FFFF);
      control_enabled = {25'd0, 5'(num_comparators + 1), 1'b0, 1'b1};
      control_disabled = {25'd0, 5'd1, 1'b0, 1'b0};
      source = SOURCE_LOW_PC;
      run_groups(20);
      for (int i = 0; i < writes; i++) begin
        write_register(COUNTER_BASE + 8, i % 2 == 0 ? control_enabled : control_disabled);
        run_groups(5 + (7 * i) % 11);
      end
      idle_groups(12);
      read_register(COUNTER_BASE + 9, count);
      $display("rewrite: COUNT of counter 2 is %0d after %0d writes of its CTR_CONTROL, alternately %h and %h", count,
               writes, control_enabled, control_disabled);
      if (count != 0) error($sformatf("rewrite: counter 2 counted %0d slots under words that count none", count));
      check_registers();
    endtask

    // Requests of every kind with back-pressure both ways
    task automatic run_link();
      host_request request;
      host_request trace_requests [$];
      bit [31:0] payload [$];
      bit [31:0] none [$];
      bit [15:0] address;
      int count;
      int lines_written;
      bit [255:0] expected_line;
      int line;
      int words_left;

      // Reset values
      setup_link(30, 50);
      check_registers();
      check_register_block(16'h0000, 16);
      check_register_block(COMPARATOR_BASE + 16'(8 * num_comparators), 16);
      check_register_block(16'h0400, 4);

      // Some trace to read
      command(SEQ_ENABLE | COMMAND_ARM);
      source = SOURCE_WORKLOAD;
      run_groups(60);
      idle_groups(8);
      command(SEQ_ENABLE | COMMAND_STOP);
      check_trace("link trace", 1);
      lines_written = trace_check.lines.size();

      // Random requests, several in flight
      for (int i = 0; i < 400; i++) begin
        if (i % 40 == 0) begin
          case ((i / 40) % 4)
            0: setup_link(0, 100);
            1: setup_link(40, 60);
            2: setup_link(70, 20);
            default: setup_link(10, 5);
          endcase
        end
        case (random.below(20))
          0, 1, 2, 3, 4, 5, 6: begin
            case (random.below(4))
              0: address = COMPARATOR_BASE + 16'(random.below(8 * (num_comparators + 2)));
              1: address = ARC_BASE + 16'(random.below(40));
              2: address = COUNTER_BASE + 16'(random.below(40));
              default: address = 16'(random.below(2)) == 0 ? 16'h0000 + 16'(3 * random.below(3)) : 16'h0500;
            endcase
            if (address < 16'h0007 && address != ID_ADDRESS && address != TRACE_STATUS_ADDRESS &&
                address != STORED_RECORDS_ADDRESS)
              address = ID_ADDRESS;
            count = address < 16'h0007 ? 1 : random.between(1, 16);
            payload.delete();
            for (int j = 0; j < count; j++) payload.push_back(random.next32());
            issue(new_request(OPCODE_WRITE, address, count, payload, 1));
          end
          7, 8, 9, 10, 11, 12, 13: begin
            address = random.chance(20) ? 16'(random.below(16)) :
                      random.chance(50) ? COMPARATOR_BASE + 16'(random.below(8 * (num_comparators + 2))) :
                      random.chance(50) ? ARC_BASE + 16'(random.below(40)) : COUNTER_BASE + 16'(random.below(40));
            if (address == STATUS_ADDRESS + 16'd0 || address < 16'h0007) address = ID_ADDRESS;
            issue(new_request(OPCODE_READ, address, random.between(1, 16), none, 1));
          end
          14, 15, 16, 17: begin
            count = random.between(1, lines_written < 16 ? lines_written : 16);
            line = random.below(lines_written - count + 1);
            request = new_request(OPCODE_TRACE_READ, 16'(line) | (random.chance(20) ? 16'(random.between(1, 31)) << 11 : 16'd0),
                                  count, none, 0);
            trace_requests.push_back(request);
            issue(request);
          end
          default: begin
            request = new_request(4'(random.chance(20) ? 0 : random.between(4, 15)), 16'(random.next32()),
                                  random.between(1, 16), none, 0);
            issue(request);
          end
        endcase
        while (send_queue.size() + outstanding.size() > 6) @(negedge dbg_clk);
      end
      while (send_queue.size() + outstanding.size() > 0 || sending != null) @(negedge dbg_clk);
      foreach (trace_requests[r]) begin
        if (!trace_requests[r].done || trace_requests[r].lost) continue;
        for (int l = 0; l < trace_requests[r].count; l++) begin
          line = trace_requests[r].address[10:0] + l;
          expected_line = trace_check.lines[line];
          for (int w = 0; w < 8; w++)
            if (trace_requests[r].data[8 * l + w] != expected_line[32*w +: 32])
              error($sformatf("TRACE_READ of line %0d: word %0d reads %h, expected %h", line, w,
                              trace_requests[r].data[8 * l + w], expected_line[32*w +: 32]));
        end
      end
      setup_link(10, 90);
      check_registers();

      // With no response taken, 32 request words are taken, a whole write among them
      out_hold = 1;
      issue(new_request(OPCODE_TRACE_READ, 16'd0, 16, none, 0));
      for (int i = 0; i < 7; i++) issue(new_request(OPCODE_READ, ARC_BASE + 16'(random.below(16)), 1, none, 1));
      payload.delete();
      for (int j = 0; j < 16; j++) payload.push_back(random.next32());
      issue(new_request(OPCODE_WRITE, ARC_BASE, 16, payload, 1));
      for (int i = 0; i < 7; i++) begin
        request = new_request(OPCODE_READ, ARC_BASE + 16'(random.below(16)), 1, none, 1);
        issue(request);
      end
      repeat (300) @(negedge dbg_clk);
      words_left = sending != null ? sending.words.size() - send_index : 0;
      foreach (send_queue[i]) words_left += send_queue[i].words.size();
      if (words_left != 0)
        error($sformatf("link_in stalls with no response taken: %0d of 32 request words taken", 32 - words_left));
      out_hold = 0;
      wait_request(request);
      check_registers();
    endtask

    // Core reset alone: every phase of a streaming write, a cut response and mid-traffic
    task automatic run_core_reset();
      host_request request;
      host_request read_request;
      bit [31:0] payload [$];
      bit [31:0] none [$];
      bit [255:0] line_kept [$];
      bit [255:0] line_read [$];

      // Core reset at every debug clock phase of a streaming write
      setup_link(0, 100);
      for (int k = 0; k < 54; k++) begin
        payload.delete();
        for (int j = 0; j < 16; j++) payload.push_back(32'hC0DE_0000 + 32'(16 * k + j));
        request = new_request(OPCODE_WRITE, COMPARATOR_BASE + 8, 16, payload, 1);
        issue(request);
        issue(new_request(OPCODE_READ, COMPARATOR_BASE + 8, 6, none, 1));
        while (!request.header_sent) @(negedge dbg_clk);
        #(k * core_period + random.below(300) / 1000.0);
        pulse_core_reset(core_reset_length());
        issue(new_request(OPCODE_READ, COMPARATOR_BASE + 8, 6, none, 1));
        wait_notice();
        while (send_queue.size() + outstanding.size() > 0 || sending != null) @(negedge dbg_clk);
        if (k % 9 == 0) begin
          check_register_block(STATUS_ADDRESS, 1);
          write_register(STATUS_ADDRESS, 32'h10);
        end
      end

      // The host holds link_out_ready low across the reset: filler completes the cut response
      setup_link(0, 100);
      payload.delete();
      for (int j = 0; j < 16; j++) payload.push_back(32'h1111_0000 + 32'(j));
      write_block(COMPARATOR_BASE + 8, payload);
      read_request = new_request(OPCODE_READ, COMPARATOR_BASE + 8, 16, none, 1);
      issue(read_request);
      while (read_request.data.size() < 3) @(negedge dbg_clk);
      out_hold = 1;
      payload.delete();
      for (int j = 0; j < 16; j++) payload.push_back(32'h2222_0000 + 32'(j));
      request = new_request(OPCODE_WRITE, COMPARATOR_BASE + 16, 16, payload, 1);
      issue(request);
      while (!(sending == request && send_index >= 5)) @(negedge dbg_clk);
      pulse_core_reset(core_reset_length());
      repeat (60) @(negedge dbg_clk);
      out_hold = 0;
      wait_notice();
      if (last_notice_status != 5) error($sformatf("reset notice after a cut response has status %0d", last_notice_status));
      if (!read_request.settled || read_request.data.size() != 16 || read_request.data[15] != FILLER)
        error("core reset with link_out_ready low: the cut response was not completed with filler");
      first_access(COMPARATOR_BASE + 8, 16, 0);

      // From a random state with traffic on both sides
      for (int round = 0; round < 3; round++) begin
        setup_link(20, 70);
        for (int c = 0; c < 8; c++) random_comparator(c, 0);
        random_counters(8);
        random_program(8);
        command(SEQ_ENABLE | COMMAND_ARM);
        valid_percent = 80;
        target_percent = 30;
        sequential_percent = 60;
        source = SOURCE_RANDOM;
        run_groups(200 + random.below(200));
        read_lines(1, 1, line_kept);
        for (int i = 0; i < 6; i++) issue(new_request(OPCODE_READ, COMPARATOR_BASE + 16'(random.below(64)), 8, none, 1));
        repeat (random.below(40)) @(negedge dbg_clk);
        #(phase_delay());
        pulse_core_reset(core_reset_length());
        wait_notice();
        while (send_queue.size() + outstanding.size() > 0 || sending != null) @(negedge dbg_clk);
        source = SOURCE_EMPTY;
        check_registers();
        read_lines(1, 1, line_read);
        if (line_read[0] !== line_kept[0]) error("a core reset changed the contents of trace line 1");
        command(SEQ_ENABLE | COMMAND_ARM);
        source = SOURCE_WORKLOAD;
        run_groups(30);
        idle_groups(8);
        command(SEQ_ENABLE | COMMAND_STOP);
        check_trace($sformatf("trace after core reset %0d", round), 1);
      end
    endtask

    // Capture that carries on through debug resets
    task automatic background_capture();
      bit [31:0] word;
      target_value.delete();
      target_mask.delete();
      target_low.delete();
      target_high.delete();
      for (int c = 0; c < 4; c++) random_comparator(c, 0);
      random_counters(4);
      random_program(4);
      for (int i = 0; i < STATES * ARCS; i++) begin
        word = model.arc[i / ARCS][i % ARCS];
        word[15] = 0;
        set_arc(i / ARCS, i % ARCS, word);
      end
      command(SEQ_ENABLE | COMMAND_ARM);
      valid_percent = 50;
      target_percent = 20;
      sequential_percent = 75;
      source = SOURCE_RANDOM;
    endtask

    // Debug reset alone at every word of a write and of a read response
    task automatic run_debug_reset();
      host_request request;
      host_request written_request;
      bit [31:0] payload [$];
      bit [31:0] old_values [$];
      bit [31:0] none [$];
      bit [31:0] values [$];
      bit [255:0] line_before [$];
      bit [255:0] expected_line;
      bit [10:0] next_line;
      bit wrapped;
      bit [31:0] lost;
      bit [31:0] stored;
      bit [31:0] status;
      int matches_new;
      int matches_old;
      int mapped;
      bit [31:0] new_values [$];
      int line;

      setup_link(0, 100);
      background_capture();

      // Debug reset at each word of a write. Words taken in the first edges of the reset count as received.
      for (int w = 0; w <= 16; w++) begin
        old_values.delete();
        new_values.delete();
        payload.delete();
        for (int j = 0; j < 16; j++) begin
          old_values.push_back(model.register_read(COMPARATOR_BASE + 16'(80 + j)));
          payload.push_back(32'hD000_0000 + 32'(w << 8) + 32'(j << 2));
        end
        written_request = new_request(OPCODE_WRITE, COMPARATOR_BASE + 80, 16, payload, 1);
        issue(written_request);
        while (written_request.words_sent <= w) @(negedge dbg_clk);
        #(phase_delay());
        pulse_debug_reset(debug_reset_length());
        for (int j = 0; j < 16; j++) new_values.push_back(model.register_read(COMPARATOR_BASE + 16'(80 + j)));
        request = new_request(OPCODE_READ, COMPARATOR_BASE + 80, 16, none, 0);
        issue(request);
        wait_request(request);
        if (request.header_edge - debug_release_dbg_edge > LINK_OPEN_DBG_CYCLES + 1)
          error($sformatf("link opened %0d debug cycles after the debug reset ended",
                          request.header_edge - debug_release_dbg_edge));
        mapped = 0;
        matches_new = 0;
        matches_old = 0;
        for (int j = 0; j < 16; j++) begin
          if (!model.register_hit(COMPARATOR_BASE + 16'(80 + j))) continue;
          mapped++;
          if (request.data[j] == new_values[j]) matches_new++;
          if (request.data[j] == old_values[j]) matches_old++;
        end
        if (!(matches_old == mapped || (written_request.words_sent == 17 && matches_new == mapped)))
          error($sformatf("debug reset after word %0d of a write (%0d words taken): %0d of %0d registers written, %0d kept",
                          w, written_request.words_sent, matches_new, mapped, matches_old));
        if (matches_new != mapped)
          for (int j = 0; j < 16; j++) model.register_write(COMPARATOR_BASE + 16'(80 + j), old_values[j]);
      end

      // Each word of a register read response and of a trace read response
      for (int k = 1; k <= 17; k++) begin
        request = new_request(OPCODE_READ, COMPARATOR_BASE, 16, none, 1);
        issue(request);
        while (!(request.header_sent && (request.data.size() + (receiving == request || request.done ? 1 : 0)) >= k))
          @(negedge dbg_clk);
        #(phase_delay());
        pulse_debug_reset(debug_reset_length());
        first_access(COMPARATOR_BASE, 16, 1);
      end
      for (int k = 1; k <= 9; k++) begin
        trace_registers(next_line, wrapped, lost, stored, status);
        line = (int'(next_line) + LINES - 8) % LINES;
        read_lines(line, 1, line_before);
        request = new_request(OPCODE_TRACE_READ, 16'(line), 1, none, 0);
        issue(request);
        while (!(request.header_sent && (request.data.size() + (receiving == request || request.done ? 1 : 0)) >= k))
          @(negedge dbg_clk);
        #(phase_delay());
        pulse_debug_reset(debug_reset_length());
        request = new_request(OPCODE_TRACE_READ, 16'(line), 1, none, 0);
        issue(request);
        wait_request(request);
        expected_line = line_before[0];
        for (int w = 0; w < 8; w++)
          if (request.data[w] != expected_line[32*w +: 32])
            error($sformatf("trace read after a debug reset at word %0d: word %0d is %h, expected %h", k, w,
                            request.data[w], expected_line[32*w +: 32]));
      end

      // Each core cycle of a request's trip between the clocks
      for (int k = 0; k < 30; k++) begin
        request = new_request(OPCODE_READ, COUNTER_BASE + 16'(random.below(28)), 4, none, 0);
        issue(request);
        while (!request.header_sent) @(negedge dbg_clk);
        #(k * core_period + random.below(300) / 1000.0);
        pulse_debug_reset(debug_reset_length());
        first_access(ARC_BASE, 16, 1);
      end

      // Debug resets shorter than the minimum, one to four debug cycles, each act as a whole one. The host
      // drops link_out_ready at a falling edge before the pulse, since in Verilator a change made here
      // between edges can miss the link's combinational handshake, and a word would move unseen.
      for (int k = 0; k < 13; k++) begin
        request = new_request(OPCODE_READ, COUNTER_BASE + 16'(random.below(28)), 4, none, 0);
        issue(request);
        while (!request.header_sent) @(negedge dbg_clk);
        repeat (random.below(6)) @(negedge dbg_clk);
        out_hold = 1;
        @(negedge dbg_clk);
        #(phase_delay());
        pulse_debug_reset(DBG_PERIOD * (1.0 + k / 4.0));
        while (debug_window) @(negedge dbg_clk);
        out_hold = 0;
        if (link_in_ready !== 1'b0) error("link_in_ready high after the settling edges of a short debug reset");
        first_access(ARC_BASE, 16, 1);
      end

      // Capture, counters and breakpoints went on throughout
      idle_groups(12);
      check_registers();
      command(SEQ_ENABLE | COMMAND_STOP);
      check_trace("capture through debug resets", 1);
    endtask

    // Random configurations, loads, back-pressure and resets, each checked at rest
    task automatic run_random();
      bit [31:0] none [$];
      bit [31:0] values [$];
      int groups;
      for (int round = 0; round < 14; round++) begin
        setup_link(random.below(50), random.between(10, 100));
        idle_groups(8);
        target_value.delete();
        target_mask.delete();
        target_low.delete();
        target_high.delete();
        for (int c = 0; c < 8; c++) random_comparator(random.below(num_comparators - 1), random.chance(30));
        random_counters(num_comparators - 1);
        random_program(num_comparators - 1);
        command(SEQ_ENABLE | COMMAND_RESTART | (random.chance(80) ? COMMAND_ARM : 0));
        valid_percent = random.between(30, 100);
        target_percent = random.between(10, 50);
        sequential_percent = random.between(20, 80);
        heavy_percent = random.between(20, 60);
        case (random.below(4))
          0: source = SOURCE_WORKLOAD;
          1: source = SOURCE_MIXED_LOAD;
          default: source = SOURCE_RANDOM;
        endcase
        groups = random.between(100, 500);
        while (groups > 0) begin
          // Reads of registers that no group changes, and writes to comparators left alone
          case (random.below(4))
            0: issue(new_request(OPCODE_READ, ARC_BASE + 16'(random.below(24)), random.between(1, 8), none, 1));
            1: begin
              values.delete();
              values.push_back(random.next32());
              issue(new_request(OPCODE_WRITE, COMPARATOR_BASE + 16'(8 * (num_comparators - 1) + 1 + random.below(4)),
                                1, values, 1));
            end
            default: issue(new_request(OPCODE_READ, COMPARATOR_BASE + 16'(8 * (num_comparators - 1)), 5, none, 1));
          endcase
          run_groups(20);
          groups -= 20;
        end
        case (random.below(6))
          0: begin
            #(phase_delay());
            pulse_core_reset(core_reset_length() + random.below(20));
            wait_notice();
          end
          1: begin
            #(phase_delay());
            pulse_debug_reset(debug_reset_length() + random.below(20));
            // A write cut by the reset is done whole or not at all, so the spare comparator is read back
            while (send_queue.size() + outstanding.size() > 0 || sending != null) @(negedge dbg_clk);
            read_block(COMPARATOR_BASE + 16'(8 * (num_comparators - 1)), 5, 0, values);
            for (int j = 1; j < 5; j++) model.register_write(COMPARATOR_BASE + 16'(8 * (num_comparators - 1) + j), values[j]);
          end
          2: begin
            #(phase_delay());
            both_resets(random.below(4), random.below(20000) / 1000.0);
          end
          default: ;
        endcase
        while (send_queue.size() + outstanding.size() > 0 || sending != null) @(negedge dbg_clk);
        idle_groups(12);
        check_registers();
        command(SEQ_ENABLE | COMMAND_STOP);
        check_trace($sformatf("random round %0d", round), 0);
        if (random.chance(30)) clear_trace();
      end
    endtask

    // Both resets: together, in either order of release, and one inside the other
    task automatic both_resets(int order, real offset);
      real length;
      length = core_reset_length();
      case (order)
        0: begin
          debug_reset_begin();
          core_reset_begin();
          #(length);
          debug_reset_end();
          #(offset);
          core_reset_end();
        end
        1: begin
          core_reset_begin();
          debug_reset_begin();
          #(length);
          core_reset_end();
          #(offset);
          debug_reset_end();
        end
        2: begin
          core_reset_begin();
          #(offset);
          debug_reset_begin();
          #(length);
          core_reset_end();
          debug_reset_end();
        end
        default: begin
          debug_reset_begin();
          #(offset);
          core_reset_begin();
          #(length);
          debug_reset_end();
          core_reset_end();
        end
      endcase
    endtask

    task automatic run_both_resets();
      host_request request;
      bit [31:0] none [$];
      int notices;
      int recovering;

      setup_link(0, 100);
      notices = notices_seen;
      for (int k = 0; k < 32; k++) begin
        request = new_request(OPCODE_READ, ARC_BASE + 16'(random.below(16)), 4, none, 1);
        issue(request);
        while (!request.header_sent) @(negedge dbg_clk);
        #(k * core_period + random.below(300) / 1000.0);
        both_resets(k % 4, random.below(20000) / 1000.0);
        first_access(STATUS_ADDRESS, 1, 0);
        repeat (20) @(negedge dbg_clk);
      end

      // A core reset at each debug cycle of the recovery from a debug reset, and just after the link opens,
      // when it is a core reset alone and owes a notice
      recovering = 0;
      for (int k = 0; k < 20; k++) begin
        request = new_request(OPCODE_READ, ARC_BASE, 4, none, 1);
        issue(request);
        while (!request.header_sent) @(negedge dbg_clk);
        pulse_debug_reset(debug_reset_length());
        repeat (k) @(negedge dbg_clk);
        #(phase_delay());
        if (debug_recovering) recovering++;
        else notices++;
        pulse_core_reset(core_reset_length());
        first_access(STATUS_ADDRESS, 1, 0);
        repeat (20) @(negedge dbg_clk);
      end
      if (recovering < 6) error($sformatf("both resets: only %0d core resets began during the recovery", recovering));
      $display("both resets: %0d core resets during the recovery from a debug reset, %0d with a notice", recovering,
               optional_notices);

      // From a random state with traffic on both sides
      for (int round = 0; round < 3; round++) begin
        setup_link(20, 70);
        for (int c = 0; c < 8; c++) random_comparator(c, 0);
        random_counters(8);
        random_program(8);
        command(SEQ_ENABLE | COMMAND_ARM);
        valid_percent = 80;
        target_percent = 30;
        sequential_percent = 60;
        source = SOURCE_RANDOM;
        run_groups(150 + random.below(150));
        for (int i = 0; i < 6; i++) issue(new_request(OPCODE_READ, COMPARATOR_BASE + 16'(random.below(64)), 8, none, 1));
        repeat (random.below(40)) @(negedge dbg_clk);
        both_resets(round, random.below(20000) / 1000.0);
        first_access(ID_ADDRESS, 7, 0);
        source = SOURCE_EMPTY;
        check_registers();
        command(SEQ_ENABLE | COMMAND_ARM);
        source = SOURCE_WORKLOAD;
        run_groups(30);
        idle_groups(8);
        command(SEQ_ENABLE | COMMAND_STOP);
        check_trace($sformatf("trace after both resets %0d", round), 1);
      end
      if (notices_seen != notices) error("a reset notice followed a reset of both domains");

      // In test_mode the pins drive the reset trees directly: each reset alone and both, mid-request
      test_mode = 1;
      for (int k = 0; k < 9; k++) begin
        setup_link(0, 100);
        request = new_request(OPCODE_READ, COMPARATOR_BASE + 16'(8 * random.below(num_comparators)), 6, none, 1);
        issue(request);
        while (!request.header_sent) @(negedge dbg_clk);
        #(k * core_period + random.below(300) / 1000.0);
        case (k % 3)
          0: begin
            pulse_debug_reset(debug_reset_length());
            first_access(ARC_BASE, 16, 1);
          end
          1: begin
            pulse_core_reset(core_reset_length());
            first_access(STATUS_ADDRESS, 1, 0);
            if (notice_expected) error("test_mode: no reset notice before the first response after a core reset");
          end
          default: begin
            both_resets(k % 4, random.below(20000) / 1000.0);
            first_access(ID_ADDRESS, 7, 0);
          end
        endcase
        repeat (20) @(negedge dbg_clk);
      end
      check_registers();
      test_mode = 0;
    endtask

  endclass

  bench_procedures tasks;

  // Watchdog
  initial begin
    #1;
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns)) watchdog_ns = 800.0;
    watchdog_ns = watchdog_ns * 1000.0;
    while ($realtime < watchdog_ns) #1000;
    tasks.error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    tasks.finish_run();
  end

  // Clock edges seen
  always @(posedge core_clk) core_edge <= core_edge + 1;

  always @(posedge dbg_clk) dbg_edge <= dbg_edge + 1;

  // Retirement driver and breakpoint monitor
  always @(negedge core_clk) begin
    group_t group;
    longint sampled;
    longint checked;
    bit bp;
    bit [2:0] slot;
    bit [5:0] captured;
    bit scripted;

    // Breakpoint of the group sampled five edges before the next one
    checked = core_edge - 4;
    if (port_checks) begin
      if ($isunknown(bp_req) || $isunknown(bp_slot)) tasks.error("bp_req or bp_slot unknown");
      else if (!bp_req && bp_slot != 0) tasks.error($sformatf("bp_slot %0d while bp_req is low", bp_slot));
      if (bp_req === 1'b1) breakpoints_seen++;
      if (core_pin_low && core_edge - core_fall_edge >= BREAKPOINT_SETTLE) begin
        if (bp_req !== 1'b0) tasks.error("bp_req high during core reset");
      end else if (checked >= 0 && expected_edge[checked % 64] == checked && expected_known[checked % 64]) begin
        if (bp_req !== expected_bp[checked % 64] ||
            (expected_bp[checked % 64] && bp_slot !== expected_slot[checked % 64]))
          tasks.error($sformatf("group of edge %0d: bp_req %b bp_slot %0d, expected %b slot %0d", checked, bp_req,
                          bp_slot, expected_bp[checked % 64], expected_slot[checked % 64]));
      end
    end

    // Group for the next edge
    sampled = core_edge + 1;
    scripted = script.size() > 0;
    if (core_pin_low) group = tasks.junk_group();
    else group = tasks.next_group();
    ret_valid = group.valid;
    ret_record = group.records;
    if (group.valid != 0) generated_groups++;
    expected_edge[sampled % 64] = sampled;
    expected_known[sampled % 64] = 0;
    if (model != null && !model_frozen) begin
      model.walk(group.valid, group.records, sampled, bp, slot, captured);
      expected_known[sampled % 64] = 1;
      expected_bp[sampled % 64] = bp;
      expected_slot[sampled % 64] = slot;
      if (scripted && script_results_enabled) script_results.push_back({bp, slot});
    end
  end

  // Host side of the link
  always @(negedge dbg_clk) begin
    // Words may still move in the first edges of a debug reset, and then the host forgets everything
    if (debug_window && dbg_edge - debug_fall_dbg_edge >= DEBUG_RESET_SETTLE) begin
      if (in_valid_driven && in_ready_seen) tasks.word_sent();
      debug_window = 0;
      tasks.host_reset();
    end
    if (host_enabled && (!debug_pin_low || debug_window)) begin
      // Transfers on the edge just passed
      if (in_valid_driven && in_ready_seen) tasks.word_sent();
      if (out_valid_seen && out_ready_driven) tasks.word_received(out_data_seen);
      if (port_checks && out_valid_seen && !out_ready_driven && !debug_pin_low && !debug_window) begin
        if (link_out_valid !== 1'b1)
          tasks.error($sformatf("link_out_valid withdrawn before the word %h moved", out_data_seen));
        else if (link_out_data !== out_data_seen)
          tasks.error($sformatf("link_out_data changed from %h to %h before it moved", out_data_seen, link_out_data));
      end

      // Next words
      if (!(in_valid_driven && !in_ready_seen)) begin
        if (sending == null && send_queue.size() > 0) begin
          sending = send_queue.pop_front();
          send_index = 0;
        end
        if (sending != null && !random.chance(in_gap_percent)) begin
          in_valid_driven = 1;
          link_in_data = sending.words[send_index];
        end else begin
          in_valid_driven = 0;
          link_in_data = random.next32();
        end
      end
      link_in_valid = in_valid_driven;
      out_ready_driven = !out_hold && !debug_pin_low && random.chance(out_ready_percent);
      link_out_ready = out_ready_driven;
      in_ready_seen = link_in_ready === 1'b1;
      out_valid_seen = link_out_valid === 1'b1;
      out_data_seen = link_out_data;
    end
  end

  // Port rules under reset
  always @(negedge dbg_clk) begin
    if (!debug_pin_low && !debug_window && link_in_ready === 1'b1) debug_recovering = 0;
    if (port_checks) begin
      if ($isunknown(link_in_ready) || $isunknown(link_out_valid)) tasks.error("link_in_ready or link_out_valid unknown");
      if (debug_pin_low && dbg_edge - debug_fall_dbg_edge >= DEBUG_RESET_SETTLE &&
          (link_in_ready !== 1'b0 || link_out_valid !== 1'b0))
        tasks.error("link_in_ready or link_out_valid high during debug reset");
      if (core_pin_low && !debug_pin_low && dbg_edge - core_fall_dbg_edge >= CORE_CLOSE_SETTLE &&
          link_in_ready !== 1'b0)
        tasks.error("link_in_ready high while the core domain is in reset");
    end
  end

  // Run selection
  initial begin
    errors = 0;
    core_edge = 0;
    dbg_edge = 0;
    generated_groups = 0;
    burst_groups = 0;
    burst_stop_slot = 1;
    stops_dropped = 0;
    stops_after_drop = 0;
    breakpoints_seen = 0;
    next_request_id = 0;
    notices_seen = 0;
    optional_notices = 0;
    notice_optional = 0;
    last_notice_status = 0;
    words_received = 0;
    trace_lines_read = 0;
    script_results_enabled = 0;
    sending = null;
    receiving = null;
    deferred = null;
    in_valid_driven = 0;
    in_ready_seen = 0;
    out_ready_driven = 0;
    out_valid_seen = 0;
    debug_window = 0;
    debug_recovering = 0;
    preload_request = 0;
    preload_done = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Tests joined by '+' run one after another. The first one's name seeds the run, so that it draws
    // as it does alone.
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == "+") begin
          test_names.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    random = new(64'(seed) * 64'd1000003 + 64'(test_names[0].len()) * 64'd7919 + 64'(test_names[0].getc(0)));
    trace_check = new();
    tasks = new();
    tasks.start_run();
    foreach (test_names[t]) begin
      case (test_names[t])
        "workload": tasks.run_workload();
        "armstop": tasks.run_armstop();
        "overload": tasks.run_overload();
        "comparators": tasks.run_comparators();
        "counters": tasks.run_counters();
        "sequencer": tasks.run_sequencer();
        "config": tasks.run_config();
        "link": tasks.run_link();
        "core_reset": tasks.run_core_reset();
        "debug_reset": tasks.run_debug_reset();
        "both_resets": tasks.run_both_resets();
        "random": tasks.run_random();
        "lost_saturation": tasks.run_lost_saturation();
        "sync_budget": tasks.run_sync_budget();
        "rewrite": tasks.run_rewrite();
        default: tasks.error($sformatf("unknown test %s", test_names[t]));
      endcase
    end
    tasks.finish_run();
  end

endmodule
