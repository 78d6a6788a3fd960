# One mode and one corner a session, read as sign-off reads them: setup at SS, hold at FF.
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]
set signoff $::env(PATHS_SIGNOFF)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(PATHS_THREADS)
suppress_message STA 1212

# LIBRARIES AND LAYOUT
# Sign-off times with its own copies of some kit libraries (the clock-gate checks without their
# when conditions), kept under its folder by their full path, so those copies are read in their place.
foreach lib $::env(PATHS_LIBS) {
  if {[file exists $signoff/liberty$lib]} {
    set lib $signoff/liberty$lib
  }
  read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {28_L_1x_220121a 28_R_1x_220121a 28_SL_1x_220121a 28_SRAM_1x_220121a} {
  read_lef $platform/lef/asap7sc7p5t_$lef.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PATHS_DEF)

# PARASITICS AND CONSTRAINTS
# The SPEF goes in ahead of the SDC, whose port delays take the mean clock arrival as they are
# read, and again after it, since a net's reduced model kept from then misses the later set_load.
set spef $signoff/parasitics/$corner.spef
if {![file exists $spef]} {
  error "no sign-off parasitics $spef"
}
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef
set ::clock_tree_built 1
cd $::env(PROJECT_DIR)
source [expr {[info exists ::env(PATHS_SDC_DIR)] ? $::env(PATHS_SDC_DIR) : "constraints"}]/$mode.sdc
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

# KINDS OF START AND END POINTS
# By the RTL instance names of the flat netlist. A bank is its SRAM macro, and the schedule's
# registers that drive the SRAM pins are kept apart from the rest of the schedule.
set unit_kinds {
  banks {^u_bank_store\.g_bank\[\d+\]\.u_sram\.}
  merge {^g_merge\[\d+\]\.u_tile_merge\.}
  engines {^g_engine\[\d+\]\.u_bch_engine\.}
  flip_buffer {^u_flip_buffer\.}
  write_back {^u_write_back\.}
  sram_registers {^u_bank_schedule\.(sram_|g_addr\[)}
  schedule {^u_bank_schedule\.}
  bank_store {^u_bank_store\.}
  register_clock {^(u_reg_bridge|u_reset_cfg)\.}
  control {}
}
set port_kinds {
  line_in {line_in_valid line_in_data* line_out_ready}
  line_out {line_in_ready line_out_valid line_out_data* line_out_last}
  cfg_in {cfg_req cfg_write cfg_addr* cfg_wdata*}
  cfg_out {cfg_ack cfg_rdata* status_busy status_fail}
  scan {scan_en scan_in* scan_out*}
  reset {rst_dec_n rst_cfg_n}
}
set decoder_kinds {banks merge engines flip_buffer write_back sram_registers schedule bank_store control}

proc port_kind {name} {
  foreach {kind patterns} $::port_kinds {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $kind
      }
    }
  }
  error "port $name is in no kind"
}

proc unit_kind {name} {
  foreach {kind pattern} $::unit_kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
}

# Scan inputs and test enables are scan links whatever unit holds them.
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [port_kind [get_full_name $pin]]
  }
  if {[get_name $pin] in {SI SE}} {
    return scan
  }
  unit_kind [get_full_name [$pin instance]]
}

# CLASSES
# The first rule that holds names the class of a path from its start and end kinds.
set classes {
  "bank read" "lookup and merge" "engine stages" "posts" "write-back"
  "line ports" "register port" "crossings" "scan" "other"
}
proc path_class {start end} {
  if {$start eq "scan" || $end eq "scan"} {
    return scan
  }
  set from_cfg [expr {$start eq "register_clock" && $end in $::decoder_kinds}]
  set to_cfg [expr {$start in $::decoder_kinds && $end eq "register_clock"}]
  if {$from_cfg || $to_cfg} {
    return crossings
  }
  if {$start eq "cfg_in" || $end eq "cfg_out" || ($start eq "register_clock" && $end eq "register_clock")} {
    return "register port"
  }
  if {$start eq "line_in" || $end eq "line_out"} {
    return "line ports"
  }
  if {$start eq "banks"} {
    return "bank read"
  }
  if {$end eq "merge"} {
    return "lookup and merge"
  }
  if {$start eq "engines" && $end eq "engines"} {
    return "engine stages"
  }
  if {$start eq "engines" && $end eq "flip_buffer"} {
    return posts
  }
  if {$end eq "banks" || ($start eq "write_back" && $end eq "sram_registers")} {
    return write-back
  }
  return other
}

# Crossings are false paths for hold in both modes.
set untimed {
  crossings,min "set_false_path -hold between clk_cfg and clk_dec"
}

