source /opt/signoff/sdc.tcl

# CLOCKS
# Times in ps and loads in fF, the library's units. Setup uncertainty is 3% of each period,
# rounded up to 0.1 ps.
set dec_period 941
set cfg_period 4000

create_clock -name clk_dec -period $dec_period [get_ports clk_dec]
set_clock_uncertainty -setup [expr {ceil(0.3 * $dec_period) / 10}] [get_clocks clk_dec]
set_clock_uncertainty -hold 8 [get_clocks clk_dec]

create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup [expr {ceil(0.3 * $cfg_period) / 10}] [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# MODE
# Scan shift is off in this mode; the clock gates' test enable and the scan multiplexers follow.
set_case_analysis 0 [get_ports scan_en]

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

# LINE PORTS ON CLK_DEC
set outside [at_mean_arrival clk_dec]
set line_inputs [get_ports {line_in_valid line_in_data[*] line_out_ready}]
set line_outputs [get_ports {line_in_ready line_out_valid line_out_data[*] line_out_last}]
set_input_delay {*}$outside -max 376 $line_inputs
set_input_delay {*}$outside -min 0 $line_inputs
set_output_delay {*}$outside -max 423 $line_outputs
set_output_delay {*}$outside -min 0 $line_outputs

# REGISTER PORT AND STATUS ON CLK_CFG
set outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] status_busy status_fail}]
set_input_delay {*}$outside -max 1800 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 1800 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs

# SCAN PORTS
# Shift is off in this mode and the scan ports carry no functional data. Their paths are only
# bounded here, to one decoder period, and get their budgets in the shift mode.
set_max_delay -ignore_clock_latency $dec_period -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay -ignore_clock_latency $dec_period -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# RESETS
# Both resets assert asynchronously and are released through their own two-flop reset_sync, so each
# is bounded to one period of its clock and its removal side is not checked.
set_max_delay -ignore_clock_latency $dec_period -from [get_ports rst_dec_n]
set_false_path -hold -from [get_ports rst_dec_n]
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]

# CROSSINGS BETWEEN CLK_CFG AND CLK_DEC
# The request, answer, ready and status levels pass two-flop sync_cell synchronizers, and the
# address, write data and read data stay stable while their level is up. One decoder period bounds
# the skew between a level and its data, and hold across the crossing is not meaningful.
set_max_delay -ignore_clock_latency $dec_period -from [get_clocks clk_cfg] -to [get_clocks clk_dec]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_dec]
set_max_delay -ignore_clock_latency $dec_period -from [get_clocks clk_dec] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_cfg]
