source $::env(SCRIPTS_DIR)/load.tcl
load_design spares_start.odb spares_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/spares.rpt
file delete $report
set eco_name spares
source [file join [file dirname [info script]] common.tcl]

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
set released_nets {}
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}
set base_name [expr {[info exists ::env(SPARE_BASE_NAME)] ? $::env(SPARE_BASE_NAME) : "ECO 1"}]
note "Spare cells on the layout of $base_name ([dict size $released] instances)"

global_route -start_incremental
extract_corners $::env(RESULTS_DIR)/spares_start.spef

# SPARE SET
# Kind, cell, and count in a regular and in a dense cluster. Inputs are tied to the cluster's high
# or low tie cell as the last column says. Flops and the gate are the design's own cells.
set spare_kinds {
  inverter INVx1_ASAP7_75t_R    2 4 low
  inverter INVx1_ASAP7_75t_SL   1 1 low
  buffer   BUFx4_ASAP7_75t_R    1 2 low
  nand2    NAND2x1_ASAP7_75t_R  2 4 high
  nand2    NAND2x1_ASAP7_75t_SL 1 1 high
  nor2     NOR2x1_ASAP7_75t_R   2 4 low
  and2     AND2x2_ASAP7_75t_R   1 2 high
  or2      OR2x2_ASAP7_75t_R    1 2 low
  aoi21    AOI21x1_ASAP7_75t_R  1 2 high
  oai21    OAI21x1_ASAP7_75t_R  1 2 low
  aoi22    AOI22x1_ASAP7_75t_R  1 2 high
  xor2     XOR2x1_ASAP7_75t_R   1 1 low
  xnor2    XNOR2x1_ASAP7_75t_R  1 1 low
  flop     SDFHx1_ASAP7_75t_L   2 4 -
  gate     ICGx2_ASAP7_75t_L    1 1 low
  tie_high TIEHIx1_ASAP7_75t_L  1 1 -
  tie_low  TIELOx1_ASAP7_75t_L  1 1 -
}
foreach {kind master_name regular dense tie} $spare_kinds {
  master $master_name
}

# STANDARD CELLS
proc is_standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

set cell_x {}
set cell_y {}
set cell_names {}
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst]} {
    lassign [centre [$inst getBBox]] x y
    lappend cell_x $x
    lappend cell_y $y
    lappend cell_names [string map {\\ {}} [$inst getName]]
  }
}
note "Standard cells placed: [llength $cell_x]"

proc nearest_cell {x y} {
  set best ""
  foreach cx $::cell_x cy $::cell_y {
    set d [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $cx $cy]
    }
  }
  lrange $best 1 2
}

proc module_centre {prefix} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach name $::cell_names x $::cell_x y $::cell_y {
    if {[string match "$prefix*" $name]} {
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 990 "No cell of $prefix."
  }
  nearest_cell [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# CLOCK DOMAINS
# A clock net's source port, traced up through clock buffers, inverters and gates.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set source_of {}
proc clock_source {net} {
  set path {}
  set source ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$net getName]
    if {[dict exists $::source_of $name]} {
      set source [dict get $::source_of $name]
      break
    }
    lappend path $name
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set source [[lindex $bterms 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  foreach name $path {
    dict set ::source_of $name $source
  }
  return $source
}

# Register clock nets of each domain, reached from the port through buffers, inverters and clock
# gates. Each keeps its registers' places, the arrival at the first at the slow corner, and the
# last gate on its way from the port, if any.
proc leaf_nets {port} {
  set found {}
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] ""]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net gate
    set nets [lrange $nets 1 end]
    set sinks {}
    set first ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set output [single_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $gate]
        }
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [$inst getName]]
        }
      } elseif {$pin eq "CLK" && [string match SDFH* $master]} {
        lappend sinks [centre [$inst getBBox]]
        if {$first eq ""} {
          set first "[$inst getName]/$pin"
        }
      }
    }
    if {$first ne ""} {
      set arrival [get_property [get_pins [string map {\\ {}} $first]] arrival_max_rise]
      lappend found [list $net $sinks $arrival $gate]
    }
  }
  return $found
}

proc pin_arrival {inst pin} {
  get_property [get_pins "[string map {\\ {}} [$inst getName]]/$pin"] arrival_max_rise
}

# Scan flops of the design by clock, for the scan enable of the spares.
set domain_flops {clk_dec {} clk_cfg {}}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {[dict exists $domain_flops $source]} {
      dict lappend domain_flops $source $inst
    }
  }
}

# Each domain's register clock nets, and the window of its registers' arrivals.
set clock_nets {}
set windows {}
foreach port {clk_dec clk_cfg} {
  dict set clock_nets $port [leaf_nets $port]
  set arrivals [lsort -real [lmap inst [dict get $domain_flops $port] {pin_arrival $inst CLK}]]
  dict set windows $port [list [lindex $arrivals 0] [lindex $arrivals end]]
  set free [llength [lsearch -all -index 3 -exact [dict get $clock_nets $port] ""]]
  note [format "%s: %d register clock nets, %d of them free-running; registers arrive %.1f to %.1f ps" $port \
    [llength [dict get $clock_nets $port]] $free {*}[dict get $windows $port]]
}

