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

# Open tools for the picture and the floorplan check
VIEWER := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

FLOW_COMMON := flow/settings.tcl

.PHONY: synth floorplan place timing-place check-floorplan clean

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
$(BUILD_DIR)/place.odb: $(BUILD_DIR)/pdn.odb flow/place.tcl flow/scan_stitch.tcl $(FLOW_SDC) $(FLOW_COMMON)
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

# Floorplan rules
check-floorplan: $(BUILD_DIR)/place.odb
	FLOORPLAN_DEF=$(BUILD_DIR)/floorplan.def PLACED_DEF=$(BUILD_DIR)/place.def \
	  $(VIEWER) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

clean:
	rm -rf $(BUILD_DIR)
