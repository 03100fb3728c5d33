#!/usr/bin/env python3
"""Writes a faulty copy of the trace buffer's TCU_WIDE branch, on which tb_trace_buffer must fail."""

import argparse
import sys

# Each fault is a list of replacements, each of which must match exactly once in the TCU_WIDE branch.
FAULTS = {
    # The accept rule ignores the bank, so a read and the line write of its cycle meet in one macro.
    "accept_any_bank": [
        ("    assign read_accept = read_request & ~(line_valid & (line_number[BANK_BITS-1:0] == "
         "read_line[BANK_BITS-1:0]));\n",
         "    assign read_accept = read_request;\n"),
    ],
    # A second write stage beside each bank and none on the read request: a read taken in the cycle after
    # a write to its bank reaches the macro at the same edge as that write.
    "write_stage": [
        ("        assign write_hit = write_valid[CHANNEL] & (write_bank[CHANNEL] == BANK_BITS'(bank));\n",
         "        logic staged_valid;\n"
         "        logic [BANK_BITS-1:0] staged_bank;\n"
         "        logic [ADDRESS_BITS-1:0] staged_address;\n"
         "        logic [LINE_BITS-1:0] staged_data;\n"
         "        always_ff @(posedge clk) begin\n"
         "            staged_valid <= rst ? 1'b0 : write_valid[CHANNEL];\n"
         "            staged_bank <= write_bank[CHANNEL];\n"
         "            staged_address <= write_address[CHANNEL];\n"
         "            staged_data <= write_data;\n"
         "        end\n"
         "        assign write_hit = staged_valid & (staged_bank == BANK_BITS'(bank));\n"),
        ("            .address    (write_hit ? write_address[CHANNEL] : read_address[CHANNEL]),\n"
         "            .write_data (write_data),\n",
         "            .address    (write_hit ? staged_address : read_address[CHANNEL]),\n"
         "            .write_data (staged_data),\n"),
        ("                bank_active[bank] <= (line_valid & (line_number[BANK_BITS-1:0] == BANK_BITS'(bank)))\n",
         "                bank_active[bank] <= (write_valid[bank / 2] & (write_bank[bank / 2] == BANK_BITS'(bank)))\n"),
    ],
    # Channels 0 and 1 (banks 0 to 3) are merged through one more register than channels 2 and 3.
    "merge_stage": [
        ("    logic [LINE_BITS-1:0] merged_read;\n",
         "    logic [LINE_BITS-1:0] merged_read;\n"
         "    logic [LINE_BITS-1:0] late_merge;\n"
         "    always_ff @(posedge clk) begin\n"
         "        late_merge <= channel_read[0] | channel_read[1];\n"
         "    end\n"),
        ("        merged_read = '0;\n"
         "        for (int channel = 0; channel < CHANNELS; channel++) begin\n",
         "        merged_read = late_merge;\n"
         "        for (int channel = 2; channel < CHANNELS; channel++) begin\n"),
    ],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("output")
    options = parser.parse_args()
    with open(options.source) as source:
        text = source.read()
    start = text.find("`ifdef TCU_WIDE\n")
    end = text.find("`else\n", start)
    if start < 0 or end < 0 or text.count("`ifdef TCU_WIDE\n") != 1:
        sys.exit("%s: no single TCU_WIDE branch" % options.source)
    branch = text[start:end]
    for old, new in FAULTS[options.fault]:
        count = branch.count(old)
        if count != 1:
            sys.exit("%s: %s: %d matches of\n%s" % (options.source, options.fault, count, old))
        branch = branch.replace(old, new)
    with open(options.output, "w") as output:
        output.write(text[:start] + branch + text[end:])


if __name__ == "__main__":
    main()
