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
set clock [get_clocks clk_dec]
set registers {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
    dict set registers [get_full_name $cell] $pin
  }
}

set groups {
  "line inputs" {from {line_in_valid line_in_data[*]}}
  "line_out_ready" {from {line_out_ready}}
  "line outputs" {to {line_out_valid line_out_data[*] line_out_last line_in_ready}}
}
set members {}
foreach {name trace} $groups {
  lassign $trace direction ports
  if {$direction eq "from"} {
    set pins [get_fanout -from [get_ports $ports] -endpoints_only -flat]
  } else {
    set pins [get_fanin -to [get_ports $ports] -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell] && $cell ni $found} {
      lappend found $cell
    }
  }
  if {![llength $found]} {
    error "no clk_dec register on the ports of the group $name"
  }
  dict set members $name $found
}
dict set members "all clk_dec flops" [dict keys $registers]

# INSERTION AND SKEW
# Insertion is the rising clock arrival at the register's clock pin, from the clk_dec port,
# midway between the early and the late arrival, so that the derates of the two cancel.
set corner $::env(PORT_CLOCKS_CORNER)
set lines [list \
  "Clock insertion at the line port registers, clk_dec, corner $corner, with the extracted parasitics of the final layout" \
  [format "%-22s %9s %8s %8s %8s %8s" group registers "min ps" "max ps" "mean ps" "skew ps"]]
foreach {name cells} $members {
  set times {}
  foreach cell $cells {
    set pin [dict get $registers $cell]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "$cell has no clock arrival"
    }
    lappend times [expr {($early + $late) / 2}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend lines [format "%-22s %9d %8.1f %8.1f %8.1f %8.1f" $name [llength $times] $low $high $mean [expr {$high - $low}]]
}

set report [open $::env(PORT_CLOCKS_REPORT) w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
