# While scan_en is high no scan flop selects its functional input. The checks at D carry no
# condition on SCE, so case analysis leaves them timed, and across the trees that the test clock
# muxes join their hold repair would delay the io_clk and spi_clk trees.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbp*" *] -filter "lib_pin_name == D"]
