source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_start.odb eco2_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/eco2.rpt
file delete $report
set eco_name eco2
source [file join [file dirname [info script]] common.tcl]

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
set instances_before [dict size $released]
note "ECO 2: STATUS \[2\] last_fail from the spare cells of release 1.4 ($instances_before instances)"

# The router takes the state of the released wires before anything changes.
global_route -start_incremental

# SPARES
# The change is small and lands in reg_file, so every cell comes from the cluster that the spare
# list names beside it.
set spare_list {}
set file [open $::env(SPARE_LIST)]
foreach line [split [read $file] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "cell"} {
    lassign $fields - name master kind cluster
    dict set spare_list $name [list $master $kind $cluster]
  }
}
close $file
set cluster $::env(ECO2_CLUSTER)

set taken {}
proc take {kind} {
  set names [lsort -dictionary [dict keys $::spare_list "spare_c${::cluster}_${kind}_*"]]
  foreach name $names {
    if {[lsearch -exact $::taken $name] < 0 && [string match *_R [lindex [dict get $::spare_list $name] 0]]} {
      lappend ::taken $name
      return [instance $name]
    }
  }
  foreach name $names {
    if {[lsearch -exact $::taken $name] < 0} {
      lappend ::taken $name
      return [instance $name]
    }
  }
  utl::error FLW 990 "Cluster $::cluster has no spare $kind left."
}

# REWIRING
# A spare pin leaves its tie net (or its open output) for a net of the change. Every cut is listed.
set touched_nets {}
set cuts {}
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] $net
  lappend ::cuts [list [$inst getName] $pin $old_name [$net getName]]
}

proc new_net {name} {
  set net [add_net u_reg_file.eco2_$name]
  dict set ::touched_nets [$net getName] $net
  return $net
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 991 "[$inst getName]/$pin drives nothing."
  }
  return $net
}

# SOURCES IN THE RELEASE
# Each register gives its complement at QN; a source with a buffer tree is taken at its copy nearest
# the cluster.
set flop [take flop]
lassign [centre [$flop getBBox]] cluster_x cluster_y
proc source_net {name} {
  nearest_copy [output_net [instance $name] QN] $::cluster_x $::cluster_y
}
set block_done_n [source_net {u_sweep_control.block_done$_DFF_P_}]
set block_failed_n [source_net {u_sweep_control.block_failed$_DFF_P_}]
set rst_n [source_net {u_reset_dec.rst$_DFF_PN1_}]
set write_n [source_net {u_reg_file.command_write$_DFF_P_}]
foreach bit {0 1 2 3} {
  set addr_n($bit) [source_net "u_reg_file.command_addr\\\[$bit\\\]\$_DFF_P_"]
}
set answer [instance {u_reg_file.ans_rdata\[2\]$_DFF_P_}]
set read_data [pin_net $answer D]
foreach net [list $block_done_n $block_failed_n $rst_n $write_n $addr_n(0) $addr_n(1) $addr_n(2) $addr_n(3) $read_data] {
  note "Source net [$net getName]"
}

# THE REGISTER
# last_fail takes block_failed at a block end and holds otherwise, and clears on reset:
#   D = ~rst & ~(block_done & ~block_failed | ~block_done & ~last_fail)
# with the flop's QN as ~last_fail. Its clock and scan stay as release 1.4 gave them.
foreach inst [concat $flop [lmap name [dict keys $spare_list "spare_c${cluster}_*"] {instance $name}]] {
  $inst setDoNotTouch 0
}
set last_fail_n [output_net $flop QN]
set done_inverter [take inverter]
set done_net [new_net block_done_net]
rewire $done_inverter A $block_done_n
rewire $done_inverter Y $done_net

set hold_mux [take aoi22]
set hold_n [new_net last_fail_hold_n_net]
rewire $hold_mux A1 $done_net
rewire $hold_mux A2 $block_failed_n
rewire $hold_mux B1 $block_done_n
rewire $hold_mux B2 $last_fail_n
rewire $hold_mux Y $hold_n

set reset_and [take and2]
set next_net [new_net last_fail_next_net]
rewire $reset_and A $hold_n
rewire $reset_and B $rst_n
rewire $reset_and Y $next_net
rewire $flop D $next_net

# THE READ ARM
# STATUS is address 1. Bit 2 of the answer takes last_fail on a read of address 1, ORed into the
# released read data, which is 0 there:
#   D = read_data | ~addr0_n & ~last_fail_n & ~(~addr1_n | ~addr2_n) & ~(~addr3_n | ~write_n)
set select_low [take nor2]
set status_bit [new_net status_bit_net]
rewire $select_low A $addr_n(0)
rewire $select_low B $last_fail_n
rewire $select_low Y $status_bit

