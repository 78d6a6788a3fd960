# The 1.25 GHz grade's hook after global placement: the scan chains as in the base part, then a
# buffer on every input port, clocks aside, whose net still reaches a cell that is not a buffer, and
# every input port's buffers kept from the repairs to come. In run G2 the repair after the tree took
# the port buffer of rst_cfg_n out (it removed 868 buffers), so that port met the set pins of its
# reset synchronizer directly, which the sign-off's port buffer rule failed; in the base part a slew
# repair buffer happened to stand there.
source [file join [file dirname [info script]] .. scan_stitch.tcl]

set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $::env(GRADE_PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
      -buffer_name port_buffer_[$bterm getName] -net_name port_buffer_net_[$bterm getName]]
    puts "Port [$bterm getName]: buffer [get_full_name $buffer] ($::env(GRADE_PORT_BUFFER_CELL))"
    incr added
  }
}
puts "Port buffers added after placement: $added"

set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0 || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set_dont_touch [get_cells [get_full_name [sta::db_inst_to_sta [$iterm getInst]]]]
    incr kept
  }
}
puts "Port buffers kept from repair: $kept"
