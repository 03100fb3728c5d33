rtl/tcu_pkg.sv
tests/unit/tb_sync_random.sv
tb/cells/INVx1_ASAP7_75t_R.sv
tb/cells/AO22x1_ASAP7_75t_R.sv
rtl/tcu_clock_gate.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
rtl/tcu_reset_select.sv
rtl/tcu_reset.sv
rtl/tcu_async_fifo.sv
rtl/tcu_link.sv
rtl/tcu_config.sv
tests/unit/tb_register_unit.sv
tests/unit/tb_link.sv
