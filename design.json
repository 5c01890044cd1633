{
  "top": "murrelet_rse",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_g4",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_g3",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_host",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "clk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "murrelet_rse_tb",
    "files": [
      "tb/rse_tb_pkg.sv",
      "tb/rse_tb_clock.sv",
      "tb/rse_tb_transport.sv",
      "tb/rse_tb_ring_manager.sv",
      "tb/rse_tb_axi_slave.sv",
      "tb/rse_tb_apb_master.sv",
      "tb/rse_tb_scoreboard.sv",
      "tb/rse_tb_protocol.sv",
      "tb/rse_tb_watchdog.sv",
      "tb/murrelet_rse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=interleave",
      "+test=errors",
      "+test=credits",
      "+test=limit",
      "+test=forward",
      "+test=resets +clock_first_ns=40 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_lengths",
      "+test=rate",
      "+test=registers",
      "+test=review",
      "+test=backlog_reset_limit"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gen4.sdc"
    ]
  },
  "goal": {
    "figure": "bench_packet_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
