{
  "top": "lsq_top",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sync.sv",
    "rtl/lsq_reset_sync.sv",
    "rtl/lsq_sram_32x46.sv",
    "rtl/lsq_sram_64x64.sv",
    "rtl/lsq_load_queue.sv",
    "rtl/lsq_store_queue.sv",
    "rtl/lsq_store_data.sv",
    "rtl/lsq_slice.sv",
    "rtl/lsq_west_port.sv",
    "rtl/lsq_port_stage.sv",
    "rtl/lsq_alloc.sv",
    "rtl/lsq_forward_merge.sv",
    "rtl/lsq_violation.sv",
    "rtl/lsq_order_seq.sv",
    "rtl/lsq_csb.sv",
    "rtl/lsq_ring_node.sv",
    "rtl/lsq_config_sync.sv",
    "rtl/lsq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.914286,
      "target_ns": 0.914286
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
    "top": "lsq_tb",
    "files": [
      "tb/lsq_ref_model.sv",
      "tb/lsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=forward +seed=2",
      "+test=dr1 +seed=3",
      "+test=violation +seed=4",
      "+test=flush +seed=5",
      "+test=drain +seed=6",
      "+test=atomic +seed=7",
      "+test=hold +seed=8",
      "+test=parity +seed=9",
      "+test=ring +seed=10",
      "+test=reset +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lsq_ref_model.sv",
  "macros": [
    "lsq_slice",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lsq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_loads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Sparc environment package",
      "Micro6 control unit package"
    ]
  }
}
