read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Tap cells carry no logic and have no timing view.
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)

# The reference has no scan outputs, so the copy to prove loses these ports. The chains' last
# buffers stay on nets of the same names.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} {
  error "expected 16 scan_out ports, found $removed"
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST_NO_SCAN_OUT)
