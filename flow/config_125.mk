# Release 2.0, the 125 MHz speed grade: release 1.0's floorplan and placement settings with the
# functional constraints at 8.00 ns.
include $(PROJECT_DIR)/flow/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/func_125.sdc
export PROJECT_SDC = $(SDC_FILE)