# Gates of the design on free-running nets, each with the arrival of the first register behind it.
proc first_flop {net depth} {
  if {$depth > 8} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      set flop [first_flop [[single_output $inst] getNet] [expr {$depth + 1}]]
      if {$flop ne "NULL"} {
        return $flop
      }
    }
  }
  return NULL
}

proc free_gates {port} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CKINV|INV)} $master]} {
        set output [single_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"
                && [dict exists $::released [$inst getName]]} {
        set flop [first_flop [[$inst findITerm GCLK] getNet] 0]
        if {$flop ne "NULL"} {
          lappend found [list $inst $net [pin_arrival $inst CLK] [pin_arrival $flop CLK]]
        }
      }
    }
  }
  return $found
}

# The delay from a gate's clock pin to its flops where one leaf buffer stands between them, as for
# the spares: the median over the design's gates.
set offsets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![dict exists $released [$inst getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : ""}}] {}]
  if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set flop [first_flop [[[lindex $loads 0] findITerm Y] getNet] 8]
  if {$flop ne "NULL"} {
    lappend offsets [expr {[pin_arrival $flop CLK] - [pin_arrival $inst CLK]}]
  }
}
if {[llength $offsets] == 0} {
  utl::error FLW 996 "No gate of the design drives its flops through one leaf buffer."
}
set offsets [lsort -real $offsets]
set gate_offset [lindex $offsets [expr {[llength $offsets] / 2}]]
note [format "Flops behind a gate and one leaf buffer: %.1f ps after the gate's clock pin (median of %d gates)" \
  $gate_offset [llength $offsets]]

# The delay of one more buffer of the spares' leaf cell in the clock tree, the median over the
# tree's buffers of that cell.
set stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SPARE_CLOCK_BUFFER) && [string match clkbuf_* [$inst getName]]} {
    lappend stages [expr {[pin_arrival $inst Y] - [pin_arrival $inst A]}]
  }
}
if {[llength $stages] == 0} {
  utl::error FLW 989 "No clock buffer of the cell $::env(SPARE_CLOCK_BUFFER) in the tree."
}
set stages [lsort -real $stages]
set stage_delay [lindex $stages [expr {[llength $stages] / 2}]]
note [format "One more %s in a branch: %.1f ps (median of %d)" $::env(SPARE_CLOCK_BUFFER) $stage_delay [llength $stages]]

set design_gates {}
foreach port {clk_dec clk_cfg} {
  dict set design_gates $port [free_gates $port]
  note "$port: [llength [dict get $design_gates $port]] gates of the design on free-running nets"
}

# CLUSTERS
# A grid over the core whose points lie within SPARE_PLAN_UM of every place, each point moved to the
# nearest placed cell, with dense clusters at the register file and the control units and one on
# the register clock. Where a placed cell is still farther than SPARE_PLAN_UM from every cluster, a
# cluster is added on it. The limit of SPARE_REACH_UM leaves room for the legalizer's spread.
set plan [expr {$::env(SPARE_PLAN_UM) * $dbu}]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set grid ""
for {set columns 1} {$columns <= 40} {incr columns} {
  for {set rows 1} {$rows <= 40} {incr rows} {
    if {hypot($core_width / (2.0 * $columns), $core_height / (2.0 * $rows)) <= $plan} {
      if {$grid eq "" || $columns * $rows < [lindex $grid 0] * [lindex $grid 1]} {
        set grid [list $columns $rows]
      }
      break
    }
  }
}
lassign $grid columns rows
note "Grid of $columns by $rows points"

set clusters {}
proc add_cluster {role clock x y} {
  set id [format %02d [dict size $::clusters]]
  dict set ::clusters $id [dict create role $role clock $clock x $x y $y]
}

set specials {}
lappend specials [concat dense clk_dec [module_centre u_reg_file.]]
lappend specials [concat dense clk_dec [module_centre u_sweep_control.]]
lappend specials [concat dense clk_dec [module_centre u_bank_schedule.]]

set cfg_x 0
set cfg_y 0
set cfg_flops [llength [dict get $domain_flops clk_cfg]]
foreach inst [dict get $domain_flops clk_cfg] {
  lassign [centre [$inst getBBox]] x y
  incr cfg_x $x
  incr cfg_y $y
}
if {$cfg_flops == 0} {
  utl::error FLW 991 "No scan flop on clk_cfg."
}
lappend specials [concat clk_cfg clk_cfg [nearest_cell [expr {$cfg_x / $cfg_flops}] [expr {$cfg_y / $cfg_flops}]]]
note "clk_cfg scan flops: $cfg_flops"

