// Bench stand-in for a unit with registers: WORDS read-write registers from BASE, reset to 0
module tb_register_unit #(
    parameter int BASE = 'h100,
    parameter int WORDS = 128
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        bus_valid,
    input  logic        bus_write,
    input  logic [15:0] bus_address,
    input  logic [31:0] bus_wdata,
    output logic [31:0] bus_rdata,
    output logic        bus_hit
);

    logic [31:0] registers [WORDS];
    logic        selected;
    int          index;

    assign selected = bus_valid && int'(bus_address) >= BASE && int'(bus_address) < BASE + WORDS;
    assign index = int'(bus_address) - BASE;

    always_ff @(posedge clk) begin
        if (rst) begin
            for (int i = 0; i < WORDS; i++) begin
                registers[i] <= '0;
            end
            bus_rdata <= '0;
            bus_hit <= 1'b0;
        end else begin
            bus_hit <= selected;
            bus_rdata <= selected && !bus_write ? registers[index] : '0;
            if (selected && bus_write) begin
                registers[index] <= bus_wdata;
            end
        end
    end

endmodule
