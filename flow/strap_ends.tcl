# M7 STRAP ENDS
# The grid ends the M7 straps at the core's edge, but the last VDD strap on M8 reaches past the
# core's top edge, and the V7 array on its overlap with each VDD M7 strap asks for no M7 of its own
# past its end cut. Where an M7 strap ends inside an M8 strap of its net, a piece of M7 as wide as
# the strap carries it over that M8 strap and 0.1 um beyond, inside the die, so that every cut there
# has the design rule manual's 11 nm of M7 past it. The pieces are shapes of the supply nets, not
# pins, so the block's supply pins stay on M8 and M9.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(0.1 * $dbu)}]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set die [$block getDieArea]
set carried 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m8_boxes {}
  set m7_boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] eq "M8"} {
        lappend m8_boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      } elseif {[$layer getName] eq "M7"} {
        lappend m7_boxes [list $swire [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach strap $m7_boxes {
    lassign $strap swire x1 y1 x2 y2
    foreach box $m8_boxes {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 > $x1 || $bx2 < $x2} {
        continue
      }
      if {$y2 > $by1 && $y2 < $by2 + $margin} {
        set top [expr {min($by2 + $margin, [$die yMax])}]
        odb::dbSBox_create $swire $m7 $x1 $by1 $x2 $top STRIPE
        incr carried
      }
      if {$y1 < $by2 && $y1 > $by1 - $margin} {
        set bottom [expr {max($by1 - $margin, [$die yMin])}]
        odb::dbSBox_create $swire $m7 $x1 $bottom $x2 $by2 STRIPE
        incr carried
      }
    }
  }
}
puts "M7 strap ends carried over their M8 straps: $carried"
