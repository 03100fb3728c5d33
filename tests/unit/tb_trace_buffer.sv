// Unit bench of the trace buffer, on the base or on the derivative `wide` (define TCU_WIDE)
module tb_trace_buffer;
    import tcu_pkg::*;

    // The derivative merges its channel words in one more stage.
`ifdef TCU_WIDE
    localparam int READ_LATENCY = 4;
`else
    localparam int READ_LATENCY = 3;
`endif
    localparam int WRITES = 5000;
    localparam int LINES = 1 << LINE_NUMBER_BITS;
    localparam int KINDS = 3;
    localparam int ROUNDS = 4;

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
    logic [LINE_BITS-1:0] contents [LINES];
    bit written [LINES];

    string test_name;
    int errors;
    int test_errors;
    int checks;
    int reads_taken;
    int waits;
    int longest_wait;
    int cycle;
    logic [LINE_BITS-1:0] expected [$];
    int due [$];
    int tags [$];
    int edges [BANKS];
    int accesses [BANKS];

    task automatic fail(input string message);
        errors++;
        test_errors++;
        if (test_errors <= 10) begin
            $display("ERROR: %s, cycle %0d: %s", test_name, cycle, message);
        end
    endtask

    // Bank clock edges against the accesses of the cycle before
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_count
        always @(posedge u_trace_buffer.g_bank[bank].bank_clock) begin
            edges[bank]++;
        end
    end

    // Rotation sweep bookkeeping, by kind of line read, write phase and read bank. A tag follows each
    // read taken in the sweep to its data check: retry * 512 + kind * 64 + phase * 8 + bank, or -1.
    logic sweep;
    int read_kind;
    int refused [KINDS][BANKS][BANKS];
    int verified [KINDS][BANKS][BANKS];
    int refusals;
    int retries_verified;
    int sweep_gaps;
    logic refused_last;
    logic [LINE_NUMBER_BITS-1:0] refused_line;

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

            // Sweep cycles must carry a line write.
            if (sweep && !line_valid) begin
                sweep_gaps++;
            end
            if (sweep && read_request && !read_accept) begin
                refused[read_kind][line_number[2:0]][read_line[2:0]]++;
                refusals++;
            end

            // Reads take the contents at the macro access, the cycle after they are taken; a write of
            // that cycle goes to another bank.
            if (read_request && read_accept) begin
                reads_taken++;
                expected.push_back(written[read_line] ? contents[read_line] : 'x);
                due.push_back(cycle + READ_LATENCY);
                if (sweep) begin
                    if (!written[read_line]) begin
                        fail($sformatf("sweep read of line %0d, which was never written", read_line));
                    end
                    tags.push_back((refused_last && read_line == refused_line) * 512 + read_kind * 64
                                   + line_number[2:0] * 8 + read_line[2:0]);
                end else begin
                    tags.push_back(-1);
                end
            end
            if (read_valid) begin
                if (due.size() == 0) begin
                    fail("read_valid with no read taken");
                end else begin
                    logic [LINE_BITS-1:0] want;
                    int when;
                    int tag;
                    want = expected.pop_front();
                    when = due.pop_front();
                    tag = tags.pop_front();
                    checks++;
                    if (when != cycle) begin
                        fail($sformatf("read data %0d cycles after the read was taken", READ_LATENCY + cycle - when));
                    end else if (!$isunknown(want) && read_data !== want) begin
                        if (tag >= 0) begin
                            fail($sformatf("read of bank %0d taken with the write to bank %0d: data %h, expected %h",
                                           tag % 8, tag / 8 % 8, read_data, want));
                        end else begin
                            fail($sformatf("read data %h, expected %h", read_data, want));
                        end
                    end else if (tag >= 0) begin
                        verified[tag / 64 % 8][tag / 8 % 8][tag % 8]++;
                        if (tag >= 512) begin
                            retries_verified++;
                        end
                    end
                end
            end
        end
        refused_last <= sweep && read_request && !read_accept;
        refused_line <= read_line;
        read_accept_last <= read_accept;
        write_due <= line_valid && !rst;
        write_line_due <= line_number;
        write_data_due <= line_data;
    end

    task automatic offer_line(input int line);
        line_valid = 1'b1;
        line_number = LINE_NUMBER_BITS'(line);
        for (int word = 0; word < LINE_BITS / 32; word++) begin
            line_data[32*word +: 32] = $urandom();
        end
    endtask

    task automatic stop(input int cycles);
        @(negedge clk);
        line_valid = 1'b0;
        read_request = 1'b0;
        repeat (cycles) @(negedge clk);
    endtask

    // Random traffic: line writes in order through two wraps, reads near the write pointer held until
    // taken
    task automatic random_test();
        int line;
        int held;
        test_name = "random";
        test_errors = 0;
        line = 0;
        held = 0;
        while (line < WRITES) begin
            @(negedge clk);

            // Line writes at one a cycle most of the time
            if ($urandom_range(0, 9) < 8) begin
                offer_line(line);
                line++;
            end else begin
                line_valid = 1'b0;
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
        stop(8);

        checks++;
        if (longest_wait > 1) begin
            fail($sformatf("a read waited %0d cycles", longest_wait));
        end
        $display("random: %0d lines written, %0d reads, %0d waited a cycle, %0d errors", line, reads_taken, waits,
                 test_errors);
    endtask

    // Rotation sweep: one line write every cycle, and in each round and for each kind of line, a read of
    // every bank at every write phase. A read of the bank being written is refused and held into the next
    // cycle, where it reads the bank written the cycle before. The line read in bank b at offset o = b - phase
    // (mod 8) from the line L being written is, by kind:
    //   0  the newest line of the bank: L - 8 + o, or L itself for o = 0
    //   1  the next line of the bank, which still holds the line of the last wrap: L + o, or L + 8 for o = 0
    //   2  a random address of the bank
    task automatic rotation_test();
        int line;
        int reads_before;
        int cycles;
        bit pending [BANKS][BANKS];
        int left;
        int choices [$];
        int phase;
        int bank;
        int offset;
        int target;
        int round;
        int kind;
        test_name = "rotation";
        test_errors = 0;
        reads_before = reads_taken;
        cycles = 0;
        line = 0;

        // One whole wrap at full rate first, so that every line has known contents
        repeat (LINES + BANKS) begin
            @(negedge clk);
            offer_line(line);
            line++;
            read_request = 1'b0;
        end

        sweep = 1'b1;
        round = 0;
        kind = 0;
        foreach (pending[write_bank, read_bank]) begin
            pending[write_bank][read_bank] = 1'b1;
        end
        left = BANKS * BANKS;
        while (round < ROUNDS && cycles < 100_000) begin
            @(negedge clk);
            cycles++;
            phase = line % BANKS;
            offer_line(line);
            if (read_request && !read_accept_last) begin
                // The refused read stays on the port.
            end else begin
                choices.delete();
                for (int candidate = 0; candidate < BANKS; candidate++) begin
                    if (pending[phase][candidate]) begin
                        choices.push_back(candidate);
                    end
                end
                if (choices.size() == 0) begin
                    read_request = 1'b0;
                end else begin
                    bank = choices[$urandom_range(0, choices.size() - 1)];
                    offset = (bank - phase + BANKS) % BANKS;
                    case (kind)
                        0: target = offset == 0 ? line : line - BANKS + offset;
                        1: target = offset == 0 ? line + BANKS : line + offset;
                        default: target = $urandom_range(0, BANK_WORDS - 1) * BANKS + bank;
                    endcase
                    read_request = 1'b1;
                    read_kind = kind;
                    read_line = LINE_NUMBER_BITS'((target + LINES) % LINES);
                    pending[phase][bank] = 1'b0;
                    left--;
                end
            end
            line++;

            // Next kind, or next round
            if (left == 0) begin
                kind++;
                if (kind == KINDS) begin
                    kind = 0;
                    round++;
                end
                foreach (pending[write_bank, read_bank]) begin
                    pending[write_bank][read_bank] = 1'b1;
                end
                left = BANKS * BANKS;
            end
        end

        // A last refused read is taken in one more cycle of writes.
        @(negedge clk);
        if (read_request && !read_accept_last) begin
            offer_line(line);
            line++;
            @(negedge clk);
        end
        sweep = 1'b0;
        line_valid = 1'b0;
        read_request = 1'b0;
        repeat (8) @(negedge clk);

        // Every phase and bank in every round: refused for the bank being written, else data checked
        checks++;
        if (cycles >= 100_000) begin
            fail("the sweep did not cover every phase and bank");
        end
        checks++;
        if (sweep_gaps != 0) begin
            fail($sformatf("%0d sweep cycles without a line write", sweep_gaps));
        end
        for (int kind = 0; kind < KINDS; kind++) begin
            for (int write_bank = 0; write_bank < BANKS; write_bank++) begin
                for (int read_bank = 0; read_bank < BANKS; read_bank++) begin
                    checks++;
                    if (read_bank == write_bank && refused[kind][write_bank][read_bank] < ROUNDS) begin
                        fail($sformatf("kind %0d: %0d refusals of bank %0d with its own write, expected %0d", kind,
                                       refused[kind][write_bank][read_bank], read_bank, ROUNDS));
                    end
                    if (read_bank != write_bank && verified[kind][write_bank][read_bank] < ROUNDS) begin
                        fail($sformatf("kind %0d: %0d correct reads of bank %0d with the write to bank %0d, %s %0d",
                                       kind, verified[kind][write_bank][read_bank], read_bank, write_bank,
                                       "expected", ROUNDS));
                    end
                end
            end
        end
        checks++;
        if (retries_verified != refusals) begin
            fail($sformatf("%0d refused reads, %0d of them taken and correct in the next cycle", refusals,
                           retries_verified));
        end
        $display("rotation: %0d cycles of full-rate writes, %0d reads, %0d refused and taken a cycle later, %0d errors",
                 cycles, reads_taken - reads_before, refusals, test_errors);
    endtask

    // Stimulus
    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) begin
            test = "all";
        end
        errors = 0;
        checks = 0;
        reads_taken = 0;
        waits = 0;
        longest_wait = 0;
        cycle = 0;
        refusals = 0;
        retries_verified = 0;
        sweep_gaps = 0;
        sweep = 1'b0;
        read_kind = 0;
        test_name = "reset";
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

        $display("trace buffer: banks of %0d macros", SLICES);
        if (test == "all" || test == "random") begin
            random_test();
        end
        if (test == "all" || test == "rotation") begin
            rotation_test();
        end
        if (test != "all" && test != "random" && test != "rotation") begin
            fail($sformatf("no test %s", test));
        end

        // Whole run
        test_name = "end";
        test_errors = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
            checks++;
            if (edges[bank] != accesses[bank]) begin
                fail($sformatf("bank %0d clock rose %0d times for %0d accesses", bank, edges[bank], accesses[bank]));
            end
        end
        checks++;
        if (due.size() != 0) begin
            fail($sformatf("%0d reads never returned", due.size()));
        end
        $display("%0d checks", checks);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
