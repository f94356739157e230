# Constraints of one mode as signed off

source [file dirname [info script]]/../settings.tcl
read_kit
read_db $build_dir/final.odb
read_spef $::env(SPEF_FILE)

# Read the mode behind the built tree
# The port budgets then refer to a register near the mean clock arrival, and the written
# file holds that choice without the helper that made it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_sdc $::env(SDC_VIEW)
