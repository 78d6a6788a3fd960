set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out

# LIBRARIES
# Slow corner only. The first library sets the units, the SRAM comes last.
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# CELLS
# The platform's own bars, no scan flops until the layout swaps them in, no DFFHQx4 (no scan twin),
# and flops only in LVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
              DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL
              DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}

# SETTINGS
set_thread_count $::env(SYNTH_THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

# DESIGN
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# MARGIN
# The decoder clock gets 82 ps more setup uncertainty here than the constraints give (110 ps at
# the base part's 941 ps): the estimate of the layout came out that much short of the placed timing
# in the engines. A speed grade gives its own figure in SYNTH_DEC_SETUP_PS.
set dec_setup 110
if {[info exists ::env(SYNTH_DEC_SETUP_PS)] && $::env(SYNTH_DEC_SETUP_PS) ne ""} {
  set dec_setup $::env(SYNTH_DEC_SETUP_PS)
}
set_clock_uncertainty -setup $dec_setup [get_clocks clk_dec]

# The port budgets count from the mean clock arrival at the registers, not from the clock pin.
# Without a latency the estimate would take the budgets from the pin and cut the whole tree's
# delay off every output path.
set_clock_latency 0 [all_clocks]

# EFFORT
# The base part builds at the default effort; a speed grade may name another (SYNTH_EFFORT).
set effort {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort [list -effort $::env(SYNTH_EFFORT)]
}

synthesize {*}$effort -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
