// Unit bench of the trace buffer: line writes in order through two wraps, reads held until taken
module tb_trace_buffer;
    import tcu_pkg::*;

    localparam int READ_LATENCY = 3;
    localparam int WRITES = 5000;

    logic clk;
    logic rst;
    logic line_valid;
    logic [LINE_NUMBER_BITS-1:0] line_number;
    logic [LINE_BITS-1:0] line_data;
    logic read_request;
    logic [LINE_NUMBER_BITS-1:0] read_line;
    logic read_accept;
    logic read_valid;
    logic [LINE_BITS-1:0] read_data;

    tcu_trace_buffer u_trace_buffer (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .line_valid   (line_valid),
        .line_number  (line_number),
        .line_data    (line_data),
        .read_request (read_request),
        .read_line    (read_line),
        .read_accept  (read_accept),
        .read_valid   (read_valid),
        .read_data    (read_data)
    );

    initial clk = 1'b0;

    always #5 clk = ~clk;

    // Expected contents, as written into the macros one cycle after line_valid
    logic [LINE_BITS-1:0] contents [2048];
    bit written [2048];

    int errors;
    int checks;
    int reads_taken;
    int waits;
    int longest_wait;
    int cycle;
    logic [LINE_BITS-1:0] expected [$];
    int due [$];
    int edges [BANKS];
    int accesses [BANKS];

    task automatic fail(input string message);
        errors++;
        if (errors <= 10) begin
            $error("cycle %0d: %s", cycle, message);
        end
    endtask

    // Bank clock edges against the accesses of the cycle before
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_count
        always @(posedge u_trace_buffer.g_bank[bank].bank_clock) begin
            edges[bank]++;
        end
    end

    logic write_due;
    logic read_accept_last;
    logic [LINE_NUMBER_BITS-1:0] write_line_due;
    logic [LINE_BITS-1:0] write_data_due;

    always @(posedge clk) begin
        cycle++;
        if (!rst) begin
            // The access registers load now, and the macros act at the next edge.
            if (line_valid) begin
                accesses[line_number[2:0]]++;
            end
            if (read_request && read_accept) begin
                accesses[read_line[2:0]]++;
            end
            if (write_due) begin
                contents[write_line_due] = write_data_due;
                written[write_line_due] = 1'b1;
            end

            // Accept rule
            checks++;
            if (read_request && read_accept == (line_valid && line_number[2:0] == read_line[2:0])) begin
                fail($sformatf("read_accept %0d for bank %0d with a write to bank %0d (%0d)", read_accept,
                               read_line[2:0], line_number[2:0], line_valid));
            end
            if (!read_request && read_accept) begin
                fail("read_accept without a request");
            end

            // Reads take the contents at the macro access, the cycle after they are taken; a write of
            // that cycle goes to another bank.
            if (read_request && read_accept) begin
                reads_taken++;
                expected.push_back(written[read_line] ? contents[read_line] : 'x);
                due.push_back(cycle + READ_LATENCY);
            end
            if (read_valid) begin
                if (due.size() == 0) begin
                    fail("read_valid with no read taken");
                end else begin
                    logic [LINE_BITS-1:0] want;
                    int when;
                    want = expected.pop_front();
                    when = due.pop_front();
                    checks++;
                    if (when != cycle) begin
                        fail($sformatf("read data %0d cycles after the read was taken", READ_LATENCY + cycle - when));
                    end
                    if (!$isunknown(want) && read_data !== want) begin
                        fail($sformatf("read data %h, expected %h", read_data, want));
                    end
                end
            end
        end
        read_accept_last <= read_accept;
        write_due <= line_valid && !rst;
        write_line_due <= line_number;
        write_data_due <= line_data;
    end

    // Stimulus
    initial begin
        int line;
        int held;
        errors = 0;
        checks = 0;
        reads_taken = 0;
        waits = 0;
        longest_wait = 0;
        cycle = 0;
        rst = 1'b1;
        line_valid = 1'b0;
        line_number = '0;
        line_data = '0;
        read_request = 1'b0;
        read_line = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            accesses[bank] = 0;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        for (int bank = 0; bank < BANKS; bank++) begin
            edges[bank] = 0;
        end
        line = 0;
        held = 0;
        while (line < WRITES) begin
            @(negedge clk);

            // Line writes at one a cycle most of the time
            line_valid = ($urandom_range(0, 9) < 8);
            if (line_valid) begin
                line_number = LINE_NUMBER_BITS'(line);
                for (int word = 0; word < LINE_BITS / 32; word++) begin
                    line_data[32*word +: 32] = $urandom();
                end
                line++;
            end else begin
                line_number = LINE_NUMBER_BITS'($urandom());
                line_data = 'x;
            end

            // Reads near the write pointer, held until taken
            if (read_request && !read_accept_last) begin
                held++;
            end else begin
                held = 0;
                read_request = ($urandom_range(0, 2) != 0);
                if ($urandom_range(0, 3) == 0) begin
                    read_line = LINE_NUMBER_BITS'($urandom());
                end else begin
                    read_line = LINE_NUMBER_BITS'(line + $urandom_range(0, 3) - 3);
                end
            end
            if (held > longest_wait) begin
                longest_wait = held;
            end
            if (held > 0) begin
                waits++;
            end
        end
        @(negedge clk);
        line_valid = 1'b0;
        read_request = 1'b0;
        repeat (8) @(negedge clk);

        for (int bank = 0; bank < BANKS; bank++) begin
            checks++;
            if (edges[bank] != accesses[bank]) begin
                fail($sformatf("bank %0d clock rose %0d times for %0d accesses", bank, edges[bank], accesses[bank]));
            end
        end
        checks++;
        if (longest_wait > 1) begin
            fail($sformatf("a read waited %0d cycles", longest_wait));
        end
        checks++;
        if (due.size() != 0) begin
            fail($sformatf("%0d reads never returned", due.size()));
        end
        $display("trace buffer: %0d lines written, %0d reads, %0d waited a cycle, %0d checks", line, reads_taken, waits, checks);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
