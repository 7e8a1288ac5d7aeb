run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-lanes,synthesis (N_LANES 4 and 5),,,,,,cells 965899 (4 lanes) and 1120034 (5 lanes),lane_count.rst
place-1,detailed placement (constraint check failed),,,,not run,not run,die 3899939,place_scan_outputs.rst
place-2,detailed placement,-0.315 (layout SDC),-8.955 (layout SDC),not judged before the clock tree,not run,not run,die 3899939,place_start_utilization.rst
place-3,detailed placement,-0.356 (layout SDC),-2.674 (layout SDC),not judged before the clock tree,not run,not run,die 3846418,place_spare_reach.rst
place-4,detailed placement,0.298 (func),0.000 (func),not judged before the clock tree,not run,not run,die 3846418,place_baseline.rst
cts-1,clock tree (own trunk),-9.133 (layout SDC: scan_en to scan_out[8]; core_clk paths 0.571),-9.133 (layout SDC; one path),0.100 (layout SDC; both corners),not run,not run,die 3897517,cts_trunk.rst
route-1,detailed route,-9.04 (layout SDC: same path; core_clk paths 0.43),-9.04 (layout SDC; one path),0.100 (layout SDC; both corners),13 tracks on Metal2 (24 after repair),0,die 3897517; cells and macros 2551809,route_overflow.rst
final-2,GDS,0.662 (sign-off func slow),0.000,-0.010 (sign-off shift fast; scan_in[6]),0 (1 track after repair),0,die 3897517; cells and macros 2551932,final_ports_spares.rst
final-3,GDS (layout check failed: utilization 46.59%),0.755 (func slow after the tree; placement estimate),0.000 (same),0.126 (func slow after the tree),2 tracks,0,die 3897517; cells and macros 2554068,final_ports_spares.rst
final-4,GDS and whole sign-off,0.773 (sign-off func slow),0.000 (sign-off; slack passes),0.070 (sign-off shift fast),3 tracks (Metal2 2; Metal4 1; 3 after repair),0 (router; kit deck with its extra rules),die 3897517; cells and macros 2579067,final_ports_spares.rst signoff_first.rst
trial-5,global route (placer given the routing reserves; 3 threads; not taken),-9.189 (layout SDC: scan_en to scan_out[8]),-9.189 (layout SDC; one path),0.100 (layout SDC; both corners),2 tracks (1 after repair),not run,die 3897517; cells and macros 2578682,grt_placer_reserve.rst
final-6,GDS (final 4 with output port buffers; 7 threads; own flow variant),0.487 (sign-off func slow),0.000 (sign-off; slack passes),0.070 (sign-off shift fast),2 tracks (1 after repair),0 (router; kit deck not run),die 3897517; cells and macros 2578753,signoff_first.rst
final-7,GDS (make final at 8 threads; DEF equal to final 6),0.487 (sign-off func slow; on final 6),0.000 (same),0.070 (same),2 tracks (1 after repair),0 (router; kit deck not run),die 3897517; cells and macros 2578753,signoff_first.rst
trial-8,detailed route (reference for the mouth blockages; 4 threads),-0.235 (func slow; routed DEF with placement estimates),-1.582 (same),0.223 (func slow),3 tracks (Metal2 1; Metal4 2; 1 after repair),0 (router),die 3897517; cells and macros 2552645,route_mouths.rst
trial-9,detailed route (mouth blockages; 4 threads; taken),0.701 (func slow; routed DEF with placement estimates),0.000 (same),0.199 (func slow),0,0 (router),die 3897517; cells and macros 2590192,route_mouths.rst
final-10,GDS (mouth blockages and freed scan inputs on the outline with the spare round; 4 threads),0.568 (func slow; routed DEF with placement estimates; layout SDC 0.246),0.000 (same),0.182 (func slow),0,0 (router),die 3918352; cells and macros 2580008,route_mouths.rst
final-11,"GDS and whole sign-off, SIGNOFF PASS (make signoff RECORD=1 at commit 3c0e728; empty build folder; 8 threads)",0.856 (sign-off func slow),0.000 (sign-off),0.065 (sign-off func and shift fast),0 (4 tracks before the last extra iteration),0 (sign-off: kit main and extra rules; density not checked),die 3918334; cells and macros 2580008,signoff_final11.rst
eco-b-1,GDS (B revision: 85 spare gates and 3 spare flip-flops rewired on final 11; 215 nets rerouted incrementally; 4 threads),0.856 (sign-off func slow),0.000 (sign-off; slack passes),0.065 (sign-off),not judged (incremental route of the touched nets),0 (router),die and cells as final 11 (frozen passes; no cell added or moved),eco_b_1.rst
final-12,"GDS and whole sign-off, SIGNOFF PASS (make signoff RECORD=1 at commit cd6a30a, frozen RTL; empty build folder; 8 threads; DEF and netlist equal to final 11)",0.856 (sign-off func slow),0.000 (sign-off),0.065 (sign-off func and shift fast),0,0 (sign-off: kit main and extra rules; density not checked),die 3918334; cells and macros 2580008,signoff_final12.rst
b-1,"B revision whole sign-off, SIGNOFF PASS (make eco-b-source eco-b-synth eco-b-layout eco-b-compare signoff-run-b RECORD=1 on the build of final 12; 8 threads)",0.856 (sign-off func slow),0.000 (sign-off),0.065 (sign-off func and shift fast),not judged (incremental route of the touched nets),0 (sign-off: kit main and extra rules; density not checked),die 3918334 (frozen: no cell added or moved),signoff_b1.rst
integ-1,"GDS of base and B rebuilt at commit 1e8eda1 (make final, eco-b-source, eco-b-synth, eco-b-layout); clock at slow and fast corners, abstract, all-layer comparison and spare count; not signed off",not run,not run,not run,not judged,not run,die 3918334 (layout check as final 12),integ_1.rst
release-1.0,"GDS and whole sign-off of both revisions in one make signoff RECORD=1, SIGNOFF PASS bloedite_pkt and bloedite_pkt_b (fresh clone of ce91761; empty build folder; 8 threads; 154 min 54 s; then make views)",0.856 (sign-off func slow),0.000 (sign-off),0.065 (sign-off func and shift fast),0,"0 (sign-off: kit main and extra rules, both revisions; density not checked)",die 3918334; cells and macros 2580008,release_1_0.rst
lp-trial,"synthesis of the derivative at smallest banks of 2, 4, 8 and 16 bits",,,,,,"cells 44160, 44158, 43372, 46827",lp_bank_width.rst
lp-clock,"clock tree of the derivative, eight structures on one placement (runs 7 and 8 routed); insertion 3.722 to 2.642 ns",,,,not judged,not run,die 3735141,lp_clock.rst
lp-1,"GDS and whole sign-off of the derivative: 29 passed, record failed (no row for the new level); flow of d974416; 8 threads",0.615 (sign-off func slow),0.000 (sign-off),0.075 (sign-off func and shift fast),2 tracks on 2 gcell edges (global route); 0 router violations,0 (sign-off: kit main and extra rules; density not checked),die 3735141; cells and macros 2522882,lp_1.rst
release-1.1,"GDS and whole sign-off of the derivative in one make lp-signoff RECORD=1, SIGNOFF PASS bloedite_pkt_lp, every project check passed (fresh clone of 63c8783; empty build folder; 8 threads; 94 min 39 s; then make lp-views)",0.615 (sign-off func slow),0.000 (sign-off),0.075 (sign-off func and shift fast),2 tracks on 2 gcell edges (global route); 0 router violations,0 (sign-off: kit main and extra rules; density not checked),die 3735141; cells and macros 2522882; DEF and netlist equal to lp-1,release_1_1.rst
lp-c-1,"C revision ECO on release 1.1's routed derivative and whole sign-off: SIGNOFF PASS bloedite_pkt_lp_c, 30 passed (ECO script of a067b2c, bench of b7f002e; 4 threads for the ECO, 8 for the sign-off; 79 min)",0.615 (sign-off func slow),0.000 (sign-off),0.075 (sign-off func and shift fast),"0 router violations; 69 nets asked, 73 changed, 0 clock nets",0 (sign-off: kit main and extra rules; density not checked),"die 3735141; 0 cells added, removed or moved",lp_c_1.rst
release-1.2,"GDS and whole sign-off of the C revision in one make lp-c-signoff, the derivative rebuilt first: SIGNOFF PASS bloedite_pkt_lp_c, 31 passed with the record compared, every project check passed (fresh clone of 0a54eab; empty build folder; 8 threads; 88 min 47 s; then make lp-c-views)",0.615 (sign-off func slow),0.000 (sign-off),0.075 (sign-off func and shift fast),"0 router violations; 69 nets asked, 73 changed, 0 clock nets",0 (sign-off: kit main and extra rules; density not checked),die 3735141; DEF and netlist equal to lp-c-1; derivative's equal to release 1.1,release_1_2.rst
hs-baseline,"synthesis and placement of the unchanged B tree at 6.666 ns (HS_BASELINE=1; 8 threads); locked B bench at 6.666 ns 16 of 16 items",-0.923 (func slow; placement; ideal clocks),-211.865 (same),not judged (ideal clocks),not run,not run,die 3736901; cells 44128 after synthesis,hs_baseline.rst
hs-trial,"synthesis and placement of the grade's RTL of fc67443 at 6.666 ns (make hs-place; 8 threads)",0.561 (func slow; placement; ideal clocks),0.000 (same),not judged (ideal clocks),not run,not run,die 3738660; cells 44245 after synthesis,hs_trial.rst
hs-assertions,"make hs-assertion-faults: three readers and framers that break the two-cycle read, each must fail the bench at its assertion (RTL of fc67443)",not run,not run,not run,not run,not run,"3 of 3 faults fail at the expected assertion",hs_assertions.rst
proof-withdrawn-hs,"make prove-withdrawn-hs: bounded proof of the register port mutant at reg_clk = 7.5 core periods (400 steps of 1.667 ns), return latency on the grade's tree",not run,not run,not run,not run,not run,"3 of 3 proofs pass to 400 steps, 2 of 2 controls fail",proof_withdrawn.rst
hs-1,"GDS and whole sign-off of the speed grade: 29 passed, record failed (no row for the new level); RTL and flow of fc67443; 8 threads",0.479 (sign-off func slow),0.000 (sign-off),0.063 (sign-off func and shift fast),"0 router violations",0 (sign-off: kit main and extra rules; density not checked),die 3738660; cells 44237 after synthesis,hs_1.rst
release-1.3,"GDS and whole sign-off of the speed grade in one make hs-signoff RECORD=1: SIGNOFF PASS bloedite_pkt_hs, 29 passed with the record written, every project check passed (fresh clone of 9aa6d96; empty build folder; 8 threads; 103 min 50 s; then make hs-views)",0.479 (sign-off func slow),0.000 (sign-off),0.063 (sign-off func and shift fast),0 router violations,0 (sign-off: kit main and extra rules; density not checked),die 3738660; cells 44237 after synthesis; figures equal to hs-1,release_1_3.rst
release-1.3-check,"make hs-signoff without RECORD on a fresh clone of the release commit a193554: SIGNOFF PASS bloedite_pkt_hs, 30 passed with the record compared, every project check passed (empty build folder; 8 threads; 117 min 20 s)",0.479 (sign-off func slow),0.000 (sign-off),0.063 (sign-off func and shift fast),0 router violations,0 (sign-off: kit main and extra rules; density not checked),die 3738660; DEF and netlist equal to release-1.3,release_1_3.rst
sp-trial,"placement and global route of the single-port derivative without regions, then through the flow to GDS (RTL and flow of a710a67; 8 threads)",+0.874 (placed func slow; +0.77 after the flow),0.000,-0.691 (placed; before the tree),0 (global route of the placement),0 router violations,die 3174476; cells 46497 after synthesis,sp_trial.rst
sp-trial-regions,"the same with placement regions: lane units fenced (three attempts: GPL-0303; -3.490; -2.604), ends with the core reset synchronizer (-9.056), ends without it (kept); through the flow to GDS",+0.335 (placed func slow; +0.76 after the flow),0.000,not judged,0 (global route of the placement),0 router violations,die 3174476,sp_trial.rst
sp-assertions,"make sp-assertion-faults: four broken ports, each must fail the bench at its assertion (RTL of a710a67); a descriptor sent before the queue drains passes all twelve runs and is listed",not run,not run,not run,not run,not run,"4 of 4 faults fail at the expected assertion",sp_assertions.rst
sp-eq-modules,"make sp-eq-modules: the west end against the B module with format 4 (equivalent) and unchanged (not equivalent, as a control)",not run,not run,not run,not run,not run,"equivalent; control not equivalent",sp_eq_modules.rst
proof-withdrawn-sp,"make prove-withdrawn-sp: register bus return latency on the single-port tree, the miter's RTL and clock periods compared with the base's",not run,not run,not run,not run,not run,"return latency proved (11 core edges); miter runs not run again",proof_withdrawn.rst
sp-1,"make sp-signoff on the layout without regions (RTL and flow of a710a67; 8 threads): every check of the sign-off command passed but drc, which was stopped after 44 minutes to start the release run; goals, record and the project's checks not run",not printed (slack check passed),not printed,not printed (slack check passed),0 router violations,not finished (stopped),die 3174611; power 53.41 mW,sp_1.rst
release-1.4,"GDS and whole sign-off of the single-port derivative in one make sp-signoff RECORD=1: SIGNOFF PASS bloedite_pkt_sp, 29 passed with the record written, every project check passed (fresh clone of 454de42; empty build folder and HOME; 8 threads; 85 min 15 s; then make sp-views)",0.746 (sign-off func slow),0.000 (sign-off),0.077 (sign-off func and shift fast),0 router violations,0 (sign-off: kit main and extra rules; density not checked),die 3174611; cells 46493 after synthesis; 52.86 mW,release_1_4.rst
release-1.4-check,"make sp-signoff without RECORD on a fresh clone of the release commit be5432a: SIGNOFF PASS bloedite_pkt_sp, 30 passed with the record compared, every project check passed (empty build folder and HOME; 8 threads; 87 min 48 s)",0.746 (sign-off func slow),0.000 (sign-off),0.077 (sign-off func and shift fast),0 router violations,0 (sign-off: kit main and extra rules; density not checked),die 3174611; DEF and netlist equal to release-1.4,release_1_4.rst
disabled-period,"bench runs disable_order and disable_window and the model's test of the bunch rule across a short disabled period, on the B tree with the mend, with the base modules and with the order mended alone; the sign-off command's coverage check with the runs as a second bench, mended and with the base modules",not run,not run,not run,not run,not run,"runs fail on the base modules and pass mended; coverage 3 of 3 mended, fails with the base modules",disabled_period.rst
b-2,"make b-signoff on the B layout of the first mend script (commit cfd1a2c; 8 threads): 27 checks passed, slack failed, stopped in DRC to take the fix",-0.461 (sign-off func slow; adc_valid to a count flip-flop),-1.415 (same),passed (slack check),0 router violations,not finished (stopped),die 3918334; 192 spare gates and 15 flip-flops,eco_b_2.rst
lp-2 hs-2 sp-2,"synthesis and the flow to GDS of the derivative, the speed grade and the single-port derivative on the mended B tree, outline from the netlist (RTL of cfd1a2c; 8 threads)",0.000 (flow func slow; routed estimate),0.000,not judged,0 router violations,not run,"dies 3,736,754, 3,751,316 and 3,160,800 um2; the first two over their goals",mended_outlines.rst
lp-3 hs-3 sp-3,"the same with each block's outline frozen at its RTL freeze",0.000 (flow func slow; routed estimate),0.000,not judged,0 router violations,not run,"dies 3,735,141, 3,738,660 and 3,174,611 um2; utilization 46.32, 46.35 and 45.88%",mended_outlines.rst
release-1.5-b,"the base layout rebuilt, the B revision's ECO with the mend, layer comparison and whole sign-off in one make b-signoff RECORD=1: SIGNOFF PASS bloedite_pkt_b, 30 passed with the record written, every step passed (fresh clone of 071acd0; empty build folder and HOME; 8 threads; 103 min 33 s)",0.856 (sign-off func slow),0.000 (sign-off),0.066 (sign-off func and shift fast),0 router violations,0 (sign-off: kit main and extra rules; density not checked),die 3918334; 191 spare gates and 15 flip-flops; 109.04 mW,release_1_5.rst
lp-c-3,"the C revision's sources, synthesis, ECO on the lp-3 layout and layer comparison (make lp-c-source lp-c-synth lp-c-layout lp-c-compare; 8 threads)",not run,not run,not run,0 router violations,not run,"clock wiring equal on all 3540 clock nets; 51 layers equal through Contact",mended_outlines.rst
release-1.5-lp,"the derivative's whole sign-off in one make lp-signoff RECORD=1 on the mended B tree with the count form (fresh clone of 6ebe734; 8 threads; 43 min 5 s): SIGNOFF FAIL bloedite_pkt_lp, 28 passed, clocks failed on a clock-pin slew of 167.19 ps at the typical corner; lp-spare-cover failed on lane 0 (24 of 28 gates)",passed (sign-off slack; figure not kept),not kept,passed (sign-off),not kept,passed (sign-off drc),die 3735141,release_1_5.rst
lp-4,"the derivative to GDS with a driver buffer below every small clock bank spread beyond 60 um and spare groups beside each running-mean enable (791cf7f; 8 threads); signoff --only clocks: PASS 16 of 16, clock-pin slew 99.9 ps, insertion 2.475 ns, skew 0.235 ns; spare cover 48 to 54 gates per lane",0.000 (flow func slow; routed estimate),0.000,not judged,0 router violations,not run,"die 3,735,141 um2; utilization 46.43%",release_1_5.rst
eco-b-3,"the B ECO script with the queue of closings in spares, reach 400 um (base layout rebuilt; 4 threads); signoff --only slack,equiv,electrical,antenna,frozen,routing: equiv passed, slack failed",-3.821 (sign-off func slow; lane 3 queue flip-flop to flip-flop),-11.6,+0.066,0 router violations,not run,301 spare gates and 23 flip-flops,release_1_5.rst
eco-b-4,"the same with the queue's next state decoded from the length bits, at most about six gates deep",-1.329 (sign-off func slow; adc_valid to a lane 2 empty flag),-2.668,+0.066,0 router violations,not run,310 spare gates and 23 flip-flops,release_1_5.rst
eco-b-5,"the same with the five muxes that the late closing selects taken first",-0.740 (sign-off func slow; lane 2 length to empty flag),-1.072,+0.066,0 router violations,not run,324 spare gates and 23 flip-flops,release_1_5.rst
eco-b-6,"the same with three NANDs in place of a mux out of reach",-1.006 (sign-off func slow; lane 2),-1.288,+0.066,0 router violations,not run,313 spare gates and 23 flip-flops,release_1_5.rst
eco-b-7,"the same with the queue's gates between current_active and empty_push (2d44412): equiv passed",+0.856 (sign-off func slow; not in the ECO),0.000,+0.066,0 router violations,not run,275 spare gates and 23 flip-flops,release_1_5.rst
hs-4,"the speed grade to GDS on the mended tree with the lp-4 scripts (8 threads): routed clock check failed, insertion 2.709 ns",0.000 (flow func slow; routed estimate),0.000,not judged,0 router violations,not run,die 3738660,release_1_5.rst
hs-5,"the same with a wide small bank's gate copied per 35 um patch instead of buffered: insertion 2.699 ns; layout check failed on starting utilization 46.52% and one clock buffer beyond 75 um of a spare",0.000 (flow func slow; routed estimate),0.000,not judged,0 router violations,not run,die 3738660,release_1_5.rst
hs-6,"the same with every tree buffer beside the load nearest its middle and five spare groups per running-mean enable: insertion 2.738 ns",0.000 (flow func slow; routed estimate),0.000,not judged,0 router violations,not run,die 3738660,release_1_5.rst
hs-7,"the same with a tree buffer moved beside its nearest load only when its middle lies more than 40 um from every load (5401ba7): insertion 2.700 ns (limit 2.7), skew within limit, layout check 0 faults, spare cover passed",0.000 (flow func slow; routed estimate),0.000,not judged,0 router violations,not run,"die 3,738,660 um2; utilization 46.45%",release_1_5.rst
sp-4,"the single-port derivative to GDS on the mended tree with the scripts of 5401ba7: insertion 2.435 ns, layout check 0 faults, spare cover passed",0.000 (flow func slow; routed estimate),0.000,not judged,0 router violations,not run,"die 3,174,611 um2; utilization 46.08%",release_1_5.rst
release-1.5-b2,"the base layout rebuilt, the B revision's ECO with the queue of closings, layer comparison and whole sign-off in one make b-signoff RECORD=1: SIGNOFF PASS bloedite_pkt_b, 29 passed (lock not applicable outside the checkout; --only lock passed in it), every step passed (fresh clone of 7dec0be; empty build folder; 8 threads; 83 min 13 s)",+0.856 (sign-off func slow),0.000,+0.066 (sign-off fast),0 router violations,0 (sign-off),"275 spare gates and 23 flip-flops; 2,198 spares left; 51 layers equal",release_1_5.rst
release-1.5-lp2,"the derivative's whole sign-off on the queue form in one make lp-signoff RECORD=1: SIGNOFF PASS bloedite_pkt_lp, 29 passed with the record written, every project step passed (fresh clone of 7dec0be; empty build folder and HOME; 8 threads; 85 min 12 s)",+0.632 (sign-off func slow),0.000,+0.070 (sign-off fast),0 router violations,0 (sign-off),"die 3,735,141 um2; utilization 46.39%; 55.05 mW",release_1_5.rst
release-1.5-hs,"the speed grade's whole sign-off on the queue form in one make hs-signoff RECORD=1: SIGNOFF PASS bloedite_pkt_hs, 29 passed with the record written, every project step passed (fresh clone of 45f9b1f; empty build folder and HOME; 8 threads; 95 min 13 s)",+0.362 (sign-off func slow),0.000,+0.035 (sign-off fast),0 router violations,0 (sign-off),"die 3,738,660 um2; utilization 46.45%; 69.98 mW; insertion 2.700 ns (clock script)",release_1_5.rst
lp-c-2,"the C revision's ECO script on the derivative of release-1.5-lp2 (make lp-c-layout, 4 threads): stopped on a full complement net in lane 1 and a NOR2B D gate in lane 3; after the fix 2 spare gates, 20 cells tied, 65 nets rerouted, clock wiring equal, check_layout 0 faults, spare cover passed, 51 layers equal",not run,not run,not run,0 router violations,not run,"die 3,735,141 um2; 2,278 spares left",release_1_5.rst
release-1.5-sp,"the single-port derivative's whole sign-off on the queue form in one make sp-signoff RECORD=1: SIGNOFF PASS bloedite_pkt_sp, 29 passed with the record written, every project step passed (fresh clone of 45f9b1f; empty build folder and HOME; 8 threads; 94 min 2 s)",+0.791 (sign-off func slow),0.000,+0.058 (sign-off fast),0 router violations,0 (sign-off),"die 3,174,611 um2; utilization 46.08%; 52.92 mW; insertion 2.435 ns (clock script)",release_1_5.rst
release-1.5-c,"the derivative rebuilt, the C revision's ECO of lp-c-2, layer comparison and whole sign-off in one make lp-c-signoff RECORD=1: SIGNOFF PASS bloedite_pkt_lp_c, 30 passed with the record written, every project step passed (fresh clone of b367ea7; empty build folder and HOME; 8 threads; 94 min 9 s)",+0.632 (sign-off func slow),0.000,+0.070 (sign-off fast),0 router violations,0 (sign-off),"die 3,735,141 um2; 2 spare gates used, 2,278 free; 51 layers equal; 55.06 mW",release_1_5.rst
