# OBV build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD_DIR ?= build/obv
# The layout repeats exactly only at a fixed thread count. Seven built be20 and be22.
THREADS ?= 7
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR THREADS PDK_ROOT FLOW_HOME

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# Cells are mapped with the flow platform's Liberty, which the layout and sign-off read too.
SYNTH_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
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
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/fanout_trees.tcl flow/spares.tcl $(FLOW_SDC) $(FLOW_COMMON)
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

# Clock tree, routing and the finished layout
# Each stage reads the database of the one before. Give make -o with the path of an
# earlier database to restart from a copy of it.
MODE_SDCS := $(foreach mode,$(MODES),constraints/$(mode).sdc)
GDS_MERGE := klayout -b -r

.PHONY: cts route eco final gds clock-report

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb $(BUILD_DIR)/route.png
eco: $(BUILD_DIR)/eco.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl $(MODE_SDCS) $(FLOW_COMMON)
	$(PNR_RUN) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log

$(BUILD_DIR)/groute.odb: $(BUILD_DIR)/cts.odb flow/groute.tcl $(MODE_SDCS) $(FLOW_COMMON)
	$(PNR_RUN) flow/groute.tcl 2>&1 | tee $(BUILD_DIR)/groute.log

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/groute.odb flow/route.tcl $(FLOW_COMMON)
	$(PNR_RUN) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log

$(BUILD_DIR)/route.png: $(BUILD_DIR)/route.odb flow/image.tcl
	IMAGE_DEF=$(BUILD_DIR)/route.def IMAGE_FILE=$@ $(VIEWER) flow/image.tcl 2>&1 | tee $(BUILD_DIR)/route_image.log

$(BUILD_DIR)/eco1.odb: $(BUILD_DIR)/route.odb flow/eco.tcl $(MODE_SDCS) $(FLOW_COMMON)
	ECO_FROM=route ECO_TO=eco1 ECO_REPAIR=1 $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco1.log

$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco1.odb flow/eco.tcl $(MODE_SDCS) $(FLOW_COMMON)
	ECO_FROM=eco1 ECO_TO=eco2 ECO_REPAIR=1 $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco2.log

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco2.odb flow/eco.tcl $(MODE_SDCS) $(FLOW_COMMON)
	ECO_FROM=eco2 ECO_TO=eco ECO_REPAIR=0 $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/eco.odb flow/final.tcl $(MODE_SDCS) $(FLOW_COMMON)
	$(PNR_RUN) flow/final.tcl 2>&1 | tee $(BUILD_DIR)/final.log

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds_merge.py
	$(GDS_MERGE) flow/gds_merge.py -rd def_file=$(BUILD_DIR)/final.def -rd gds_file=$@ 2>&1 \
	  | tee $(BUILD_DIR)/gds.log

# Kit DRC with the extra rule decks
# Sign-off leaves the extra decks out at this size, so this run adds them to the main rules,
# on the GDS that sign-off reads. Density is left out, as in sign-off. Note that the decks also
# look inside the kit's SRAMs, which sign-off checks as black boxes. The kit's runner merges
# the reports of the decks that finished and passes over one that crashed, so the marker
# script checks every deck's log before it counts. Each deck takes one core. On be13 the main
# tables took 2 h 47 min on three cores, and the extra rules, a single deck, had not finished
# after six hours.
DRC_GDS ?= $(BUILD_DIR)/final.gds
DRC_TOP ?= obv
DRC_DIR ?= $(BUILD_DIR)/drc-extra
DRC_CORES ?= 4
DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

.PHONY: drc-extra

drc-extra: $(DRC_GDS) scripts/drc_markers.py
	rm -rf $(DRC_DIR)
	mkdir -p $(DRC_DIR)
	@echo "drc-extra: $(DRC_GDS) on $(DRC_CORES) cores, started $$(date -u +%H:%M:%S)"
	python3 $(DRC_DECKS)/run_drc.py --path=$(DRC_GDS) --topcell=$(DRC_TOP) --run_dir=$(DRC_DIR) \
	  --mp=$(DRC_CORES) --density_thr=1 --no_density 2>&1 | tee $(DRC_DIR)/run_drc.log \
	  | grep --line-buffered -e 'completed in' -e 'exception' -e 'Total DRC' || true
	python3 scripts/drc_markers.py --run-dir $(DRC_DIR) --deck-dir $(DRC_DECKS) --top $(DRC_TOP) --extra \
	  --table $(DRC_DIR)/markers.tsv 2>&1 | tee $(DRC_DIR)/markers.log

# Skew and insertion delay of every tree, each mode and corner in its own session
# The table fails on a missing mode, corner or domain. Run it with -j to take the sessions
# side by side. A routed DEF is timed on the SPEF that its stage wrote for the corner, with
# sign-off's capacitance scale, and the session fails where that file is missing or leaves a
# driver unannotated. CASE=NAME applies the sed script tests/cases/NAME.sed to copies of those
# SPEFs, a bad input that must make the report fail.
CLOCK_DEF ?= $(BUILD_DIR)/final.def
CLOCK_DIR = $(BUILD_DIR)/clock
CLOCK_REPORT_DIR = $(CLOCK_DIR)$(if $(CASE),-$(CASE))
CLOCK_RESULTS = $(foreach mode,$(MODES),$(foreach corner,slow fast,$(CLOCK_REPORT_DIR)/clock_$(mode)_$(corner).txt))
clock_corner = $(lastword $(subst _, ,$(1)))
clock_mode = $(patsubst %_$(call clock_corner,$(1)),%,$(1))
clock_spef = $(basename $(CLOCK_DEF))_$(call clock_corner,$(1)).spef
clock_case_spef = $(CLOCK_REPORT_DIR)/clock_$(1).spef

clock-report: $(CLOCK_RESULTS)
	CLOCK_DIR=$(CLOCK_REPORT_DIR) CLOCK_SUMMARY=1 tclsh scripts/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT_DIR)/clock_report.log

