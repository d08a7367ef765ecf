# One corner a session, so that no clock arrival or parasitic of the other corner mixes in.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(MODE_EXCEPTIONS)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF_FILE)

puts "corner $::env(CORNER)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 4
