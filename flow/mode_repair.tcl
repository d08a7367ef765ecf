# Power recovery sees the slow corner alone: with both corners loaded it took back every step.
if {$::env(REPAIR) eq "power"} {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(MODE_EXCEPTIONS)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

if {$::env(REPAIR) eq "none"} {
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 5 -format end
  exit
}

# CLOCK NETWORK
# In the test modes a functional clock pad is data, and repair would buffer or resize the
# functional trees behind it (0.8 ns more io_clk insertion once). Every net and cell from the clock pads to the registers is kept.
set block [ord::get_db_block]
set pending {}
foreach pad {u_pad_core_clk u_pad_io_clk u_pad_spi_sclk} {
  lappend pending [[[$block findInst $pad] findITerm p2c] getNet]
}
set clock_nets {}
set clock_cells {}
array set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  lappend clock_nets [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || !([regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] && $pin eq "A"
        || [string match sg13g2_mux2* $master] && $pin in {A0 A1} || [string match sg13g2_*lgcp* $master] && $pin eq "CLK")} {
      continue
    }
    lappend clock_cells [get_cells [$inst getName]]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set_dont_touch $clock_nets
set_dont_touch $clock_cells
puts "kept [llength $clock_nets] clock nets and [llength $clock_cells] clock cells"

# SRAM INPUT HOLD
# A larger hold uncertainty at the SRAM clock pins makes the repair leave more margin at their
# inputs, whose routed hold the placement estimate overstates. It exists only in this session.
if {[info exists ::env(SRAM_HOLD_MARGIN)] && $::env(SRAM_HOLD_MARGIN) ne ""} {
  set sram_clock_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
        lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set sram_uncertainty [expr {0.05 + $::env(SRAM_HOLD_MARGIN)}]
  set_clock_uncertainty -hold $sram_uncertainty $sram_clock_pins
  puts "hold uncertainty $sram_uncertainty ns at [llength $sram_clock_pins] SRAM clock pins"
}

switch $::env(REPAIR) {
  hold {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  setup {
    repair_timing -setup -setup_margin 0.0 -verbose
  }
  both {
    repair_timing -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  }
  power {
    # Cells on paths with more setup slack than the margin are taken down in size.
    repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN) -verbose
  }
  scan_out {
    # Setup in shift on the scan outputs alone: the repair would otherwise size the functional
    # logic, which shift leaves untimed, for area.
    set scan_out_cells [get_cells {u_scan_out_mux*.u_cell u_scan_out_buf*}]
    set scan_out_nets [get_nets -of_objects [get_pins -of_objects $scan_out_cells]]
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch $scan_out_cells
    unset_dont_touch $scan_out_nets
    repair_timing -setup -setup_margin 0.0 -verbose
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
  }
}
unset_dont_touch $clock_nets
unset_dont_touch $clock_cells
detailed_placement
check_placement
estimate_parasitics -placement

puts "after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
if {$::env(REPAIR) ne "power"} {
  report_checks -path_delay max -corner slow
}
write_db $::env(OUT_DB_FILE)
