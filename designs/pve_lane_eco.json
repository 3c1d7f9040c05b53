{
  "top": "pve_lane",
  "files": [
    "build/eco/src/rtl/lib/*.v",
    "build/eco/src/rtl/lane/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pve_tb",
    "files": [
      "build/eco/src/rtl/top/*.v",
      "build/eco/src/model/pve_ref_pkg.sv",
      "build/eco/src/tb/pve_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=headers",
      "+test=lookup",
      "+test=errors+pad",
      "+test=cmdcheck",
      "+test=ddgst",
      "+test=sweep+burst",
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
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco.mk",
    "sdc": [
      "constraints/pve_lane.func.sdc",
      "constraints/pve_lane.shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
