set_thread_count $::env(SLACK_THREADS)
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)
if {$::env(SLACK_SPEF) ne ""} {
  read_spef $::env(SLACK_SPEF)
}
# The credit for clock paths shared with a reference pin can be left out, as a top sees none.
if {[info exists ::env(SLACK_CRPR)] && !$::env(SLACK_CRPR)} {
  set sta_crpr_enabled 0
}
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# WORST SLACK
set lines {}
foreach {check side} {setup max hold min} {
  lappend lines [format "%s\tall\t%.3f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
}

# PORT GROUPS
# Setup and hold of the paths that start or end at each group of ports.
set groups {
  "line inputs" from {line_in_valid line_in_data[*] line_out_ready}
  "line outputs" to {line_in_ready line_out_valid line_out_data[*] line_out_last}
  "register inputs" from {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
  "register outputs" to {cfg_ack cfg_rdata[*] status_busy status_fail}
  "scan inputs" from {scan_en scan_in[*]}
  "scan outputs" to {scan_out[*]}
  "resets" from {rst_dec_n rst_cfg_n}
}
foreach {check side} {setup max hold min} {
  foreach {name direction ports} $groups {
    set worst ""
    foreach path [find_timing_paths -$direction [get_ports $ports] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    lappend lines [format "%s\t%s\t%s" $check $name [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
  }
}

# REFERENCE ARRIVALS
# Early and late rising arrival at each reference pin that the constraints name.
set file [open $::env(SLACK_SDC)]
set pins [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
foreach words $pins {
  regexp {\{([^\}]+)\}} $words -> pin
  set object [get_pins $pin]
  lappend lines [format "arrival\t%s\t%.3f\t%.3f" $pin [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
}

set report [open $::env(SLACK_REPORT) w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
