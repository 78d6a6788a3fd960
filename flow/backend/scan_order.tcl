set block [ord::get_db_block]

# SCAN ORDER BY CLOCK ARRIVAL
# Chains were stitched by location before the tree existed. A scan link into a flop that takes its
# clock later than the flop before it needs hold delay cells: in run R4 hold repair put 2,976 of
# them on 2,469 of 7,220 scan inputs, all between flops on different leaves, and with runs by leaf
# in the order of the old chain (R5 to R7) 1,472 remained. Each chain keeps its flops, its first and
# its last flop. The others are put in runs by clock net. The runs that hold the later half of the
# flops go north along the chain's strip, and the earlier half comes back south, so that the link
# from one half to the other always goes to an earlier flop. The chain still passes each bank
# channel twice: sweeps by finer bins of arrival (run T3) passed them up to four times, and the
# global route ended with an edge over capacity at the mouth of a channel.

# The scan input reached from a net, also through buffers that repair has put on it
proc scan_next_flop {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

# The late clock arrival at a flop at the slow corner, in ps
proc scan_clock_arrival {flop} {
  set late [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
  if {![string is double -strict $late]} {
    utl::error FLW 972 "Scan flop [$flop getName] has no clock arrival."
  }
  return $late
}

proc reaches_port {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Chain lengths as the stitcher wrote them
set expected {}
set file [open $::env(RESULTS_DIR)/scan_chains.txt]
gets $file
while {[gets $file line] >= 0} {
  dict set expected [lindex $line 0] [lindex $line 2]
}
close $file

set moved 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} {
    continue
  }

  # the chain as stitched
  regexp {\[([0-9]+)\]} [$bterm getName] -> chain
  set members {}
  set flop [scan_next_flop [$bterm getNet]]
  while {$flop ne "NULL"} {
    lappend members $flop
    set flop [scan_next_flop [[$flop findITerm QN] getNet]]
  }
  set end [reaches_port [[[lindex $members end] findITerm QN] getNet]]
  if {[llength $members] != [dict get $expected $chain] || $end ne "scan_out\[$chain\]"} {
    utl::error FLW 971 "Chain $chain traced as [llength $members] flops to '$end', [dict get $expected $chain] in the table."
  }

  # runs by clock net; the later half of the flops north, the earlier half back south
  set inner [lrange $members 1 end-1]
  set runs {}
  foreach flop $inner {
    dict lappend runs [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {clock flops} $runs {
    set arrival 0.0
    set y 0
    foreach flop $flops {
      set arrival [expr {$arrival + [scan_clock_arrival $flop]}]
      incr y [lindex [$flop getLocation] 1]
    }
    set count [llength $flops]
    lappend keyed [list [expr {$arrival / $count}] [expr {double($y) / $count}] $flops]
  }
  set north {}
  set south {}
  set seen 0
  foreach run [lsort -real -decreasing -index 0 $keyed] {
    if {2 * $seen < [llength $inner]} {
      lappend north $run
    } else {
      lappend south $run
    }
    incr seen [llength [lindex $run 2]]
  }
  set order [list [lindex $members 0]]
  foreach run [concat [lsort -real -index 1 $north] [lsort -real -decreasing -index 1 $south]] {
    lappend order {*}[lindex $run 2]
  }
  lappend order [lindex $members end]

  # reconnect every scan input after the first to the output of its new predecessor
  set previous [lindex $order 0]
  foreach flop [lrange $order 1 end] {
    set input [$flop findITerm SI]
    set source [[$previous findITerm QN] getNet]
    if {[$input getNet] ne $source} {
      $input disconnect
      $input connect $source
      incr moved
    }
    set previous $flop
  }
  incr chains
}
puts "Scan chains put in order by clock arrival: $chains, scan inputs moved: $moved"
