# Rila-TCU sign-off limits of the derivative with the wide trace-buffer macro: the specification's
# targets, as for the base.
# Corners are the kit's SS (0.63 V, 100 C), TT and FF; the targets hold at SS, hold also at FF.
kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 80,000 instances.
cells = 160000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop at the targets' corner. A bank is one macro here, so the written
# bank's four 1.5 mW shares stand on it: every macro at 6.0 mW bounds the drop
# for any bank position.
[power]
corner = "SS"

[power.macro_mw]
fakeram7_256x256 = 6.0

[timing]
# Gray pointers and asynchronous inputs settle within one core period.
max_delay_ns = 0.952

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "dbg_clk"
modes = ["func"]
period_ns = 2.857
uncertainty_ns = [0.010, 0.085]

# Scan shift mode: both clock ports run at 100 MHz from the tester.
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "dbg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.085]

# North edge: retirement group in, breakpoint request out
[[timing.port]]
name = ["ret_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["bp_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.475]

# South edge: debug link
[[timing.port]]
name = ["link_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.14]
output_ns = [0.0, 1.14]

# West edge: scan data, timed in shift mode only
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_trace_bits_per_cycle"
min = 252

[[goal]]
figure = "bench_trace_lost_records"
max = 0

# Outline of the base, which the derivative keeps: the same tile, pins and
# feed points.
[[goal]]
figure = "die_area_um2"
max = 61000
