// Trace buffer
// Line L goes to bank L mod 8 at address L / 8. A bank is four 256x64 macros, one 64-bit slice each,
// or in the derivative `wide` (define TCU_WIDE) one 256x256 macro. Writes and reads are registered
// once, and a read is taken only when the line write of the same cycle goes to another bank, so the
// two never meet in a macro. The read word is selected and registered in the cycle after the macro
// read, for every bank alike: a read taken in cycle t returns in read_valid at t+3, or at t+4 in
// the derivative, whose channel words are merged in one more stage.
module tcu_trace_buffer
    import tcu_pkg::*;
(
    input  logic                            clk,
    input  logic                            rst,
    input  logic                            scan_en,

    input  logic                            line_valid,
    input  logic [LINE_NUMBER_BITS-1:0]     line_number,
    input  logic [LINE_BITS-1:0]            line_data,

    input  logic                            read_request,
    input  logic [LINE_NUMBER_BITS-1:0]     read_line,
    output logic                            read_accept,

    output logic                            read_valid,
    output logic [LINE_BITS-1:0]            read_data
);

`ifdef TCU_WIDE
    localparam int BANK_BITS = $clog2(BANKS);
    localparam int ADDRESS_BITS = $clog2(BANK_WORDS);
    // Banks 2c and 2c+1 face each other across pin channel c.
    localparam int CHANNELS = BANKS / 2;

    // The line on line_valid reaches its macro in the next cycle, together with a read taken now.
    assign read_accept = read_request & ~(line_valid & (line_number[BANK_BITS-1:0] == read_line[BANK_BITS-1:0]));

    // Access registers, the bank and address apart for each channel
    // Every access reaches its macro at the edge after these registers, with no further stage, so a
    // write and a read taken in the same cycle go to different banks.
    logic [CHANNELS-1:0] write_valid;
    logic [CHANNELS-1:0][BANK_BITS-1:0] write_bank;
    logic [CHANNELS-1:0][ADDRESS_BITS-1:0] write_address;
    logic [LINE_BITS-1:0] write_data;
    logic [CHANNELS-1:0] access_read;
    logic [CHANNELS-1:0][BANK_BITS-1:0] read_bank;
    logic [CHANNELS-1:0][ADDRESS_BITS-1:0] read_address;
    logic [CHANNELS-1:0][BANK_BITS-1:0] channel_select;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= '0;
            access_read <= '0;
        end else begin
            write_valid <= {CHANNELS{line_valid}};
            access_read <= {CHANNELS{read_accept}};
        end
    end

    always_ff @(posedge clk) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            read_bank[channel] <= read_line[BANK_BITS-1:0];
            read_address[channel] <= read_line[LINE_NUMBER_BITS-1:BANK_BITS];
            channel_select[channel] <= read_bank[channel];
        end
    end

    // Write registers, clocked in the cycle of a line
    // Between lines they hold the last one, which write_valid keeps from the macros. The one data
    // register feeds all four channels.
    logic write_clk;

    tcu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (line_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
            write_bank[channel] <= line_number[BANK_BITS-1:0];
            write_address[channel] <= line_number[LINE_NUMBER_BITS-1:BANK_BITS];
        end
        write_data <= line_data;
    end

    // Bank clock enables
    logic [BANKS-1:0] bank_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_active <= '0;
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                bank_active[bank] <= (line_valid & (line_number[BANK_BITS-1:0] == BANK_BITS'(bank)))
                                   | (read_accept & (read_line[BANK_BITS-1:0] == BANK_BITS'(bank)));
            end
        end
    end

    // Banks, one macro each
    logic [BANKS-1:0][LINE_BITS-1:0] bank_read;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        localparam int CHANNEL = bank / 2;
        logic bank_clock;
        logic write_hit;
        logic read_hit;

        tcu_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (bank_active[bank]),
            .test_enable (scan_en),
            .gated_clk   (bank_clock)
        );

        assign write_hit = write_valid[CHANNEL] & (write_bank[CHANNEL] == BANK_BITS'(bank));
        assign read_hit = access_read[CHANNEL] & (read_bank[CHANNEL] == BANK_BITS'(bank));

        tcu_sram u_sram (
            .clk        (bank_clock),
            .enable     (write_hit | read_hit),
            .write      (write_hit),
            .address    (write_hit ? write_address[CHANNEL] : read_address[CHANNEL]),
            .write_data (write_data),
            .read_data  (bank_read[bank])
        );
    end

    // Read merge
    // Each channel selects its bank, or nothing when the read bank is in another channel, with its
    // own copy of the bank number, and registers the word beside its macros in the cycle after the
    // macro read. The four channel words are merged by an OR into read_data one cycle later for
    // every bank alike, so a read returns one cycle later than in the base.
    logic read_return;
    logic read_merge;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_return <= 1'b0;
            read_merge <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_return <= access_read[0];
            read_merge <= read_return;
            read_valid <= read_merge;
        end
    end

    // Each channel's read register has a gate of its own, so that its clock branch stays in the channel.
    logic [CHANNELS-1:0] read_clk;
    logic [CHANNELS-1:0][LINE_BITS-1:0] channel_read;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_read
        tcu_clock_gate u_read_gate (
            .clk         (clk),
            .enable      (read_return),
            .test_enable (scan_en),
            .gated_clk   (read_clk[channel])
        );

        logic [LINE_BITS-1:0] channel_word;

        always_ff @(posedge read_clk[channel]) begin
            if (channel_select[channel][BANK_BITS-1:1] == (BANK_BITS-1)'(channel)) begin
                channel_word <= channel_select[channel][0] ? bank_read[2 * channel + 1] : bank_read[2 * channel];
            end else begin
                channel_word <= '0;
            end
        end

        assign channel_read[channel] = channel_word;
    end

    logic [LINE_BITS-1:0] merged_read;

    always_comb begin
        merged_read = '0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
            merged_read = merged_read | channel_read[channel];
        end
    end

    logic merge_clk;

    tcu_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (read_merge),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        read_data <= merged_read;
    end

`else
    localparam int SLICE_BITS = LINE_BITS / SLICES;
    localparam int BANK_BITS = $clog2(BANKS);
    localparam int ADDRESS_BITS = $clog2(BANK_WORDS);

    // The line on line_valid reaches its macros in the next cycle, together with a read taken now.
    assign read_accept = read_request & ~(line_valid & (line_number[BANK_BITS-1:0] == read_line[BANK_BITS-1:0]));

    // Access registers beside each slice
    logic [SLICES-1:0] write_valid;
    logic [SLICES-1:0][BANK_BITS-1:0] write_bank;
    logic [SLICES-1:0][ADDRESS_BITS-1:0] write_address;
    logic [SLICES-1:0][SLICE_BITS-1:0] write_data;
    logic [SLICES-1:0] access_read;
    logic [SLICES-1:0][BANK_BITS-1:0] read_bank;
    logic [SLICES-1:0][ADDRESS_BITS-1:0] read_address;
    logic [SLICES-1:0][BANK_BITS-1:0] low_select;
    logic [SLICES-1:0][BANK_BITS-1:0] high_select;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_valid <= '0;
            access_read <= '0;
        end else begin
            write_valid <= {SLICES{line_valid}};
            access_read <= {SLICES{read_accept}};
        end
    end

    always_ff @(posedge clk) begin
        for (int slice = 0; slice < SLICES; slice++) begin
            read_bank[slice] <= read_line[BANK_BITS-1:0];
            read_address[slice] <= read_line[LINE_NUMBER_BITS-1:BANK_BITS];
            low_select[slice] <= read_bank[slice];
            high_select[slice] <= read_bank[slice];
        end
    end

    // Write registers, clocked in the cycle of a line
    // Between lines they hold the last one, which write_valid keeps from the macros.
    logic write_clk;

    tcu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (line_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        for (int slice = 0; slice < SLICES; slice++) begin
            write_bank[slice] <= line_number[BANK_BITS-1:0];
            write_address[slice] <= line_number[LINE_NUMBER_BITS-1:BANK_BITS];
            write_data[slice] <= line_data[slice*SLICE_BITS +: SLICE_BITS];
        end
    end

    // Bank clock enables
    logic [BANKS-1:0] bank_active;

    always_ff @(posedge clk) begin
        if (rst) begin
            bank_active <= '0;
        end else begin
            for (int bank = 0; bank < BANKS; bank++) begin
                bank_active[bank] <= (line_valid & (line_number[BANK_BITS-1:0] == BANK_BITS'(bank)))
                                   | (read_accept & (read_line[BANK_BITS-1:0] == BANK_BITS'(bank)));
            end
        end
    end

    // Banks
    logic [BANKS-1:0][SLICES-1:0][SLICE_BITS-1:0] bank_read;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        logic bank_clock;

        tcu_clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (bank_active[bank]),
            .test_enable (scan_en),
            .gated_clk   (bank_clock)
        );

        for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
            logic write_hit;
            logic read_hit;

            assign write_hit = write_valid[slice] & (write_bank[slice] == BANK_BITS'(bank));
            assign read_hit = access_read[slice] & (read_bank[slice] == BANK_BITS'(bank));

            tcu_sram u_sram (
                .clk        (bank_clock),
                .enable     (write_hit | read_hit),
                .write      (write_hit),
                .address    (write_hit ? write_address[slice] : read_address[slice]),
                .write_data (write_data[slice]),
                .read_data  (bank_read[bank][slice])
            );
        end
    end

    // Read selection
    // Banks 0 to 3 and banks 4 to 7 share the two pin channels of a slice's group. Each channel selects
    // its own bank, or nothing when the bank is in the other one, with its own copy of the bank number,
    // and the register merges the two by an OR. One register would drive both channels, far apart.
    logic read_return;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_return <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_return <= access_read[0];
            read_valid <= read_return;
        end
    end

    logic [SLICES-1:0][SLICE_BITS-1:0] channel_low;
    logic [SLICES-1:0][SLICE_BITS-1:0] channel_high;

    always_comb begin
        for (int slice = 0; slice < SLICES; slice++) begin
            channel_low[slice] = low_select[slice][2] ? '0 : bank_read[{1'b0, low_select[slice][1:0]}][slice];
            channel_high[slice] = high_select[slice][2] ? bank_read[{1'b1, high_select[slice][1:0]}][slice] : '0;
        end
    end

    logic read_clk;

    tcu_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_return),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        for (int slice = 0; slice < SLICES; slice++) begin
            read_data[slice*SLICE_BITS +: SLICE_BITS] <= channel_low[slice] | channel_high[slice];
        end
    end

`endif

endmodule
