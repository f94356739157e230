# OBV build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR ?= build/obv
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR THREADS PDK_ROOT FLOW_HOME

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SYNTH_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The package comes first, since every unit imports it.
RTL_FILES := rtl/obv_pkg.sv $(filter-out rtl/obv_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODES := func_a func_b scan
SYNTH_SDC := constraints/func_a.sdc
FLOW_SDC := constraints/func_a.sdc

include tools/tools.mk
include tools/sim.mk

# Open tools for the picture and the floorplan check
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

FLOW_COMMON := flow/settings.tcl

.PHONY: synth floorplan place timing-place congestion check-floorplan clean
.PHONY: ci test model-test function early equiv

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/pdn.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png

$(BUILD_DIR):
	mkdir -p $@

# Synthesis
$(BUILD_DIR)/synth.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk | $(BUILD_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(BUILD_DIR)/synth.log

# Scan flops, floorplan and power grid
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/synth.v flow/scan.tcl $(FLOW_COMMON)
	$(PNR_RUN) flow/scan.tcl 2>&1 | tee $(BUILD_DIR)/scan.log

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/scan.odb flow/floorplan.tcl $(FLOW_COMMON)
	$(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn.log

# Placement, scan chains and the picture
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/fanout_trees.tcl $(FLOW_SDC) $(FLOW_COMMON)
	SDC_FILE=$(FLOW_SDC) $(PNR_RUN) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/image.tcl
	IMAGE_DEF=$(BUILD_DIR)/place.def IMAGE_FILE=$@ $(VIEWER) flow/image.tcl 2>&1 | tee $(BUILD_DIR)/image.log

# Placed timing in every mode
timing-place: $(BUILD_DIR)/place.odb
	for mode in $(MODES); do \
	  MODE=$$mode SDC_FILE=constraints/$$mode.sdc $(PNR_RUN) flow/report_timing.tcl 2>&1 \
	    | tee $(BUILD_DIR)/timing_place_$$mode.log || exit 1; \
	done
	cat $(foreach mode,$(MODES),$(BUILD_DIR)/timing_place_$(mode).rpt)

# Global route of the placed design, for congestion
congestion: $(BUILD_DIR)/place.odb flow/global_route.tcl
	SDC_FILE=$(FLOW_SDC) $(PNR_RUN) flow/global_route.tcl 2>&1 | tee $(BUILD_DIR)/groute.log

# Floorplan rules
check-floorplan: $(BUILD_DIR)/place.odb
	FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def PLACED_DEF=$(BUILD_DIR)/place.def \
	  $(VIEWER) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

# Verification runs of the project
# CASE names a file of plusargs in tests/cases for a run on a bad input, which must fail.
VERIF_DIR := build/verif
TEST_PACKAGE := tests/common/obv_test_pkg.sv
TEST_COMMON := $(TEST_PACKAGE) $(filter-out $(TEST_PACKAGE),$(sort $(wildcard tests/common/*.sv)))
CASE ?=
CASE_FILE = tests/cases/$(CASE).args
CASE_ARGS = $(if $(CASE),$(or $(file <$(CASE_FILE)),$(error $(CASE_FILE) is missing or empty)))
RUN_LOG = $(VERIF_DIR)/$@$(if $(CASE),-$(CASE)).log

.PHONY: four-state mode-switch scan-shift

four-state: | $(VERIF_DIR)
	$(call SIM_RUN,obv_fourstate_tb,$(SIM_CELL_MODELS),$(RTL_FILES) $(TEST_COMMON) \
	  tests/fourstate/obv_fourstate_tb.sv,$(CASE_ARGS)) 2>&1 | tee $(RUN_LOG)

mode-switch: | $(VERIF_DIR)
	$(call SIM_RUN,obv_modeswitch_tb,$(SIM_CELL_MODELS),$(RTL_FILES) $(TEST_COMMON) \
	  tests/modeswitch/obv_modeswitch_tb.sv,$(CASE_ARGS)) 2>&1 | tee $(RUN_LOG)

# Scan shift on the placed netlist, with the chains traced from it
# Q of every flop model gets 0.1 ns, because a zero-delay clock tree would otherwise let a flop
# behind a clock gate take its neighbour's new value.
SCAN_DIR := $(VERIF_DIR)/scan-shift
SCAN_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_DIR)/sg13g2_stdcell_q_delay.v

scan-shift: THREADS := $(SIM_THREADS)
scan-shift: $(BUILD_DIR)/place.odb | $(VERIF_DIR)
	mkdir -p $(SCAN_DIR)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
	  -e 's/not (int_fwire_IQN, int_fwire_IQ);/not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
	  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v >$(SCAN_DIR)/sg13g2_stdcell_q_delay.v
	NETLIST_FILE=$(SCAN_DIR)/place.v $(PNR_RUN) tests/scanshift/write_netlist.tcl 2>&1 \
	  | tee $(SCAN_DIR)/netlist.log
	python3 tests/scanshift/trace_chains.py $(SCAN_DIR)/place.v --args $(SCAN_DIR)/chains.args \
	  --list $(SCAN_DIR)/chains.txt 2>&1 | tee $(SCAN_DIR)/trace.log
	$(call SIM_RUN,obv_scanshift_tb,$(SCAN_CELL_MODELS),$(SCAN_DIR)/place.v $(TEST_PACKAGE) \
	  tests/scanshift/obv_scanshift_tb.sv,-f $(SCAN_DIR)/chains.args $(CASE_ARGS)) 2>&1 | tee $(RUN_LOG)

$(VERIF_DIR):
	mkdir -p $@

# Continuous integration
# Every step runs from an empty folder, and the first failure ends the run.
CI_DIR := build/ci
CI_BUILD_DIR := $(CI_DIR)/obv
SIGNOFF_CONFIG := signoff/obv.toml
SIGNOFF_FUNCTION_CHECKS := lock,design,bench
SIGNOFF_JOBS := 4

test: ci

ci:
	rm -rf $(CI_DIR)
	@echo "ci: model tests"
	$(MAKE) model-test
	@echo "ci: function checks"
	$(MAKE) function
	@echo "ci: synthesis, floorplan and placement"
	$(MAKE) BUILD_DIR=$(CI_BUILD_DIR) place
	@echo "ci: floorplan rules"
	$(MAKE) BUILD_DIR=$(CI_BUILD_DIR) check-floorplan
	@echo "ci: early sign-off"
	$(MAKE) BUILD_DIR=$(CI_BUILD_DIR) early
	@echo "ci: equivalence"
	$(MAKE) BUILD_DIR=$(CI_BUILD_DIR) equiv
	@echo "ci: PASS"

model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

# A verdict of PARTIAL or OPEN exits 0, FAIL exits 1.
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION_CHECKS) \
	  --out $(CI_DIR)/signoff-function

early: $(BUILD_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(BUILD_DIR)/place.def \
	  --out $(CI_DIR)/signoff-early

# Equivalence of the synthesized netlist, before scan
EQUIV_DIR := build/equiv
EQUIV_NETLIST = $(BUILD_DIR)/synth.v
EQUIV_STAGES = $(BUILD_DIR)/stages
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1200

equiv: $(BUILD_DIR)/synth.v
	$(EQUIV_RUN)

clean:
	rm -rf $(BUILD_DIR)
