`verilator_config
// Waivers of the whole-top lint, each with its reason

// The scan chains are stitched after placement, so the RTL reads no scan_in.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tcu.sv" -match "*'scan_in'*"

// Arc registers hold 21 bits; bits 31:21 of a write are reserved and dropped.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tcu_sequencer.sv" -match "*'bus_wdata'[31:21]*"

// Taps of the late changes: synthesis keeps them for the ECO scripts, and the base reads some of them
// in part or not at all.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tcu_sequencer.sv" -match "*'state_after'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tcu_sequencer.sv" -match "*'capture_after'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tcu_sequencer.sv" -match "*'slot_open'*"

// Each FIFO word has its own clock gate, so each word of the storage array is written by a block of its
// own.
lint_off -rule MULTIDRIVEN -file "*rtl/tcu_async_fifo.sv" -match "*_fifo.storage'"