# The copy of a bad input is removed once its session ends, since each SPEF is large.
$(CLOCK_REPORT_DIR)/clock_%.txt: $(CLOCK_DEF) scripts/clock_report.tcl $(MODE_SDCS)
	mkdir -p $(CLOCK_REPORT_DIR)
	rm -f $@
	$(if $(CASE),test -s tests/cases/$(CASE).sed)
	$(if $(CASE),sed -f tests/cases/$(CASE).sed $(call clock_spef,$*) >$(call clock_case_spef,$*))
	CLOCK_DIR=$(CLOCK_REPORT_DIR) CLOCK_DEF=$(CLOCK_DEF) MODE=$(call clock_mode,$*) CORNER=$(call clock_corner,$*) \
	  CLOCK_SPEF=$(if $(CASE),$(call clock_case_spef,$*),$(call clock_spef,$*)) \
	  $(VIEWER) -threads 2 scripts/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT_DIR)/clock_$*.log; \
	  status=$$?; $(if $(CASE),rm -f $(call clock_case_spef,$*);) exit $$status
	test -s $@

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

.PHONY: four-state mode-switch scan-shift applied-check

# Bench runs with the check of the applied configuration bound into obv_regs
# The bench itself may not reach inside the design, so the check is a source of its own.
# Every run of the bench's list must pass and report that the check was bound.
APPLIED_DIR := $(VERIF_DIR)/applied
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_TESTS := $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")

applied-check: | $(VERIF_DIR)
	@rm -rf $(APPLIED_DIR) && mkdir -p $(APPLIED_DIR)
	@echo "applied-check: building the bench, log in $(APPLIED_DIR)/build.log"
	@$(call SIM_BENCH_BUILD,$(APPLIED_DIR)/obj,$(RTL_FILES) $(BENCH_FILES) tests/applied/obv_applied_check.sv) \
	  >$(APPLIED_DIR)/build.log 2>&1 || { tail -20 $(APPLIED_DIR)/build.log; echo "applied-check: FAIL, no build"; exit 1; }
	@failed=""; count=0; \
	for test in $(BENCH_TESTS); do \
	  count=$$((count + 1)); \
	  $(APPLIED_DIR)/obj/bench +test=$$test >$(APPLIED_DIR)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS' $(APPLIED_DIR)/$$test.log && grep -q 'applied copies checked' $(APPLIED_DIR)/$$test.log; then \
	    echo "applied-check: $$test pass, $$(grep -o '[0-9]* applies seen' $(APPLIED_DIR)/$$test.log)"; \
	  else \
	    echo "applied-check: $$test FAIL, see $(APPLIED_DIR)/$$test.log"; failed="$$failed $$test"; \
	  fi; \
	done; \
	if [ $$count -eq 0 ]; then echo "applied-check: FAIL, no run"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "applied-check: FAIL in$$failed"; exit 1; fi; \
	echo "applied-check: PASS, $$count runs"

four-state: | $(VERIF_DIR)
	$(call SIM_RUN,obv_fourstate_tb,$(SIM_CELL_MODELS),$(RTL_FILES) $(TEST_COMMON) \
	  tests/fourstate/obv_fourstate_tb.sv,$(CASE_ARGS)) 2>&1 | tee $(RUN_LOG)

mode-switch: | $(VERIF_DIR)
	$(call SIM_RUN,obv_modeswitch_tb,$(SIM_CELL_MODELS),$(RTL_FILES) $(TEST_COMMON) \
	  tests/modeswitch/obv_modeswitch_tb.sv,$(CASE_ARGS)) 2>&1 | tee $(RUN_LOG)

# Mode-switch run on the routed netlist, with the delays of CORNER (slow or fast)
# The SDF is written from final.odb and its parasitics at that corner. The memory and the
# scanout launch behind the trees' arrival, the midpoint of the earliest and latest sink in
# mode A from make clock-report. Timing checks are judged after the run: a violation
# counts unless it is at a synchronizer's first stage, whose input is asynchronous by design.
CORNER ?= slow
GATE_DIR = $(BUILD_DIR)/gate
GATE_SDF = $(GATE_DIR)/final_$(CORNER).sdf
GATE_FIRST_STAGES = $(GATE_DIR)/sync_first_stages.txt
GATE_CLOCK_TABLE = $(CLOCK_DIR)/clock_func_a_$(CORNER).txt
GATE_LOG = $(VERIF_DIR)/mode-switch-gate-$(CORNER)$(if $(CASE),-$(CASE)).log
GATE_VIOLATIONS = $(GATE_LOG:.log=.violations.tsv)
gate_arrival = $$(awk '$$3 == "$(1)" {printf "%.3f", ($$6 + $$7) / 2}' $(GATE_CLOCK_TABLE))

.PHONY: mode-switch-gate

$(GATE_DIR)/final_%.sdf: THREADS := $(SIM_THREADS)
$(GATE_DIR)/final_%.sdf: $(BUILD_DIR)/final.odb tests/modeswitch/write_sdf.tcl $(FLOW_COMMON)
	mkdir -p $(@D)
	CORNER=$* SDF_FILE=$@ $(PNR_RUN) tests/modeswitch/write_sdf.tcl 2>&1 | tee $(GATE_DIR)/sdf_$*.log

$(GATE_FIRST_STAGES): $(BUILD_DIR)/final.v tests/modeswitch/sync_first_stages.py
	mkdir -p $(@D)
	python3 tests/modeswitch/sync_first_stages.py $< --output $@