set merge [expr {$::env(SPARE_MERGE_UM) * $dbu}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $core_width * (2 * $column + 1) / (2.0 * $columns)}]
    set y [expr {[$core yMin] + $core_height * (2 * $row + 1) / (2.0 * $rows)}]
    lassign [nearest_cell $x $y] x y
    set taken 0
    foreach special $specials {
      if {hypot([lindex $special 2] - $x, [lindex $special 3] - $y) < $merge} {
        set taken 1
      }
    }
    dict for {id cluster} $clusters {
      if {hypot([dict get $cluster x] - $x, [dict get $cluster y] - $y) < $merge} {
        set taken 1
      }
    }
    if {!$taken} {
      add_cluster regular clk_dec $x $y
    }
  }
}
foreach special $specials {
  add_cluster {*}$special
}

# Each cell's distance to its nearest cluster, kept up to date as clusters are added.
set reach {}
foreach x $cell_x y $cell_y {
  set best ""
  dict for {id cluster} $clusters {
    set d [expr {hypot([dict get $cluster x] - $x, [dict get $cluster y] - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  lappend reach $best
}
while 1 {
  set farthest 0
  set index 0
  for {set i 0} {$i < [llength $reach]} {incr i} {
    if {[lindex $reach $i] > $farthest} {
      set farthest [lindex $reach $i]
      set index $i
    }
  }
  if {$farthest <= $plan} {
    break
  }
  set x [lindex $cell_x $index]
  set y [lindex $cell_y $index]
  add_cluster regular clk_dec $x $y
  set updated {}
  foreach d $reach cx $cell_x cy $cell_y {
    lappend updated [expr {min($d, hypot($cx - $x, $cy - $y))}]
  }
  set reach $updated
}
note [format "Clusters: %d, every placed cell within %.1f um of one" [dict size $clusters] [expr {$farthest / $dbu}]]

# SPARE CELLS
# Each cluster holds every kind, tied off: inputs on the cluster's tie cells, outputs open. The
# flops take their clock straight from a free-running net of their clock and are stitched into the
# scan chains, so they shift and are timed in every mode. A metal change rewires D and QN only; the
# gate, all of whose inputs are tied, is joined in front of a flop's clock where the new logic
# needs an enable. A gate with its enable tied low in front of the flops would leave them without
# a clock in the timer in every mode, scan shift included, and the links behind them unconstrained
# (run C3).
set spare_cells {}
set clock_buffers {}
set open_enables {}
set cluster_clock {}
set spare_arrivals {}
set cluster_arrival {}
set spare_flops {}
set cluster_of {}

proc add_spare {master_name name x y kind id} {
  set master [master $master_name]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  set inst [add_cell $master_name $name $x $y]
  lappend ::spare_cells [list $inst $kind $id]
  dict set ::cluster_of [$inst getName] $id
  return $inst
}

proc input_terms {inst} {
  set terms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend terms $iterm
    }
  }
  return $terms
}

# The spare flops take a free-running clock that reaches them inside the window of the domain's
# register arrivals, by at least SPARE_CLOCK_MARGIN_PS or a quarter of its width; the skew is that
# window's width. A free-running leaf net within SPARE_CLOCK_DIRECT_UM with SPARE_CLOCK_SINKS
# registers or more takes the flops itself, one cluster to a leaf. Otherwise the flops get a gate of
# their own beside a gate of the design within SPARE_CLOCK_REACH_UM, on the same clock net, with its
# enable tied high and a leaf buffer at the cluster. They arrive the gate's delay and a leaf buffer's
# after the gate's clock pin, as measured on the design's own gates with one leaf buffer, and about
# SPARE_CLOCK_WIRE_PS_PER_UM later for each um from that gate to the cluster (run C7), and the gate
# whose estimate falls nearest the middle of the window is taken. Beyond 36 um the estimate was up to
# 24 ps short (run C9). The new gate's clock pin makes the design gate's registers later too, by
# 4.9 ps for g_merge[4]'s (run C10), so a gate whose registers arrive within SPARE_CLOCK_MARGIN_PS of
# the window's late edge is not taken. Where no gate within reach brings the flops near the middle, up to
# SPARE_CLOCK_STAGES more buffers of the leaf cell follow the gate. Free-running leaves are rare in the engines, and a copy of one far away
# arrived up to 12 ps late (run C7). The flops may not sit behind a gate of the design: they would be
# registers with an enable to the equivalence check, which no register of the RTL matches (run C6).
set taken_nets {}
set taken_gates {}
proc cluster_clock_net {port x y} {
  lassign [dict get $::windows $port] early late
  set margin [expr {min($::env(SPARE_CLOCK_MARGIN_PS), ($late - $early) / 4.0)}]
  set low [expr {$early + $margin}]
  set high [expr {$late - $margin}]
  set candidates {}
  foreach entry [dict get $::clock_nets $port] {
    lassign $entry net sinks arrival gate
    if {$gate ne "" || [llength $sinks] < $::env(SPARE_CLOCK_SINKS)} {
      continue
    }
    set d ""
    foreach sink $sinks {
      set sink_distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
      if {$d eq "" || $sink_distance < $d} {
        set d $sink_distance
      }
    }
    lappend candidates [list $net $d $arrival]
  }
  if {[llength $candidates] == 0} {
    utl::error FLW 997 "No free-running $port leaf net."
  }
  set candidates [lsort -integer -index 1 $candidates]
  foreach candidate $candidates {
    lassign $candidate net d arrival
    if {$d > $::env(SPARE_CLOCK_DIRECT_UM) * $::dbu} {
      break
    }
    if {![dict exists $::taken_nets [$net getName]] && $arrival >= $low && $arrival <= $high} {
      dict set ::taken_nets [$net getName] 1
      return [list $net $d $arrival direct]
    }
  }
  set best ""
  set middle [expr {($low + $high) / 2.0}]
  set reach [expr {$::env(SPARE_CLOCK_REACH_UM) * $::dbu}]
  foreach entry [dict get $::design_gates $port] {
    lassign $entry gate net arrival registers
    if {[dict exists $::taken_gates [$gate getName]] || $registers > $high} {
      continue
    }
    lassign [centre [$gate getBBox]] gx gy
    set d [expr {abs($gx - $x) + abs($gy - $y)}]
    set expected [expr {$arrival + $::gate_offset + $::env(SPARE_CLOCK_WIRE_PS_PER_UM) * $d / $::dbu}]
    if {$port in $::env(SPARE_CLOCK_TAP_CLOCKS)} {
      set expected [expr {$expected + $::stage_delay}]
    }
    set extra [expr {max(0, min($::env(SPARE_CLOCK_STAGES), round(($middle - $expected) / $::stage_delay)))}]
    set expected [expr {$expected + $extra * $::stage_delay}]
    set cost [expr {$d <= $reach ? abs($expected - $middle) + $extra : 1e6 + $d}]
    if {$best eq "" || $cost < [lindex $best 5]} {
      set best [list $gate $d $expected gate $extra $cost]
    }
  }
  set best [lrange $best 0 4]
  # Where neither way lands inside the margins, a free-running leaf within reach that arrives between
  # the window's early edge and its late margin takes the flops: their load makes it later, into the
  # window, and never past its late edge. Run G11 of the 1.25 GHz grade needed it on clk_cfg, whose
  # free-running leaves arrive at the window's early edge and whose gates' registers at its late one.
  if {$best eq ""} {
    foreach candidate $candidates {
      lassign $candidate net d arrival
      if {$d > $::env(SPARE_CLOCK_DIRECT_UM) * $::dbu} {
        break
      }
      if {![dict exists $::taken_nets [$net getName]] && $arrival >= $early && $arrival <= $high} {
        dict set ::taken_nets [$net getName] 1
        note [format "%s: no leaf or gate inside the margins; leaf %s at %.1f ps, %.1f ps inside the early edge" \
          $port [$net getName] $arrival [expr {$arrival - $early}]]
        return [list $net $d $arrival direct]
      }
    }
  }
  if {$best eq ""} {
    note [format "%s window %.1f to %.1f ps, taken between %.1f and %.1f ps" $port $early $late $low $high]
    foreach entry [dict get $::clock_nets $port] {
      lassign $entry net sinks arrival gate
      set d ""
      foreach sink $sinks {
        set sink_distance [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
        if {$d eq "" || $sink_distance < $d} {
          set d $sink_distance
        }
      }
      note [format "  leaf %s: %d sinks, %.1f ps, %.1f um away, %s" [$net getName] [llength $sinks] $arrival [expr {$d / $::dbu}] \
        [expr {$gate eq "" ? "free-running" : "behind $gate"}]]
    }
    foreach entry [dict get $::design_gates $port] {
      lassign $entry gate net arrival registers
      lassign [centre [$gate getBBox]] gx gy
      note [format "  gate %s: clock pin %.1f ps, registers %.1f ps, %.1f um away%s" [$gate getName] $arrival $registers \
        [expr {(abs($gx - $x) + abs($gy - $y)) / $::dbu}] [expr {[dict exists $::taken_gates [$gate getName]] ? ", taken" : ""}]]
    }
    utl::error FLW 999 "No free gate of the design on $port whose registers arrive inside the window."
  }
  dict set ::taken_gates [[lindex $best 0] getName] 1
  return $best
}

# A gate of the flops' own beside a gate of the design, on the same clock net, and a leaf buffer
# at the cluster. The gate's enable stays open until the stage's timing is done, since the timer
# passes no clock through a gate whose enable is held high, and is then tied high. On the clocks in
# SPARE_CLOCK_TAP_CLOCKS the new gate hangs on a small buffer beside the design's gate, whose input
# loads the design's clock net about a quarter as much as the gate's clock pin: the clk_cfg tree
# has one or two loads a net, and on the layout of run R26 the new gate's own pin and wire made
# the clk_cfg register input registers 3.7 ps later at SS (release 1.1's are the reference, and
# the port clock check allows 2 ps). The cluster's estimate counts the buffer as one more stage.
proc gate_copy {gate id x y extra} {
  lassign [centre [$gate getBBox]] gx gy
  set copy [add_cell ICGx2_ASAP7_75t_L clock_spares_c${id}_gate $gx $gy]
  set tie [add_cell TIEHIx1_ASAP7_75t_L clock_spares_c${id}_tie $gx $gy]
  if {[dict get $::cluster_clock $id] in $::env(SPARE_CLOCK_TAP_CLOCKS)} {
    set tap [add_cell $::env(SPARE_CLOCK_TAP_BUFFER) clock_spares_c${id}_tap $gx $gy]
    set tapped [add_net clock_spares_c${id}_tapped]
    $tapped setSigType CLOCK
    [$tap findITerm A] connect [pin_net $gate CLK]
    [$tap findITerm Y] connect $tapped
    [$copy findITerm CLK] connect $tapped
    lappend ::clock_buffers $tap
  } else {
    [$copy findITerm CLK] connect [pin_net $gate CLK]
  }
  [$copy findITerm SE] connect [nearest_scan_enable [dict get $::cluster_clock $id] $gx $gy]
  set gated [add_net clock_spares_c${id}_gated]
  $gated setSigType CLOCK
  [$copy findITerm GCLK] connect $gated
  set enable [add_net clock_spares_c${id}_enable]
  [$tie findITerm H] connect $enable
  lappend ::open_enables [list $copy $enable $tie]
  lappend ::clock_buffers $copy $tie
  set net $gated
  for {set stage 0} {$stage <= $extra} {incr stage} {
    set name [expr {$stage == $extra ? "clock_spares_c$id" : "clock_spares_c${id}_delay_$stage"}]
    set buffer [add_cell $::env(SPARE_CLOCK_BUFFER) $name $x $y]
    set next [add_net ${name}_[expr {$stage == $extra ? "leaf" : "net"}]]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    lappend ::clock_buffers $buffer
    set net $next
  }
  return $net
}

# The scan enable leaf of the nearest scan flop of the same clock.
proc nearest_scan_enable {port x y} {
  set best ""
  foreach inst [dict get $::domain_flops $port] {
    lassign [centre [$inst getBBox]] fx fy
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $d < [lindex $best 1]} {
      set best [list $inst $d]
    }
  }
  pin_net [lindex $best 0] SE
}

dict for {id cluster} $clusters {
  set x [dict get $cluster x]
  set y [dict get $cluster y]
  set dense_cluster [expr {[dict get $cluster role] eq "dense"}]

  set tie_nets {}
  foreach {kind master_name tie} {tie_high TIEHIx1_ASAP7_75t_L high tie_low TIELOx1_ASAP7_75t_L low} {
    set inst [add_spare $master_name spare_c${id}_${kind}_0 $x $y $kind $id]
    set net [add_net spare_c${id}_tie_$tie]
    [single_output $inst] connect $net
    dict set tie_nets $tie $net
  }

  set counts {}
  set flops {}
  foreach {kind master_name regular dense tie} $spare_kinds {
    if {[string match tie_* $kind]} {
      continue
    }
    set count [expr {$dense_cluster ? $dense : $regular}]
    for {set n 0} {$n < $count} {incr n} {
      set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict incr counts $kind
      set inst [add_spare $master_name spare_c${id}_${kind}_$index $x $y $kind $id]
      switch -- $kind {
        flop {
          [$inst findITerm D] connect [dict get $tie_nets low]
          lappend flops $inst
        }
        default {
          foreach iterm [input_terms $inst] {
            $iterm connect [dict get $tie_nets $tie]
          }
        }
      }
    }
  }

  # Clock and scan enable of the cluster's flops.
  set scan_enable [nearest_scan_enable [dict get $cluster clock] $x $y]
  lassign [cluster_clock_net [dict get $cluster clock] $x $y] leaf clock_distance arrival how extra
  set clock_net $leaf
  dict set clusters $id gate -
  if {$how eq "gate"} {
    dict set cluster_clock $id [dict get $cluster clock]
    set clock_net [gate_copy $leaf $id $x $y $extra]
    dict set clusters $id gate clock_spares_c${id}_gate
  }
  dict set clusters $id clock_net [$clock_net getName]
  foreach flop $flops {
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $scan_enable
    lappend spare_flops [list $flop [dict get $cluster clock] $id]
  }
  note [format "Cluster %s %s %s at %.1f %.1f um: leaf %s, %.1f um away, %.1f ps, %s, scan enable %s" \
    $id [dict get $cluster role] [dict get $cluster clock] [expr {$x / $dbu}] [expr {$y / $dbu}] [$leaf getName] \
    [expr {$clock_distance / $dbu}] $arrival [expr {$how eq "gate" ? "flops behind a gate beside it and [expr {$extra + 1}] buffers" : "flops on the leaf"}] \
    [$scan_enable getName]]
}
note "Spare cells: [llength $spare_cells], flops [llength $spare_flops]"

# PLACEMENT
# Fill gives way, and the new cells take the nearest free sites with every released cell locked.
remove_fillers
legalize

# SCAN CHAINS
# Each clk_dec spare flop joins a chain at the link whose detour through it is shortest, each chain
# taking as many flops as keeps the 15 within one flop of each other. The clk_cfg flops join the
# clk_cfg chain. A link longer than ECO_SCAN_BUFFER_UM starts with a buffer beside the cell it leaves.
set scan_buffer_distance [expr {round($::env(ECO_SCAN_BUFFER_UM) * $dbu)}]
set scan_buffers {}
set dec_chains $::env(SCAN_CHAINS_DEC)
set cfg_chain $::env(SCAN_CHAIN_CFG)
set chains {}
for {set chain 0} {$chain < $dec_chains} {incr chain} {
  dict set chains $chain [trace_chain $block $chain]
}
dict set chains $cfg_chain [trace_chain $block $cfg_chain]

# A link whose net also feeds logic costs SPARE_LINK_PENALTY_UM more, since a spare flop there
# would lengthen a functional net. Each chain entry keeps its flop, its link and that cost.
set link_penalty [expr {round($::env(SPARE_LINK_PENALTY_UM) * $dbu)}]
dict for {chain flops} $chains {
  dict set chains $chain [lmap entry $flops {
    lassign $entry flop link
    set loads [llength [lsearch -all -inline -not [lmap iterm [$link getITerms] {$iterm isInputSignal}] 0]]
    list $flop $link [expr {$loads == 1 && [llength [$link getBTerms]] == 0 ? 0 : $link_penalty}]
  }]
}
set lengths_before [lmap chain [lsort -integer [dict keys $chains]] {llength [dict get $chains $chain]}]

proc best_link {flops inst} {
  lassign [centre [$inst getBBox]] x y
  set best ""
  set previous [centre [[lindex $flops 0 0] getBBox]]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set current [centre [[lindex $flops $index 0] getBBox]]
    lassign $previous ax ay
    lassign $current bx by
    set detour [expr {[distance $ax $ay $x $y] + [distance $x $y $bx $by] - [distance $ax $ay $bx $by]}]
    set cost [expr {$detour + [lindex $flops $index 2]}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $index $cost $detour]
    }
    set previous $current
  }
  return $best
}

