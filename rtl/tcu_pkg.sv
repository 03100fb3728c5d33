// Shared sizes and register map
package tcu_pkg;

    localparam int SLOTS = 6;
    localparam int RECORD_BITS = 64;
    localparam int GROUP_BITS = SLOTS * RECORD_BITS;
    localparam int STATES = 8;
    localparam int ARCS = 4;
    localparam int COUNTERS = 8;
    localparam int RANGE_COMPARATORS = 4;
    localparam int MAX_COMPARATORS = 28;

    // Trace lines and buffer
    localparam int LINE_BITS = 256;
    localparam int LINE_NIBBLES = 64;
    localparam int ITEM_NIBBLES = 17;
    localparam int BANKS = 8;
    // Macros of a bank: four 256x64 macros of one 64-bit slice each, or in the derivative `wide`
    // (define TCU_WIDE) one 256x256 macro
`ifdef TCU_WIDE
    localparam int SLICES = 1;
`else
    localparam int SLICES = 4;
`endif
    localparam int BANK_WORDS = 256;
    localparam int LINE_NUMBER_BITS = 11;
    localparam int BACKLOG_NIBBLES = 192;

    // Sync line interval
    // A sync point costs up to 18 nibbles, its pointer and a full record where a one-nibble record
    // would have been, so it needs the spare nibble of more than 16 lines at 63 nibbles a group.
    localparam int SYNC_LINES = 32;

    // Link packets
    localparam logic [3:0] OPCODE_WRITE = 4'h1;
    localparam logic [3:0] OPCODE_READ = 4'h2;
    localparam logic [3:0] OPCODE_TRACE_READ = 4'h3;
    localparam logic [3:0] OPCODE_NOTICE = 4'hF;
    localparam logic [3:0] STATUS_OK = 4'd0;
    localparam logic [3:0] STATUS_ADDRESS = 4'd1;
    localparam logic [3:0] STATUS_OPCODE = 4'd2;
    localparam logic [3:0] STATUS_CORE_RESET = 4'd4;
    localparam logic [3:0] STATUS_CORE_RESET_CUT = 4'd5;
    localparam logic [31:0] FILLER_WORD = 32'hFFFF_FFFF;

    // Register map (word addresses)
    localparam logic [15:0] ADDRESS_ID = 16'h0000;
    localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
    localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
    localparam logic [15:0] ADDRESS_TRACE_STATUS = 16'h0003;
    localparam logic [15:0] ADDRESS_TRACE_CONTROL = 16'h0004;
    localparam logic [15:0] ADDRESS_LOST_RECORDS = 16'h0005;
    localparam logic [15:0] ADDRESS_STORED_RECORDS = 16'h0006;
    localparam logic [15:0] COMPARATOR_BASE = 16'h0100;
    localparam logic [15:0] ARC_BASE = 16'h0200;
    localparam logic [15:0] COUNTER_BASE = 16'h0300;

    // Trace item codes
    localparam logic [3:0] CODE_OVERFLOW = 4'h3;
    localparam logic [3:0] CODE_FULL = 4'hE;
    localparam logic [3:0] CODE_PAD = 4'hF;

endpackage
