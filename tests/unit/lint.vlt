`verilator_config
// Waivers of the whole-top lint, each with its reason

// The scan chains are stitched after placement, so the RTL reads no scan_in.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tcu.sv" -match "*'scan_in'*"
