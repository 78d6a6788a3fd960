# One corner a session, as sign-off times them.
set_thread_count $::env(HOLD_CELLS_THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lib $::env(HOLD_CELLS_LIBS) {
  read_liberty $lib
}
read_def $::env(HOLD_CELLS_DEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_CELLS_SDC)
set_propagated_clock [all_clocks]

# A layout before routing is timed on the flow's wire estimates, with the clock wires on M5.
if {$::env(HOLD_CELLS_SPEF) ne ""} {
  read_spef $::env(HOLD_CELLS_SPEF)
  set parasitics "extracted parasitics of the final layout"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimates of [file tail $::env(HOLD_CELLS_DEF)]"
}
set block [ord::get_db_block]
set corner $::env(HOLD_CELLS_CORNER)
set report [open $::env(HOLD_CELLS_REPORT) w]
proc say {line} {
  puts $line
  puts $::report $line
}

# CLOCK BRANCHES
# A register hangs on the free tree of its clock, or under a clock gate; the banks and the port
# registers are classes of their own.
proc clock_branch {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return bank
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return none
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return free
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return gated
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    set net $input
  }
  return none
}

# The clock pin of a register (CLK) or of a bank (clk), or none.
proc clock_pin {inst} {
  foreach name {CLK clk} {
    set pin [get_pins -quiet [$inst getName]/$name]
    if {[llength $pin]} {
      return $pin
    }
  }
  return {}
}

proc clock_name {inst} {
  set pin [clock_pin $inst]
  if {[llength $pin] == 0} {
    return ""
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# Port registers take a line port straight, or through buffers.
set port_registers {}
foreach pin [get_fanout -from [get_ports {line_in_valid line_in_data[*] line_out_ready}] -endpoints_only -flat] {
  dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}
foreach pin [get_fanin -to [get_ports {line_in_ready line_out_valid line_out_data[*] line_out_last}] -startpoints_only -flat] {
  dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
}

proc branch_of {inst} {
  if {[dict exists $::port_registers [$inst getName]]} {
    return port
  }
  return [clock_branch $inst]
}

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# LATENCY BY BRANCH
# Midway between early and late arrival at each rising-edge register's clock pin, as for the port
# budgets, from the clk_dec port.
set clock [get_clocks clk_dec]
set latencies {}
set registers 0
# The spare flops behind a spare clock gate, whose enable is tied high, get no clock arrival here:
# this timer passes no edge through a gate with a constant enable. They are named and left out of
# the table; the sign-off command times them. Any other register without an arrival stops the run.
set unclocked_spares {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set time [latency $pin]
  if {$time eq "" && [string match spare_c*_flop_* [$inst getName]]} {
    lappend unclocked_spares [$inst getName]
    continue
  }
  if {$time eq ""} {
    error "[$inst getName] has no clock arrival"
  }
  dict lappend latencies [branch_of $inst] [list $time [$inst getName]]
  incr registers
}
say "Clock arrival at the clk_dec sinks by branch, corner $corner, $parasitics"
if {[llength $unclocked_spares]} {
  say "Left out: [llength $unclocked_spares] spare flops behind spare clock gates with the enable tied high, without an arrival in this timer: [join [lrange [lsort $unclocked_spares] 0 4] {, }][expr {[llength $unclocked_spares] > 5 ? " and [expr {[llength $unclocked_spares] - 5}] more" : ""}]"
}
say [format "%-8s %6s %8s %8s %8s %8s  %s" branch sinks "min ps" "max ps" "mean ps" "spread" "earliest / latest"]
set all {}
dict for {branch entries} $latencies {
  set sorted [lsort -real -index 0 $entries]
  set times [lmap entry $sorted {lindex $entry 0}]
  lappend all {*}$sorted
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  say [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f  %s / %s" $branch [llength $times] [lindex $times 0] [lindex $times end] \
    $mean [expr {[lindex $times end] - [lindex $times 0]}] [lindex $sorted 0 1] [lindex $sorted end 1]]
}
set register_times [lsort -real -index 0 [concat {*}[lmap branch {gated free port} {
  expr {[dict exists $latencies $branch] ? [dict get $latencies $branch] : {}}
}]]]
say [format "%-9s %5d %8.1f %8.1f %8s %8.1f" registers [llength $register_times] [lindex $register_times 0 0] \
  [lindex $register_times end 0] "" [expr {[lindex $register_times end 0] - [lindex $register_times 0 0]}]]
set all [lsort -real -index 0 $all]
say [format "%-8s %6d %8.1f %8.1f %8s %8.1f" all [llength $all] [lindex $all 0 0] [lindex $all end 0] "" \
  [expr {[lindex $all end 0] - [lindex $all 0 0]}]]

# Gates: the arrival at each gate's output against the free sinks
set gate_times {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set time [latency [get_pins [$inst getName]/CLK]]
    if {$time ne ""} {
      lappend gate_times $time
    }
  }
}
if {[llength $gate_times]} {
  set gate_times [lsort -real $gate_times]
  say [format "clock gates: %d, arrival at their clock pins %.1f to %.1f ps, mean %.1f ps" [llength $gate_times] \
    [lindex $gate_times 0] [lindex $gate_times end] [expr {[tcl::mathop::+ {*}$gate_times] / [llength $gate_times]}]]
}

# HOLD DELAY CELLS
# Each delay cell that repair or the ECO put in is followed to the pins it delays, through other
# delay cells and buffers, and counted at the first such pin: a scan input, a data input, a bank
# pin or a port. For a register's data input, the worst hold path to that pin gives the launch.
proc is_delay {inst} {
  set name [$inst getName]
  return [expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* $name]}]
}