mode-switch-gate: $(BUILD_DIR)/final.v $(GATE_SDF) $(GATE_FIRST_STAGES) | $(VERIF_DIR)
	@test -s $(GATE_CLOCK_TABLE) || { echo "mode-switch-gate: FAIL, no $(GATE_CLOCK_TABLE), run make clock-report"; exit 1; }
	@echo "mode-switch-gate: $(CORNER) corner, started $$(date -u +%H:%M:%S)"
	start=$$(date +%s); \
	$(call SIM_GATE_RUN,obv_modeswitch_tb,rtl/obv_pkg.sv $(BUILD_DIR)/final.v $(TEST_COMMON) \
	  tests/modeswitch/obv_modeswitch_tb.sv,obv_modeswitch_tb.dut,$(GATE_SDF),$(CORNER),$(GATE_VIOLATIONS), \
	  +core_arrival_ns=$(call gate_arrival,core) +pix_arrival_ns=$(call gate_arrival,pixel) $(CASE_ARGS)) \
	  2>&1 | tee $(GATE_LOG); \
	bench=$$?; \
	echo "mode-switch-gate: simulation took $$(( $$(date +%s) - start )) s" | tee -a $(GATE_LOG); \
	$(SIM_GATE_CHECK) --log $(GATE_LOG) --violations $(GATE_VIOLATIONS) --scope obv_modeswitch_tb.dut \
	  --allowed $(GATE_FIRST_STAGES) --from-note "resets released" 2>&1 | tee -a $(GATE_LOG); \
	checks=$$?; \
	verdict() { [ $$1 -eq 0 ] && echo passed || echo failed; }; \
	echo "mode-switch-gate: $(CORNER): testbench $$(verdict $$bench), timing checks $$(verdict $$checks)" \
	  | tee -a $(GATE_LOG); \
	test $$bench -eq 0 -a $$checks -eq 0

# Duty-cycle distortion along each clock path, stage by stage from the routed delays
.PHONY: clock-duty
clock-duty: $(BUILD_DIR)/final.v $(GATE_SDF) scripts/clock_duty.py
	python3 scripts/clock_duty.py $(BUILD_DIR)/final.v $(GATE_SDF) --corner $(CORNER) \
	  | tee $(GATE_DIR)/duty_$(CORNER).txt

# Scan shift on the placed netlist, with the chains traced from it
# Q of every flop model gets 0.1 ns, because a zero-delay clock tree would otherwise let a flop
# behind a clock gate take its neighbour's new value.
SCAN_DIR := $(VERIF_DIR)/scan-shift
SCAN_TRACE := python3 tests/scanshift/trace_chains.py
scan_cell_models = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(1)/sg13g2_stdcell_q_delay.v

# Write the flop models with the Q delay and the placed netlist with its chains into a folder
define scan_placed
	mkdir -p $(1)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' \
	  -e 's/not (int_fwire_IQN, int_fwire_IQ);/not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
	  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v >$(1)/sg13g2_stdcell_q_delay.v
	NETLIST_FILE=$(1)/place.v $(PNR_RUN) tests/scanshift/write_netlist.tcl 2>&1 \
	  | tee $(1)/netlist.log
	$(SCAN_TRACE) $(1)/place.v --args $(1)/place.args --list $(1)/place_chains.txt 2>&1 | tee $(1)/trace_place.log
endef

scan-shift: THREADS := $(SIM_THREADS)
scan-shift: $(BUILD_DIR)/place.odb | $(VERIF_DIR)
	$(call scan_placed,$(SCAN_DIR))
	$(call SIM_RUN,obv_scanshift_tb,$(call scan_cell_models,$(SCAN_DIR)),$(SCAN_DIR)/place.v $(TEST_PACKAGE) \
	  tests/scanshift/obv_scanshift_tb.sv,-f $(SCAN_DIR)/place.args $(CASE_ARGS)) 2>&1 | tee $(RUN_LOG)

$(VERIF_DIR):
	mkdir -p $@

# Synchronizer MTBF
# Settling slack comes from the routed database with its slow-corner parasitics, in every
# mode. The flop fits follow the cells that the netlist has as first stages, so the list of
# fits is asked of the table script once the slack is known. CASE=NAME applies the bad input
# tests/cases/NAME.txt, which must make the table fail.
MTBF_DIR := build/mtbf
MTBF_JOBS := 3
MTBF_LIST := scripts/mtbf/synchronizers.txt
MTBF_SLACK := $(foreach mode,$(MODES),$(MTBF_DIR)/slack_$(mode).txt)
MTBF_DATABASE ?= $(BUILD_DIR)/final.odb
MTBF_SPEF ?= $(BUILD_DIR)/final_slow.spef
MTBF_FITS ?=
MTBF_TABLE = python3 scripts/mtbf/mtbf_table.py --synchronizers $(MTBF_LIST) $(if $(CASE),--case tests/cases/$(CASE).txt) \
  --constants $(MTBF_DIR) --slack $(MTBF_SLACK) --database $(MTBF_DATABASE) --spef $(or $(MTBF_SPEF),none)
mtbf_field = $(word $(1),$(subst _, ,$(2)))

.PHONY: mtbf mtbf-fits

mtbf: $(MTBF_SLACK)
	fits="$$($(MTBF_TABLE) --list-fits)" && $(MAKE) mtbf-fits MTBF_FITS="$$(echo $$fits)"
	$(MTBF_TABLE) --output $(MTBF_DIR)/$(or $(CASE),mtbf_table).rst 2>&1 | tee $(MTBF_DIR)/$(or $(CASE),mtbf).log

mtbf-fits: $(MTBF_FITS)

$(MTBF_DIR)/flop_%.json: scripts/mtbf/flop.sp scripts/mtbf/fit_flop.py | $(MTBF_DIR)
	python3 scripts/mtbf/fit_flop.py --jobs $(MTBF_JOBS) --work $(MTBF_DIR)/work \
	  --cell $(call mtbf_field,1,$*)_$(call mtbf_field,2,$*)_$(call mtbf_field,3,$*) \
	  --corner $(call mtbf_field,4,$*) --edge $(call mtbf_field,5,$*) --output $@ 2>&1 \
	  | tee $(MTBF_DIR)/fit_$*.log

