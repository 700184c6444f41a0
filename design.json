{
  "top": "tortona_csi",
  "files": [
    "rtl/csi_sync.sv",
    "rtl/csi_reset_sync.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_sram_256x32.sv",
    "rtl/csi_sram_64x28.sv",
    "rtl/csi_chan_store.sv",
    "rtl/csi_ingest.sv",
    "rtl/csi_regs.sv",
    "rtl/csi_mac_lane.sv",
    "rtl/csi_sorter.sv",
    "rtl/csi_mac_norm.sv",
    "rtl/csi_beam_seq.sv",
    "rtl/csi_mac_array.sv",
    "rtl/csi_search.sv",
    "rtl/csi_quantizer.sv",
    "rtl/csi_ctrl.sv",
    "rtl/csi_packer.sv",
    "rtl/csi_rpt_fifo.sv",
    "rtl/tortona_csi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.667, "target_ns": 0.667},
    {"port": "clk_rpt", "period_ns": 2.034, "target_ns": 2.034}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_rpt_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tortona_csi_tb",
    "files": ["tb/tortona_csi_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=config",
      "+test=malformed",
      "+test=shapes",
      "+test=reset_core",
      "+test=reset_rpt",
      "+test=reset_min",
      "+test=rpt_stall",
      "+test=discard",
      "+test=first_edge",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/csi_model.py",
  "macros": ["fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": ["sdc/tortona_csi_func.sdc", "sdc/tortona_csi_shift.sdc"]
  },
  "goal": {"figure": "bench_report_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
