set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$layer getWidth] / 2}]
set offset [expr {round($::env(RESERVED_M7_OFFSET_UM) * $dbu)}]
set pitch [expr {round($::env(RESERVED_M7_PITCH_UM) * $dbu)}]

# RESERVED M7 TRACKS
# Each of the top's tracks gets a routing blockage over the whole die, as wide as a wire on it.
set count 0
for {set x [expr {[$die xMin] + $offset}]} {$x < [$die xMax]} {incr x $pitch} {
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr count
}
puts "Reserved M7 tracks blocked: $count"
