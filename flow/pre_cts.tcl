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
  # A clone of the mux would add a load to the core_clk pad's output, which drives the root.
  set_dont_touch [get_cells $mux_name]
}
utl::info FLW 940 "test clock inputs taken off for the tree: $::test_clock_inputs"

# TEST MODE NET
# test_mode is constant in the case analysis of every mode, so repair never buffers it, and the
# pad alone drove the net across the die with a 1.48 ns slew at the slow corner.
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$test_mode_net getName]] \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
