include tools/tools.mk

BENCH_DIR := build/tb
RUNS ?= workload stalls spi resets resets_soft resets_sweep errors limits sram_reset
CASES ?= tests/cases
SEED ?= 1
PERIOD ?= 8.70
PLUSARGS ?=
BUILD_JOBS ?= 8

# SOURCES
# DESIGN_JSON and TB_DIR may name another copy of the sources, such as the ECO copy, whose
# design.json gives its file names from the project root.
DESIGN_JSON ?= design.json
TB_DIR ?= tb
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
RTL_DIR := $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))
BENCH_FILES := $(TB_DIR)/tdfe_tb_pkg.sv $(TB_DIR)/lofoten_tdfe_tb.sv
BENCH_DEPS := $(BENCH_FILES) $(TB_DIR)/tdfe_tb_runs.svh
# The sign-off counts a bind as reaching inside the design, so only these runs carry the RLS
# recursion checker.
CHECK_FILES := $(TB_DIR)/tdfe_rls_recursion_check.sv

# TEST MODE AND CLOCK GATES
# The clock gate check binds into the chip, so design.json leaves it out of the sign-off's bench.
RUNS += test_mode
BENCH_FILES += $(TB_DIR)/tdfe_tb_clock_gates.sv
BENCH_DEPS += $(TB_DIR)/tdfe_tb_clock_gates.sv $(TB_DIR)/tdfe_tb_test_mode.svh

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_FILES := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_FILES := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_io/verilog/sg13g2_io.v

# Run from the project root: make -f tb/Makefile -j4 [sim] [RUNS="workload spi"] [SEED=2]
.PHONY: verilator sim
verilator: $(addprefix $(BENCH_DIR)/,$(addsuffix .log,$(RUNS)))
	@for run in $(RUNS); do printf '%-14s %-40s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$run.log | tail -n 1)" \
	  "$$(grep -o 'walltime [0-9.]* s' $(BENCH_DIR)/$$run.log)"; done
	@for run in $(RUNS); do grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1 | grep -qx 'BENCH PASS' || exit 1; done

sim: $(addprefix $(BENCH_DIR)/sim.,$(addsuffix .log,$(RUNS)))
	@for run in $(RUNS); do printf '%-14s %s\n' $$run "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/sim.$$run.log | tail -n 1)"; done

# VERILATOR
# The kit's cell models take their clocks through timing-check nets, which Verilator leaves
# undriven, so these runs use zero-delay stand-ins of the few kit cells that the RTL instantiates.
VERILATOR_BIN := $(BENCH_DIR)/obj/Vlofoten_tdfe_tb

$(VERILATOR_BIN): $(RTL_FILES) $(BENCH_DEPS) $(CHECK_FILES) $(TB_DIR)/kit_cell_models.sv $(DESIGN_JSON)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -I$(TB_DIR) -I$(RTL_DIR) --x-initial unique --x-assign unique \
	  --Mdir $(BENCH_DIR)/obj --top-module lofoten_tdfe_tb -j $(BUILD_JOBS) \
	  $(TB_DIR)/kit_cell_models.sv $(SRAM_FILES) $(RTL_FILES) $(BENCH_FILES) $(CHECK_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -n 30 $(BENCH_DIR)/build.log; false)

$(BENCH_DIR)/%.log: $(VERILATOR_BIN) FORCE
	-$(VERILATOR_BIN) +verilator+seed+$(SEED) +test=$* +seed=$(SEED) +cases=$(CASES) $(PLUSARGS) \
	  +period_ns=$(PERIOD) > $@ 2>&1

# SIMULATOR
# Four states with the kit's own cell models; the SPI holding register has no reset, so the design
# starts from random two-state values.
$(BENCH_DIR)/sim.files.f: $(RTL_FILES) $(BENCH_DEPS) $(DESIGN_JSON)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' +define+FUNCTIONAL -I$(TB_DIR) -I$(RTL_DIR) $(CELL_FILES) $(SRAM_FILES) $(RTL_FILES) $(BENCH_FILES) > $@

$(BENCH_DIR)/sim.%.log: $(BENCH_DIR)/sim.files.f FORCE
	$(if $(sim_run),,$(error tools/tools.mk defines no sim_run))
	-$(call sim_run,$<,lofoten_tdfe_tb,$(SEED),+test=$* +seed=$(SEED) +cases=$(CASES) $(PLUSARGS) +period_ns=$(PERIOD)) > $@ 2>&1

# FOUR-STATE RESET CHECK
# Only the SPI front end starts from random values here, and every other flop starts unknown.
# RTL_FILES may be overridden to run a changed copy of the RTL.
XCHECK_DIR ?= build/xcheck/rtl

.PHONY: xcheck
xcheck: SIM_TWO_STATE_MODULE := tdfe_spi
xcheck: FORCE
	$(if $(sim_run),,$(error tools/tools.mk defines no sim_run))
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' +define+FUNCTIONAL -I$(TB_DIR) -I$(RTL_DIR) $(CELL_FILES) $(SRAM_FILES) $(RTL_FILES) $(BENCH_FILES) > $(XCHECK_DIR)/files.f
	$(call sim_run,$(XCHECK_DIR)/files.f,lofoten_tdfe_tb,$(SEED),+test=xcheck +seed=$(SEED) +period_ns=$(PERIOD)) \
	  > $(XCHECK_DIR)/xcheck.log 2>&1

# SCAN SHIFT
# The routed netlist in shift mode with the kit's cell models. scripts/scan_shift_check.py gives the
# chain lengths as plusargs and reads the log.
SCAN_NETLIST ?= build/route/flow/results/ihp-sg13g2/lofoten_tdfe/route/6_final.v
SCAN_DIR ?= build/scan_shift/run
SCAN_PLUSARGS ?=

.PHONY: scan-shift
scan-shift: FORCE
	$(if $(sim_netlist_run),,$(error tools/tools.mk defines no sim_netlist_run))
	mkdir -p $(SCAN_DIR)
	printf '%s\n' +define+FUNCTIONAL $(CELL_FILES) $(SRAM_FILES) $(SCAN_NETLIST) $(TB_DIR)/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call sim_netlist_run,$(SCAN_DIR)/files.f,scan_shift_tb,$(SEED),$(SCAN_PLUSARGS)) > $(SCAN_DIR)/shift.log 2>&1

.PHONY: FORCE
FORCE:
