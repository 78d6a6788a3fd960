# CLOCK INSERTION AT THE PORT REGISTERS
# Sourced by the hold ECO after the clock balance, where ECO_INSERTION_REFERENCE names the port
# clock report of the slow corner (make port-clocks) of the layout whose insertion the top balances
# on; the report of the fast corner lies beside it. The grade is a drop-in for that layout, so the
# mean insertion of each port group must stay near those reports' at both corners. The trunk of each
# clock's tree, the levels of buffers and gates that every one of its registers lies below, takes another
# threshold voltage level by level from the root: each cell of a level moves one step, RVT to LVT
# and LVT to SLVT (earlier) or the other way (later), so every register of the clock moves by about
# the same time and the skew and the balance stay. Of every choice of direction and count of levels
# that widens the registers' spread by at most ECO_INSERTION_SPREAD_PS, the one whose worst group at
# either corner lies nearest the reference stays. Arrivals here are the
# late ones at the slow corner and the early ones at the fast corner, which carry the 5% derates,
# against the reports' midway figures, so the session's arrivals are taken back by the derate.
# The first pass, ahead of the balance, may widen the clk_dec registers' spread by
# ECO_INSERTION_SPREAD_FIRST_PS, the second by ECO_INSERTION_SPREAD_PS.
set insertion_report [open $::env(REPORTS_DIR)/5_4_insertion.rpt [expr {$::insertion_pass == 1 ? "w" : "a"}]]
# clk_cfg, whose registers hold no skew goal and whose tree is three levels deep, may widen its own
# by ECO_INSERTION_SPREAD_CFG_PS (10 ps unless given) in either pass.
set insertion_spread [dict create \
  clk_dec [expr {$::insertion_pass == 1 ? $::env(ECO_INSERTION_SPREAD_FIRST_PS) : $::env(ECO_INSERTION_SPREAD_PS)}] \
  clk_cfg [expr {[info exists ::env(ECO_INSERTION_SPREAD_CFG_PS)] ? $::env(ECO_INSERTION_SPREAD_CFG_PS) : 10}]]
proc insertion_note {text} {
  puts $text
  puts $::insertion_report $text
}

set insertion_groups {
  "line inputs" {clk_dec from {line_in_valid line_in_data[*]}}
  "line_out_ready" {clk_dec from {line_out_ready}}
  "line outputs" {clk_dec to {line_out_valid line_out_data[*] line_out_last line_in_ready}}
  "register inputs" {clk_cfg from {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}}
  "register outputs" {clk_cfg to {cfg_ack cfg_rdata[*] status_busy status_fail}}
}

