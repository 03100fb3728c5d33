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

    input  logic [SLOTS-1:0]                         capture,
    input  logic                                     capture_on,
    input  logic [GROUP_BITS-1:0]                    walk_record,

    output logic [SLOTS-1:0]                         item_valid,
    output logic [SLOTS-1:0][ITEM_NIBBLES*4-1:0]     item_data,
    output logic [SLOTS-1:0][4:0]                    item_length,
    output logic [SLOTS-1:0][RECORD_BITS-1:0]        item_record,
    output logic                                     item_capture_on
);

    logic [RECORD_BITS-1:0] last_record;

    logic [SLOTS-1:0][RECORD_BITS-1:0] record;
    logic [SLOTS:0][RECORD_BITS-1:0] reference;
    logic [SLOTS-1:0][ITEM_NIBBLES*4-1:0] coded;
    logic [SLOTS-1:0][4:0] coded_length;

    // References
    always_comb begin
        logic [RECORD_BITS-1:0] latest;
        latest = last_record;
        for (int slot = 0; slot < SLOTS; slot++) begin
            record[slot] = walk_record[slot*RECORD_BITS +: RECORD_BITS];
            reference[slot] = latest;
            latest = capture[slot] ? record[slot] : latest;
        end
        reference[SLOTS] = latest;
    end

    // Codes
    always_comb begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            logic [15:0] micro_pc;
            logic [31:0] control_word;
            logic [15:0] data;
            logic [15:0] difference;
            logic pc_jump;
            logic control_change;
            logic small_step;
            logic [1:0] data_code;
            logic [15:0] data_field;
            logic [47:0] after_pc;
            logic [63:0] fields;
            logic [4:0] data_length;

            micro_pc = record[slot][63:48];
            control_word = record[slot][47:16];
            data = record[slot][15:0];
            difference = data - reference[slot][15:0];

            pc_jump = micro_pc != reference[slot][63:48] + 16'd1;
            control_change = control_word != reference[slot][47:16];
            small_step = (difference[15:3] == '0) || (difference[15:3] == '1);

            if (difference == '0) begin
                data_code = 2'd0;
                data_field = '0;
                data_length = 5'd0;
            end else if (small_step) begin
                data_code = 2'd1;
                data_field = {difference[3:0], 12'h000};
                data_length = 5'd1;
            end else begin
                data_code = 2'd2;
                data_field = data;
                data_length = 5'd4;
            end

            // Fields left aligned behind the code nibble
            after_pc = control_change ? {control_word, data_field} : {data_field, 32'h0};
            fields = pc_jump ? {micro_pc, after_pc} : {after_pc, 16'h0};

            coded[slot] = {pc_jump, control_change, data_code, fields};
            coded_length[slot] = 5'd1 + (pc_jump ? 5'd4 : 5'd0) + (control_change ? 5'd8 : 5'd0) + data_length;
        end
    end

    // Item registers
    always_ff @(posedge clk) begin
        if (rst) begin
            item_valid <= '0;
            item_capture_on <= 1'b0;
            last_record <= '0;
        end else begin
            item_valid <= capture;
            item_capture_on <= capture_on;
            last_record <= reference[SLOTS];
        end
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
            item_data[slot] <= capture[slot] ? coded[slot] : '0;
            item_length[slot] <= capture[slot] ? coded_length[slot] : '0;
            item_record[slot] <= record[slot];
        end
    end

endmodule
