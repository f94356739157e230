# Timing model of one mode and corner

source [file dirname [info script]]/../settings.tcl
source [file dirname [info script]]/port_table.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# Read the kit at this corner alone
# With several corners loaded, the fast model would take the slow clock-to-output and
# hide hold misses at the chip.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

# Load the routed block and its parasitics
read_db $build_dir/final.odb
read_spef $::env(SPEF_FILE)

# Constrain behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Record the registers that the port budgets count from
# The chip balances its registers that face the block to these arrivals. The model gives
# only the earliest and the latest register of each clock, and the clock-mux flops are the
# earliest.
write_references $::env(ARRIVAL_FILE) $::env(SDC_FILE) views

# Write the model
write_timing_model -library_name obv_${mode}_$corner -cell_name obv $::env(LIB_FILE)

# Write a model with ideal clocks for the bounds that ignore clock latency
# The resets, rate_ack and scan_in are bounded with set_max_delay -ignore_clock_latency,
# which leaves out the capture flop's insertion. The model above folds that insertion into
# each setup arc, where the chip's bound can no longer take it out. With ideal clocks the
# setup arcs hold the data path and the setup time alone, and those of the bounded ports
# are merged into the view after this session.
unset_propagated_clock [all_clocks]
write_timing_model -library_name obv_${mode}_${corner}_ideal -cell_name obv $::env(IDEAL_FILE)
set_propagated_clock [all_clocks]

# Time the forwarded clock as data from its source
# In func_a and func_b the first model has no arc to clk_cfg_out, because the divider's output
# is a clock from the cfg test mux on and no data path reaches the port. With both generated
# clocks deleted, the divider flop launches data on the core source through the mux and the
# cfg tree to the port. The arc of that model is merged into the view after this session. In
# scan clk_scan reaches the port through the mux and the tree alone, so the first model has
# that arc already, as a combinational one.
file delete -force $::env(ARC_FILE)
if {[llength [get_clocks -quiet clk_cfg]]} {
  set source_clock [dict get {func_a clk_core_a func_b clk_core_b} $mode]
  delete_generated_clock [get_clocks {clk_cfg clk_cfg_out}]
  set_output_delay -clock $source_clock 0.0 [get_ports clk_cfg_out]
  report_checks -path_delay min_max -to [get_ports clk_cfg_out] -digits 3
  write_timing_model -library_name obv_${mode}_${corner}_forwarded -cell_name obv $::env(ARC_FILE)
}
