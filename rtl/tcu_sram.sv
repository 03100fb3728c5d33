// One single-port trace SRAM of a bank: a 256x64 macro of one slice, or in the derivative `wide`
// (define TCU_WIDE) the bank's one 256x256 macro
module tcu_sram
    import tcu_pkg::*;
(
    input  logic                            clk,
    input  logic                            enable,
    input  logic                            write,
    input  logic [7:0]                      address,
    input  logic [LINE_BITS/SLICES-1:0]     write_data,
    output logic [LINE_BITS/SLICES-1:0]     read_data
);

`ifdef TCU_WIDE
    fakeram7_256x256 u_macro (
`else
    fakeram_256x64 u_macro (
`endif
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
