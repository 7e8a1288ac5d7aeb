include = "signoff/bloedite_pkt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/bloedite_pkt/base/1_2_yosys.v"
def = "build/flow/results/ihp-sg13g2/bloedite_pkt/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bloedite_pkt/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the layout flow after the floorplan"
