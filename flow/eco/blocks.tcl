source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/eco1.rpt
file delete $report
set eco_name eco1
source [file join [file dirname [info script]] common.tcl]

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
set released_nets {}
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
note "ECO 1: the BLOCKS register at address 5, on the released database ([dict size $released] instances)"

# The router takes the state of the released wires before anything changes.
global_route -start_incremental

# WHERE THE NEW LOGIC GOES
# Beside the FAILED_BLOCKS register, which counts at the same block end.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match {u_reg_file.failed_blocks\[*} [string map {\\ {}} [$inst getName]]]} {
    lassign [centre [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] != 32} {
  utl::error FLW 976 "Expected the 32 FAILED_BLOCKS flops, found [llength $xs]."
}
set target_x [expr {round([tcl::mathop::+ {*}$xs] / 32.0)}]
set target_y [expr {round([tcl::mathop::+ {*}$ys] / 32.0)}]
note [format "Target point %.3f %.3f um" [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}]]

# CLOCK AND SCAN ENABLE
# The new clock gate hangs on the leaf net of the FAILED_BLOCKS gate, and its two leaf buffers are
# the cells of that gate's own, so that its flops take their clock with the other counters'.
set failed_gate [instance u_reg_file.u_cg_failed.u_icg]
set gate_clock [pin_net $failed_gate CLK]
set failed_leaf_master ""
foreach iterm [[pin_net $failed_gate GCLK] getITerms] {
  if {[$iterm isInputSignal]} {
    set failed_leaf_master [[[$iterm getInst] getMaster] getName]
  }
}
set scan_enable [nearest_copy [[$block findBTerm scan_en] getNet] $target_x $target_y]
note "Clock gate on [$gate_clock getName], leaf buffers $failed_leaf_master, scan enable from [$scan_enable getName]"

# COUNTER FROM THE RESYNTHESIZED RTL
# The cone of the BLOCKS flops and their clock gate, as synthesis gave it from the patched RTL, up
# to the registers that feed it. Registers and the clock gate keep their names; the other cells and
# nets take the prefix u_reg_file.eco1_. Each boundary net joins the released database at the same
# register's output, or at its nearest buffered copy.
set cone_file [open $::env(ECO_CONE)]
set cone_lines [split [read $cone_file] "\n"]
close $cone_file

set boundary {}
set cells {}
set connections {}
foreach line $cone_lines {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    boundary {
      lassign $fields - net kind
      set words [split $kind " "]
      switch -- [lindex $words 0] {
        register {
          set source [pin_net [instance [lindex $words 1]] [lindex $words 2]]
          dict set boundary $net [nearest_copy $source $target_x $target_y]
          note "Joined at [[dict get $boundary $net] getName]: [lindex $words 1]/[lindex $words 2]"
        }
        port {
          switch -- [lindex $words 1] {
            clk_dec { dict set boundary $net $gate_clock }
            scan_en { dict set boundary $net $scan_enable }
            default { utl::error FLW 977 "Unexpected port [lindex $words 1] in the cone." }
          }
        }
        default {
          utl::error FLW 978 "Unread cone line: $line"
        }
      }
    }
    cell {
      lassign $fields - name master_name
      dict set cells $name $master_name
    }
    pin {
      lassign $fields - name pin direction net
      lappend connections [list $name $pin $net]
    }
    "" {}
    default {
      if {![string match "#*" $line]} {
        utl::error FLW 978 "Unread cone line: $line"
      }
    }
  }
}

set new_flops {}
set new_names {}
dict for {name master_name} $cells {
  # Flops are the scan twins that the layout uses, of the same size and threshold.
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
    set master_name SDFHx${size}_ASAP7_75t_${vt}
    set inst [add_cell $master_name $name $target_x $target_y]
    lappend new_flops $inst
  } elseif {[string match ICG* $master_name]} {
    set inst [add_cell $master_name $name $target_x $target_y]
    set new_gate $inst
  } else {
    regsub {^u_reg_file\.} $name {} short
    set inst [add_cell $master_name "u_reg_file.eco1_[string map {. _} $short]" $target_x $target_y]
  }
  dict set new_names $name $inst
}

