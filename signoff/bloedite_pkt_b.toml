include = "signoff/bloedite_pkt.limits.toml"
design = "eco/b_revision/design.json"

# The B netlist is compared with a fresh synthesis of the B revision's RTL
[files]
synth = "build/eco/b/synth/netlist.v"
def = "build/flow/results/ihp-sg13g2/bloedite_pkt/b/6_final.def"
gds = "build/flow/results/ihp-sg13g2/bloedite_pkt/b/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/bloedite_pkt/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the B revision reuses the base revision's wafers held before metal, so it may only rewire spare cells in metal"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "+test=workload +casedir=build/eco/b/src/tests/cases"

# The bench has the twelve runs that a bench may hold, so the runs of a
# lane disabled for one or two sample periods form a second bench of the
# same top, which coverage and mutants run beside it
[[extra_bench]]
top = "bloedite_pkt_tb"
files = ["build/eco/b/src/tb/bloedite_pkt_tb.sv"]
inc = ["build/eco/b/src/tb"]
plusargs = ["+test=disable_order +casedir=build/eco/b/src/tests/cases", "+test=disable_window +casedir=build/eco/b/src/tests/cases", "+test=two_short_off +casedir=build/eco/b/src/tests/cases", "+test=two_short_on +casedir=build/eco/b/src/tests/cases", "+test=two_short_lag +casedir=build/eco/b/src/tests/cases"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted by the layout flow after the floorplan"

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

# A metal-only change adds, removes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
