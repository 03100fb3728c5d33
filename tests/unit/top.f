rtl/tcu_pkg.sv
rtl/tcu_sync.sv
rtl/tcu_clock_gate.sv
rtl/tcu_sram.sv
tb/cells/INVx1_ASAP7_75t_R.sv
tb/cells/AO22x1_ASAP7_75t_R.sv
rtl/tcu_reset_select.sv
rtl/tcu_reset.sv
rtl/tcu_async_fifo.sv
rtl/tcu_ingress.sv
rtl/tcu_comparator.sv
rtl/tcu_sequencer.sv
rtl/tcu_counter.sv
rtl/tcu_compressor.sv
rtl/tcu_packer.sv
rtl/tcu_trace_buffer.sv
rtl/tcu_config.sv
rtl/tcu_link.sv
rtl/tcu.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/fakeram_256x64.sv
tests/unit/tb_top.sv
