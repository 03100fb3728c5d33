// Event counter. Besides the count we keep its distance to the threshold (threshold minus count, 33 bits,
// signed), so the event after an increment of 0 to 6 depends on the slot flags only through a few small
// tests. The flags come from the walk in slot order with the last one latest, and every sum and test on
// them is a ripple in that order. A host write to COUNT or THRESHOLD replaces the update of its cycle.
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

    input  logic [SLOTS-1:0]    count_slots,
    input  logic                walk_valid,
    output logic                counter_event,
    output logic                counter_source,
    output logic [4:0]          counter_comparator,
    output logic                counter_enable
);

    localparam logic [15:0] BASE = COUNTER_BASE + 16'(4 * INDEX);

    localparam logic [1:0] OFFSET_CONTROL = 2'd0;
    localparam logic [1:0] OFFSET_COUNT = 2'd1;
    localparam logic [1:0] OFFSET_THRESHOLD = 2'd2;
    localparam logic [1:0] OFFSET_STATUS = 2'd3;

    // True when at least need of the flags are set, taken in slot order.
    function automatic logic at_least(input logic [3:0] need, input logic [SLOTS-1:0] flags);
        logic [7:0] reached;

        for (int m = 0; m < 8; m++) begin
            reached[m] = need <= 4'(m);
        end
        for (int s = 0; s < SLOTS; s++) begin
            for (int m = 0; m < 7; m++) begin
                reached[m] = reached[m] || (flags[s] && reached[m+1]);
            end
        end
        return reached[0];
    endfunction

    // Address decode
    logic [1:0] offset;
    logic       selected;
    logic       write_count;
    logic       write_threshold;

    assign offset = bus_address[1:0];
    assign selected = bus_valid && bus_address[15:2] == BASE[15:2];
    assign write_count = selected && bus_write && offset == OFFSET_COUNT;
    assign write_threshold = selected && bus_write && offset == OFFSET_THRESHOLD;

    // Configuration registers
    logic        config_clk;
    logic [31:0] threshold;
    logic [31:0] count_true;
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
            counter_comparator <= '0;
            threshold <= '0;
        end else if (selected && bus_write) begin
            if (offset == OFFSET_CONTROL) begin
                counter_enable <= bus_wdata[0];
                counter_source <= bus_wdata[1];
                counter_comparator <= bus_wdata[6:2];
            end
            if (offset == OFFSET_THRESHOLD) begin
                threshold <= bus_wdata;
            end
        end
    end

    // Register reads
    always_comb begin
        case (offset)
            OFFSET_CONTROL:   read_value = {25'd0, counter_comparator, counter_source, counter_enable};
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
            bus_rdata <= (selected && !bus_write) ? read_value : '0;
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

    // Needs of the walk, from the registers directly
    // The threshold needs the true distance clamped to 0 to 7. The wrap needs 2^32 minus the true count,
    // or 8 for never.
    logic       distance_negative;
    logic       distance_large;
    logic       count_full;
    logic [2:0] threshold_need;
    logic [3:0] wrap_need;
    logic [3:0] event_need;
    logic       wrap_hold;

    assign distance_negative = distance_upper[29] ^ (distance_borrow && distance_upper[28:0] == '0) ^ distance_wrap;
    assign distance_large = distance_borrow ? distance_upper[28:0] != 29'd1 : distance_upper[28:0] != '0;
    assign count_full = count_carry ? &count_upper[28:1] && !count_upper[0] : &count_upper;
    assign threshold_need = distance_negative ? 3'd0 : (distance_large ? 3'd7 : distance_low);
    assign wrap_need = count_full ? 4'd8 - 4'(count_low) : 4'd8;
    assign event_need = 4'(threshold_need) < wrap_need ? 4'(threshold_need) : wrap_need;
    assign wrap_hold = wrap_pending && !(walk_valid && counter_enable);

    // Update from the slot flags
    logic       update_event;
    logic       update_wrap;
    logic       update_carry;
    logic       update_borrow;
    logic [2:0] update_count_low;
    logic [2:0] update_distance_low;

    always_comb begin
        update_event = wrap_hold || at_least(event_need, count_slots);
        update_wrap = at_least(wrap_need, count_slots);
        update_carry = at_least(4'd8 - 4'(count_low), count_slots);
        update_borrow = at_least(4'(distance_low) + 4'd1, count_slots);

        update_count_low = count_low;
        update_distance_low = distance_low;
        for (int s = 0; s < SLOTS; s++) begin
            if (count_slots[s]) begin
                update_count_low = update_count_low + 3'd1;
                update_distance_low = update_distance_low - 3'd1;
            end
        end
    end

    // Host writes
    logic [32:0] count_written_distance;
    logic [32:0] threshold_written_distance;
    logic [32:0] written_distance;
    logic        written_event;

    assign count_written_distance = {1'b0, threshold} - {1'b0, bus_wdata};
    assign threshold_written_distance = {1'b0, bus_wdata} - {1'b0, count_true};
    assign written_distance = write_count ? count_written_distance : threshold_written_distance;
    assign written_event = write_count ? bus_wdata >= threshold : count_true >= bus_wdata || wrap_hold;

    // The event resets to 1, since the count and threshold both reset to 0.
    always_ff @(posedge clk) begin
        if (rst) begin
            count_upper <= '0;
            count_low <= '0;
            count_carry <= 1'b0;
            distance_upper <= '0;
            distance_low <= '0;
            distance_borrow <= 1'b0;
            distance_wrap <= 1'b0;
            wrap_pending <= 1'b0;
            counter_event <= 1'b1;
        end else if (write_count || write_threshold) begin
            count_upper <= write_count ? bus_wdata[31:3] : count_upper_true;
            count_low <= write_count ? bus_wdata[2:0] : count_low;
            count_carry <= 1'b0;
            distance_upper <= written_distance[32:3];
            distance_low <= written_distance[2:0];
            distance_borrow <= 1'b0;
            distance_wrap <= 1'b0;
            wrap_pending <= !write_count && wrap_hold;
            counter_event <= written_event;
        end else begin
            count_upper <= count_upper_true;
            count_low <= update_count_low;
            count_carry <= update_carry;
            distance_upper <= distance_upper_true;
            distance_low <= update_distance_low;
            distance_borrow <= update_borrow;
            distance_wrap <= update_wrap;
            wrap_pending <= wrap_hold || update_wrap;
            counter_event <= update_event;
        end
    end

endmodule
