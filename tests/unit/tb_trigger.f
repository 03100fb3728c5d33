rtl/tcu_pkg.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/tcu_clock_gate.sv
rtl/tcu_ingress.sv
rtl/tcu_comparator.sv
rtl/tcu_sequencer.sv
rtl/tcu_counter.sv
tests/unit/tb_trigger.sv
