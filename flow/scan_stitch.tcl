set block [ord::get_db_block]
set dec_chains $::env(SCAN_CHAINS_DEC)
set cfg_chain $::env(SCAN_CHAIN_CFG)

# FLOPS BY DOMAIN
# The timer names cells without the escapes that the database keeps in bus indexes.
set dec_clocked [lmap cell [all_registers -clock clk_dec -cells] {get_full_name $cell}]
set cfg_clocked [lmap cell [all_registers -clock clk_cfg -cells] {get_full_name $cell}]
set domain {}
foreach name $dec_clocked { dict set domain $name dec }
foreach name $cfg_clocked {
  if {[dict exists $domain $name]} {
    utl::error FLW 921 "Flop $name is clocked by both clocks."
  }
  dict set domain $name cfg
}

set flops {dec {} cfg {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $domain $name]} {
    utl::error FLW 922 "Scan flop $name has no clock."
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $domain $name] [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ORDER
# Chains 0 to 14 share the clk_dec flops, balanced within one flop: the flops are cut by x into
# strips of equal count, west to east, and each chain runs up the west half of its strip from
# its pins at the south edge and down the east half. Chain 15 takes the clk_cfg flops alike.
proc serpentine {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set west [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  return [concat $west $east]
}

proc strips {members count} {
  set members [lsort -integer -index 1 $members]
  set total [llength $members]
  set result {}
  set start 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set size [expr {$total / $count + ($strip < $total % $count ? 1 : 0)}]
    lappend result [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# A first synchronizer stage has data from the other clock; such a flop moves off the chain's end.
proc other_domain_fanin {inst own domain} {
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -only_cells -flat] {
    set cell [get_full_name $start]
    if {[dict exists $domain $cell] && [dict get $domain $cell] ne $own} {
      return 1
    }
  }
  return 0
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own. The flow buffered the other ports before
# placement, when the scan ports were still open or tied.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc add_port_buffer {block master port input output} {
  set name "scan_port_buffer_[string map {[ _ ] {}} $port]"
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {block master port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set inner [odb::dbNet_create $block "${port}_buffered"]
  add_port_buffer $block $master $port $net $inner
  return $inner
}

# The RTL ties each scan output low; the tie gives way to the chain's last flop.
proc drive_output {block master port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  set driver [driver_of $old]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tied [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tied $old
    $bterm disconnect
    set outer [odb::dbNet_create $block "${port}_buffered"]
    $bterm connect $outer
    add_port_buffer $block $master $port $net $outer
  }
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    set tie [driver_of $tied]
    if {$tie ne "NULL"} {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $tied
  }
}

proc stitch {block master chain members domain own} {
  if {[llength $members] > 1 && [other_domain_fanin [lindex $members end 0] $own $domain]} {
    set members [linsert [lrange $members 0 end-2] end [lindex $members end] [lindex $members end-1]]
  }
  set net [input_net $block $master scan_in\[$chain\]]
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $output connect $net
    }
  }
  drive_output $block $master scan_out\[$chain\] $net
  return [list $chain $own [llength $members] [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}

# STITCH
set report {}
set chain 0
foreach strip [strips [dict get $flops dec] $dec_chains] {
  lappend report [stitch $block $port_buffer $chain [serpentine $strip] $domain dec]
  incr chain
}
lappend report [stitch $block $port_buffer $cfg_chain [serpentine [dict get $flops cfg]] $domain cfg]

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "chain\tclock\tflops\tfirst\tlast"
foreach row $report {
  lassign $row chain own count first last
  puts $file "$chain\tclk_$own\t$count\t$first\t$last"
  puts [format "Scan chain %2d clk_%s %5d flops" $chain $own $count]
}
close $file
