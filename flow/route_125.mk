# Release 2.0, the 125 MHz speed grade: release 1.0's flow from scan stitching to the GDS with the
# functional constraints at 8.00 ns and the clock tree's own hooks.
include $(PROJECT_DIR)/flow/route.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/func_125.sdc
export PROJECT_SDC = $(SDC_FILE)

# CLOCK TREE
# Each SRAM shares its read-data registers' branch down to the last buffers and is clocked ahead
# of them by a set advance (flow/sram_branches.tcl), and lockup latches that still open more than 0.15 ns from
# their launching register take a net further up (flow/post_cts.tcl).
export SRAM_BRANCHES = 1
# The plan's advance for the 2P macros, whose reads are about 0.17 ns slower than the 1P macros';
# the 1P macros are kept a little ahead of their registers, since buffer steps are about 0.1 ns.
export SRAM_ADVANCE_2P = 0.17
export SRAM_ADVANCE_1P = 0.05
export LATCH_RELOCATE = 0.15
