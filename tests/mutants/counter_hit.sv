// Counter 6 and the decoder that reads its answers, with the design's counter or the copy that resets
// bus_hit to 1 (survivor 15 of the sign-off draw). Unit 0 of the bus stands for every other unit.
module counter_hit_unit
    import tcu_pkg::*;
#(
    parameter bit MUTANT = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic [31:0] request_data,
    input  logic        request_valid,
    input  logic [5:0]  request_level,
    output logic        request_pop,
    output logic [31:0] response_data,
    output logic        response_push,
    input  logic [4:0]  response_level,
    input  logic        link_hold,
    input  logic        link_behind_reset,
    output logic        write_active,

    output logic        bus_valid,
    output logic        bus_write,
    output logic [15:0] bus_address,
    output logic [31:0] bus_wdata,
    input  logic [31:0] other_rdata,
    input  logic        other_hit,

    output logic        seq_enable,
    output logic        cmd_restart,
    output logic        cmd_arm,
    output logic        cmd_stop,
    input  logic [2:0]  seq_state,
    input  logic        capture_on,

    output logic        trace_clear,
    output logic        loss_clear,
    input  logic [10:0] next_line,
    input  logic        trace_wrapped,
    input  logic [31:0] lost_records,
    input  logic [31:0] stored_records,
    input  logic        loss_flag,
    input  logic        flush_waiting,

    output logic        read_request,
    output logic [10:0] read_line,
    input  logic        read_accept,
    input  logic        read_valid,
    input  logic [255:0] read_data,

    input  logic        count_first,
    input  logic [2:0]  count_middle,
    input  logic [3:0]  count_late,
    input  logic        walk_valid,
    output logic [2:0]  counter_need,
    output logic        counter_write,
    output logic        counter_written_event,
    output logic        counter_source,
    output logic [4:0]  counter_comparator,
    output logic        counter_enable
);

    logic [1:0][31:0] unit_rdata;
    logic [1:0]       unit_hit;

    assign unit_rdata[0] = other_rdata;
    assign unit_hit[0] = other_hit;

    if (MUTANT) begin : g_counter
        tcu_counter_mutant #(.INDEX (6)) u_counter (.*, .bus_rdata (unit_rdata[1]), .bus_hit (unit_hit[1]));
    end else begin : g_counter
        tcu_counter #(.INDEX (6)) u_counter (.*, .bus_rdata (unit_rdata[1]), .bus_hit (unit_hit[1]));
    end

    tcu_config #(
        .NUM_COMPARATORS (8),
        .UNITS           (2)
    ) u_config (
        .*,
        .bus_rdata (unit_rdata),
        .bus_hit   (unit_hit)
    );

endmodule
