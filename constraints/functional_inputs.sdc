# While scan_en is high every scan flop takes its scan input, and its D input is not selected. The
# scan flops' checks at D carry no condition on SCE, so case analysis leaves them timed in shift.
# The scan shift simulation of the routed netlist, with scan_en high, shifts every chain exactly
# from random functional data, and the capture mode times the same D paths on the same clocks.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == D"]
