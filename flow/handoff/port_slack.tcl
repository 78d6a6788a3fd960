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
# Setup and hold of the paths that start or end at each group of ports. The scan ports are also
# split by chain clock, and the scan enable by the clock of the register that it reaches.
set scan_in_dec [delete_from_list [get_ports scan_in[*]] [get_ports scan_in[15]]]
set scan_out_dec [delete_from_list [get_ports scan_out[*]] [get_ports scan_out[15]]]
set groups [list \
  "line inputs" [list -from [get_ports {line_in_valid line_in_data[*] line_out_ready}]] \
  "line outputs" [list -to [get_ports {line_in_ready line_out_valid line_out_data[*] line_out_last}]] \
  "register inputs" [list -from [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]] \
  "register outputs" [list -to [get_ports {cfg_ack cfg_rdata[*] status_busy status_fail}]] \
  "scan inputs" [list -from [get_ports {scan_en scan_in[*]}]] \
  "scan outputs" [list -to [get_ports scan_out[*]]] \
  "resets" [list -from [get_ports {rst_dec_n rst_cfg_n}]] \
  "scan_in\[14:0\]" [list -from $scan_in_dec] \
  "scan_in\[15\]" [list -from [get_ports scan_in[15]]] \
  "scan_out\[14:0\]" [list -to $scan_out_dec] \
  "scan_out\[15\]" [list -to [get_ports scan_out[15]]] \
  "scan_en to clk_dec" [list -from [get_ports scan_en] -to [get_clocks clk_dec]] \
  "scan_en to clk_cfg" [list -from [get_ports scan_en] -to [get_clocks clk_cfg]]]
# Paths between the block's own registers, where the port budgets play no part.
if {[llength [all_registers]]} {
  lappend groups "register to register" [list -from [all_registers] -to [all_registers]]
}
foreach {check side} {setup max hold min} {
  foreach {name options} $groups {
    set worst ""
    foreach path [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    lappend lines [format "%s\t%s\t%s" $check $name [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
  }
}

# RESET PATHS
# The latest arrival from each reset port at the registers that it sets, with the worst slack.
foreach port {rst_dec_n rst_cfg_n} {
  set delay ""
  set slack ""
  set endpoint ""
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    if {$delay eq "" || $arrival > $delay} {
      set delay $arrival
      set endpoint [get_full_name [get_property $path endpoint]]
    }
    if {$slack eq "" || [get_property $path slack] < $slack} {
      set slack [get_property $path slack]
    }
  }
  if {$delay eq ""} {
    lappend lines [format "reset\t%s\tnone\tnone\tnone" $port]
  } else {
    lappend lines [format "reset\t%s\t%.3f\t%.3f\t%s" $port $delay $slack $endpoint]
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
