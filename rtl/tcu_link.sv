// Debug link and link reset control. On dbg_clk the link runs both handshakes from registered outputs,
// follows the position in the current request and response packet, counts the requests owed a response
// and holds the debug halves of both FIFOs. On core_clk a small controller resets the logic behind the
// link (packet decoder, read engine, core FIFO halves) in step with the debug side, through three
// synchronized levels: close_request from the core side, close_ack and clear_request from the debug side.
module tcu_link
    import tcu_pkg::*;
#(
    parameter int REQUEST_DEPTH = 32,
    parameter int RESPONSE_DEPTH = 16
) (
    // Debug side
    input  logic                             dbg_clk,
    input  logic                             dbg_rst,
    input  logic                             link_in_valid,
    input  logic [31:0]                      link_in_data,
    output logic                             link_in_ready,
    output logic                             link_out_valid,
    output logic [31:0]                      link_out_data,
    input  logic                             link_out_ready,

    // Core side
    input  logic                             core_clk,
    input  logic                             core_rst,
    output logic [31:0]                      request_data,
    output logic                             request_valid,
    output logic [$clog2(REQUEST_DEPTH):0]   request_level,
    input  logic                             request_pop,
    input  logic [31:0]                      response_data,
    input  logic                             response_push,
    output logic [$clog2(RESPONSE_DEPTH):0]  response_level,
    input  logic                             write_active,
    output logic                             link_hold,
    output logic                             link_behind_reset,

    // Test
    input  logic                             scan_en
);

    localparam int REQUEST_LEVEL_BITS = $clog2(REQUEST_DEPTH) + 1;
    localparam int RESPONSE_LEVEL_BITS = $clog2(RESPONSE_DEPTH) + 1;

    // At most 50 requests are owed a response (32 in the request FIFO, one executing, 16 in the
    // response FIFO and one on the link), so six bits hold the count.
    localparam int OUTSTANDING_BITS = 6;

    // Crossing levels
    logic close_request;
    logic close_request_sync;
    logic close_ack;
    logic close_ack_sync;
    logic clear_request;
    logic clear_request_sync;

    tcu_sync u_close_request_sync (
        .clk      (dbg_clk),
        .rst      (1'b0),
        .async_in (close_request),
        .sync_out (close_request_sync)
    );

    tcu_sync u_close_ack_sync (
        .clk      (core_clk),
        .rst      (1'b0),
        .async_in (close_ack),
        .sync_out (close_ack_sync)
    );

    tcu_sync u_clear_request_sync (
        .clk      (core_clk),
        .rst      (1'b0),
        .async_in (clear_request),
        .sync_out (clear_request_sync)
    );

    // Core side: link reset controller
    // A core reset raises close_request, and the logic behind the link is reset only once close_ack shows
    // the debug side closed with its FIFO halves in reset. It is released again before close_request falls.
    // A debug reset arrives as clear_request and is answered in the same way, once a WRITE that is being
    // executed has finished.
    typedef enum logic [1:0] {
        CORE_OPEN,
        CORE_CLOSING,
        CORE_BEHIND,
        CORE_RELEASE
    } core_state_t;

    core_state_t core_state;
    core_state_t core_state_next;

    always_comb begin
        core_state_next = core_state;
        case (core_state)
            CORE_OPEN: begin
                if (core_rst || clear_request_sync) begin
                    core_state_next = CORE_CLOSING;
                end
            end
            CORE_CLOSING: begin
                if (close_ack_sync && !write_active) begin
                    core_state_next = CORE_BEHIND;
                end
            end
            CORE_BEHIND: begin
                if (!core_rst && !clear_request_sync) begin
                    core_state_next = CORE_RELEASE;
                end
            end
            CORE_RELEASE: begin
                if (core_rst || clear_request_sync) begin
                    core_state_next = CORE_CLOSING;
                end else if (!close_ack_sync) begin
                    core_state_next = CORE_OPEN;
                end
            end
        endcase

        if (core_rst && close_ack_sync) begin
            core_state_next = CORE_BEHIND;
        end
    end

    // The controller is the reset of the logic behind the link, so it has no reset of its own. A core
    // reset with the debug side closed brings it to CORE_BEHIND from any state, which is how it starts
    // at power-on, when both resets are applied.
    always_ff @(posedge core_clk) begin
        core_state <= core_state_next;
        close_request <= core_state_next == CORE_CLOSING || core_state_next == CORE_BEHIND;
        link_behind_reset <= core_state_next == CORE_BEHIND;
        link_hold <= core_state_next != CORE_OPEN;
    end

    // Debug side: state
    // After a core reset the debug side stays closed until close_request falls. It then completes a cut
    // response with filler, takes and discards the rest of a cut request, sends the reset notice and
    // reopens. After a debug reset it waits for close_request to rise and fall, and sends no notice.
    typedef enum logic [1:0] {
        LINK_OPEN,
        LINK_CLOSED,
        LINK_COMPLETE,
        LINK_CLEAR
    } link_state_t;

    link_state_t                     link_state;
    link_state_t                     link_state_next;
    logic                            debug_rst_delayed;
    logic                            debug_fifo_rst;
    logic [4:0]                      request_left;
    logic [4:0]                      request_left_next;
    logic [7:0]                      response_left;
    logic [OUTSTANDING_BITS-1:0]     outstanding;
    logic                            link_out_last;
    logic                            notice_pending;
    logic                            notice_cut;
    logic                            reclose;
    logic [REQUEST_LEVEL_BITS-1:0]   request_write_level;
    logic [RESPONSE_LEVEL_BITS-1:0]  response_read_level;
    logic [31:0]                     response_read_data;

    logic in_take;
    logic in_header;
    logic out_take;
    logic request_push;
    logic fetch;
    logic filler_load;
    logic complete_done;
    logic notice_load;

    assign in_take = link_in_valid && link_in_ready;
    assign in_header = request_left == '0;
    assign out_take = link_out_valid && link_out_ready;
    assign request_push = in_take && link_state == LINK_OPEN;
    assign fetch = link_state == LINK_OPEN && !close_request_sync && response_read_level != '0
        && (!link_out_valid || out_take);

    // Completion after a core reset
    assign filler_load = link_state == LINK_COMPLETE && !link_out_valid && response_left != '0;
    assign complete_done = link_state == LINK_COMPLETE && response_left == '0 && request_left == '0
        && (!link_out_valid || !notice_pending);
    assign notice_load = complete_done && notice_pending;

    always_comb begin
        link_state_next = link_state;
        case (link_state)
            LINK_OPEN: begin
                if (close_request_sync) begin
                    link_state_next = LINK_CLOSED;
                end
            end
            LINK_CLOSED: begin
                if (!close_request_sync) begin
                    link_state_next = LINK_COMPLETE;
                end
            end
            LINK_COMPLETE: begin
                if (complete_done) begin
                    link_state_next = reclose || close_request_sync ? LINK_CLOSED : LINK_OPEN;
                end
            end
            LINK_CLEAR: begin
                if (close_request_sync) begin
                    link_state_next = LINK_CLOSED;
                end
            end
        endcase
    end

    // Request position
    always_comb begin
        request_left_next = request_left;
        if (in_take) begin
            if (in_header) begin
                request_left_next = link_in_data[31:28] == OPCODE_WRITE ? {1'b0, link_in_data[27:24]} + 5'd1 : '0;
            end else begin
                request_left_next = request_left - 5'd1;
            end
        end
    end

    // Debug FIFO halves reset
    // A debug reset reaches the FIFO pointers two dbg_clk cycles after clear_request rises. The core side's last
    // packet decision reads the write pointer at the first core_clk edge that takes clear_request, so it misses
    // the jump only while 2 core_clk periods (one of metastability) + 952 ps crossing budget < 2 dbg_clk periods:
    // core_clk above 420 MHz at dbg_clk 350 MHz. These two registers carry the reset and have none of their own.
    always_ff @(posedge dbg_clk) begin
        debug_rst_delayed <= dbg_rst;
        debug_fifo_rst <= debug_rst_delayed || (!dbg_rst && link_state_next != LINK_OPEN);
    end

    // Debug side registers
    always_ff @(posedge dbg_clk) begin
        if (dbg_rst) begin
            link_state <= LINK_CLEAR;
            clear_request <= 1'b1;
            close_ack <= 1'b1;
            link_in_ready <= 1'b0;
            link_out_valid <= 1'b0;
            link_out_last <= 1'b0;
            request_left <= '0;
            response_left <= '0;
            outstanding <= '0;
            notice_pending <= 1'b0;
            notice_cut <= 1'b0;
            reclose <= 1'b0;
        end else begin
            link_state <= link_state_next;
            clear_request <= link_state_next == LINK_CLEAR;
            close_ack <= debug_fifo_rst;
            request_left <= request_left_next;

            // Handshake readiness
            if (link_state_next == LINK_OPEN) begin
                link_in_ready <= request_write_level + REQUEST_LEVEL_BITS'(request_push)
                    < REQUEST_LEVEL_BITS'(REQUEST_DEPTH);
            end else if (link_state_next == LINK_COMPLETE) begin
                link_in_ready <= request_left_next != '0;
            end else begin
                link_in_ready <= 1'b0;
            end

            // Offered word
            if (fetch) begin
                link_out_valid <= 1'b1;
                if (response_left == '0) begin
                    response_left <= response_read_data[27:20];
                    link_out_last <= response_read_data[27:20] == '0;
                end else begin
                    response_left <= response_left - 8'd1;
                    link_out_last <= response_left == 8'd1;
                end
            end else if (filler_load) begin
                link_out_valid <= 1'b1;
                response_left <= response_left - 8'd1;
                link_out_last <= 1'b0;
            end else if (notice_load) begin
                link_out_valid <= 1'b1;
                link_out_last <= 1'b0;
            end else if (out_take) begin
                link_out_valid <= 1'b0;
                link_out_last <= 1'b0;
            end

            // Requests owed a response
            // A filler completion does not count as a response, so the cut request stays in the count.
            if (notice_load) begin
                outstanding <= '0;
            end else begin
                outstanding <= outstanding + OUTSTANDING_BITS'(in_take && in_header)
                    - OUTSTANDING_BITS'(out_take && link_out_last);
            end

            // Reset notice
            if ((link_state == LINK_OPEN || link_state == LINK_COMPLETE) && link_state_next == LINK_CLOSED) begin
                notice_pending <= 1'b1;
            end else if (notice_load) begin
                notice_pending <= 1'b0;
            end

            if (filler_load) begin
                notice_cut <= 1'b1;
            end else if (notice_load) begin
                notice_cut <= 1'b0;
            end

            reclose <= link_state_next == LINK_COMPLETE && (reclose || close_request_sync);
        end
    end

    always_ff @(posedge dbg_clk) begin
        if (fetch) begin
            link_out_data <= response_read_data;
        end else if (filler_load) begin
            link_out_data <= FILLER_WORD;
        end else if (notice_load) begin
            link_out_data <= {OPCODE_NOTICE, 8'd0, notice_cut ? STATUS_CORE_RESET_CUT : STATUS_CORE_RESET,
                16'(outstanding)};
        end
    end

    // FIFOs
    tcu_async_fifo #(
        .WIDTH (32),
        .DEPTH (REQUEST_DEPTH)
    ) u_request_fifo (
        .scan_en     (scan_en),
        .write_clk   (dbg_clk),
        .write_rst   (debug_fifo_rst),
        .write_push  (request_push),
        .write_data  (link_in_data),
        .write_level (request_write_level),
        .read_clk    (core_clk),
        .read_rst    (link_behind_reset),
        .read_pop    (request_pop),
        .read_data   (request_data),
        .read_level  (request_level)
    );

    assign request_valid = request_level != '0;

    tcu_async_fifo #(
        .WIDTH (32),
        .DEPTH (RESPONSE_DEPTH)
    ) u_response_fifo (
        .scan_en     (scan_en),
        .write_clk   (core_clk),
        .write_rst   (link_behind_reset),
        .write_push  (response_push),
        .write_data  (response_data),
        .write_level (response_level),
        .read_clk    (dbg_clk),
        .read_rst    (debug_fifo_rst),
        .read_pop    (fetch),
        .read_data   (response_read_data),
        .read_level  (response_read_level)
    );

endmodule
