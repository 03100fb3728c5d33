// The top-level bench under a top of its own, which makes the deposit that its lost_saturation run asks for
module tb_lost_preload;

    tcu_tb bench ();

    // A deposit, not a drive: the register keeps the count once released and counts on from it.
    always @(negedge bench.core_clk) begin
        if (bench.preload_request && !bench.preload_done) begin
            force bench.dut.u_packer.lost_records = bench.preload_lost;
            release bench.dut.u_packer.lost_records;
            bench.preload_done = 1'b1;
        end
    end

endmodule
