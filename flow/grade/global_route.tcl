# The 1.25 GHz grade's hook after global routing: the base part's overflow check, then a buffer on
# every input port, clocks aside, whose net reaches a cell that is not a buffer or a delay cell, as
# every input port of the base part does. In run G11 repair had left scan_in[15] and four line
# inputs on inverters of its own, which the port buffer rule takes, but the timing model then gave
# scan_in[15] 4.9 ps less setup and 3.9 ps more hold than the block, against 2 ps allowed: its port
# net of 10.8 fF drives an INVx2 whose slew follows the net's, where a buffer would isolate it. The
# placer buffers the ports, but the repairs after it may take a port buffer out: in run G2 the repair
# after the tree left rst_cfg_n on the set pins of its reset synchronizer, which the sign-off's port
# buffer rule failed. Kept from the repairs from placement on (run G3), the port buffers moved the
# placement and the clock tree came out 30 ps later. So the buffer goes in here, after the last
# repair before detailed routing, placed beside the port's loads and routed incrementally.
source [file join [file dirname [info script]] .. backend global_route_check.tcl]

set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set bare {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0 || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare $bterm
      break
    }
  }
}
if {[llength $bare]} {
  global_route -start_incremental
  foreach bterm $bare {
    set net [$bterm getNet]
    # Names without the bus brackets, which the netlist, DEF and SPEF would escape each its own way:
    # in run G12 the nets of line_in_data[46], line_in_data[47] and scan_in[15] and their buffers
    # lost their parasitics in the sign-off's reading.
    set stem [string map {[ _ ] _} [$bterm getName]]
    set buffer [insert_buffer -buffer_cell $::env(GRADE_PORT_BUFFER_CELL) -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$stem -net_name port_buffer_net_$stem]
    puts "Port [$bterm getName]: buffer [get_full_name $buffer] ($::env(GRADE_PORT_BUFFER_CELL))"
  }
  detailed_placement
  check_placement
  global_route -end_incremental
}
puts "Port buffers added after global routing: [llength $bare]"
