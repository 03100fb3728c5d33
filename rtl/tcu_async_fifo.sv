// Asynchronous FIFO with Gray pointers. The storage and the write pointer run on the write clock and the
// read pointer on the read clock, and each pointer reaches the other side in Gray code through tcu_sync.
// Each side derives its own fill level, which errs towards full on the write side and towards empty on
// the read side. Push and pop are not checked against the levels, so the user pushes only with room and
// pops only with words present.
module tcu_async_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 16
) (
    input  logic                  scan_en,

    input  logic                  write_clk,
    input  logic                  write_rst,
    input  logic                  write_push,
    input  logic [WIDTH-1:0]      write_data,
    output logic [$clog2(DEPTH):0] write_level,

    input  logic                  read_clk,
    input  logic                  read_rst,
    input  logic                  read_pop,
    output logic [WIDTH-1:0]      read_data,
    output logic [$clog2(DEPTH):0] read_level
);

    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int LEVEL_BITS = ADDRESS_BITS + 1;

    if (DEPTH < 2 || DEPTH != (1 << ADDRESS_BITS)) begin : g_depth_check
        initial assert (0) else $error("DEPTH must be a power of two");
    end

    function automatic logic [LEVEL_BITS-1:0] to_gray(input logic [LEVEL_BITS-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [LEVEL_BITS-1:0] to_binary(input logic [LEVEL_BITS-1:0] gray);
        logic [LEVEL_BITS-1:0] binary;
        binary[LEVEL_BITS-1] = gray[LEVEL_BITS-1];
        for (int i = LEVEL_BITS - 2; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    logic [LEVEL_BITS-1:0] write_pointer;
    logic [LEVEL_BITS-1:0] write_pointer_next;
    logic [LEVEL_BITS-1:0] write_gray;
    logic [LEVEL_BITS-1:0] write_gray_sync;
    logic [LEVEL_BITS-1:0] read_pointer;
    logic [LEVEL_BITS-1:0] read_pointer_next;
    logic [LEVEL_BITS-1:0] read_gray;
    logic [LEVEL_BITS-1:0] read_gray_sync;
    logic [DEPTH-1:0][WIDTH-1:0] storage;

    // Each half has its own reset in its own domain, and the synchronizer of the other half's pointer
    // resets with it. We assume that both halves are held in reset together before either is released, as
    // the link's reset sequence guarantees, and they may then be released in either order. A half reset
    // alone moves its pointer back to zero, which is not a Gray step, so until the other half is reset too
    // its level means nothing and its user must not push or pop on it.

    // Write half
    assign write_pointer_next = write_pointer + 1'b1;

    always_ff @(posedge write_clk) begin
        if (write_rst) begin
            write_pointer <= '0;
            write_gray <= '0;
        end else if (write_push) begin
            write_pointer <= write_pointer_next;
            write_gray <= to_gray(write_pointer_next);
        end
    end

    // Storage
    // A word's gate is open while the write pointer stands at it, a registered enable, and the push
    // still selects the data. Gates opened by the push alone freed the select cells, and the placer filled
    // that space with the sequencer, away from its counters. The array is packed: unpacked and written
    // under a clock a word, it reads as a memory that the sign-off command's provers cannot model.
    for (genvar word = 0; word < DEPTH; word++) begin : g_word
        logic word_clk;

        tcu_clock_gate u_clock_gate (
            .clk         (write_clk),
            .enable      (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(word)),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            if (write_push) begin
                storage[word] <= write_data;
            end
        end
    end

    tcu_sync #(
        .WIDTH (LEVEL_BITS)
    ) u_read_gray_sync (
        .clk      (write_clk),
        .rst      (write_rst),
        .async_in (read_gray),
        .sync_out (read_gray_sync)
    );

    assign write_level = write_pointer - to_binary(read_gray_sync);

    // Read half
    // A word is used only once its write pointer has passed the synchronizer, so it is stable when read.
    assign read_pointer_next = read_pointer + 1'b1;

    always_ff @(posedge read_clk) begin
        if (read_rst) begin
            read_pointer <= '0;
            read_gray <= '0;
        end else if (read_pop) begin
            read_pointer <= read_pointer_next;
            read_gray <= to_gray(read_pointer_next);
        end
    end

    tcu_sync #(
        .WIDTH (LEVEL_BITS)
    ) u_write_gray_sync (
        .clk      (read_clk),
        .rst      (read_rst),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    assign read_level = to_binary(write_gray_sync) - read_pointer;
    assign read_data = storage[read_pointer[ADDRESS_BITS-1:0]];

endmodule
