{
  "top": "jawfish_ind",
  "files": [
    "rtl/ind_pkg.sv",
    "rtl/levels/ind_level_8ch.sv",
    "rtl/ind_aligner.sv",
    "rtl/ind_blanker.sv",
    "rtl/ind_clock_gate.sv",
    "rtl/ind_code.sv",
    "rtl/ind_envelope.sv",
    "rtl/ind_input.sv",
    "rtl/ind_kurtosis.sv",
    "rtl/ind_map_ram.sv",
    "rtl/ind_reset_sync.sv",
    "rtl/ind_revision_cell.sv",
    "rtl/ind_ring.sv",
    "rtl/ind_shadow.sv",
    "rtl/ind_square.sv",
    "rtl/ind_sync.sv",
    "rtl/jawfish_ind.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "jawfish_ind_tb",
    "files": [
      "tb/jawfish_ind_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=blanking",
      "+test=kurtosis",
      "+test=aligner",
      "+test=map_history",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=handshake",
      "+test=ring",
      "+test=random",
      "+test=erase_commit",
      "+test=erase_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.941
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
