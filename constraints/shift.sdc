source /opt/signoff/sdc.tcl

# CLOCKS
# Times in ps and loads in fF, the library's units. Setup uncertainty is 3% of each period,
# rounded up to 0.1 ps.
set shift_period 10000

create_clock -name clk_dec -period $shift_period [get_ports clk_dec]
set_clock_uncertainty -setup [expr {ceil(0.3 * $shift_period) / 10}] [get_clocks clk_dec]
set_clock_uncertainty -hold 8 [get_clocks clk_dec]

create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup [expr {ceil(0.3 * $shift_period) / 10}] [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has one timing view for every corner, so it takes 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORTS ON CLK_DEC
# Chains 0 to 14 hold the clk_dec flops.
set outside [at_mean_arrival clk_dec]
set dec_inputs [get_ports {line_in_valid line_in_data[*] line_out_ready scan_en scan_in[*]}]
set dec_inputs [delete_from_list $dec_inputs [get_ports scan_in[15]]]
set dec_outputs [get_ports {line_in_ready line_out_valid line_out_data[*] line_out_last scan_out[*]}]
set dec_outputs [delete_from_list $dec_outputs [get_ports scan_out[15]]]
set_input_delay {*}$outside -max 3000 $dec_inputs
set_input_delay {*}$outside -min 0 $dec_inputs
set_output_delay {*}$outside -max 3000 $dec_outputs
set_output_delay {*}$outside -min 0 $dec_outputs

# PORTS ON CLK_CFG
# Chain 15 holds the clk_cfg flops. The scan enable reaches both domains.
set outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] status_busy status_fail scan_out[15]}]
set_input_delay {*}$outside -max 3000 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 3000 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs
set_input_delay {*}$outside -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]

# RESETS
# Both resets assert asynchronously and are released through their own two-flop reset_sync, so each
# is bounded to one period of its clock and its removal side is not checked.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_dec_n]
set_false_path -hold -from [get_ports rst_dec_n]
set_max_delay -ignore_clock_latency $shift_period -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# CROSSINGS BETWEEN CLK_CFG AND CLK_DEC
# No chain crosses a domain, so only the functional crossings remain: two-flop sync_cell
# synchronizers and data held stable while their level is up. A third of the period bounds the
# skew between a level and its data, and hold across the crossing is not meaningful.
# The bounds start at the registers: scan_en is timed on both clocks, and a bound from a clock
# would also take in its paths to the other domain, where its 3 ns input delay already fills it.
set_max_delay -ignore_clock_latency 3000 -from [all_registers -clock clk_cfg] -to [get_clocks clk_dec]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dec]
set_max_delay -ignore_clock_latency 3000 -from [all_registers -clock clk_dec] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_cfg]