set internal {}
foreach connection $connections {
  lassign $connection name pin net_name
  set inst [dict get $new_names $name]
  if {[dict exists $boundary $net_name]} {
    set net [dict get $boundary $net_name]
  } elseif {[dict exists $internal $net_name]} {
    set net [dict get $internal $net_name]
  } else {
    regsub {^u_reg_file\.} $net_name {} short
    set net [add_net "u_reg_file.eco1_net_[string map {. _} $short]"]
    dict set internal $net_name $net
  }
  [$inst findITerm $pin] connect $net
}

# The scan enable leaf takes two buffers of its own driver's cell, each for half of the new flops,
# since the 32 new SE pins on the leaf itself would slow its edge past the slew limit.
set enable_master ""
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isOutputSignal]} {
    set enable_master [[[$iterm getInst] getMaster] getName]
  }
}
if {$enable_master eq ""} {
  utl::error FLW 985 "No driver on the scan enable net [$scan_enable getName]."
}
set enable_nets {}
foreach half {0 1} {
  set buffer [add_cell $enable_master "u_reg_file.eco1_scan_en_buffer_$half" $target_x $target_y]
  set net [add_net "u_reg_file.eco1_scan_en_$half"]
  [$buffer findITerm A] connect $scan_enable
  [$buffer findITerm Y] connect $net
  lappend enable_nets $net
}
foreach inst $new_flops {
  regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit
  [$inst findITerm SE] connect [lindex $enable_nets [expr {$bit / 16}]]
}
note "Counter: [dict size $cells] cells from the resynthesized RTL, [llength $new_flops] flops, [dict size $boundary] nets joined"

# LEAF BUFFERS OF THE NEW GATE
# Two leaf buffers of 16 flops each, split by bit, as under the FAILED_BLOCKS gate.
set gated [pin_net $new_gate GCLK]
foreach half {0 1} {
  set leaf [add_net "clknet_leaf_${half}_u_reg_file_blocks_clk"]
  set buffer [add_cell $failed_leaf_master "clkbuf_leaf_${half}_u_reg_file_blocks_clk" $target_x $target_y]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $leaf
  for {set bit [expr {16 * $half}]} {$bit < 16 * ($half + 1)} {incr bit} {
    set flop [instance "u_reg_file.blocks\[$bit\]\$_DFF_P_"]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf
  }
}
if {[llength [$gated getITerms]] != 3} {
  utl::error FLW 979 "The new gate drives [expr {[llength [$gated getITerms]] - 1}] pins, expected its two leaf buffers."
}
$gated setSigType CLOCK
foreach half {0 1} {
  [$block findNet "clknet_leaf_${half}_u_reg_file_blocks_clk"] setSigType CLOCK
}

# READ PATH
# Address 5 joins the released read logic in front of each ANS_RDATA flop: the old data, which is 0
# at address 5, or the BLOCKS bit when a read of address 5 is answered. The flops give QN, so the
# select is decoded low-active from the QN outputs of the command register, and a NOR of the select
# with the BLOCKS flop's QN gives the bit. Four copies of the select drive eight bits each.
set address {}
foreach bit {0 1 2 3} {
  lappend address [nearest_copy [pin_net [instance "u_reg_file.command_addr\[$bit\]\$_DFF_P_"] QN] $target_x $target_y]
}
set read [nearest_copy [pin_net [instance "u_reg_file.command_write\$_DFF_P_"] QN] $target_x $target_y]

# Address 5 is 0101: bits 3 and 1 low, so their QN high, and the command a read.
set decode [add_cell NAND3x1_ASAP7_75t_R u_reg_file.eco1_read_address_5 $target_x $target_y]
set decode_net [add_net u_reg_file.eco1_read_address_5_net]
[$decode findITerm A] connect [lindex $address 3]
[$decode findITerm B] connect [lindex $address 1]
[$decode findITerm C] connect $read
[$decode findITerm Y] connect $decode_net
set selects {}
foreach copy {0 1 2 3} {
  set select [add_cell OR3x1_ASAP7_75t_R u_reg_file.eco1_read_blocks_n_$copy $target_x $target_y]
  set select_net [add_net u_reg_file.eco1_read_blocks_n_net_$copy]
  [$select findITerm A] connect $decode_net
  [$select findITerm B] connect [lindex $address 2]
  [$select findITerm C] connect [lindex $address 0]
  [$select findITerm Y] connect $select_net
  lappend selects $select_net
}
for {set bit 0} {$bit < 32} {incr bit} {
  set answer [instance "u_reg_file.ans_rdata\[$bit\]\$_DFF_P_"]
  set old_data [pin_net $answer D]
  set counter [pin_net [instance "u_reg_file.blocks\[$bit\]\$_DFF_P_"] QN]
  set term [add_cell NOR2x1_ASAP7_75t_R u_reg_file.eco1_read_blocks_$bit $target_x $target_y]
  set term_net [add_net u_reg_file.eco1_read_blocks_net_$bit]
  [$term findITerm A] connect $counter
  [$term findITerm B] connect [lindex $selects [expr {$bit / 8}]]
  [$term findITerm Y] connect $term_net
  set join [add_cell OR2x2_ASAP7_75t_R u_reg_file.eco1_read_data_$bit $target_x $target_y]
  set join_net [add_net u_reg_file.eco1_read_data_net_$bit]
  [$join findITerm A] connect $old_data
  [$join findITerm B] connect $term_net
  [$join findITerm Y] connect $join_net
  [$answer findITerm D] disconnect
  [$answer findITerm D] connect $join_net
}
note "Read path: [expr {1 + 4 + 64}] cells in front of the 32 ANS_RDATA flops"

