set scan_buffer_distance [expr {round($::env(ECO_SCAN_BUFFER_UM) * $dbu)}]
set scan_buffer_master $::env(ECO_SCAN_BUFFER_CELL)
set scan_buffers {}

set dec_chains $::env(SCAN_CHAINS_DEC)
set chains {}
for {set chain 0} {$chain < $dec_chains} {incr chain} {
  dict set chains $chain [trace_chain $block $chain]
}
set cfg_chain_flops [trace_chain $block $::env(SCAN_CHAIN_CFG)]

# WHERE EACH CHAIN TAKES ITS NEW FLOPS
# The link whose detour through the new flops' centre is shortest.
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [centre [$flop getBBox]] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $new_flops]}]
set centre_y [expr {$sum_y / [llength $new_flops]}]

set links {}
dict for {chain flops} $chains {
  set best ""
  for {set index 1} {$index < [llength $flops]} {incr index} {
    lassign [centre [[lindex $flops $index-1 0] getBBox]] ax ay
    lassign [centre [[lindex $flops $index 0] getBBox]] bx by
    set detour [expr {[distance $ax $ay $centre_x $centre_y] + [distance $centre_x $centre_y $bx $by] - [distance $ax $ay $bx $by]}]
    if {$best eq "" || $detour < [lindex $best 1]} {
      set best [list $index $detour]
    }
  }
  dict set links $chain $best
}

# Each new flop goes to the shortest chain, and among equals to the one that passes nearest.
set counts {}
dict for {chain flops} $chains {
  dict set counts $chain [llength $flops]
}
set lengths_before [dict values $counts]
set taken {}
for {set index 0} {$index < [llength $new_flops]} {incr index} {
  set best ""
  dict for {chain count} $counts {
    set key [list $count [lindex [dict get $links $chain] 1]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 1 0]
        || ([lindex $key 0] == [lindex $best 1 0] && [lindex $key 1] < [lindex $best 1 1])} {
      set best [list $chain $key]
    }
  }
  set chain [lindex $best 0]
  dict incr counts $chain
  dict incr taken $chain
}

# STITCH
# The chains nearest the new flops choose first, each the new flops nearest its link, in the
# order that runs from the link's start.
set free $new_flops
set inserted {}
set by_detour {}
dict for {chain count} $taken {
  lappend by_detour [list $chain [lindex [dict get $links $chain] 1]]
}
foreach entry [lsort -real -index 1 $by_detour] {
  set chain [lindex $entry 0]
  set count [dict get $taken $chain]
  set index [lindex [dict get $links $chain] 0]
  set flops [dict get $chains $chain]
  lassign [lindex $flops $index] next link
  lassign [centre [[lindex $flops $index-1 0] getBBox]] from_x from_y

  set order {}
  for {set n 0} {$n < $count} {incr n} {
    set best ""
    foreach flop $free {
      lassign [centre [$flop getBBox]] x y
      set d [distance $from_x $from_y $x $y]
      if {$best eq "" || $d < [lindex $best 1]} {
        set best [list $flop $d]
      }
    }
    set flop [lindex $best 0]
    lappend order $flop
    set free [lsearch -all -inline -not -exact $free $flop]
    lassign [centre [$flop getBBox]] from_x from_y
  }

  # The link's net now feeds the first new flop, and the last one drives the next flop's SI. A
  # detour longer than ECO_SCAN_BUFFER_UM starts and ends with a buffer beside the flop it leaves,
  # so that the long wire hangs on neither flop's QN, which also drives its logic.
  set net $link
  set previous [link_driver $link]
  foreach flop [concat $order [list $next]] {
    if {$previous ne "NULL" && [inst_distance $previous $flop] > $::scan_buffer_distance} {
      lassign [centre [$previous getBBox]] x y
      set buffer [add_cell $::scan_buffer_master "scan_eco1_buffer_[llength $::scan_buffers]" $x $y]
      lappend ::scan_buffers $buffer
      set buffered [add_net "scan_eco1_net_[llength $::scan_buffers]"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      set net $buffered
    }
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
    if {$flop eq $next} {
      break
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [add_net "scan_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
    set previous $flop
  }
  dict set inserted $chain [lmap flop $order {$flop getName}]
  note "Chain $chain: [llength $order] flops in front of [$next getName]"
}
if {[llength $free] > 0} {
  utl::error FLW 983 "[llength $free] new flops are left off the chains."
}

# CHAIN TABLE
# Traced again from the ports, with the lengths before and after.
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "chain\tclock\tflops\tfirst\tlast"
set lengths {}
for {set chain 0} {$chain < $dec_chains} {incr chain} {
  set flops [trace_chain $block $chain]
  lappend lengths [llength $flops]
  puts $file "$chain\tclk_dec\t[llength $flops]\t[[lindex $flops 0 0] getName]\t[[lindex $flops end 0] getName]"
}
set flops [trace_chain $block $::env(SCAN_CHAIN_CFG)]
puts $file "$::env(SCAN_CHAIN_CFG)\tclk_cfg\t[llength $flops]\t[[lindex $flops 0 0] getName]\t[[lindex $flops end 0] getName]"
close $file
note "Scan buffers on long detours: [llength $scan_buffers]"
note "clk_dec chain lengths before: [lsort -integer -unique $lengths_before], after: [lsort -integer -unique $lengths]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 984 "The clk_dec chains are not within one flop of each other: $lengths."
}
