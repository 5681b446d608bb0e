{
  "top": "sfs_corr",
  "files": [
    "rtl/sfs_pkg.sv",
    "rtl/sfs_sincos.sv",
    "rtl/sfs_clock_gate.sv",
    "rtl/sfs_ram_dp256x16.sv",
    "rtl/sfs_ram_sp256x64.sv",
    "rtl/sfs_corr_cfg.sv",
    "rtl/sfs_derotator.sv",
    "rtl/sfs_corr_tree.sv",
    "rtl/sfs_correlator.sv",
    "rtl/sfs_metric.sv",
    "rtl/sfs_accumulator.sv",
    "rtl/sfs_hypothesis.sv",
    "rtl/sfs_local_peak.sv",
    "rtl/sfs_chain_hop.sv",
    "rtl/sfs_corr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "sfs_tb",
    "files": [
      "rtl/sfs_apb_if.sv",
      "rtl/sfs_cand_table.sv",
      "rtl/sfs_fmt_decoder.sv",
      "rtl/sfs_hdr_capture.sv",
      "rtl/sfs_input_stage.sv",
      "rtl/sfs_lock_fsm.sv",
      "rtl/sfs_ram_sp256x32.sv",
      "rtl/sfs_record_out.sv",
      "rtl/sfs_regs.sv",
      "rtl/sfs_reset_sync.sv",
      "rtl/sfs_select.sv",
      "rtl/sfs_sync.sv",
      "rtl/sfs_top.sv",
      "rtl/sfs_window_seq.sv",
      "build/tb/sfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=gaps",
      "+test=between",
      "+test=partitions",
      "+test=slip",
      "+test=rowchange",
      "+test=wrongrow",
      "+test=drift",
      "+test=resets",
      "+test=reset_sweep",
      "+test=apb"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_corr_ne"
  },
  "spec": "doc/spec.rst",
  "model": "model/sfs_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sfs_corr_func.sdc"
    ]
  },
  "goal": {
    "figure": "synth_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
