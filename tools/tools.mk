# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

# Run the synthesis script
# The constraints source a file from the sign-off folder, so synthesis may read there.
SYNTH_RUN = TOP=obv OUT_DIR=$(BUILD_DIR) THREADS=$(THREADS) \
  RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SYNTH_LIBS)" SDC_FILE=$(SYNTH_SDC) SDC_DIR=/opt/signoff \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
  $(SYNTH_TOOL) tools/synth.tcl

# Run one layout stage
PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Hook that counts the router's opens, for the chip-top check
PNR_WIRING_CHECK := tools/wiring_check.tcl

# Prove a netlist against the RTL, or against EQUIV_REFERENCE
EQUIV_CLOCKS := clk_core_a clk_core_b clk_pix_a clk_pix_b clk_scan
EQUIV_RUN = TOP=obv EQUIV_DIR=$(EQUIV_DIR) EQUIV_NETLIST=$(EQUIV_NETLIST) \
  EQUIV_STAGES=$(EQUIV_STAGES) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
  EQUIV_REMOVE_PORTS="$(EQUIV_REMOVE_PORTS)" EQUIV_REFERENCE="$(EQUIV_REFERENCE)" \
  EQUIV_STAMP="$(EQUIV_STAMP)" RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SYNTH_LIBS)" \
  tools/equiv.sh

# Check that the tools are installed
# They come with the machine and no package registry serves them, so a missing one
# fails the run at once.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck signoff openroad klayout verilator
tools-check:
	@for tool in $(TOOL_COMMANDS); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	  echo "tools: $$tool found"; \
	done
