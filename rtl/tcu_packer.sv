// Trace packer
// The items of each captured group are placed whole into a backlog of three 64-nibble lines, and the
// oldest line is written out in every cycle in which it is full. The decide stage works on item lengths
// alone. It frees the line written in the same cycle, tests the group against the room left, places a
// waiting overflow item, tracks the next sync line and chooses the flushes. The data moves alongside,
// with the tail items joined while the group is decided, then the group assembled with its first record
// in the chosen form, and then shifted into place and merged into the backlog.
module tcu_packer
    import tcu_pkg::*;
(
    input  logic                                     clk,
    input  logic                                     rst,
    input  logic                                     scan_en,

    input  logic [SLOTS-1:0]                         item_valid,
    input  logic [SLOTS-1:0][ITEM_NIBBLES*4-1:0]     item_data,
    input  logic [SLOTS-1:0][4:0]                    item_length,
    input  logic [SLOTS-1:0][RECORD_BITS-1:0]        item_record,
    input  logic                                     item_capture_on,

    input  logic                                     trace_clear,
    input  logic                                     loss_clear,

    output logic                                     line_valid,
    output logic [LINE_NUMBER_BITS-1:0]              line_number,
    output logic [LINE_BITS-1:0]                     line_data,

    output logic [LINE_NUMBER_BITS-1:0]              next_line,
    output logic                                     trace_wrapped,
    output logic [31:0]                              lost_records,
    output logic [31:0]                              stored_records,
    output logic                                     loss_flag,
    output logic                                     flush_waiting
);

    localparam int ITEM_BITS = ITEM_NIBBLES * 4;
    localparam int PAIR_NIBBLES = 2 * ITEM_NIBBLES;
    localparam int TAIL_NIBBLES = (SLOTS - 1) * ITEM_NIBBLES;
    localparam int OVERFLOW_NIBBLES = 5;
    localparam int ASSEMBLY_NIBBLES = 3 + OVERFLOW_NIBBLES + ITEM_NIBBLES + TAIL_NIBBLES;
    localparam int PLACED_NIBBLES = 3 * LINE_NIBBLES;
    localparam int LINES = BACKLOG_NIBBLES / LINE_NIBBLES;
    localparam int TAIL_BITS = TAIL_NIBBLES * 4;
    localparam int ASSEMBLY_BITS = ASSEMBLY_NIBBLES * 4;
    localparam int PLACED_BITS = PLACED_NIBBLES * 4;
    localparam int SYNC_BITS = $clog2(SYNC_LINES);

    // Items arrive most significant nibble first. Inside the packer, nibble p of a vector is bits
    // 4p+3:4p as in a line, so a shift towards higher bits moves an item later in the stream.
    function automatic logic [ITEM_BITS-1:0] stream_order(input logic [ITEM_BITS-1:0] item);
        for (int nibble = 0; nibble < ITEM_NIBBLES; nibble++) begin
            stream_order[4*nibble +: 4] = item[4*(ITEM_NIBBLES-1-nibble) +: 4];
        end
    endfunction

    // ------------------------------------------------------------------------------------------------
    // Sum stage

    logic [SLOTS-1:0] first_slot;
    logic [SLOTS-1:0] tail_slot;
    logic [SLOTS-1:0][ITEM_BITS-1:0] tail_item;
    logic [SLOTS-1:0][4:0] tail_length;
    logic [SLOTS:0][6:0] tail_start;
    logic [ITEM_BITS-1:0] first_item;
    logic [RECORD_BITS-1:0] first_record;
    logic [4:0] first_length;
    logic [2:0][PAIR_NIBBLES*4-1:0] pair;
    logic [2:0] record_count;
    logic group_any;
    logic [6:0] total_normal;
    logic [6:0] total_forced;

    assign first_slot = item_valid & (~item_valid + 1'b1);
    assign tail_slot = item_valid & ~first_slot;
    assign group_any = |item_valid;

    always_comb begin
        logic [6:0] running;
        first_item = '0;
        first_record = '0;
        first_length = '0;
        record_count = '0;
        running = '0;
        tail_start[0] = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            tail_item[slot] = tail_slot[slot] ? stream_order(item_data[slot]) : '0;
            tail_length[slot] = tail_slot[slot] ? item_length[slot] : '0;
            running = running + 7'(tail_length[slot]);
            tail_start[slot+1] = running;
            first_item = first_item | (first_slot[slot] ? stream_order(item_data[slot]) : '0);
            first_record = first_record | (first_slot[slot] ? item_record[slot] : '0);
            first_length = first_length | (first_slot[slot] ? item_length[slot] : '0);
            record_count = record_count + 3'(item_valid[slot]);
        end
    end

    // Tail pairs
    always_comb begin
        for (int index = 0; index < 3; index++) begin
            pair[index] = {{ITEM_BITS{1'b0}}, tail_item[2*index]}
                        | ({{ITEM_BITS{1'b0}}, tail_item[2*index+1]} << (4 * tail_length[2*index]));
        end
    end

    assign total_normal = 7'(first_length) + tail_start[SLOTS];
    assign total_forced = (group_any ? 7'(ITEM_NIBBLES) : 7'd0) + tail_start[SLOTS];

    logic sum_any;
    logic sum_capture_on;
    logic [2:0] sum_count;
    logic [6:0] sum_total_normal;
    logic [6:0] sum_total_forced;
    logic [SLOTS:1][6:0] sum_tail_start;
    logic [2:0][PAIR_NIBBLES*4-1:0] sum_pair;
    logic [ITEM_BITS-1:0] sum_first_item;
    logic [RECORD_BITS-1:0] sum_first_record;
    logic [4:0] sum_first_length;

    always_ff @(posedge clk) begin
        if (rst) begin
            sum_any <= 1'b0;
            sum_capture_on <= 1'b0;
        end else begin
            sum_any <= group_any;
            sum_capture_on <= item_capture_on;
        end
    end

    // Stage registers behind clock gates
    // Each stage's data registers take new values only in the cycles in which the stage has a group,
    // an overflow item or a line write, and hold the last ones otherwise. Every reader of them is
    // qualified by the valid that opened the gate, so the held values are never used. Reset opens the
    // stage gates, so the registers leave reset known.
    logic sum_clk;

    tcu_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (rst | group_any),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_count <= record_count;
        sum_total_normal <= total_normal;
        sum_total_forced <= total_forced;
        sum_tail_start <= tail_start[SLOTS:1];
        sum_pair <= pair;
        sum_first_item <= first_item;
        sum_first_record <= first_record;
        sum_first_length <= first_length;
    end

    // ------------------------------------------------------------------------------------------------
    // Decide stage

    logic [7:0] fill;
    logic [LINE_NUMBER_BITS-1:0] line;
    logic force_full;
    logic assemble_write;
    logic [15:0] loss_count;
    logic loss_wait;
    logic capture_before;

    logic clear_now;
    logic clear_pending;
    logic line_full;
    logic flush;
    logic line_write;
    logic [7:0] fill_written;
    logic [LINE_NUMBER_BITS-1:0] line_after;
    logic [1:0] sync_index;
    logic sync_near;
    logic [7:0] sync_start;
    logic sync_ahead;
    logic force_first;
    logic [8:0] group_limit;
    logic [8:0] group_fit;
    logic accept;
    logic overflow;
    logic [6:0] group_length;
    logic [7:0] group_start;
    logic [7:0] end_accepted;
    logic gap_accepted;
    logic gap_dropped;
    logic [7:0] placed_end;
    logic gap;
    logic start_at_sync;
    logic at_sync;
    logic [7:0] place_position;
    logic [3:0] first_shift;
    logic [4:0] first_length_used;
    logic [4:0] tail_shift;
    logic group_reaches;
    logic [7:0] fill_next;
    logic force_next;
    logic drop;
    logic [15:0] loss_kept;
    logic [16:0] loss_sum;

    // A clear acts only in a cycle in which the backlog is empty, no line is on its way out and the
    // group captured nothing with capture off before and after it. Nothing is placed or written then,
    // so the clear only resets the state and stays out of this cycle's decisions.
    // A clear that comes while capture runs or a flush waits is held until such a cycle.
    assign clear_now = (trace_clear | clear_pending) & ~capture_before & ~sum_capture_on & ~sum_any & ~flush_waiting;

    always_ff @(posedge clk) begin
        if (rst) begin
            clear_pending <= 1'b0;
        end else begin
            clear_pending <= (trace_clear | clear_pending) & ~clear_now;
        end
    end

    // Line write
    assign line_full = fill >= 8'(LINE_NIBBLES);
    assign flush = ~line_full & (fill != '0) & ~sum_any & ~sum_capture_on & ~loss_wait;
    assign line_write = line_full | flush;
    assign fill_written = line_full ? fill - 8'(LINE_NIBBLES) : (flush ? '0 : fill);
    assign line_after = line + LINE_NUMBER_BITS'(line_write);

    // Next sync line in the backlog after the write, at line 0, 1 or 2 of it
    always_comb begin
        sync_near = 1'b1;
        case (line_after[SYNC_BITS-1:0])
            SYNC_BITS'(0): sync_index = 2'd0;
            SYNC_BITS'(SYNC_LINES - 1): sync_index = 2'd1;
            SYNC_BITS'(SYNC_LINES - 2): sync_index = 2'd2;
            default: begin
                sync_index = 2'd0;
                sync_near = 1'b0;
            end
        endcase
    end

    assign sync_start = {sync_index, 6'b000000};
    assign sync_ahead = sync_near & (fill_written <= sync_start);

    // Acceptance
    // The line written in this cycle is freed before the test. Its 64 nibbles are added to the limit
    // rather than taken from the fill, so the compare does not wait for the subtraction. Two nibbles
    // are held back for a sync pointer and five more for a waiting overflow item.
    assign force_first = force_full | loss_wait;
    assign group_length = force_first ? sum_total_forced : sum_total_normal;
    assign group_fit = {1'b0, fill} + {2'b00, group_length};

    always_comb begin
        group_limit = 9'(BACKLOG_NIBBLES - 2);
        if (line_full) begin
            group_limit = group_limit + 9'(LINE_NIBBLES);
        end
        if (loss_wait) begin
            group_limit = group_limit - 9'(OVERFLOW_NIBBLES);
        end
    end

    assign accept = sum_any & (group_fit <= group_limit);
    assign overflow = loss_wait & (line_full | fill <= 8'(BACKLOG_NIBBLES - OVERFLOW_NIBBLES - 2));

    // Placement
    // The fill loop is the packer's longest feedback path, so both outcomes of the test are worked out
    // beside it and the result only selects between them.
    assign group_start = fill_written + (overflow ? 8'(OVERFLOW_NIBBLES) : 8'd0);
    assign end_accepted = group_start + {1'b0, group_length};
    assign gap_accepted = sync_ahead & (end_accepted > sync_start);
    assign gap_dropped = sync_ahead & (group_start > sync_start);
    assign placed_end = accept ? end_accepted : group_start;
    assign gap = accept ? gap_accepted : gap_dropped;
    assign fill_next = accept ? end_accepted + (gap_accepted ? 8'd2 : 8'd0) : group_start + (gap_dropped ? 8'd2 : 8'd0);
    assign start_at_sync = sync_ahead & (fill_written == sync_start);
    assign at_sync = gap & start_at_sync;

    // Shifts of the assemble stage, worked out here so that its shifters start from registers. A
    // placement that starts at a sync line start begins behind the pointer nibbles.
    assign place_position = fill_written + (start_at_sync ? 8'd2 : 8'd0);
    assign first_shift = {2'b00, place_position[1:0]} + (overflow ? 4'(OVERFLOW_NIBBLES) : 4'd0);
    assign first_length_used = force_first ? 5'(ITEM_NIBBLES) : sum_first_length;
    assign tail_shift = 5'(first_shift) + first_length_used;

    // Full records
    // The group that meets the start of a sync line from before it hands the full record to the next
    // accepted group.
    assign group_reaches = sync_ahead & (group_start < sync_start) & (placed_end >= sync_start);
    assign force_next = accept ? group_reaches : (force_full | overflow | (flush & (line_after[SYNC_BITS-1:0] == '0)));

    // Loss
    assign drop = sum_any & ~accept;
    assign loss_kept = overflow ? '0 : loss_count;
    assign loss_sum = {1'b0, loss_kept} + 17'(sum_count);

    // Record counts
    // A group adds at most six, so only the low three bits take the sum, and the upper bits choose their
    // own increment, worked out from the register, by the carry.
    logic [3:0]  lost_low_sum;
    logic [28:0] lost_upper_next;
    logic [31:0] lost_next;
    logic [3:0]  stored_low_sum;
    logic [28:0] stored_upper_next;
    logic [31:0] stored_next;

    assign lost_low_sum = {1'b0, lost_records[2:0]} + 4'(sum_count);
    assign lost_upper_next = lost_low_sum[3] ? lost_records[31:3] + 29'd1 : lost_records[31:3];
    assign lost_next = (lost_low_sum[3] && &lost_records[31:3]) ? '1 : {lost_upper_next, lost_low_sum[2:0]};
    assign stored_low_sum = {1'b0, stored_records[2:0]} + (accept ? 4'(sum_count) : 4'd0);
    assign stored_upper_next = stored_low_sum[3] ? stored_records[31:3] + 29'd1 : stored_records[31:3];
    assign stored_next = {stored_upper_next, stored_low_sum[2:0]};

    always_ff @(posedge clk) begin
        if (rst) begin
            fill <= '0;
            line <= '0;
            force_full <= 1'b1;
            loss_count <= '0;
            loss_wait <= 1'b0;
            capture_before <= 1'b0;
            lost_records <= '0;
            stored_records <= '0;
            loss_flag <= 1'b0;
        end else if (clear_now) begin
            line <= '0;
            force_full <= 1'b1;
            lost_records <= '0;
            stored_records <= '0;
            loss_flag <= loss_flag & ~loss_clear;
        end else begin
            fill <= fill_next;
            line <= line_after;
            force_full <= force_next;
            capture_before <= sum_capture_on;
            if (drop) begin
                loss_count <= loss_sum[16] ? '1 : loss_sum[15:0];
                lost_records <= lost_next;
            end else begin
                loss_count <= loss_kept;
            end
            loss_wait <= drop | (loss_wait & ~overflow);
            stored_records <= stored_next;
            loss_flag <= drop | (loss_flag & ~loss_clear);
        end
    end

    // Tail join
    logic [TAIL_BITS-1:0] tail;

    always_comb begin
        logic [TAIL_BITS-1:0] middle;
        logic [TAIL_BITS-1:0] last;
        middle = TAIL_BITS'(sum_pair[1]) << (4 * sum_tail_start[2]);
        last = TAIL_BITS'(sum_pair[2]) << (4 * sum_tail_start[4]);
        tail = TAIL_BITS'(sum_pair[0]) | middle | last;
    end

    logic decide_write;
    logic decide_flush;
    logic decide_clear;
    logic decide_accept;
    logic decide_overflow;
    logic decide_force;
    logic decide_at_sync;
    logic decide_crossing;
    logic [1:0] decide_sync_index;
    logic [7:0] decide_place;
    logic [3:0] decide_first_shift;
    logic [4:0] decide_tail_shift;
    logic [4:0] decide_first_length_used;
    logic [7:0] decide_group_start;
    logic [5:0] decide_pad_start;
    logic [LINE_NUMBER_BITS-1:0] decide_line;
    logic [15:0] decide_loss_count;
    logic [SLOTS:1][6:0] decide_tail_start;
    logic [TAIL_BITS-1:0] decide_tail;
    logic [ITEM_BITS-1:0] decide_first_item;
    logic [RECORD_BITS-1:0] decide_first_record;

    always_ff @(posedge clk) begin
        if (rst) begin
            decide_write <= 1'b0;
            decide_clear <= 1'b0;
            decide_accept <= 1'b0;
            decide_overflow <= 1'b0;
            decide_at_sync <= 1'b0;
            decide_crossing <= 1'b0;
        end else begin
            decide_write <= line_write;
            decide_clear <= clear_now;
            decide_accept <= accept;
            decide_overflow <= overflow;
            decide_at_sync <= at_sync;
            decide_crossing <= gap & ~at_sync;
        end
    end

    logic decide_clk;

    tcu_clock_gate u_decide_gate (
        .clk         (clk),
        .enable      (rst | sum_any | loss_wait | line_write),
        .test_enable (scan_en),
        .gated_clk   (decide_clk)
    );

    always_ff @(posedge decide_clk) begin
        decide_flush <= flush;
        decide_force <= force_first;
        decide_sync_index <= sync_index;
        decide_place <= place_position;
        decide_first_shift <= first_shift;
        decide_tail_shift <= tail_shift;
        decide_first_length_used <= first_length_used;
        decide_group_start <= group_start;
        decide_pad_start <= fill[5:0];
        decide_line <= line;
        decide_loss_count <= loss_count;
        decide_tail_start <= sum_tail_start;
        decide_tail <= tail;
        decide_first_item <= sum_first_item;
        decide_first_record <= sum_first_record;
    end

    // The register stands for the OR of the backlog fill, a waiting loss count and the three line
    // write flags on their way to line_valid.
    always_ff @(posedge clk) begin
        if (rst) begin
            flush_waiting <= 1'b0;
        end else begin
            flush_waiting <= (fill_next != '0) | drop | (loss_wait & ~overflow) | line_write | decide_write | assemble_write;
        end
    end

    // ------------------------------------------------------------------------------------------------
    // Assemble stage

    logic [ITEM_BITS-1:0] full_item;
    logic [ITEM_BITS-1:0] chosen_first;
    logic [OVERFLOW_NIBBLES*4-1:0] overflow_item;
    logic [ASSEMBLY_BITS-1:0] assembly;

    assign full_item = stream_order({CODE_FULL, decide_first_record});
    assign chosen_first = decide_force ? full_item : decide_first_item;
    assign overflow_item = {decide_loss_count[3:0], decide_loss_count[7:4], decide_loss_count[11:8],
                            decide_loss_count[15:12], CODE_OVERFLOW};

    always_comb begin
        logic [ASSEMBLY_BITS-1:0] overflow_part;
        logic [ASSEMBLY_BITS-1:0] first_part;
        logic [ASSEMBLY_BITS-1:0] tail_part;
        overflow_part = ASSEMBLY_BITS'(decide_overflow ? overflow_item : '0) << (4 * decide_place[1:0]);
        first_part = ASSEMBLY_BITS'(decide_accept ? chosen_first : '0) << (4 * decide_first_shift);
        tail_part = ASSEMBLY_BITS'(decide_accept ? decide_tail : '0) << (4 * decide_tail_shift);
        assembly = overflow_part | first_part | tail_part;
    end

    // Sync pointer
    // The pointer is the first item boundary at or after the sync line start: the start of the
    // group, one of its later items, or its end, where the next item or the pad begins.
    logic [5:0] pointer;

    always_comb begin
        logic [7:0] boundary;
        logic found;
        pointer = 6'd2;
        found = 1'b0;
        boundary = decide_group_start;
        if (boundary >= {decide_sync_index, 6'b000000}) begin
            pointer = boundary[5:0] + 6'd2;
            found = 1'b1;
        end
        for (int slot = 0; slot <= SLOTS; slot++) begin
            boundary = decide_group_start + {3'b000, decide_first_length_used};
            if (slot > 0) begin
                boundary = boundary + {1'b0, decide_tail_start[slot]};
            end
            if (!found && decide_accept && boundary >= {decide_sync_index, 6'b000000}) begin
                pointer = boundary[5:0] + 6'd2;
                found = 1'b1;
            end
        end
        if (decide_at_sync) begin
            pointer = 6'd2;
        end
    end

    logic assemble_flush;
    logic assemble_clear;
    logic assemble_place;
    logic assemble_crossing;
    logic [1:0] assemble_sync_index;
    logic [1:0] assemble_place_line;
    logic [3:0] assemble_place_quad;
    logic [5:0] assemble_pad_start;
    logic [LINE_NUMBER_BITS-1:0] assemble_line;
    logic [ASSEMBLY_BITS-1:0] assemble_vector;
    logic [5:0] sync_pointer;

    always_ff @(posedge clk) begin
        if (rst) begin
            assemble_write <= 1'b0;
            assemble_clear <= 1'b0;
            assemble_place <= 1'b0;
            assemble_crossing <= 1'b0;
        end else begin
            assemble_write <= decide_write;
            assemble_clear <= decide_clear;
            assemble_place <= decide_accept | decide_overflow;
            assemble_crossing <= decide_crossing;
        end
    end

    logic assemble_clk;

    tcu_clock_gate u_assemble_gate (
        .clk         (clk),
        .enable      (rst | decide_accept | decide_overflow | decide_write),
        .test_enable (scan_en),
        .gated_clk   (assemble_clk)
    );

    always_ff @(posedge assemble_clk) begin
        assemble_flush <= decide_flush;
        assemble_sync_index <= decide_sync_index;
        assemble_place_line <= decide_place[7:6];
        assemble_place_quad <= decide_place[5:2];
        assemble_pad_start <= decide_pad_start;
        assemble_line <= decide_line;
        assemble_vector <= assembly;
        if (decide_at_sync | decide_crossing) begin
            sync_pointer <= pointer;
        end
    end

    // ------------------------------------------------------------------------------------------------
    // Merge stage

    logic [PLACED_BITS-1:0] placed;
    logic [LINES-1:0][LINE_BITS-1:0] backlog;
    logic [LINES-1:0][LINE_BITS-1:0] arriving;
    logic backlog_shift;
    logic [LINE_BITS-1:0] framing;

    assign placed = PLACED_BITS'(assemble_vector) << (16 * assemble_place_quad);

    // Line k of the backlog takes part k - place_line of the placed vector. When the group crosses into
    // a sync line, everything from that line on moves two nibbles later to leave room for the pointer.
    always_comb begin
        for (int index = 0; index < LINES; index++) begin
            for (int nibble = 0; nibble < LINE_NIBBLES; nibble++) begin
                arriving[index][4*nibble +: 4] = 4'h0;
                for (int start = 0; start <= index; start++) begin
                    int straight;
                    int shifted;
                    straight = LINE_NIBBLES * (index - start) + nibble;
                    shifted = (straight >= 2) ? straight - 2 : 0;
                    if (assemble_place && int'(assemble_place_line) == start) begin
                        if (assemble_crossing && index >= int'(assemble_sync_index)) begin
                            if (!(index == int'(assemble_sync_index) && nibble < 2)) begin
                                arriving[index][4*nibble +: 4] = placed[4*shifted +: 4];
                            end
                        end else begin
                            arriving[index][4*nibble +: 4] = placed[4*straight +: 4];
                        end
                    end
                end
            end
        end
    end

    // Reset runs the backlog shift, so three cycles of reset clear the data without reset flops.
    // The backlog changes only on a shift or a placement, and its gate opens for both.
    logic backlog_clk;

    assign backlog_shift = assemble_write | rst;

    tcu_clock_gate u_backlog_gate (
        .clk         (clk),
        .enable      (backlog_shift | assemble_place),
        .test_enable (scan_en),
        .gated_clk   (backlog_clk)
    );

    always_ff @(posedge backlog_clk) begin
        for (int index = 0; index < LINES; index++) begin
            if (backlog_shift && index < LINES - 1) begin
                backlog[index] <= backlog[index+1] | arriving[index];
            end else if (backlog_shift) begin
                backlog[index] <= arriving[index];
            end else begin
                backlog[index] <= backlog[index] | arriving[index];
            end
        end
    end

    // Pad nibbles and sync pointer
    always_comb begin
        for (int nibble = 0; nibble < LINE_NIBBLES; nibble++) begin
            framing[4*nibble +: 4] = (assemble_flush && nibble >= int'(assemble_pad_start)) ? CODE_PAD : 4'h0;
        end
        if (assemble_line[SYNC_BITS-1:0] == '0) begin
            framing[7:0] = {2'b00, sync_pointer};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            line_valid <= 1'b0;
            next_line <= '0;
            trace_wrapped <= 1'b0;
        end else begin
            line_valid <= assemble_write;
            if (assemble_clear) begin
                next_line <= '0;
                trace_wrapped <= 1'b0;
            end else if (assemble_write) begin
                next_line <= assemble_line + 1'b1;
                trace_wrapped <= trace_wrapped | (&assemble_line);
            end
        end
    end

    // Line output
    logic line_clk;

    tcu_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (assemble_write),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
        line_number <= assemble_line;
        line_data <= backlog[0] | framing;
    end

endmodule
