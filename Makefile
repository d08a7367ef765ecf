include tools/tools.mk

BUILD := build
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOORPLAN_ARGS ?=
# A release is built by these settings: its functional constraints, its flow settings before and
# after the tree, and the names of its flow variants. The defaults build release 1.0; release 2.0
# sets them on a make of its own (the targets g125-*).
FUNC_SDC ?= constraints/func.sdc
FLOW_CONFIG ?= flow/config.mk
ROUTE_CONFIG ?= flow/route.mk
BASE_VARIANT ?= base
ROUTE_VARIANT ?= route
# Hooks of the release's own, which the tree stage's stamp also follows
RELEASE_HOOKS ?=
# The sign-off configuration of the early sign-off
SIGNOFF_CONFIG ?= signoff/lofoten_tdfe.toml
# The release's clock gating choice for synthesis; empty gives release 1.0's
SYNTH_GATING ?=
# Where set, cells on paths with more setup slack than this (ns) are taken down in size after the
# tree's repairs.
POWER_RECOVERY_MARGIN ?=
# Where set, the repairs after the tree fix hold at the SRAM inputs to this much (ns) more than the
# margin elsewhere.
SRAM_HOLD_MARGIN ?=

KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LEF_FILES := $(KIT_LEF)/sg13g2_stdcell.lef $(KIT_LEF)/sg13g2_io.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

.PHONY: synth floorplan place place-repair timing equiv equiv-placed early check-floorplan check-floorplan-case check-flow-cases versions clean

# STAMPS
# A stage is redone when the content of its inputs changes, never for their dates: each stamp is
# named by a hash of those files, of the settings and of the stage before, and stamps wait on each
# other by order alone.
hash_of = $(shell (cat $(1) /dev/null; echo '$(2)') | sha256sum | cut -c1-16)

SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC) $(SYNTH_GATING)
SYNTH_HASH := $(call hash_of,$(SYNTH_INPUTS),$(LANES) $(RTL_FILES))
FLOOR_INPUTS := $(sort flow/config.mk flow/config_125.mk $(FLOW_CONFIG)) flow/floorplan.py flow/pdn.tcl flow/scan_replace.tcl flow/make_tracks.tcl \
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
	$(call synth_run,$(SYNTH_DIR),$(LANES),$(FUNC_SDC),$(SYNTH_DIR)/files.f,$(SYNTH_GATING)) || (tail -30 $(SYNTH_DIR)/synth.log; false)
	python3 scripts/count_cells.py $(SYNTH_NETLIST) > $(SYNTH_DIR)/cell_count.txt
	cat $(SYNTH_DIR)/cell_count.txt
	touch $@

# LAYOUT FLOW
FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_INPUTS := $(FLOW_WORK)/inputs
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/lofoten_tdfe/$(BASE_VARIANT)
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_INPUTS=$(FLOW_INPUTS) \
  PROJECT_DIR=$(CURDIR) OPENROAD_EXE=$(PNR_EXE) FLOW_VARIANT=$(BASE_VARIANT) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
FLOOR_STAMP := $(FLOW_WORK)/stamp.floorplan.$(FLOOR_HASH)
PLACE_STAMP := $(FLOW_WORK)/stamp.place.$(PLACE_HASH)
PLACED_DEF := $(FLOW_WORK)/lofoten_tdfe.placed.def
PLACED_NETLIST := $(FLOW_WORK)/lofoten_tdfe.placed.v

floorplan: $(FLOOR_STAMP)

$(FLOOR_STAMP): | $(SYNTH_STAMP)
	rm -rf $(FLOW_WORK)
	mkdir -p $(FLOW_INPUTS) $(RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_INPUTS)/lofoten_tdfe.v
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) $(addprefix --lef ,$(LEF_FILES)) \
	  --out $(FLOW_INPUTS) $(FLOORPLAN_ARGS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) $(RESULTS)/2_floorplan.odb
	touch $@

place: $(PLACE_STAMP)

