{
  "top": "oduxc_port",
  "files": [
    "rtl/oduxc_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "rx_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low"
    },
    {
      "port": "rst_rx_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "oduxc_tb",
    "files": [
      "rtl/top/*.sv",
      "rtl/macro/fakeram_256x128.sv",
      "model/oduxc_model.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=dr1_gates",
      "+test=dr2_port_off",
      "+test=dr3_pair_parity",
      "+test=dr4_map_swap",
      "+test=dr8_resize",
      "+test=dr9_ceiling",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=rx_reset",
      "+test=contention",
      "+test=changes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/oduxc_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/oduxc_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "port_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
