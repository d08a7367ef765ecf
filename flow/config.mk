# DESIGN
export DESIGN_NAME = lofoten_tdfe
export DESIGN_NICKNAME = lofoten_tdfe
export PLATFORM = ihp-sg13g2
export NUM_CORES = 8

# The netlist and the floorplan scripts are made by the project's Makefile under build/.
export SYNTH_NETLIST_FILES = $(FLOW_INPUTS)/lofoten_tdfe.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_SDC = $(SDC_FILE)

# LIBRARIES
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# SYNTHESIS CHECKS
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/sdc_check.tcl

# FLOORPLAN
# Die and core come from the measured cell area, pads and macros from the netlist (flow/floorplan.py).
include $(FLOW_INPUTS)/floorplan.mk
export FOOTPRINT_TCL = $(FLOW_INPUTS)/pads.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_INPUTS)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export MAKE_TRACKS = $(PROJECT_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export DONT_BUFFER_PORTS = 1
# Repair would otherwise take input pads for buffers.
export DONT_USE_CELLS = sg13g2_IOPad*
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl

# POWER GRID
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
# Timing-driven global placement is off here, and release 2.2 turns it on (flow/config_125lp.mk).
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# The placer's routing estimate comes before the tree and the repair buffers, which took the
# busiest edges of global route up to a tenth over capacity: it aims at 0.9.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_checks.tcl

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_INCREMENTAL_REPAIR = 1