$(PLACE_STAMP): | $(FLOOR_STAMP)
	rm -f $(RESULTS)/3_* $(FLOW_WORK)/stamp.place.*
	$(FLOW_MAKE) $(RESULTS)/3_3_place_gp.odb
	DB_FILE=$(RESULTS)/3_3_place_gp.odb DEF_FILE=$(PLACED_DEF) NETLIST_FILE=$(PLACED_NETLIST) \
	  $(PNR_EXE) -exit flow/write_def.tcl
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
# The pads' Liberty is the kit's own, as in the sign-off. The flow platform's copy has the same
# tables but lacks the analog pad and the pads' dont_use.
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
SLOW_LIBS := $(PLATFORM_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(IO_LIB_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
FAST_LIBS := $(PLATFORM_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(IO_LIB_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(sram)_fast_1p32V_m55C.lib)

timing: $(REPAIR_STAMP)
	for stage in 3_3_place_gp 3_6_place_repair_timing; do \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" DB_FILE=$(RESULTS)/$$stage.odb SDC_FILE=$(FUNC_SDC) \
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

# The flow's own checks must fail on a constraint that matches nothing, on a broken placement and on
# a scan_en with one inversion too many.
check-flow-cases: $(PLACE_STAMP)
	mkdir -p $(FLOW_WORK)/cases
	! SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" DB_FILE=$(RESULTS)/1_synth.odb PROJECT_SDC=tests/cases/unmatched.sdc \
	  $(PNR_EXE) -exit tests/cases/sdc_check_bad.tcl > $(FLOW_WORK)/cases/sdc_check.log 2>&1
	grep -A3 FLW-0910 $(FLOW_WORK)/cases/sdc_check.log
	! SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" DB_FILE=$(RESULTS)/3_3_place_gp.odb REPORTS_DIR=$(FLOW_WORK)/cases \
	  $(PNR_EXE) -exit tests/cases/place_checks_bad.tcl > $(FLOW_WORK)/cases/place_checks.log 2>&1
	grep -A6 FLW-0920 $(FLOW_WORK)/cases/place_checks.log
	python3 scripts/flip_scan_enable.py --def $(PLACED_DEF) --out $(FLOW_WORK)/cases/scan_enable_flipped.def
	! python3 scripts/check_floorplan.py --def $(FLOW_WORK)/cases/scan_enable_flipped.def --config flow/config.mk \
	  --plan $(FLOW_INPUTS)/floorplan.txt $(addprefix --lef ,$(LEF_FILES)) > $(FLOW_WORK)/cases/scan_enable.log
	grep "on an inverted scan_en" $(FLOW_WORK)/cases/scan_enable.log

early: $(PLACE_STAMP)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# EQUIVALENCE
# The synthesized netlist against the RTL, and the placed netlist, with scan flops and the clock
# gates' test enables, against the synthesized one; each runs in its own folder.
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
	cp -r $(SYNTH_DIR)/hints $(EQUIV_LIBS) $(EQUIV_DIR)/in/
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/lofoten_tdfe.v
	cp $(EQUIV_JOB) $(EQUIV_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_DIR)) || (tail -20 $(abspath $(EQUIV_DIR))/equiv.out; false)
	tail -5 $(EQUIV_DIR)/equiv.out
	touch $@

EQUIV_PLACED_DIR := $(BUILD)/equiv_placed
EQUIV_PLACED_STAMP := $(EQUIV_PLACED_DIR)/stamp.$(call hash_of,$(EQUIV_PLACED_JOB),$(PLACE_HASH))

equiv-placed: $(EQUIV_PLACED_STAMP)

$(EQUIV_PLACED_STAMP): | $(PLACE_STAMP)
	rm -rf $(EQUIV_PLACED_DIR)
	mkdir -p $(EQUIV_PLACED_DIR)/in
	cp $(EQUIV_LIBS) $(EQUIV_PLACED_DIR)/in/
	cp $(SYNTH_NETLIST) $(EQUIV_PLACED_DIR)/in/synth.v
	cp $(PLACED_NETLIST) $(EQUIV_PLACED_DIR)/in/placed.v
	cp $(EQUIV_PLACED_JOB) $(EQUIV_PLACED_DIR)/job.yaml
	$(call equiv_run,$(EQUIV_PLACED_DIR)) || (tail -20 $(abspath $(EQUIV_PLACED_DIR))/equiv.out; false)
	tail -5 $(EQUIV_PLACED_DIR)/equiv.out
	touch $@

versions:
	@$(synth_version)
	@$(pnr_version)
	@$(equiv_version)
	@$(sim_version)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(EQUIV_DIR)

# MODEL AND BENCH
.PHONY: model-test bench picture ci

model-test:
	python3 model/test_model.py
	python3 model/test_review_cases.py

# The sign-off's checks of the RTL: lock, design description, every bench run, the mutants and, from
# RTL freeze on, coverage.
bench:
	signoff run signoff/lofoten_tdfe.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/rtl

# PICTURE
picture: $(PLACE_STAMP)
	DEF_FILE=$(abspath $(PLACED_DEF)) IMAGE_FILE=$(abspath $(BUILD)/layout.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl > $(BUILD)/layout_picture.log 2>&1
	cp $(BUILD)/layout.png doc/layout_placed.png

# The ECO configuration's lock and design checks, the copy's model tests and the patched bench's
# directed case, which must fail on the RTL without ECO 1's patch.
.PHONY: eco-ci
eco-ci: eco-source eco-model-test check-eco-clamp-case
	signoff run signoff/lofoten_tdfe_eco1.toml --only lock,design --out $(BUILD)/signoff/eco_lock

# CONTINUOUS INTEGRATION
# Each step stops the run on its first failure. The layout flow that CI runs is release 2.2's: the
# low-power copy with the repairs' bench, synthesis at 8.00 ns with its gating choice, floorplan and
# global placement, the placement checks, repair and timing, both equivalence checks and the early
# sign-off. The configurations of 8.70 ns, ECO 1 and the plain 125 MHz grade get their lock and
# design checks, the shared RTL the locked bench, and the ECO copy its checks; g125-ci runs the
# plain grade's flow.
ci: versions model-test bench eco-ci lp-ci

.PHONY: g125-ci lp-ci
g125-ci: g125-design
	signoff run signoff/lofoten_tdfe_125.toml --only lock,design --out $(BUILD)/signoff/g125_lock
	$(MAKE) --no-print-directory g125-place g125-check-floorplan check-floorplan-case g125-check-flow-cases \
	  g125-place-repair g125-timing g125-equiv g125-equiv-placed g125-early

lp-ci: g125-design lp-design
	signoff run signoff/lofoten_tdfe_125.toml --only lock,design --out $(BUILD)/signoff/g125_lock
	signoff run signoff/lofoten_tdfe_125lp.toml --only lock,design --out $(BUILD)/signoff/g125lp_lock
	$(MAKE) --no-print-directory lp-place lp-check-floorplan check-floorplan-case lp-check-flow-cases \
	  lp-place-repair lp-timing lp-equiv lp-equiv-placed lp-early

# ROUTING FLOW
# Scan chains, clock tree, routing and the GDS run in a flow variant of their own, from the
# globally placed design of the stages above. Each stage writes its database and a DEF.
.PHONY: scan-stitch scan-place clock-tree global-route detail-route finish chip-gds chip-density route-picture \
  congestion-picture check-scan check-scan-case route-report

ROUTE_CORES ?= 6
ROUTE_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/lofoten_tdfe/$(ROUTE_VARIANT)
ROUTE_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/lofoten_tdfe/$(ROUTE_VARIANT)
ROUTE_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/lofoten_tdfe/$(ROUTE_VARIANT)
BASE_RESULTS := $(RESULTS)
SCAN_DIR := $(FLOW_WORK)/scan
ROUTE_MAKE = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(ROUTE_CONFIG) WORK_HOME=$(FLOW_WORK) FLOW_INPUTS=$(FLOW_INPUTS) \
  PROJECT_DIR=$(CURDIR) OPENROAD_EXE=$(PNR_EXE) FLOW_VARIANT=$(ROUTE_VARIANT) NUM_CORES=$(ROUTE_CORES)
# $(call stage_def,STAGE): the stage's database as DEF, for the picture and the sign-off
stage_def = DB_FILE=$(ROUTE_RESULTS)/$(1).odb DEF_FILE=$(ROUTE_RESULTS)/$(1).def $(PNR_EXE) -exit flow/write_def.tcl \
  > $(ROUTE_LOGS)/$(1)_def.log 2>&1
MODE_LIBS = PROJECT_DIR=$(CURDIR) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" HOLD_SLACK_MARGIN=0.1 SRAM_HOLD_MARGIN=$(SRAM_HOLD_MARGIN) \
  DONT_USE_CELLS="sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2"

# $(call mode_sdc,MODE): the mode's constraints; the functional mode's are the release's own
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc)
# The same in a shell loop over $$mode
mode_sdc_shell = sdc=constraints/$$mode.sdc; [ $$mode = func ] && sdc=$(FUNC_SDC);

# $(call mode_run,FROM,TO,MODE,EXCEPTIONS,REPAIR): repair (or with TO empty, report) one mode on the tree
mode_run = $(MODE_LIBS) DB_FILE=$(ROUTE_RESULTS)/$(1).odb OUT_DB_FILE=$(ROUTE_RESULTS)/$(2).odb POWER_RECOVERY_MARGIN=$(POWER_RECOVERY_MARGIN) \
  MODE_SDC=$(call mode_sdc,$(3)) MODE_EXCEPTIONS=$(4) REPAIR=$(5) \
  $(PNR_EXE) -exit flow/mode_repair.tcl > $(ROUTE_LOGS)/$(if $(2),$(2),$(1)_$(3)).log 2>&1 \
  || (tail -20 $(ROUTE_LOGS)/$(if $(2),$(2),$(1)_$(3)).log; false)

# $(call clock_report_run,DB,SPEF,REPORT): the clock report of every mode at both corners, each in
# a session of its own; CORNER in SPEF stands for slow or fast, and with SPEF empty it runs on
# placement estimates
clock_report_run = rm -f $(3) $(3).*.log; for mode in func shift capture; do \
  exceptions=constraints/scan_inputs.sdc; [ $$mode = shift ] && exceptions=constraints/functional_inputs.sdc; \
  $(mode_sdc_shell) \
  for corner in slow fast; do \
    $(MODE_LIBS) DB_FILE=$(1) $(if $(2),SPEF_FILE=$(subst CORNER,$$corner,$(2))) MODE=$$mode CORNER=$$corner MODE_SDC=$$sdc \
      MODE_EXCEPTIONS=$$exceptions REPORT_FILE=$(3) $(PNR_EXE) -exit flow/clock_report.tcl > $(3).$$mode.$$corner.log 2>&1 \
      || { tail -20 $(3).$$mode.$$corner.log; exit 1; }; \
  done; \
done

SCAN_HASH := $(call hash_of,flow/scan_stitch.tcl flow/scan_order.py,$(PLACE_HASH))
SCAN_PLACE_HASH := $(call hash_of,$(sort flow/route.mk $(ROUTE_CONFIG)),$(SCAN_HASH))
CTS_HASH := $(call hash_of,flow/pre_cts.tcl flow/post_cts.tcl $(RELEASE_HOOKS) constraints/scan_inputs.sdc constraints/functional_inputs.sdc \
  flow/capture_repair.tcl flow/mode_repair.tcl,$(SCAN_PLACE_HASH) $(POWER_RECOVERY_MARGIN) $(SRAM_HOLD_MARGIN))
GRT_HASH := $(call hash_of,flow/post_grt.tcl,$(CTS_HASH))
DRT_HASH := $(call hash_of,flow/pre_drt.tcl,$(GRT_HASH))
FINISH_HASH := $(call hash_of,,$(DRT_HASH))
GDS_HASH := $(call hash_of,flow/metal_fill.py,$(FINISH_HASH))

SCAN_STAMP := $(FLOW_WORK)/stamp.scan.$(SCAN_HASH)
SCAN_PLACE_STAMP := $(FLOW_WORK)/stamp.scan_place.$(SCAN_PLACE_HASH)
CTS_STAMP := $(FLOW_WORK)/stamp.cts.$(CTS_HASH)
GRT_STAMP := $(FLOW_WORK)/stamp.grt.$(GRT_HASH)
DRT_STAMP := $(FLOW_WORK)/stamp.drt.$(DRT_HASH)
FINISH_STAMP := $(FLOW_WORK)/stamp.finish.$(FINISH_HASH)
GDS_STAMP := $(FLOW_WORK)/stamp.gds.$(GDS_HASH)
CHIP_GDS := $(FLOW_WORK)/lofoten_tdfe.gds

scan-stitch: $(SCAN_STAMP)

$(SCAN_STAMP): | $(PLACE_STAMP)
	rm -rf $(ROUTE_RESULTS) $(ROUTE_LOGS) $(ROUTE_REPORTS) $(SCAN_DIR) $(FLOW_WORK)/stamp.scan*
	mkdir -p $(ROUTE_RESULTS) $(ROUTE_LOGS) $(ROUTE_REPORTS) $(SCAN_DIR)
	cp -p $(BASE_RESULTS)/1_* $(BASE_RESULTS)/2_* $(ROUTE_RESULTS)/
	DB_FILE=$(BASE_RESULTS)/3_3_place_gp.odb OUT_DB_FILE=$(ROUTE_RESULTS)/3_3_place_gp.odb SCAN_DIR=$(SCAN_DIR) \
	  PROJECT_DIR=$(CURDIR) $(PNR_EXE) -exit flow/scan_stitch.tcl > $(ROUTE_LOGS)/3_3_scan_stitch.log 2>&1 \
	  || (tail -20 $(ROUTE_LOGS)/3_3_scan_stitch.log; false)
	grep -E "scan_order|FLW-0934" $(ROUTE_LOGS)/3_3_scan_stitch.log
	$(call stage_def,3_3_place_gp)
	python3 scripts/check_scan_chains.py --def $(ROUTE_RESULTS)/3_3_place_gp.def --chains $(SCAN_DIR)/chains.txt
	touch $@

# Buffering, legal placement and repair of the stitched design; the tree starts from the repaired one.
scan-place: $(SCAN_PLACE_STAMP)

$(SCAN_PLACE_STAMP): | $(SCAN_STAMP)
	rm -f $(ROUTE_RESULTS)/3_[4-6]* $(ROUTE_RESULTS)/3_place.* $(FLOW_WORK)/stamp.scan_place.*
	$(ROUTE_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing
	cp $(ROUTE_RESULTS)/3_6_place_repair_timing.odb $(ROUTE_RESULTS)/3_place.odb
	$(call stage_def,3_place)
	touch $@

# The tree, then repair in the functional mode (POST_CTS_TCL), hold in shift and capture, and
# setup of the scan outputs in shift; all three modes are then reported. A last functional
# setup repair resized the cells of the test modes' hold paths and broke them again. Where the
# release sets POWER_RECOVERY_MARGIN, cells are then taken down in size, and hold in shift and
# capture is repaired once more, since the smaller cells broke a few test-mode hold paths.
clock-tree: $(CTS_STAMP)

$(CTS_STAMP): | $(SCAN_PLACE_STAMP)
	rm -f $(ROUTE_RESULTS)/4_* $(FLOW_WORK)/stamp.cts.*
	$(ROUTE_MAKE) do-4_1_cts
	$(call mode_run,4_1_cts,4_2_cts_shift,shift,constraints/functional_inputs.sdc,hold)
	$(call mode_run,4_2_cts_shift,4_3_cts_capture,capture,flow/capture_repair.tcl,hold)
	$(call mode_run,4_3_cts_capture,4_cts,shift,constraints/functional_inputs.sdc,scan_out)
	$(if $(POWER_RECOVERY_MARGIN),$(call mode_run,4_cts,4_4_cts_power,func,constraints/scan_inputs.sdc,power) \
	  && $(call mode_run,4_4_cts_power,4_5_cts_shift,shift,constraints/functional_inputs.sdc,hold) \
	  && $(call mode_run,4_5_cts_shift,4_6_cts_capture,capture,flow/capture_repair.tcl,hold) \
	  && cp $(ROUTE_RESULTS)/4_6_cts_capture.odb $(ROUTE_RESULTS)/4_cts.odb)
	$(call mode_run,4_cts,,func,constraints/scan_inputs.sdc,none)
	$(call mode_run,4_cts,,shift,constraints/functional_inputs.sdc,none)
	$(call mode_run,4_cts,,capture,constraints/scan_inputs.sdc,none)
	$(call stage_def,4_cts)
	$(call clock_report_run,$(ROUTE_RESULTS)/4_cts.odb,,$(ROUTE_REPORTS)/4_clock.rpt)
	-python3 scripts/check_clock_report.py $(ROUTE_REPORTS)/4_clock.rpt --chains $(SCAN_DIR)/chains.txt | tail -1
	touch $@

global-route: $(GRT_STAMP)

$(GRT_STAMP): | $(CTS_STAMP)
	rm -f $(ROUTE_RESULTS)/5_* $(FLOW_WORK)/stamp.grt.*
	$(ROUTE_MAKE) do-5_1_grt
	$(call stage_def,5_1_grt)
	touch $@

detail-route: $(DRT_STAMP)

$(DRT_STAMP): | $(GRT_STAMP)
	rm -f $(ROUTE_RESULTS)/5_[23]* $(ROUTE_RESULTS)/5_route.* $(FLOW_WORK)/stamp.drt.*
	$(ROUTE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_def,5_route)
	touch $@

finish: $(FINISH_STAMP)

$(FINISH_STAMP): | $(DRT_STAMP)
	rm -f $(ROUTE_RESULTS)/6_* $(FLOW_WORK)/stamp.finish.*
	$(ROUTE_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ROUTE_MAKE) do-gds
	python3 scripts/check_scan_chains.py --def $(ROUTE_RESULTS)/6_final.def --chains $(SCAN_DIR)/chains.txt \
	  --order-out $(SCAN_DIR)/chain_order.txt
	touch $@

# Seal ring and metal fill go into the GDS alone.
chip-gds: $(GDS_STAMP)

$(GDS_STAMP): | $(FINISH_STAMP)
	rm -f $(CHIP_GDS) $(FLOW_WORK)/stamp.gds.*
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK_ROOT=$(PDK_ROOT) \
	  python3 flow/metal_fill.py --gds $(ROUTE_RESULTS)/6_final.gds --def $(ROUTE_RESULTS)/6_final.def \
	  --work $(FLOW_WORK)/gds --out $(CHIP_GDS)
	touch $@

# The routed layout as a floorplan: pad ring, TopMetal grid, macros by unit and cell density, without
# the signal wiring, which would hide the rest at the README's size. PICTURE_DEF names another
# routed DEF, such as the ECO's.
PICTURE_DEF ?= $(ROUTE_RESULTS)/6_final.def

route-picture: $(FINISH_STAMP)
	$(PYTHON_EXE) scripts/layout_map.py --def $(PICTURE_DEF) \
	  $(addprefix --lef ,$(LEF_FILES) $(KIT_LEF)/bondpad_70x70.lef) --out $(BUILD)/layout_routed.png
	cp $(BUILD)/layout_routed.png doc/layout.png

# Global route congestion over the placement: over-full gcells in red, TopMetal1 straps in blue.
congestion-picture: $(GRT_STAMP)
	python3 scripts/congestion_picture.py --def $(ROUTE_RESULTS)/5_1_grt.def --report $(ROUTE_REPORTS)/congestion.rpt \
	  $(addprefix --lef ,$(LEF_FILES) $(KIT_LEF)/bondpad_70x70.lef) --out $(BUILD)/congestion.png

check-scan: $(FINISH_STAMP)
	@$(call own_check,scan_chains,python3 scripts/check_scan_chains.py --def $(ROUTE_RESULTS)/6_final.def \
	  --chains $(SCAN_DIR)/chains.txt)

# The chain check must fail on a register taken off its chain.
check-scan-case: $(SCAN_STAMP)
	mkdir -p $(FLOW_WORK)/cases
	sed '0,/( [^ ]* SCD )/s/( [^ ]* SCD )//' $(ROUTE_RESULTS)/3_3_place_gp.def > $(FLOW_WORK)/cases/scan_bad.def
	! python3 scripts/check_scan_chains.py --def $(FLOW_WORK)/cases/scan_bad.def --chains $(SCAN_DIR)/chains.txt

# Each mode on the routed layout at the slow and the fast corner, one corner a session, with
# parasitics extracted for each corner as in the sign-off.
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
ROUTE_SPEF_DIR := $(ROUTE_RESULTS)/corners

ROUTE_SPEF := $(ROUTE_SPEF_DIR)/6_final_CORNER.spef
EXTRACT_STAMP := $(FLOW_WORK)/stamp.extract.$(call hash_of,flow/route_extract.tcl,$(FINISH_HASH))

$(EXTRACT_STAMP): | $(FINISH_STAMP)
	rm -rf $(ROUTE_SPEF_DIR) $(FLOW_WORK)/stamp.extract.*
	mkdir -p $(ROUTE_SPEF_DIR)
	DB_FILE=$(ROUTE_RESULTS)/6_final.odb RCX_RULES=$(RCX_RULES) SPEF_DIR=$(ROUTE_SPEF_DIR) \
	  $(PNR_EXE) -exit flow/route_extract.tcl > $(ROUTE_LOGS)/6_extract_corners.log 2>&1 \
	  || (tail -20 $(ROUTE_LOGS)/6_extract_corners.log; false)
	touch $@

route-report: $(EXTRACT_STAMP)
	for mode in func shift capture; do \
	  exceptions=constraints/scan_inputs.sdc; [ $$mode = shift ] && exceptions=constraints/functional_inputs.sdc; \
	  $(mode_sdc_shell) \
	  for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    CORNER=$$corner CORNER_LIBS="$$libs" DB_FILE=$(ROUTE_RESULTS)/6_final.odb SPEF_FILE=$(ROUTE_SPEF_DIR)/6_final_$$corner.spef \
	      MODE_SDC=$$sdc MODE_EXCEPTIONS=$$exceptions \
	      $(PNR_EXE) -exit flow/route_timing.tcl > $(ROUTE_REPORTS)/6_timing_$${mode}_$$corner.rpt 2>&1 || exit 1; \
	    report=$(ROUTE_REPORTS)/6_timing_$${mode}_$$corner.rpt; \
	    setup=$$(sed -n 's/^worst slack max //p' $$report); hold=$$(sed -n 's/^worst slack min //p' $$report); \
	    [ -n "$$setup" ] && [ -n "$$hold" ] || { echo "no worst slack in $$report"; exit 1; }; \
	    printf '%-8s %-5s setup %8s hold %8s\n' $$mode $$corner $$setup $$hold; \
	  done; \
	done
	$(call clock_report_run,$(ROUTE_RESULTS)/6_final.odb,$(ROUTE_SPEF),$(ROUTE_REPORTS)/6_clock.rpt)
	-python3 scripts/check_clock_report.py $(ROUTE_REPORTS)/6_clock.rpt --chains $(SCAN_DIR)/chains.txt

# The kit's density rules on the filled GDS.
chip-density: $(GDS_STAMP)
	rm -rf $(FLOW_WORK)/density
	$(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path $(CHIP_GDS) --topcell lofoten_tdfe \
	  --density_only --density_thr $(ROUTE_CORES) --run_dir $(FLOW_WORK)/density > $(FLOW_WORK)/density.log 2>&1
	tail -20 $(FLOW_WORK)/density.log

# SIGN-OFF
# Release 2.2 from a clean checkout: the low-power copy with the interface repairs, synthesized and
# laid out to its GDS (the lp-* targets); the sign-off command on its configuration and on its two
# power windows, side by side, and the project's own checks on its layout and RTL. One sign-off run
# holds about 10 GB in its own process besides its jobs' tools, so the windows' two runs of one job
# each fit beside it. Everything runs before the verdict is judged, and the target fails unless it
# is SIGNOFF PASS and every own check passes. Results go to build/signoff/g125lp and its windows.
# Releases 1.0 to 2.1 are rebuilt and signed off by make signoff at commit d2927bd.
.PHONY: signoff own-checks check-utilization check-tm2 check-signal-layers check-scan-shift \
  check-four-state check-clocks check-hold-area check-rls-recursion
LP_SIGNOFF_JOBS ?= 11
LP_SIGNOFF_OUT := $(BUILD)/signoff/g125lp
LP_BLOCK_OUT := $(BUILD)/signoff/g125lp_block
LP_IDLE_OUT := $(BUILD)/signoff/g125lp_idle
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
OWN_CHECKS := check-utilization check-tm2 check-signal-layers check-scan check-scan-shift \
  check-four-state check-clocks check-hold-area check-rls-recursion

signoff: lp-chip-gds lp-route-report lp-design
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/*.status
	{ signoff run signoff/lofoten_tdfe_125lp.toml -j $(LP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(LP_SIGNOFF_OUT) \
	    > $(BUILD)/signoff/g125lp.log 2>&1; echo $$? > $(BUILD)/signoff/g125lp.status; } & \
	{ signoff run signoff/lofoten_tdfe_125lp_block.toml --only power -j 1 --out $(LP_BLOCK_OUT) \
	    > $(BUILD)/signoff/g125lp_block.log 2>&1; } & \
	{ signoff run signoff/lofoten_tdfe_125lp_idle.toml --only power -j 1 --out $(LP_IDLE_OUT) \
	    > $(BUILD)/signoff/g125lp_idle.log 2>&1; } & \
	$(MAKE) --no-print-directory -k lp-own-checks > $(BUILD)/signoff/g125lp_own.log 2>&1; \
	echo $$? > $(BUILD)/signoff/g125lp_own.status; \
	wait; \
	$(MAKE) --no-print-directory lp-check-packet-power >> $(BUILD)/signoff/g125lp_own.log 2>&1 \
	  || echo 1 > $(BUILD)/signoff/g125lp_own.status
	@echo "release 2.2:"; grep -E "^(OWN CHECK|SIGNOFF)" $(BUILD)/signoff/g125lp_own.log $(BUILD)/signoff/g125lp.log | sed 's/^[^:]*:/  /'
	tail -n 1 $(BUILD)/signoff/g125lp.log | grep -q "^SIGNOFF PASS" && test "$$(cat $(BUILD)/signoff/g125lp_own.status)" = 0

# $(call own_check,NAME,COMMAND): run one check and print its verdict on a line of its own
own_check = if $(2); then echo "OWN CHECK PASS $(1)"; else echo "OWN CHECK FAIL $(1)"; false; fi

own-checks: $(OWN_CHECKS)

# Starting utilization by the plan's definition, with the keep-outs, pin sides and layers.
check-utilization: $(PLACE_STAMP)
	@$(call own_check,utilization,python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --plan $(FLOW_INPUTS)/floorplan.txt $(addprefix --lef ,$(LEF_FILES)))

check-tm2: $(FINISH_STAMP)
	@$(call own_check,tm2_spacing,python3 scripts/check_tm2_spacing.py $(ROUTE_RESULTS)/6_final.def)

# Signal routing on Metal1 to Metal5; the sign-off's own count includes the bond pads' pins.
check-signal-layers: $(FINISH_STAMP)
	@$(call own_check,signal_layers,python3 scripts/check_signal_layers.py $(ROUTE_RESULTS)/6_final.def)

check-scan-shift: $(FINISH_STAMP)
	@$(call own_check,scan_shift,python3 scripts/scan_shift_check.py --netlist $(ROUTE_RESULTS)/6_final.v \
	  --chains $(SCAN_DIR)/chain_order.txt --out $(BUILD)/scan_shift/final)

check-four-state:
	@$(call own_check,four_state,scripts/four_state_check.sh)

# The RLS recursion of every channel update in the testbench's RTL runs, which carry the checker
# bound into tdfe_rls; the workload run must report the largest.
check-rls-recursion:
	@$(call own_check,rls_recursion,$(MAKE) --no-print-directory -f tb/Makefile verilator \
	  && grep -x "FIGURE rls_recursion_cycles [0-9]*" $(BUILD)/tb/workload.log)

# Clock tree targets on the routed layout in every mode at both corners, insertion counted from
# the clock pads' input pins.
check-clocks: $(EXTRACT_STAMP)
	@$(call own_check,clock_tree,{ $(call clock_report_run,$(ROUTE_RESULTS)/6_final.odb,$(ROUTE_SPEF),$(ROUTE_REPORTS)/6_clock.rpt); } \
	  && python3 scripts/check_clock_report.py $(ROUTE_REPORTS)/6_clock.rpt --chains $(SCAN_DIR)/chains.txt)

# The hand-off clock report, doc/clock_report.txt, from a routed database and its SPEF (by default
# this build's); its first line names the database, its date and the checkout's commit.
.PHONY: clock-report-doc
CLOCK_DB ?= $(BUILD)/flow/results/ihp-sg13g2/lofoten_tdfe/$(ROUTE_VARIANT)/6_final.odb
CLOCK_SPEF ?= $(ROUTE_SPEF)
CLOCK_CHAINS ?= $(SCAN_DIR)/chains.txt
# Release 2.0's goes beside release 1.1's: make g125-clock-report-doc CLOCK_DOC=doc/clock_report_125.txt
CLOCK_DOC ?= doc/clock_report.txt
CLOCK_WORK := $(BUILD)/clock_report

clock-report-doc: | $(EXTRACT_STAMP)
	mkdir -p $(CLOCK_WORK)
	$(call clock_report_run,$(CLOCK_DB),$(CLOCK_SPEF),$(CLOCK_WORK)/report.txt)
	-python3 scripts/check_clock_report.py $(CLOCK_WORK)/report.txt --chains $(CLOCK_CHAINS) > $(CLOCK_WORK)/check.txt
	{ echo "Clock tree report, generated by flow/clock_report.tcl and scripts/check_clock_report.py (make clock-report-doc)" \
	    "from $(CLOCK_DB) of $$(date -u -r $(CLOCK_DB) '+%Y-%m-%d %H:%M UTC')," \
	    "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow constraints scripts || echo ' with local changes')"; \
	  echo; echo "Targets"; echo; cat $(CLOCK_WORK)/check.txt; cat $(CLOCK_WORK)/report.txt; } > $(CLOCK_DOC)
	tail -n 1 $(CLOCK_WORK)/check.txt

# Hold buffers as a share of standard-cell area.
HOLD_AREA_LEFS := $(addprefix --lef ,$(LEF_FILES) $(KIT_LEF)/bondpad_70x70.lef)

check-hold-area: $(FINISH_STAMP)
	@$(call own_check,hold_area,python3 scripts/hold_buffer_area.py --def $(ROUTE_RESULTS)/6_final.def $(HOLD_AREA_LEFS))

# The own checks must fail on their bad cases, the fill must stop on a die that leaves it nothing,
# and the corner extraction on a net without wires.
.PHONY: check-own-cases check-rls-recursion-case
check-own-cases: $(FINISH_STAMP) check-rls-recursion-case
	! python3 scripts/check_clock_report.py tests/cases/clock_report_bad.rpt
	! python3 scripts/endpoint_classes.py tests/cases/endpoint_report_cut.rpt
	! python3 scripts/check_global_route.py tests/cases/global_route_overflow.log
	! python3 scripts/check_clock_report.py $(ROUTE_REPORTS)/6_clock.rpt --chains tests/cases/chains_extra_latch.txt
	! python3 scripts/hold_buffer_area.py --def tests/cases/hold_area_bad.def $(HOLD_AREA_LEFS)
	! python3 scripts/hold_buffer_area.py --def tests/cases/hold_area_cut.def $(HOLD_AREA_LEFS)
	! python3 scripts/check_signal_layers.py tests/cases/signal_layers_bad.def
	mkdir -p $(FLOW_WORK)/cases/extract
	! DB_FILE=$(ROUTE_RESULTS)/5_1_grt.odb RCX_RULES=$(RCX_RULES) SPEF_DIR=$(FLOW_WORK)/cases/extract \
	  $(PNR_EXE) -exit flow/route_extract.tcl > $(FLOW_WORK)/cases/extract.log 2>&1
	grep FLW-0950 $(FLOW_WORK)/cases/extract.log
	mkdir -p $(FLOW_WORK)/cases/fill
	! PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK_ROOT=$(PDK_ROOT) \
	  python3 flow/metal_fill.py --gds $(ROUTE_RESULTS)/6_final.gds --def tests/cases/fill_wrong_die.def \
	  --work $(FLOW_WORK)/cases/fill --out $(FLOW_WORK)/cases/fill/chip.gds
	scripts/four_state_check.sh --case
	! (cd $(BUILD) && sha256sum --check --strict $(CURDIR)/tests/cases/release_database_bad.sha256)
	! python3 scripts/bond_map.py --def $(ROUTE_RESULTS)/6_final.def $(BOND_MAP_LEFS) \
	  --pins tests/cases/bond_map_swapped.rst --out $(FLOW_WORK)/cases/bond_map.rst
	! python3 scripts/bond_map.py --def tests/cases/bond_map_cut.def $(BOND_MAP_LEFS) \
	  --pins doc/interface.rst --out $(FLOW_WORK)/cases/bond_map.rst
	$(MAKE) --no-print-directory check-handoff-cases

# BOND MAP
# Package pin, pad and bond pad centre of every pad of the routed layout (BOND_MAP_DEF, by default
# release 1.0's), in the order of the interface document's pin table, which the script checks.
BOND_MAP_LEFS := $(addprefix --lef ,$(LEF_FILES) $(KIT_LEF)/bondpad_70x70.lef)
.PHONY: bond-map

BOND_MAP_DEF ?= $(ROUTE_RESULTS)/6_final.def
# Release 2.0's goes beside release 1.1's: make g125-bond-map BOND_MAP_DOC=doc/bond_map_125.rst
BOND_MAP_DOC ?= doc/bond_map.rst

bond-map: $(FINISH_STAMP)
	python3 scripts/bond_map.py --def $(BOND_MAP_DEF) $(BOND_MAP_LEFS) --pins doc/interface.rst \
	  --out $(BOND_MAP_DOC)

# The RLS recursion checker must stop a bench run whose bound is a cycle short of the RTL's recursion.
RECURSION_CASE_LOG := $(BUILD)/tb/cases/rls_recursion_limit.log

check-rls-recursion-case:
	$(MAKE) --no-print-directory -f tb/Makefile $(BUILD)/tb/obj/Vlofoten_tdfe_tb
	mkdir -p $(dir $(RECURSION_CASE_LOG))
	-$(BUILD)/tb/obj/Vlofoten_tdfe_tb $$(cat tests/cases/rls_recursion_limit.args) +cases=tests/cases +period_ns=8.70 \
	  > $(RECURSION_CASE_LOG) 2>&1
	grep -m1 "RLS recursion took" $(RECURSION_CASE_LOG)
	! grep -qx "BENCH PASS" $(RECURSION_CASE_LOG)

# HAND-OFF VIEWS
# The chip GDS, the routed netlist and its parasitics, the constraints by mode, a LEF abstract and
# a Liberty model at the slow and the fast corner, in build/handoff. handoff-views writes them from
# the database and files named below and rebuilds nothing, so that another routed database can be
# handed off by setting these variables on the command line. The SPEF folder must hold
# 6_final_slow.spef and 6_final_fast.spef.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(FLOW_WORK)/handoff
HANDOFF_DB := $(ROUTE_RESULTS)/6_final.odb
HANDOFF_DEF := $(ROUTE_RESULTS)/6_final.def
HANDOFF_NETLIST := $(ROUTE_RESULTS)/6_final.v
HANDOFF_GDS := $(CHIP_GDS)
HANDOFF_SPEF_DIR := $(ROUTE_SPEF_DIR)
HANDOFF_THREADS ?= 2
# The models are written from the functional mode as the sign-off reads it; HANDOFF_FUNC names the
# release's functional constraints, handed over as func.sdc.
HANDOFF_FUNC ?= constraints/func.sdc
HANDOFF_FUNC_SDC = $(HANDOFF_FUNC) constraints/scan_inputs.sdc
.PHONY: handoff handoff-views

handoff: $(GDS_STAMP) $(EXTRACT_STAMP)
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/lofoten_tdfe.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/lofoten_tdfe.v
	cp $(HANDOFF_SPEF_DIR)/6_final_slow.spef $(HANDOFF_DIR)/lofoten_tdfe_slow.spef
	cp $(HANDOFF_SPEF_DIR)/6_final_fast.spef $(HANDOFF_DIR)/lofoten_tdfe_fast.spef
	cp constraints/shift.sdc constraints/capture.sdc constraints/scan_inputs.sdc \
	  constraints/functional_inputs.sdc $(HANDOFF_DIR)/
	cp $(HANDOFF_FUNC) $(HANDOFF_DIR)/func.sdc
	DB_FILE=$(HANDOFF_DB) VIEW=lef OUT_FILE=$(HANDOFF_DIR)/lofoten_tdfe.lef \
	  $(PNR_EXE) -exit flow/handoff.tcl > $(HANDOFF_DIR)/lef.log 2>&1 || (tail -20 $(HANDOFF_DIR)/lef.log; false)
	rm -rf $(HANDOFF_WORK)
	DB_FILE=$(HANDOFF_DB) VIEW=slow CORNER_LIBS="$(SLOW_LIBS)" SDC_FILES="$(HANDOFF_FUNC_SDC)" \
	  SPEF_FILE=$(HANDOFF_SPEF_DIR)/6_final_slow.spef WORK_DIR=$(HANDOFF_WORK)/slow \
	  OUT_FILE=$(HANDOFF_WORK)/lofoten_tdfe_slow.raw.lib \
	  $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(HANDOFF_DIR)/slow.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/slow.log; false)
	$(call handoff_mend,$(HANDOFF_WORK)/lofoten_tdfe_slow.raw.lib,$(SLOW_IO_LIB),$(HANDOFF_FUNC),$(HANDOFF_DIR)/lofoten_tdfe_slow.lib,$(HANDOFF_DIR)/mend_slow.log)
	DB_FILE=$(HANDOFF_DB) VIEW=fast CORNER_LIBS="$(FAST_LIBS)" SDC_FILES="$(HANDOFF_FUNC_SDC)" \
	  SPEF_FILE=$(HANDOFF_SPEF_DIR)/6_final_fast.spef WORK_DIR=$(HANDOFF_WORK)/fast \
	  OUT_FILE=$(HANDOFF_WORK)/lofoten_tdfe_fast.raw.lib \
	  $(PNR_EXE) -threads $(HANDOFF_THREADS) -exit flow/handoff.tcl > $(HANDOFF_DIR)/fast.log 2>&1 \
	  || (tail -20 $(HANDOFF_DIR)/fast.log; false)
	$(call handoff_mend,$(HANDOFF_WORK)/lofoten_tdfe_fast.raw.lib,$(FAST_IO_LIB),$(HANDOFF_FUNC),$(HANDOFF_DIR)/lofoten_tdfe_fast.lib,$(HANDOFF_DIR)/mend_fast.log)
	for corner in slow fast; do \
	  $(call handoff_abstract,$(HANDOFF_DIR)/lofoten_tdfe.lef,$(HANDOFF_DIR)/lofoten_tdfe_$$corner.lib,$(HANDOFF_DIR)/check_$$corner.log) \
	    || exit 1; \
	done
	$(call handoff_liberty,$(HANDOFF_DIR)/lofoten_tdfe_slow.lib,$(SLOW_IO_LIB),$(HANDOFF_DIR)/check_slow_liberty.log)
	$(call handoff_liberty,$(HANDOFF_DIR)/lofoten_tdfe_fast.lib,$(FAST_IO_LIB),$(HANDOFF_DIR)/check_fast_liberty.log)
	$(call handoff_arcs,$(HANDOFF_DIR)/lofoten_tdfe_slow.lib,$(SLOW_LIBS),$(HANDOFF_DIR)/check_slow_arcs.log)
	$(call handoff_arcs,$(HANDOFF_DIR)/lofoten_tdfe_fast.lib,$(FAST_LIBS),$(HANDOFF_DIR)/check_fast_arcs.log)
	$(call handoff_gds,$(HANDOFF_DIR)/lofoten_tdfe.v,$(HANDOFF_DIR)/check_gds.log)
	for mode in func shift capture; do \
	  exceptions=scan_inputs; [ $$mode = shift ] && exceptions=functional_inputs; \
	  $(call handoff_sdc,$(HANDOFF_DIR)/$$mode.sdc,$(HANDOFF_DIR)/$$exceptions.sdc,$(HANDOFF_DIR)/check_$$mode.log) || exit 1; \
	done
	ls -l $(HANDOFF_DIR)

# MODEL MENDING
# The model writer gives every supply the core voltage of its corner, IOVDD too, and every output
# a max_transition of its own below the slew that the slow pads reach at the board load. None of
# its commands moves either, so each model is rewritten after it: IOVDD takes the voltage of the
# corner's I/O Liberty, and each output's max_transition covers the pin's own tables at the
# set_load of the functional constraints. The script fails if any other line differs. The writer's
# model stays in the work folder as *.raw.lib.
# $(call handoff_mend,RAW_LIBERTY,IO_LIB,SDC,LIBERTY,LOG)
handoff_mend = (python3 scripts/mend_handoff_liberty.py --model $(1) --io-lib $(2) --io-supply IOVDD --sdc $(3) \
  --out $(4) > $(5) 2>&1 && grep -v "^pin " $(5) || (tail -20 $(5); false))

# HAND-OFF READ-BACK
# Each view is read back by the tool that would use it, and any warning fails: the LEF abstract with
# each corner's Liberty model under a board netlist in OpenROAD, the netlist's cells against the
# GDS's top cell in KLayout, and each mode's constraints on the routed netlist in OpenROAD.
HANDOFF_LEFS := $(KIT_LEF)/sg13g2_tech.lef $(LEF_FILES) $(KIT_LEF)/bondpad_70x70.lef

SLOW_IO_LIB := $(filter %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS))
FAST_IO_LIB := $(filter %/sg13g2_io_fast_1p32V_3p6V_m40C.lib,$(FAST_LIBS))

# $(call handoff_abstract,LEF,LIBERTY,LOG)
handoff_abstract = (LEF_FILE=$(1) LIB_FILE=$(2) BOARD_FILE=scripts/handoff_board.v \
  openroad -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_abstract.tcl > $(3) 2>&1 && grep "^HANDOFF PASS" $(3) \
  || (grep -v "^\[INFO" $(3) | tail -20; false))
# $(call handoff_gds,NETLIST,LOG)
handoff_gds = ($(PYTHON_EXE) scripts/check_handoff_gds.py --gds $(HANDOFF_DIR)/lofoten_tdfe.gds --netlist $(1) \
  --def $(HANDOFF_DEF) > $(2) 2>&1 && cat $(2) || (tail -20 $(2); false))
# $(call handoff_liberty,LIBERTY,IO_LIB,LOG)
handoff_liberty = (python3 scripts/check_handoff_liberty.py --model $(1) --io-lib $(2) --sdc $(HANDOFF_DIR)/func.sdc \
  > $(3) 2>&1 && cat $(3) || (tail -20 $(3); false))
# $(call handoff_arcs,LIBERTY,LIBS,LOG)
handoff_arcs = (LEFS="$(HANDOFF_LEFS)" LIBS="$(2)" NETLIST_FILE=$(HANDOFF_DIR)/lofoten_tdfe.v \
  MODE_SDCS="$(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/scan_inputs.sdc" LIB_FILE=$(1) \
  openroad -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_arcs.tcl > $(3) 2>&1 \
  && grep "^HANDOFF PASS" $(3) || (grep -v "^\[INFO" $(3) | tail -20; false))
# $(call handoff_sdc,MODE_SDC,EXCEPTIONS,LOG)
handoff_sdc = (LEFS="$(HANDOFF_LEFS)" LIBS="$(SLOW_LIBS)" NETLIST_FILE=$(HANDOFF_DIR)/lofoten_tdfe.v \
  MODE_SDC=$(1) MODE_EXCEPTIONS=$(2) openroad -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_sdc.tcl > $(3) 2>&1 \
  && grep "^HANDOFF PASS" $(3) || (grep -v "^\[INFO" $(3) | tail -20; false))

# Each read-back must fail on its bad input: a LEF without a pin, a Liberty model with a pin
# renamed, a netlist with one cell taken out, an exception on a pin that the memory lacks, models
# with a wrong core supply, with IOVDD at the core voltage as the model writer leaves it, with the
# pad's own load limit on irq, with the writer's max_transition on irq and with a scan-in pad timed
# against core_clk. The mending must stop on a board load beyond the model's tables.
# handoff-cases reads the views of handoff-views as they stand.
.PHONY: check-handoff-cases handoff-cases
HANDOFF_CASES := $(FLOW_WORK)/cases/handoff

check-handoff-cases: handoff
	$(MAKE) --no-print-directory handoff-cases

handoff-cases:
	rm -rf $(HANDOFF_CASES)
	mkdir -p $(HANDOFF_CASES)
	sed -f tests/cases/handoff_lef_pin_dropped.sed $(HANDOFF_DIR)/lofoten_tdfe.lef > $(HANDOFF_CASES)/pin_dropped.lef
	! $(call handoff_abstract,$(HANDOFF_CASES)/pin_dropped.lef,$(HANDOFF_DIR)/lofoten_tdfe_slow.lib,$(HANDOFF_CASES)/lef.log)
	grep "^pin irq in the Liberty view, not in the LEF view" $(HANDOFF_CASES)/lef.log
	sed -f tests/cases/handoff_lib_pin_renamed.sed $(HANDOFF_DIR)/lofoten_tdfe_fast.lib > $(HANDOFF_CASES)/pin_renamed.lib
	! $(call handoff_abstract,$(HANDOFF_DIR)/lofoten_tdfe.lef,$(HANDOFF_CASES)/pin_renamed.lib,$(HANDOFF_CASES)/lib.log)
	grep "^pin irq_n in the Liberty view, not in the LEF view" $(HANDOFF_CASES)/lib.log
	sed -f tests/cases/handoff_cell_removed.sed $(HANDOFF_DIR)/lofoten_tdfe.v > $(HANDOFF_CASES)/cell_removed.v
	! $(call handoff_gds,$(HANDOFF_CASES)/cell_removed.v,$(HANDOFF_CASES)/gds.log)
	grep "^sg13g2_tiehi: .* in the netlist" $(HANDOFF_CASES)/gds.log
	! $(call handoff_sdc,$(HANDOFF_DIR)/func.sdc,tests/cases/handoff_missing_pin.sdc,$(HANDOFF_CASES)/sdc.log)
	grep "STA-0363.*u_energy.u_sram/B_ADDR" $(HANDOFF_CASES)/sdc.log
	sed -f tests/cases/handoff_lib_supply_wrong.sed $(HANDOFF_DIR)/lofoten_tdfe_slow.lib > $(HANDOFF_CASES)/supply_wrong.lib
	! $(call handoff_liberty,$(HANDOFF_CASES)/supply_wrong.lib,$(SLOW_IO_LIB),$(HANDOFF_CASES)/supply.log)
	grep "^supply VDD 1.20 V in the model, 1.08 V at the corner" $(HANDOFF_CASES)/supply.log
	! $(call handoff_liberty,$(HANDOFF_WORK)/lofoten_tdfe_fast.raw.lib,$(FAST_IO_LIB),$(HANDOFF_CASES)/iovdd.log)
	grep "^supply IOVDD 1.32 V in the model, 3.60 V at the corner" $(HANDOFF_CASES)/iovdd.log
	sed -f tests/cases/handoff_lib_pad_limit.sed $(HANDOFF_DIR)/lofoten_tdfe_slow.lib > $(HANDOFF_CASES)/pad_limit.lib
	! $(call handoff_liberty,$(HANDOFF_CASES)/pad_limit.lib,$(SLOW_IO_LIB),$(HANDOFF_CASES)/limit.log)
	grep "^pin irq max_capacitance 2.09528 pF, below the board load of 10 pF" $(HANDOFF_CASES)/limit.log
	sed -f tests/cases/handoff_lib_slew_limit.sed $(HANDOFF_DIR)/lofoten_tdfe_slow.lib > $(HANDOFF_CASES)/slew_limit.lib
	! $(call handoff_liberty,$(HANDOFF_CASES)/slew_limit.lib,$(SLOW_IO_LIB),$(HANDOFF_CASES)/slew.log)
	grep "^pin irq max_transition 2.5074 ns, below its transition of [0-9.]* ns at the board load of 10 pF" \
	  $(HANDOFF_CASES)/slew.log
	! $(call handoff_mend,$(HANDOFF_WORK)/lofoten_tdfe_slow.raw.lib,$(SLOW_IO_LIB),tests/cases/handoff_load_beyond.sdc,$(HANDOFF_CASES)/beyond.lib,$(HANDOFF_CASES)/mend.log)
	grep "^MEND FAIL: pin irq rise_transition .* not the board load of 20 pF" $(HANDOFF_CASES)/mend.log
	sed -f tests/cases/handoff_lib_scan_arc.sed $(HANDOFF_DIR)/lofoten_tdfe_fast.lib > $(HANDOFF_CASES)/scan_arc.lib
	! $(call handoff_arcs,$(HANDOFF_CASES)/scan_arc.lib,$(FAST_LIBS),$(HANDOFF_CASES)/arcs.log)
	grep "^arc llr_in_data\[0\] setup on core_clk: the sign-off excludes or bounds it, the model times it" $(HANDOFF_CASES)/arcs.log

# ECO 1 SOURCE
# The frozen sources stay as they are. The ECO's RTL, bench and cases are a copy in build/eco/src
# with every eco/*.patch applied in name order and the cases regenerated with symmetric extrinsic
# LLRs. The copy's design.json names the copy's files and gives every bench run the copy's cases.
.PHONY: eco-source eco-model-test

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CASES := block_a block_b block_p1 block_clamp
ECO_INPUTS := $(shell find rtl tb model tests/cases eco -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
  design.json scripts/eco_source.py
ECO_SOURCE_STAMP := $(ECO_DIR)/stamp.source.$(call hash_of,$(ECO_INPUTS),$(ECO_INPUTS) $(ECO_CASES))

eco-source: $(ECO_SOURCE_STAMP)

$(ECO_SOURCE_STAMP):
	rm -f $(ECO_DIR)/stamp.source.*
	python3 scripts/eco_source.py --out $(ECO_SRC) --jobs 4 $(ECO_CASES)
	touch $@

# The copy's model tests in revision 1.1 mode against the copy's cases, which must fail on
# release 1.0's cases.
eco-model-test: $(ECO_SOURCE_STAMP)
	python3 $(ECO_SRC)/model/test_symmetric_extrinsic.py --cases $(ECO_SRC)/tests/cases --release-cases tests/cases
	! python3 $(ECO_SRC)/model/test_symmetric_extrinsic.py --cases tests/cases --only test_symmetric_never_sends_minus_128 \
	  > $(ECO_DIR)/model_test_release.log 2>&1
	grep "^FAIL test_symmetric_never_sends_minus_128" $(ECO_DIR)/model_test_release.log

# ECO 1 BENCH CASE
# The copy's bench with release 1.0's RTL must fail its llr_clamp run, since that RTL sends -128 as
# 8'h80. eco-bench runs every run of the copy's bench on the copy's own RTL.
.PHONY: check-eco-clamp-case eco-bench

ECO_BENCH = $(MAKE) --no-print-directory -f $(ECO_SRC)/tb/Makefile TB_DIR=$(ECO_SRC)/tb CASES=$(ECO_SRC)/tests/cases
ECO_RELEASE_BENCH := $(ECO_DIR)/tb_release

check-eco-clamp-case: $(ECO_SOURCE_STAMP)
	rm -f $(ECO_RELEASE_BENCH)/llr_clamp.log
	$(ECO_BENCH) DESIGN_JSON=design.json BENCH_DIR=$(ECO_RELEASE_BENCH) $(ECO_RELEASE_BENCH)/llr_clamp.log
	grep "^BENCH FAIL" $(ECO_RELEASE_BENCH)/llr_clamp.log
	grep -m 4 "is 8'h80 on llr_out_data\|expected -127, got -128" $(ECO_RELEASE_BENCH)/llr_clamp.log

eco-bench: $(ECO_SOURCE_STAMP)
	$(ECO_BENCH) DESIGN_JSON=$(ECO_SRC)/design.json BENCH_DIR=$(ECO_DIR)/tb verilator

# THE 125 MHZ GRADE
# The ECO copy synthesized and laid out with the functional constraints at 8.00 ns and release 2.0's
# settings, in build/g125 and flow variants of its own (grade125_base up to global placement,
# grade125 after). Every target of the flow runs as g125-TARGET, on a make of its own with the
# settings below. Its synthesis names the flops for the gating choice (lp-gating-choice); release
# 2.0 itself is rebuilt at commit d2927bd.
G125_BUILD := $(BUILD)/g125
G125_SETTINGS = BUILD=$(G125_BUILD) FUNC_SDC=constraints/func_125.sdc FLOW_CONFIG=flow/config_125.mk \
  ROUTE_CONFIG=flow/route_125.mk BASE_VARIANT=grade125_base ROUTE_VARIANT=grade125 \
  SIGNOFF_CONFIG=signoff/lofoten_tdfe_125.toml RELEASE_HOOKS="$(G125_HOOKS)" FLOORPLAN_ARGS="$(G125_FLOORPLAN)"
G125_HOOKS := flow/route_125.mk flow/sram_branches.tcl
# Release 1.0's floorplan unchanged. Partial keep-outs at more SRAM corners brought the global route
# overflow from 13 tracks down to 1 at best, but the routed layout of that setting missed setup and
# the clock skew (runs/, the record of the grade's layouts, gives the six settings tried), so none
# is used; FLOORPLAN_ARGS of flow/floorplan.py take them.
G125_FLOORPLAN :=

g125-%: $(ECO_SOURCE_STAMP)
	$(MAKE) --no-print-directory $(G125_SETTINGS) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" $*

# The grade's design description: the ECO copy's, with core_clk at 8.00 ns and the grade's flow
# settings and constraints (scripts/grade_design.py).
.PHONY: g125-design
G125_DESIGN := $(G125_BUILD)/design.json

g125-design: $(ECO_SOURCE_STAMP)
	python3 scripts/grade_design.py --base $(ECO_SRC)/design.json --period 8.00 --config flow/config_125.mk \
	  --sdc constraints/func_125.sdc --out $(G125_DESIGN)

# Each SRAM's clock against its read-data registers and the worst hold at its inputs, in func at
# the slow and the fast corner of the routed layout (flow/sram_advance_report.tcl); for release
# 2.2, make lp-sram-advance.
.PHONY: sram-advance
sram-advance: $(EXTRACT_STAMP)
	for corner in slow fast; do \
	  libs="$(SLOW_LIBS)"; [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	  CORNER_LIBS="$$libs" DB_FILE=$(ROUTE_RESULTS)/6_final.odb SPEF_FILE=$(ROUTE_SPEF_DIR)/6_final_$$corner.spef \
	    MODE_SDC=$(FUNC_SDC) MODE_EXCEPTIONS=constraints/scan_inputs.sdc \
	    $(PNR_EXE) -threads 2 -exit flow/sram_advance_report.tcl > $(ROUTE_REPORTS)/sram_advance_$$corner.rpt 2>&1 || exit 1; \
	  grep -q "^SRAMS DONE 9$$" $(ROUTE_REPORTS)/sram_advance_$$corner.rpt || { echo "no SRAM report at $$corner"; exit 1; }; \
	  echo $$corner; grep "^SRAM " $(ROUTE_REPORTS)/sram_advance_$$corner.rpt; \
	done

# RELEASE 2.2: LOW-POWER BUILD OF THE 125 MHZ GRADE
# The 125 MHz grade's clocks and constraints, laid out for power in build/g125lp and flow variants
# of its own (lowpower_base up to global placement, lowpower after). Its RTL is the ECO copy with
# every lowpower/*.patch applied on top, then the bench of the interface repairs (repairs/*.patch),
# each in name order. Every target of the flow runs for release 2.2 as lp-TARGET: lp-place,
# lp-chip-gds, lp-route-report and so on.
G125LP_BUILD := $(BUILD)/g125lp
LP_SRC := $(G125LP_BUILD)/src
LP_PATCHES := $(sort $(wildcard lowpower/*.patch)) $(sort $(wildcard repairs/*.patch))
LP_SOURCE_STAMP := $(G125LP_BUILD)/stamp.source.$(call hash_of,$(LP_PATCHES),$(ECO_SOURCE_STAMP) $(LP_PATCHES))
G125LP_HOOKS := flow/route_125lp.mk flow/sram_branches.tcl flow/pre_drt_lowpower.tcl flow/branch_balance.tcl
# Release 2.0's floorplan with partial keep-outs at the east corners of u_sample0 and u_sample1,
# where their channel opens (flow/floorplan.py --mouth-keepouts). Without them the regressor's
# multiplexers gathered in that mouth and global route ended 728 tracks over capacity there (runs/,
# the record of release 2.2).
G125LP_FLOORPLAN := --mouth-keepouts u_sample0,u_sample1
# At the sample memories' data inputs the sign-off's routed hold came out up to 0.19 ns below the
# tree's repairs, whose placement estimate put too much delay on the loader's wires (u_sample2's
# A_DIN[20], -0.037 ns at the fast corner after a repair to 0.15 ns). A 0.25 ns margin everywhere met
# it but took 12.5% of the cell area in hold buffers, most of them on scan hops, so release 2.2 adds
# 0.15 ns at the SRAM inputs alone.
G125LP_SRAM_HOLD_MARGIN := 0.15
G125LP_SETTINGS = BUILD=$(G125LP_BUILD) FUNC_SDC=constraints/func_125.sdc FLOW_CONFIG=flow/config_125lp.mk \
  ROUTE_CONFIG=flow/route_125lp.mk BASE_VARIANT=lowpower_base ROUTE_VARIANT=lowpower \
  SIGNOFF_CONFIG=signoff/lofoten_tdfe_125lp.toml RELEASE_HOOKS="$(G125LP_HOOKS)" FLOORPLAN_ARGS="$(G125LP_FLOORPLAN)" \
  SYNTH_GATING=lowpower/clock_gating.txt POWER_RECOVERY_MARGIN=0.3 SRAM_HOLD_MARGIN=$(G125LP_SRAM_HOLD_MARGIN)

.PHONY: lp-source lp-design
lp-source: $(LP_SOURCE_STAMP)

# A hunk that needs fuzz fails, as for ECO 1's patches.
$(LP_SOURCE_STAMP): $(ECO_SOURCE_STAMP)
	rm -rf $(LP_SRC) $(G125LP_BUILD)/stamp.source.*
	mkdir -p $(G125LP_BUILD)
	cp -r $(ECO_SRC) $(LP_SRC)
	for patch in $(LP_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 --reject-file=- -d $(LP_SRC) -i $(CURDIR)/$$patch \
	    > $(G125LP_BUILD)/patch.log 2>&1 && ! grep -q "fuzz\|FAILED" $(G125LP_BUILD)/patch.log \
	    || { cat $(G125LP_BUILD)/patch.log; echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	sed -i 's|$(ECO_SRC)/|$(LP_SRC)/|g' $(LP_SRC)/design.json
	! grep -q '$(ECO_SRC)/' $(LP_SRC)/design.json
	touch $@

lp-%: $(LP_SOURCE_STAMP)
	$(MAKE) --no-print-directory $(G125LP_SETTINGS) RTL_FILES="$$(ls $(LP_SRC)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" $*

# Release 2.2's design description: the 125 MHz grade's, from the low-power copy.
G125LP_DESIGN := $(G125LP_BUILD)/design.json

lp-design: $(LP_SOURCE_STAMP)
	python3 scripts/grade_design.py --base $(LP_SRC)/design.json --period 8.00 --config flow/config_125lp.mk \
	  --sdc constraints/func_125.sdc --out $(G125LP_DESIGN)

# POWER WINDOWS
# The workload run at 8.00 ns with a probe bound into the bench (scripts/power_window_probe.sv)
# prints the times of the block and idle windows, which must be those of the window
# configurations that the sign-off's power check runs with.
LP_WINDOW_DIR := $(G125LP_BUILD)/windows
LP_BENCH = $(MAKE) --no-print-directory -f $(LP_SRC)/tb/Makefile TB_DIR=$(LP_SRC)/tb CASES=$(LP_SRC)/tests/cases

.PHONY: lp-check-power-windows
lp-check-power-windows: $(LP_SOURCE_STAMP)
	rm -f $(LP_WINDOW_DIR)/workload.log
	-$(LP_BENCH) DESIGN_JSON=$(LP_SRC)/design.json BENCH_DIR=$(LP_WINDOW_DIR) PERIOD=8.00 RUNS=workload \
	  CHECK_FILES=scripts/power_window_probe.sv verilator > /dev/null
	@$(call own_check,g125lp power_windows,python3 scripts/check_power_windows.py --log $(LP_WINDOW_DIR)/workload.log \
	  --block signoff/lofoten_tdfe_125lp_block.toml --idle signoff/lofoten_tdfe_125lp_idle.toml)

# DECAP CAPACITANCE
# The kit's decap cells in an AC run of their transistor netlists, for the integration notes.
.PHONY: decap-capacitance
decap-capacitance:
	mkdir -p $(BUILD)/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(BUILD)/decap/
	cp scripts/decap_capacitance.sp $(BUILD)/decap/
	cd $(BUILD)/decap && PDK=ihp-sg13g2 ngspice -b decap_capacitance.sp > decap_capacitance.log 2>&1
	grep -E "^c[48] = [0-9.e+-]+$$" $(BUILD)/decap/decap_capacitance.log | tee $(BUILD)/decap/capacitance.txt
	test "$$(wc -l < $(BUILD)/decap/capacitance.txt)" = 2

# RELEASE 2.2 OWN CHECKS
# The layout checks on release 2.2's layout (each by the low-power make), the RTL checks on the
# low-power copy at 8.00 ns, the power windows, and the same pins as release 1.0's, which release
# 1.1's committed bond map gives.
.PHONY: lp-own-checks lp-check-four-state lp-check-rls-recursion lp-check-same-pins lp-check-global-route
LP_OWN_CHECKS := lp-check-release-database lp-check-utilization lp-check-tm2 lp-check-signal-layers lp-check-scan lp-check-scan-shift \
  lp-check-clocks lp-check-hold-area lp-check-global-route lp-check-same-pins lp-check-four-state \
  lp-check-rls-recursion lp-check-power-windows lp-check-idle-gates
LP_FLOW := $(abspath $(G125LP_BUILD)/flow)
LP_RESULTS := $(LP_FLOW)/results/ihp-sg13g2/lofoten_tdfe/lowpower
LP_BENCH_DIR := $(G125LP_BUILD)/tb
LP_COMPARE_DIR := $(G125LP_BUILD)/compare

lp-own-checks: $(LP_OWN_CHECKS)

# Release 2.2's synthesis netlist, database, netlists and chip GDS as its release run built them,
# byte for byte.
LP_RELEASE_HASHES := $(CURDIR)/runs/release-2.2.sha256

.PHONY: lp-check-release-database
lp-check-release-database: lp-chip-gds
	@$(call own_check,g125lp release_database,cd $(BUILD) && sha256sum --check --strict $(LP_RELEASE_HASHES))

lp-check-four-state: $(LP_SOURCE_STAMP)
	@$(call own_check,g125lp four_state,PERIOD=8.00 scripts/four_state_check.sh \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))'))

lp-check-rls-recursion: lp-design
	@$(call own_check,g125lp rls_recursion,$(LP_BENCH) DESIGN_JSON=$(G125LP_DESIGN) BENCH_DIR=$(LP_BENCH_DIR) PERIOD=8.00 \
	  verilator && grep -x "FIGURE rls_recursion_cycles [0-9]*" $(LP_BENCH_DIR)/workload.log)

lp-check-global-route: lp-global-route
	@$(call own_check,g125lp global_route,python3 scripts/check_global_route.py \
	  $(LP_FLOW)/logs/ihp-sg13g2/lofoten_tdfe/lowpower/5_1_grt.log)

lp-check-same-pins: lp-finish
	@mkdir -p $(LP_COMPARE_DIR)
	@$(call own_check,g125lp same_pins,grep '^   [0-9]' doc/bond_map.rst > $(LP_COMPARE_DIR)/pins_release.txt \
	  && python3 scripts/bond_map.py --def $(LP_RESULTS)/6_final.def $(BOND_MAP_LEFS) --pins doc/interface.rst \
	    --out $(LP_COMPARE_DIR)/bond_map_g125lp.rst \
	  && grep '^   [0-9]' $(LP_COMPARE_DIR)/bond_map_g125lp.rst > $(LP_COMPARE_DIR)/pins_g125lp.txt \
	  && test "$$(wc -l < $(LP_COMPARE_DIR)/pins_release.txt)" = 56 \
	  && diff $(LP_COMPARE_DIR)/pins_release.txt $(LP_COMPARE_DIR)/pins_g125lp.txt)

# The hand-off views of release 2.2 from its routed database, each read back, in build/handoff_g125lp.
.PHONY: lp-handoff
lp-handoff: lp-chip-gds lp-route-report
	$(MAKE) --no-print-directory handoff-views handoff-cases HANDOFF_DIR=$(BUILD)/handoff_g125lp \
	  HANDOFF_WORK=$(LP_FLOW)/handoff HANDOFF_DB=$(LP_RESULTS)/6_final.odb HANDOFF_DEF=$(LP_RESULTS)/6_final.def \
	  HANDOFF_NETLIST=$(LP_RESULTS)/6_final.v HANDOFF_GDS=$(LP_FLOW)/lofoten_tdfe.gds \
	  HANDOFF_SPEF_DIR=$(LP_RESULTS)/corners HANDOFF_FUNC=constraints/func_125.sdc

# STAGE POWER ESTIMATE
# A stage's database at the typical corner with the pin activity of an earlier workload run
# (ACTIVITY_FILE, a sign-off run's activity/activity.tcl), to judge a change before routing;
# for release 2.2, make lp-power-estimate STAGE=4_cts ACTIVITY_FILE=...
STAGE ?= 5_1_grt
.PHONY: power-estimate
power-estimate:
	test -f "$(ACTIVITY_FILE)" || { echo "ACTIVITY_FILE names no activity file"; exit 1; }
	DB_FILE=$(ROUTE_RESULTS)/$(STAGE).odb MODE_SDC=$(FUNC_SDC) ACTIVITY_FILE=$(ACTIVITY_FILE) \
	  REPORT_FILE=$(ROUTE_REPORTS)/power_$(STAGE).json $(PNR_EXE) -threads 4 -exit flow/power_estimate.tcl \
	  > $(ROUTE_REPORTS)/power_$(STAGE).log 2>&1 || { tail -20 $(ROUTE_REPORTS)/power_$(STAGE).log; exit 1; }
	grep -E "^(ACTIVITY|Sequential|Combinational|Clock|Macro|Pad|Total) " $(ROUTE_REPORTS)/power_$(STAGE).log

# CLOCK GATING CHOICE
# The enable duty of every register group in the workload run of the low-power copy
# (scripts/enable_duty.py, about 8 minutes), and from it lowpower/clock_gating.txt, which is
# committed as made from release 2.1's copy and kept for release 2.2: each enable group of eight
# bits or more gets a gate where 0.025 N (1 - d) exceeds 0.022 + 0.018 d pJ a cycle in the block
# window. Names that match no flop of the 125 MHz grade's synthesis are left out. From a minimum of four bits down, synthesis split the wide sets too,
# into 1,493 gates for 6,740 bits against release 2.0's 810 for 6,407, which costs more at the
# gates' clock pins than the new bits save; eight gave 859 gates for 6,683 bits. The io_clk and
# spi_clk registers keep release 2.0's ungated trees: gates on io_clk put its input capture
# registers at 2.04 to 2.12 ns, over the 2.0 ns cap.
LP_DUTY_DIR := $(G125LP_BUILD)/duty

.PHONY: lp-gating-choice
lp-gating-choice: $(LP_SOURCE_STAMP) g125-synth
	python3 scripts/enable_duty.py --design $(LP_SRC)/design.json --cases $(LP_SRC)/tests/cases --out $(LP_DUTY_DIR)
	python3 scripts/gating_choice.py --table $(LP_DUTY_DIR)/enable_duty.tsv --min-width 8 \
	  --ungated-clock io_clk_mux --ungated-clock spi_clk_mux \
	  --netlist $(G125_BUILD)/synth/lofoten_tdfe.v --out lowpower/clock_gating.txt

# POWER BY GROUP AND UNIT
# The power report of a sign-off run and its windows (scripts/power_report.py): by group (clock
# tree, registers, logic, macros, pads, leakage) and by unit, the registers behind a gate or a
# multiplexer, and the enables' duty, with the packet mean of the two windows.
POWER_REPORT_DIR := $(BUILD)/power_report

.PHONY: lp-power-report
lp-power-report:
	mkdir -p $(POWER_REPORT_DIR)
	python3 scripts/power_report.py --run whole=$(BUILD)/signoff/g125lp --run block=$(BUILD)/signoff/g125lp_block \
	  --run idle=$(BUILD)/signoff/g125lp_idle --netlist $(LP_RESULTS)/6_final.v \
	  --out $(POWER_REPORT_DIR)/release_2.1.rst --tsv $(POWER_REPORT_DIR)/release_2.1.tsv

# The power checks' bad cases, each of which must fail.
.PHONY: lp-check-own-cases
lp-check-own-cases: lp-check-power-windows lp-check-packet-power-case
	! python3 scripts/check_power_windows.py --log $(LP_WINDOW_DIR)/workload.log \
	  --block tests/cases/power_window_shifted.toml --idle signoff/lofoten_tdfe_125lp_idle.toml
	! python3 scripts/gating_choice.py --table tests/cases/gating_choice_bad_table.tsv --out $(G125LP_BUILD)/gating_bad.txt
	! python3 scripts/power_report.py --run whole=tests/cases/power_report_truncated \
	  --netlist tests/cases/power_report_truncated/netlist.v --clock core_clk \
	  --out $(G125LP_BUILD)/power_report_bad.rst --tsv $(G125LP_BUILD)/power_report_bad.tsv

# IDLE GATES
# Every bench run of the ECO copy's RTL at 8.00 ns with scripts/idle_gate_check.sv bound into it:
# at each core_clk edge at which one of lowpower/rtl.patch's new gates would be shut, no register
# behind it may change. Each run must pass and print one PASS line per gate; the wrong-enable case
# must fail.
LP_IDLE_DIR := $(G125LP_BUILD)/idle_gates
LP_IDLE_GATES := u_cg_seq u_cg_sic u_cg_llr_out u_cg_regs
LP_IDLE_RUNS := workload stalls spi resets resets_soft resets_sweep errors limits sram_reset llr_clamp test_mode

.PHONY: lp-check-idle-gates lp-check-idle-gates-case
lp-check-idle-gates: $(ECO_SOURCE_STAMP)
	rm -f $(LP_IDLE_DIR)/*.log
	-$(ECO_BENCH) DESIGN_JSON=$(ECO_SRC)/design.json BENCH_DIR=$(LP_IDLE_DIR) PERIOD=8.00 BUILD_JOBS=4 \
	  CHECK_FILES=scripts/idle_gate_check.sv verilator > /dev/null
	@$(call own_check,g125lp idle_gates,for run in $(LP_IDLE_RUNS); do \
	  log=$(LP_IDLE_DIR)/$$run.log; grep -qx "BENCH PASS" $$log && ! grep -q "IDLE GATE CHECK FAIL" $$log \
	  && for gate in $(LP_IDLE_GATES); do grep -q "^- IDLE GATE CHECK PASS $$gate:" $$log || exit 1; done || exit 1; \
	done)

lp-check-idle-gates-case: lp-check-idle-gates
	-$(LP_IDLE_DIR)/obj/Vlofoten_tdfe_tb $$(cat tests/cases/idle_gate_wrong_enable.args) +cases=$(ECO_SRC)/tests/cases \
	  +period_ns=8.00 > $(LP_IDLE_DIR)/wrong_enable.log 2>&1
	grep -m1 "IDLE GATE CHECK FAIL u_cg_regs" $(LP_IDLE_DIR)/wrong_enable.log
	! grep -qx "BENCH PASS" $(LP_IDLE_DIR)/wrong_enable.log

# PACKET MEAN POWER
# 0.165 of the block window's power and 0.835 of the idle window's, from the sign-off's power check
# on each window, at least 10% below release 2.0's (58.611 and 7.848 mW in the runs of 12:51 and
# 12:54 on 2026-12-26, the record of the low-power baseline).
.PHONY: lp-check-packet-power lp-check-packet-power-case
lp-check-packet-power:
	@$(call own_check,g125lp packet_power,python3 scripts/check_packet_power.py --block $(LP_BLOCK_OUT) \
	  --idle $(LP_IDLE_OUT) --baseline-block 58.611 --baseline-idle 7.848)

lp-check-packet-power-case:
	! python3 scripts/check_packet_power.py --block tests/cases/packet_power_high/block \
	  --idle tests/cases/packet_power_high/idle --baseline-block 58.611 --baseline-idle 7.848
