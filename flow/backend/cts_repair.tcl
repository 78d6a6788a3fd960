set block [ord::get_db_block]

# REGISTER TREE LEAVES
# Nets of the tree reached from a clock net through buffers alone, not through clock gates, that
# drive register clock pins, each with its driver.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    set driver NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$registers > 0 && $driver ne "NULL"} {
      lappend leaves [list $net $driver $registers]
    }
  }
  return $leaves
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# BANK CLOCK PINS
# Each bank gets a buffer of its own beside its clock pin, of the cell of the nearest leaf of the
# register tree. It is fed from the net at BANK_CLOCK_TAP_LEVEL buffers below the clock port on the
# way to that leaf, so every bank is clocked about 40 ps ahead of the registers. The banks ask 50 ps
# of hold on every input at every corner: fed from the leaves' input nets, where the tree is four or
# five buffers deep, seven banks took their clock 25 to 33 ps after the registers and 1,311 hold
# delay cells, and the bank fed from the second level took none. Reads have over 500 ps of setup
# slack to spare for the earlier clock.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(BANK_HALO_UM) * $dbu)}]
set index 0
foreach entry $::bank_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set pin [$inst findITerm $::env(BANK_CLOCK_PIN)]
  lassign [centre [$pin getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    lassign $leaf net driver registers
    lassign [centre [$driver getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "No register tree leaf of $net_name for bank $inst_name."
  }
  set master [$best getMaster]

  # The nets from the clock port down to the leaf's input net
  set chain {}
  set net [[$best findITerm A] getNet]
  while {$net ne "NULL"} {
    set chain [linsert $chain 0 $net]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      utl::error FLW 943 "The clock net [$net getName] of bank $inst_name has no buffer driving it."
    }
    set net [[$driver findITerm A] getNet]
  }
  set feed [lindex $chain [expr {min($::env(BANK_CLOCK_TAP_LEVEL), [llength $chain] - 1)}]]
  set buffer [odb::dbInst_create $block $master "bank_clock_buffer_$index"]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Outside the keep-out, on the side of the bank that holds the pin
  set box [$inst getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - [$master getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "Bank %s clocked by %s from %s, level %d of %d, beside leaf %s %.1f um away" $inst_name \
    [$buffer getName] [$feed getName] [lsearch $chain $feed] [llength $chain] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement

# CLOCK BRANCH BALANCE
source [file join [file dirname [info script]] clock_balance.tcl]

# SCAN ORDER
source [file join [file dirname [info script]] scan_order.tcl]

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Before repair after the tree"
report_worst_slack -max
report_tns
report_worst_slack -min

# TIMING REPAIR
set ::env(HOLD_SLACK_MARGIN) $::env(CTS_HOLD_SLACK_MARGIN)
# A part may bar cells from the setup repair alone (SETUP_REPAIR_DONT_USE), which then runs ahead
# of the hold repair; without it both run in one call, as in the base part.
if {[info exists ::env(SETUP_REPAIR_DONT_USE)] && $::env(SETUP_REPAIR_DONT_USE) ne ""} {
  set barred [get_lib_cells $::env(SETUP_REPAIR_DONT_USE)]
  puts "Setup repair without [llength $barred] cells ($::env(SETUP_REPAIR_DONT_USE))"
  set_dont_use $barred
  repair_timing_helper -setup
  unset_dont_use $barred
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# RESULTS
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts "After repair"
report_worst_slack -max
report_tns
report_worst_slack -min
puts [format "Core cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
