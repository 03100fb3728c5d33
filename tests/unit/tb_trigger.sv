// Unit bench of the trigger path (ingress, comparators, sequencer, counters) against a group-level model
module tb_trigger;
    import tcu_pkg::*;

    parameter int NUM_COMPARATORS = 24;
    parameter int RANDOM_GROUPS = 6000;
    parameter int SEED = 1;

    localparam int HISTORY = 65536;

    // Clock and inputs
    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;

    always #5 clk = ~clk;

    logic [SLOTS-1:0]      ret_valid = '0;
    logic [GROUP_BITS-1:0] ret_record = '0;
    logic                  seq_enable = 1'b0;
    logic                  cmd_restart = 1'b0;
    logic                  cmd_arm = 1'b0;
    logic                  cmd_stop = 1'b0;
    logic                  bus_valid = 1'b0;
    logic                  bus_write = 1'b0;
    logic [15:0]           bus_address = '0;
    logic [31:0]           bus_wdata = '0;

    // Trigger path as the top wires it
    logic [3:0][SLOTS-1:0]                   quad_valid;
    logic [3:0][GROUP_BITS-1:0]              quad_record;
    logic [SLOTS-1:0]                        match_valid;
    logic [GROUP_BITS-1:0]                   walk_record;
    logic [NUM_COMPARATORS-1:0][SLOTS-1:0]   match;
    logic [NUM_COMPARATORS-1:0][31:0]        comparator_rdata;
    logic [NUM_COMPARATORS-1:0]              comparator_hit;
    logic [COUNTERS-1:0][2:0]                counter_need;
    logic [COUNTERS-1:0]                     counter_write;
    logic [COUNTERS-1:0]                     counter_written_event;
    logic [COUNTERS-1:0]                     counter_event;
    logic [COUNTERS-1:0]                     counter_source;
    logic [COUNTERS-1:0][4:0]                counter_comparator;
    logic [COUNTERS-1:0]                     counter_enable;
    logic [COUNTERS-1:0]                     count_first;
    logic [COUNTERS-1:0][2:0]                count_middle;
    logic [COUNTERS-1:0][3:0]                count_late;
    logic [COUNTERS-1:0][31:0]               counter_rdata;
    logic [COUNTERS-1:0]                     counter_hit;
    logic [COUNTERS-1:0][31:0]               dut_count;
    logic                                    walk_valid;
    logic [SLOTS-1:0]                        capture;
    logic                                    capture_on;
    logic                                    bp_req;
    logic [2:0]                              bp_slot;
    logic [2:0]                              seq_state;
    logic [31:0]                             sequencer_rdata;
    logic                                    sequencer_hit;
    logic [31:0]                             bus_rdata;
    logic                                    bus_hit;

    tcu_ingress #(.NUM_COMPARATORS(NUM_COMPARATORS)) u_ingress (
        .clk, .rst, .scan_en, .ret_valid, .ret_record, .quad_valid, .quad_record, .match_valid, .walk_record
    );

    for (genvar c = 0; c < NUM_COMPARATORS; c++) begin : g_comparator
        tcu_comparator #(.INDEX(c), .RANGE_CAPABLE(c < RANGE_COMPARATORS)) u_comparator (
            .clk, .rst, .scan_en, .bus_valid, .bus_write, .bus_address, .bus_wdata,
            .bus_rdata  (comparator_rdata[c]),
            .bus_hit    (comparator_hit[c]),
            .quad_valid (quad_valid[c*4/NUM_COMPARATORS]),
            .quad_record(quad_record[c*4/NUM_COMPARATORS]),
            .match      (match[c])
        );
    end

    tcu_sequencer #(.NUM_COMPARATORS(NUM_COMPARATORS)) u_sequencer (
        .clk, .rst, .scan_en, .bus_valid, .bus_write, .bus_address, .bus_wdata,
        .bus_rdata (sequencer_rdata),
        .bus_hit   (sequencer_hit),
        .match, .match_valid, .counter_need, .counter_write, .counter_written_event,
        .counter_source, .counter_comparator, .counter_enable,
        .seq_enable, .cmd_restart, .cmd_arm, .cmd_stop, .count_first, .count_middle, .count_late, .walk_valid,
        .capture, .capture_on, .bp_req, .bp_slot, .seq_state
    );

    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
        tcu_counter #(.INDEX(k)) u_counter (
            .clk, .rst, .scan_en, .bus_valid, .bus_write, .bus_address, .bus_wdata,
            .bus_rdata          (counter_rdata[k]),
            .bus_hit            (counter_hit[k]),
            .count_first        (count_first[k]),
            .count_middle       (count_middle[k]),
            .count_late         (count_late[k]),
            .walk_valid,
            .counter_need       (counter_need[k]),
            .counter_write      (counter_write[k]),
            .counter_written_event (counter_written_event[k]),
            .counter_source     (counter_source[k]),
            .counter_comparator (counter_comparator[k]),
            .counter_enable     (counter_enable[k])
        );

        assign dut_count[k] = u_counter.count_true;
        assign counter_event[k] = u_counter.counter_event;
    end

    always_comb begin
        bus_rdata = sequencer_rdata;
        bus_hit = sequencer_hit;
        for (int c = 0; c < NUM_COMPARATORS; c++) begin
            bus_rdata |= comparator_rdata[c];
            bus_hit |= comparator_hit[c];
        end
        for (int k = 0; k < COUNTERS; k++) begin
            bus_rdata |= counter_rdata[k];
            bus_hit |= counter_hit[k];
        end
    end

    // Model configuration and state
    logic        model_cmp_enable [MAX_COMPARATORS];
    logic        model_cmp_range [MAX_COMPARATORS];
    logic [63:0] model_cmp_value [MAX_COMPARATORS];
    logic [63:0] model_cmp_mask [MAX_COMPARATORS];
    logic [15:0] model_cmp_low [MAX_COMPARATORS];
    logic [15:0] model_cmp_high [MAX_COMPARATORS];
    logic [20:0] model_arc [STATES*ARCS];
    logic        model_ctr_enable [COUNTERS];
    logic        model_ctr_source [COUNTERS];
    logic [4:0]  model_ctr_comparator [COUNTERS];
    logic [31:0] model_count [COUNTERS];
    logic [31:0] model_threshold [COUNTERS];
    logic        model_event [COUNTERS];
    logic        model_pending [COUNTERS];
    logic [2:0]  model_state;
    logic        model_capture;

    // What each edge sampled
    logic [SLOTS-1:0]      history_valid [HISTORY];
    logic [GROUP_BITS-1:0] history_record [HISTORY];
    logic [3:0]            history_command [HISTORY];
    logic                  history_access [HISTORY];
    logic                  history_write [HISTORY];
    logic [15:0]           history_address [HISTORY];
    logic [31:0]           history_wdata [HISTORY];

    int edge_number = 0;
    int errors = 0;
    int checks = 0;
    int breakpoints = 0;
    int captures = 0;
    int event_rises = 0;
    int wraps = 0;
    int chained_groups = 0;
    bit checking = 1'b0;

    // Gated clock edges of comparator 1
    int config_edges = 0;
    int match_edges = 0;

    always @(posedge g_comparator[1].u_comparator.config_clk) config_edges++;
    always @(posedge g_comparator[1].u_comparator.match_clk) match_edges++;

    // Groups whose bp_req rose, by edge of the group
    logic bp_seen [HISTORY];

    function automatic void fail(string what);
        errors++;
        if (errors <= 20) begin
            $display("MISMATCH at edge %0d: %s", edge_number, what);
        end
    endfunction

    function automatic logic model_match(int c, logic [SLOTS-1:0] valid, logic [GROUP_BITS-1:0] record, int s);
        logic [63:0] slot_record;
        logic [63:0] mask;

        if (c >= NUM_COMPARATORS || !valid[s] || !model_cmp_enable[c]) begin
            return 1'b0;
        end
        slot_record = record[s*64 +: 64];
        mask = model_cmp_mask[c];
        if (model_cmp_range[c]) begin
            mask[63:48] = '0;
        end
        if (((slot_record ^ model_cmp_value[c]) & mask) != '0) begin
            return 1'b0;
        end
        if (model_cmp_range[c] && !(model_cmp_low[c] <= slot_record[63:48]
                                    && slot_record[63:48] <= model_cmp_high[c])) begin
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void model_reset();
        for (int c = 0; c < MAX_COMPARATORS; c++) begin
            model_cmp_enable[c] = 1'b0;
            model_cmp_range[c] = 1'b0;
            model_cmp_value[c] = '0;
            model_cmp_mask[c] = '0;
            model_cmp_low[c] = '0;
            model_cmp_high[c] = '0;
        end
        for (int i = 0; i < STATES * ARCS; i++) begin
            model_arc[i] = '0;
        end
        for (int k = 0; k < COUNTERS; k++) begin
            model_ctr_enable[k] = 1'b0;
            model_ctr_source[k] = 1'b0;
            model_ctr_comparator[k] = '0;
            model_count[k] = '0;
            model_threshold[k] = '0;
            model_event[k] = 1'b1;
            model_pending[k] = 1'b0;
        end
        model_state = '0;
        model_capture = 1'b0;
    endfunction

    // Register map of the trigger path: returns the hit and the value read
    function automatic logic model_read(logic [15:0] address, output logic [31:0] value);
        int c;
        int k;
        int offset;

        value = '0;
        if (address >= 16'h0100 && address < 16'h0100 + 8 * NUM_COMPARATORS) begin
            c = (address - 16'h0100) / 8;
            offset = address % 8;
            case (offset)
                0: value = {30'd0, model_cmp_range[c], model_cmp_enable[c]};
                1: value = model_cmp_value[c][31:0];
                2: value = model_cmp_value[c][63:32];
                3: value = model_cmp_mask[c][31:0];
                4: value = model_cmp_mask[c][63:32];
                5: value = {model_cmp_high[c], model_cmp_low[c]};
                default: value = '0;
            endcase
            return offset <= 4 || (offset == 5 && c < RANGE_COMPARATORS);
        end
        if (address >= 16'h0200 && address < 16'h0220) begin
            value = 32'(model_arc[address - 16'h0200]);
            return 1'b1;
        end
        if (address >= 16'h0300 && address < 16'h0320) begin
            k = (address - 16'h0300) / 4;
            case (address % 4)
                0: value = {25'd0, model_ctr_comparator[k], model_ctr_source[k], model_ctr_enable[k]};
                1: value = model_count[k];
                2: value = model_threshold[k];
                default: value = {31'd0, model_event[k]};
            endcase
            return 1'b1;
        end
        return 1'b0;
    endfunction

    // Configuration writes; COUNT and THRESHOLD are taken in the walk
    function automatic void model_config_write(logic [15:0] address, logic [31:0] data);
        int c;
        int k;

        if (address >= 16'h0100 && address < 16'h0100 + 8 * NUM_COMPARATORS) begin
            c = (address - 16'h0100) / 8;
            case (address % 8)
                0: begin
                    model_cmp_enable[c] = data[0];
                    model_cmp_range[c] = c < RANGE_COMPARATORS ? data[1] : 1'b0;
                end
                1: model_cmp_value[c][31:0] = data;
                2: model_cmp_value[c][63:32] = data;
                3: model_cmp_mask[c][31:0] = data;
                4: model_cmp_mask[c][63:32] = data;
                5: if (c < RANGE_COMPARATORS) begin
                    model_cmp_low[c] = data[15:0];
                    model_cmp_high[c] = data[31:16];
                end
                default: ;
            endcase
        end
        if (address >= 16'h0200 && address < 16'h0220) begin
            model_arc[address - 16'h0200] = data[20:0];
        end
        if (address >= 16'h0300 && address < 16'h0320 && address % 4 == 0) begin
            k = (address - 16'h0300) / 4;
            model_ctr_enable[k] = data[0];
            model_ctr_source[k] = data[1];
            model_ctr_comparator[k] = data[6:2];
        end
    endfunction

    // One group's walk, with the commands sampled one edge before its walk edge
    function automatic void model_walk(int group_edge, int command_edge, int bus_edge,
                                       output logic [SLOTS-1:0] captured, output logic breakpoint,
                                       output logic [2:0] breakpoint_slot);
        logic [SLOTS-1:0]      valid;
        logic [GROUP_BITS-1:0] record;
        logic [3:0]            command;
        logic [COUNTERS-1:0]   events_before;
        int                    increment [COUNTERS];
        logic [20:0]           arc;
        int                    fired;
        int                    fired_slots;
        logic [32:0]           sum;

        valid = history_valid[group_edge];
        record = history_record[group_edge];
        command = history_command[command_edge];
        captured = '0;
        fired_slots = 0;
        breakpoint = 1'b0;
        breakpoint_slot = '0;
        for (int k = 0; k < COUNTERS; k++) begin
            events_before[k] = model_event[k];
            increment[k] = 0;
        end

        // command bits: enable, restart, arm, stop
        if (command[1]) begin
            model_state = '0;
            model_capture = 1'b0;
        end
        if (command[2]) begin
            model_capture = 1'b1;
        end
        if (command[3]) begin
            model_capture = 1'b0;
        end

        for (int s = 0; s < SLOTS; s++) begin
            if (valid[s]) begin
                fired = -1;
                if (command[0]) begin
                    for (int a = 0; a < ARCS && fired < 0; a++) begin
                        arc = model_arc[model_state * ARCS + a];
                        if (arc[0] && (!arc[1] || model_match(int'(arc[6:2]), valid, record, s))
                            && (!arc[7] || events_before[arc[10:8]])) begin
                            fired = a;
                        end
                    end
                end
                if (fired >= 0) begin
                    fired_slots++;
                    arc = model_arc[model_state * ARCS + fired];
                    captured[s] = model_capture || arc[14];
                    if (arc[14]) begin
                        model_capture = 1'b1;
                    end
                    if (arc[15]) begin
                        model_capture = 1'b0;
                    end
                    if (arc[16] && model_ctr_enable[arc[20:18]] && model_ctr_source[arc[20:18]]) begin
                        increment[arc[20:18]]++;
                    end
                    if (arc[17] && !breakpoint) begin
                        breakpoint = 1'b1;
                        breakpoint_slot = 3'(s);
                    end
                    model_state = arc[13:11];
                end else begin
                    captured[s] = model_capture;
                end
            end
        end

        if (fired_slots >= 2) begin
            chained_groups++;
        end

        for (int k = 0; k < COUNTERS; k++) begin
            if (model_ctr_enable[k] && !model_ctr_source[k]) begin
                for (int s = 0; s < SLOTS; s++) begin
                    increment[k] += int'(model_match(int'(model_ctr_comparator[k]), valid, record, s));
                end
            end
        end

        for (int k = 0; k < COUNTERS; k++) begin
            logic write_here;
            logic [1:0] offset;
            logic hold;

            write_here = history_access[bus_edge] && history_write[bus_edge]
                && history_address[bus_edge] >= 16'h0300 + 16'(4 * k)
                && history_address[bus_edge] < 16'h0300 + 16'(4 * k + 4);
            offset = history_address[bus_edge][1:0];
            hold = model_pending[k] && !(model_ctr_enable[k] && valid != '0);
            if (write_here && offset == 2'd1) begin
                model_count[k] = history_wdata[bus_edge];
                model_pending[k] = 1'b0;
            end else if (write_here && offset == 2'd2) begin
                model_threshold[k] = history_wdata[bus_edge];
                model_pending[k] = hold;
            end else begin
                sum = {1'b0, model_count[k]} + 33'(increment[k]);
                model_count[k] = sum[31:0];
                model_pending[k] = hold || sum[32];
                if (sum[32]) begin
                    wraps++;
                end
            end
            if (!model_event[k] && (model_count[k] >= model_threshold[k] || model_pending[k])) begin
                event_rises++;
            end
            model_event[k] = model_count[k] >= model_threshold[k] || model_pending[k];
        end
    endfunction

    // Sample at the rising edge
    always @(posedge clk) begin
        edge_number++;
        history_valid[edge_number] = rst ? '0 : ret_valid;
        history_record[edge_number] = ret_record;
        history_command[edge_number] = rst ? '0 : {cmd_stop, cmd_arm, cmd_restart, seq_enable};
        history_access[edge_number] = !rst && bus_valid;
        history_write[edge_number] = bus_write;
        history_address[edge_number] = bus_address;
        history_wdata[edge_number] = bus_wdata;
        bp_seen[edge_number] = 1'b0;
    end

    // Model and check at the falling edge
    always @(negedge clk) begin
        logic [SLOTS-1:0] captured;
        logic             breakpoint;
        logic [2:0]       breakpoint_slot;
        logic [31:0]      read_value;
        logic             read_hit;
        int               p;

        p = edge_number;
        if (rst) begin
            model_reset();
        end else begin
            // Reads see the registers before this edge
            if (history_access[p]) begin
                read_hit = model_read(history_address[p], read_value);
                checks++;
                if (bus_hit !== read_hit) begin
                    fail($sformatf("bus_hit %b for address %h, expected %b", bus_hit, history_address[p], read_hit));
                end
                if (!history_write[p] && bus_rdata !== read_value) begin
                    fail($sformatf("read %h = %h, expected %h", history_address[p], bus_rdata, read_value));
                end
                if (history_write[p] && bus_rdata !== '0) begin
                    fail($sformatf("bus_rdata %h after a write", bus_rdata));
                end
                if (history_write[p]) begin
                    model_config_write(history_address[p], history_wdata[p]);
                end
            end else if (bus_hit !== 1'b0 || bus_rdata !== '0) begin
                fail("bus_rdata or bus_hit without an access");
            end

            model_walk(p - 4, p - 1, p, captured, breakpoint, breakpoint_slot);
            if (checking) begin
                checks++;
                if (capture !== captured) begin
                    fail($sformatf("capture %b, expected %b", capture, captured));
                end
                if (capture_on !== model_capture) begin
                    fail($sformatf("capture_on %b, expected %b", capture_on, model_capture));
                end
                if (bp_req !== breakpoint || bp_slot !== breakpoint_slot) begin
                    fail($sformatf("bp_req %b slot %0d, expected %b slot %0d", bp_req, bp_slot, breakpoint,
                                   breakpoint_slot));
                end
                if (seq_state !== model_state) begin
                    fail($sformatf("seq_state %0d, expected %0d", seq_state, model_state));
                end
                for (int k = 0; k < COUNTERS; k++) begin
                    if (counter_event[k] !== model_event[k] || dut_count[k] !== model_count[k]) begin
                        fail($sformatf("counter %0d count %h event %b, expected %h %b", k, dut_count[k],
                                       counter_event[k], model_count[k], model_event[k]));
                    end
                end
                for (int s = 0; s < SLOTS; s++) begin
                    if (captured[s] && walk_record[s*64 +: 64] !== history_record[p-4][s*64 +: 64]) begin
                        fail($sformatf("walk_record slot %0d", s));
                    end
                end
                breakpoints += int'(breakpoint);
                captures += $countones(captured);
                bp_seen[p-4] = bp_req;
            end
        end
    end

    // One clock; the inputs change after the checks of the falling edge
    task automatic step();
        @(negedge clk);
        #1;
    endtask

    // Stimulus helpers
    task automatic idle_inputs();
        ret_valid = '0;
        cmd_restart = 1'b0;
        cmd_arm = 1'b0;
        cmd_stop = 1'b0;
        bus_valid = 1'b0;
        bus_write = 1'b0;
    endtask

    task automatic write_register(logic [15:0] address, logic [31:0] data);
        bus_valid = 1'b1;
        bus_write = 1'b1;
        bus_address = address;
        bus_wdata = data;
        step();
        bus_valid = 1'b0;
        bus_write = 1'b0;
    endtask

    task automatic read_register(logic [15:0] address);
        bus_valid = 1'b1;
        bus_write = 1'b0;
        bus_address = address;
        step();
        bus_valid = 1'b0;
    endtask

    task automatic empty_groups(int count);
        ret_valid = '0;
        repeat (count) step();
    endtask

    task automatic send_group(logic [SLOTS-1:0] valid, logic [GROUP_BITS-1:0] record);
        ret_valid = valid;
        ret_record = record;
        step();
        ret_valid = '0;
    endtask

    function automatic logic [63:0] make_record(logic [15:0] pc, logic [7:0] opcode, logic [15:0] data);
        return {pc, opcode, 24'h012345, data};
    endfunction

    function automatic logic [20:0] make_arc(bit enable, bit use_comparator, int comparator, bit use_event,
                                             int event_counter, int next_state, bit arm, bit stop, bit count,
                                             bit breakpoint, int count_counter);
        return {3'(count_counter), breakpoint, count, stop, arm, 3'(next_state), 3'(event_counter), use_event,
                5'(comparator), use_comparator, enable};
    endfunction

    // Clears every arc, comparator and counter
    task automatic clear_configuration();
        empty_groups(5);
        for (int i = 0; i < STATES * ARCS; i++) begin
            write_register(16'h0200 + 16'(i), '0);
        end
        for (int c = 0; c < NUM_COMPARATORS; c++) begin
            for (int offset = 0; offset < 6; offset++) begin
                write_register(16'h0100 + 16'(8 * c + offset), '0);
            end
        end
        for (int k = 0; k < COUNTERS; k++) begin
            for (int offset = 0; offset < 3; offset++) begin
                write_register(16'h0300 + 16'(4 * k + offset), '0);
            end
        end
        cmd_restart = 1'b1;
        cmd_stop = 1'b1;
        step();
        idle_inputs();
        empty_groups(5);
    endtask

    // Checks that the breakpoint of the group sent at edge g came and no other one in the window
    task automatic expect_breakpoint(int group_edge, string what);
        empty_groups(6);
        checks++;
        if (!bp_seen[group_edge]) begin
            fail($sformatf("%s: no breakpoint for the group of edge %0d", what, group_edge));
        end
        for (int g = group_edge - 3; g < group_edge; g++) begin
            if (bp_seen[g]) begin
                fail($sformatf("%s: breakpoint for the group of edge %0d, expected %0d", what, g, group_edge));
            end
        end
    endtask

    // Directed cases
    task automatic test_registers();
        logic [31:0] data;

        for (int c = 0; c < NUM_COMPARATORS; c++) begin
            for (int offset = 0; offset < 8; offset++) begin
                data = $urandom();
                write_register(16'h0100 + 16'(8 * c + offset), data);
                read_register(16'h0100 + 16'(8 * c + offset));
            end
        end
        for (int address = 16'h0100 + 8 * NUM_COMPARATORS; address < 16'h0100 + 8 * MAX_COMPARATORS + 8;
             address++) begin
            write_register(16'(address), $urandom());
            read_register(16'(address));
        end
        for (int i = 0; i < STATES * ARCS + 4; i++) begin
            write_register(16'h0200 + 16'(i), $urandom());
            read_register(16'h0200 + 16'(i));
        end
        for (int k = 0; k < COUNTERS + 1; k++) begin
            for (int offset = 0; offset < 4; offset++) begin
                write_register(16'h0300 + 16'(4 * k + offset), $urandom());
                read_register(16'h0300 + 16'(4 * k + offset));
            end
        end
        read_register(16'h00FF);
        read_register(16'h0000);
        clear_configuration();
    endtask

    // Counter event raised by group g is seen by group g+1: match-sourced, action-sourced, behind an empty group
    task automatic test_event_timing();
        logic [GROUP_BITS-1:0] record;
        int edge_of_group;

        record = '0;
        for (int s = 0; s < SLOTS; s++) begin
            record[s*64 +: 64] = make_record(16'h4000 + 16'(s), 8'h11, 16'(s));
        end
        // comparator 3 matches opcode 0x22
        write_register(16'h0100 + 8 * 3 + 1, 32'h0000_0000);
        write_register(16'h0100 + 8 * 3 + 2, 32'h0000_2200);
        write_register(16'h0100 + 8 * 3 + 4, 32'h0000_FF00);
        write_register(16'h0100 + 8 * 3 + 0, 32'd1);
        // counter 0 counts comparator 3, one below its threshold
        write_register(16'h0300 + 1, 32'd4);
        write_register(16'h0300 + 2, 32'd5);
        write_register(16'h0300 + 0, {25'd0, 5'd3, 1'b0, 1'b1});
        // state 0, arc 0: counter 0 event, breakpoint
        write_register(16'h0200, make_arc(1, 0, 0, 1, 0, 0, 0, 0, 0, 1, 0));
        seq_enable = 1'b1;
        empty_groups(5);

        record[2*64 +: 64] = make_record(16'h4002, 8'h22, 16'h0002);
        send_group(6'b000100, record);
        edge_of_group = edge_number + 1;
        record[2*64 +: 64] = make_record(16'h4002, 8'h11, 16'h0002);
        send_group(6'b010000, record);
        expect_breakpoint(edge_of_group, "match-sourced event");

        // The same through an empty group: the next valid slot sees the event
        write_register(16'h0300 + 1, 32'd4);
        empty_groups(5);
        record[2*64 +: 64] = make_record(16'h4002, 8'h22, 16'h0002);
        send_group(6'b000100, record);
        empty_groups(1);
        edge_of_group = edge_number + 1;
        send_group(6'b000001, record & ~(384'hFF << (2 * 64 + 40)));
        expect_breakpoint(edge_of_group, "event behind an empty group");

        // Action-sourced: arc 1 of state 1 counts counter 1 with no event; arc 0 of state 1 needs its event
        write_register(16'h0200, make_arc(1, 1, 3, 0, 0, 1, 0, 0, 0, 0, 0));
        write_register(16'h0204, make_arc(1, 0, 0, 1, 1, 1, 0, 0, 0, 1, 0));
        write_register(16'h0205, make_arc(1, 1, 3, 0, 0, 1, 0, 0, 1, 0, 1));
        write_register(16'h0304 + 1, 32'd0);
        write_register(16'h0304 + 2, 32'd1);
        write_register(16'h0304 + 0, {25'd0, 5'd0, 1'b1, 1'b1});
        empty_groups(5);
        record[2*64 +: 64] = make_record(16'h4002, 8'h22, 16'h0002);
        record[3*64 +: 64] = make_record(16'h4003, 8'h22, 16'h0003);
        send_group(6'b001100, record);
        edge_of_group = edge_number + 1;
        send_group(6'b100000, record);
        expect_breakpoint(edge_of_group, "action-sourced event");
        clear_configuration();
    endtask

    // The wrap event stays until a valid group has been walked with it, and a COUNT write clears it
    task automatic test_wrap();
        logic [GROUP_BITS-1:0] record;

        record = '0;
        write_register(16'h0100 + 0, 32'd1);
        write_register(16'h0308 + 1, 32'hFFFF_FFFD);
        write_register(16'h0308 + 2, 32'h8000_0000);
        write_register(16'h0308 + 0, {25'd0, 5'd0, 1'b0, 1'b1});
        empty_groups(5);
        send_group(6'b111111, record);
        empty_groups(4);
        checks++;
        if (!counter_event[2] || dut_count[2] != 32'd3) begin
            fail("wrap event not raised");
        end
        empty_groups(20);
        if (!counter_event[2]) begin
            fail("wrap event lost behind empty groups");
        end
        write_register(16'h0308 + 2, 32'h9000_0000);
        empty_groups(2);
        if (!counter_event[2]) begin
            fail("THRESHOLD write cleared the wrap event");
        end
        write_register(16'h0100 + 0, 32'd0);
        write_register(16'h0308 + 0, {25'd0, 5'd0, 1'b0, 1'b0});
        empty_groups(5);
        send_group(6'b000001, record);
        empty_groups(5);
        if (!counter_event[2]) begin
            fail("disabled counter lost its wrap event");
        end
        write_register(16'h0308 + 0, {25'd0, 5'd0, 1'b0, 1'b1});
        empty_groups(5);
        send_group(6'b000001, record);
        empty_groups(5);
        if (counter_event[2]) begin
            fail("wrap event kept after a valid group");
        end
        write_register(16'h0100 + 0, 32'd1);
        write_register(16'h0308 + 1, 32'hFFFF_FFFF);
        empty_groups(5);
        send_group(6'b000001, record);
        empty_groups(5);
        write_register(16'h0308 + 1, 32'd7);
        empty_groups(2);
        if (counter_event[2]) begin
            fail("COUNT write kept the wrap event");
        end
        // A carry into the upper bits, then a wrap in the very next group
        write_register(16'h0308 + 1, 32'hFFFF_FFF6);
        empty_groups(5);
        send_group(6'b001111, record);
        send_group(6'b111111, record);
        empty_groups(5);
        if (!counter_event[2] || dut_count[2] != 32'd0) begin
            fail("wrap right after a carry");
        end
        send_group(6'b000001, record);
        empty_groups(5);
        if (counter_event[2] || dut_count[2] != 32'd1) begin
            fail("event or count wrong after a wrap");
        end
        // A borrow out of the upper distance bits, then the threshold in the very next group
        write_register(16'h0308 + 2, 32'd10);
        write_register(16'h0308 + 1, 32'd0);
        empty_groups(5);
        send_group(6'b001111, record);
        send_group(6'b111111, record);
        empty_groups(5);
        if (!counter_event[2] || dut_count[2] != 32'd10) begin
            fail("threshold right after a borrow");
        end
        // A THRESHOLD write in each cycle around a wrap of the whole count, so that one lands while the
        // carry out of the low bits is still pending. The wrap's event holds until the next valid group,
        // and the write in the walk's own cycle replaces the wrapping update; the model, compared every
        // cycle, judges each case.
        for (int offset = 0; offset < 8; offset++) begin
            write_register(16'h0308 + 2, 32'h8000_0000);
            write_register(16'h0308 + 1, 32'hFFFF_FFFA);
            empty_groups(5);
            send_group(6'b111111, record);
            empty_groups(offset);
            write_register(16'h0308 + 2, 32'd5);
            empty_groups(10);
            send_group(6'b000001, record);
            empty_groups(5);
        end
        clear_configuration();
    endtask

    // Range mode, and the clock gates of a comparator
    task automatic test_comparator();
        logic [GROUP_BITS-1:0] record;
        int config_pulses;
        int match_pulses;

        record = '0;
        for (int s = 0; s < SLOTS; s++) begin
            record[s*64 +: 64] = make_record(16'h0FFE + 16'(s), 8'h33, 16'(s));
        end
        // micro-PC 0x1000 to 0x1002, opcode 0x33; the micro-PC mask bits are ignored in range mode
        write_register(16'h0100 + 8 * 1 + 5, {16'h1002, 16'h1000});
        write_register(16'h0100 + 8 * 1 + 2, 32'h0000_3300);
        write_register(16'h0100 + 8 * 1 + 4, 32'hFFFF_FF00);
        write_register(16'h0100 + 8 * 1 + 0, 32'd3);
        write_register(16'h0308 + 0, {25'd0, 5'd1, 1'b0, 1'b1});
        empty_groups(5);
        send_group(6'b111111, record);
        empty_groups(4);
        checks++;
        if (dut_count[2] != 32'd3) begin
            fail($sformatf("range mode counted %0d slots, expected 3", dut_count[2]));
        end
        write_register(16'h0100 + 8 * 1 + 5, {16'h1000, 16'h1002});
        empty_groups(3);
        send_group(6'b111111, record);
        empty_groups(4);
        if (dut_count[2] != 32'd3) begin
            fail("a range with LOW above HIGH matched");
        end

        // Gates: closed while nothing is addressed; the match gate closes once a disabled comparator is clear
        write_register(16'h0308 + 0, 32'd0);
        write_register(16'h0100 + 8 * 1 + 5, {16'hFFFF, 16'h0000});
        empty_groups(3);
        ret_valid = 6'b111111;
        ret_record = record;
        step();
        step();
        bus_valid = 1'b1;
        bus_write = 1'b1;
        bus_address = 16'h0100 + 8 * 1;
        bus_wdata = 32'd0;
        step();
        bus_valid = 1'b0;
        bus_write = 1'b0;
        config_pulses = config_edges;
        match_pulses = match_edges;
        repeat (12) step();
        config_pulses = config_edges - config_pulses;
        match_pulses = match_edges - match_pulses;
        ret_valid = '0;
        checks++;
        if (config_pulses != 1) begin
            fail($sformatf("config gate opened %0d times after a write, expected 1", config_pulses));
        end
        if (match_pulses != 1) begin
            fail($sformatf("match gate opened %0d times after a disable, expected 1", match_pulses));
        end
        if (match[1] != '0) begin
            fail("disabled comparator still matches");
        end
        clear_configuration();
    endtask

    // Breakpoints of the groups sampled from edge first to edge last
    function automatic int breakpoints_between(int first, int last);
        int count;

        count = 0;
        for (int g = first; g <= last; g++) begin
            count += int'(bp_seen[g]);
        end
        return count;
    endfunction

    // An arc rewritten while every slot of every group is valid, 5 to 15 cycles apart. Neither word can
    // fire. One waits for the event of counter 1, which stays 0, and the other needs comparator 0, which
    // matches micro-PC 0xFFFF only, with the event of counter 0, which stays 1. A group that took the
    // comparator term of the first and the event term of the second would break.
    task automatic test_arc_rewrite();
        logic [GROUP_BITS-1:0] record;
        logic [20:0] never_event;
        logic [20:0] never_match;
        int first_edge;
        int pulses;

        record = '0;
        for (int s = 0; s < SLOTS; s++) begin
            record[s*64 +: 64] = make_record(16'h1000 + 16'(s), 8'h55, 16'(s));
        end
        never_event = make_arc(1, 0, 0, 1, 1, 0, 0, 0, 0, 1, 0);
        never_match = make_arc(1, 1, 0, 1, 0, 0, 0, 0, 0, 1, 0);
        write_register(16'h0100 + 2, 32'hFFFF_0000);
        write_register(16'h0100 + 4, 32'hFFFF_0000);
        write_register(16'h0100 + 0, 32'd1);
        write_register(16'h0304 + 2, 32'd1);
        write_register(16'h0200, 32'(never_event));
        seq_enable = 1'b1;
        empty_groups(5);

        ret_record = record;
        ret_valid = '1;
        first_edge = edge_number + 1;
        repeat (8) step();
        for (int i = 0; i < 24; i++) begin
            write_register(16'h0200, 32'(i % 2 == 0 ? never_match : never_event));
            repeat (5 + (7 * i) % 11) step();
        end
        ret_valid = '0;
        empty_groups(6);
        pulses = breakpoints_between(first_edge, edge_number - 4);
        checks++;
        if (pulses == 0) begin
            $display("PASS arc rewrite: no breakpoint in 24 writes of arc 0 between %h and %h", 32'(never_match),
                     32'(never_event));
        end else begin
            $display("FAIL arc rewrite: %0d breakpoints in 24 writes of arc 0 between %h and %h", pulses,
                     32'(never_match), 32'(never_event));
            fail($sformatf("arc rewrite: %0d breakpoints from words that never fire", pulses));
        end
        clear_configuration();
    endtask

    // A counter's CTR_CONTROL rewritten while every slot of every group is valid, 5 to 15 cycles apart,
    // between disabled on comparator 1, which matches every valid slot, and enabled on an index at or
    // above NUM_COMPARATORS, which never matches. Neither word counts, so a group that took the enable of
    // one and the comparator of the other would add six.
    task automatic test_counter_rewrite();
        logic [GROUP_BITS-1:0] record;
        logic [31:0] enabled;
        logic [31:0] disabled;

        record = '0;
        for (int s = 0; s < SLOTS; s++) begin
            record[s*64 +: 64] = make_record(16'h1100 + 16'(s), 8'h66, 16'(s));
        end
        enabled = {25'd0, 5'(NUM_COMPARATORS + 1), 1'b0, 1'b1};
        disabled = {25'd0, 5'd1, 1'b0, 1'b0};
        write_register(16'h0100 + 8 * 1 + 0, 32'd1);
        write_register(16'h0308 + 2, 32'hFFFF_FFFF);
        write_register(16'h0308 + 0, disabled);
        empty_groups(5);

        ret_record = record;
        ret_valid = '1;
        repeat (8) step();
        for (int i = 0; i < 24; i++) begin
            write_register(16'h0308 + 0, i % 2 == 0 ? enabled : disabled);
            repeat (5 + (7 * i) % 11) step();
        end
        ret_valid = '0;
        empty_groups(6);
        checks++;
        if (dut_count[2] == 32'd0) begin
            $display("PASS counter rewrite: COUNT 0 after 24 writes of CTR_CONTROL between %h and %h", enabled,
                     disabled);
        end else begin
            $display("FAIL counter rewrite: COUNT %0d after 24 writes of CTR_CONTROL between %h and %h", dut_count[2],
                     enabled, disabled);
            fail($sformatf("counter rewrite: counter 2 counted %0d slots under words that count none", dut_count[2]));
        end
        clear_configuration();
    endtask

    // Random traffic, configuration and commands against the model
    function automatic logic [63:0] random_record();
        return make_record(16'h2000 + 16'($urandom_range(0, 15)), 8'h40 + 8'($urandom_range(0, 3)),
                           16'($urandom()));
    endfunction

    task automatic random_configuration();
        logic [63:0] template;
        int kind;

        idle_inputs();
        empty_groups(5);
        for (int c = 0; c < NUM_COMPARATORS; c++) begin
            template = random_record();
            kind = $urandom_range(0, 9);
            write_register(16'h0100 + 16'(8 * c + 1), template[31:0]);
            write_register(16'h0100 + 16'(8 * c + 2), template[63:32]);
            case (kind)
                0: begin
                    write_register(16'h0100 + 16'(8 * c + 3), 32'h0);
                    write_register(16'h0100 + 16'(8 * c + 4), 32'h0);
                end
                1, 2, 3: begin
                    write_register(16'h0100 + 16'(8 * c + 3), 32'h0);
                    write_register(16'h0100 + 16'(8 * c + 4), 32'h0000_FF00);
                end
                4, 5: begin
                    write_register(16'h0100 + 16'(8 * c + 3), 32'h0);
                    write_register(16'h0100 + 16'(8 * c + 4), 32'hFFFF_0000);
                end
                6, 7: begin
                    write_register(16'h0100 + 16'(8 * c + 3), 32'h0);
                    write_register(16'h0100 + 16'(8 * c + 4), 32'hFFFF_FF00);
                end
                default: begin
                    write_register(16'h0100 + 16'(8 * c + 3), $urandom());
                    write_register(16'h0100 + 16'(8 * c + 4), $urandom());
                end
            endcase
            if (c < RANGE_COMPARATORS) begin
                write_register(16'h0100 + 16'(8 * c + 5),
                               {16'h2000 + 16'($urandom_range(4, 15)), 16'h2000 + 16'($urandom_range(0, 8))});
            end
            write_register(16'h0100 + 16'(8 * c), {30'd0, 1'($urandom_range(0, 2) == 0), 1'($urandom_range(0, 5) != 0)});
        end
        for (int i = 0; i < STATES * ARCS; i++) begin
            write_register(16'h0200 + 16'(i),
                           make_arc($urandom_range(0, 4) != 0, $urandom_range(0, 9) < 7,
                                    $urandom_range(0, NUM_COMPARATORS + 1), $urandom_range(0, 9) < 4,
                                    $urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, 4) == 0,
                                    $urandom_range(0, 4) == 0, $urandom_range(0, 9) < 4,
                                    $urandom_range(0, 6) == 0, $urandom_range(0, 7)));
        end
        for (int k = 0; k < COUNTERS; k++) begin
            write_register(16'h0300 + 16'(4 * k),
                           {25'd0, 5'($urandom_range(0, NUM_COMPARATORS + 1)), 1'($urandom_range(0, 1)),
                            1'($urandom_range(0, 4) != 0)});
            write_register(16'h0300 + 16'(4 * k + 2), $urandom_range(0, 40));
            write_register(16'h0300 + 16'(4 * k + 1),
                           $urandom_range(0, 3) == 0 ? 32'hFFFF_FFF0 + $urandom_range(0, 15) : $urandom_range(0, 30));
        end
        seq_enable = $urandom_range(0, 7) != 0;
        empty_groups(5);
    endtask

    task automatic test_random(int groups);
        logic [GROUP_BITS-1:0] record;
        int choice;
        int k;

        for (int g = 0; g < groups; g++) begin
            if (g % 500 == 0) begin
                random_configuration();
            end
            for (int s = 0; s < SLOTS; s++) begin
                record[s*64 +: 64] = random_record();
            end
            ret_record = record;
            ret_valid = $urandom_range(0, 9) == 0 ? '0 : 6'($urandom());
            cmd_restart = $urandom_range(0, 60) == 0;
            cmd_arm = $urandom_range(0, 15) == 0;
            cmd_stop = $urandom_range(0, 15) == 0;
            if ($urandom_range(0, 200) == 0) begin
                seq_enable = !seq_enable;
            end
            choice = $urandom_range(0, 29);
            k = $urandom_range(0, COUNTERS - 1);
            bus_valid = choice < 4;
            bus_write = choice < 2;
            bus_address = 16'h0300 + 16'(4 * k + (choice == 0 ? 1 : choice == 1 ? 2 : choice == 2 ? 1 : 3));
            bus_wdata = choice == 0 && $urandom_range(0, 2) == 0 ? 32'hFFFF_FFF0 + $urandom_range(0, 15)
                : $urandom_range(0, 40);
            step();
        end
        idle_inputs();
        empty_groups(5);
    endtask

    initial begin
        void'($urandom(SEED));
        idle_inputs();
        model_reset();
        repeat (5) step();
        rst = 1'b0;
        empty_groups(5);
        checking = 1'b1;

        test_registers();
        test_event_timing();
        test_wrap();
        test_comparator();
        test_arc_rewrite();
        test_counter_rewrite();
        test_random(RANDOM_GROUPS);

        $display("FIGURE checks %0d", checks);
        $display("FIGURE breakpoints %0d", breakpoints);
        $display("FIGURE captured_slots %0d", captures);
        $display("FIGURE event_rises %0d", event_rises);
        $display("FIGURE wraps %0d", wraps);
        $display("FIGURE chained_groups %0d", chained_groups);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed (%0d mismatches)", errors);
            $error("trigger path mismatches");
        end
        $finish;
    end

    initial begin
        #(10 * 200000);
        $error("watchdog");
        $finish;
    end

endmodule