set dec_flops {}
set cfg_flops {}
foreach entry $spare_flops {
  if {[lindex $entry 1] eq "clk_cfg"} {
    lappend cfg_flops [lindex $entry 0]
  } else {
    lappend dec_flops [lindex $entry 0]
  }
}

set total [llength $dec_flops]
for {set chain 0} {$chain < $dec_chains} {incr chain} {
  incr total [llength [dict get $chains $chain]]
}
set quotient [expr {$total / $dec_chains}]
set remainder [expr {$total % $dec_chains}]
set order {}
for {set chain 0} {$chain < $dec_chains} {incr chain} {
  lappend order [list $chain [llength [dict get $chains $chain]]]
}
set capacity {}
set rank 0
foreach entry [lsort -integer -decreasing -index 1 $order] {
  lassign $entry chain length
  set target [expr {$quotient + ($rank < $remainder ? 1 : 0)}]
  if {$target < $length} {
    utl::error FLW 993 "Chain $chain is longer ($length) than its share ($target)."
  }
  dict set capacity $chain [expr {$target - $length}]
  incr rank
}

# The flops and the chains' free places are matched at the least sum of squared detours, so that
# no flop is left to a chain far away.
proc least_cost_match {cost} {
  set n [llength $cost]
  set infinity 1e300
  for {set j 0} {$j <= $n} {incr j} {
    set u($j) 0.0
    set v($j) 0.0
    set p($j) 0
    set way($j) 0
  }
  for {set i 1} {$i <= $n} {incr i} {
    set p(0) $i
    set j0 0
    for {set j 0} {$j <= $n} {incr j} {
      set minv($j) $infinity
      set used($j) 0
    }
    while 1 {
      set used($j0) 1
      set i0 $p($j0)
      set row [lindex $cost [expr {$i0 - 1}]]
      set delta $infinity
      set j1 0
      for {set j 1} {$j <= $n} {incr j} {
        if {!$used($j)} {
          set current [expr {[lindex $row [expr {$j - 1}]] - $u($i0) - $v($j)}]
          if {$current < $minv($j)} {
            set minv($j) $current
            set way($j) $j0
          }
          if {$minv($j) < $delta} {
            set delta $minv($j)
            set j1 $j
          }
        }
      }
      for {set j 0} {$j <= $n} {incr j} {
        if {$used($j)} {
          set u($p($j)) [expr {$u($p($j)) + $delta}]
          set v($j) [expr {$v($j) - $delta}]
        } else {
          set minv($j) [expr {$minv($j) - $delta}]
        }
      }
      set j0 $j1
      if {$p($j0) == 0} {
        break
      }
    }
    while {$j0 != 0} {
      set j1 $way($j0)
      set p($j0) $p($j1)
      set j0 $j1
    }
  }
  set match {}
  for {set j 1} {$j <= $n} {incr j} {
    dict set match [expr {$p($j) - 1}] [expr {$j - 1}]
  }
  return $match
}

