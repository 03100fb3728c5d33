// Unit bench of the compressor and packer: drives a stimulus file and writes one row per cycle
module tb_capture;
    import tcu_pkg::*;

    localparam int STIMULUS_BITS = 396;
    localparam int MAX_CYCLES = 40000;

    logic clk;
    logic rst;
    logic trace_clear;
    logic loss_clear;
    logic capture_on;
    logic [SLOTS-1:0] capture;
    logic [GROUP_BITS-1:0] walk_record;

    logic [SLOTS-1:0] item_valid;
    logic [SLOTS-1:0][ITEM_NIBBLES*4-1:0] item_data;
    logic [SLOTS-1:0][4:0] item_length;
    logic [SLOTS-1:0][RECORD_BITS-1:0] item_record;
    logic item_capture_on;

    logic line_valid;
    logic [LINE_NUMBER_BITS-1:0] line_number;
    logic [LINE_BITS-1:0] line_data;
    logic [LINE_NUMBER_BITS-1:0] next_line;
    logic trace_wrapped;
    logic [31:0] lost_records;
    logic [31:0] stored_records;
    logic loss_flag;
    logic flush_waiting;

    tcu_compressor u_compressor (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .capture         (capture),
        .capture_on      (capture_on),
        .walk_record     (walk_record),
        .item_valid      (item_valid),
        .item_data       (item_data),
        .item_length     (item_length),
        .item_record     (item_record),
        .item_capture_on (item_capture_on)
    );

    tcu_packer u_packer (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .item_valid      (item_valid),
        .item_data       (item_data),
        .item_length     (item_length),
        .item_record     (item_record),
        .item_capture_on (item_capture_on),
        .trace_clear     (trace_clear),
        .loss_clear      (loss_clear),
        .line_valid      (line_valid),
        .line_number     (line_number),
        .line_data       (line_data),
        .next_line       (next_line),
        .trace_wrapped   (trace_wrapped),
        .lost_records    (lost_records),
        .stored_records  (stored_records),
        .loss_flag       (loss_flag),
        .flush_waiting   (flush_waiting)
    );

    logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
    string stimulus_file;
    string dump_file;
    int cycles;
    int dump;
    int row;

    // Preload of the lost-record count: about 7 x 10^8 cycles of loss take it near its top, so the
    // simulator deposits the count on the register, which keeps it once released.
    int preload_row;
    logic [31:0] preload_lost;

    initial clk = 1'b0;

    always #5 clk = ~clk;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("dump=%s", dump_file)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "usage: +stimulus=FILE +dump=FILE +cycles=N");
        end
        if (cycles > MAX_CYCLES) begin
            $fatal(1, "at most %0d cycles", MAX_CYCLES);
        end
        if (!$value$plusargs("preload_row=%d", preload_row) || !$value$plusargs("preload_lost=%h", preload_lost)) begin
            preload_row = -1;
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        dump = $fopen(dump_file, "w");
        if (dump == 0) begin
            $fatal(1, "cannot write %s", dump_file);
        end
        row = 0;
        {rst, trace_clear, loss_clear, capture_on, capture, walk_record} = stimulus[0][GROUP_BITS+9:0];
        while (row < cycles) begin
            @(posedge clk);
            $fwrite(dump, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", row,
                    {rst, trace_clear, loss_clear}, item_valid, item_capture_on, item_length, item_data,
                    item_record, line_valid, line_number, line_data, next_line, trace_wrapped,
                    lost_records, stored_records, loss_flag, flush_waiting,
                    capture, capture_on, walk_record);
            row = row + 1;
            @(negedge clk);
            if (row == preload_row) begin
                force u_packer.lost_records = preload_lost;
                release u_packer.lost_records;
            end
            if (row < cycles) begin
                {rst, trace_clear, loss_clear, capture_on, capture, walk_record} = stimulus[row][GROUP_BITS+9:0];
            end
        end
        $fclose(dump);
        $finish;
    end

endmodule
