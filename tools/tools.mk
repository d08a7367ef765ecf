# SYNTHESIS
SYNTH_EXE := gatesyn
# $(call synth_run,OUT_DIR,LANES,SDC,FILE_LIST,GATING_FILE): GATING_FILE may be empty
synth_run = $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(1)/synth.log 2>&1
synth_version = $(SYNTH_EXE) --version

# LAYOUT
# The layout flow runs its OpenROAD steps on this executable.
PNR_EXE := $(shell command -v laypnr)
pnr_version = $(PNR_EXE) -version

# EQUIVALENCE
EQUIV_EXE := eqcheck
EQUIV_JOB := tools/eqcheck.yaml
EQUIV_PLACED_JOB := tools/eqcheck_placed.yaml
# $(call reference_run,OUT_FILE,LANES,FILES)
reference_run = $(SYNTH_EXE) ref --top lofoten_tdfe -G LANES=$(2) \
  --lib $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib --lib $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  --lib $(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  --lib $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  --findings $(1).found -o $(1) $(3)
# $(call equiv_run,RUN_DIR): the checker refuses links in its path and inputs in its own folder.
# A job that names in/sg13g2_io_open_input_pad.lib gets it here, from the IO library in in/.
equiv_run = cd "$$(realpath $(1))" && { ! grep -q $(EQUIV_OPEN_PAD_LIB) job.yaml || $(call equiv_open_pad,in/sg13g2_io_slow_1p08V_3p0V_125C.lib,in/$(EQUIV_OPEN_PAD_LIB)); } \
  && $(EQUIV_EXE) --config job.yaml > equiv.out 2>&1
equiv_version = $(EQUIV_EXE) --version

# $(call equiv_open_pad,IO_LIB,OUT_LIB): the IO library with sg13g2_IOPadIn no longer a pad cell.
# The checker compares a pad cell at its pins and leaves its output free, so a constant held on a
# top input (scan_en, test_mode) would stop at the input pad. The copy has exactly one line changed.
EQUIV_OPEN_PAD_LIB := sg13g2_io_open_input_pad.lib
equiv_open_pad = { sed '/^ *cell (sg13g2_IOPadIn) {$$/,/pad_cell/ s/pad_cell : true;/pad_cell : false;/' $(1) > $(2) \
  && test "$$(diff $(1) $(2) | grep -c '^[<>]')" = 2; } || { echo "sg13g2_IOPadIn: no pad_cell line to open in $(1)"; false; }

# SIMULATION
SIM_EXE := poppy
# $(call sim_run,FILE_LIST,TOP,SEED,PLUSARGS): four states, with SIM_TWO_STATE_MODULE started from
# random two-state values, as silicon powers up. The option takes the named module and every
# instance below it, so lofoten_tdfe leaves the whole chip in two states and tdfe_spi only the
# SPI front end with its unreset holding register and toggle.
SIM_TWO_STATE_MODULE ?= tdfe_spi
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --two-state=random:$(3) --two-state-module $(SIM_TWO_STATE_MODULE) $(4)
# $(call sim_netlist_run,FILE_LIST,TOP,SEED,PLUSARGS): a gate netlist in four states from unknown,
# with the kit's cell models and their timing blocks off.
sim_netlist_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) -nospecify $(4)
sim_version = $(SIM_EXE) --version

PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