set places {}
dict for {chain free} $capacity {
  for {set n 0} {$n < $free} {incr n} {
    lappend places $chain
  }
}
if {[llength $places] != [llength $dec_flops]} {
  utl::error FLW 994 "[llength $places] places in the chains for [llength $dec_flops] spare flops."
}
set detour_to {}
foreach flop $dec_flops {
  for {set chain 0} {$chain < $dec_chains} {incr chain} {
    dict set detour_to $flop $chain [expr {double([lindex [best_link [dict get $chains $chain] $flop] 1]) / $dbu}]
  }
}
set cost {}
foreach flop $dec_flops {
  lappend cost [lmap chain $places {expr {[dict get $detour_to $flop $chain] ** 2}}]
}
set assigned {}
dict for {row column} [least_cost_match $cost] {
  dict set assigned [lindex $dec_flops $row] [lindex $places $column]
}
foreach flop $cfg_flops {
  dict set assigned $flop $cfg_chain
}
if {[dict size $assigned] != [llength $spare_flops]} {
  utl::error FLW 994 "[expr {[llength $spare_flops] - [dict size $assigned]}] spare flops have no chain."
}

proc scan_buffer {net near} {
  lassign [centre [$near getBBox]] x y
  set buffer [add_cell $::scan_buffer_master "scan_spares_buffer_[llength $::scan_buffers]" $x $y]
  lappend ::scan_buffers $buffer
  set buffered [add_net "scan_spares_net_[llength $::scan_buffers]"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}
set scan_buffer_master $::env(ECO_SCAN_BUFFER_CELL)

set detours {}
set functional_links 0
dict for {flop chain} $assigned {
  set flops [dict get $chains $chain]
  lassign [best_link $flops $flop] index cost detour
  lappend detours $detour
  lassign [lindex $flops $index] next link penalty
  if {$penalty > 0} {
    incr functional_links
  }
  set net $link
  set previous [link_driver $link]
  if {$previous ne "NULL" && [inst_distance $previous $flop] > $scan_buffer_distance} {
    set net [scan_buffer $net $previous]
  }
  [$flop findITerm SI] connect $net
  set out [add_net "[$flop getName]_scan"]
  [$flop findITerm QN] connect $out
  if {[inst_distance $flop $next] > $scan_buffer_distance} {
    set out [scan_buffer $out $flop]
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $out
  dict set chains $chain [linsert [lreplace $flops $index $index [list $next $out 0]] $index [list $flop $link $penalty]]
}
legalize
note [format "Scan: %d spare flops stitched, detour up to %.1f um, %d on links that also feed logic, %d buffers on long links" \
  [dict size $assigned] [expr {[tcl::mathfunc::max {*}$detours] / $dbu}] $functional_links [llength $scan_buffers]]

# CHAIN TABLE
# Traced again from the ports, with the lengths before and after.
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file "chain\tclock\tflops\tfirst\tlast"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [trace_chain $block $chain]
  set clock [expr {$chain == $cfg_chain ? "clk_cfg" : "clk_dec"}]
  if {$chain != $cfg_chain} {
    lappend lengths [llength $flops]
  }
  puts $file "$chain\t$clock\t[llength $flops]\t[[lindex $flops 0 0] getName]\t[[lindex $flops end 0] getName]"
}
close $file
note "Chain lengths before: $lengths_before"
note "clk_dec chain lengths after: [lsort -integer -unique $lengths], clk_cfg [llength [trace_chain $block $cfg_chain]]"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 995 "The clk_dec chains are not within one flop of each other: $lengths."
}

