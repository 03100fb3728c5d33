// Link and decoder bench: a host model against tcu_link and tcu_config, with resets of both domains
`timescale 1ps/1ps
module tb_link;
    import tcu_pkg::*;

    localparam int DEBUG_PERIOD = 2857;
    localparam int CORE_RESET_MIN = 45712;
    localparam int DEBUG_RESET_MIN = 22856;
    localparam int UNIT_BASE = 'h100;
    localparam int UNIT_WORDS = 128;
    localparam int MODEL_WORDS = UNIT_WORDS + 2;
    localparam int SEQ_ENABLE_INDEX = UNIT_WORDS;
    localparam int CORE_RESET_INDEX = UNIT_WORDS + 1;
    localparam int MAX_REQUESTS = 1 << 15;
    localparam int REOPEN_LIMIT = 16;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic dbg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic dbg_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic [0:0] core_rst;
    logic [0:0] dbg_rst;

    always #476 core_clk = ~core_clk;

    initial begin
        #700;
        forever begin
            #1428 dbg_clk = 1'b1;
            #1429 dbg_clk = 1'b0;
        end
    end

    tcu_reset #(.REGIONS(1)) u_core_reset (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    tcu_reset #(.REGIONS(1)) u_dbg_reset (
        .clk       (dbg_clk),
        .rst_n     (dbg_rst_n),
        .test_mode (test_mode),
        .rst       (dbg_rst)
    );

    // Device
    logic        link_in_valid = 1'b0;
    logic [31:0] link_in_data = '0;
    logic        link_in_ready;
    logic        link_out_valid;
    logic [31:0] link_out_data;
    logic        link_out_ready = 1'b0;

    logic [31:0] request_data;
    logic        request_valid;
    logic [5:0]  request_level;
    logic        request_pop;
    logic [31:0] response_data;
    logic        response_push;
    logic [4:0]  response_level;
    logic        write_active;
    logic        link_hold;
    logic        link_behind_reset;

    logic        bus_valid;
    logic        bus_write;
    logic [15:0] bus_address;
    logic [31:0] bus_wdata;
    logic [31:0] unit_rdata;
    logic        unit_hit;

    logic        read_request;
    logic [10:0] read_line;
    logic        read_accept;
    logic        read_valid;
    logic [255:0] read_data;

    tcu_link u_link (
        .dbg_clk           (dbg_clk),
        .dbg_rst           (dbg_rst[0]),
        .link_in_valid     (link_in_valid),
        .link_in_data      (link_in_data),
        .link_in_ready     (link_in_ready),
        .link_out_valid    (link_out_valid),
        .link_out_data     (link_out_data),
        .link_out_ready    (link_out_ready),
        .core_clk          (core_clk),
        .core_rst          (core_rst[0]),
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
        .scan_en           (1'b0)
    );

    tcu_config #(
        .NUM_COMPARATORS (24),
        .UNITS           (1)
    ) u_config (
        .clk               (core_clk),
        .rst               (core_rst[0]),
        .scan_en           (1'b0),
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
        .bus_rdata         (unit_rdata),
        .bus_hit           (unit_hit),
        .seq_enable        (),
        .cmd_restart       (),
        .cmd_arm           (),
        .cmd_stop          (),
        .seq_state         (3'd5),
        .capture_on        (1'b0),
        .trace_clear       (),
        .loss_clear        (),
        .next_line         (11'h123),
        .trace_wrapped     (1'b1),
        .lost_records      (32'h1234_5678),
        .stored_records    (32'h0abc_def0),
        .loss_flag         (1'b0),
        .flush_waiting     (1'b0),
        .read_request      (read_request),
        .read_line         (read_line),
        .read_accept       (read_accept),
        .read_valid        (read_valid),
        .read_data         (read_data)
    );

    tb_register_unit #(
        .BASE  (UNIT_BASE),
        .WORDS (UNIT_WORDS)
    ) u_unit (
        .clk         (core_clk),
        .rst         (core_rst[0]),
        .bus_valid   (bus_valid),
        .bus_write   (bus_write),
        .bus_address (bus_address),
        .bus_wdata   (bus_wdata),
        .bus_rdata   (unit_rdata),
        .bus_hit     (unit_hit)
    );

    // Trace buffer stand-in: accepts at random and answers two cycles later
    function automatic logic [31:0] line_word(input int line, input int word);
        return {8'h7a, 5'd0, 11'(line), 5'd0, 3'(word)};
    endfunction

    logic       accept_chance = 1'b0;
    logic [1:0] read_pipe_valid = '0;
    logic [10:0] read_pipe_line [2];

    assign read_accept = read_request && accept_chance;
    assign read_valid = read_pipe_valid[1];

    always_comb begin
        for (int w = 0; w < 8; w++) begin
            read_data[32*w +: 32] = line_word(int'(read_pipe_line[1]), w);
        end
    end

    always @(posedge core_clk) begin
        accept_chance <= ($urandom % 4) != 0;
        read_pipe_valid <= {read_pipe_valid[0], read_request && read_accept};
        read_pipe_line[0] <= read_line;
        read_pipe_line[1] <= read_pipe_line[0];
    end

    // Bookkeeping
    int errors = 0;
    int notices = 0;
    int cut_notices = 0;
    int lost_total = 0;
    int partial_resyncs = 0;

    task automatic fail(input string message);
        errors++;
        $error("%0t: %s", $time, message);
    endtask

    // Requests
    bit [3:0]  request_opcode [MAX_REQUESTS];
    int        request_count [MAX_REQUESTS];
    bit [15:0] request_address [MAX_REQUESTS];
    bit [31:0] request_word [MAX_REQUESTS][17];
    int        request_words [MAX_REQUESTS];
    bit        request_resync [MAX_REQUESTS];
    int        request_total = 0;

    int send_queue [$];
    int outstanding [$];

    function automatic bit [31:0] random_data();
        bit [31:0] value;
        value = $urandom;
        if (value == FILLER_WORD) begin
            value = 32'h0123_4567;
        end
        return value;
    endfunction

    function automatic int new_request(input bit [3:0] opcode, input int count, input bit [15:0] address);
        int id;
        id = request_total % MAX_REQUESTS;
        request_total++;
        request_opcode[id] = opcode;
        request_count[id] = count;
        request_address[id] = address;
        request_resync[id] = 1'b0;
        request_word[id][0] = {opcode, 4'(count - 1), 8'd0, address};
        request_words[id] = 1;
        if (opcode == OPCODE_WRITE) begin
            for (int j = 0; j < count; j++) begin
                request_word[id][j+1] = random_data();
            end
            request_words[id] = count + 1;
        end
        return id;
    endfunction

    task automatic send(input bit [3:0] opcode, input int count, input bit [15:0] address);
        send_queue.push_back(new_request(opcode, count, address));
    endtask

    // Register model
    bit [31:0] model [MODEL_WORDS];
    bit [31:0] saved_model [MODEL_WORDS];
    bit [31:0] readback [MODEL_WORDS];

    function automatic bit model_read(input bit [15:0] address, output bit [31:0] value);
        value = '0;
        case (address)
            16'h0000: value = 32'h5443_0118;
            16'h0001: value = {31'd0, model[SEQ_ENABLE_INDEX][0]};
            16'h0002: value = {27'd0, model[CORE_RESET_INDEX][0], 4'd5};
            16'h0003: value = {20'd0, 1'b1, 11'h123};
            16'h0004: value = '0;
            16'h0005: value = 32'h1234_5678;
            16'h0006: value = 32'h0abc_def0;
            default: begin
                if (int'(address) >= UNIT_BASE && int'(address) < UNIT_BASE + UNIT_WORDS) begin
                    value = model[int'(address) - UNIT_BASE];
                end else begin
                    return 1'b0;
                end
            end
        endcase
        return 1'b1;
    endfunction

    function automatic bit model_write(input bit [15:0] address, input bit [31:0] value);
        if (address <= 16'h0006) begin
            if (address == 16'h0001) begin
                model[SEQ_ENABLE_INDEX] = {31'd0, value[0]};
            end
            if (address == 16'h0002 && value[4]) begin
                model[CORE_RESET_INDEX] = '0;
            end
            return 1'b1;
        end
        if (int'(address) >= UNIT_BASE && int'(address) < UNIT_BASE + UNIT_WORDS) begin
            model[int'(address) - UNIT_BASE] = value;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    task automatic model_reset();
        for (int i = 0; i < MODEL_WORDS; i++) begin
            model[i] = '0;
        end
        model[CORE_RESET_INDEX] = 32'd1;
    endtask

    // Host state
    bit host_reset = 1'b1;
    bit core_reset_pending = 1'b0;
    int core_resets = 0;
    int core_notices = 0;
    bit expect_cut = 1'b0;
    bit saw_cut = 1'b0;
    int uncertain [$];
    int resync_left = 0;
    int gap_percent = 20;
    int ready_percent = 70;
    bit hold_ready_low = 1'b0;
    int words_accepted = 0;
    int words_received = 0;
    int stop_after = -1;
    bit behind_seen = 1'b0;

    // Responses in progress
    // A complete response is held until the next header shows whether it was cut.
    bit [31:0] rx_header;
    bit [31:0] rx_words [$];
    int        rx_left = 0;
    bit        rx_busy = 1'b0;
    bit [31:0] held_header;
    bit [31:0] held_words [$];
    bit        held_valid = 1'b0;

    task automatic check_response(input int id, input bit [31:0] header, input bit [31:0] words [$]);
        bit [3:0]  opcode;
        bit [3:0]  status;
        int        count;
        bit [15:0] address;
        bit [31:0] value;
        bit [31:0] expected_header;
        int        data_words;
        bit        miss;

        opcode = request_opcode[id];
        count = request_count[id];
        address = request_address[id];
        miss = 1'b0;
        data_words = 0;
        case (opcode)
            OPCODE_WRITE: begin
                for (int j = 0; j < count; j++) begin
                    if (!model_write(address + 16'(j), request_word[id][j+1])) begin
                        miss = 1'b1;
                    end
                end
                status = miss ? STATUS_ADDRESS : STATUS_OK;
            end
            OPCODE_READ: begin
                data_words = count;
                for (int j = 0; j < count; j++) begin
                    if (!model_read(address + 16'(j), value)) begin
                        miss = 1'b1;
                    end
                    if (j < words.size()) begin
                        if (request_resync[id]) begin
                            if (int'(address) + j == 1) begin
                                readback[SEQ_ENABLE_INDEX] = {31'd0, words[j][0]};
                            end else if (int'(address) + j == 2) begin
                                readback[CORE_RESET_INDEX] = {31'd0, words[j][4]};
                            end else if (int'(address) + j >= UNIT_BASE
                                         && int'(address) + j < UNIT_BASE + UNIT_WORDS) begin
                                readback[int'(address) + j - UNIT_BASE] = words[j];
                            end
                        end else if (words[j] != value) begin
                            fail($sformatf("READ 0x%04x word %0d: got 0x%08x, expected 0x%08x", address, j,
                                words[j], value));
                        end
                    end
                end
                status = miss ? STATUS_ADDRESS : STATUS_OK;
            end
            OPCODE_TRACE_READ: begin
                data_words = 8 * count;
                for (int j = 0; j < 8 * count && j < words.size(); j++) begin
                    value = line_word((int'(address) + j / 8) % 2048, j % 8);
                    if (words[j] != value) begin
                        fail($sformatf("TRACE_READ 0x%04x word %0d: got 0x%08x, expected 0x%08x", address, j,
                            words[j], value));
                    end
                end
                status = address[15:11] != '0 ? STATUS_ADDRESS : STATUS_OK;
            end
            default: begin
                status = STATUS_OPCODE;
            end
        endcase
        expected_header = {opcode, 8'(data_words), status, address};
        if (header != expected_header) begin
            fail($sformatf("response header 0x%08x, expected 0x%08x", header, expected_header));
        end
        if (words.size() != data_words) begin
            fail($sformatf("response of %0d words, expected %0d", words.size(), data_words));
        end
        if (request_resync[id]) begin
            resync_left--;
            if (resync_left == 0) begin
                check_resync();
            end
        end
    endtask

    // After a debug reset the state must be the model with a prefix of the uncertain writes applied whole
    task automatic check_resync();
        bit matched;
        bit dummy;
        matched = 1'b0;
        for (int i = 0; i < MODEL_WORDS; i++) begin
            saved_model[i] = model[i];
        end
        for (int prefix = 0; prefix <= uncertain.size() && !matched; prefix++) begin
            for (int i = 0; i < MODEL_WORDS; i++) begin
                model[i] = saved_model[i];
            end
            for (int k = 0; k < prefix; k++) begin
                for (int j = 0; j < request_count[uncertain[k]]; j++) begin
                    dummy = model_write(request_address[uncertain[k]] + 16'(j), request_word[uncertain[k]][j+1]);
                end
            end
            matched = 1'b1;
            for (int i = 0; i < MODEL_WORDS; i++) begin
                if (model[i] != readback[i]) begin
                    matched = 1'b0;
                end
            end
            if (matched && prefix != 0 && prefix != uncertain.size()) begin
                partial_resyncs++;
            end
        end
        if (!matched) begin
            fail($sformatf("state after debug reset is no prefix of the %0d uncertain writes", uncertain.size()));
            for (int i = 0; i < MODEL_WORDS; i++) begin
                model[i] = readback[i];
            end
        end
        uncertain.delete();
    endtask

    task automatic finish_held();
        int id;
        if (!held_valid) begin
            return;
        end
        held_valid = 1'b0;
        if (outstanding.size() == 0) begin
            fail($sformatf("response 0x%08x with no request outstanding", held_header));
            return;
        end
        id = outstanding.pop_front();
        check_response(id, held_header, held_words);
    endtask

    task automatic take_notice(input bit [31:0] word);
        int lost;
        int id;
        bit [3:0] status;
        status = word[19:16];
        lost = int'(word[15:0]);
        notices++;
        // Core resets that meet during one closure share a notice, so notices never outnumber them.
        if (core_notices >= core_resets) begin
            fail($sformatf("unexpected reset notice 0x%08x", word));
        end
        core_notices++;
        if (word[27:20] != '0) begin
            fail($sformatf("reset notice 0x%08x with data words", word));
        end
        lost_total += lost;
        if (status == STATUS_CORE_RESET_CUT) begin
            saw_cut = 1'b1;
            expect_cut = 1'b0;
            cut_notices++;
            if (!held_valid || held_words.size() == 0 || held_words[held_words.size()-1] != FILLER_WORD) begin
                fail("notice with status 5 after a response without filler");
            end
            held_valid = 1'b0;
        end else if (status == STATUS_CORE_RESET) begin
            if (expect_cut) begin
                fail("notice with status 4 where a response was cut");
            end
            finish_held();
        end else begin
            fail($sformatf("reset notice 0x%08x with status %0d", word, status));
        end
        if (lost > outstanding.size()) begin
            fail($sformatf("notice loses %0d requests of %0d outstanding", lost, outstanding.size()));
            lost = outstanding.size();
        end
        for (int k = 0; k < lost; k++) begin
            id = outstanding.pop_front();
        end
        model_reset();
        core_reset_pending = 1'b0;
    endtask

    task automatic receive(input bit [31:0] word);
        words_received++;
        if (!rx_busy) begin
            // A request with opcode 0xF is answered with opcode 0xF and status 2, so only the
            // status tells its response from a reset notice.
            if (word[31:28] == OPCODE_NOTICE && word[19:16] != STATUS_OPCODE) begin
                take_notice(word);
                return;
            end
            finish_held();
            rx_header = word;
            rx_words.delete();
            rx_left = int'(word[27:20]);
            rx_busy = rx_left != 0;
            if (!rx_busy) begin
                held_header = rx_header;
                held_words.delete();
                held_valid = 1'b1;
            end
        end else begin
            rx_words.push_back(word);
            rx_left--;
            if (rx_left == 0) begin
                rx_busy = 1'b0;
                held_header = rx_header;
                held_words = rx_words;
                held_valid = 1'b1;
            end
        end
    endtask

    // Host sender: holds valid and data until the word moves
    int current = -1;
    int current_word = 0;

    always @(posedge dbg_clk) begin
        if (host_reset) begin
            link_in_valid <= 1'b0;
            current = -1;
        end else begin
            if (link_in_valid && link_in_ready) begin
                words_accepted++;
                if (current_word == 0) begin
                    outstanding.push_back(current);
                end
                current_word++;
                if (current_word == request_words[current]) begin
                    current = -1;
                end
            end
            if (!(link_in_valid && !link_in_ready)) begin
                if (current < 0 && send_queue.size() != 0) begin
                    current = send_queue.pop_front();
                    current_word = 0;
                end
                if (current >= 0 && ($urandom % 100) >= gap_percent) begin
                    link_in_valid <= 1'b1;
                    link_in_data <= request_word[current][current_word];
                end else begin
                    link_in_valid <= 1'b0;
                end
            end
        end
    end

    // Host receiver
    always @(posedge dbg_clk) begin
        if (host_reset) begin
            link_out_ready <= 1'b0;
        end else begin
            if (link_out_valid && link_out_ready) begin
                receive(link_out_data);
                if (words_received == stop_after) begin
                    hold_ready_low = 1'b1;
                end
            end
            link_out_ready <= !hold_ready_low && ($urandom % 100) < ready_percent;
        end
    end

    // Link rules
    logic        offered_pending = 1'b0;
    logic [31:0] offered_data;
    logic        behind_before = 1'b0;
    logic        valid_before = 1'b0;
    logic [31:0] data_before;

    always @(posedge dbg_clk) begin
        if (!dbg_rst_n || dbg_rst[0]) begin
            offered_pending <= 1'b0;
        end else begin
            if (offered_pending && (!link_out_valid || link_out_data != offered_data)) begin
                fail("link_out word withdrawn or changed before it was taken");
            end
            offered_pending <= link_out_valid && !link_out_ready;
            offered_data <= link_out_data;
        end

        if (link_in_valid && link_in_ready && link_behind_reset) begin
            fail("link_in word taken while the logic behind the link is in reset");
        end
        if (u_link.request_push && u_link.debug_fifo_rst) begin
            fail("request word pushed into a FIFO half in reset");
        end
        if (u_link.fetch && (u_link.debug_fifo_rst || link_behind_reset)) begin
            fail("response word fetched from a FIFO in reset");
        end
        if (behind_before && link_behind_reset) begin
            if (link_out_valid && (!valid_before || link_out_data != data_before)) begin
                fail("new response word offered while the logic behind the link is in reset");
            end
        end
        if (link_behind_reset) begin
            behind_seen = 1'b1;
        end
        behind_before <= link_behind_reset;
        valid_before <= link_out_valid;
        data_before <= link_out_data;
    end

    // Reset sequence timeline, printed in cycles after the reset pin moved
    bit      timeline_on = 1'b0;
    realtime timeline_start;

    task automatic note(input string name, input logic value);
        realtime since;
        if (timeline_on) begin
            since = $realtime - timeline_start;
            $display("timeline: %s %b at %0.1f ns, %0.1f core and %0.1f dbg cycles", name, value, since / 1000.0,
                since / 952.0, since / 2857.0);
        end
    endtask

    always @(core_rst[0]) note("core reset tree", core_rst[0]);
    always @(dbg_rst[0]) note("debug reset tree", dbg_rst[0]);
    always @(u_link.close_request) note("close_request", u_link.close_request);
    always @(u_link.close_request_sync) note("close_request at dbg", u_link.close_request_sync);
    always @(u_link.close_ack) note("close_ack", u_link.close_ack);
    always @(u_link.close_ack_sync) note("close_ack at core", u_link.close_ack_sync);
    always @(u_link.clear_request) note("clear_request", u_link.clear_request);
    always @(u_link.clear_request_sync) note("clear_request at core", u_link.clear_request_sync);
    always @(u_link.debug_fifo_rst) note("debug FIFO halves reset", u_link.debug_fifo_rst);
    always @(link_behind_reset) note("link_behind_reset", link_behind_reset);
    always @(link_hold) note("link_hold", link_hold);
    always @(link_in_ready) note("link_in_ready", link_in_ready);
    always @(link_out_valid) note("link_out_valid", link_out_valid);

    // Reset drivers
    int reopen_worst = 0;

    task automatic core_reset_pulse(input int length);
        core_reset_pending = 1'b1;
        core_resets++;
        core_rst_n = 1'b0;
        #(length);
        core_rst_n = 1'b1;
    endtask

    task automatic host_debug_reset();
        host_reset = 1'b1;
        link_in_valid = 1'b0;
        link_out_ready = 1'b0;
        if (core_reset_pending) begin
            held_valid = 1'b0;
            outstanding.delete();
            uncertain.delete();
            model_reset();
            core_reset_pending = 1'b0;
            core_resets = 0;
            core_notices = 0;
        end else begin
            finish_held();
            foreach (outstanding[k]) begin
                if (request_opcode[outstanding[k]] == OPCODE_WRITE
                    && !(outstanding[k] == current && current_word < request_words[current])) begin
                    uncertain.push_back(outstanding[k]);
                end
            end
            outstanding.delete();
        end
        send_queue.delete();
        rx_busy = 1'b0;
        rx_left = 0;
    endtask

    task automatic queue_resync();
        int id;
        for (int i = 0; i < MODEL_WORDS; i++) begin
            readback[i] = model[i];
        end
        resync_left = 0;
        id = new_request(OPCODE_READ, 7, 16'h0000);
        request_resync[id] = 1'b1;
        send_queue.push_back(id);
        resync_left++;
        for (int b = 0; b < UNIT_WORDS; b += 16) begin
            id = new_request(OPCODE_READ, 16, 16'(UNIT_BASE + b));
            request_resync[id] = 1'b1;
            send_queue.push_back(id);
            resync_left++;
        end
    endtask

    // The host may go on sending for host_lag cycles after the pin falls, while the debug reset still
    // crosses its synchronizer.
    task automatic debug_reset_pulse(input int length, input bit measure, input int host_lag = 0);
        int cycles;
        realtime start;
        start = $realtime;
        dbg_rst_n = 1'b0;
        if (host_lag > 0) begin
            repeat (host_lag) @(posedge dbg_clk);
            @(negedge dbg_clk);
        end
        host_debug_reset();
        if ($realtime - start < length) begin
            #(length - ($realtime - start));
        end
        dbg_rst_n = 1'b1;

        // A pulse shorter than the synchronizer's delay ends before the ports show it, so the link is
        // judged only after the four edges of the reset's way in and one more, in which the late
        // synchronizer takes the pin.
        cycles = 0;
        while ($realtime - start < 5 * DEBUG_PERIOD) begin
            @(posedge dbg_clk);
            cycles++;
        end
        if (link_in_ready) begin
            fail("link_in_ready high five dbg cycles after the debug reset pin fell");
        end

        if (measure) begin
            while (!link_in_ready && cycles < 200) begin
                @(posedge dbg_clk);
                cycles++;
            end
            if (cycles > reopen_worst) begin
                reopen_worst = cycles;
            end
            if (cycles > REOPEN_LIMIT) begin
                fail($sformatf("link opened %0d dbg cycles after a debug reset", cycles));
            end
        end
        @(negedge dbg_clk);
        host_reset = 1'b0;
        queue_resync();
    endtask

    // Waits until every request has its response
    task automatic drain(input int limit);
        int cycles;
        cycles = 0;
        while ((send_queue.size() != 0 || current >= 0 || outstanding.size() != (held_valid ? 1 : 0) || rx_busy
                || core_reset_pending) && cycles < limit) begin
            @(posedge dbg_clk);
            cycles++;
        end
        repeat (40) @(posedge dbg_clk);
        finish_held();
        if (cycles >= limit || outstanding.size() != 0 || send_queue.size() != 0) begin
            fail($sformatf("no drain: %0d outstanding, %0d to send", outstanding.size(), send_queue.size()));
            outstanding.delete();
            send_queue.delete();
        end
        if (core_reset_pending) begin
            fail("core reset without a notice");
            core_reset_pending = 1'b0;
            model_reset();
        end
        if (resync_left != 0) begin
            fail("readback after a debug reset did not finish");
            resync_left = 0;
        end
    endtask

    // Traffic
    task automatic random_request();
        int kind;
        int count;
        int address;
        kind = $urandom % 100;
        count = 1 + $urandom % 16;
        if (kind < 30) begin
            address = UNIT_BASE + $urandom % UNIT_WORDS;
            if (($urandom % 8) != 0 && address + count > UNIT_BASE + UNIT_WORDS) begin
                address = UNIT_BASE + UNIT_WORDS - count;
            end
            send(OPCODE_WRITE, count, 16'(address));
        end else if (kind < 55) begin
            address = ($urandom % 8) == 0 ? $urandom % 16'h0400 : UNIT_BASE + $urandom % UNIT_WORDS;
            send(OPCODE_READ, count, 16'(address));
        end else if (kind < 68) begin
            address = ($urandom % 8) == 0 ? $urandom % 65536 : $urandom % 2048;
            send(OPCODE_TRACE_READ, 1 + $urandom % 3, 16'(address));
        end else if (kind < 76) begin
            address = $urandom % 13;
            send(address == 0 ? 4'h0 : 4'(address + 3), count, 16'($urandom));
        end else if (kind < 84) begin
            send(OPCODE_WRITE, 1, 16'h0001);
        end else if (kind < 90) begin
            send(OPCODE_WRITE, 2, 16'h0001);
        end else begin
            send(OPCODE_READ, 1 + $urandom % 9, 16'h0000);
        end
    endtask

    task automatic stream_writes(input int packets, input int first_block);
        for (int p = 0; p < packets; p++) begin
            send(OPCODE_WRITE, 16, 16'(UNIT_BASE + 16 * ((first_block + p) % (UNIT_WORDS / 16))));
        end
    endtask

    task automatic full_readback();
        for (int b = 0; b < UNIT_WORDS; b += 16) begin
            send(OPCODE_READ, 16, 16'(UNIT_BASE + b));
        end
        send(OPCODE_READ, 7, 16'h0000);
    endtask

    int trials = 0;
    int cut_trials = 0;

    initial begin
        string test;
        int seed;
        int offset;

        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        if ($test$plusargs("test_mode")) begin
            test_mode = 1'b1;
        end

        // Power-on with both resets
        model_reset();
        #(CORE_RESET_MIN + 5000);
        core_rst_n = 1'b1;
        #3100;
        dbg_rst_n = 1'b1;
        @(negedge dbg_clk);
        host_reset = 1'b0;

        // One core reset and one debug reset of minimum length on an idle link
        if (test == "timeline") begin
            gap_percent = 0;
            ready_percent = 100;
            repeat (20) @(posedge dbg_clk);
            #($urandom % DEBUG_PERIOD);
            $display("timeline: core_rst_n low for %0d ps", CORE_RESET_MIN);
            timeline_on = 1'b1;
            timeline_start = $realtime;
            core_reset_pending = 1'b1;
            core_resets++;
            core_rst_n = 1'b0;
            #(CORE_RESET_MIN);
            timeline_start = $realtime;
            $display("timeline: core_rst_n released");
            core_rst_n = 1'b1;
            drain(4000);
            timeline_on = 1'b0;
            repeat (20) @(posedge dbg_clk);
            #($urandom % DEBUG_PERIOD);
            $display("timeline: dbg_rst_n low for %0d ps", DEBUG_RESET_MIN);
            timeline_on = 1'b1;
            timeline_start = $realtime;
            host_debug_reset();
            dbg_rst_n = 1'b0;
            #(DEBUG_RESET_MIN);
            timeline_start = $realtime;
            $display("timeline: dbg_rst_n released");
            dbg_rst_n = 1'b1;
            repeat (30) @(posedge dbg_clk);
            timeline_on = 1'b0;
            host_reset = 1'b0;
            queue_resync();
            drain(4000);
        end

        // Random traffic with random back-pressure both ways
        if (test == "all" || test == "traffic") begin
            for (int p = 0; p < 400; p++) begin
                random_request();
            end
            gap_percent = 0;
            ready_percent = 100;
            repeat (60) random_request();
            drain(40000);
            gap_percent = 40;
            ready_percent = 30;
            for (int p = 0; p < 200; p++) begin
                random_request();
            end
            drain(40000);
            full_readback();
            drain(4000);
            $display("traffic: %0d requests", request_total);
        end

        // Core reset at every quarter dbg cycle across a streaming WRITE
        if (test == "all" || test == "core") begin
            gap_percent = 0;
            ready_percent = 100;
            for (int k = 0; k < 17 * 4; k++) begin
                stream_writes(6, k);
                send(OPCODE_READ, 4, 16'(UNIT_BASE));
                #(40 * DEBUG_PERIOD + k * DEBUG_PERIOD / 4);
                core_reset_pulse(CORE_RESET_MIN);
                stream_writes(2, k + 3);
                drain(4000);
                full_readback();
                drain(4000);
                trials++;
            end
            ready_percent = 60;
            gap_percent = 20;
            for (int k = 0; k < 24; k++) begin
                for (int p = 0; p < 12; p++) begin
                    random_request();
                end
                #(($urandom % 60) * DEBUG_PERIOD + $urandom % DEBUG_PERIOD);
                core_reset_pulse(CORE_RESET_MIN + $urandom % 20000);
                drain(8000);
                full_readback();
                drain(4000);
                trials++;
            end
            // Core resets shorter than the minimum still close and reopen the link in order
            gap_percent = 0;
            ready_percent = 100;
            for (int k = 0; k < 16; k++) begin
                stream_writes(4, k);
                #(30 * DEBUG_PERIOD + k * DEBUG_PERIOD / 3);
                core_reset_pulse(4000 + 400 * k);
                drain(4000);
                full_readback();
                drain(4000);
                trials++;
            end
            $display("core reset: %0d trials, %0d notices", trials, notices);
        end

        // Core reset in the middle of a response while the host holds link_out_ready low
        if (test == "all" || test == "cut") begin
            gap_percent = 0;
            ready_percent = 100;
            for (int k = 0; k < 32; k++) begin
                offset = k % 16;
                stop_after = words_received + offset;
                if (k < 16) begin
                    send(OPCODE_READ, 16, 16'(UNIT_BASE + 32));
                end else begin
                    send(OPCODE_TRACE_READ, 2, 16'h0100);
                end
                send(OPCODE_WRITE, 4, 16'(UNIT_BASE + 64));
                if (offset == 0) begin
                    hold_ready_low = 1'b1;
                end
                wait (hold_ready_low);
                @(posedge dbg_clk);
                while (!link_out_valid) begin
                    @(posedge dbg_clk);
                end
                expect_cut = 1'b1;
                behind_seen = 1'b0;
                #($urandom % DEBUG_PERIOD);
                core_reset_pulse(CORE_RESET_MIN);
                repeat (60) @(posedge dbg_clk);
                if (!behind_seen || link_behind_reset) begin
                    fail("logic behind the link was not reset and released while the host held the link");
                end
                if (!link_out_valid) begin
                    fail("offered word withdrawn during core reset");
                end
                stop_after = -1;
                hold_ready_low = 1'b0;
                drain(4000);
                if (!saw_cut) begin
                    fail("no status 5 notice after a cut response");
                end
                saw_cut = 1'b0;
                expect_cut = 1'b0;
                cut_trials++;
            end
            // A second core reset while the debug side waits on the host to complete the first
            for (int k = 0; k < 8; k++) begin
                int notices_before;
                notices_before = notices;
                stop_after = words_received + 1 + k;
                send(OPCODE_READ, 16, 16'(UNIT_BASE + 48));
                send(OPCODE_READ, 2, 16'(UNIT_BASE + 48));
                wait (hold_ready_low);
                @(posedge dbg_clk);
                while (!link_out_valid) begin
                    @(posedge dbg_clk);
                end
                expect_cut = 1'b1;
                #($urandom % DEBUG_PERIOD);
                core_reset_pulse(CORE_RESET_MIN);
                repeat (20 + k) @(posedge dbg_clk);
                core_reset_pulse(CORE_RESET_MIN);
                repeat (4 * k) @(posedge dbg_clk);
                stop_after = -1;
                hold_ready_low = 1'b0;
                drain(4000);
                if (notices != notices_before + 2 || saw_cut != 1'b1) begin
                    fail($sformatf("%0d notices after two core resets, cut %b", notices - notices_before,
                        saw_cut));
                end
                saw_cut = 1'b0;
                expect_cut = 1'b0;
                cut_trials++;
            end
            $display("cut response: %0d trials", cut_trials);
        end

        // Debug reset at every word of a WRITE and of a READ response
        if (test == "all" || test == "debug") begin
            gap_percent = 0;
            ready_percent = 100;
            for (int k = 0; k < 17; k++) begin
                send(OPCODE_READ, 2, 16'(UNIT_BASE));
                stream_writes(3, k);
                begin
                    int start_words;
                    start_words = words_accepted;
                    while (words_accepted < start_words + 1 + 17 + k) begin
                        @(posedge dbg_clk);
                    end
                end
                #($urandom % DEBUG_PERIOD);
                debug_reset_pulse(DEBUG_RESET_MIN, 1'b1);
                drain(4000);
                trials++;
            end
            for (int k = 0; k < 17; k++) begin
                send(OPCODE_WRITE, 16, 16'(UNIT_BASE + 16 * (k % 8)));
                send(OPCODE_READ, 16, 16'(UNIT_BASE + 16 * (k % 8)));
                send(OPCODE_TRACE_READ, 1, 16'(k));
                begin
                    int start_words;
                    start_words = words_received;
                    while (words_received < start_words + 1 + k) begin
                        @(posedge dbg_clk);
                    end
                end
                #($urandom % DEBUG_PERIOD);
                debug_reset_pulse(DEBUG_RESET_MIN, 1'b1);
                drain(4000);
                trials++;
            end
            // The last words of a WRITE arrive while the debug reset crosses its synchronizer. With a lag
            // of 5 the host offers words until the link itself stops taking them.
            for (int lag = 1; lag <= 5; lag++) begin
                for (int k = 10; k < (lag == 5 ? 45 : 17); k++) begin
                    send(OPCODE_READ, 1, 16'(UNIT_BASE));
                    stream_writes(3, k + lag);
                    begin
                        int start_words;
                        start_words = words_accepted;
                        while (words_accepted < start_words + 1 + 17 + (lag == 5 ? 9 + k % 7 : k - lag)) begin
                            @(posedge dbg_clk);
                        end
                    end
                    #($urandom % DEBUG_PERIOD);
                    debug_reset_pulse(DEBUG_RESET_MIN, 1'b1, lag);
                    drain(4000);
                    trials++;
                end
            end
            // The last word of a WRITE lands in the very cycle that the debug reset reaches the link: the
            // pin falls just after word 12, and the synchronizer and tree take four more edges.
            for (int k = 0; k < 40; k++) begin
                int start_words;
                start_words = words_accepted;
                stream_writes(1, k);
                while (words_accepted < start_words + 13) begin
                    @(posedge dbg_clk);
                    #1;
                end
                #(50 + $urandom % 200);
                debug_reset_pulse(DEBUG_RESET_MIN, 1'b1, 6);
                drain(4000);
                trials++;
            end
            // Debug resets shorter than the minimum, from one dbg cycle up, act as whole ones: the link
            // opens only once the core side has cleared its part, and no notice follows.
            for (int k = 0; k < 28; k++) begin
                for (int p = 0; p < 6; p++) begin
                    random_request();
                end
                #(($urandom % 20) * DEBUG_PERIOD + $urandom % DEBUG_PERIOD);
                debug_reset_pulse(DEBUG_PERIOD + k * DEBUG_PERIOD / 4, 1'b1);
                drain(8000);
                trials++;
            end
            ready_percent = 60;
            gap_percent = 20;
            for (int k = 0; k < 24; k++) begin
                for (int p = 0; p < 12; p++) begin
                    random_request();
                end
                #(($urandom % 60) * DEBUG_PERIOD + $urandom % DEBUG_PERIOD);
                debug_reset_pulse(DEBUG_RESET_MIN + $urandom % 20000, 1'b1, $urandom % 5);
                drain(8000);
                trials++;
            end
            $display("debug reset: worst reopening %0d dbg cycles after release", reopen_worst);
        end

        // Both resets, released in either order, and a debug reset inside a core reset
        if (test == "all" || test == "both") begin
            ready_percent = 70;
            gap_percent = 10;
            for (int k = 0; k < 24; k++) begin
                for (int p = 0; p < 10; p++) begin
                    random_request();
                end
                stream_writes(2, k);
                #(($urandom % 40) * DEBUG_PERIOD + $urandom % DEBUG_PERIOD);
                core_reset_pending = 1'b1;
                core_resets++;
                host_debug_reset();
                core_rst_n = 1'b0;
                dbg_rst_n = 1'b0;
                if (k % 3 == 0) begin
                    #(CORE_RESET_MIN);
                    core_rst_n = 1'b1;
                    #($urandom % 20000);
                    dbg_rst_n = 1'b1;
                end else if (k % 3 == 1) begin
                    #(CORE_RESET_MIN);
                    dbg_rst_n = 1'b1;
                    #($urandom % 20000);
                    core_rst_n = 1'b1;
                end else begin
                    #(CORE_RESET_MIN);
                    core_rst_n = 1'b1;
                    dbg_rst_n = 1'b1;
                end
                @(negedge dbg_clk);
                host_reset = 1'b0;
                queue_resync();
                drain(8000);
                trials++;
            end
            for (int k = 0; k < 16; k++) begin
                stream_writes(4, k);
                #(($urandom % 40) * DEBUG_PERIOD + $urandom % DEBUG_PERIOD);
                fork
                    core_reset_pulse(CORE_RESET_MIN + 10000);
                    begin
                        #(($urandom % 30000));
                        debug_reset_pulse(DEBUG_RESET_MIN, 1'b0);
                    end
                join
                drain(8000);
                trials++;
            end
            $display("both resets: %0d notices so far", notices);
        end

        if (errors == 0) begin
            $display("%0d requests, %0d trials, %0d notices (%0d after a cut response, %0d requests lost)",
                request_total, trials, notices, cut_notices, lost_total);
            $display("%0d debug resets left some uncertain writes done and later ones not", partial_resyncs);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(400_000_000);
        $error("watchdog");
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
