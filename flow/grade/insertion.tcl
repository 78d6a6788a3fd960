# CLOCK INSERTION AT THE PORT REGISTERS
# Sourced by the hold ECO after the clock balance, where ECO_INSERTION_REFERENCE names a port clock
# report of the slow corner (make port-clocks) of the layout whose insertion the top balances on.
# The grade is a drop-in for that layout, so the mean insertion of each port group must stay near
# that report's. The trunk of each clock's tree, the levels of buffers that every one of its
# registers lies below, takes another threshold voltage level by level from the root: each
# buffer of a level that the tree builder left in LVT moves to SLVT (earlier) or RVT (later), so
# every register of the clock moves by about the same time and the skew and the balance stay. Of
# every choice of flavour and count of levels, the one whose worst group lies nearest the
# reference stays. Arrivals here are the late ones at the slow corner, which carry the 5% late
# derate, against the report's midway figure, so the reference is taken 5% higher.
set insertion_report [open $::env(REPORTS_DIR)/5_4_insertion.rpt w]
proc insertion_note {text} {
  puts $text
  puts $::insertion_report $text
}

set insertion_derate 1.05
set insertion_groups {
  "line inputs" {clk_dec from {line_in_valid line_in_data[*]}}
  "line_out_ready" {clk_dec from {line_out_ready}}
  "line outputs" {clk_dec to {line_out_valid line_out_data[*] line_out_last line_in_ready}}
  "register inputs" {clk_cfg from {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}}
  "register outputs" {clk_cfg to {cfg_ack cfg_rdata[*] status_busy status_fail}}
}

# The reference means, by group
set file [open $::env(ECO_INSERTION_REFERENCE)]
set insertion_reference {}
foreach line [lrange [split [string trim [read $file]] "\n"] 2 end] {
  if {[regexp {^(.*\S)\s+(clk_\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name clock_name count low high mean skew]} {
    dict set insertion_reference $name $mean
  } elseif {![string match "Mean insertion against*" $line] && ![regexp {^\S.*\s+[-+0-9.]+\s+(pass|FAIL)$} $line]} {
    utl::error FLW 960 "Unread line in $::env(ECO_INSERTION_REFERENCE): '$line'"
  }
}
close $file

# The register clock pins of each group
set insertion_members {}
foreach {name trace} $insertion_groups {
  lassign $trace clock_name direction ports
  if {![dict exists $insertion_reference $name]} {
    utl::error FLW 961 "No group $name in $::env(ECO_INSERTION_REFERENCE)."
  }
  if {$direction eq "from"} {
    set pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
  } else {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
  }
  set cells {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] && [lsearch -exact $cells [get_full_name $cell]] < 0} {
      lappend cells [get_full_name $cell]
    }
  }
  if {![llength $cells]} {
    utl::error FLW 962 "No register on the ports of the group $name."
  }
  dict set insertion_members $name [list $clock_name $cells]
}

proc group_shifts {clock_name} {
  set shifts {}
  dict for {name entry} $::insertion_members {
    lassign $entry group_clock cells
    if {$group_clock ne $clock_name} {
      continue
    }
    set sum 0.0
    foreach cell $cells {
      set value [get_property [get_pins $cell/CLK] arrival_max_rise]
      if {![string is double -strict $value]} {
        utl::error FLW 963 "$cell has no clock arrival."
      }
      set sum [expr {$sum + $value}]
    }
    set mean [expr {$sum / [llength $cells] / $::insertion_derate}]
    dict set shifts $name [expr {$mean - [dict get $::insertion_reference $name]}]
  }
  return $shifts
}

proc worst_shift {shifts} {
  set worst 0.0
  dict for {name shift} $shifts {
    set worst [expr {max($worst, abs($shift))}]
  }
  return $worst
}

# The trunk: levels of buffers from the clock port down, as long as every path to a register still
# runs through the level and the tree builder's LVT cells stand there. The banks' clock pins on the
# way are passed by.
proc trunk_levels {clock_name} {
  set port [$::block findBTerm $clock_name]
  set levels {}
  set nets [list [$port getNet]]
  while {1} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        # The banks hang on the trunk's second level and are no registers of the tree.
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {![string match BUF* [[$inst getMaster] getName]] || ![string match *_L [[$inst getMaster] getName]]} {
          return $levels
        }
        lappend level $inst
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    if {![llength $level]} {
      return $levels
    }
    lappend levels $level
    set nets $next
  }
}

proc trunk_flavour {levels count flavour} {
  set changed {}
  foreach level [lrange $levels 0 [expr {$count - 1}]] {
    foreach buffer $level {
      set name [flavour_of [[$buffer getMaster] getName] $flavour]
      if {$name ne ""} {
        lappend changed [list $buffer [[$buffer getMaster] getName]]
        $buffer swapMaster [[ord::get_db] findMaster $name]
      }
    }
  }
  return $changed
}

proc trunk_restore {changed} {
  foreach entry $changed {
    lassign $entry buffer master_name
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
  }
}

insertion_note "Clock insertion at the port registers against $::env(ECO_INSERTION_REFERENCE)"
foreach clock_name {clk_dec clk_cfg} {
  set levels [trunk_levels $clock_name]
  set before [group_shifts $clock_name]
  set best [list none 0 [worst_shift $before]]
  foreach flavour {SL R} {
    for {set count 1} {$count <= [llength $levels]} {incr count} {
      set changed [trunk_flavour $levels $count $flavour]
      set worst [worst_shift [group_shifts $clock_name]]
      trunk_restore $changed
      if {$worst < [lindex $best 2] - 0.5} {
        set best [list $flavour $count $worst]
      }
    }
  }
  lassign $best flavour count worst
  set cells 0
  if {$flavour ne "none"} {
    set cells [llength [trunk_flavour $levels $count $flavour]]
  }
  set after [group_shifts $clock_name]
  insertion_note [format "%s: trunk of %d levels (%s cells); %s" $clock_name [llength $levels] \
    [join [lmap level $levels {llength $level}] ","] \
    [expr {$flavour eq "none" ? "left as it is" : "$count levels, $cells cells, to $flavour"}]]
  dict for {name shift} $before {
    insertion_note [format "  %-18s reference %7.1f ps, before %+6.1f ps, after %+6.1f ps" $name \
      [dict get $insertion_reference $name] $shift [dict get $after $name]]
  }
}
close $insertion_report