# PLACEMENT
# Each new cell starts at the mean of the placed pins of its nets, in a few rounds, and the
# legalizer then puts it in the nearest free sites, with every released cell locked.
set spread_nets {}
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && $net ne $scan_enable
        && [llength [$net getITerms]] <= 40} {
      dict set spread_nets [$net getName] $net
    }
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $eco_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $spread_nets [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [centre [[$other getInst] getBBox]] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# The fill cells give way, here as in the release's hold ECO, and are placed again at the end.
remove_fillers

legalize

# SLEW AND LOAD
# The new nets are repaired on placement estimates, with every released cell and net held, so that
# only new nets take buffers and only new cells change size.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $released_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
set count_before [llength $eco_cells]
repair_design
take_new_cells
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
note "Repair of the new nets: [expr {[llength $eco_cells] - $count_before}] buffers"
legalize

set farthest 0
foreach inst $eco_cells {
  lassign [centre [$inst getBBox]] x y
  set farthest [expr {max($farthest, abs($x - $target_x) + abs($y - $target_y))}]
}
note [format "Placed %d new cells, the farthest %.1f um from the target" [llength $eco_cells] [expr {$farthest / double($dbu)}]]

# SCAN CHAINS
# The 32 new flops join the clk_dec chains where each chain passes nearest, so that every chain
# grows by two or three flops and all stay within one flop of each other. A link runs from a
# flop's QN, maybe through delay cells, to the next flop's SI; the new flops go in at its start, so
# the link's delay cells stay in front of the flop they were made for.
source [file join [file dirname [info script]] scan_insert.tcl]
legalize

set rerouted [route_touched $eco_cells]
note "Routed again: [llength $rerouted] nets"

extract_corners $::env(RESULTS_DIR)/eco1_routed.spef
report_slack "WITH THE NEW LOGIC ROUTED"

# SETUP AND HOLD
# The stages of the release's own hold ECO: logic of register paths under the setup target takes
# SLVT cells, and ends under the hold margin take delay cells, which are placed and routed without
# moving anything else. The setup stage may change only the new cells here: the release's own
# paths under the target are as released.
set ::eco_setup_scope {}
foreach inst $eco_cells {
  dict set ::eco_setup_scope [$inst getName] 1
}
source [file join [file dirname [info script]] .. backend eco_setup.tcl]
source [file join [file dirname [info script]] .. backend eco_hold_repair.tcl]
set hold_cells $added
set eco_cells [concat $eco_cells $hold_cells]

filler_placement $::env(FILL_CELLS)
check_placement

extract_corners $::env(RESULTS_DIR)/eco1.spef
report_slack "AFTER THE ECO ([llength $eco_cells] cells, of which [llength $hold_cells] for hold)"

# CELLS ADDED BY KIND
set kinds {}
foreach inst $eco_cells {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $hold_cells $inst] >= 0} {
    dict incr kinds hold
  } elseif {[string match SDFH* $master]} {
    dict incr kinds flops
  } elseif {[string match ICG* $master]} {
    dict incr kinds gate
  } elseif {[string match BUF* $master]} {
    dict incr kinds buffers
  } else {
    dict incr kinds logic
  }
}
note "Cells added by kind: $kinds"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/5_route.sdc
