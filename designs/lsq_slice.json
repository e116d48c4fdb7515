{
  "top": "lsq_slice",
  "files": [
    "rtl/lsq_pkg.sv",
    "rtl/lsq_clock_gate.sv",
    "rtl/lsq_sram_32x46.sv",
    "rtl/lsq_load_queue.sv",
    "rtl/lsq_store_queue.sv",
    "rtl/lsq_store_data.sv",
    "rtl/lsq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.914286, "target_ns": 0.914286}
  ],
  "reset": {"port": "core_reset", "active": "high", "sync": true},
  "bench": {
    "top": "lsq_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/lsq_sync.sv",
      "rtl/lsq_reset_sync.sv",
      "rtl/lsq_sram_64x64.sv",
      "rtl/lsq_west_port.sv",
      "rtl/lsq_port_stage.sv",
      "rtl/lsq_alloc.sv",
      "rtl/lsq_forward_merge.sv",
      "rtl/lsq_violation.sv",
      "rtl/lsq_order_seq.sv",
      "rtl/lsq_csb.sv",
      "rtl/lsq_ring_node.sv",
      "rtl/lsq_config_sync.sv",
      "rtl/lsq_top.sv",
      "tb/lsq_ref_model.sv",
      "tb/lsq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1",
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
                 "+test=random +seed=12"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/lsq_ref_model.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/lsq_slice_func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Sparc environment package", "Micro6 control unit package"]}
}
