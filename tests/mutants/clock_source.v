// Core clock of the proofs: it changes at every step of the solver
module clock_source (
    output reg clk
);

    initial clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

endmodule
