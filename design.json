{
  "top": "kaikoura_pst",
  "files": [
    "rtl/pst_pkg.sv",
    "rtl/pst_clock_gate.sv",
    "rtl/pst_regfile.sv",
    "rtl/pst_pair_search.sv",
    "rtl/pst_way_search.sv",
    "rtl/pst_flush_skid.sv",
    "rtl/pst_bank.sv",
    "rtl/pst_partition.sv",
    "rtl/pst_sync.sv",
    "rtl/pst_reset_sync.sv",
    "rtl/pst_clock_divider.sv",
    "rtl/pst_phase_timer.sv",
    "rtl/pst_sequencer.sv",
    "rtl/pst_deadline_timer.sv",
    "rtl/pst_axi_regs.sv",
    "rtl/pst_spine.sv",
    "rtl/pst_tag_stage.sv",
    "rtl/kaikoura_pst.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kaikoura_pst_tb",
    "files": [
      "tb/pst_tb_pkg.sv",
      "model/pst_ref_model.sv",
      "tb/pst_tb_axi_master.sv",
      "tb/pst_tb_handshake.sv",
      "tb/pst_tb_port_checker.sv",
      "tb/pst_tb_tag_pipes.sv",
      "tb/kaikoura_pst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload",
                 "+test=random +seed=1",
                 "+test=reset_traffic",
                 "+test=reset_length +seed=3",
                 "+test=warning",
                 "+test=drops",
                 "+test=review_walk +verilator+rand+reset+2",
                 "+test=review_sequence",
                 "+test=deadline",
                 "+test=deadline_long"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pst_ref_model.sv",
  "macros": [
    "pst_partition",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/kaikoura_pst.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