# START POINTS
# Register and SRAM clock pins, and the data inputs; the clock ports start no data path.
# Spare flops belong to no unit; those on clk_cfg count with its registers.
set cfg_registers [lsort [lmap cell [all_registers -clock clk_cfg -cells] { get_full_name $cell }]]
set starts {}
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  set kind [unit_kind $instance]
  if {[string match spare_* $instance] && $instance in $cfg_registers} {
    set kind register_clock
  }
  dict lappend starts $kind $pin
  dict set clock_pin_of $instance $pin
}
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [$clock sources] 0] }]
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    dict lappend starts [port_kind [get_full_name $port]] $port
  }
}

set cfg_named [lsort [lmap pin [dict get $starts register_clock] { get_full_name [$pin instance] }]]
if {$cfg_registers ne $cfg_named} {
  error "the registers named as the clk_cfg side are not the registers on clk_cfg"
}

# SEARCH
# One search from each kind of start point, with the worst path to every end point it reaches.
# The worst of a class is the least slack over the start kinds and end kinds that map to it.
set worst {}
set pairs {}
set found 0
dict for {start pins} $starts {
  set path_ends [find_timing_paths -from $pins -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  foreach path_end $path_ends {
    incr found
    set slack [get_property $path_end slack]
    set end_pin [get_property $path_end endpoint]
    set end [pin_kind $end_pin]
    set class [path_class $start $end]
    if {![dict exists $pairs "$start $end"] || $slack < [dict get $pairs "$start $end"]} {
      dict set pairs "$start $end" $slack
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      set start_pin [get_property $path_end startpoint]
      if {![$start_pin is_top_level_port]} {
        set start_pin [dict get $clock_pin_of [get_full_name [$start_pin instance]]]
      }
      dict set worst $class [list $slack $start_pin $end_pin $start $end]
    }
  }
}

# Every end point must be reached from some kind of start point, so the least slack over the
# classes is the worst slack of the session.
set least [tcl::mathfunc::min {*}[lmap {class entry} $worst { lindex $entry 0 }]]
set timer [sta::time_sta_ui [sta::worst_slack_cmd $side]]
if {abs($least - $timer) > 0.001} {
  error "the classes give a worst slack of $least ps and the timer $timer ps"
}

# The session's worst slack must be sign-off's for this mode and corner.
set figure ${check}_slack_${mode}_${corner}_ns
set file [open $signoff/report.json]
set json [read $file]
close $file
if {![regexp "\"$figure\": (\[-0-9.e+\]+)" $json -> signoff_ns]} {
  error "sign-off's report.json in $signoff has no $figure"
}
if {abs($timer - 1000 * $signoff_ns) > 0.0015} {
  error "worst $check slack $timer ps differs from sign-off's $figure of [expr {1000 * $signoff_ns}] ps"
}

foreach class $classes {
  set timed [dict exists $worst $class]
  if {[dict exists $untimed $class,$side]} {
    if {$timed} {
      error "class $class has a $check path, but is listed as untimed: [dict get $untimed $class,$side]"
    }
  } elseif {!$timed} {
    error "class $class matches no $check path in mode $mode"
  }
}

# STAGES
# Cell and net delays along a path, with the distances between the cells in um.
proc compare_slack {a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}

proc location {pin} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  if {[$pin is_top_level_port]} {
    lassign [[$block findBTerm [get_full_name $pin]] getFirstPinLocation] ok x y
  } else {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  }
  list [expr {double($x) / $unit}] [expr {double($y) / $unit}]
}

proc distance {from to} {
  lassign [location $from] x1 y1
  lassign [location $to] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc cell_name {pin} {
  set cell [[$pin instance] liberty_cell]
  expr {$cell eq "NULL" ? "" : [$cell name]}
}

proc stages {path_end start_pin clock_arrival} {
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] pin]
  set previous [get_property [lindex $points 0] arrival]
  if {[$first is_top_level_port]} {
    set list [list [list $previous "input delay and clock reference at [get_full_name $first]"]]
    set cells 0
  } else {
    set name "[cell_name $first] [get_name $start_pin] to [get_name $first]"
    set list [list [list [expr {$previous - $clock_arrival}] "cell $name, [get_full_name [$first instance]]"]]
    set cells 1
  }
  set run 0.0
  set driver $first
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"} {
      incr cells
      lappend list [list $delay "cell [cell_name $pin] to [get_name $pin], [get_full_name [$pin instance]]"]
      set driver $pin
    } else {
      set hop [distance $driver $pin]
      set run [expr {$run + $hop}]
      set net [expr {[$pin is_top_level_port] ? [get_full_name $pin] : [get_full_name [get_nets -of_objects $pin]]}]
      lappend list [list $delay [format "net %s, %.1f um" $net $hop]]
    }
  }
  list $cells $run [lrange [lsort -real -decreasing -index 0 $list] 0 3]
}

