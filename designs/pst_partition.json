{
  "top": "pst_partition",
  "files": [
    "rtl/pst_pkg.sv",
    "rtl/pst_clock_gate.sv",
    "rtl/pst_regfile.sv",
    "rtl/pst_pair_search.sv",
    "rtl/pst_way_search.sv",
    "rtl/pst_flush_skid.sv",
    "rtl/pst_bank.sv",
    "rtl/pst_partition.sv"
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
    "sync": true
  },
  "bench": {
    "top": "kaikoura_pst_tb",
    "files": [
      "rtl/pst_sync.sv",
      "rtl/pst_reset_sync.sv",
      "rtl/pst_clock_divider.sv",
      "rtl/pst_phase_timer.sv",
      "rtl/pst_sequencer.sv",
      "rtl/pst_deadline_timer.sv",
      "rtl/pst_axi_regs.sv",
      "rtl/pst_spine.sv",
      "rtl/pst_tag_stage.sv",
      "rtl/kaikoura_pst.sv",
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
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload",
                 "+test=random +seed=1",
                 "+test=reset_traffic",
                 "+test=reset_length +seed=3",
                 "+test=warning",
                 "+test=drops",
                 "+test=review_walk +verilator+rand+reset+2",
                 "+test=review_sequence"]
  },
  "spec": "doc/interface.rst",
  "model": "model/pst_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pst_partition.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
