// Both units from the same inputs and a start of zeros; every output must agree in every cycle. The
// inputs change only at the rising clock edge, as the registers that drive them in tcu do, but for
// scan_en, a pin, which may change at any step.
typedef struct packed {
    logic        rst;
    logic [31:0] request_data;
    logic        request_valid;
    logic [5:0]  request_level;
    logic [4:0]  response_level;
    logic        link_hold;
    logic        link_behind_reset;
    logic [31:0] other_rdata;
    logic        other_hit;
    logic [2:0]  seq_state;
    logic        capture_on;
    logic [10:0] next_line;
    logic        trace_wrapped;
    logic [31:0] lost_records;
    logic [31:0] stored_records;
    logic        loss_flag;
    logic        flush_waiting;
    logic        read_accept;
    logic        read_valid;
    logic [255:0] read_data;
    logic        count_first;
    logic [2:0]  count_middle;
    logic [3:0]  count_late;
    logic        walk_valid;
} counter_hit_inputs_t;

module counter_hit_miter (
    input  logic                scan_en,
    input  counter_hit_inputs_t free
);

    logic                clk;
    counter_hit_inputs_t held;

    clock_source u_clock (
        .clk (clk)
    );

    always_ff @(posedge clk) begin
        held <= free;
    end

    typedef struct packed {
        logic        request_pop;
        logic [31:0] response_data;
        logic        response_push;
        logic        write_active;
        logic        bus_valid;
        logic        bus_write;
        logic [15:0] bus_address;
        logic [31:0] bus_wdata;
        logic        seq_enable;
        logic        cmd_restart;
        logic        cmd_arm;
        logic        cmd_stop;
        logic        trace_clear;
        logic        loss_clear;
        logic        read_request;
        logic [10:0] read_line;
        logic [2:0]  counter_need;
        logic        counter_write;
        logic        counter_written_event;
        logic        counter_source;
        logic [4:0]  counter_comparator;
        logic        counter_enable;
    } outputs_t;

    outputs_t design_out;
    outputs_t mutant_out;

    for (genvar m = 0; m < 2; m++) begin : g_unit
        outputs_t out;

        counter_hit_unit #(
            .MUTANT (m)
        ) u_unit (
            .clk                   (clk),
            .rst                   (held.rst),
            .scan_en               (scan_en),
            .request_data          (held.request_data),
            .request_valid         (held.request_valid),
            .request_level         (held.request_level),
            .request_pop           (out.request_pop),
            .response_data         (out.response_data),
            .response_push         (out.response_push),
            .response_level        (held.response_level),
            .link_hold             (held.link_hold),
            .link_behind_reset     (held.link_behind_reset),
            .write_active          (out.write_active),
            .bus_valid             (out.bus_valid),
            .bus_write             (out.bus_write),
            .bus_address           (out.bus_address),
            .bus_wdata             (out.bus_wdata),
            .other_rdata           (held.other_rdata),
            .other_hit             (held.other_hit),
            .seq_enable            (out.seq_enable),
            .cmd_restart           (out.cmd_restart),
            .cmd_arm               (out.cmd_arm),
            .cmd_stop              (out.cmd_stop),
            .seq_state             (held.seq_state),
            .capture_on            (held.capture_on),
            .trace_clear           (out.trace_clear),
            .loss_clear            (out.loss_clear),
            .next_line             (held.next_line),
            .trace_wrapped         (held.trace_wrapped),
            .lost_records          (held.lost_records),
            .stored_records        (held.stored_records),
            .loss_flag             (held.loss_flag),
            .flush_waiting         (held.flush_waiting),
            .read_request          (out.read_request),
            .read_line             (out.read_line),
            .read_accept           (held.read_accept),
            .read_valid            (held.read_valid),
            .read_data             (held.read_data),
            .count_first           (held.count_first),
            .count_middle          (held.count_middle),
            .count_late            (held.count_late),
            .walk_valid            (held.walk_valid),
            .counter_need          (out.counter_need),
            .counter_write         (out.counter_write),
            .counter_written_event (out.counter_written_event),
            .counter_source        (out.counter_source),
            .counter_comparator    (out.counter_comparator),
            .counter_enable        (out.counter_enable)
        );
    end

    assign design_out = g_unit[0].out;
    assign mutant_out = g_unit[1].out;

    always_comb begin
        assert (design_out == mutant_out);
    end

    // Induction hints
    // Both copies hold the same state but for three registers: the counter's bus_hit, which is the
    // mutant, the latch of the counter's configuration gate, which bus_hit opens, and the decoder's
    // return_hit, which takes the ORed hits. The decoder reads return_hit only with return_valid.
    // The self-test leaves the hints out, so that it fails on the outputs.