# REPORT
set out $::env(PATHS_OUT)
set table [open $out/${mode}_${corner}.tsv w]
puts $table [join {class mode corner check slack_ps start end} \t]
set lines [list "Worst $check path of each class, mode $mode, corner $corner, parasitics from $signoff" \
  [format "Worst %s slack %.1f ps, sign-off's %s %.1f ps, %d path ends" $check $timer $figure [expr {1000 * $signoff_ns}] $found] \
  "" [format "%-17s %10s  %s" class "slack ps" "start -> end"]]
set details {}
set texts {}
foreach class $classes {
  if {![dict exists $worst $class]} {
    lappend lines [format "%-17s %10s  %s" $class "untimed" [dict get $untimed $class,$side]]
    puts $table [join [list $class $mode $corner $check untimed "" ""] \t]
    continue
  }
  lassign [dict get $worst $class] slack start_pin end_pin start end
  set start_name [get_full_name $start_pin]
  set end_name [get_full_name $end_pin]
  lappend lines [format "%-17s %10.1f  %s -> %s" $class $slack $start_name $end_name]
  puts $table [join [list $class $mode $corner $check [format %.1f $slack] $start_name $end_name] \t]

  # Each class's worst path is found again from its own start point, which gives the same path.
  # The clock pin's arrival is read first, since reading it clears the search.
  set clock_arrival 0.0
  if {![$start_pin is_top_level_port]} {
    set clock_arrival [get_property $start_pin arrival_${side}_rise]
  }
  set path_ends [find_timing_paths -from $start_pin -to $end_pin -path_delay $side]
  set path_end [lindex [lsort -command compare_slack $path_ends] 0]
  if {$path_end eq "" || abs([get_property $path_end slack] - $slack) > 0.001} {
    error "the worst $class path from $start_name to $end_name is not found again"
  }
  lassign [stages $path_end $start_pin $clock_arrival] cells run largest
  lappend details "" "$class: slack [format %.1f $slack] ps ($start to $end)" \
    "  start    $start_name" "  end      $end_name" \
    [format "  arrival  %.1f ps, required %.1f ps, cells %d, start to end %.1f um, wires %.1f um" \
      [sta::time_sta_ui [$path_end data_arrival_time]] [sta::time_sta_ui [$path_end data_required_time]] \
      $cells [distance $start_pin $end_pin] $run]
  foreach stage $largest {
    lappend details [format "  %8.1f ps  %s" {*}$stage]
  }
  set pair_lines {}
  dict for {pair pair_slack} $pairs {
    if {[path_class {*}$pair] eq $class} {
      lappend pair_lines [list $pair_slack [join $pair " -> "]]
    }
  }
  foreach pair [lrange [lsort -real -index 0 $pair_lines] 0 4] {
    lappend details [format "  %8.1f ps  worst from %s" {*}$pair]
  }
  sta::redirect_string_begin
  set failed [catch {
    report_checks -from $start_pin -to $end_pin -path_delay $side -format full_clock_expanded \
      -fields {input_pins slew cap fanout} -digits 1
  } message]
  set text [sta::redirect_string_end]
  if {$failed || ![string match "*slack (*" $text]} {
    error "no path report for class $class: $message"
  }
  lappend texts "" "==== $class" $text
}
close $table

# THROUGH NAMED CELLS
# An ECO's paths: the worst one through the output pins of the cells that PATHS_THROUGH names.
if {[info exists ::env(PATHS_THROUGH)] && $::env(PATHS_THROUGH) ne ""} {
  set cells [get_cells $::env(PATHS_THROUGH)]
  if {![llength $cells]} {
    error "PATHS_THROUGH matches no cell: $::env(PATHS_THROUGH)"
  }
  set outputs [get_pins -of_objects $cells -filter "direction == output"]
  set path_ends [find_timing_paths -through $outputs -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    error "no $check path through the [llength $cells] cells of PATHS_THROUGH"
  }
  set path_end [lindex [lsort -command compare_slack $path_ends] 0]
  set slack [get_property $path_end slack]
  lappend lines "" [format "Through %d cells of PATHS_THROUGH: worst %s slack %.1f ps, %s -> %s" [llength $cells] $check $slack \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  sta::redirect_string_begin
  report_checks -through $outputs -path_delay $side -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 1
  lappend texts "" "==== through PATHS_THROUGH" [sta::redirect_string_end]
}

set report [open $out/${mode}_${corner}.rpt w]
puts $report [join [concat $lines $details $texts] \n]
close $report
puts [join $lines \n]
