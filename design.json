{
  "top": "leakage_canceller",
  "files": [
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x128.v",
    "rtl/prach_input.v",
    "rtl/pusch_remodulator.v",
    "rtl/buffer_writer.v",
    "rtl/occasion_control.v",
    "rtl/kernel_table.v",
    "rtl/projection_lane.v",
    "rtl/adder_tree.v",
    "rtl/align_subtract.v",
    "rtl/output_buffer.v",
    "rtl/apb_bridge.v",
    "rtl/control_registers.v",
    "rtl/leakage_canceller.v"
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
      "model/leakage_canceller_model.sv",
      "tb/leakage_canceller_tb.sv"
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
      "+test=resets +seed=11",
      "+test=kernel +seed=12",
      "+test=throttle +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/leakage_canceller_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/leakage_canceller/config.tcl",
    "sdc": [
      "constraints/levels/leakage_canceller.sdc",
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
