# TEST CLOCK MUX PLACES
# Each test clock mux joins its clock pad's net to the core_clk pad's, and the three pads sit in
# the south-west corner. Global placement puts a mux at the centre of its registers, up to 1.2 mm
# away, and the test path then hangs on a long wire from the core_clk root whose placement estimate
# came out 0.9 ns slower than routed, so the test clock delay below fell short. Each mux goes to
# the core's edge beside its own pad, and the tree step legalizes it.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {mux_name pad_name} {u_io_clk_mux.u_cell u_pad_io_clk u_spi_clk_mux.u_cell u_pad_spi_sclk} {
  set pad_box [[$block findInst $pad_name] getBBox]
  set mux [$block findInst $mux_name]
  set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$mux getMaster] getWidth]))}]
  $mux setLocation $x [$core yMin]
  $mux setPlacementStatus PLACED
  utl::info FLW 939 [format "%s placed beside %s at (%.1f, %.1f) um" $mux_name $pad_name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns [$core yMin]]]
}

# TEST CLOCK MUXES
# The tree builder follows core_clk through the test clock muxes and balances the io_clk and
# spi_clk registers with the core. Their test inputs are taken off while the trees are built,
# so that each clock gets a tree of its own, and joined again after (flow/post_cts.tcl).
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

# CONSTANT NETS
# test_mode and scan_en are constant in every mode, so no repair sees the slew of the nets behind
# them. With the test clock muxes beside their pads the select net of the test muxes came out at
# 4.0 ns at the slow corner and a branch of scan_en at 2.6 ns, against the library's 2.5 ns. Both
# ports are set free for a repair of slew, capacitance and fanout, then held again.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
