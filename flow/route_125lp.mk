# Releases 2.1 and 2.2, the low-power build of the 125 MHz grade: release 2.0's flow from scan
# stitching to the GDS, with a clock tree of smaller buffers, room kept on the nets that take moved
# clock pins, power recovery after repair, and decap cells in the free rows.
include $(PROJECT_DIR)/flow/route_125.mk

# CLOCK TREE
# Buffers of 2x to 16x, sized by the tree builder, at a slew aim of 0.3 ns at the registers.
# Release 2.0's tree of 16x buffers had edges of 0.1 ns and took 13.3 mW of the 43.9 mW. No
# inverters, since the SRAM branch and latch scripts follow buffers only. With 1x buffers, or
# with a skew limit for the tree builder, the skew over every sink came out 0.63 to 0.69 ns.
export CTS_ARGS = -sink_clustering_size 8 -repair_clock_nets -root_buf sg13g2_buf_16 \
  -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" -max_slew 0.2
# io_clk keeps release 2.0's 16x buffers, which hold its input capture registers under 2.0 ns.
export IO_CLOCK_BUFFER = sg13g2_buf_16
export CLOCK_ROOM_BUFFER = 1
export LATCH_SHARED_LEAF = 1
export SRAM_DELAY_AT_BRANCH = 1
export LATCH_MAX_SLEW = 0.15
# Branches of core_clk more than 0.12 ns ahead of the latest get delay buffers before the SRAM and
# latch moves (flow/branch_balance.tcl).
export CLOCK_BRANCH_BALANCE = 0.12

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_drt_lowpower.tcl