$(MTBF_SLACK): THREADS := $(MTBF_JOBS)
$(MTBF_DIR)/slack_%.txt: $(MTBF_DATABASE) $(MTBF_SPEF) scripts/mtbf/sync_slack.tcl constraints/%.sdc | $(MTBF_DIR)
	DATABASE=$(MTBF_DATABASE) SPEF_FILE=$(MTBF_SPEF) MODE=$* SDC_FILE=constraints/$*.sdc SLACK_FILE=$@ \
	  $(PNR_RUN) scripts/mtbf/sync_slack.tcl 2>&1 | tee $(MTBF_DIR)/slack_$*.log

$(MTBF_DIR):
	mkdir -p $@

# Continuous integration
# Every step runs from an empty folder, and the first failure ends the steps. The function
# check and the applied-copies check read no layout, so each runs in a job of its own beside
# the layout steps from the end of tools-check on, and the run waits for both before the
# verdict.
CI_DIR := build/ci
CI_BUILD_DIR := $(CI_DIR)/obv
SIGNOFF_CONFIG := signoff/obv.toml
SIGNOFF_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_JOBS := 4

test: ci

# The routed netlist is proved in two steps: equiv proves synth.v against the RTL, and
# equiv-routed the routed netlist against synth.v with scan held off.
CI_FIRST := tools-check
CI_BESIDE := function applied-check
CI_STEPS := model-test place check-floorplan early equiv cts route eco final route-check \
  equiv-routed four-state mode-switch scan-shift scan-shift-routed

ci:
	rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	echo "ci: $(CI_FIRST)"; \
	$(MAKE) BUILD_DIR=$(CI_BUILD_DIR) $(CI_FIRST) || { echo "ci: 0 passed, 1 failed"; exit 1; }; \
	beside=""; \
	for check in $(CI_BESIDE); do \
	  echo "ci: $$check beside the other steps, log in $(CI_DIR)/$$check.log"; \
	  $(MAKE) BUILD_DIR=$(CI_BUILD_DIR) $$check >$(CI_DIR)/$$check.log 2>&1 & beside="$$beside $$check=$$!"; \
	done; \
	passed=1; failed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step ($$(( $$(date +%s) - start )) s)"; \
	  if ! $(MAKE) BUILD_DIR=$(CI_BUILD_DIR) $$step; then failed=" $$step"; break; fi; \
	  passed=$$((passed + 1)); \
	done; \
	for job in $$beside; do \
	  check=$${job%=*}; \
	  echo "ci: waiting for $$check ($$(( $$(date +%s) - start )) s)"; \
	  if wait $${job#*=}; then passed=$$((passed + 1)); else failed="$$failed $$check"; fi; \
	  cat $(CI_DIR)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "ci: $$passed passed, failed:$$failed ($$(( $$(date +%s) - start )) s)"; \
	  exit 1; \
	fi; \
	echo "ci: $$passed passed, 0 failed ($$(( $$(date +%s) - start )) s)"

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
EQUIV_DIR_SYNTH := $(EQUIV_DIR)
EQUIV_NETLIST = $(BUILD_DIR)/synth.v
EQUIV_STAGES = $(BUILD_DIR)/stages
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1200

equiv: EQUIV_STAMP = $(EQUIV_DIR)/proved.sha256
equiv: $(BUILD_DIR)/synth.v
	$(EQUIV_RUN)

# Router violations, antennas, overflow and slack of the routed run
# A miss passes only where signoff/pending lists it under its route_check_ key.
.PHONY: route-check equiv-routed

route-check: $(BUILD_DIR)/final.odb scripts/route_check.py
	python3 scripts/route_check.py --build $(BUILD_DIR) --pending signoff/pending --modes $(MODES) 2>&1 \
	  | tee $(BUILD_DIR)/route_check.log

# Equivalence of the routed netlist, with scan held off
# The routed netlist is proved against the synthesized one, whose proof against the RTL by
# make equiv must stand for the same RTL and netlist. Proved against the RTL directly, the
# scalers' interpolation registers stayed open past the budget. synth.v ties scan_out to 0,
# so the chain outputs come off both sides of the proof.
$(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb scripts/write_netlist.tcl $(FLOW_COMMON)
	NETLIST_FILE=$@ $(PNR_RUN) scripts/write_netlist.tcl 2>&1 | tee $(BUILD_DIR)/final_netlist.log

# CASE=NAME proves the netlist that tests/cases/NAME.py makes from final.v, which must fail.
equiv-routed: EQUIV_DIR = $(BUILD_DIR)/equiv-routed
equiv-routed: EQUIV_NETLIST = $(if $(CASE),$(BUILD_DIR)/final_$(CASE).v,$(BUILD_DIR)/final.v)
equiv-routed: EQUIV_REFERENCE = $(BUILD_DIR)/synth.v
equiv-routed: EQUIV_STAGES =
equiv-routed: EQUIV_CONSTANTS = scan_en=0
equiv-routed: EQUIV_REMOVE_PORTS = scan_out
equiv-routed: $(BUILD_DIR)/final.v
	@echo "equiv-routed: checking that make equiv proved $(BUILD_DIR)/synth.v against this RTL"
	@test -s $(EQUIV_DIR_SYNTH)/proved.sha256 || { echo "equiv-routed: FAIL, no proof of synth.v in $(EQUIV_DIR_SYNTH)"; exit 1; }
	@grep -q " $(BUILD_DIR)/synth.v$$" $(EQUIV_DIR_SYNTH)/proved.sha256 \
	  || { echo "equiv-routed: FAIL, the proof in $(EQUIV_DIR_SYNTH) is not of $(BUILD_DIR)/synth.v"; exit 1; }
	sha256sum --check --quiet $(EQUIV_DIR_SYNTH)/proved.sha256 \
	  || { echo "equiv-routed: FAIL, the RTL or synth.v changed since make equiv"; exit 1; }
	$(if $(CASE),python3 tests/cases/$(CASE).py $(BUILD_DIR)/final.v $(EQUIV_NETLIST))
	$(EQUIV_RUN)

clean:
	rm -rf $(BUILD_DIR)

# Supply feed points for the IR analysis, from the routed grid
power-sources: $(BUILD_DIR)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD_DIR)/final.def signoff/power_sources.toml