# The reference means, by corner and group
proc read_reference {path} {
  set file [open $path]
  set means {}
  foreach line [lrange [split [string trim [read $file]] "\n"] 2 end] {
    if {[regexp {^(.*\S)\s+(clk_\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name clock_name count low high mean skew]} {
      dict set means $name $mean
    } elseif {![string match "Mean insertion against*" $line] && ![regexp {^\S.*\s+[-+0-9.]+\s+(pass|FAIL)$} $line]} {
      utl::error FLW 960 "Unread line in $path: '$line'"
    }
  }
  close $file
  return $means
}
set insertion_reference [dict create \
  SS [read_reference $::env(ECO_INSERTION_REFERENCE)] \
  FF [read_reference [file join [file dirname $::env(ECO_INSERTION_REFERENCE)] ff.txt]]]

# The register clock pins of each group
set insertion_members {}
foreach {name trace} $insertion_groups {
  lassign $trace clock_name direction ports
  if {![dict exists $insertion_reference SS $name] || ![dict exists $insertion_reference FF $name]} {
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
    foreach {corner property derate} {SS arrival_max_rise 1.05 FF arrival_min_rise 0.95} {
      set sum 0.0
      foreach cell $cells {
        set value [get_property [get_pins $cell/CLK] $property]
        if {![string is double -strict $value]} {
          utl::error FLW 963 "$cell has no clock arrival."
        }
        set sum [expr {$sum + $value}]
      }
      set mean [expr {$sum / [llength $cells] / $derate}]
      dict set shifts "$name $corner" [expr {$mean - [dict get $::insertion_reference $corner $name]}]
    }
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

# The trunk: levels of buffers and clock gates from the clock port down, as long as no register
# hangs at the level, so that every register of the clock lies below each level (a gate that hangs
# high in the tree is a cell of its level, and its own tree goes on below it). The banks' clock pins
# on the way are passed by.
proc trunk_levels {clock_name} {
  set port [[ord::get_db_block] findBTerm $clock_name]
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
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
          return $levels
        }
        lappend level $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    if {![llength $level]} {
      return $levels
    }
    lappend levels $level
    set nets $next
  }
}

# One step of threshold voltage for every cell of the first levels: faster is RVT to LVT and LVT to
# SLVT, slower the other way. A cell already at the end of the range stays, so such a level moves
# unevenly, which the spread guard below weighs.
set trunk_steps {faster {R L L SL} slower {SL L L R}}
proc trunk_step {levels count direction} {
  set changed {}
  foreach level [lrange $levels 0 [expr {$count - 1}]] {
    foreach cell $level {
      set master_name [[$cell getMaster] getName]
      regexp {_([A-Z]+)$} $master_name -> flavour
      set steps [dict get $::trunk_steps $direction]
      set to ""
      foreach {from into} $steps {
        if {$from eq $flavour} {
          set to $into
        }
      }
      if {$to eq ""} {
        continue
      }
      regsub {_[A-Z]+$} $master_name "_$to" name
      if {[[ord::get_db] findMaster $name] eq "NULL"} {
        set name ""
      }
      if {$name ne ""} {
        lappend changed [list $cell $master_name]
        $cell swapMaster [[ord::get_db] findMaster $name]
      }
    }
  }
  return $changed
}

proc trunk_restore {changed} {
  foreach entry $changed {
    lassign $entry cell master_name
    $cell swapMaster [[ord::get_db] findMaster $master_name]
  }
}

# The spread of the clock's register arrivals (late, slow corner; the clock gates' own pins and the
# banks left out), which no choice may widen by more than ECO_INSERTION_SPREAD_PS.
proc clock_spread {clock_name} {
  set times {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e30} {
      lappend times $value
    }
  }
  set times [lsort -real $times]
  return [expr {[lindex $times end] - [lindex $times 0]}]
}

insertion_note "Pass $::insertion_pass ([expr {$::insertion_pass == 1 ? {ahead of} : {after}}] the clock balance, spread widened by [dict get $insertion_spread clk_dec] ps at most for clk_dec, [dict get $insertion_spread clk_cfg] ps for clk_cfg): clock insertion at the port registers against $::env(ECO_INSERTION_REFERENCE) and its fast corner"
foreach clock_name {clk_dec clk_cfg} {
  set levels [trunk_levels $clock_name]
  set before [group_shifts $clock_name]
  set spread_before [clock_spread $clock_name]
  set best [list none 0 [worst_shift $before] $spread_before]
  foreach direction {faster slower} {
    for {set count 1} {$count <= [llength $levels]} {incr count} {
      set changed [trunk_step $levels $count $direction]
      set worst [worst_shift [group_shifts $clock_name]]
      set spread [clock_spread $clock_name]
      trunk_restore $changed
      insertion_note [format "  choice: first %d levels one step %s, %d cells: worst group %.1f ps, register spread %.1f ps" \
        $count $direction [llength $changed] $worst $spread]
      if {$worst < [lindex $best 2] - 0.5 && $spread <= $spread_before + [dict get $::insertion_spread $clock_name]} {
        set best [list $direction $count $worst $spread]
      }
    }
  }
  lassign $best direction count worst spread
  set cells 0
  if {$direction ne "none"} {
    set cells [llength [trunk_step $levels $count $direction]]
  }
  set after [group_shifts $clock_name]
  insertion_note [format "%s: trunk of %d levels (%s cells); %s; register spread %.1f ps, before %.1f ps" $clock_name \
    [llength $levels] [join [lmap level $levels {llength $level}] ","] \
    [expr {$direction eq "none" ? "left as it is" : "first $count levels one step $direction, $cells cells"}] \
    [clock_spread $clock_name] $spread_before]
  dict for {key shift} $before {
    set corner [lindex $key end]
    set name [lrange $key 0 end-1]
    insertion_note [format "  %-18s %s reference %7.1f ps, before %+6.1f ps, after %+6.1f ps" $name $corner \
      [dict get $insertion_reference $corner $name] $shift [dict get $after $key]]
  }
}
close $insertion_report
