# CLOCK WIRES
# Clock wires route on M4 to M7. The platform estimates them at 51 ohm/um, near three times the
# 19 ohm/um of M5, which the estimate takes here.
set_wire_rc -clock -layer M5

# SIDE COLUMN REGIONS
# The regions held the engines to their columns in global placement, and the engines stay there.
# The legalizer keeps every cell outside a group out of a region, so tree, repair and hold
# buffers of the engines would stand in a row along the region's edge. The regions go here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "Group [$group getName] removed, [llength [$group getInsts]] cells"
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# BANK CLOCK PINS
# The tree builder would give the banks a tree of their own, balanced without regard to the
# registers that drive and capture their pins. They come off the clock net here and are hung on
# the register tree once it stands.
set ::bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MASTER)} {
    continue
  }
  set pin [$inst findITerm $::env(BANK_CLOCK_PIN)]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 941 "Bank [$inst getName] has no clock net."
  }
  lappend ::bank_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "Bank clock pins taken off the clock net: [llength $::bank_clocks]"
