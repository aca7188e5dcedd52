{
  "top": "nru",
  "files": [
    "rtl/nru_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/nru.sv",
    "rtl/nru_allocator.sv",
    "rtl/nru_binding_stack.sv",
    "rtl/nru_control.sv",
    "rtl/nru_core.sv",
    "rtl/nru_export_buffer.sv",
    "rtl/nru_hash_stage.sv",
    "rtl/nru_input_buffer.sv",
    "rtl/nru_insert_engine.sv",
    "rtl/nru_lane_back.sv",
    "rtl/nru_pending_queue.sv",
    "rtl/nru_regfile.sv",
    "rtl/nru_result_queue.sv",
    "rtl/nru_ring_node.sv",
    "rtl/nru_splitter.sv",
    "rtl/nru_sram.sv",
    "rtl/nru_stage_register.sv",
    "rtl/nru_staging.sv",
    "rtl/nru_table.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.259,
      "target_ns": 9.259
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nru_tb",
    "files": [
      "model/nru_model.sv",
      "tb/nru_stimulus_pkg.sv",
      "tb/nru_bench_if.sv",
      "tb/nru_bench_pkg.sv",
      "tb/nru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed +seed=4",
      "+test=clear +seed=5",
      "+test=limits +seed=6",
      "+test=ring +seed=7",
      "+test=resets +seed=8",
      "+test=reset_sweep +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/nru_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
