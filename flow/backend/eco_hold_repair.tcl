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

# PORT MARGIN
# Sign-off counts each port's budget from the register nearest the mean clock arrival, chosen on
# the extracted wires in a session of each corner, and times the clock gates' arcs without their
# conditions. The layout's constraints name the register chosen after the tree, on estimated
# wires. On port paths the two disagreed at the fast corner by 5.5 ps (run R26: line_in_data[5] to
# its fill register at +8.3 ps here and +2.8 ps at sign-off; 3.0 ps of it from the reference
# register). So the repair sees every hold budget of a port ECO_PORT_HOLD_MARGIN ps tighter, and
# the constraints are put back as they were once it is done. Register paths, which the ECO margin
# alone covers, came out 1.5 to 2.4 ps under it at sign-off (run R27).
proc port_hold_budgets {margin} {
  set file [file join $::env(RESULTS_DIR) eco_port_budgets.sdc]
  write_sdc $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  file delete $file
  set budgets {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay (\S+) (.* -min .*)$} $line -> kind value rest]} {
      continue
    }
    if {![regexp {\-clock (\[get_clocks \{[^\}]*\}\])} $rest -> clock] ||
        ![regexp {(\[get_ports \{[^\}]*\}\])$} $rest -> ports]} {
      utl::error FLW 963 "A port delay that this script can't read: $line"
    }
    # An earlier input arrival, or a later required time at an output, leaves less hold slack.
    set tighter [expr {$value - $margin}]
    lappend budgets [list "unset_${kind}_delay -min -clock $clock $ports" "set_${kind}_delay $value $rest" \
      "set_${kind}_delay $tighter $rest"]
  }
  if {$margin > 0 && ![llength $budgets]} {
    utl::error FLW 962 "No hold budget of a port found in the constraints."
  }
  return $budgets
}
set port_budgets [port_hold_budgets $::env(ECO_PORT_HOLD_MARGIN)]
foreach budget $port_budgets {
  eval [lindex $budget 0]
  eval [lindex $budget 2]
}
set file [open $report a]
puts $file "Port hold budgets tightened by $::env(ECO_PORT_HOLD_MARGIN) ps for the repair: [llength $port_budgets]\n"
close $file

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_size_down -skip_pin_swap -skip_gate_cloning \
  -skip_vt_swap {*}$tool_options
foreach budget $port_budgets {
  eval [lindex $budget 0]
  eval [lindex $budget 1]
}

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
