# One corner a session: with several corners loaded, a view takes the slow clock-to-output at
# the fast corner too.
set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# CONSTRAINTS
# One mode without the driving cells, which the top's own drivers replace, and the clocks
# propagated through the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The resets are asynchronous and synchronized inside, so their pins carry no arc.
set_false_path -from [get_ports {rst_dec_n rst_cfg_n}]

# The model carries the tree's latency from the clock port on; the source latency is the top's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB)

# ABSTRACT
# The blockages of the reserved M7 tracks were there for the router only. The abstract blocks M7
# everywhere but in a band around each reserved track, as wide as a wire on it and its spacing to
# each side, so that the top routes there and nowhere else on M7. The grown obstructions that
# the writer gives M7, V6 and V7 would cover the bands, and give way to that pattern.
if {[info exists ::env(VIEW_LEF)]} {
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef $::env(VIEW_LEF)

  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_w [expr {[$die xMax] / double($dbu)}]
  set die_h [expr {[$die yMax] / double($dbu)}]
  set offset $::env(RESERVED_M7_OFFSET_UM)
  set pitch $::env(RESERVED_M7_PITCH_UM)
  set band [expr {$::env(RESERVED_M7_WIDTH_UM) / 2 + $::env(RESERVED_M7_SPACING_UM)}]
  set strips {}
  set left 0.0
  for {set track $offset} {$track - $band < $die_w} {set track [expr {$track + $pitch}]} {
    if {$track - $band > $left} {
      lappend strips [format "      RECT %.3f 0.000 %.3f %.3f ;" $left [expr {$track - $band}] $die_h]
    }
    set left [expr {$track + $band}]
  }
  if {$left < $die_w} {
    lappend strips [format "      RECT %.3f 0.000 %.3f %.3f ;" $left $die_w $die_h]
  }

  set file [open $::env(VIEW_LEF)]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set layer ""
  foreach line $lines {
    set words [string map {";" ""} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
      if {$layer in {M7 V6 V7}} {
        continue
      }
    } elseif {$in_obs && [lindex $words 0] eq "END"} {
      lappend kept "    LAYER M7 ;" {*}$strips
      set in_obs 0
    } elseif {$in_obs && $layer in {M7 V6 V7}} {
      continue
    }
    lappend kept $line
  }
  set file [open $::env(VIEW_LEF) w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "M7 obstructions between the reserved tracks: [llength $strips]"
}
