include tools/tools.mk

BUILD := build
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOORPLAN_ARGS ?=

KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LEF_FILES := $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/sg13g2_io.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: synth floorplan place place-repair timing equiv early check-floorplan check-floorplan-case check-flow-cases versions clean

# STAMPS
# A stage is redone when the content of its inputs changes, never for their dates: each stamp is
# named by a hash of those files, of the settings and of the stage before, and stamps wait on each
# other by order alone.
hash_of = $(shell (cat $(1) /dev/null; echo '$(2)') | sha256sum | cut -c1-16)

SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc
SYNTH_HASH := $(call hash_of,$(SYNTH_INPUTS),$(LANES) $(RTL_FILES))
FLOOR_INPUTS := flow/config.mk flow/floorplan.py flow/pdn.tcl flow/scan_replace.tcl flow/make_tracks.tcl \
  flow/fastroute.tcl flow/sdc_check.tcl
FLOOR_HASH := $(call hash_of,$(FLOOR_INPUTS),$(SYNTH_HASH) $(FLOORPLAN_ARGS))
PLACE_HASH := $(call hash_of,flow/place_checks.tcl flow/write_def.tcl,$(FLOOR_HASH))

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/lofoten_tdfe.v
SYNTH_STAMP := $(SYNTH_DIR)/stamp.$(SYNTH_HASH)

synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.f
	$(call synth_run,$(SYNTH_DIR),$(LANES),constraints/func.sdc,$(SYNTH_DIR)/files.f) || (tail -30 $(SYNTH_DIR)/synth.log; false)
	python3 scripts/count_cells.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/cell_count.txt
	cat $(SYNTH_DIR)/cell_count.txt
	touch $@

# LAYOUT FLOW
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_INPUTS := $(FLOW_WORK)/inputs
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/lofoten_tdfe/base
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_INPUTS=$(FLOW_INPUTS) \
  PROJECT_DIR=$(CURDIR) OPENROAD_EXE=$(PNR_EXE) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOOR_STAMP := $(FLOW_WORK)/stamp.floorplan.$(FLOOR_HASH)
PLACE_STAMP := $(FLOW_WORK)/stamp.place.$(PLACE_HASH)
PLACED_DEF := $(FLOW_WORK)/lofoten_tdfe.placed.def

floorplan: $(FLOOR_STAMP)

$(FLOOR_STAMP): | $(SYNTH_STAMP)
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_INPUTS) $(RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_INPUTS)/lofoten_tdfe.v
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(LEF_FILES)) \
	  --out $(FLOW_INPUTS) $(FLOORPLAN_ARGS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(RESULTS)/2_floorplan.odb
	touch $@

place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(FLOOR_STAMP)
	rm -f $(RESULTS)/3_* $(FLOW_WORK)/stamp.place.*
	$(FLOW_MAKE) $(RESULTS)/3_3_place_gp.odb
	DB_FILE=$(RESULTS)/3_3_place_gp.odb DEF_FILE=$(PLACED_DEF) $(PNR_EXE) -exit flow/write_def.tcl
	touch $@

# Buffering, legal placement and setup repair after global placement, to judge the RTL's paths.
REPAIR_STAMP := $(FLOW_WORK)/stamp.repair.$(PLACE_HASH)

place-repair: $(REPAIR_STAMP)

$(REPAIR_STAMP): | $(PLACE_STAMP)
	$(FLOW_MAKE) $(RESULTS)/3_6_place_repair_timing.odb
	touch $@

# TIMING AT PLACEMENT
PLATFORM_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB_DIR := $(SRAM_DIR)/lib
SRAM_NAMES := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SLOW_LIBS := $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
FAST_LIBS := $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)

timing: $(REPAIR_STAMP)
	for stage in 3_3_place_gp 3_6_place_repair_timing; do \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" DB_FILE=$(RESULTS)/$$stage.odb SDC_FILE=constraints/func.sdc \
	    $(PNR_EXE) -exit flow/timing_report.tcl > $(FLOW_WORK)/timing_$$stage.rpt 2>&1 || exit 1; \
	  echo $$stage; grep -E "^(worst slack|tns|wns)" $(FLOW_WORK)/timing_$$stage.rpt; \
	done

# CHECKS
check-floorplan: $(PLACE_STAMP)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --plan $(FLOW_INPUTS)/floorplan.txt $(addprefix --lef ,$(LEF_FILES))
	python3 scripts/check_tm2_spacing.py $(PLACED_DEF)

# The check must fail on a placement that breaks the plan.
check-floorplan-case:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
	  --config tests/cases/floorplan_bad/config.mk --plan tests/cases/floorplan_bad/floorplan.txt \
	  $(addprefix --lef ,$(LEF_FILES))
	! python3 scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def

# The flow's own checks must fail on a constraint that matches nothing and on a broken placement.
check-flow-cases: $(PLACE_STAMP)
	mkdir -p $(FLOW_WORK)/cases
	! SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" DB_FILE=$(RESULTS)/1_synth.odb PROJECT_SDC=tests/cases/unmatched.sdc \
	  $(PNR_EXE) -exit tests/cases/sdc_check_bad.tcl > $(FLOW_WORK)/cases/sdc_check.log 2>&1
	grep -A3 FLW-0910 $(FLOW_WORK)/cases/sdc_check.log
	! SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" DB_FILE=$(RESULTS)/3_3_place_gp.odb REPORTS_DIR=$(FLOW_WORK)/cases \
	  $(PNR_EXE) -exit tests/cases/place_checks_bad.tcl > $(FLOW_WORK)/cases/place_checks.log 2>&1
	grep -A6 FLW-0920 $(FLOW_WORK)/cases/place_checks.log

early: $(PLACE_STAMP)
	signoff run signoff/lofoten_tdfe.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv
EQUIV_STAMP := $(EQUIV_DIR)/stamp.$(call hash_of,$(EQUIV_JOB),$(SYNTH_HASH))
EQUIV_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

equiv: $(EQUIV_STAMP)

$(EQUIV_STAMP): | $(SYNTH_STAMP)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call reference_run,$(EQUIV_DIR)/in/reference.v,$(LANES),$(abspath $(RTL_FILES)))
	cp -r $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_LIBS) $(EQUIV_DIR)/in/
	cp $(EQUIV_JOB) $(EQUIV_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_DIR)) || (tail -20 $(EQUIV_DIR)/equiv.out; false)
	tail -5 $(EQUIV_DIR)/equiv.out
	touch $@

versions:
	@$(synth_version)
	@$(pnr_version)
	@$(equiv_version)
	@$(sim_version)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(EQUIV_DIR)
