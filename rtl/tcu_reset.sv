// Reset synchronizer and registered reset tree of one clock domain
module tcu_reset #(
    parameter int REGIONS = 4
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               test_mode,
    output logic [REGIONS-1:0] rst
);

    logic rst_n_sync;
    logic rst_n_selected;

    tcu_sync u_sync (
        .clk      (clk),
        .rst      (1'b0),
        .async_in (rst_n),
        .sync_out (rst_n_sync)
    );

    tcu_reset_select u_select (
        .test_mode      (test_mode),
        .pin_n          (rst_n),
        .synchronized_n (rst_n_sync),
        .selected_n     (rst_n_selected)
    );

    // Tree, one register per region
    // The tree registers carry the reset itself, so they have none of their own.
    always_ff @(posedge clk) begin
        rst <= {REGIONS{~rst_n_selected}};
    end

endmodule