# ROUTING
set eco_cells [concat [lmap entry $spare_cells {lindex $entry 0}] $clock_buffers $scan_buffers]
set rerouted [route_touched $eco_cells]
note "Routed again: [llength $rerouted] nets"
extract_corners $::env(RESULTS_DIR)/spares_routed.spef
report_slack "WITH THE SPARES ROUTED"

# The spare flops' clock arrival at the slow corner against the window, on the routed wires.
foreach entry $spare_flops {
  lassign $entry flop port id
  dict set cluster_arrival $id [pin_arrival $flop CLK]
}

# TRIM BY THRESHOLD VOLTAGE
# A cluster whose flops arrive within SPARE_CLOCK_TRIM_PS of the window's edge has the leaf buffers
# behind its gate moved to the slower or faster flavour of the same footprint, one at a time, which
# moves no wire. The flavours run from SLVT to LVT to RVT.
proc flops_arrival {id} {
  pin_arrival [[ord::get_db_block] findInst spare_c${id}_flop_0] CLK
}
set trimmed 0
dict for {id arrival} $cluster_arrival {
  set port [dict get $clusters $id clock]
  lassign [dict get $windows $port] early late
  set buffers {}
  foreach inst $clock_buffers {
    if {[string match "clock_spares_c${id}*" [$inst getName]] && ![string match "*_tap" [$inst getName]]
        && [string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set arrival [flops_arrival $id]
    if {$arrival < $early + $::env(SPARE_CLOCK_TRIM_PS)} {
      set flavours {SL L R}
    } elseif {$arrival > $late - $::env(SPARE_CLOCK_TRIM_PS)} {
      set flavours {R L SL}
    } else {
      break
    }
    regexp {^(.*_)(SL|L|R)$} [[$buffer getMaster] getName] -> stem flavour
    set index [lsearch -exact $flavours $flavour]
    if {$index < 0 || $index == 2} {
      continue
    }
    replace_cell [string map {\\ {}} [$buffer getName]] $stem[lindex $flavours $index+1]
    incr trimmed
  }
  dict set cluster_arrival $id [flops_arrival $id]
}
note "Leaf buffers moved to another flavour: $trimmed"
set spare_arrivals {}
foreach entry $spare_flops {
  lassign $entry flop port id
  dict lappend spare_arrivals $port [list [pin_arrival $flop CLK] [$flop getName]]
}
dict for {port entries} $spare_arrivals {
  set entries [lsort -real -index 0 $entries]
  note [format "%s spare flops arrive %.1f (%s) to %.1f ps (%s), registers %.1f to %.1f ps" $port \
    {*}[lindex $entries 0] {*}[lindex $entries end] {*}[dict get $windows $port]]
}
dict for {id arrival} $cluster_arrival {
  note [format "Cluster %s flops at %.1f ps" $id $arrival]
}

# SETUP AND HOLD
# The release's stages, the setup stage held to this stage's cells.
set ::eco_setup_scope {}
foreach inst $eco_cells {
  dict set ::eco_setup_scope [$inst getName] 1
}
source [file join [file dirname [info script]] .. backend eco_setup.tcl]
source [file join [file dirname [info script]] .. backend eco_hold_repair.tcl]
set hold_cells $added

# The enables of the flops' gates go high, and their tie nets are routed.
global_route -start_incremental
foreach entry $open_enables {
  lassign $entry gate enable
  [$gate findITerm ENA] connect $enable
}
set rerouted [concat $rerouted [route_touched [lmap entry $open_enables {lindex $entry 2}]]]
note "Gate enables tied high: [llength $open_enables]"

filler_placement $::env(FILL_CELLS)
check_placement
extract_corners $::env(RESULTS_DIR)/spares.spef
report_slack "AFTER THE STAGE ([llength $eco_cells] cells and [llength $hold_cells] for hold)"

# The spares keep their cells and connections through later repair.
foreach entry $spare_cells {
  [lindex $entry 0] setDoNotTouch 1
}

# SPARE LIST
set file [open $::env(RESULTS_DIR)/spares.txt w]
puts $file "# Spare cells of fec_slice by cluster, generated by flow/eco/spares.tcl from the layout."
puts $file "# cluster\tid\tclock\trole\tx_um\ty_um\tclock_net\tgate"
puts $file "# cell\tname\tmaster\tkind\tcluster"
dict for {id cluster} $clusters {
  puts $file [format "cluster\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $id [dict get $cluster clock] [dict get $cluster role] \
    [expr {[dict get $cluster x] / $dbu}] [expr {[dict get $cluster y] / $dbu}] [string map {\\ {}} [dict get $cluster clock_net]] \
    [dict get $cluster gate]]
}
foreach entry $spare_cells {
  lassign $entry inst kind id
  puts $file "cell\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t$kind\t$id"
}
close $file

# CELLS ADDED BY KIND
set kinds {}
foreach entry $spare_cells {
  lassign $entry inst kind id
  regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> flavour
  dict incr kinds "$kind $flavour"
}
note "Spares by kind and flavour:"
foreach key [lsort [dict keys $kinds]] {
  note "  $key [dict get $kinds $key]"
}
note "Added: [llength $spare_cells] spares (ties included), [llength $clock_buffers] for the flops' clock\
 (a gate, a tie and a leaf buffer each), [llength $scan_buffers] scan buffers, [llength $hold_cells] hold cells"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/spares_start.sdc $::env(RESULTS_DIR)/5_route.sdc