# Table of the spare groups in doc/spares.rst
# SPARE_DEF may name the placed DEF instead, and SPARE_RUN names the run in the table.
SPARE_DEF ?= $(BUILD_DIR)/final.def
SPARE_RUN ?=

.PHONY: spare-table

spare-table: scripts/spare_table.py
	python3 scripts/spare_table.py --def $(SPARE_DEF) $(if $(SPARE_RUN),--run $(SPARE_RUN)) --output doc/spares.rst

# Hand-off views from the routed database
# Each timing model is written in a session with one corner loaded, from a copy of the
# mode's constraints without set_driving_cell. The model would otherwise count the driving
# cell into every arc, and the chip times the pins with its own drivers. Where the mode
# forwards clk_cfg, the session also writes a model with the divider's output as data, and
# its arc to clk_cfg_out is merged into the view. A third model with ideal clocks gives the
# setup arcs of the ports whose bound ignores clock latency.
VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_WORK = $(BUILD_DIR)/views_work
VIEW_CORNERS := slow typical fast
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/obv_$(corner).spef)
VIEW_LIBS = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lib/obv_$(mode)_$(corner).lib))
VIEW_SDCS = $(foreach mode,$(MODES),$(VIEWS_DIR)/sdc/obv_$(mode).sdc)
VIEW_ARRIVALS = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/clock/obv_$(mode)_$(corner).txt))
MODEL_SDCS = $(foreach mode,$(MODES),$(VIEWS_WORK)/$(mode)_model.sdc)
VIEW_FILES = $(VIEWS_DIR)/obv.gds $(VIEWS_DIR)/obv.lef $(VIEWS_DIR)/obv.v $(VIEWS_DIR)/obv_pg.v $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_ARRIVALS) $(VIEW_SDCS)
view_corner = $(lastword $(subst _, ,$(1)))
view_mode = $(patsubst %_$(call view_corner,$(1)),%,$(1))

# The SPEFs are the flow's own routed extraction, with sign-off's capacitance scale of 1.12
# at the slow corner and 0.88 at the fast one, and the nominal rules at the typical one
VIEW_SPEF_SOURCE_slow := slow
VIEW_SPEF_SOURCE_typical := nominal
VIEW_SPEF_SOURCE_fast := fast

# Ports bounded with set_max_delay -ignore_clock_latency, and the clocks captured under it
# In func the bound is from the ports. In scan it is from clk_scan to the functional clocks,
# which only the resets reach, at the clock-mux flops.
VIEW_IDEAL_PINS_func_a := rst_cfg_n rst_core_n rst_pix_n rate_ack $(foreach bit,0 1 2 3 4 5 6 7,'scan_in[$(bit)]')
VIEW_IDEAL_PINS_func_b := $(VIEW_IDEAL_PINS_func_a)
VIEW_IDEAL_PINS_scan := rst_cfg_n rst_core_n rst_pix_n
VIEW_IDEAL_RELATED_scan := clk_core_a,clk_core_b,clk_pix_a,clk_pix_b

.PHONY: views views-start

views: views-start $(VIEW_FILES)
	@echo "views: built in $$(( $$(date +%s) - $$(cat $(VIEWS_WORK)/start) )) s"
	@find $(VIEWS_DIR) -type f -printf '%12s  %P\n' | sort -k 2

views-start:
	@mkdir -p $(VIEWS_WORK)
	@date +%s >$(VIEWS_WORK)/start

