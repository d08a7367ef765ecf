# STAGE POWER ESTIMATE
# Typical corner, the functional constraints, and the pin activity of a workload run (ACTIVITY_FILE,
# a Tcl file of ::so::activity(PIN) {TRANSITIONS_PER_SECOND STATIC_PROBABILITY}). Pins that the file
# does not name, such as new tree buffers, keep the activity that the clocks and their drivers
# give them. Parasitics are SPEF_FILE's, else the global route's or placement estimates.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# PARASITICS
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} elseif {[info exists ::env(GLOBAL_ROUTED)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# Only the file's settings are read. Its names take a dot before the pin, where the database
# takes a slash.
namespace eval ::so {}
set input [open $::env(ACTIVITY_FILE)]
while {[gets $input line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} {
    eval $line
  }
}
close $input
set applied 0
set missing 0
foreach name [array names ::so::activity] {
  lassign $::so::activity($name) rate duty
  set density [expr {$rate * 1e-9}]
  set dot [string last . $name]
  set pin [string range $name 0 [expr {$dot - 1}]]/[string range $name [expr {$dot + 1}] end]
  if {$dot < 0 && [llength [get_ports -quiet $name]] == 1} {
    set_power_activity -input_ports [get_ports $name] -density $density -duty $duty
    incr applied
  } elseif {$dot > 0 && [llength [set found [get_pins -quiet $pin]]] == 1} {
    set_power_activity -pins $found -density $density -duty $duty
    incr applied
  } else {
    incr missing
  }
}
puts "ACTIVITY applied $applied pins, $missing not in the design"

# REPORT
report_power
report_power -format json > $::env(REPORT_FILE)
