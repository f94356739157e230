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
