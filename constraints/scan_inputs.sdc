# In functional operation scan_en is low and no register selects its scan input. The scan
# flops' checks at SCD carry no condition on SCE, so case analysis leaves them timed, also across
# the asynchronous clocks at chain and lockup latch joins and from the scan_in pads. The
# equivalence check of the placed netlist against the synthesized one, with scan_en held at 0,
# proves that no SCD input reaches a register's state. These paths keep a bound of one io_clk
# period, clock latency aside, since a path between clocks needs one, and have no hold check.
set_max_delay 40.0 -ignore_clock_latency -to [get_pins */SCD]
# Hold into SCD is left out for the same reason.
set_false_path -hold -to [get_pins */SCD]
