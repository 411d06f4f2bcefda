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
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "tests/cases_1g2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases_1g2",
      "+test=blanking +cases=tests/cases_1g2",
      "+test=kurtosis +cases=tests/cases_1g2",
      "+test=aligner +cases=tests/cases_1g2",
      "+test=map_history +cases=tests/cases_1g2",
      "+test=core_reset +cases=tests/cases_1g2",
      "+test=ring_reset +cases=tests/cases_1g2",
      "+test=handshake +cases=tests/cases_1g2",
      "+test=ring +cases=tests/cases_1g2",
      "+test=random +cases=tests/cases_1g2",
      "+test=erase_commit +cases=tests/cases_1g2",
      "+test=erase_reset +cases=tests/cases_1g2"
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
    "claimed": 0.833
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
