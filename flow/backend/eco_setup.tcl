# SETUP BY THRESHOLD VOLTAGE
# Every cell of the logic on a register-to-register path with less than ECO_SETUP_TARGET_PS of
# setup slack at the slow corner takes the SLVT cell of the same function and size, worst path
# first, in up to ECO_SETUP_PASSES passes. The cells keep their footprint and pins, so no wire
# moves, and the hold repair that follows sees the faster paths. Registers, clock gates and the
# clock tree keep their cells.
proc slvt_of {master_name} {
  regsub {_[A-Z]+$} $master_name "_SL" name
  if {$name eq $master_name || [[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

set target $::env(ECO_SETUP_TARGET_PS)
set swapped 0
for {set pass 1} {$pass <= $::env(ECO_SETUP_PASSES)} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count $::env(ECO_SETUP_PATHS) -endpoint_path_count 1 \
    -slack_max $target]
  set changed 0
  set worst ""
  foreach end $ends {
    if {[llength [get_ports -quiet [get_full_name [get_property $end startpoint]]]]} {
      continue
    }
    if {$worst eq ""} {
      set worst [get_property $end slack]
    }
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[info exists ::eco_setup_scope] && ![dict exists $::eco_setup_scope [$inst getName]]} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set faster [slvt_of [$master getName]]
      if {$faster ne ""} {
        $inst swapMaster [[ord::get_db] findMaster $faster]
        incr changed
      }
    }
  }
  incr swapped $changed
  puts [format "Setup by threshold voltage, pass %d: %d register paths under %.1f ps, worst %s ps, %d cells to SLVT" \
    $pass [llength $ends] $target $worst $changed]
  if {$changed == 0} {
    break
  }
}
puts "Setup by threshold voltage: $swapped cells to SLVT"
