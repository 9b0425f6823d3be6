{
  "top": "waveney_pcs",
  "files": [
    "rtl/waveney_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/reg_file.sv",
    "rtl/lane_xbar.sv",
    "rtl/slot_demux.sv",
    "rtl/slot_writer.sv",
    "rtl/deskew_ram.sv",
    "rtl/deskew_bank.sv",
    "rtl/lock_engine.sv",
    "rtl/reorder.sv",
    "rtl/lane_monitor.sv",
    "rtl/descrambler.sv",
    "rtl/rate_match.sv",
    "rtl/out_stage.sv",
    "rtl/pcs_group.sv",
    "rtl/waveney_pcs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "waveney_pcs_tb",
    "files": [
      "tb/waveney_pcs_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=permuted",
      "+test=forty_hundred",
      "+test=quad",
      "+test=bip_markers",
      "+test=resets",
      "+test=ready",
      "+test=reconfigure",
      "+test=line_errors",
      "+test=skew_drift",
      "+test=mixed_idles",
      "+test=slips"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcs_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
