# After the grid: the M7 strap ends, then the blockages of the reserved M7 tracks.
source [file join $::env(FLOW_DIR) strap_ends.tcl]
source [file join $::env(FLOW_DIR) reserved_tracks.tcl]
