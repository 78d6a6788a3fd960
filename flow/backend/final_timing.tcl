# FINAL TIMING
# On the extracted parasitics, which the report step has read for every corner.
set report $::env(REPORTS_DIR)/6_final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
