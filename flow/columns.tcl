set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(BANK_HALO_UM) * $dbu)}]

# BANK COLUMN
set column_llx [$core xMax]
set column_urx [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    set column_llx [expr {min($column_llx, [$box xMin])}]
    set column_urx [expr {max($column_urx, [$box xMax])}]
  }
}

# SIDE COLUMNS
# Engines 0 to 3 are held to the west column and 4 to 7 to the east one; other logic may use
# both columns too.
set west [odb::dbRegion_create $block engines_west]
$west setRegionType INCLUSIVE
odb::dbBox_create $west [$core xMin] [$core yMin] [expr {$column_llx - $halo}] [$core yMax]
set east [odb::dbRegion_create $block engines_east]
$east setRegionType INCLUSIVE
odb::dbBox_create $east [expr {$column_urx + $halo}] [$core yMin] [$core xMax] [$core yMax]
set groups [list [odb::dbGroup_create $west engines_west] [odb::dbGroup_create $east engines_east]]

# ENGINES BY QUERY
set counts [dict create 0 0 1 0]
foreach inst [$block getInsts] {
  if {[regexp {^[^.]*engine[^.]*?\\?\[(\d+)\\?\]\.} [$inst getName] -> index] ||
      [regexp {^[^.]*?engine\D*?(\d+)[^.]*\.} [$inst getName] -> index]} {
    set side [expr {$index < 4 ? 0 : 1}]
    [lindex $groups $side] addInst $inst
    dict incr counts $side
  }
}
puts "Engine cells held to the west column: [dict get $counts 0], to the east column: [dict get $counts 1]"
