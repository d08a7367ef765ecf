# Every failing endpoint of one mode at one corner, for sorting by class (scripts/endpoint_classes.py).
# One corner a session, with that corner's parasitics, as in flow/route_timing.tcl. Each line:
#   ENDPOINT setup|hold SLACK ENDPOINT_PIN STARTPOINT_PIN
# and a last line 'ENDPOINTS DONE setup N hold M' that the sorting script requires. SLACK_MAX (default
# 0) takes in the endpoints that pass by less, to show how near each class is.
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

puts "mode $::env(MODE) corner $::env(CORNER)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set slack_max 0.0
if {[info exists ::env(SLACK_MAX)]} {
  set slack_max $::env(SLACK_MAX)
}
set counts {}
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max -sort_by_slack]
  foreach end $ends {
    set slack [get_property $end slack]
    set to [get_full_name [get_property $end endpoint]]
    set from [get_full_name [get_property $end startpoint]]
    puts [format "ENDPOINT %s %.4f %s %s" $kind $slack $to $from]
  }
  lappend counts $kind [llength $ends]
}
puts "ENDPOINTS DONE $counts"
