# The energy memory is single-ported, so it has no B_ADDR pins.
set_false_path -hold -to [get_pins {u_core.u_energy.u_sram/B_ADDR[*]}]
