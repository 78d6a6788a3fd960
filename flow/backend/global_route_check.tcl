# OVERFLOW
# The router reports edges over their adjusted capacity and lets the flow go on where it sees free
# tracks. Detailed routing starts only from a global route without overflow, so any such edge
# stops the flow here. The router writes the report only when it has markers, and the step's
# first hook has removed the report of any earlier run.
set markers {}
if {[file exists $::global_route_congestion_report]} {
  set file [open $::global_route_congestion_report]
  set markers [regexp -all -inline -line {^violation type: .*$} [read $file]]
  close $file
}
if {[llength $markers] > 0} {
  utl::error FLW 951 "Global route ends with [llength $markers] gcell edges over capacity; see $::global_route_congestion_report."
}
puts "Global route ends without overflow."
