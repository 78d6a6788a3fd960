set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# CONSTRAINTS AS SIGNED OFF
# One corner, as in each session of the sign-off. The parasitics go in first, since the port
# delays take the mean clock arrival of the built tree as the constraints are read.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# REFERENCE PINS
# The timer's own copy of the constraints shows the reference pin that each clock's port
# delays took.
set applied $::env(HANDOFF_OUT).sdc
write_sdc -digits 6 $applied
set file [open $applied]
set reference {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]} {
    dict set reference $clock $pin 1
  }
}
close $file

set lines {}
dict for {clock pins} $reference {
  if {[dict size $pins] != 1} {
    error "clock $clock has port delays on [dict size $pins] reference pins: [dict keys $pins]"
  }
  lappend lines "$clock\t[lindex [dict keys $pins] 0]"
}
if {![llength $lines]} {
  error "no port delay has a reference pin"
}
set file [open $::env(HANDOFF_OUT) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
