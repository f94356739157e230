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

# Routed netlist with the delays of one corner
# The SRAMs take their timed form here and the kit's specify blocks stay on, so that the SDF
# reaches every cell and macro. Negative limits act, since the kit's checks carry delayed
# clock and data. Notifiers rest, so a violation leaves no X and is only written to the
# report, which SIM_GATE_CHECK then judges. The slow corner takes the SDF's late values and
# the fast corner its early ones.
SIM_GATE_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
  -neg_tchk +no_notifier -sdf_port_wires -DOBV_NETLIST
SIM_GATE_MTM_slow := max
SIM_GATE_MTM_fast := min

# $(call SIM_GATE_RUN,top,sources,netlist scope,sdf,corner,violation report,plusargs)
SIM_GATE_RUN = $(SIM_TOOL) sim $(SIM_GATE_OPTIONS) -sdf_mtm $(SIM_GATE_MTM_$(5)) -sdf $(3)=$(4) \
  -tchk_report $(6) $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(2) --top $(1) $(7)

# Annotation summary and violations of a netlist run
SIM_GATE_CHECK = python3 tools/sim_gate_check.py

# Bench built once for several runs, with sources of its own: $(call SIM_BENCH_BUILD,folder,sources)
# The SRAMs take their functional form, as in the other RTL runs.
SIM_BENCH_BUILD = $(SIM_TOOL) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module obv_tb --Mdir $(1) -o bench \
  --build-jobs $(SIM_THREADS) $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(2)
