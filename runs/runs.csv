run,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
synth-lanes,synthesis (N_LANES 4 and 5),,,,,,cells 965899 (4 lanes) and 1120034 (5 lanes),lane_count.rst
place-1,detailed placement (constraint check failed),,,,not run,not run,die 3899939,place_scan_outputs.rst
place-2,detailed placement,-0.315 (layout SDC),-8.955 (layout SDC),not judged before the clock tree,not run,not run,die 3899939,place_start_utilization.rst
place-3,detailed placement,-0.356 (layout SDC),-2.674 (layout SDC),not judged before the clock tree,not run,not run,die 3846418,place_spare_reach.rst
place-4,detailed placement,0.298 (func),0.000 (func),not judged before the clock tree,not run,not run,die 3846418,place_baseline.rst