`ifdef HINTS
    `define SAME(name) assert (g_unit[0].u_unit.name == g_unit[1].u_unit.name);

    always_comb begin
        `SAME(u_config.decode_state)
        `SAME(u_config.read_request)
        `SAME(u_config.header_opcode)
        `SAME(u_config.header_count_field)
        `SAME(u_config.header_address)
        `SAME(u_config.packet_address)
        `SAME(u_config.packet_count)
        `SAME(u_config.access_address)
        `SAME(u_config.access_left)
        `SAME(u_config.lines_left)
        `SAME(u_config.read_line)
        `SAME(u_config.packet_error)
        `SAME(u_config.line_buffer)
        `SAME(u_config.line_word)
        `SAME(u_config.bus_valid)
        `SAME(u_config.bus_valid_delayed)
        `SAME(u_config.return_valid)
        `SAME(u_config.bus_write)
        `SAME(u_config.bus_address)
        `SAME(u_config.bus_wdata)
        `SAME(u_config.return_data)
        `SAME(u_config.seq_enable)
        `SAME(u_config.cmd_restart)
        `SAME(u_config.cmd_arm)
        `SAME(u_config.cmd_stop)
        `SAME(u_config.trace_clear)
        `SAME(u_config.loss_clear)
        `SAME(u_config.status_core_reset)
        `SAME(u_config.local_hit)
        `SAME(u_config.local_rdata)
        `SAME(u_config.u_header_gate.u_icg.enable_latched)
        `SAME(u_config.u_packet_gate.u_icg.enable_latched)
        `SAME(u_config.u_line_gate.u_icg.enable_latched)
        `SAME(u_config.u_issue_gate.u_icg.enable_latched)
        `SAME(u_config.u_return_gate.u_icg.enable_latched)
        `SAME(u_config.u_local_gate.u_icg.enable_latched)
        `SAME(g_counter.u_counter.counter_enable)
        `SAME(g_counter.u_counter.counter_source)
        `SAME(g_counter.u_counter.counter_comparator)
        `SAME(g_counter.u_counter.threshold)
        `SAME(g_counter.u_counter.bus_rdata)
        `SAME(g_counter.u_counter.count_upper)
        `SAME(g_counter.u_counter.count_low)
        `SAME(g_counter.u_counter.count_carry)
        `SAME(g_counter.u_counter.count_full)
        `SAME(g_counter.u_counter.count_almost_full)
        `SAME(g_counter.u_counter.distance_upper)
        `SAME(g_counter.u_counter.distance_low)
        `SAME(g_counter.u_counter.distance_borrow)
        `SAME(g_counter.u_counter.distance_wrap)
        `SAME(g_counter.u_counter.distance_negative)
        `SAME(g_counter.u_counter.distance_large)
        `SAME(g_counter.u_counter.distance_one)
        `SAME(g_counter.u_counter.wrap_pending)
        `SAME(g_counter.u_counter.counter_event)
        if (g_unit[0].u_unit.u_config.return_valid) begin
            `SAME(u_config.return_hit)
        end
    end
`endif

endmodule
