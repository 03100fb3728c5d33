// Bench model of tcu_sync: a bit that changed within the last WINDOW before an edge is taken one edge
// late at random, as a first stage that goes metastable and settles to the old value would take it
`timescale 1ps/1ps
module tcu_sync #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    localparam realtime WINDOW = 400.0;

    logic [WIDTH-1:0] stage_0;
    logic [WIDTH-1:0] stage_1;
    realtime          changed_at [WIDTH];

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        initial changed_at[i] = 0.0;
        always @(async_in[i]) changed_at[i] = $realtime;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_0 <= RESET_VALUE;
            stage_1 <= RESET_VALUE;
        end else begin
            for (int i = 0; i < WIDTH; i++) begin
                if ($realtime - changed_at[i] >= WINDOW || ($urandom % 2) == 0) begin
                    stage_0[i] <= async_in[i];
                end
            end
            stage_1 <= stage_0;
        end
    end

    assign sync_out = stage_1;

endmodule
