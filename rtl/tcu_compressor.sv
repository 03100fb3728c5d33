// Trace compressor
// Each captured slot is coded against the previous captured slot of its group, and the group's first
// captured slot against the last record captured by an earlier group, held in a register. Coded items
// are left aligned with zeros behind them, and a slot that is not captured gives an all-zero item of
// length 0, so the packer can merge items with a plain OR.
module tcu_compressor
    import tcu_pkg::*;
(
    input  logic                                     clk,
    input  logic                                     rst,
    input  logic                                     scan_en,

    input  logic [SLOTS-1:0]                         capture,
    input  logic                                     capture_on,
    input  logic [GROUP_BITS-1:0]                    walk_record,

    output logic [SLOTS-1:0]                         item_valid,
    output logic [SLOTS-1:0][ITEM_NIBBLES*4-1:0]     item_data,
    output logic [SLOTS-1:0][4:0]                    item_length,
    output logic [SLOTS-1:0][RECORD_BITS-1:0]        item_record,
    output logic                                     item_capture_on
);

    // Tests of a record against its reference, which decide the form of its item
    typedef struct packed {
        logic       pc_jump;
        logic       control_change;
        logic       data_same;
        logic       small_step;
        logic [3:0] difference;
    } test_t;

    // Each test is an equality with a value worked out from the record alone, so the reference passes no
    // adder. The data step is small when data + 8 - reference lies in 0 to 15.
    function automatic test_t compare(input logic [RECORD_BITS-1:0] current, input logic [RECORD_BITS-1:0] previous);
        test_t       test;
        logic [15:0] previous_pc;
        logic [15:0] data_shifted;
        logic [11:0] data_shifted_less;
        logic        low_borrow;

        previous_pc = current[63:48] - 16'd1;
        data_shifted = current[15:0] + 16'd8;
        data_shifted_less = data_shifted[15:4] - 12'd1;
        low_borrow = data_shifted[3:0] < previous[3:0];

        test.pc_jump = previous_pc != previous[63:48];
        test.control_change = current[47:16] != previous[47:16];
        test.data_same = current[15:0] == previous[15:0];
        test.small_step = low_borrow ? previous[15:4] == data_shifted_less : previous[15:4] == data_shifted[15:4];
        test.difference = current[3:0] - previous[3:0];
        return test;
    endfunction

    logic [RECORD_BITS-1:0] last_record;

    logic [SLOTS-1:0][RECORD_BITS-1:0] record;
    logic [RECORD_BITS-1:0] last_captured;
    test_t tests [SLOTS][SLOTS+1];
    test_t chosen [SLOTS];
    logic [SLOTS-1:0][ITEM_NIBBLES*4-1:0] coded;
    logic [SLOTS-1:0][4:0] coded_length;

    // Tests against every possible reference
    // A slot's reference is the last captured slot before it, or the last record of the earlier groups,
    // held in last_record, when there is none. Each slot is tested against all of these from the records
    // alone, and capture, which comes from the walk, only selects among the results.
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            record[slot] = walk_record[slot*RECORD_BITS +: RECORD_BITS];
        end
        for (int slot = 0; slot < SLOTS; slot++) begin
            for (int earlier = 0; earlier <= SLOTS; earlier++) begin
                tests[slot][earlier] = '0;
                if (earlier < slot) begin
                    tests[slot][earlier] = compare(record[slot], record[earlier]);
                end
            end
            tests[slot][SLOTS] = compare(record[slot], last_record);
        end
    end

    // References chosen by capture
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            logic later_captured;

            later_captured = 1'b0;
            chosen[slot] = '0;
            for (int earlier = slot - 1; earlier >= 0; earlier--) begin
                if (capture[earlier] && !later_captured) begin
                    chosen[slot] |= tests[slot][earlier];
                end
                later_captured |= capture[earlier];
            end
            if (!later_captured) begin
                chosen[slot] |= tests[slot][SLOTS];
            end
        end

        last_captured = capture == '0 ? last_record : '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            if (capture[slot] && (capture >> (slot + 1)) == '0) begin
                last_captured |= record[slot];
            end
        end
    end

    // Codes
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            logic [15:0] micro_pc;
            logic [31:0] control_word;
            logic [15:0] data;
            logic [1:0]  data_code;
            logic [15:0] data_field;
            logic [47:0] after_pc;
            logic [63:0] fields;
            logic [4:0]  data_length;

            micro_pc = record[slot][63:48];
            control_word = record[slot][47:16];
            data = record[slot][15:0];

            if (chosen[slot].data_same) begin
                data_code = 2'd0;
                data_field = '0;
                data_length = 5'd0;
            end else if (chosen[slot].small_step) begin
                data_code = 2'd1;
                data_field = {chosen[slot].difference, 12'h000};
                data_length = 5'd1;
            end else begin
                data_code = 2'd2;
                data_field = data;
                data_length = 5'd4;
            end

            // Fields left aligned behind the code nibble
            after_pc = chosen[slot].control_change ? {control_word, data_field} : {data_field, 32'h0};
            fields = chosen[slot].pc_jump ? {micro_pc, after_pc} : {after_pc, 16'h0};

            coded[slot] = {chosen[slot].pc_jump, chosen[slot].control_change, data_code, fields};
            coded_length[slot] = 5'd1 + (chosen[slot].pc_jump ? 5'd4 : 5'd0)
                + (chosen[slot].control_change ? 5'd8 : 5'd0) + data_length;
        end
    end

    // Item registers
    always_ff @(posedge clk) begin
        if (rst) begin
            item_valid <= '0;
            item_capture_on <= 1'b0;
        end else begin
            item_valid <= capture;
            item_capture_on <= capture_on;
        end
    end

    // The item registers are clocked only in cycles that capture a slot, and hold the last group's
    // items otherwise. The packer reads an item only when its item_valid bit is set.
    logic item_clk;

    tcu_clock_gate u_item_gate (
        .clk         (clk),
        .enable      (rst | (capture != '0)),
        .test_enable (scan_en),
        .gated_clk   (item_clk)
    );

    always_ff @(posedge item_clk) begin
        if (rst) begin
            last_record <= '0;
        end else begin
            last_record <= last_captured;
        end
    end

    always_ff @(posedge item_clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            item_data[slot] <= capture[slot] ? coded[slot] : '0;
            item_length[slot] <= capture[slot] ? coded_length[slot] : '0;
            item_record[slot] <= record[slot];
        end
    end

endmodule
