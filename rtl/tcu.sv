// Rila-TCU: microcode breakpoint and trace capture unit, one per core
module tcu
    import tcu_pkg::*;
#(
    parameter int NUM_COMPARATORS = 8
) (
    // North edge
    input  logic [SLOTS-1:0]        ret_valid,
    input  logic [GROUP_BITS-1:0]   ret_record,
    output logic                    bp_req,
    output logic [2:0]              bp_slot,

    // South edge
    input  logic                    link_in_valid,
    input  logic [31:0]             link_in_data,
    output logic                    link_in_ready,
    output logic                    link_out_valid,
    output logic [31:0]             link_out_data,
    input  logic                    link_out_ready,

    // West edge
    input  logic                    core_clk,
    input  logic                    dbg_clk,
    input  logic                    core_rst_n,
    input  logic                    dbg_rst_n,
    input  logic                    test_mode,
    input  logic                    scan_en,
    input  logic [23:0]             scan_in,
    output logic [23:0]             scan_out
);

    localparam int QUADRANTS = 4;
    localparam int REQUEST_DEPTH = 32;
    localparam int RESPONSE_DEPTH = 16;

    // Register bus units: the comparators, then the sequencer, then the counters
    localparam int SEQUENCER_UNIT = NUM_COMPARATORS;
    localparam int COUNTER_UNIT = NUM_COMPARATORS + 1;
    localparam int UNITS = NUM_COMPARATORS + 1 + COUNTERS;

    // Core reset tree regions
    // The centre has three, so that no register of the tree drives the whole centre.
    localparam int NORTH_WEST = 0;
    localparam int NORTH_EAST = 1;
    localparam int CENTRE = 2;
    localparam int SOUTH = 3;
    localparam int TRIGGER = 4;
    localparam int CAPTURE = 5;
    localparam int REGIONS = 6;

    // The scan chains are stitched after placement.
    assign scan_out = '0;

    // Resets
    logic [REGIONS-1:0] core_rst;
    logic [0:0]         dbg_rst;

    tcu_reset #(
        .REGIONS (REGIONS)
    ) u_core_reset (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    tcu_reset #(
        .REGIONS (1)
    ) u_dbg_reset (
        .clk       (dbg_clk),
        .rst_n     (dbg_rst_n),
        .test_mode (test_mode),
        .rst       (dbg_rst)
    );

    // Register bus
    logic                   bus_valid;
    logic                   bus_write;
    logic [15:0]            bus_address;
    logic [31:0]            bus_wdata;
    logic [UNITS-1:0][31:0] bus_rdata;
    logic [UNITS-1:0]       bus_hit;

    // Ingress
    logic [QUADRANTS-1:0][SLOTS-1:0]      quad_valid;
    logic [QUADRANTS-1:0][GROUP_BITS-1:0] quad_record;
    logic [SLOTS-1:0]                     match_valid;
    logic [GROUP_BITS-1:0]                walk_record;

    tcu_ingress #(
        .NUM_COMPARATORS (NUM_COMPARATORS)
    ) u_ingress (
        .clk         (core_clk),
        .rst         (core_rst[CENTRE]),
        .scan_en     (scan_en),
        .ret_valid   (ret_valid),
        .ret_record  (ret_record),
        .quad_valid  (quad_valid),
        .quad_record (quad_record),
        .match_valid (match_valid),
        .walk_record (walk_record)
    );

    // Comparators, in four quadrants of consecutive columns
    logic [NUM_COMPARATORS-1:0][SLOTS-1:0] match;

    for (genvar c = 0; c < NUM_COMPARATORS; c++) begin : g_comparator
        localparam int QUADRANT = c * QUADRANTS / NUM_COMPARATORS;

        tcu_comparator #(
            .INDEX         (c),
            .RANGE_CAPABLE (c < RANGE_COMPARATORS)
        ) u_comparator (
            .clk         (core_clk),
            .rst         (core_rst[QUADRANT < QUADRANTS / 2 ? NORTH_WEST : NORTH_EAST]),
            .scan_en     (scan_en),
            .bus_valid   (bus_valid),
            .bus_write   (bus_write),
            .bus_address (bus_address),
            .bus_wdata   (bus_wdata),
            .bus_rdata   (bus_rdata[c]),
            .bus_hit     (bus_hit[c]),
            .quad_valid  (quad_valid[QUADRANT]),
            .quad_record (quad_record[QUADRANT]),
            .match       (match[c])
        );
    end

    // Sequencer and counters
    logic [COUNTERS-1:0]            count_first;
    logic [COUNTERS-1:0][2:0]       count_middle;
    logic [COUNTERS-1:0][3:0]       count_late;
    logic                           walk_valid;
    logic [COUNTERS-1:0][2:0]       counter_need;
    logic [COUNTERS-1:0]            counter_write;
    logic [COUNTERS-1:0]            counter_written_event;
    logic [COUNTERS-1:0]            counter_source;
    logic [COUNTERS-1:0][4:0]       counter_comparator;
    logic [COUNTERS-1:0]            counter_enable;
    logic                           seq_enable;
    logic                           cmd_restart;
    logic                           cmd_arm;
    logic                           cmd_stop;
    logic [SLOTS-1:0]               capture;
    logic                           capture_on;
    logic [2:0]                     seq_state;

    tcu_sequencer #(
        .NUM_COMPARATORS (NUM_COMPARATORS)
    ) u_sequencer (
        .clk                (core_clk),
        .rst                (core_rst[TRIGGER]),
        .scan_en            (scan_en),
        .bus_valid          (bus_valid),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_wdata          (bus_wdata),
        .bus_rdata          (bus_rdata[SEQUENCER_UNIT]),
        .bus_hit            (bus_hit[SEQUENCER_UNIT]),
        .match              (match),
        .match_valid        (match_valid),
        .counter_need       (counter_need),
        .counter_write      (counter_write),
        .counter_written_event (counter_written_event),
        .counter_source     (counter_source),
        .counter_comparator (counter_comparator),
        .counter_enable     (counter_enable),
        .seq_enable         (seq_enable),
        .cmd_restart        (cmd_restart),
        .cmd_arm            (cmd_arm),
        .cmd_stop           (cmd_stop),
        .count_first        (count_first),
        .count_middle       (count_middle),
        .count_late         (count_late),
        .walk_valid         (walk_valid),
        .capture            (capture),
        .capture_on         (capture_on),
        .bp_req             (bp_req),
        .bp_slot            (bp_slot),
        .seq_state          (seq_state)
    );

    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
        tcu_counter #(
            .INDEX (k)
        ) u_counter (
            .clk                (core_clk),
            .rst                (core_rst[TRIGGER]),
            .scan_en            (scan_en),
            .bus_valid          (bus_valid),
            .bus_write          (bus_write),
            .bus_address        (bus_address),
            .bus_wdata          (bus_wdata),
            .bus_rdata          (bus_rdata[COUNTER_UNIT + k]),
            .bus_hit            (bus_hit[COUNTER_UNIT + k]),
            .count_first        (count_first[k]),
            .count_middle       (count_middle[k]),
            .count_late         (count_late[k]),
            .walk_valid         (walk_valid),
            .counter_need       (counter_need[k]),
            .counter_write      (counter_write[k]),
            .counter_written_event (counter_written_event[k]),
            .counter_source     (counter_source[k]),
            .counter_comparator (counter_comparator[k]),
            .counter_enable     (counter_enable[k])
        );
    end

    // Capture path
    logic [SLOTS-1:0]                       item_valid;
    logic [SLOTS-1:0][ITEM_NIBBLES*4-1:0]   item_data;
    logic [SLOTS-1:0][4:0]                  item_length;
    logic [SLOTS-1:0][RECORD_BITS-1:0]      item_record;
    logic                                   item_capture_on;
    logic                                   trace_clear;
    logic                                   loss_clear;
    logic                                   line_valid;
    logic [LINE_NUMBER_BITS-1:0]            line_number;
    logic [LINE_BITS-1:0]                   line_data;
    logic [LINE_NUMBER_BITS-1:0]            next_line;
    logic                                   trace_wrapped;
    logic [31:0]                            lost_records;
    logic [31:0]                            stored_records;
    logic                                   loss_flag;
    logic                                   flush_waiting;
    logic                                   read_request;
    logic [LINE_NUMBER_BITS-1:0]            read_line;
    logic                                   read_accept;
    logic                                   read_valid;
    logic [LINE_BITS-1:0]                   read_data;

    tcu_compressor u_compressor (
        .clk             (core_clk),
        .rst             (core_rst[CAPTURE]),
        .scan_en         (scan_en),
        .capture         (capture),
        .capture_on      (capture_on),
        .walk_record     (walk_record),
        .item_valid      (item_valid),
        .item_data       (item_data),
        .item_length     (item_length),
        .item_record     (item_record),
        .item_capture_on (item_capture_on)
    );

    tcu_packer u_packer (
        .clk             (core_clk),
        .rst             (core_rst[CAPTURE]),
        .scan_en         (scan_en),
        .item_valid      (item_valid),
        .item_data       (item_data),
        .item_length     (item_length),
        .item_record     (item_record),
        .item_capture_on (item_capture_on),
        .trace_clear     (trace_clear),
        .loss_clear      (loss_clear),
        .line_valid      (line_valid),
        .line_number     (line_number),
        .line_data       (line_data),
        .next_line       (next_line),
        .trace_wrapped   (trace_wrapped),
        .lost_records    (lost_records),
        .stored_records  (stored_records),
        .loss_flag       (loss_flag),
        .flush_waiting   (flush_waiting)
    );

    tcu_trace_buffer u_trace_buffer (
        .clk          (core_clk),
        .rst          (core_rst[SOUTH]),
        .scan_en      (scan_en),
        .line_valid   (line_valid),
        .line_number  (line_number),
        .line_data    (line_data),
        .read_request (read_request),
        .read_line    (read_line),
        .read_accept  (read_accept),
        .read_valid   (read_valid),
        .read_data    (read_data)
    );

    // Configuration and link
    logic [31:0]                            request_data;
    logic                                   request_valid;
    logic [$clog2(REQUEST_DEPTH):0]         request_level;
    logic                                   request_pop;
    logic [31:0]                            response_data;
    logic                                   response_push;
    logic [$clog2(RESPONSE_DEPTH):0]        response_level;
    logic                                   write_active;
    logic                                   link_hold;
    logic                                   link_behind_reset;

    tcu_config #(
        .NUM_COMPARATORS (NUM_COMPARATORS),
        .UNITS           (UNITS),
        .REQUEST_DEPTH   (REQUEST_DEPTH),
        .RESPONSE_DEPTH  (RESPONSE_DEPTH)
    ) u_config (
        .clk               (core_clk),
        .rst               (core_rst[SOUTH]),
        .scan_en           (scan_en),
        .request_data      (request_data),
        .request_valid     (request_valid),
        .request_level     (request_level),
        .request_pop       (request_pop),
        .response_data     (response_data),
        .response_push     (response_push),
        .response_level    (response_level),
        .link_hold         (link_hold),
        .link_behind_reset (link_behind_reset),
        .write_active      (write_active),
        .bus_valid         (bus_valid),
        .bus_write         (bus_write),
        .bus_address       (bus_address),
        .bus_wdata         (bus_wdata),
        .bus_rdata         (bus_rdata),
        .bus_hit           (bus_hit),
        .seq_enable        (seq_enable),
        .cmd_restart       (cmd_restart),
        .cmd_arm           (cmd_arm),
        .cmd_stop          (cmd_stop),
        .seq_state         (seq_state),
        .capture_on        (capture_on),
        .trace_clear       (trace_clear),
        .loss_clear        (loss_clear),
        .next_line         (next_line),
        .trace_wrapped     (trace_wrapped),
        .lost_records      (lost_records),
        .stored_records    (stored_records),
        .loss_flag         (loss_flag),
        .flush_waiting     (flush_waiting),
        .read_request      (read_request),
        .read_line         (read_line),
        .read_accept       (read_accept),
        .read_valid        (read_valid),
        .read_data         (read_data)
    );

    tcu_link #(
        .REQUEST_DEPTH  (REQUEST_DEPTH),
        .RESPONSE_DEPTH (RESPONSE_DEPTH)
    ) u_link (
        .dbg_clk           (dbg_clk),
        .dbg_rst           (dbg_rst[0]),
        .link_in_valid     (link_in_valid),
        .link_in_data      (link_in_data),
        .link_in_ready     (link_in_ready),
        .link_out_valid    (link_out_valid),
        .link_out_data     (link_out_data),
        .link_out_ready    (link_out_ready),
        .core_clk          (core_clk),
        .core_rst          (core_rst[SOUTH]),
        .request_data      (request_data),
        .request_valid     (request_valid),
        .request_level     (request_level),
        .request_pop       (request_pop),
        .response_data     (response_data),
        .response_push     (response_push),
        .response_level    (response_level),
        .write_active      (write_active),
        .link_hold         (link_hold),
        .link_behind_reset (link_behind_reset),
        .scan_en           (scan_en)
    );

endmodule
