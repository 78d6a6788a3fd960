source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco.rpt

# PARASITICS
# One set of extraction rules serves both corners. Each corner reads the SPEF on its own, since a
# single read_spef leaves the fast corner with the slow corner's wire delays.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {title} {
  set file [open $::report a]
  puts $file "$title"
  close $file
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1 >> $::report
  }
  set file [open $::report a]
  puts $file "Hold violations: [sta::endpoint_violation_count min]\n"
  close $file
}

file delete $report
extract_corners $::env(RESULTS_DIR)/5_4_eco_before.spef
report_slack "ROUTED"

if {[info exists ::env(ECO_INSERTION_TCL)] && $::env(ECO_INSERTION_TCL) ne ""} {
  set ::insertion_pass 1
  source $::env(ECO_INSERTION_TCL)
}

# CLOCK BRANCH BALANCE
# The branches balanced on the placement estimates after the tree come out apart on the extracted
# wires: in run T3 the shallow branches of the engines 260 ps after the port at SS and the
# deep ones of the flip buffer and the merge units 282 to 287 ps. They are balanced again here with
# the threshold voltage of their buffers alone, which moves no cell and no wire.
set ::env(CLOCK_BALANCE_CELLS) {}
set ::env(CLOCK_BALANCE_PARASITICS) keep
set ::env(CLOCK_BALANCE_TARGET_PERCENT) $::env(ECO_CLOCK_BALANCE_TARGET_PERCENT)
set ::env(CLOCK_BALANCE_SETUP_FLOOR_PS) $::env(ECO_CLOCK_BALANCE_SETUP_FLOOR_PS)
set ::env(CLOCK_BALANCE_REPORT_NAME) 5_4_clock_balance.rpt
source [file join [file dirname [info script]] clock_balance.tcl]

# The deep branches spread over up to 20 ps among their own leaves, so each leaf buffer then takes
# the threshold voltage that brings its own registers nearest the same target.
set ::env(CLOCK_BALANCE_LEVEL) leaf
set ::env(CLOCK_BALANCE_REPORT_NAME) 5_4_clock_balance_leaves.rpt
source [file join [file dirname [info script]] clock_balance.tcl]
report_slack "AFTER THE CLOCK BALANCE"

# A speed grade holds the clock insertion at its port registers to that of the part it replaces:
# a first trim ahead of the clock balance, which then evens out what it leaves uneven, and a
# second one after it.
if {[info exists ::env(ECO_INSERTION_TCL)] && $::env(ECO_INSERTION_TCL) ne ""} {
  set ::insertion_pass 2
  source $::env(ECO_INSERTION_TCL)
  report_slack "AFTER THE INSERTION TRIM"
}

source [file join [file dirname [info script]] eco_setup.tcl]
report_slack "AFTER THE SETUP SWAP"

source [file join [file dirname [info script]] eco_hold_repair.tcl]
filler_placement $::env(FILL_CELLS)
check_placement

extract_corners $::env(RESULTS_DIR)/5_4_eco.spef
report_slack "AFTER THE ECO ([llength $added] cells on [dict size $touched] nets, hold margin $::env(ECO_HOLD_MARGIN) ps)"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
