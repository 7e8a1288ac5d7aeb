# Rows with keep-outs round the SRAMs

source [file join [file dirname [info script]] settings.tcl]
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo -row_min_width 5

source [file join [file dirname [info script]] regions.tcl]
