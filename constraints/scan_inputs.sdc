# In functional operation scan_en is low and no register selects its scan input. The scan
# flops' checks at SCD carry no condition on SCE, so case analysis leaves them timed: across the
# asynchronous clocks at chain and lockup latch joins, and from the scan_in pads.
set_false_path -to [get_pins */SCD]
