# Low-power derivative clock tree settings

source [file join [file dirname [info script]] settings.tcl]

# Cells of the hand-built trees below the core clock gates: the buffers of
# each level, and the one beside a gate that drives the top level, larger for
# a tap gate's long wires. A gate drives about 35 fF at the slew limit.
set ::tree_buffer sg13g2_buf_8
set ::tree_driver sg13g2_buf_16
set ::bank_driver sg13g2_buf_8

# Widest half-perimeter in um of a small bank that its gate drives alone.
# Eight clock pins take about 16 fF, which leaves about 19 fF, or some 90 um
# of wire, and a tree's wire runs longer than the half-perimeter. A wider
# bank gets a gate for each patch of at most the span below.
set ::bank_reach 80
set ::bank_span 35.0

# Farthest in um that a tree buffer stands from its nearest load, so that
# it stays within the spares' reach
set ::buffer_stray 40.0

# Most second gates behind one copy of a tap gate, and most clock pins behind
# one copy of a second gate
set ::tap_patch 32
set ::bank_patch 64

# Delay cells and buffers for the clock pads, with their steps in ns at the
# slow corner, and the shortfall below which a second gate is not padded
set ::pad_steps {sg13g2_dlygate4sd3_1 0.59 sg13g2_dlygate4sd1_1 0.20 sg13g2_buf_2 0.095}
set ::pad_tolerance 0.08
