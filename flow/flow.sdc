# The part's functional constraints: the base part's, or a speed grade's folder in SDC_DIR.
if {[info exists ::env(SDC_DIR)]} {
  source $::env(PROJECT_DIR)/$::env(SDC_DIR)/func.sdc
} else {
  source $::env(PROJECT_DIR)/constraints/func.sdc
}

# SCAN ENABLE
# The layout steps see the functional mode with scan_en free, so that placement and repair also
# time and fix the shift paths, at the decoder clock.

unset_case_analysis [get_ports scan_en]
unset_path_exceptions -setup -hold -from [get_ports scan_in[*]]
unset_path_exceptions -setup -hold -to [get_ports scan_out[*]]

# SCAN PORTS
# A third of the period, as in the shift mode. The clk_cfg chain's ports are timed on clk_cfg.
set outside [at_mean_arrival clk_dec]
set scan_inputs [delete_from_list [get_ports {scan_en scan_in[*]}] [get_ports scan_in[15]]]
set scan_outputs [delete_from_list [get_ports scan_out[*]] [get_ports scan_out[15]]]
set_input_delay {*}$outside -max [expr {$dec_period / 3}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$dec_period / 3}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max [expr {$cfg_period / 3}] [get_ports scan_in[15]]
set_input_delay {*}$outside -min 0 [get_ports scan_in[15]]
set_output_delay {*}$outside -max [expr {$cfg_period / 3}] [get_ports scan_out[15]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[15]]
