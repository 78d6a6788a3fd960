set block [ord::get_db_block]

# SCAN ORDER BY CLOCK LEAF
# Chains were stitched by location before the tree existed. Neighbours on different leaves differ in
# clock arrival, and in run R4 hold repair put 2,976 delay cells on 2,469 of 7,220 scan inputs, all
# of them between flops on different leaves, none between flops on one leaf. Each chain keeps its
# flops, its first and its last flop; the others are put in runs by clock net, the runs in the order
# of their mean place along the old chain, so the chain still follows its strip.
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

  # runs by clock net and half of the serpentine, placed by the mean index of their flops
  set inner [lrange $members 1 end-1]
  set half [expr {[llength $inner] / 2}]
  set runs {}
  set index 0
  foreach flop $inner {
    set key [list [[[$flop findITerm CLK] getNet] getName] [expr {$index < $half}]]
    dict lappend runs $key [list $index $flop]
    incr index
  }
  set keyed {}
  dict for {clock entries} $runs {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 0]
    }
    lappend keyed [list [expr {double($sum) / [llength $entries]}] $entries]
  }
  set order [list [lindex $members 0]]
  foreach run [lsort -real -index 0 $keyed] {
    foreach entry [lindex $run 1] {
      lappend order [lindex $entry 1]
    }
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
puts "Scan chains put in order by clock leaf: $chains, scan inputs moved: $moved"