proc delayed_pins {inst} {
  set found {}
  set todo [list $inst]
  set seen {}
  while {[llength $todo]} {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$cell getName]]} {
      continue
    }
    dict set seen [$cell getName] 1
    foreach out [$cell getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      set net [$out getNet]
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[is_delay $sink]} {
          lappend todo $sink
        } else {
          lappend found [list pin $iterm]
        }
      }
    }
  }
  return $found
}

set delay_cells 0
set by_kind {}
set bank_cells {}
set ends {}
foreach inst [$block getInsts] {
  if {![is_delay $inst]} {
    continue
  }
  incr delay_cells
  foreach item [delayed_pins $inst] {
    lassign $item kind what
    if {$kind eq "port"} {
      dict incr by_kind "output port"
      continue
    }
    set sink [$what getInst]
    set pin [[$what getMTerm] getName]
    if {[[$sink getMaster] isBlock]} {
      dict incr by_kind "bank input"
      dict incr bank_cells [$sink getName]
      continue
    }
    if {$pin eq "SI"} {
      dict incr by_kind "scan input"
    } elseif {$pin eq "D"} {
      dict incr by_kind "data input"
      dict lappend ends "[$sink getName]/D" [$inst getName]
    } else {
      dict incr by_kind "other input ($pin of [[$sink getMaster] getName])"
    }
  }
}
say ""
say "Hold delay cells: $delay_cells, counted at the first pin they delay"
dict for {kind count} $by_kind {
  say [format "  %-40s %6d" $kind $count]
}
say ""
say "Delay cells on bank inputs, by bank, with the bank's clock arrival (ps)"
foreach bank [lsort [dict keys $bank_cells]] {
  say [format "  %-40s %6d %8.1f" $bank [dict get $bank_cells $bank] [latency [get_pins $bank/clk]]]
}

# Data inputs by launch and capture branch
set classes {}
foreach {end cells} $ends {
  sta::redirect_string_begin
  report_checks -to [get_pins $end] -path_delay min
  set text [sta::redirect_string_end]
  if {![regexp {Startpoint: (\S+)} $text -> start_name] || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    dict lappend classes "unconstrained" [list [llength $cells] 0 0]
    continue
  }
  set capture_inst [$block findInst [file dirname $end]]
  set capture_branch [branch_of $capture_inst]
  set capture_time [latency [get_pins [$capture_inst getName]/CLK]]
  if {[llength [get_ports -quiet $start_name]]} {
    set launch_branch "input port"
    set skew 0
  } else {
    set launch_inst [sta::sta_to_db_inst [get_cells [string map {\[ \\[ \] \\]} $start_name]]]
    set launch_branch [branch_of $launch_inst]
    set launch_pin [clock_pin $launch_inst]
    if {[llength $launch_pin] == 0} {
      set skew 0
    } else {
      set launch_time [latency $launch_pin]
      set same [expr {[clock_name $launch_inst] eq [clock_name $capture_inst]}]
      set skew [expr {$same && $launch_time ne "" && $capture_time ne "" ? $capture_time - $launch_time : 0}]
    }
    if {[clock_name $launch_inst] ne [clock_name $capture_inst]} {
      set launch_branch "$launch_branch ([clock_name $launch_inst])"
    }
  }
  dict lappend classes "$launch_branch -> $capture_branch" [list [llength $cells] $skew $slack]
}
say ""
say "Data inputs with delay cells, by launch -> capture branch (skew: capture minus launch arrival, ps)"
say [format "  %-34s %6s %6s %9s %9s" "launch -> capture" ends cells "mean skew" "max skew"]
dict for {class rows} $classes {
  set cells [tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]]
  set skews [lmap row $rows {lindex $row 1}]
  say [format "  %-34s %6d %6d %9.1f %9.1f" $class [llength $rows] $cells \
    [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews]]
}

# BOUND
# HOLD_CELLS_LIMIT, where given, bounds the count of delay cells: over it the session fails.
set failed 0
if {[info exists ::env(HOLD_CELLS_LIMIT)] && $::env(HOLD_CELLS_LIMIT) ne ""} {
  say ""
  if {$delay_cells > $::env(HOLD_CELLS_LIMIT)} {
    say "FAIL hold delay cells: $delay_cells, over the limit of $::env(HOLD_CELLS_LIMIT)"
    set failed 1
  } else {
    say "PASS hold delay cells: $delay_cells, within the limit of $::env(HOLD_CELLS_LIMIT)"
  }
}
close $report
if {$failed} {
  exit 1
}
