# GLOBAL ROUTE FIGURES
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
check_antennas -report_file $::env(REPORTS_DIR)/5_1_antennas.rpt
