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