set select_middle [take nand2]
set middle_n [new_net address_middle_n_net]
rewire $select_middle A $addr_n(1)
rewire $select_middle B $addr_n(2)
rewire $select_middle Y $middle_n

set select_high [take nand2]
set high_n [new_net address_high_n_net]
rewire $select_high A $addr_n(3)
rewire $select_high B $write_n
rewire $select_high Y $high_n

set select_status [take nor2]
set status_read [new_net status_read_net]
rewire $select_status A $middle_n
rewire $select_status B $high_n
rewire $select_status Y $status_read

set merge [take aoi21]
set merged_n [new_net read_data_2_n_net]
rewire $merge A1 $status_bit
rewire $merge A2 $status_read
rewire $merge B $read_data
rewire $merge Y $merged_n

set merge_inverter [take inverter]
set merged [new_net read_data_2_net]
rewire $merge_inverter A $merged_n
rewire $merge_inverter Y $merged
rewire $answer D $merged

note "\nSpares taken ([llength $taken]):"
foreach name $taken {
  note "  $name [lindex [dict get $spare_list $name] 0]"
}
note "\nConnections (cell, pin, from, to):"
foreach cut $cuts {
  note "  [join $cut {  }]"
}

# ROUTING
# Only nets that gained or lost a pin are routed again, from what is left of their wires.
if {$::env(ECO2_DESTROY_WIRES)} {
  dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# The touched nets keep to the lower layers, so that few masks change: new nets to ECO2_TOP_LAYER,
# released ones to that or to the highest layer that their wires reach already, since a layer range
# below it would take those wires off. The router's command for a net's own range is in the hook
# that NET_LAYERS_HOOK names.
set tech [[ord::get_db] getTech]
proc highest_level {net} {
  set level [[$::tech findLayer $::env(ECO2_TOP_LAYER)] getRoutingLevel]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $level
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                   $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set level [expr {max($level, [[$decoder getLayer] getRoutingLevel])}]
    }
  }
  return $level
}
set net_layers {}
dict for {name net} $touched_nets {
  dict set net_layers $name "$::env(MIN_ROUTING_LAYER)-[[$tech findRoutingLayer [highest_level $net]] getName]"
}
source $::env(NET_LAYERS_HOOK)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco2.rpt
set drc_report $::env(REPORTS_DIR)/eco2_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file size $drc_report] > 0} {
  utl::error FLW 992 "The ECO route leaves violations; see $drc_report."
}
note "\nRouted again: [dict size $touched_nets] nets"
foreach name [lsort [dict keys $touched_nets]] {
  note "  $name ([dict get $net_layers $name])"
}

# TIMING OF THE CHANGE
extract_corners $::env(RESULTS_DIR)/eco2.spef
report_slack "AFTER THE CHANGE"
foreach corner $::env(CORNERS) {
  foreach pin [list "[$flop getName]/D" "[$answer getName]/D"] {
    report_checks -path_delay min_max -corner $corner -to [get_pins $pin] -format full_clock_expanded -digits 1 >> $::report
  }
}

# CHAINS
# Traced again from the ports: the change takes a spare flop's QN as data but leaves every link.
set in [open $::env(RESULTS_DIR)/scan_chains_start.txt]
set out [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "chain"} {
    puts $out $line
    continue
  }
  lassign $fields chain clock count first last
  set flops [trace_chain $block $chain]
  set traced [list $chain $clock [llength $flops] [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
  if {$traced ne $fields} {
    utl::error FLW 994 "Chain $chain changed: $fields before, $traced now."
  }
  puts $out [join $traced "\t"]
}
close $in
close $out
note "Scan chains as in release 1.4"

# The spares keep their cells and connections through later steps.
foreach name [dict keys $spare_list "spare_c${cluster}_*"] {
  [instance $name] setDoNotTouch 1
}
if {[llength [$block getInsts]] != $instances_before} {
  utl::error FLW 993 "The instance count changed."
}

# SPARE LIST
# Release 1.4's list with each spare that the change took marked as used.
set in [open $::env(SPARE_LIST)]
set out [open $::env(RESULTS_DIR)/spares.txt w]
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  set fields [split $line "\t"]
  if {[string match "# Spare cells*" $line]} {
    puts $out "# Spare cells of fec_slice by cluster, generated by flow/eco/last_fail.tcl from release 1.4's list and ECO 2."
  } elseif {[string match "# cell*" $line]} {
    puts $out "$line\tuse"
  } elseif {[lindex $fields 0] eq "cell"} {
    puts $out "$line\t[expr {[lsearch -exact $taken [lindex $fields 1]] >= 0 ? {eco2} : {spare}}]"
  } else {
    puts $out $line
  }
}
close $in
close $out

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco2_start.sdc $::env(RESULTS_DIR)/5_route.sdc
