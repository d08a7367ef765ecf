# TEST CLOCK MUXES
set block [ord::get_db_block]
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

# REPAIR AFTER THE TREE
# Port budgets count from the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
source $::env(PROJECT_DIR)/constraints/scan_inputs.sdc
# Hold at the SRAM inputs lost 0.11 ns from placement estimates to extracted parasitics, so the
# repair holds them to 0.1 ns more.
set_clock_uncertainty -hold 0.15 [get_pins u_core.*.u_sram/?_CLK]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
