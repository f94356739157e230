# Port timing of the routed block

source [file dirname [info script]]/../settings.tcl
source [file dirname [info script]]/port_table.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set work_dir $::env(CHECK_DIR)

# Read the kit at this corner alone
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

# Constrain as signed off, behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Record where each port budget counts from
# The budgets refer to a register clock pin near the mean arrival. The model check
# moves each budget by that pin's early and late arrival, so both sessions see the
# same time at the port.
write_references $work_dir/block_${mode}_$corner.references $::env(SDC_FILE) views-check

# Write the port table
write_port_table $work_dir/block_${mode}_$corner.ports
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
