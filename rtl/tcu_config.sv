// Packet decoder, register bus and the control and status registers. The decoder takes one request at a
// time from the head of the request FIFO, runs its register accesses on the bus or its line reads on the
// trace read port, and pushes the response into the response FIFO. The bus is pipelined: an access leaves
// the bus registers at one edge, each unit answers at the next, and the ORed answer is registered here one
// edge later. This block also answers for the registers at addresses 0x000 to 0x006 on the same bus.
module tcu_config
    import tcu_pkg::*;
#(
    parameter int NUM_COMPARATORS = 24,
    parameter int UNITS = 1,
    parameter int REQUEST_DEPTH = 32,
    parameter int RESPONSE_DEPTH = 16
) (
    input  logic                                    clk,
    input  logic                                    rst,
    input  logic                                    scan_en,

    // Link, core side
    input  logic [31:0]                             request_data,
    input  logic                                    request_valid,
    input  logic [$clog2(REQUEST_DEPTH):0]          request_level,
    output logic                                    request_pop,
    output logic [31:0]                             response_data,
    output logic                                    response_push,
    input  logic [$clog2(RESPONSE_DEPTH):0]         response_level,
    input  logic                                    link_hold,
    input  logic                                    link_behind_reset,
    output logic                                    write_active,

    // Register bus
    output logic                                    bus_valid,
    output logic                                    bus_write,
    output logic [15:0]                             bus_address,
    output logic [31:0]                             bus_wdata,
    input  logic [UNITS-1:0][31:0]                  bus_rdata,
    input  logic [UNITS-1:0]                        bus_hit,

    // Sequencer
    output logic                                    seq_enable,
    output logic                                    cmd_restart,
    output logic                                    cmd_arm,
    output logic                                    cmd_stop,
    input  logic [2:0]                              seq_state,
    input  logic                                    capture_on,

    // Packer
    output logic                                    trace_clear,
    output logic                                    loss_clear,
    input  logic [LINE_NUMBER_BITS-1:0]             next_line,
    input  logic                                    trace_wrapped,
    input  logic [31:0]                             lost_records,
    input  logic [31:0]                             stored_records,
    input  logic                                    loss_flag,
    input  logic                                    flush_waiting,

    // Trace read port
    output logic                                    read_request,
    output logic [LINE_NUMBER_BITS-1:0]             read_line,
    input  logic                                    read_accept,
    input  logic                                    read_valid,
    input  logic [LINE_BITS-1:0]                    read_data
);

    localparam int RESPONSE_LEVEL_BITS = $clog2(RESPONSE_DEPTH) + 1;

    // Decoder
    typedef enum logic [3:0] {
        DECODE_IDLE,
        DECODE_HEADER,
        DECODE_WRITE,
        DECODE_READ_PROBE,
        DECODE_READ_DATA,
        DECODE_TRACE_REQUEST,
        DECODE_TRACE_WAIT,
        DECODE_TRACE_PUSH,
        DECODE_STOPPED
    } decode_state_t;

    decode_state_t                  decode_state;
    decode_state_t                  decode_state_next;
    logic [15:0]                    packet_address;
    logic [4:0]                     packet_count;
    logic                           packet_error;
    logic [15:0]                    access_address;
    logic [4:0]                     access_left;
    logic [3:0]                     lines_left;
    logic [2:0]                     line_word;
    logic [LINE_BITS-1:0]           line_buffer;

    logic                           bus_valid_delayed;
    logic                           return_valid;
    logic                           return_hit;
    logic [31:0]                    return_data;
    logic [1:0]                     in_flight;
    logic                           stall;
    logic                           room;
    logic                           data_room;

    logic [3:0]                     header_opcode;
    logic [3:0]                     header_count_field;
    logic [4:0]                     header_count;
    logic [15:0]                    header_address;

    logic                           header_load;
    logic                           issue;
    logic                           issue_write;
    logic                           packet_load;
    logic                           read_reload;
    logic                           line_load;
    logic                           line_done;

    assign header_count = {1'b0, header_count_field} + 5'd1;

    // Accesses issued and not yet answered, so that the words of a READ always find room
    assign in_flight = 2'(bus_valid) + 2'(bus_valid_delayed) + 2'(return_valid);
    assign stall = rst || link_hold;
    assign room = response_level < RESPONSE_LEVEL_BITS'(RESPONSE_DEPTH);
    assign data_room = (RESPONSE_LEVEL_BITS + 1)'(response_level) + (RESPONSE_LEVEL_BITS + 1)'(in_flight)
        < (RESPONSE_LEVEL_BITS + 1)'(RESPONSE_DEPTH);

    always_comb begin
        decode_state_next = decode_state;
        request_pop = 1'b0;
        response_push = 1'b0;
        response_data = return_data;
        header_load = 1'b0;
        issue = 1'b0;
        issue_write = 1'b0;
        packet_load = 1'b0;
        read_reload = 1'b0;
        line_load = 1'b0;
        line_done = 1'b0;

        case (decode_state)
            DECODE_IDLE: begin
                if (!stall && request_valid) begin
                    request_pop = 1'b1;
                    header_load = 1'b1;
                    decode_state_next = DECODE_HEADER;
                end
            end

            DECODE_HEADER: begin
                if (!stall) begin
                    case (header_opcode)
                        OPCODE_WRITE: begin
                            // A WRITE starts only when all of its words are in the FIFO.
                            if (request_level >= {1'b0, header_count}) begin
                                packet_load = 1'b1;
                                decode_state_next = DECODE_WRITE;
                            end
                        end
                        OPCODE_READ: begin
                            packet_load = 1'b1;
                            decode_state_next = DECODE_READ_PROBE;
                        end
                        OPCODE_TRACE_READ: begin
                            if (room) begin
                                packet_load = 1'b1;
                                response_push = 1'b1;
                                response_data = {OPCODE_TRACE_READ, header_count, 3'd0,
                                    header_address[15:11] != '0 ? STATUS_ADDRESS : STATUS_OK, header_address};
                                decode_state_next = DECODE_TRACE_REQUEST;
                            end
                        end
                        default: begin
                            if (room) begin
                                response_push = 1'b1;
                                response_data = {header_opcode, 8'd0, STATUS_OPCODE, header_address};
                                decode_state_next = DECODE_IDLE;
                            end
                        end
                    endcase
                end
            end

            // A WRITE in progress runs to its end whatever the link does.
            DECODE_WRITE: begin
                if (access_left != '0) begin
                    issue = 1'b1;
                    issue_write = 1'b1;
                    request_pop = 1'b1;
                end else if (in_flight == '0 && !stall && room) begin
                    response_push = 1'b1;
                    response_data = {OPCODE_WRITE, 8'd0, packet_error ? STATUS_ADDRESS : STATUS_OK,
                        packet_address};
                    decode_state_next = DECODE_IDLE;
                end
            end

            // A READ runs twice: the first pass collects the status for the header, the second the data.
            DECODE_READ_PROBE: begin
                if (access_left != '0) begin
                    issue = 1'b1;
                end else if (in_flight == '0 && !stall && room) begin
                    response_push = 1'b1;
                    response_data = {OPCODE_READ, 3'd0, packet_count,
                        packet_error ? STATUS_ADDRESS : STATUS_OK, packet_address};
                    read_reload = 1'b1;
                    decode_state_next = DECODE_READ_DATA;
                end
            end

            DECODE_READ_DATA: begin
                if (access_left != '0 && !stall && data_room) begin
                    issue = 1'b1;
                end
                if (return_valid && !stall) begin
                    response_push = 1'b1;
                end
                if (access_left == '0 && in_flight == '0) begin
                    decode_state_next = DECODE_IDLE;
                end
            end

            DECODE_TRACE_REQUEST: begin
                if (read_accept) begin
                    decode_state_next = DECODE_TRACE_WAIT;
                end
            end

            DECODE_TRACE_WAIT: begin
                if (read_valid) begin
                    line_load = 1'b1;
                    decode_state_next = DECODE_TRACE_PUSH;
                end
            end

            DECODE_TRACE_PUSH: begin
                if (!stall && room) begin
                    response_push = 1'b1;
                    response_data = line_buffer[line_word*32 +: 32];
                    if (line_word == 3'd7) begin
                        line_done = 1'b1;
                        decode_state_next = lines_left == '0 ? DECODE_IDLE : DECODE_TRACE_REQUEST;
                    end
                end
            end

            default: begin
            end
        endcase
    end

    assign write_active = decode_state == DECODE_WRITE && access_left != '0;

    // A core reset stops the decoder, which then waits for the link to reset it.
    always_ff @(posedge clk) begin
        if (rst) begin
            decode_state <= DECODE_STOPPED;
            read_request <= 1'b0;
        end else if (link_behind_reset) begin
            decode_state <= DECODE_IDLE;
            read_request <= 1'b0;
        end else begin
            decode_state <= decode_state_next;
            read_request <= decode_state_next == DECODE_TRACE_REQUEST;
        end
    end

    // Packet fields and access counters
    logic header_clk;
    logic packet_clk;

    tcu_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk) begin
        header_opcode <= request_data[31:28];
        header_count_field <= request_data[27:24];
        header_address <= request_data[15:0];
    end

    tcu_clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (packet_load || read_reload || issue || line_done),
        .test_enable (scan_en),
        .gated_clk   (packet_clk)
    );

    always_ff @(posedge packet_clk) begin
        if (packet_load) begin
            packet_address <= header_address;
            packet_count <= header_count;
            access_address <= header_address;
            access_left <= header_count;
            lines_left <= header_count_field;
            read_line <= header_address[LINE_NUMBER_BITS-1:0];
        end else if (read_reload) begin
            access_address <= packet_address;
            access_left <= packet_count;
        end else if (issue) begin
            access_address <= access_address + 16'd1;
            access_left <= access_left - 5'd1;
        end

        if (line_done) begin
            lines_left <= lines_left - 4'd1;
            read_line <= read_line + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (packet_load) begin
            packet_error <= 1'b0;
        end else if (return_valid && !return_hit) begin
            packet_error <= 1'b1;
        end
    end

    // Trace line buffer
    logic line_clk;

    tcu_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_load),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
        line_buffer <= read_data;
    end

    always_ff @(posedge clk) begin
        if (line_load) begin
            line_word <= '0;
        end else if (response_push && decode_state == DECODE_TRACE_PUSH) begin
            line_word <= line_word + 3'd1;
        end
    end

    // Bus, out and back
    // The bus registers follow the core reset only, so an access that has left the decoder reaches the
    // units even when the link resets the decoder in the next cycle.
    always_ff @(posedge clk) begin
        if (rst) begin
            bus_valid <= 1'b0;
            bus_valid_delayed <= 1'b0;
            return_valid <= 1'b0;
        end else begin
            bus_valid <= issue;
            bus_valid_delayed <= bus_valid;
            return_valid <= bus_valid_delayed;
        end
    end

    logic issue_clk;

    tcu_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        bus_write <= issue_write;
        bus_address <= access_address;
        bus_wdata <= request_data;
    end

    // Synthesis keeps unit_rdata, where a late change to the counters joins the read data.
    logic [31:0]            local_rdata;
    logic                   local_hit;
    (* keep *) logic [31:0] unit_rdata;
    logic                   unit_hit;

    always_comb begin
        unit_rdata = local_rdata;
        unit_hit = local_hit;
        for (int u = 0; u < UNITS; u++) begin
            unit_rdata = unit_rdata | bus_rdata[u];
            unit_hit = unit_hit | bus_hit[u];
        end
    end

    // The units answer only in the cycle after an access and clear their answer in the next, so the
    // return registers take it in the cycles of bus_valid_delayed and return_valid alone.
    logic return_clk;

    tcu_clock_gate u_return_gate (
        .clk         (clk),
        .enable      (rst || bus_valid_delayed || return_valid),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
        return_data <= unit_rdata;
        return_hit <= unit_hit;
    end

    // Control and status registers
    logic local_select;
    logic local_write;
    logic status_core_reset;

    assign local_select = bus_valid && bus_address <= ADDRESS_STORED_RECORDS;
    assign local_write = local_select && bus_write;

    always_ff @(posedge clk) begin
        if (rst) begin
            seq_enable <= 1'b0;
            cmd_restart <= 1'b0;
            cmd_arm <= 1'b0;
            cmd_stop <= 1'b0;
            trace_clear <= 1'b0;
            loss_clear <= 1'b0;
            status_core_reset <= 1'b1;
        end else begin
            if (local_write && bus_address == ADDRESS_CONTROL) begin
                seq_enable <= bus_wdata[0];
            end
            cmd_restart <= local_write && bus_address == ADDRESS_CONTROL && bus_wdata[1];
            cmd_arm <= local_write && bus_address == ADDRESS_CONTROL && bus_wdata[2];
            cmd_stop <= local_write && bus_address == ADDRESS_CONTROL && bus_wdata[3];
            trace_clear <= local_write && bus_address == ADDRESS_TRACE_CONTROL && bus_wdata[0];
            loss_clear <= local_write && bus_address == ADDRESS_STATUS && bus_wdata[5];

            if (local_write && bus_address == ADDRESS_STATUS && bus_wdata[4]) begin
                status_core_reset <= 1'b0;
            end
        end
    end

    // The gate stays open in the cycle after an access, which clears the read data again.
    logic local_clk;

    tcu_clock_gate u_local_gate (
        .clk         (clk),
        .enable      (rst || local_select || local_hit),
        .test_enable (scan_en),
        .gated_clk   (local_clk)
    );

    always_ff @(posedge local_clk) begin
        if (rst) begin
            local_hit <= 1'b0;
            local_rdata <= '0;
        end else begin
            local_hit <= local_select;
            local_rdata <= '0;
            if (local_select && !bus_write) begin
                case (bus_address[2:0])
                    ADDRESS_ID[2:0]: local_rdata <= {16'h5443, 8'h01, 8'(NUM_COMPARATORS)};
                    ADDRESS_CONTROL[2:0]: local_rdata <= {31'd0, seq_enable};
                    ADDRESS_STATUS[2:0]: local_rdata <= {25'd0, flush_waiting, loss_flag, status_core_reset,
                        capture_on, seq_state};
                    ADDRESS_TRACE_STATUS[2:0]: local_rdata <= {20'd0, trace_wrapped, next_line};
                    ADDRESS_LOST_RECORDS[2:0]: local_rdata <= lost_records;
                    ADDRESS_STORED_RECORDS[2:0]: local_rdata <= stored_records;
                    default: local_rdata <= '0;
                endcase
            end
        end
    end

endmodule
