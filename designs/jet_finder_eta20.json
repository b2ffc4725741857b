{
  "top": "jet_finder_eta20",
  "files": [
    "rtl/jet_finder_pkg.sv",
    "rtl/ahb_registers.sv",
    "rtl/bank_memory.sv",
    "rtl/bank_router.sv",
    "rtl/bank_update.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster_scan.sv",
    "rtl/config_sync.sv",
    "rtl/counter_sync.sv",
    "rtl/event_sequencer.sv",
    "rtl/jet_finder.sv",
    "rtl/jet_sorter.sv",
    "rtl/met_accumulator.sv",
    "rtl/met_cordic.sv",
    "rtl/pass_pipe.sv",
    "rtl/reset_sync.sv",
    "rtl/result_formatter.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sync_cell.sv",
    "rtl/track_binner.sv"
  ],
  "inc": [],
  "defines": {
    "JET_FINDER_ETA20": "1"
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jet_finder_tb",
    "files": [
      "tb/jet_finder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/eta20"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hot_bank",
      "+test=sparse",
      "+test=lane_skew",
      "+test=reset_release",
      "+test=config_transfer",
      "+test=core_reset",
      "+test=resets",
      "+test=saturation",
      "+test=merge",
      "+test=random_configs",
      "+test=early_hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jet_finder_model.py",
  "macros": [
    "sram_1r1w_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/jet_finder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": 478
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
