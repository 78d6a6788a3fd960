set ::block [ord::get_db_block]

# CLOCK BRANCH BALANCE
# The tree builder balances the branches behind the clock gates coarsely: gates hang one to four
# buffers below the root and drive up to three levels of their own, so in run R7 the registers of
# one gate took their clock within 0.3 to 20 ps of each other, but the gates lay 237 to 282 ps
# apart at SS. Each branch is balanced here at its head, a clock gate or a leaf buffer of the free
# tree that drives registers alone, against a target at CLOCK_BALANCE_TARGET_PERCENT of the
# registers. Every branch off by more than CLOCK_BALANCE_TOLERANCE_PS may take another threshold
# voltage for its buffers (those in front of the head, the head if it is a buffer, and those below
# it), and before routing an early branch may also get a buffer in front of its head. Of these, the
# choice that brings the branch's mean arrival nearest the target stays. Arrivals are the late ones
# of the slow corner, on the placement estimates after the tree (CLOCK_BALANCE_PARASITICS =
# placement) or on the parasitics loaded (keep). The inserted buffer drives one pin beside it and
# takes the place of that pin on the old net, so the other branches see almost no change, and a
# change of threshold voltage keeps every cell's footprint and pins, so a routed layout keeps its
# wires. Unless CLOCK_BALANCE_SETUP_FLOOR_PS is none, a choice may not take the worst setup slack at
# a branch's registers under that floor, or under its own where that is lower.
set ::clock_port [$::block findBTerm $::env(CLOCK_BALANCE_PORT)]
set tolerance $::env(CLOCK_BALANCE_TOLERANCE_PS)
set insert_cells $::env(CLOCK_BALANCE_CELLS)
set estimate [expr {$::env(CLOCK_BALANCE_PARASITICS) eq "placement"}]
set ::flavours $::env(CLOCK_BALANCE_FLAVOURS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![is_gate $inst]}]
}

proc input_pin {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc output_pin {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

# Whether a register's clock comes from the port through buffers and gates alone
proc on_port_tree {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[lsearch -exact [$net getBTerms] $::clock_port] >= 0} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [set pin [input_pin [$driver getInst]]] eq "NULL"} {
      return 0
    }
    set net [$pin getNet]
  }
  return 0
}

# The head of a register's branch: its clock gate, or the leaf buffer that drives its clock pin if
# no gate lies above it and that leaf drives registers alone. At the leaf level the head is the
# buffer or gate that drives the register's clock pin. NULL off the port's tree.
proc branch_head {register} {
  if {![on_port_tree $register]} {
    return NULL
  }
  set net [[$register findITerm CLK] getNet]
  set driver [[driver_of $net] getInst]
  if {$::env(CLOCK_BALANCE_LEVEL) eq "leaf"} {
    return $driver
  }
  set head NULL
  if {[is_buffer $driver]} {
    set head $driver
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_register [$iterm getInst]]} {
        set head NULL
      }
    }
  }
  while {$driver ne "NULL"} {
    if {[is_gate $driver]} {
      set head $driver
    }
    set above [driver_of [[input_pin $driver] getNet]]
    set driver [expr {$above eq "NULL" ? "NULL" : [$above getInst]}]
  }
  return $head
}

