{
  "top": "mce",
  "files": [
    "rtl/mce_clock_mux.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_resets.sv",
    "rtl/mce_skid.sv",
    "rtl/mce_sram_sp.sv",
    "rtl/mce_sram_tp.sv",
    "rtl/mce_crc32.sv",
    "rtl/mce_cdc_fifo.sv",
    "rtl/mce_fmt_port.sv",
    "rtl/mce_merge.sv",
    "rtl/mce_sort_window.sv",
    "rtl/mce_sequencer.sv",
    "rtl/mce_map_bank.sv",
    "rtl/mce_ingress.sv",
    "rtl/mce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "chan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "chan_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mce_tb",
    "files": ["tb/mce_ref_model.sv", "tb/mce_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=chan60",
      "+test=reset_core",
      "+test=reset_chan",
      "+test=reset_both",
      "+test=pressure",
      "+test=window",
      "+test=order",
      "+test=saturate",
      "+test=bubble"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mce_ref_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mce_func.sdc"]},
  "goal": {"figure": "bench_sector_chan_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
