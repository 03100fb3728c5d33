// Event counter. Besides the count we keep its distance to the threshold (threshold minus count, 33 bits,
// signed), so the event after an increment of 0 to 6 depends on the slot flags only through a few small
// tests. Every register that follows the walk has its next value for each increment worked out from
// registers, and the counted slots, which come from the walk last, only select among these: slot 0's
// flag, then the one-hot number of slots 1 and 2, then that of slots 3 to 5. A host write to COUNT or
// THRESHOLD replaces the update of its cycle; its values join the last selection.
module tcu_counter
    import tcu_pkg::*;
#(
    parameter int INDEX = 0
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                scan_en,

    input  logic                bus_valid,
    input  logic                bus_write,
    input  logic [15:0]         bus_address,
    input  logic [31:0]         bus_wdata,
    output logic [31:0]         bus_rdata,
    output logic                bus_hit,

    input  logic                count_first,
    input  logic [2:0]          count_middle,
    input  logic [3:0]          count_late,
    input  logic                walk_valid,
    output logic [2:0]          counter_need,
    output logic                counter_write,
    output logic                counter_written_event,
    output logic                counter_source,
    output logic [4:0]          counter_comparator,
    output logic                counter_enable
);

    localparam logic [15:0] BASE = COUNTER_BASE + 16'(4 * INDEX);

    localparam logic [1:0] OFFSET_CONTROL = 2'd0;
    localparam logic [1:0] OFFSET_COUNT = 2'd1;
    localparam logic [1:0] OFFSET_THRESHOLD = 2'd2;
    localparam logic [1:0] OFFSET_STATUS = 2'd3;

    // Address decode
    // Synthesis keeps the nets marked keep here and below, so that a late change to the counter (see
    // the specification, Late changes) can be grafted onto the routed database at them.
    logic [1:0]           offset;
    logic                 selected;
    (* keep *) logic      read_select;
    (* keep *) logic      write_select;
    (* keep *) logic      write_control;
    logic                 write_count;
    logic                 write_threshold;

    assign offset = bus_address[1:0];
    assign selected = bus_valid && bus_address[15:2] == BASE[15:2];
    assign read_select = selected && !bus_write;
    assign write_select = selected && bus_write;
    assign write_control = write_select && offset == OFFSET_CONTROL;
    assign write_count = write_select && offset == OFFSET_COUNT;
    assign write_threshold = write_select && offset == OFFSET_THRESHOLD;

    // Configuration registers
    logic        config_clk;
    logic [31:0] threshold;
    logic [31:0] count_true;
    logic        counter_event;
    logic [4:0]  comparator;
    logic [31:0] read_value;

    tcu_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (rst || selected || bus_hit),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (rst) begin
            counter_enable <= 1'b0;
            counter_source <= 1'b0;
            comparator <= '0;
            threshold <= '0;
        end else begin
            if (write_control) begin
                counter_enable <= bus_wdata[0];
                counter_source <= bus_wdata[1];
                comparator <= bus_wdata[6:2];
            end
            if (write_threshold) begin
                threshold <= bus_wdata;
            end
        end
    end

    // The sequencer's decide stage takes the comparator index for the group that is walked after this
    // edge, with the enable and source written at it, so a write of CTR_CONTROL passes its index on at
    // once and the group counts by the new word as a whole.
    assign counter_comparator = write_control ? bus_wdata[6:2] : comparator;

    // Register reads
    always_comb begin
        case (offset)
            OFFSET_CONTROL:   read_value = {25'd0, comparator, counter_source, counter_enable};
            OFFSET_COUNT:     read_value = count_true;
            OFFSET_THRESHOLD: read_value = threshold;
            OFFSET_STATUS:    read_value = {31'd0, counter_event};
            default:          read_value = '0;
        endcase
    end

    always_ff @(posedge config_clk) begin
        if (rst) begin
            bus_hit <= 1'b0;
            bus_rdata <= '0;
        end else begin
            bus_hit <= selected;
            bus_rdata <= read_select ? read_value : '0;
        end
    end

    // Count and distance
    // The low three bits follow every walk at once. A carry into the upper bits of the count, or a borrow
    // and a wrap out of those of the distance, is registered and applied in the next cycle, so the wide
    // steps stay out of the walk cycle. The true values include these pending steps.
    logic [28:0] count_upper;
    logic [2:0]  count_low;
    logic        count_carry;
    logic [29:0] distance_upper;
    logic [2:0]  distance_low;
    logic        distance_borrow;
    logic        distance_wrap;
    logic        wrap_pending;
    logic [28:0] count_upper_true;
    logic [29:0] distance_upper_true;

    assign count_upper_true = count_upper + 29'(count_carry);
    assign distance_upper_true = (distance_upper - 30'(distance_borrow)) ^ {distance_wrap, 29'd0};
    assign count_true = {count_upper_true, count_low};

    // Needs of the walk
    // The threshold needs the true distance clamped to 0 to 7. The wrap needs 2^32 minus the true count,
    // or 8 for never. The wide tests of the true upper count and distance are registers, worked out a
    // cycle ahead: the upper count bits are all ones or one below, and the distance is negative, at 8 or
    // more, or from 8 to 15.
    logic       count_full;
    logic       count_almost_full;
    logic       distance_negative;
    logic       distance_large;
    logic       distance_one;
    logic [2:0] threshold_need;
    logic [3:0] wrap_need;
    logic [2:0] event_need;
    logic       wrap_hold;
    (* keep *) logic [2:0] walk_need;

    assign threshold_need = distance_negative ? 3'd0 : (distance_large ? 3'd7 : distance_low);
    assign wrap_need = count_full ? 4'd8 - 4'(count_low) : 4'd8;
    assign event_need = 4'(threshold_need) < wrap_need ? threshold_need : 3'(wrap_need);
    assign wrap_hold = wrap_pending && !(walk_valid && counter_enable);

    // The count flags that set the event after this walk, 0 for always and 7 for never. The sequencer
    // keeps its own copy of the event from the same need and flags.
    assign walk_need = wrap_hold ? 3'd0 : event_need;
    assign counter_need = walk_need;

    // Host writes
    logic [32:0] count_written_distance;
    logic [32:0] threshold_written_distance;
    logic [32:0] written_distance;
    (* keep *) logic written_event;

    assign counter_write = write_count || write_threshold;
    assign count_written_distance = {1'b0, threshold} - {1'b0, bus_wdata};
    // The true count is the held count plus its pending carry, modulo 2^32: where that sum wraps, the
    // 33-bit difference gains 2^32, which flips its top bit.
    assign threshold_written_distance = ({1'b0, bus_wdata} - {1'b0, count_upper, count_low} - {29'd0, count_carry, 3'd0})
        ^ {count_carry && &count_upper, 32'd0};
    assign written_distance = write_count ? count_written_distance : threshold_written_distance;
    assign written_event = write_count ? bus_wdata >= threshold : count_true >= bus_wdata || wrap_hold;
    assign counter_written_event = written_event;

    // Update for each increment
    // Every register that follows the walk gets its next value for an increment of 0 to 6 from the
    // registers alone, and for a host write. The counted slots then select in three steps, each a gate
    // or two deep: slot 0, slots 1 and 2, and slots 3 to 5 last, where the written values join.
    typedef struct packed {
        logic [2:0] count_low;
        logic       count_carry;
        logic       count_full;
        logic       count_almost_full;
        logic [2:0] distance_low;
        logic       distance_borrow;
        logic       distance_wrap;
        logic       distance_negative;
        logic       distance_large;
        logic       distance_one;
        logic       wrap_pending;
        logic       counter_event;
    } update_t;

    logic    upper_two_below_full;
    logic    upper_distance_two;
    update_t update_by [7];
    update_t written;
    update_t update;
    (* keep *) logic update_wrap;

    // The next step of the wide tests, for a carry or borrow
    assign upper_two_below_full = count_carry ? count_upper == 29'h1FFF_FFFC : count_upper == 29'h1FFF_FFFD;
    assign upper_distance_two = distance_borrow ? distance_upper[28:0] == 29'd3 : distance_upper[28:0] == 29'd2;

    always_comb begin
        for (int n = 0; n < 7; n++) begin
            logic [3:0] low_sum;
            logic       borrow;
            logic       wrap;

            low_sum = 4'(count_low) + 4'(n);
            borrow = 3'(n) > distance_low;
            wrap = 4'(n) >= wrap_need;
            update_by[n].count_low = low_sum[2:0];
            update_by[n].count_carry = low_sum[3];
            update_by[n].count_full = low_sum[3] ? count_almost_full : count_full;
            update_by[n].count_almost_full = low_sum[3] ? upper_two_below_full : count_almost_full;
            update_by[n].distance_low = distance_low - 3'(n);
            update_by[n].distance_borrow = borrow;
            update_by[n].distance_wrap = wrap;
            update_by[n].distance_negative = distance_negative ^ (borrow && !distance_large) ^ wrap;
            update_by[n].distance_large = borrow ? !distance_one : distance_large;
            update_by[n].distance_one = borrow ? upper_distance_two : distance_one;
            update_by[n].wrap_pending = wrap_hold || wrap;
            update_by[n].counter_event = 3'(n) >= counter_need;
        end
    end

    // Values of a host write
    always_comb begin
        written.count_low = write_count ? bus_wdata[2:0] : count_low;
        written.count_carry = 1'b0;
        written.count_full = write_count ? &bus_wdata[31:3] : count_full;
        written.count_almost_full = write_count ? bus_wdata[31:3] == 29'h1FFF_FFFE : count_almost_full;
        written.distance_low = written_distance[2:0];
        written.distance_borrow = 1'b0;
        written.distance_wrap = 1'b0;
        written.distance_negative = written_distance[32];
        written.distance_large = written_distance[31:3] != '0;
        written.distance_one = written_distance[31:3] == 29'd1;
        written.wrap_pending = !write_count && wrap_hold;
        written.counter_event = counter_written_event;
    end

    always_comb begin
        update_t after_first [6];
        update_t after_middle [4];

        for (int n = 0; n < 6; n++) begin
            after_first[n] = count_first ? update_by[n+1] : update_by[n];
        end

        for (int n = 0; n < 4; n++) begin
            after_middle[n] = '0;
            for (int j = 0; j < 3; j++) begin
                after_middle[n] |= after_first[n+j] & {$bits(update_t){count_middle[j] && !counter_write}};
            end
        end

        update = written & {$bits(update_t){counter_write}};
        for (int j = 0; j < 4; j++) begin
            update |= after_middle[j] & {$bits(update_t){count_late[j]}};
        end
    end

    assign update_wrap = update.distance_wrap;

    // The event resets to 1, since the count and threshold both reset to 0.
    always_ff @(posedge clk) begin
        if (rst) begin
            count_upper <= '0;
            count_low <= '0;
            count_carry <= 1'b0;
            count_full <= 1'b0;
            count_almost_full <= 1'b0;
            distance_upper <= '0;
            distance_low <= '0;
            distance_borrow <= 1'b0;
            distance_wrap <= 1'b0;
            distance_negative <= 1'b0;
            distance_large <= 1'b0;
            distance_one <= 1'b0;
            wrap_pending <= 1'b0;
            counter_event <= 1'b1;
        end else begin
            count_upper <= counter_write && write_count ? bus_wdata[31:3] : count_upper_true;
            count_low <= update.count_low;
            count_carry <= update.count_carry;
            count_full <= update.count_full;
            count_almost_full <= update.count_almost_full;
            distance_upper <= counter_write ? written_distance[32:3] : distance_upper_true;
            distance_low <= update.distance_low;
            distance_borrow <= update.distance_borrow;
            distance_wrap <= update_wrap;
            distance_negative <= update.distance_negative;
            distance_large <= update.distance_large;
            distance_one <= update.distance_one;
            wrap_pending <= counter_write ? written.wrap_pending : wrap_hold || update_wrap;
            counter_event <= update.counter_event;
        end
    end

endmodule
