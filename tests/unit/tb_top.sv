// Top-level smoke bench: register accesses over the link, and no unknown control output after reset
`timescale 1ps/1ps
module tb_top;
    import tcu_pkg::*;

    localparam int NUM_COMPARATORS = 24;
    localparam int CORE_RESET_MIN = 45712;

    logic                  core_clk = 1'b0;
    logic                  dbg_clk = 1'b0;
    logic                  core_rst_n = 1'b0;
    logic                  dbg_rst_n = 1'b0;
    logic [SLOTS-1:0]      ret_valid = '0;
    logic [GROUP_BITS-1:0] ret_record = '0;
    logic                  bp_req;
    logic [2:0]            bp_slot;
    logic                  link_in_valid = 1'b0;
    logic [31:0]           link_in_data = '0;
    logic                  link_in_ready;
    logic                  link_out_valid;
    logic [31:0]           link_out_data;
    logic                  link_out_ready = 1'b0;
    logic [23:0]           scan_out;

    always #476 core_clk = ~core_clk;

    initial begin
        #300;
        forever begin
            #1428 dbg_clk = 1'b1;
            #1429 dbg_clk = 1'b0;
        end
    end

    tcu #(
        .NUM_COMPARATORS (NUM_COMPARATORS)
    ) dut (
        .ret_valid      (ret_valid),
        .ret_record     (ret_record),
        .bp_req         (bp_req),
        .bp_slot        (bp_slot),
        .link_in_valid  (link_in_valid),
        .link_in_data   (link_in_data),
        .link_in_ready  (link_in_ready),
        .link_out_valid (link_out_valid),
        .link_out_data  (link_out_data),
        .link_out_ready (link_out_ready),
        .core_clk       (core_clk),
        .dbg_clk        (dbg_clk),
        .core_rst_n     (core_rst_n),
        .dbg_rst_n      (dbg_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        ('0),
        .scan_out       (scan_out)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $error("%0t: %s", $time, message);
    endtask

    // Retirement traffic, random from the first edge on
    always @(posedge core_clk) begin
        ret_valid <= 6'($urandom);
        for (int s = 0; s < SLOTS; s++) begin
            ret_record[64*s +: 64] <= {$urandom, $urandom};
        end
    end

    // Control outputs must be known once the reset trees have acted
    bit checking = 1'b0;

    always @(posedge core_clk) begin
        if (checking && ($isunknown(bp_req) || $isunknown(bp_slot))) begin
            fail($sformatf("unknown breakpoint output: bp_req %b bp_slot %b", bp_req, bp_slot));
        end
    end

    always @(posedge dbg_clk) begin
        if (checking && ($isunknown(link_in_ready) || $isunknown(link_out_valid))) begin
            fail($sformatf("unknown link output: link_in_ready %b link_out_valid %b", link_in_ready, link_out_valid));
        end
        if (checking && ($isunknown(scan_out) || scan_out != '0)) begin
            fail("scan_out is not 0");
        end
    end

    // Host: one request at a time
    logic [31:0] response [$];

    task automatic transfer(input logic [31:0] words [$]);
        int length;
        foreach (words[j]) begin
            link_in_valid <= 1'b1;
            link_in_data <= words[j];
            @(posedge dbg_clk);
            while (!link_in_ready) begin
                @(posedge dbg_clk);
            end
        end
        link_in_valid <= 1'b0;
        response.delete();
        link_out_ready <= 1'b1;
        length = 1;
        while (response.size() < length) begin
            @(posedge dbg_clk);
            if (link_out_valid && link_out_ready) begin
                response.push_back(link_out_data);
                if (response.size() == 1) begin
                    length = 1 + int'(link_out_data[27:20]);
                end
            end
        end
        link_out_ready <= 1'b0;
    endtask

    task automatic write_registers(input logic [15:0] address, input logic [31:0] data [$], input logic [3:0] status);
        logic [31:0] words [$];
        words.push_back({OPCODE_WRITE, 4'(data.size() - 1), 8'd0, address});
        foreach (data[j]) begin
            words.push_back(data[j]);
        end
        transfer(words);
        if (response[0] !== {OPCODE_WRITE, 8'd0, status, address}) begin
            fail($sformatf("WRITE 0x%04x: response 0x%08x", address, response[0]));
        end
    endtask

    task automatic read_check(input logic [15:0] address, input logic [31:0] expected [$], input logic [3:0] status);
        logic [31:0] words [$];
        words.push_back({OPCODE_READ, 4'(expected.size() - 1), 8'd0, address});
        transfer(words);
        if (response[0] !== {OPCODE_READ, 8'(expected.size()), status, address}) begin
            fail($sformatf("READ 0x%04x: header 0x%08x", address, response[0]));
        end
        foreach (expected[j]) begin
            if (response[j+1] !== expected[j]) begin
                fail($sformatf("READ 0x%04x word %0d: 0x%08x, expected 0x%08x", address + 16'(j), j,
                    response[j+1], expected[j]));
            end
        end
    endtask

    initial begin
        logic [31:0] words [$];

        #(CORE_RESET_MIN / 2);
        checking = 1'b1;
        #(CORE_RESET_MIN);
        core_rst_n = 1'b1;
        #5000;
        dbg_rst_n = 1'b1;
        @(posedge dbg_clk);
        while (!link_in_ready) begin
            @(posedge dbg_clk);
        end

        // ID, then comparator 0 and 5, an arc, counter 3 and CONTROL written and read back
        read_check(16'h0000, '{32'h5443_0100 | NUM_COMPARATORS}, STATUS_OK);
        write_registers(16'h0101, '{32'h1234_5678, 32'h9abc_def0, 32'h0f0f_0f0f, 32'hf0f0_f0f0}, STATUS_OK);
        read_check(16'h0101, '{32'h1234_5678, 32'h9abc_def0, 32'h0f0f_0f0f, 32'hf0f0_f0f0}, STATUS_OK);
        write_registers(16'h0129, '{32'h0000_0001, 32'h5555_aaaa}, STATUS_OK);
        read_check(16'h0129, '{32'h0000_0001, 32'h5555_aaaa}, STATUS_OK);
        write_registers(16'h0205, '{32'h001f_ffff}, STATUS_OK);
        read_check(16'h0205, '{32'h001f_ffff}, STATUS_OK);
        write_registers(16'h030e, '{32'hdead_beef}, STATUS_OK);
        read_check(16'h030e, '{32'hdead_beef}, STATUS_OK);
        write_registers(16'h0001, '{32'h0000_0001}, STATUS_OK);
        read_check(16'h0001, '{32'h0000_0001}, STATUS_OK);
        write_registers(16'h0001, '{32'h0000_0000}, STATUS_OK);

        // STATUS.CORE_RESET reads 1 after reset and clears on a write of 1
        transfer('{{OPCODE_READ, 4'd0, 8'd0, 16'h0002}});
        if (response[1][4] !== 1'b1) begin
            fail($sformatf("STATUS 0x%08x after reset", response[1]));
        end
        write_registers(16'h0002, '{32'h0000_0010}, STATUS_OK);
        transfer('{{OPCODE_READ, 4'd0, 8'd0, 16'h0002}});
        if (response[1][4] !== 1'b0) begin
            fail($sformatf("STATUS 0x%08x after clearing CORE_RESET", response[1]));
        end

        // Address errors and an unknown opcode
        read_check(16'h0007, '{32'h0}, STATUS_ADDRESS);
        write_registers(16'h0106, '{32'h1}, STATUS_ADDRESS);
        transfer('{{4'h9, 4'd0, 8'd0, 16'h0042}});
        if (response[0] !== {4'h9, 8'd0, STATUS_OPCODE, 16'h0042}) begin
            fail($sformatf("unknown opcode: response 0x%08x", response[0]));
        end

        // A trace read returns its eight words
        transfer('{{OPCODE_TRACE_READ, 4'd0, 8'd0, 16'h0005}});
        if (response[0] !== {OPCODE_TRACE_READ, 8'd8, STATUS_OK, 16'h0005} || response.size() != 9) begin
            fail($sformatf("TRACE_READ: header 0x%08x, %0d words", response[0], response.size()));
        end

        repeat (50) @(posedge dbg_clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(20_000_000);
        $error("watchdog");
        $finish;
    end

endmodule
