# TEST CLOCK MUXES
# The tree builder follows core_clk through the test clock muxes and balances the io_clk and
# spi_clk registers with the core. Their test inputs are taken off while the trees are built,
# so that each clock gets a tree of its own, and joined again after (flow/post_cts.tcl).
set block [ord::get_db_block]
set ::test_clock_inputs {}
foreach mux_name {u_io_clk_mux.u_cell u_spi_clk_mux.u_cell} {
  set test_input [[$block findInst $mux_name] findITerm A1]
  lappend ::test_clock_inputs $mux_name [[$test_input getNet] getName]
  $test_input disconnect
}
utl::info FLW 940 "test clock inputs taken off for the tree: $::test_clock_inputs"
