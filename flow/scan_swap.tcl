set block [ord::get_db_block]
set db [ord::get_db]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  utl::error FLW 911 "No scan_en port."
}
set scan_en [$port getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  $port connect $scan_en
}

set plain {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    lappend plain [list $inst SDFHx${size}_ASAP7_75t_${vt}]
  } elseif {[$master isSequential] && [$master getType] ne "BLOCK"} {
    dict incr kept [$master getName]
  }
}

# SCAN FLOPS
# DFFHQNxN becomes SDFHxN of the same threshold. The twin has two more pins, so the flop is made
# anew under its own name. Scan inputs stay open until the chains are stitched after global
# placement. The reset synchronizers' flops have an asynchronous set, no twin, and stay out.
foreach pair $plain {
  lassign $pair inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "No scan twin $twin_name for [$inst getName]."
  }
  set name [$inst getName]
  $inst rename "${name}__plain"
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
}

puts "Scan flops swapped in: [llength $plain]"
dict for {name count} $kept {
  puts "Sequential cells left outside the chains: $count $name"
}

# CLOCK GATES
# In shift every clock gate must pass the clock, so each one's test enable is the scan enable,
# straight or through buffers.
proc buffered_from {net source} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $source} {
      return 1
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set gates 0
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  incr gates
  if {![buffered_from [[$inst findITerm SE] getNet] $scan_en]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  utl::error FLW 914 "Clock gates whose test enable is not scan_en: [llength $loose], such as [lindex $loose 0]."
}
puts "Clock gates with scan_en as test enable: $gates"
