{
  "top": "bolster_pfl",
  "files": [
    "rtl/bolster_pfl_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_tree.sv",
    "rtl/sram_track.sv",
    "rtl/sram_cluster.sv",
    "rtl/feedthrough.sv",
    "rtl/control_port.sv",
    "rtl/config_regs.sv",
    "rtl/region_writer.sv",
    "rtl/region_sequencer.sv",
    "rtl/pair_unit.sv",
    "rtl/track_tile.sv",
    "rtl/cluster_stage.sv",
    "rtl/column_sum.sv",
    "rtl/share_divider.sv",
    "rtl/candidate_assembly.sv",
    "rtl/bolster_pfl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bolster_pfl_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/control_monitor.sv",
      "tb/control_hub.sv",
      "tb/bolster_pfl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=empty_slots",
      "+test=neighbours",
      "+test=config_race +then=link_pt_min",
      "+test=align",
      "+test=control",
      "+test=reset",
      "+test=arith",
      "+test=feedthrough",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=boundary +then=neutral_enable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfl_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "region_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}