$(VIEWS_DIR)/obv.gds: $(BUILD_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/obv.lef $(VIEWS_DIR)/obv.v $(VIEWS_DIR)/obv_pg.v &: $(BUILD_DIR)/final.odb flow/views/layout.tcl $(FLOW_COMMON)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_DIR=$(VIEWS_DIR) $(PNR_RUN) flow/views/layout.tcl 2>&1 | tee $(VIEWS_WORK)/layout.log

$(VIEW_SPEFS): $(VIEWS_DIR)/spef/obv_%.spef: $(BUILD_DIR)/final.odb
	mkdir -p $(@D)
	cp $(BUILD_DIR)/final_$(VIEW_SPEF_SOURCE_$*).spef $@

$(VIEWS_WORK)/%_model.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< >$@
	@echo "views: $$(grep -c '^[[:space:]]*set_driving_cell' $<) set_driving_cell lines left out of $<"

$(VIEWS_DIR)/lib/obv_%.lib $(VIEWS_DIR)/clock/obv_%.txt: $(BUILD_DIR)/final.odb flow/views/timing.tcl flow/views/port_table.tcl scripts/merge_pin_arcs.py $(MODEL_SDCS) $(VIEW_SPEFS) $(FLOW_COMMON)
	mkdir -p $(VIEWS_DIR)/lib $(VIEWS_DIR)/clock
	MODE=$(call view_mode,$*) CORNER=$(call view_corner,$*) SDC_FILE=$(VIEWS_WORK)/$(call view_mode,$*)_model.sdc \
	  SPEF_FILE=$(VIEWS_DIR)/spef/obv_$(call view_corner,$*).spef LIB_FILE=$(VIEWS_DIR)/lib/obv_$*.lib \
	  ARRIVAL_FILE=$(VIEWS_DIR)/clock/obv_$*.txt ARC_FILE=$(VIEWS_WORK)/$*_forwarded.lib \
	  IDEAL_FILE=$(VIEWS_WORK)/$*_ideal.lib $(PNR_RUN) flow/views/timing.tcl 2>&1 | tee $(VIEWS_WORK)/timing_$*.log
	test -s $(VIEWS_DIR)/lib/obv_$*.lib && test -s $(VIEWS_WORK)/$*_ideal.lib && test -s $(VIEWS_DIR)/clock/obv_$*.txt
	if [ -e $(VIEWS_WORK)/$*_forwarded.lib ]; then \
	  python3 scripts/merge_pin_arcs.py $(VIEWS_DIR)/lib/obv_$*.lib $(VIEWS_WORK)/$*_forwarded.lib clk_cfg_out || { rm -f $(VIEWS_DIR)/lib/obv_$*.lib; exit 1; }; \
	fi
	python3 scripts/merge_pin_arcs.py --types setup_rising,setup_falling --prefix ideal \
	  --related "$(VIEW_IDEAL_RELATED_$(call view_mode,$*))" $(VIEWS_DIR)/lib/obv_$*.lib $(VIEWS_WORK)/$*_ideal.lib \
	  $(VIEW_IDEAL_PINS_$(call view_mode,$*)) || { rm -f $(VIEWS_DIR)/lib/obv_$*.lib; exit 1; }

$(VIEWS_DIR)/sdc/obv_%.sdc: constraints/%.sdc $(BUILD_DIR)/final.odb flow/views/constraints.tcl $(VIEWS_DIR)/spef/obv_slow.spef $(FLOW_COMMON)
	mkdir -p $(@D)
	SDC_FILE=$< SDC_VIEW=$@ SPEF_FILE=$(VIEWS_DIR)/spef/obv_slow.spef \
	  $(PNR_RUN) flow/views/constraints.tcl 2>&1 | tee $(VIEWS_WORK)/constraints_$*.log
	test -s $@

# Scan shift on the routed netlist of the hand-off views
# The chains are traced from that netlist and must hold the placed netlist's chains, flop for
# flop and in the same polarity, since no stage after placement stitches them. The views'
# netlist is written from final.odb if it is missing. One older than final.odb fails, since
# make signoff holds final.odb and would not write it again.
# CASE=NAME runs on the copy that tests/cases/NAME.py makes of the netlist, a bad input that
# must fail.
SCAN_ROUTED_DIR := $(VERIF_DIR)/scan-shift-routed
SCAN_ROUTED_SOURCE = $(VIEWS_DIR)/obv.v
SCAN_ROUTED_NETLIST = $(if $(CASE),$(SCAN_ROUTED_DIR)/obv_$(CASE).v,$(SCAN_ROUTED_SOURCE))

.PHONY: scan-shift-routed

scan-shift-routed: THREADS := $(SIM_THREADS)
scan-shift-routed: $(SCAN_ROUTED_SOURCE) $(BUILD_DIR)/place.odb | $(VERIF_DIR)
	@test $(SCAN_ROUTED_SOURCE) -nt $(BUILD_DIR)/final.odb \
	  || { echo "scan-shift-routed: FAIL, $(SCAN_ROUTED_SOURCE) is older than $(BUILD_DIR)/final.odb, remove it"; exit 1; }
	@echo "scan-shift-routed: $(SCAN_ROUTED_NETLIST), started $$(date -u +%H:%M:%S)"
	rm -rf $(SCAN_ROUTED_DIR)
	$(call scan_placed,$(SCAN_ROUTED_DIR))
	$(if $(CASE),test -s tests/cases/$(CASE).py)
	$(if $(CASE),python3 tests/cases/$(CASE).py $(SCAN_ROUTED_SOURCE) $(SCAN_ROUTED_NETLIST))
	$(SCAN_TRACE) $(SCAN_ROUTED_NETLIST) --reference $(SCAN_ROUTED_DIR)/place_chains.txt \
	  --args $(SCAN_ROUTED_DIR)/chains.args --list $(SCAN_ROUTED_DIR)/chains.txt 2>&1 | tee $(SCAN_ROUTED_DIR)/trace.log
	start=$$(date +%s); \
	$(call SIM_RUN,obv_scanshift_tb,$(call scan_cell_models,$(SCAN_ROUTED_DIR)),$(SCAN_ROUTED_NETLIST) \
	  $(TEST_PACKAGE) tests/scanshift/obv_scanshift_tb.sv,-f $(SCAN_ROUTED_DIR)/chains.args +netlist=routed) \
	  2>&1 | tee $(RUN_LOG); \
	status=$$?; \
	echo "scan-shift-routed: simulation took $$(( $$(date +%s) - start )) s" | tee -a $(RUN_LOG); \
	exit $$status

# Chip-top integration
# Two blocks in a chip top, read from the hand-off views as they stand. The views are
# compared with each other, the layout step places, feeds and routes the top, and each mode
# is timed at the slow and fast corners. The views are not rebuilt here. CASE=NAME edits a
# copy of the top netlist with the sed script tests/cases/NAME.sed, a bad input that must
# make the check fail.
INTEGRATION_DIR = $(BUILD_DIR)/integration$(if $(CASE),-$(CASE))
INTEGRATION_NETLIST = $(if $(CASE),$(INTEGRATION_DIR)/chip_top.v,flow/integration/chip_top.v)
INTEGRATION_CORNERS := slow fast
INTEGRATION_VIEW_CHECK = klayout -b -r flow/integration/views.py -rd views_dir=$(VIEWS_DIR)
INTEGRATION_ENV = VIEWS_DIR=$(VIEWS_DIR) INTEGRATION_DIR=$(INTEGRATION_DIR) TOP_NETLIST=$(INTEGRATION_NETLIST) \
  WIRING_CHECK=$(PNR_WIRING_CHECK)

.PHONY: integration

integration:
	@mkdir -p $(INTEGRATION_DIR)
	@if [ -n "$(CASE)" ]; then \
	  test -s tests/cases/$(CASE).sed || { echo "integration: tests/cases/$(CASE).sed is missing"; exit 1; }; \
	  sed -f tests/cases/$(CASE).sed flow/integration/chip_top.v >$(INTEGRATION_NETLIST); \
	  echo "integration: top netlist edited by tests/cases/$(CASE).sed"; \
	fi
	@failed=""; \
	echo "integration: views"; \
	$(INTEGRATION_VIEW_CHECK) 2>&1 | tee $(INTEGRATION_DIR)/views.log \
	  | grep --line-buffered -e '^integration:' -e 'Error' || failed="$$failed views"; \
	echo "integration: layout"; \
	$(INTEGRATION_ENV) $(PNR_RUN) flow/integration/layout.tcl 2>&1 | tee $(INTEGRATION_DIR)/layout.log \
	  | grep --line-buffered -e '^integration:' -e '^Error' || failed="$$failed layout"; \
	for mode in $(MODES); do \
	  for corner in $(INTEGRATION_CORNERS); do \
	    echo "integration: timing $$mode $$corner"; \
	    $(INTEGRATION_ENV) MODE=$$mode CORNER=$$corner $(PNR_RUN) flow/integration/timing.tcl 2>&1 \
	      | tee $(INTEGRATION_DIR)/timing_$${mode}_$$corner.log \
	      | grep --line-buffered -e '^integration:' -e '^Error' || failed="$$failed $${mode}_$$corner"; \
	  done; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "integration: PASS on $(VIEWS_DIR)"; \
	else \
	  echo "integration: FAIL on $(VIEWS_DIR) in$$failed"; \
	  exit 1; \
	fi

# Liberty views against the block
# Each mode is timed at the slow and fast corners in two sessions with the same port
# constraints: the routed block with its SPEF, and the mode's Liberty view alone in a wrapper.
# The check fails where a view is more than VIEWS_CHECK_TOLERANCE ns optimistic at a port, or
# where only one of the two times a port. The views are not rebuilt here. CASE=NAME runs
# tests/cases/NAME.py, which writes a bad copy of one or more views, and checks those alone.
VIEWS_CHECK_DIR = $(BUILD_DIR)/views-check$(if $(CASE),-$(CASE))
VIEWS_CHECK_LIBS = $(if $(CASE),$(VIEWS_CHECK_DIR)/lib,$(VIEWS_DIR)/lib)
VIEWS_CHECK_CORNERS := slow typical fast
VIEWS_CHECK_TOLERANCE := 0.010
VIEWS_CHECK_ENV = BUILD_DIR=$(BUILD_DIR) CHECK_DIR=$(VIEWS_CHECK_DIR) SDC_FILE=constraints/$$mode.sdc \
  MODE=$$mode CORNER=$$corner

.PHONY: views-check

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@if [ -n "$(CASE)" ]; then \
	  test -s tests/cases/$(CASE).py || { echo "views-check: tests/cases/$(CASE).py is missing"; exit 1; }; \
	  mkdir -p $(VIEWS_CHECK_LIBS); \
	  python3 tests/cases/$(CASE).py $(VIEWS_DIR)/lib $(VIEWS_CHECK_LIBS) || exit 1; \
	fi
	@start=$$(date +%s); failed=""; checked=0; \
	for mode in $(MODES); do \
	  for corner in $(VIEWS_CHECK_CORNERS); do \
	    lib=$(VIEWS_CHECK_LIBS)/obv_$${mode}_$$corner.lib; \
	    if [ -n "$(CASE)" ] && [ ! -e $$lib ]; then continue; fi; \
	    echo "views-check: $$mode $$corner, block"; \
	    $(VIEWS_CHECK_ENV) SPEF_FILE=$(VIEWS_DIR)/spef/obv_$$corner.spef \
	      $(PNR_RUN) flow/views/check_block.tcl >$(VIEWS_CHECK_DIR)/block_$${mode}_$$corner.log 2>&1 \
	      || { echo "views-check: block session failed, see $(VIEWS_CHECK_DIR)/block_$${mode}_$$corner.log"; \
	           failed="$$failed $${mode}_$$corner"; continue; }; \
	    grep '^views-check:' $(VIEWS_CHECK_DIR)/block_$${mode}_$$corner.log; \
	    echo "views-check: $$mode $$corner, view $$lib"; \
	    $(VIEWS_CHECK_ENV) VIEW_LIB=$$lib VIEW_NETLIST=$(VIEWS_DIR)/obv.v \
	      $(PNR_RUN) flow/views/check_model.tcl >$(VIEWS_CHECK_DIR)/model_$${mode}_$$corner.log 2>&1 \
	      || { echo "views-check: view session failed, see $(VIEWS_CHECK_DIR)/model_$${mode}_$$corner.log"; \
	           failed="$$failed $${mode}_$$corner"; continue; }; \
	    grep '^views-check:' $(VIEWS_CHECK_DIR)/model_$${mode}_$$corner.log; \
	    python3 flow/views/compare_ports.py --run "$$mode $$corner" --tolerance $(VIEWS_CHECK_TOLERANCE) \
	      --report $(VIEWS_CHECK_DIR)/ports_$${mode}_$$corner.rpt \
	      $(VIEWS_CHECK_DIR)/block_$${mode}_$$corner.ports $(VIEWS_CHECK_DIR)/model_$${mode}_$$corner.ports \
	      || failed="$$failed $${mode}_$$corner"; \
	    checked=$$((checked + 1)); \
	  done; \
	done; \
	echo "views-check: $$checked runs in $$(( $$(date +%s) - start )) s"; \
	if [ $$checked -eq 0 ]; then \
	  echo "views-check: FAIL, no view was checked"; \
	  exit 1; \
	elif [ -z "$$failed" ]; then \
	  echo "views-check: PASS on $(VIEWS_CHECK_LIBS)"; \
	else \
	  echo "views-check: FAIL on $(VIEWS_CHECK_LIBS) in$$failed"; \
	  exit 1; \
	fi

# Ends of the asynchronous inputs
# Each mode is timed at the slow corner in two sessions: the flow's tool on final.odb and
# openroad, which sign-off times with, on final.def. Every end that either session times
# from a reset port or rate_ack must stand in PORT_ENDS_LIST with its kind of check, and
# every listed end must be timed. CASE=NAME edits a copy of each mode's SDC with
# tests/cases/NAME.sed, a bad input that must make the check fail, and checks the modes
# whose SDC it changed.
PORT_ENDS_DIR = $(BUILD_DIR)/port-ends$(if $(CASE),-$(CASE))
PORT_ENDS_LIST := scripts/port_ends.txt
PORT_ENDS_TIMER := openroad -no_splash -exit
PORT_ENDS_ENV = BUILD_DIR=$(BUILD_DIR) MODE=$$mode SDC_FILE=$$sdc SPEF_FILE=$(BUILD_DIR)/final_slow.spef \
  ENDS_LIST=$(PORT_ENDS_LIST)

.PHONY: port-ends

port-ends:
	@rm -rf $(PORT_ENDS_DIR) && mkdir -p $(PORT_ENDS_DIR)
	@if [ -n "$(CASE)" ]; then \
	  test -s tests/cases/$(CASE).sed || { echo "port-ends: tests/cases/$(CASE).sed is missing"; exit 1; }; \
	fi
	@start=$$(date +%s); modes=""; \
	for mode in $(MODES); do \
	  sdc=constraints/$$mode.sdc; \
	  if [ -n "$(CASE)" ]; then \
	    sdc=$(PORT_ENDS_DIR)/$$mode.sdc; \
	    sed -f tests/cases/$(CASE).sed constraints/$$mode.sdc >$$sdc; \
	    if cmp -s constraints/$$mode.sdc $$sdc; then continue; fi; \
	    echo "port-ends: $$mode SDC edited by tests/cases/$(CASE).sed"; \
	  fi; \
	  modes="$$modes $$mode"; \
	  echo "port-ends: $$mode, flow session"; \
	  $(PORT_ENDS_ENV) LAYOUT=$(BUILD_DIR)/final.odb ENDS_FILE=$(PORT_ENDS_DIR)/ends_$${mode}_flow.txt \
	    $(PNR_RUN) scripts/port_ends.tcl >$(PORT_ENDS_DIR)/flow_$$mode.log 2>&1 \
	    || echo "port-ends: $$mode flow session failed, see $(PORT_ENDS_DIR)/flow_$$mode.log"; \
	  grep '^port-ends:' $(PORT_ENDS_DIR)/flow_$$mode.log; \
	  echo "port-ends: $$mode, openroad session"; \
	  $(PORT_ENDS_ENV) LAYOUT=$(BUILD_DIR)/final.def ENDS_FILE=$(PORT_ENDS_DIR)/ends_$${mode}_openroad.txt \
	    $(PORT_ENDS_TIMER) -threads $(THREADS) scripts/port_ends.tcl >$(PORT_ENDS_DIR)/openroad_$$mode.log 2>&1 \
	    || echo "port-ends: $$mode openroad session failed, see $(PORT_ENDS_DIR)/openroad_$$mode.log"; \
	  grep '^port-ends:' $(PORT_ENDS_DIR)/openroad_$$mode.log; \
	done; \
	if [ -z "$$modes" ]; then echo "port-ends: FAIL, no mode was checked"; exit 1; fi; \
	echo "port-ends: sessions took $$(( $$(date +%s) - start )) s"; \
	python3 scripts/port_ends.py --list $(PORT_ENDS_LIST) --tables $(PORT_ENDS_DIR) --modes $$modes \
	  --sessions flow openroad --report $(PORT_ENDS_DIR)/port_ends.rpt --run "slow corner$(if $(CASE), case $(CASE))"

# Whole sign-off
# The layout is rebuilt first, as far as make finds it out of date. Later steps hold its
# databases with -o, so that a failed stage is not run again by every check behind it. Every
# step runs even after a failure, and a verdict of SIGNOFF OPEN passes.
SIGNOFF_LAYOUT := synth.v scan.odb floorplan.odb pdn.odb place.odb cts.odb groute.odb route.odb eco1.odb eco2.odb eco.odb final.odb final.gds
SIGNOFF_HELD = $(foreach file,$(SIGNOFF_LAYOUT),-o $(BUILD_DIR)/$(file))
SIGNOFF_STEPS := signoff-check clock-report four-state mode-switch applied-check scan-shift scan-shift-routed \
  signoff-mtbf check-floorplan mode-switch-gate-slow mode-switch-gate-fast clock-duty-slow clock-duty-fast views \
  views-check integration port-ends

.PHONY: signoff signoff-check signoff-mtbf

signoff:
	@passed=0; failed=0; \
	echo "signoff: layout"; \
	if $(MAKE) gds; then passed=1; else failed=1; echo "signoff: layout failed"; fi; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) $(SIGNOFF_HELD) $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "signoff: $$step failed"; \
	  fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The gate-level mode switch and the duty-cycle table at each corner, with the layout held
.PHONY: mode-switch-gate-slow mode-switch-gate-fast clock-duty-slow clock-duty-fast
mode-switch-gate-slow mode-switch-gate-fast:
	$(MAKE) $(SIGNOFF_HELD) mode-switch-gate CORNER=$(lastword $(subst -, ,$@))

clock-duty-slow clock-duty-fast:
	$(MAKE) $(SIGNOFF_HELD) clock-duty CORNER=$(lastword $(subst -, ,$@))

signoff-check:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D layout=$(BUILD_DIR)

# MTBF table on the closed layout
# The slack files are removed first, so that they are taken again from this layout.
signoff-mtbf:
	rm -f $(MTBF_SLACK)
	$(MAKE) $(SIGNOFF_HELD) mtbf
