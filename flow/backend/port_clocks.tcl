# One corner a session, as sign-off times them.
set_thread_count $::env(PORT_CLOCKS_THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lib $::env(PORT_CLOCKS_LIBS) {
  read_liberty $lib
}
read_def $::env(PORT_CLOCKS_DEF)

# PARASITICS AND CONSTRAINTS
# The parasitics go in ahead of the constraints, whose port delays take the mean clock arrival
# of the built tree as they are read.
read_spef $::env(PORT_CLOCKS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_CLOCKS_SDC)
set_propagated_clock [all_clocks]

# PORT REGISTERS
# The banks take the same clock but are no sinks of the register tree, so they are left out.
set registers {}
foreach clock_name {clk_dec clk_cfg} {
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
      dict set registers $clock_name [get_full_name $cell] $pin
    }
  }
}

set groups {
  "line inputs" {clk_dec from {line_in_valid line_in_data[*]}}
  "line_out_ready" {clk_dec from {line_out_ready}}
  "line outputs" {clk_dec to {line_out_valid line_out_data[*] line_out_last line_in_ready}}
  "register inputs" {clk_cfg from {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}}
  "register outputs" {clk_cfg to {cfg_ack cfg_rdata[*] status_busy status_fail}}
}
set members {}
foreach {name trace} $groups {
  lassign $trace clock_name direction ports
  if {$direction eq "from"} {
    set pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
  } else {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $clock_name $cell] && $cell ni $found} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no $clock_name register on the ports of the group $name"
  }
  dict set members $name [list $clock_name $found]
}
dict set members "all clk_dec flops" [list clk_dec [dict keys [dict get $registers clk_dec]]]
dict set members "all clk_cfg flops" [list clk_cfg [dict keys [dict get $registers clk_cfg]]]

# INSERTION AND SKEW
# Insertion is the rising clock arrival at the register's clock pin, from the clk_dec port,
# midway between the early and the late arrival, so that the derates of the two cancel.
set corner $::env(PORT_CLOCKS_CORNER)
set lines [list \
  "Clock insertion at the port registers, corner $corner, with the extracted parasitics of the final layout" \
  [format "%-22s %-8s %9s %8s %8s %8s %8s" group clock registers "min ps" "max ps" "mean ps" "skew ps"]]
set means {}
# The timer passes no clock through a gate whose enable is held high, as the spare flops' gates
# are, so those registers have no arrival here; they are counted and left out of the whole-clock
# rows only. A port register without an arrival fails.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}
set unclocked {}
foreach {name entry} $members {
  lassign $entry clock_name cells
  set times {}
  foreach cell $cells {
    set pin [dict get $registers $clock_name $cell]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
      if {[string match "all *" $name]} {
        dict incr unclocked $clock_name
        continue
      }
      error "$cell has no clock arrival"
    }
    lappend times [expr {($early + $late) / 2}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $name $mean
  lappend lines [format "%-22s %-8s %9d %8.1f %8.1f %8.1f %8.1f" $name $clock_name [llength $times] $low $high $mean [expr {$high - $low}]]
}
dict for {clock_name count} $unclocked {
  lappend lines "$count $clock_name registers behind a gate whose enable is held high have no arrival in this timer"
}

# AGAINST A REFERENCE
# An ECO keeps the mean insertion of each port group within a tolerance of the layout it started
# from, whose report of the same corner PORT_CLOCKS_REFERENCE names.
set failed 0
if {[info exists ::env(PORT_CLOCKS_REFERENCE)] && $::env(PORT_CLOCKS_REFERENCE) ne ""} {
  set tolerance $::env(PORT_CLOCKS_TOLERANCE_PS)
  set file [open $::env(PORT_CLOCKS_REFERENCE)]
  set reference {}
  foreach line [lrange [split [string trim [read $file]] "\n"] 2 end] {
    if {![regexp {^(.*\S)\s+(clk_\w+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> name clock_name count low high mean skew]} {
      error "unread line in $::env(PORT_CLOCKS_REFERENCE): '$line'"
    }
    dict set reference $name $mean
  }
  close $file
  lappend lines "Mean insertion against $::env(PORT_CLOCKS_REFERENCE), tolerance $tolerance ps"
  foreach name {"line inputs" "line_out_ready" "line outputs" "register inputs" "register outputs"} {
    if {![dict exists $reference $name]} {
      error "no group $name in $::env(PORT_CLOCKS_REFERENCE)"
    }
    set shift [expr {[dict get $means $name] - [dict get $reference $name]}]
    set verdict [expr {abs($shift) <= $tolerance ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr failed
    }
    lappend lines [format "%-22s %8.1f %8.1f %+8.2f %s" $name [dict get $reference $name] [dict get $means $name] $shift $verdict]
  }
}

# The report takes its place in one step, since an ECO's run may be reading it as its reference.
set report [open $::env(PORT_CLOCKS_REPORT).part w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
file rename -force $::env(PORT_CLOCKS_REPORT).part $::env(PORT_CLOCKS_REPORT)
if {$failed} {
  error "FAIL port clocks: $failed groups moved by more than $::env(PORT_CLOCKS_TOLERANCE_PS) ps"
}
