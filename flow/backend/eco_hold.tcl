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

source [file join [file dirname [info script]] eco_setup.tcl]
report_slack "AFTER THE SETUP SWAP"

# HOLD REPAIR
# The router's extraction and the sign-off extraction disagree on hold at the fast corner by up
# to 4.3 ps (run R2), and the flow's own repair aims at 2 ps. Ends under the ECO margin get delay
# cells, and nothing else changes: no sizing, no moves of cells that are in place. The tool's own
# options to that end come from the tool layer in ECO_REPAIR_OPTIONS.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set tool_options {}
if {[info exists ::env(ECO_REPAIR_OPTIONS)]} {
  set tool_options $::env(ECO_REPAIR_OPTIONS)
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down -skip_pin_swap -skip_gate_cloning \
  -skip_vt_swap {*}$tool_options

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set loads {}
foreach inst $added {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $added [$iterm getInst]] < 0} {
      dict incr loads "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set file [open $report a]
puts $file "Delay cells added: [llength $added], in front of:"
dict for {pin count} $loads {
  puts $file "  $pin $count"
}
puts $file ""
close $file

# PLACEMENT
# Only the new cells move: the others are locked while the legalizer runs.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
# The nets of the new cells lose their old wires and are routed again.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file size $drc_report] > 0} {
  utl::error FLW 961 "The ECO route leaves violations; see $drc_report."
}
filler_placement $::env(FILL_CELLS)
check_placement

extract_corners $::env(RESULTS_DIR)/5_4_eco.spef
report_slack "AFTER THE ECO ([llength $added] cells on [dict size $touched] nets, hold margin $::env(ECO_HOLD_MARGIN) ps)"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
