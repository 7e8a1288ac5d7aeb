include = "signoff/bloedite_pkt_sp.limits.toml"
design = "sp/design.json"

# The single-port derivative is the B revision's RTL with its own changed
# modules, one single-port SRAM a lane, synthesized with inferred clock gates
[files]
synth = "build/sp/flow/results/ihp-sg13g2/bloedite_pkt/sp/1_2_yosys.v"
def = "build/sp/flow/results/ihp-sg13g2/bloedite_pkt/sp/6_final.def"
gds = "build/sp/flow/results/ihp-sg13g2/bloedite_pkt/sp/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "+test=workload +casedir=build/sp/src/tests/cases"
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the layout flow after the floorplan"

# The bench has the twelve runs that a bench may hold, so the runs of a
# lane disabled for one or two sample periods form a second bench of the
# same top, which coverage and mutants run beside it
[[extra_bench]]
top = "bloedite_pkt_tb"
files = ["build/sp/src/tb/bloedite_pkt_tb.sv"]
inc = ["build/sp/src/tb"]
plusargs = ["+test=disable_order +casedir=build/sp/src/tests/cases", "+test=disable_window +casedir=build/sp/src/tests/cases", "+test=two_short_off +casedir=build/sp/src/tests/cases", "+test=two_short_on +casedir=build/sp/src/tests/cases", "+test=two_short_lag +casedir=build/sp/src/tests/cases"]

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_ack", "u_regport.held_req"]
reason = "the register port's four-phase request and acknowledge levels, each through a two-flip-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_we", "u_regport.held_addr", "u_regport.held_wdata"]
to = ["u_regport.bus_write", "u_regport.bus_addr", "u_regport.bus_wdata"]
reason = "held in reg_clk flip-flops from the request until the access ends, and taken into core_clk only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport.core_rdata"]
to = ["u_regport.reg_rdata"]
reason = "held by the core from before it raises the acknowledge until the request falls, and taken into reg_clk only when the synchronized acknowledge rises"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed, so the tester drives every reset pin directly"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flip-flop reset synchronizer in core_clk and another in reg_clk for the register port"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flip-flop reset synchronizer in reg_clk"

[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]"]
reason = "no register has a writable field in bits 10 to 13; the interface description reserves them, and writes to them are ignored"
