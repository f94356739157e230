# Simulator commands

SIM_TOOL := poppy
SIM_THREADS := 3
SIM_SEED ?= 1

# Kit models of the cells and SRAMs
# The SRAMs take their functional form and every timing check is off.
SIM_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS := $(addprefix $(KIT)/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v)
SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -DFUNCTIONAL -nospecify \
  --seed $(SIM_SEED)

# Run a testbench in four states: $(call SIM_RUN,top,cell models,sources,plusargs)
SIM_RUN = $(SIM_TOOL) sim $(SIM_OPTIONS) $(2) $(SIM_SRAM_MODELS) $(3) --top $(1) $(4)
