// Scan shift of the routed netlist: a pattern through every chain, checked at every scan_out
`timescale 1ns / 1ps

module tb_scan;

    `include "scan_chains.svh"

    localparam int MARKER_BITS = 16;
    localparam int PATTERN_BITS = 64;
    localparam logic [MARKER_BITS-1:0] MARKER = 16'b1110_1101_0010_0000;

    // Shift pattern: the marker, then 0011 repeated
    function automatic logic pattern_bit(int index);
        if (index < 0 || index >= PATTERN_BITS) begin
            return 1'b0;
        end
        if (index < MARKER_BITS) begin
            return MARKER[MARKER_BITS-1-index];
        end
        return index[1];
    endfunction

    function automatic int longest();
        int length = 0;
        foreach (LENGTH[chain]) begin
            if (LENGTH[chain] > length) begin
                length = LENGTH[chain];
            end
        end
        return length;
    endfunction

    // Long enough to see a chain of up to the stitch limit, or one a little longer than expected
    localparam int MAX_LENGTH = 800;
    localparam int CYCLES = (longest() > MAX_LENGTH ? longest() : MAX_LENGTH) + PATTERN_BITS + 32;

    logic              core_clk;
    logic              dbg_clk;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    logic observed [CHAINS][CYCLES];

    // Clocks
    // Both run at 10 ns and in phase, so that one edge schedule serves the core and debug chains.
    initial begin
        core_clk = 1'b0;
        forever #5 core_clk = ~core_clk;
    end

    initial begin
        dbg_clk = 1'b0;
        forever #5 dbg_clk = ~dbg_clk;
    end

    // Shift mode. In test mode the reset pins drive the reset trees' D inputs directly, and with
    // scan_en high those registers shift like every other, so the pins are held inactive.
    tcu dut (
        .core_clk       (core_clk),
        .dbg_clk        (dbg_clk),
        .core_rst_n     (1'b1),
        .dbg_rst_n      (1'b1),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .ret_valid      ('0),
        .ret_record     ('0),
        .link_in_valid  (1'b0),
        .link_in_data   ('0),
        .link_out_ready (1'b0),
        .bp_req         (),
        .bp_slot        (),
        .link_in_ready  (),
        .link_out_valid (),
        .link_out_data  ()
    );

    // Shift: scan_out is sampled and scan_in driven while the clocks are low
    initial begin
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                observed[chain][cycle] = scan_out[chain];
            end
            scan_in = {CHAINS{pattern_bit(cycle)}};
        end
        check();
        $finish;
    end

    // The pattern at a given delay and polarity
    function automatic bit seen_at(int chain, int delay, bit inverted);
        for (int index = 0; index < PATTERN_BITS; index++) begin
            if (delay + index >= CYCLES || observed[chain][delay + index] !== (pattern_bit(index) ^ inverted)) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // A chain of LENGTH flops puts the pattern's first bit out at sample LENGTH.
    task automatic check();
        int passed = 0;
        int failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string expected = $sformatf("length %0d, %s", LENGTH[chain], INVERTED[chain] ? "inverted" : "true");
            string found = "no pattern";
            if (seen_at(chain, LENGTH[chain], INVERTED[chain])) begin
                $display("chain %0d: %s, passed", chain, expected);
                passed++;
                continue;
            end
            for (int delay = 0; delay < CYCLES; delay++) begin
                for (int polarity = 0; polarity < 2; polarity++) begin
                    if (seen_at(chain, delay, polarity[0])) begin
                        found = $sformatf("length %0d, %s", delay, polarity[0] ? "inverted" : "true");
                    end
                end
            end
            $error("chain %0d: expected %s, seen %s", chain, expected, found);
            failed++;
        end
        $display("scan: %0d passed, %0d failed", passed, failed);
    endtask

endmodule
