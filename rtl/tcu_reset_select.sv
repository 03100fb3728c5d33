// Test-mode reset bypass, kept as kit cells
// Synthesis may build a plain select with a consensus term that lets the raw pin reach the reset
// tree even with test_mode held at 0, which the crossing check then reports as an unsynchronized
// reset. Two instantiated cells keep the pin's only path through a gate that test_mode closes.
module tcu_reset_select (
    input  logic test_mode,
    input  logic pin_n,
    input  logic synchronized_n,
    output logic selected_n
);

    logic functional_mode;

    INVx1_ASAP7_75t_R u_mode (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_R u_select (
        .A1 (test_mode),
        .A2 (pin_n),
        .B1 (functional_mode),
        .B2 (synchronized_n),
        .Y  (selected_n)
    );

endmodule
