# Release 2.2: the 125 MHz grade's floorplan and settings with timing-driven global placement.
# Without it the placer put the RLS regressor registers under u_p1's west end, away from the lanes
# that read them, and global route ended 79 tracks over capacity there; with it they sit between
# the P memories and 3 tracks remain (runs/, the record of release 2.2).
include $(PROJECT_DIR)/flow/config_125.mk

export GPL_TIMING_DRIVEN = 1
