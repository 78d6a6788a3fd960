# PLACED DEF
# For the early sign-off run and the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def

# LEGAL PLACEMENT
# Macros and cells on their sites, without overlaps
check_placement -verbose

# SUPPLY
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# CONSTRAINED ENDPOINTS
# Both reset ports lack an input delay by intent: a set_max_delay bounds them.
set report $::env(REPORTS_DIR)/3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set lines [split [string trim [read [set file [open $report]]]] "\n"]
close $file
if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
  utl::error FLW 931 "Constraint gaps after placement, listed in $report: [lindex $lines 0]"
}
puts "No unconstrained endpoint, unclocked register or loop."
