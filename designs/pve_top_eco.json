{
  "top": "pve_top",
  "files": [
    "build/eco/src/rtl/lib/*.v",
    "build/eco/src/rtl/lane/*.v",
    "build/eco/src/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pve_tb",
    "files": [
      "build/eco/src/model/pve_ref_pkg.sv",
      "build/eco/src/tb/pve_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=headers",
      "+test=lookup",
      "+test=errors+pad",
      "+test=cmdcheck",
      "+test=ddgst",
      "+test=sweep+burst_all_lanes",
      "+test=chains",
      "+test=queues",
      "+test=registers",
      "+test=resets",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/pve_ref_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram7_2048x39",
    "pve_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco.mk",
    "sdc": [
      "constraints/pve_top.func.sdc",
      "constraints/pve_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
