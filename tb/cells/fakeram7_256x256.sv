// Simulation model of the derivative's 256x256 trace SRAM macro: a write replaces the word, a read
// returns the old word one edge later, and the output is unknown after a cycle without enable, as
// the macro's timing view implies. The kit's SystemVerilog file of this macro is an empty module,
// and its Verilog model ORs a write into the old word.
module fakeram7_256x256 (
    output logic [255:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [255:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

    logic [255:0] memory [0:255];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
