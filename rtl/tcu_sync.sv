// Two-flop synchronizer
module tcu_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [WIDTH-1:0] stage_0;
    logic [WIDTH-1:0] stage_1;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_0 <= RESET_VALUE;
            stage_1 <= RESET_VALUE;
        end else begin
            stage_0 <= async_in;
            stage_1 <= stage_0;
        end
    end

    assign sync_out = stage_1;

endmodule
