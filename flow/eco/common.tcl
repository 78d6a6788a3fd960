proc note {text} {
  set file [open $::report a]
  puts $file $text
  close $file
  puts $text
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "No cell $name."
  }
  return $master
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "No instance $name in the start database."
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 973 "[$inst getName]/$pin is not connected."
  }
  return $net
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# NEW CELLS AND NETS
# The database keeps bus indexes in names escaped, as the released flops have them.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\ {}} $name]
}

set eco_cells {}
proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "Could not create $name."
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 975 "Could not create net $name."
  }
  return $net
}

# The buffered copy of a net, through buffers alone, whose driver lies nearest a point: a new load
# of a net with a wide tree joins it at its nearest leaf.
proc nearest_copy {net x y} {
  set best $net
  set best_distance ""
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [centre [[$iterm getInst] getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      } elseif {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $best
}

# Only new cells move: the released ones are locked while the legalizer runs.
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# New cells that a repair step made join the ECO's own.
proc take_new_cells {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::released [$inst getName]] && [lsearch -exact $::eco_cells $inst] < 0} {
      lappend ::eco_cells $inst
    }
  }
}

# ROUTING
# Every net of a new cell loses its old wires and is routed again.
proc route_touched {cells} {
  set touched {}
  foreach inst $cells {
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
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${::eco_name}.rpt
  set drc_report $::env(REPORTS_DIR)/${::eco_name}_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  if {[file size $drc_report] > 0} {
    utl::error FLW 980 "The ECO route leaves violations; see $drc_report."
  }
  return [dict keys $touched]
}

# PARASITICS
# One set of extraction rules serves both corners, each corner reading the SPEF on its own.
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_slack {title} {
  note $title
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1 >> $::report
  }
  note "Hold violations: [sta::endpoint_violation_count min]\n"
}

# CHAINS AS STITCHED
# Each chain is traced from its scan_in port to its scan_out port. The net that reaches a flop's SI
# comes from the previous flop's QN, straight or through buffers, delay cells and inverters: repair
# on the 1.25 GHz grade's layout hangs some SI pins behind an inverter of the design on QN and an
# inverter of its own (run G11), and the parity of the inverters is the scan description's concern.
proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan flops that a net reaches through buffers and delay cells, each with the net at its SI.
proc next_flops {net depth} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $net]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [single_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[next_flops [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc trace_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set next [next_flops $net 0]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error FLW 981 "Chain $chain forks after [llength $flops] flops."
    }
    lassign [lindex $next 0] flop link
    lappend flops [list $flop $link]
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 2000} {
      utl::error FLW 982 "Chain $chain does not end."
    }
  }
  return $flops
}

# The cell that drives a link's net.
proc link_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc inst_distance {a b} {
  lassign [centre [$a getBBox]] ax ay
  lassign [centre [$b getBBox]] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc distance {ax ay bx by} {
  expr {abs($ax - $bx) + abs($ay - $by)}
}

