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
# register tree and fed from that leaf's input net. The bank is then clocked with the registers
# of its channel, which launch its inputs and capture its outputs, without a long wire on a leaf.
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
  set feed [[$best findITerm A] getNet]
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
  puts [format "Bank %s clocked by %s from %s, beside leaf %s %.1f um away" $inst_name [$buffer getName] \
    [$feed getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
detailed_placement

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
repair_timing_helper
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
