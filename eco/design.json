{
  "top": "leakage_canceller",
  "files": [
    "build/flow/eco/src/rtl/clock_gate.v",
    "build/flow/eco/src/rtl/synchronizer.v",
    "build/flow/eco/src/rtl/reset_synchronizer.v",
    "build/flow/eco/src/rtl/sram_256x32.v",
    "build/flow/eco/src/rtl/sram_256x128.v",
    "build/flow/eco/src/rtl/prach_input.v",
    "build/flow/eco/src/rtl/pusch_remodulator.v",
    "build/flow/eco/src/rtl/buffer_writer.v",
    "build/flow/eco/src/rtl/occasion_control.v",
    "build/flow/eco/src/rtl/kernel_table.v",
    "build/flow/eco/src/rtl/projection_lane.v",
    "build/flow/eco/src/rtl/adder_tree.v",
    "build/flow/eco/src/rtl/align_subtract.v",
    "build/flow/eco/src/rtl/output_buffer.v",
    "build/flow/eco/src/rtl/apb_bridge.v",
    "build/flow/eco/src/rtl/control_registers.v",
    "build/flow/eco/src/rtl/leakage_canceller.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "leakage_canceller_tb",
    "files": [
      "build/flow/eco/src/model/leakage_canceller_model.sv",
      "build/flow/eco/src/tb/leakage_canceller_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=occasions +seed=2",
      "+test=resets +seed=3",
      "+test=apb +seed=4",
      "+test=kernel +seed=5",
      "+test=remodulate +seed=6",
      "+test=stalls +seed=7",
      "+test=edges +seed=8",
      "+test=stalls +seed=9",
      "+test=occasions +seed=10",
      "+test=resets +seed=11",
      "+test=kernel +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/flow/eco/src/model/leakage_canceller_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/leakage_canceller/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_bin",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
