{
  "top": "bloedite_pkt",
  "files": [
    "build/lp_c/src/rtl/bloedite_pkg.sv",
    "build/lp_c/src/rtl/clock_gate.sv",
    "build/lp_c/src/rtl/sync_2ff.sv",
    "build/lp_c/src/rtl/reset_sync.sv",
    "build/lp_c/src/rtl/sram_512x32.sv",
    "build/lp_c/src/rtl/adc_capture.sv",
    "build/lp_c/src/rtl/bunch_finder.sv",
    "build/lp_c/src/rtl/rice_coder.sv",
    "build/lp_c/src/rtl/codeword_fifo.sv",
    "build/lp_c/src/rtl/packer.sv",
    "build/lp_c/src/rtl/buffer_writer.sv",
    "build/lp_c/src/rtl/buffer_reader.sv",
    "build/lp_c/src/rtl/lane_regs.sv",
    "build/lp_c/src/rtl/lane.sv",
    "build/lp_c/src/rtl/reg_port.sv",
    "build/lp_c/src/rtl/west_end.sv",
    "build/lp_c/src/rtl/crc32_d16.sv",
    "build/lp_c/src/rtl/link_output.sv",
    "build/lp_c/src/rtl/framer_regs.sv",
    "build/lp_c/src/rtl/framer.sv",
    "build/lp_c/src/rtl/bloedite_pkt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "reg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bloedite_pkt_tb",
    "files": ["build/lp_c/src/tb/bloedite_pkt_tb.sv"],
    "inc": ["build/lp_c/src/tb"],
    "data": ["build/lp_c/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +case=smoke +casedir=build/lp_c/src/tests/cases",
      "+test=workload +casedir=build/lp_c/src/tests/cases",
      "+test=saturation +casedir=build/lp_c/src/tests/cases",
      "+test=backpressure +case=lanes +seed=2 +casedir=build/lp_c/src/tests/cases",
      "+test=backpressure +case=edges +seed=9 +casedir=build/lp_c/src/tests/cases",
      "+test=core_reset +seed=3 +casedir=build/lp_c/src/tests/cases",
      "+test=reg_reset +seed=4 +casedir=build/lp_c/src/tests/cases",
      "+test=registers +seed=5 +reg_period_ns=50.17 +casedir=build/lp_c/src/tests/cases",
      "+test=lane_enable +seed=6 +casedir=build/lp_c/src/tests/cases",
      "+test=heartbeats +seed=7 +casedir=build/lp_c/src/tests/cases",
      "+test=edges +case=edges +seed=8 +casedir=build/lp_c/src/tests/cases",
      "+test=truncation +seed=12 +casedir=build/lp_c/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp_c/src/model/bloedite_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
