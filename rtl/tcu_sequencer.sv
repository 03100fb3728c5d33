// Trigger sequencer. The decide stage registers, for every slot and arc, whether the arc's condition
// holds: its comparator term on a valid enabled arc, and its event term from the counter events that the
// walk in the same cycle leaves behind. The walk stage then takes the six slots in order: each slot's
// first true arc moves the state and fires its actions. Every slot resolves its arcs for all eight states
// at once, so only one-hot selections by the state before a slot run in series, and composing the later
// slots ahead of time leaves three of them. Each counter then gets the number of its counted slots in
// slots 1 and 2, and in slots 3 to 5, in one-hot form: the count flag of the first slot of the part,
// moved up by those of the others, with no adding behind the chain.
module tcu_sequencer
    import tcu_pkg::*;
#(
    parameter int NUM_COMPARATORS = 24
) (
    input  logic                                    clk,
    input  logic                                    rst,
    input  logic                                    scan_en,

    input  logic                                    bus_valid,
    input  logic                                    bus_write,
    input  logic [15:0]                             bus_address,
    input  logic [31:0]                             bus_wdata,
    output logic [31:0]                             bus_rdata,
    output logic                                    bus_hit,

    input  logic [NUM_COMPARATORS-1:0][SLOTS-1:0]   match,
    input  logic [SLOTS-1:0]                        match_valid,
    input  logic [COUNTERS-1:0][2:0]                counter_need,
    input  logic [COUNTERS-1:0]                     counter_write,
    input  logic [COUNTERS-1:0]                     counter_written_event,
    input  logic [COUNTERS-1:0]                     counter_source,
    input  logic [COUNTERS-1:0][4:0]                counter_comparator,
    input  logic [COUNTERS-1:0]                     counter_enable,
    input  logic                                    seq_enable,
    input  logic                                    cmd_restart,
    input  logic                                    cmd_arm,
    input  logic                                    cmd_stop,

    output logic [COUNTERS-1:0]                     count_first,
    output logic [COUNTERS-1:0][2:0]                count_middle,
    output logic [COUNTERS-1:0][3:0]                count_late,
    output logic                                    walk_valid,
    output logic [SLOTS-1:0]                        capture,
    output logic                                    capture_on,
    output logic                                    bp_req,
    output logic [2:0]                              bp_slot,
    output logic [2:0]                              seq_state
);

    localparam int ARC_COUNT = STATES * ARCS;
    localparam int ARC_BITS = 21;

    typedef struct packed {
        logic [2:0] count_counter;
        logic       breakpoint;
        logic       count;
        logic       stop;
        logic       arm;
        logic [2:0] next_state;
        logic [2:0] event_counter;
        logic       use_event;
        logic [4:0] comparator;
        logic       use_comparator;
        logic       enable;
    } arc_t;

    // What the first true arc of a slot does. A counter's count
    // flag is set by the arc's count action where the counter counts actions, and by its comparator's
    // match in the slot where it counts matches; a disabled counter counts nothing.
    typedef struct packed {
        logic [STATES-1:0]   next_state;
        logic                arm;
        logic                stop;
        logic                breakpoint;
        logic [COUNTERS-1:0] count;
    } step_t;

    // What a part of the chain (slots 1 and 2, or slots 3 to 5) does to capture, for the state that
    // starts it. A slot of the part captures if capture is on before the part and pass is set, or if set
    // is set; pass_after and set_after give capture after the part's first and second slots in the same
    // way, and pass_end and set_end after the part.
    typedef struct packed {
        logic [2:0]               pass;
        logic [2:0]               set;
        logic [1:0]               pass_after;
        logic [1:0]               set_after;
        logic                     pass_end;
        logic                     set_end;
    } part_t;

    // Takes the first arc whose condition holds, or keeps the state when none does.
    // arc_counts holds, for each arc, the counters that its count action reaches (those that count
    // actions), and match_counts the counters that count a match in this slot.
    function automatic step_t resolve(
        input logic [ARCS-1:0]                condition,
        input arc_t [ARCS-1:0]                state_arcs,
        input logic [ARCS-1:0][COUNTERS-1:0]  arc_counts,
        input logic [COUNTERS-1:0]            match_counts,
        input logic [2:0]                     hold_state
    );
        step_t step;
        logic  taken;

        step = '0;
        step.next_state = STATES'(1) << hold_state;
        taken = 1'b0;
        for (int a = 0; a < ARCS; a++) begin
            if (condition[a] && !taken) begin
                taken = 1'b1;
                step.next_state = STATES'(1) << state_arcs[a].next_state;
                step.arm = state_arcs[a].arm;
                step.stop = state_arcs[a].stop;
                step.breakpoint = state_arcs[a].breakpoint;
                step.count = arc_counts[a];
            end
        end
        step.count |= match_counts;
        return step;
    endfunction

    // True when the counted slots reach need: first for slot 0, and the one-hot numbers of slots 1 and 2
    // and of slots 3 to 5. The number of the last part, which comes last, selects at the end.
    function automatic logic at_least(input logic [2:0] need, input logic first, input logic [2:0] middle,
                                      input logic [3:0] late, input logic written, input logic written_event);
        logic [6:0] reached;
        logic [5:0] after_first;
        logic [3:0] after_middle;

        for (int n = 0; n < 7; n++) begin
            reached[n] = 3'(n) >= need;
        end
        for (int n = 0; n < 6; n++) begin
            after_first[n] = first ? reached[n+1] : reached[n];
        end
        for (int n = 0; n < 4; n++) begin
            after_middle[n] = (after_first[n +: 3] & middle) != '0 && !written;
        end
        return (after_middle & late) != '0 || (written && written_event);
    endfunction

    // One-hot selection by the state before a slot
    function automatic step_t select_step(input logic [STATES-1:0] state_before, input step_t [STATES-1:0] steps);
        step_t step;

        step = '0;
        for (int q = 0; q < STATES; q++) begin
            step |= steps[q] & {$bits(step_t){state_before[q]}};
        end
        return step;
    endfunction

    function automatic part_t select_part(input logic [STATES-1:0] state_before, input part_t [STATES-1:0] parts);
        part_t part;

        part = '0;
        for (int q = 0; q < STATES; q++) begin
            part |= parts[q] & {$bits(part_t){state_before[q]}};
        end
        return part;
    endfunction

    // Address decode
    logic selected;

    assign selected = bus_valid && bus_address[15:5] == ARC_BASE[15:5];

    // Arc registers
    arc_t [ARC_COUNT-1:0] arcs;
    logic                 arc_clk;

    tcu_clock_gate u_arc_gate (
        .clk         (clk),
        .enable      (rst || selected || bus_hit),
        .test_enable (scan_en),
        .gated_clk   (arc_clk)
    );

    always_ff @(posedge arc_clk) begin
        if (rst) begin
            arcs <= '0;
            bus_hit <= 1'b0;
            bus_rdata <= '0;
        end else begin
            if (selected && bus_write) begin
                arcs[bus_address[4:0]] <= bus_wdata[ARC_BITS-1:0];
            end
            bus_hit <= selected;
            bus_rdata <= (selected && !bus_write) ? 32'(arcs[bus_address[4:0]]) : '0;
        end
    end

    // Event terms of the next walk
    // Each counter's event after this walk is worked out here as the counter does it. At most one counter
    // is written in a cycle, so the written event is taken once for all counters. The group decided now
    // is walked with the arcs as written at this edge, so every field of the arc that the bus writes now
    // comes from the written word, and the group acts on the new arc as a whole. The fields are chosen
    // ahead of the events, which come from the walk last.
    logic                 written_event;
    logic [COUNTERS-1:0]  event_next;
    arc_t [ARC_COUNT-1:0] decide_arcs;
    logic [ARC_COUNT-1:0] event_term;

    always_comb begin
        written_event = |(counter_write & counter_written_event);
        for (int k = 0; k < COUNTERS; k++) begin
            event_next[k] = at_least(counter_need[k], count_first[k], count_middle[k], count_late[k],
                                     counter_write[k], written_event);
        end

        for (int i = 0; i < ARC_COUNT; i++) begin
            if (selected && bus_write && bus_address[4:0] == 5'(i)) begin
                decide_arcs[i] = bus_wdata[ARC_BITS-1:0];
            end else begin
                decide_arcs[i] = arcs[i];
            end
            event_term[i] = seq_enable && decide_arcs[i].enable
                && (!decide_arcs[i].use_event || event_next[decide_arcs[i].event_counter]);
        end
    end

    // Decide stage, edge n+3
    // Comparator indexes at or above NUM_COMPARATORS select the zero padding.
    logic [SLOTS-1:0][31:0]              slot_match;
    logic [SLOTS-1:0][ARC_COUNT-1:0]     arc_condition;
    logic [COUNTERS-1:0][SLOTS-1:0]      counter_match;
    logic [SLOTS-1:0]                    slot_valid;

    always_comb begin
        slot_match = '0;
        for (int s = 0; s < SLOTS; s++) begin
            for (int c = 0; c < NUM_COMPARATORS; c++) begin
                slot_match[s][c] = match[c][s];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            arc_condition <= '0;
            counter_match <= '0;
            slot_valid <= '0;
            walk_valid <= 1'b0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                for (int i = 0; i < ARC_COUNT; i++) begin
                    arc_condition[s][i] <= match_valid[s]
                        && (!decide_arcs[i].use_comparator || slot_match[s][decide_arcs[i].comparator])
                        && event_term[i];
                end
                for (int k = 0; k < COUNTERS; k++) begin
                    counter_match[k][s] <= slot_match[s][counter_comparator[k]];
                end
            end
            slot_valid <= match_valid;
            walk_valid <= match_valid != '0;
        end
    end

    // Host commands, applied before slot 0 of the next group walked
    logic restart_pending;
    logic arm_pending;
    logic stop_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            restart_pending <= 1'b0;
            arm_pending <= 1'b0;
            stop_pending <= 1'b0;
        end else begin
            restart_pending <= cmd_restart;
            arm_pending <= cmd_arm;
            stop_pending <= cmd_stop;
        end
    end

    // Walk stage, edge n+4
    logic [STATES-1:0]                    state;
    logic [STATES-1:0]                    state_start;
    logic                                 capture_start;
    logic [COUNTERS-1:0]                  action_counters;
    logic [ARC_COUNT-1:0][COUNTERS-1:0]   arc_counts;
    logic [SLOTS-1:0][COUNTERS-1:0]       match_counts;
    step_t [SLOTS-1:0][STATES-1:0]        state_step;
    step_t [SLOTS-1:0][STATES-1:0]        relative_step;
    part_t [STATES-1:0]                   middle_parts;
    part_t [STATES-1:0]                   late_parts;
    step_t [SLOTS-1:0]                    slot_step;
    part_t                                middle;
    part_t                                late;
    logic                                 capture_first;
    logic                                 capture_middle;
    logic [2:0]                           bp_slot_next;

    assign state_start = restart_pending ? STATES'(1) : state;
    assign capture_start = !stop_pending && (arm_pending || (capture_on && !restart_pending));
    assign action_counters = counter_enable & counter_source;

    // Counters that each arc's count action reaches, and those that count each slot's match
    always_comb begin
        for (int i = 0; i < ARC_COUNT; i++) begin
            arc_counts[i] = arcs[i].count ? (COUNTERS'(1) << arcs[i].count_counter) & action_counters : '0;
        end
        for (int s = 0; s < SLOTS; s++) begin
            for (int k = 0; k < COUNTERS; k++) begin
                match_counts[s][k] = counter_enable[k] && !counter_source[k] && counter_match[k][s];
            end
        end
    end

    // Every slot in every state
    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            for (int q = 0; q < STATES; q++) begin
                state_step[s][q] = resolve(arc_condition[s][q*ARCS +: ARCS], arcs[q*ARCS +: ARCS],
                                           arc_counts[q*ARCS +: ARCS], match_counts[s], 3'(q));
            end
        end
    end

    // Slots relative to the start of their part of the chain
    // Slots 1 and 2 are resolved against the state before slot 1, and slots 3 to 5 against the state before
    // slot 3, while slot 0 resolves. The chain then takes three selections instead of six.
    always_comb begin
        step_t [SLOTS-1:0][STATES-1:0] relative;

        relative = state_step;
        for (int q = 0; q < STATES; q++) begin
            relative[2][q] = select_step(relative[1][q].next_state, state_step[2]);
            relative[4][q] = select_step(relative[3][q].next_state, state_step[4]);
            relative[5][q] = select_step(relative[4][q].next_state, state_step[5]);
        end
        relative_step = relative;
    end

    // Both parts for each state that starts them
    always_comb begin
        for (int q = 0; q < STATES; q++) begin
            logic pass;
            logic set;

            middle_parts[q] = '0;
            late_parts[q] = '0;

            pass = 1'b1;
            set = 1'b0;
            for (int s = 1; s < 3; s++) begin
                middle_parts[q].pass[s-1] = pass;
                middle_parts[q].set[s-1] = set || relative_step[s][q].arm;
                set = (set || relative_step[s][q].arm) && !relative_step[s][q].stop;
                pass = pass && !relative_step[s][q].stop;
                middle_parts[q].pass_after[s-1] = pass;
                middle_parts[q].set_after[s-1] = set;
            end
            middle_parts[q].pass_end = pass;
            middle_parts[q].set_end = set;

            pass = 1'b1;
            set = 1'b0;
            for (int s = 3; s < SLOTS; s++) begin
                late_parts[q].pass[s-3] = pass;
                late_parts[q].set[s-3] = set || relative_step[s][q].arm;
                set = (set || relative_step[s][q].arm) && !relative_step[s][q].stop;
                pass = pass && !relative_step[s][q].stop;
                if (s < SLOTS - 1) begin
                    late_parts[q].pass_after[s-3] = pass;
                    late_parts[q].set_after[s-3] = set;
                end
            end
            late_parts[q].pass_end = pass;
            late_parts[q].set_end = set;
        end
    end

    always_comb begin
        step_t [SLOTS-1:0] step;

        step[0] = select_step(state_start, state_step[0]);
        step[1] = select_step(step[0].next_state, relative_step[1]);
        step[2] = select_step(step[0].next_state, relative_step[2]);
        for (int s = 3; s < SLOTS; s++) begin
            step[s] = select_step(step[2].next_state, relative_step[s]);
        end
        slot_step = step;
        middle = select_part(step[0].next_state, middle_parts);
        late = select_part(step[2].next_state, late_parts);
    end

    // Taps for ECO 1
    // Synthesis keeps these nets, so that a late change to the end of the walk can be grafted onto the
    // routed database at them. The states and capture after slots 1, 3 and 4 serve only that change.
    (* keep *) logic [STATES-1:0]         state_after [SLOTS];
    (* keep *) logic [SLOTS-1:0]          slot_breakpoint;
    (* keep *) logic [SLOTS-1:1]          slot_open;
    (* keep *) logic [SLOTS-2:0]          capture_after;
    (* keep *) logic [COUNTERS-1:0]       count_slot1;
    (* keep *) logic [COUNTERS-1:0]       count_slot2;
    (* keep *) logic [COUNTERS-1:0]       count_slot3;
    (* keep *) logic [COUNTERS-1:0]       count_slot4;
    (* keep *) logic [COUNTERS-1:0]       count_slot5;
    logic [COUNTERS-1:0][2:0]             middle_count;
    logic [COUNTERS-1:0][3:0]             late_count;
    (* keep *) logic [SLOTS-1:0]          capture_next;
    (* keep *) logic                      capture_on_next;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign state_after[s] = slot_step[s].next_state;
        assign slot_breakpoint[s] = slot_step[s].breakpoint;
    end

    assign capture_after[0] = capture_first;
    assign capture_after[1] = (capture_first && middle.pass_after[0]) || middle.set_after[0];
    assign capture_after[2] = capture_middle;
    assign capture_after[3] = (capture_middle && late.pass_after[0]) || late.set_after[0];
    assign capture_after[4] = (capture_middle && late.pass_after[1]) || late.set_after[1];

    always_comb begin
        for (int k = 0; k < COUNTERS; k++) begin
            count_slot1[k] = slot_step[1].count[k];
            count_slot2[k] = slot_step[2].count[k];
            count_slot3[k] = slot_step[3].count[k];
            count_slot4[k] = slot_step[4].count[k];
            count_slot5[k] = slot_step[5].count[k];
        end
    end

    // Counted slots of each part: the first slot's count, one-hot, moved up by those of the others.
    // ECO 1 masks the slots' count flags, so they stay on this path rather than in the parts.
    always_comb begin
        for (int k = 0; k < COUNTERS; k++) begin
            middle_count[k] = count_slot2[k] ? {count_slot1[k], !count_slot1[k], 1'b0}
                                             : {1'b0, count_slot1[k], !count_slot1[k]};
            case ({count_slot4[k], count_slot5[k]})
                2'b00:   late_count[k] = {2'b00, count_slot3[k], !count_slot3[k]};
                2'b11:   late_count[k] = {count_slot3[k], !count_slot3[k], 2'b00};
                default: late_count[k] = {1'b0, count_slot3[k], !count_slot3[k], 1'b0};
            endcase
        end
    end

    // Capture: on before slot 1 and before slot 3, then each slot and after the group
    assign capture_first = (capture_start || slot_step[0].arm) && !slot_step[0].stop;
    assign capture_middle = (capture_first && middle.pass_end) || middle.set_end;
    assign capture_next[0] = slot_valid[0] && (capture_start || slot_step[0].arm);
    for (genvar s = 1; s < 3; s++) begin : g_capture_middle
        assign capture_next[s] = slot_valid[s] && ((capture_first && middle.pass[s-1]) || middle.set[s-1]);
    end
    for (genvar s = 3; s < SLOTS; s++) begin : g_capture_late
        assign capture_next[s] = slot_valid[s] && ((capture_middle && late.pass[s-3]) || late.set[s-3]);
    end
    assign capture_on_next = (capture_middle && late.pass_end) || late.set_end;

    // Counted slots of each counter
    always_comb begin
        for (int k = 0; k < COUNTERS; k++) begin
            count_first[k] = slot_step[0].count[k];
            count_middle[k] = middle_count[k];
            count_late[k] = late_count[k];
        end
    end

    // Number of the present state
    always_comb begin
        seq_state = '0;
        for (int q = 0; q < STATES; q++) begin
            seq_state |= state[q] ? 3'(q) : 3'd0;
        end
    end

    // Lowest breakpoint slot, from the slots that no breakpoint comes before
    always_comb begin
        logic open;

        open = !slot_breakpoint[0];
        bp_slot_next = '0;
        for (int s = 1; s < SLOTS; s++) begin
            slot_open[s] = open;
            bp_slot_next |= (open && slot_breakpoint[s]) ? 3'(s) : 3'd0;
            open = open && !slot_breakpoint[s];
        end
    end

    // Walk registers
    always_ff @(posedge clk) begin
        if (rst) begin
            state <= STATES'(1);
            capture <= '0;
            capture_on <= 1'b0;
            bp_req <= 1'b0;
            bp_slot <= '0;
        end else begin
            state <= state_after[SLOTS-1];
            capture <= capture_next;
            capture_on <= capture_on_next;
            bp_req <= slot_breakpoint != '0;
            bp_slot <= bp_slot_next;
        end
    end

endmodule