# Branches of the port's registers: head name -> register instances
proc branches {} {
  set result {}
  foreach inst [$::block getInsts] {
    if {![is_register $inst] || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set head [branch_head $inst]
    if {$head ne "NULL"} {
      dict lappend result [$head getName] $inst
    }
  }
  return $result
}

# The buffers from a head down to its registers, the head itself if it is a buffer, and the
# buffers that an earlier balance put in front of the head
proc branch_buffers {head} {
  set result {}
  if {[is_buffer $head]} {
    lappend result $head
    if {$::env(CLOCK_BALANCE_LEVEL) eq "leaf"} {
      return $result
    }
  }
  set driver [driver_of [[input_pin $head] getNet]]
  while {$driver ne "NULL" && [string match clock_balance_buffer_* [[$driver getInst] getName]]} {
    lappend result [$driver getInst]
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  set nets [list [[output_pin $head] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend result $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $result
}

proc late_arrival {inst} {
  set value [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 981 "[$inst getName] has no clock arrival."
  }
  return $value
}

proc mean_arrival {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [late_arrival $register]}]
  }
  return [expr {$sum / [llength $registers]}]
}

proc branch_means {branches} {
  set means {}
  dict for {head registers} $branches {
    dict set means $head [mean_arrival $registers]
  }
  return $means
}

# The branch mean below which the given share of the registers lie
proc weighted_percentile {means branches percent} {
  set entries {}
  set total 0
  dict for {head mean} $means {
    set count [llength [dict get $branches $head]]
    lappend entries [list $mean $count]
    incr total $count
  }
  set seen 0
  foreach entry [lsort -real -index 0 $entries] {
    incr seen [lindex $entry 1]
    if {100.0 * $seen >= $percent * $total} {
      return [lindex $entry 0]
    }
  }
  return [lindex [lsort -real -index 0 $entries] end 0]
}

proc spread {branches} {
  set times {}
  dict for {head registers} $branches {
    foreach register $registers {
      lappend times [late_arrival $register]
    }
  }
  set times [lsort -real $times]
  return [list [lindex $times 0] [lindex $times end]]
}

# A buffer in front of a pin, placed on the pin's cell for the legalizer to move
proc insert_before {pin master_name index} {
  set inst [$pin getInst]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master_name] "clock_balance_buffer_$index"]
  set net [odb::dbNet_create $::block "clock_balance_$index"]
  $net setSigType CLOCK
  set source [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_buffer {buffer} {
  set source [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm connect $source
  }
  odb::dbNet_destroy $net
}

# The same cell in another threshold voltage, or "" if the library has none
proc flavour_of {master_name flavour} {
  regsub {_[A-Z]+$} $master_name "_$flavour" name
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

proc set_flavour {buffers flavour} {
  foreach buffer $buffers {
    set name [flavour_of [[$buffer getMaster] getName] $flavour]
    if {$name ne ""} {
      $buffer swapMaster [[ord::get_db] findMaster $name]
    }
  }
}

# The worst setup slack at the branch's registers, of the paths that they capture and launch
proc branch_setup {registers} {
  set worst ""
  foreach register $registers {
    foreach name {D QN} {
      set pin [get_pins -quiet [$register getName]/$name]
      if {[llength $pin] == 0} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? 1e9 : $worst}]
}

# Tries the branch's buffers as they stand and in each threshold voltage, with the buffer in front
# of the head as it stands, and keeps the one nearest the target among those that leave the
# branch's worst setup slack at the floor given or above. Returns the remaining distance from the
# target, or "" if none qualifies, in which case the buffers are left as they stood.
proc best_flavour {registers buffers target floor} {
  set standing [lmap buffer $buffers {[$buffer getMaster] getName}]
  set best $standing
  set best_error ""
  foreach flavour [concat standing $::flavours] {
    if {$flavour eq "standing"} {
      foreach buffer $buffers name $standing {
        $buffer swapMaster [[ord::get_db] findMaster $name]
      }
    } elseif {[llength $buffers] == 0} {
      continue
    } else {
      set_flavour $buffers $flavour
    }
    if {$floor > -1e9 && [branch_setup $registers] < $floor} {
      continue
    }
    set error [expr {abs($target - [mean_arrival $registers])}]
    if {$best_error eq "" || $error < $best_error} {
      set best [lmap buffer $buffers {[$buffer getMaster] getName}]
      set best_error $error
    }
  }
  foreach buffer $buffers name $best {
    $buffer swapMaster [[ord::get_db] findMaster $name]
  }
  return $best_error
}

if {$estimate} {
  estimate_parasitics -placement
}
set branches [branches]
set means [branch_means $branches]
set target [weighted_percentile $means $branches $::env(CLOCK_BALANCE_TARGET_PERCENT)]
lassign [spread $branches] earliest latest
puts [format "Clock balance: %d branches, register arrival %.1f to %.1f ps, target %.1f ps" [dict size $branches] \
  $earliest $latest $target]
set index 0
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set means [branch_means $branches]
  set added 0
  set swapped 0
  dict for {head mean} $means {
    set error [expr {abs($target - $mean)}]
    if {$error <= $tolerance} {
      continue
    }
    set inst [$::block findInst $head]
    set pin [input_pin $inst]
    set registers [dict get $branches $head]
    set buffers [branch_buffers $inst]
    set before [lmap buffer $buffers {[$buffer getMaster] getName}]
    set start [mean_arrival $registers]

    # the threshold voltages alone, then with each buffer in front of the head; no choice may take
    # the branch's worst setup slack under CLOCK_BALANCE_SETUP_FLOOR_PS, or under its own if lower
    set floor -1e9
    if {$::env(CLOCK_BALANCE_SETUP_FLOOR_PS) ne "none"} {
      set floor [expr {min($::env(CLOCK_BALANCE_SETUP_FLOOR_PS), [branch_setup $registers]) - 0.5}]
    }
    set best_error [best_flavour $registers $buffers $target $floor]
    if {$best_error eq ""} {
      set best_error $error
    }
    set best_cell ""
    set best_flavours [lmap buffer $buffers {[$buffer getMaster] getName}]

    if {$start < $target - $tolerance && [llength $insert_cells] > 0 && $best_error > $tolerance} {
      set buffer [insert_before $pin [lindex $insert_cells 0] $index]
      estimate_parasitics -placement
      foreach cell $insert_cells {
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set error [best_flavour $registers $buffers $target $floor]
        if {$error ne "" && $error < $best_error} {
          set best_error $error
          set best_cell $cell
          set best_flavours [lmap one $buffers {[$one getMaster] getName}]
        }
      }
      if {$best_cell eq ""} {
        remove_buffer $buffer
        estimate_parasitics -placement
      } else {
        $buffer swapMaster [[ord::get_db] findMaster $best_cell]
        incr index
        incr added
      }
    }
    foreach buffer $buffers name $best_flavours {
      $buffer swapMaster [[ord::get_db] findMaster $name]
    }
    if {$best_flavours ne $before} {
      incr swapped
    }
  }
  if {$added > 0} {
    detailed_placement
  }
  if {$estimate} {
    estimate_parasitics -placement
  }
  lassign [spread $branches] earliest latest
  puts [format "Clock balance round %d: %d buffers added, %d branches swapped, register arrival %.1f to %.1f ps" \
    $round $added $swapped $earliest $latest]
  if {$added + $swapped == 0} {
    break
  }
}

# Branches by mean arrival, latest first
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/$::env(CLOCK_BALANCE_REPORT_NAME) w]
  puts $file [format "%8s %8s %8s %5s  %s" "mean ps" "min ps" "max ps" sinks head]
  set means [branch_means $branches]
  foreach {head mean} [lsort -stride 2 -index 1 -real -decreasing $means] {
    set times [lsort -real [lmap register [dict get $branches $head] {late_arrival $register}]]
    puts $file [format "%8.1f %8.1f %8.1f %5d  %s" $mean [lindex $times 0] [lindex $times end] [llength $times] $head]
  }
  close $file
}
