// Retirement group ingress. R0 samples the north pins, and the next edge copies the group once for each
// comparator quadrant and once into the capture delay line, which brings the records to the walk stage.
// Every record stage past R0 is clock-gated per slot by the slot's valid bit one stage earlier, because
// the record of an invalid slot is never matched or captured.
module tcu_ingress
    import tcu_pkg::*;
#(
    parameter int NUM_COMPARATORS = 24
) (
    input  logic                            clk,
    input  logic                            rst,
    input  logic                            scan_en,

    input  logic [SLOTS-1:0]                ret_valid,
    input  logic [GROUP_BITS-1:0]           ret_record,

    output logic [3:0][SLOTS-1:0]           quad_valid,
    output logic [3:0][GROUP_BITS-1:0]      quad_record,
    output logic [SLOTS-1:0]                match_valid,
    output logic [GROUP_BITS-1:0]           walk_record
);

    localparam int QUADRANTS = 4;
    localparam int DELAY_STAGES = 4;

    // Accepted comparator counts
    if (NUM_COMPARATORS < 2 * QUADRANTS || NUM_COMPARATORS > MAX_COMPARATORS) begin : g_size_check
        initial assert (0) else $error("NUM_COMPARATORS out of range");
    end

    // R0
    logic [SLOTS-1:0]      group_valid;
    logic [GROUP_BITS-1:0] group_record;

    always_ff @(posedge clk) begin
        if (rst) begin
            group_valid <= '0;
        end else begin
            group_valid <= ret_valid;
        end
    end

    always_ff @(posedge clk) begin
        group_record <= ret_record;
    end

    // Quadrant copies
    always_ff @(posedge clk) begin
        if (rst) begin
            quad_valid <= '0;
        end else begin
            quad_valid <= {QUADRANTS{group_valid}};
        end
    end

    for (genvar q = 0; q < QUADRANTS; q++) begin : g_quadrant
        for (genvar s = 0; s < SLOTS; s++) begin : g_slot
            logic                   record_clk;
            logic [RECORD_BITS-1:0] record;

            tcu_clock_gate u_gate (
                .clk         (clk),
                .enable      (group_valid[s]),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always_ff @(posedge record_clk) begin
                record <= group_record[s*RECORD_BITS +: RECORD_BITS];
            end

            assign quad_record[q][s*RECORD_BITS +: RECORD_BITS] = record;
        end
    end

    // Capture delay line, edges n+1 to n+4
    logic [DELAY_STAGES-2:0][SLOTS-1:0]      delay_valid;
    logic [DELAY_STAGES-1:0][GROUP_BITS-1:0] delay_record;

    always_ff @(posedge clk) begin
        if (rst) begin
            delay_valid <= '0;
        end else begin
            delay_valid <= {delay_valid[DELAY_STAGES-3:0], group_valid};
        end
    end

    for (genvar d = 0; d < DELAY_STAGES; d++) begin : g_delay
        logic [SLOTS-1:0]      stage_valid;
        logic [GROUP_BITS-1:0] stage_record;

        if (d == 0) begin : g_first
            assign stage_valid = group_valid;
            assign stage_record = group_record;
        end else begin : g_later
            assign stage_valid = delay_valid[d-1];
            assign stage_record = delay_record[d-1];
        end

        for (genvar s = 0; s < SLOTS; s++) begin : g_slot
            logic                   record_clk;
            logic [RECORD_BITS-1:0] record;

            tcu_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_valid[s]),
                .test_enable (scan_en),
                .gated_clk   (record_clk)
            );

            always_ff @(posedge record_clk) begin
                record <= stage_record[s*RECORD_BITS +: RECORD_BITS];
            end

            assign delay_record[d][s*RECORD_BITS +: RECORD_BITS] = record;
        end
    end

    assign match_valid = delay_valid[1];
    assign walk_record = delay_record[DELAY_STAGES-1];

endmodule
