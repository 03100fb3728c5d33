{
  "top": "tcu",
  "files": [
    "rtl/tcu_pkg.sv",
    "rtl/tcu_sync.sv",
    "rtl/tcu_clock_gate.sv",
    "rtl/tcu_sram.sv",
    "rtl/tcu_reset_select.sv",
    "rtl/tcu_reset.sv",
    "rtl/tcu_async_fifo.sv",
    "rtl/tcu_ingress.sv",
    "rtl/tcu_comparator.sv",
    "rtl/tcu_sequencer.sv",
    "rtl/tcu_counter.sv",
    "rtl/tcu_compressor.sv",
    "rtl/tcu_packer.sv",
    "rtl/tcu_trace_buffer.sv",
    "rtl/tcu_config.sv",
    "rtl/tcu_link.sv",
    "rtl/tcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "dbg_clk",
      "period_ns": 2.857,
      "target_ns": 2.857
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dbg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcu_tb",
    "files": [
      "model/tcu_model.sv",
      "tb/tcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sync_budget+armstop +seed=2",
      "+test=overload +seed=3",
      "+test=comparators +seed=4",
      "+test=counters +seed=5",
      "+test=sequencer +seed=6",
      "+test=config+rewrite +seed=7",
      "+test=link +seed=8",
      "+test=core_reset +seed=9",
      "+test=debug_reset +seed=10",
      "+test=both_resets +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tcu_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trace_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}