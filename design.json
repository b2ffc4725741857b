{
  "top": "jet_finder",
  "files": ["build/jet_finder/eco/rtl/jet_finder_pkg.sv", "build/jet_finder/eco/rtl/ahb_registers.sv","build/jet_finder/eco/rtl/bank_memory.sv","build/jet_finder/eco/rtl/bank_router.sv","build/jet_finder/eco/rtl/bank_update.sv","build/jet_finder/eco/rtl/clock_gate.sv","build/jet_finder/eco/rtl/cluster_scan.sv","build/jet_finder/eco/rtl/config_sync.sv","build/jet_finder/eco/rtl/counter_sync.sv","build/jet_finder/eco/rtl/event_sequencer.sv","build/jet_finder/eco/rtl/jet_finder.sv","build/jet_finder/eco/rtl/jet_sorter.sv","build/jet_finder/eco/rtl/met_accumulator.sv","build/jet_finder/eco/rtl/met_cordic.sv","build/jet_finder/eco/rtl/pass_pipe.sv","build/jet_finder/eco/rtl/reset_sync.sv","build/jet_finder/eco/rtl/result_formatter.sv","build/jet_finder/eco/rtl/sram_1r1w_128x64.sv","build/jet_finder/eco/rtl/sync_cell.sv","build/jet_finder/eco/rtl/track_binner.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_fab", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "jet_finder_tb",
    "files": ["tb/jet_finder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=hot_bank", "+test=sparse", "+test=lane_skew", "+test=reset_release", "+test=config_transfer", "+test=core_reset", "+test=fabric_reset", "+test=saturation", "+test=merge", "+test=random_configs", "+test=early_hold"]
  },
  "spec": "doc/specification.rst",
  "model": "model/jet_finder_model.py",
  "macros": ["sram_1r1w_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/jet_finder_func.sdc"]},
  "goal": {"figure": "bench_event_interval_cycles", "claimed": 478},
  "lineage": {"kind": "own", "documents": []}
}
