{
  "top": "bloedite_pkt",
  "files": [
    "build/sp/src/rtl/bloedite_pkg.sv",
    "build/sp/src/rtl/clock_gate.sv",
    "build/sp/src/rtl/sync_2ff.sv",
    "build/sp/src/rtl/reset_sync.sv",
    "build/sp/src/rtl/sram_512x64.sv",
    "build/sp/src/rtl/adc_capture.sv",
    "build/sp/src/rtl/bunch_finder.sv",
    "build/sp/src/rtl/rice_coder.sv",
    "build/sp/src/rtl/codeword_fifo.sv",
    "build/sp/src/rtl/packer.sv",
    "build/sp/src/rtl/buffer_writer.sv",
    "build/sp/src/rtl/buffer_reader.sv",
    "build/sp/src/rtl/buffer_port.sv",
    "build/sp/src/rtl/lane_regs.sv",
    "build/sp/src/rtl/lane.sv",
    "build/sp/src/rtl/reg_port.sv",
    "build/sp/src/rtl/west_end.sv",
    "build/sp/src/rtl/crc32_d16.sv",
    "build/sp/src/rtl/link_output.sv",
    "build/sp/src/rtl/framer_regs.sv",
    "build/sp/src/rtl/framer.sv",
    "build/sp/src/rtl/bloedite_pkt.sv"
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
    "files": ["build/sp/src/tb/bloedite_pkt_tb.sv"],
    "inc": ["build/sp/src/tb"],
    "data": ["build/sp/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +case=smoke +casedir=build/sp/src/tests/cases",
      "+test=workload +casedir=build/sp/src/tests/cases",
      "+test=saturation +casedir=build/sp/src/tests/cases",
      "+test=backpressure +case=lanes +seed=2 +casedir=build/sp/src/tests/cases",
      "+test=backpressure +case=edges +seed=9 +casedir=build/sp/src/tests/cases",
      "+test=core_reset +seed=3 +casedir=build/sp/src/tests/cases",
      "+test=reg_reset +seed=4 +casedir=build/sp/src/tests/cases",
      "+test=registers +seed=5 +reg_period_ns=50.17 +casedir=build/sp/src/tests/cases",
      "+test=lane_enable +seed=6 +casedir=build/sp/src/tests/cases",
      "+test=heartbeats +seed=7 +casedir=build/sp/src/tests/cases",
      "+test=edges +case=edges +seed=8 +casedir=build/sp/src/tests/cases",
      "+test=truncation +seed=12 +casedir=build/sp/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/sp/src/model/bloedite_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/sp/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
