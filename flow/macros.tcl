set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set channel $::env(BANK_CHANNEL_UM)
set pair_gap $::env(BANK_PAIR_GAP_UM)

# BANKS BY QUERY
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank\D*?(\d+)} $name -> index] && ![regexp {\[(\d+)\][^\[]*$} $name -> index]} {
    utl::error FLW 901 "No bank index in the instance name $name."
  }
  if {[dict exists $banks $index]} {
    utl::error FLW 902 "Bank $index is named twice: [[dict get $banks $index] getName] and $name."
  }
  dict set banks $index $inst
  set bank_w [expr {[$master getWidth] / double($dbu)}]
  set bank_h [expr {[$master getHeight] / double($dbu)}]
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 903 "Expected banks 0 to 7, found [lsort -integer [dict keys $banks]]."
}

# BANK COLUMN
# Banks 0 to 3 along the south edge of the core, 4 to 7 along the north edge. Each row is two
# pairs whose pins face a shared channel: the west bank mirrored (MY), the east bank R0.
# Positions fall on the site grid, so the cut rows line up with the banks.
set site_w [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set pair_w [expr {2 * $bank_w + $channel}]
set row_w [expr {2 * $pair_w + $pair_gap}]
set column_x [expr {($core_llx + $core_urx - $row_w) / 2}]
set column_x [expr {$core_llx + round(($column_x - $core_llx) / $site_w) * $site_w}]

foreach index [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $index]
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set east [expr {$index % 2}]
  set x [expr {$column_x + $pair * ($pair_w + $pair_gap) + $east * ($bank_w + $channel)}]
  set y [expr {$row == 0 ? $core_lly : $core_ury - $bank_h}]
  set orientation [expr {$east ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "bank %d %-40s %-2s at (%.3f, %.3f)" $index [$inst getName] $orientation $x $y]
}
