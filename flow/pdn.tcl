set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_llx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8 and M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9} -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# M7 straps take the two free tracks between reserved tracks n and n + 1: VDD centred on
# 0.080 + 0.192 n and VSS on 0.144 + 0.192 n um from the block origin, 28 reserved pitches apart.
# They are as narrow as a signal wire, so the top's wires keep the ordinary spacing to them. Their
# ends are carried over the M8 straps that reach past the core after the grid is built
# (strap_ends.tcl).
set reserved_pitch $::env(RESERVED_M7_PITCH_UM)
set reserved_offset $::env(RESERVED_M7_OFFSET_UM)
set m7_width 0.032
set m7_first [expr {$reserved_offset + $reserved_pitch / 3}]
set m7_first [expr {$m7_first + ceil(($core_llx - $m7_first) / $reserved_pitch) * $reserved_pitch}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$reserved_pitch / 3 - $m7_width}] \
  -pitch [expr {28 * $reserved_pitch}] -offset [expr {$m7_first - $core_llx}]

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# The SRAM supply pins are M4 stripes across the bank; M5 straps over each bank reach them.
define_pdn_grid -name banks -voltage_domains CORE -macro -default -halo $::env(BANK_HALO_UM)
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
