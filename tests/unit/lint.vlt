`verilator_config
// Waivers of the whole-top lint, each with its reason

// The scan chains are stitched after placement, so the RTL reads no scan_in.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tcu.sv" -match "*'scan_in'*"

// Arc registers hold 21 bits; bits 31:21 of a write are reserved and dropped.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tcu_sequencer.sv" -match "*'bus_wdata'[31:21]*"
