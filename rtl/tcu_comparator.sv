// One comparator column. Each of the six slots of its quadrant's copy is tested against the masked value
// and, in range mode, against the micro-PC bounds, and the six match bits are registered in the column.
// The configuration registers and the bus read registers share a clock gate that opens for an access to
// this comparator and for the cycle after a hit, which clears the read data again.
module tcu_comparator
    import tcu_pkg::*;
#(
    parameter int INDEX = 0,
    parameter bit RANGE_CAPABLE = 1'b0
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    scan_en,

    input  logic                    bus_valid,
    input  logic                    bus_write,
    input  logic [15:0]             bus_address,
    input  logic [31:0]             bus_wdata,
    output logic [31:0]             bus_rdata,
    output logic                    bus_hit,

    input  logic [SLOTS-1:0]        quad_valid,
    input  logic [GROUP_BITS-1:0]   quad_record,
    output logic [SLOTS-1:0]        match
);

    localparam logic [15:0] BASE = COMPARATOR_BASE + 16'(8 * INDEX);

    localparam logic [2:0] OFFSET_CONTROL = 3'd0;
    localparam logic [2:0] OFFSET_VALUE_LO = 3'd1;
    localparam logic [2:0] OFFSET_VALUE_HI = 3'd2;
    localparam logic [2:0] OFFSET_MASK_LO = 3'd3;
    localparam logic [2:0] OFFSET_MASK_HI = 3'd4;
    localparam logic [2:0] OFFSET_RANGE = 3'd5;

    // Address decode
    logic [2:0] offset;
    logic       selected;
    logic       mapped;

    assign offset = bus_address[2:0];
    assign selected = bus_valid && bus_address[15:3] == BASE[15:3];
    assign mapped = offset <= OFFSET_MASK_HI || (RANGE_CAPABLE && offset == OFFSET_RANGE);

    // Configuration registers
    logic        config_clk;
    logic        enable;
    logic        range_mode;
    logic [63:0] value;
    logic [63:0] mask;
    logic [15:0] range_low;
    logic [15:0] range_high;
    logic [31:0] read_value;

    tcu_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (rst || selected || bus_hit),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (rst) begin
            enable <= 1'b0;
            value <= '0;
            mask <= '0;
        end else if (selected && bus_write) begin
            case (offset)
                OFFSET_CONTROL:  enable <= bus_wdata[0];
                OFFSET_VALUE_LO: value[31:0] <= bus_wdata;
                OFFSET_VALUE_HI: value[63:32] <= bus_wdata;
                OFFSET_MASK_LO:  mask[31:0] <= bus_wdata;
                OFFSET_MASK_HI:  mask[63:32] <= bus_wdata;
                default: ;
            endcase
        end
    end

    if (RANGE_CAPABLE) begin : g_range
        always_ff @(posedge config_clk) begin
            if (rst) begin
                range_mode <= 1'b0;
                range_low <= '0;
                range_high <= '0;
            end else if (selected && bus_write) begin
                if (offset == OFFSET_CONTROL) begin
                    range_mode <= bus_wdata[1];
                end
                if (offset == OFFSET_RANGE) begin
                    range_low <= bus_wdata[15:0];
                    range_high <= bus_wdata[31:16];
                end
            end
        end
    end else begin : g_no_range
        assign range_mode = 1'b0;
        assign range_low = '0;
        assign range_high = '0;
    end

    // Register reads
    always_comb begin
        case (offset)
            OFFSET_CONTROL:  read_value = {30'd0, range_mode, enable};
            OFFSET_VALUE_LO: read_value = value[31:0];
            OFFSET_VALUE_HI: read_value = value[63:32];
            OFFSET_MASK_LO:  read_value = mask[31:0];
            OFFSET_MASK_HI:  read_value = mask[63:32];
            OFFSET_RANGE:    read_value = {range_high, range_low};
            default:         read_value = '0;
        endcase
    end

    always_ff @(posedge config_clk) begin
        if (rst) begin
            bus_hit <= 1'b0;
            bus_rdata <= '0;
        end else begin
            bus_hit <= selected && mapped;
            bus_rdata <= (selected && !bus_write && mapped) ? read_value : '0;
        end
    end

    // Matchers
    // In range mode the micro-PC field is tested by the bounds alone, so its mask bits are dropped.
    logic [63:0]      compare_mask;
    logic [SLOTS-1:0] match_next;

    assign compare_mask = range_mode ? {16'd0, mask[47:0]} : mask;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            logic [63:0] record;
            logic        value_hit;
            logic        range_hit;

            record = quad_record[s*RECORD_BITS +: RECORD_BITS];
            value_hit = ((record ^ value) & compare_mask) == '0;
            range_hit = !range_mode || (range_low <= record[63:48] && record[63:48] <= range_high);
            match_next[s] = quad_valid[s] && enable && value_hit && range_hit;
        end
    end

    // Match register
    // The gate stays open while any match bit is set, so the cycle after a disable clears them.
    logic match_clk;

    tcu_clock_gate u_match_gate (
        .clk         (clk),
        .enable      (rst || enable || match != '0),
        .test_enable (scan_en),
        .gated_clk   (match_clk)
    );

    always_ff @(posedge match_clk) begin
        if (rst) begin
            match <= '0;
        end else begin
            match <= match_next;
        end
    end

endmodule
