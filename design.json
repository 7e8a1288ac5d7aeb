{
  "top": "bloedite_pkt",
  "files": [
    "rtl/bloedite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/adc_capture.sv",
    "rtl/bunch_finder.sv",
    "rtl/rice_coder.sv",
    "rtl/codeword_fifo.sv",
    "rtl/packer.sv",
    "rtl/buffer_writer.sv",
    "rtl/buffer_reader.sv",
    "rtl/lane_regs.sv",
    "rtl/lane.sv",
    "rtl/reg_port.sv",
    "rtl/west_end.sv",
    "rtl/crc32_d16.sv",
    "rtl/link_output.sv",
    "rtl/framer_regs.sv",
    "rtl/framer.sv",
    "rtl/bloedite_pkt.sv"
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
    "files": ["tb/bloedite_pkt_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +case=smoke",
      "+test=workload",
      "+test=saturation",
      "+test=backpressure +case=lanes +seed=2",
      "+test=backpressure +case=edges +seed=9",
      "+test=core_reset +seed=3",
      "+test=reg_reset +seed=4",
      "+test=registers +seed=5 +reg_period_ns=50.17",
      "+test=lane_enable +seed=6",
      "+test=heartbeats +seed=7",
      "+test=edges +case=edges +seed=8",
      "+test=truncation +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bloedite_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
