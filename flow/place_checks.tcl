# The flow stops here on a gap in the constraints, an illegal macro or an unconnected supply.
set block [ord::get_db_block]
set failures {}

# UNCONSTRAINED ENDPOINTS
set setup_report $::env(REPORTS_DIR)/3_3_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set setup_text [read [set channel [open $setup_report]]]
close $channel
if {[regexp {Warning|unconstrained|unclocked|loop} $setup_text]} {
  lappend failures "check_setup reports gaps, see $setup_report"
}
report_checks -unconstrained -path_delay max -format end -group_path_count 10 > $::env(REPORTS_DIR)/3_3_unconstrained.rpt

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name has orientation [$inst getOrient], not R0 or MX"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend failures "macros $name_a and $name_b overlap"
    }
  }
}
if {[llength $macros] != 9} {
  lappend failures "[llength $macros] macros, not nine"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "$unconnected supply pins are unconnected in all"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $::env(REPORTS_DIR)/3_3_grid_$net_name.rpt} message]} {
    lappend failures "power grid of $net_name: $message"
  }
}

if {[llength $failures] > 0} {
  utl::error FLW 920 "placement checks failed:\n[join $failures \n]"
}
utl::info FLW 921 "placement checks passed: constraints, [llength $macros] macros, supplies"
