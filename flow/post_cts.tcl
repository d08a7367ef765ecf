# TEST CLOCK MUXES
set block [ord::get_db_block]
foreach {mux_name net_name} $::test_clock_inputs {
  unset_dont_touch [get_cells $mux_name]
}

# Timing repair inside the tree step can clone a mux while its test input is off. A clone shares
# the select net with its original, so every mux on that net whose A1 is open gets the test input
# back; the scan-out muxes on the same net keep their chain ends.
foreach {mux_name net_name} $::test_clock_inputs {
  set select_net [[[$block findInst $mux_name] findITerm S] getNet]
  foreach iterm [$select_net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "S" && [string match sg13g2_mux2* [[$inst getMaster] getName]]
        && [[$inst findITerm A1] getNet] eq "NULL"} {
      [$inst findITerm A1] connect [$block findNet $net_name]
      utl::info FLW 941 "test clock input $net_name joined to [$inst getName]"
    }
  }
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PROJECT_DIR)/constraints/scan_inputs.sdc
# Hold at the SRAM inputs lost 0.11 ns from placement estimates to extracted parasitics, so the
# repair holds them to 0.1 ns more.
set_clock_uncertainty -hold 0.15 [get_pins u_core.*.u_sram/?_CLK]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TEST CLOCK DELAY
# In the test modes the io_clk and spi_clk trees hang from the core_clk pad behind their muxes and
# came in 1.3 ns before the core tree's registers. That broke the port skew of the test modes and
# put hundreds of hold buffers on the paths between the trees, so delay cells go before each
# mux's test input until its tree lines up with the core tree's mean insertion. In func the
# test inputs are not selected, and the delay cells are kept from repair.
proc ::mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 942 "no clock arrival on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc ::own_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_full_name [get_property $pin clocks]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

set core_mean [mean_arrival [own_clock_pins core_clk]]
foreach {mux_name clock} {u_io_clk_mux.u_cell io_clk u_spi_clk_mux.u_cell spi_clk} {
  set tree [expr {[mean_arrival [own_clock_pins $clock]] - [get_property [get_pins $mux_name/A0] arrival_max_rise]}]
  for {set cells 0} {$cells < 12} {incr cells} {
    set test_arrival [expr {[get_property [get_pins $mux_name/A1] arrival_max_rise] + $tree}]
    if {$core_mean - $test_arrival < 0.2} {
      break
    }
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins $mux_name/A1] \
      -buffer_name test_clock_delay -net_name test_clock_delay]
    set_dont_touch $delay
    estimate_parasitics -placement
  }
  utl::info FLW 943 [format "%s: %d delay cells, test tree at %.3f ns against a core mean of %.3f ns" \
    $mux_name $cells $test_arrival $core_mean]
}

# REPAIR AFTER THE TREE
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
