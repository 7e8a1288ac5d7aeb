{
  "top": "bloedite_pkt",
  "files": [
    "build/hs/src/rtl/bloedite_pkg.sv",
    "build/hs/src/rtl/clock_gate.sv",
    "build/hs/src/rtl/sync_2ff.sv",
    "build/hs/src/rtl/reset_sync.sv",
    "build/hs/src/rtl/sram_512x32.sv",
    "build/hs/src/rtl/adc_capture.sv",
    "build/hs/src/rtl/bunch_finder.sv",
    "build/hs/src/rtl/rice_coder.sv",
    "build/hs/src/rtl/codeword_fifo.sv",
    "build/hs/src/rtl/packer.sv",
    "build/hs/src/rtl/buffer_writer.sv",
    "build/hs/src/rtl/buffer_reader.sv",
    "build/hs/src/rtl/lane_regs.sv",
    "build/hs/src/rtl/lane.sv",
    "build/hs/src/rtl/reg_port.sv",
    "build/hs/src/rtl/west_end.sv",
    "build/hs/src/rtl/crc32_d16.sv",
    "build/hs/src/rtl/link_output.sv",
    "build/hs/src/rtl/framer_regs.sv",
    "build/hs/src/rtl/framer.sv",
    "build/hs/src/rtl/bloedite_pkt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.666, "target_ns": 6.666},
    {"port": "reg_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bloedite_pkt_tb",
    "files": ["build/hs/src/tb/bloedite_pkt_tb.sv"],
    "inc": ["build/hs/src/tb"],
    "data": ["build/hs/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +case=smoke +casedir=build/hs/src/tests/cases",
      "+test=workload +casedir=build/hs/src/tests/cases",
      "+test=saturation +casedir=build/hs/src/tests/cases",
      "+test=backpressure +case=lanes +seed=2 +casedir=build/hs/src/tests/cases",
      "+test=backpressure +case=edges +seed=9 +casedir=build/hs/src/tests/cases",
      "+test=core_reset +seed=3 +casedir=build/hs/src/tests/cases",
      "+test=reg_reset +seed=4 +casedir=build/hs/src/tests/cases",
      "+test=registers +seed=5 +reg_period_ns=50.17 +casedir=build/hs/src/tests/cases",
      "+test=lane_enable +seed=6 +casedir=build/hs/src/tests/cases",
      "+test=heartbeats +seed=7 +casedir=build/hs/src/tests/cases",
      "+test=edges +case=edges +seed=8 +casedir=build/hs/src/tests/cases",
      "+test=truncation +seed=12 +casedir=build/hs/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/hs/src/model/bloedite_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/hs/config.mk", "sdc": ["constraints/hs/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
