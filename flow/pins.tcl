set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set hor_layer $::env(PIN_LAYER_HORIZONTAL)
set ver_layer $::env(PIN_LAYER_VERTICAL)

proc track_grid {layer axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [$block getDbUnitsPerMicron]
  set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  lassign $coordinates first second
  list [expr {$first / double($dbu)}] [expr {($second - $first) / double($dbu)}]
}

# Ports of a pattern list, buses by bit index.
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lmap port [get_ports $pattern] {get_name $port}]
    set found [lsort -command {apply {{a b} {
      regexp {\[(\d+)\]$} $a -> i
      regexp {\[(\d+)\]$} $b -> j
      if {![info exists i] || ![info exists j]} { return [string compare $a $b] }
      expr {$i - $j}
    }}} $found]
    lappend names {*}$found
  }
  return $names
}

# Evenly from first to last (um along the edge), each on its nearest track.
proc place_along {names edge layer first last grid die_w die_h} {
  lassign $grid origin step
  set count [llength $names]
  set gap [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $gap}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $die_w $along] }
      south { set location [list $along 0] }
      north { set location [list $along $die_h] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

set hor_grid [track_grid $hor_layer y]
set ver_grid [track_grid $ver_layer x]

# LINE INPUT, WEST
set names [ports_in_order {line_in_valid line_in_ready line_in_data[*]}]
place_along $names west $hor_layer [expr {0.25 * $die_h}] [expr {0.75 * $die_h}] $hor_grid $die_w $die_h

# LINE OUTPUT, EAST
set names [ports_in_order {line_out_valid line_out_ready line_out_last line_out_data[*]}]
place_along $names east $hor_layer [expr {0.25 * $die_h}] [expr {0.75 * $die_h}] $hor_grid $die_w $die_h

# REGISTER PORT AND STATUS, NORTH
# Over the east side column, where the register bridge sits.
set bank_w [expr {[[[ord::get_db] findMaster fakeram_256x64] getWidth] / double($dbu)}]
set centre_w [expr {4 * $bank_w + 2 * $::env(BANK_CHANNEL_UM) + $::env(BANK_PAIR_GAP_UM)}]
set east_first [expr {($core_llx + $core_urx + $centre_w) / 2 + 2.0}]
set names [ports_in_order {clk_cfg rst_cfg_n cfg_req cfg_ack cfg_write cfg_addr[*] cfg_wdata[*] cfg_rdata[*] status_busy status_fail}]
place_along $names north $ver_layer $east_first [expr {$core_urx - 1.0}] $ver_grid $die_w $die_h

# CLOCK, RESET AND SCAN, SOUTH
# Each chain's input and output sit side by side; the clock and reset in the middle of the edge.
set names {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 8} {
    lappend names scan_en clk_dec rst_dec_n
  }
  lappend names scan_in\[$chain\] scan_out\[$chain\]
}
place_along $names south $ver_layer [expr {$core_llx + 2.0}] [expr {$core_urx - 2.0}] $ver_grid $die_w $die_h
