include $(PROJECT_DIR)/flow/config.mk

# PLACEMENT REPAIR
# The scan paths that the functional mode does not use are taken out before repair.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/constraints/scan_inputs.sdc

# CLOCK TREE
# Repair waits until the constraints are read again on the built tree (flow/post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
# The flags stand in for CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE. The tree builder spaces its own
# buffers: a set distance made the trees deeper and the core_clk insertion 0.9 ns longer. With the
# strongest buffer at the root and in the tree, the io_clk input capture registers came in at
# 1.91 ns of insertion, against 2.17 with the library's pick.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets \
  -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_16
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_grt.tcl
export SKIP_ANTENNA_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# DETAILED ROUTE
# Fill cells go in before detailed routing, which then routes around them.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_drt.tcl

# FINISHING
# Metal fill is drawn into the GDS with the seal ring (flow/metal_fill.py).
export USE_FILL = 0
export SKIP_REPORT_METRICS = 0
