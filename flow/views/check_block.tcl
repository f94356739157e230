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
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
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
set channel [open $::env(SDC_FILE)]
set sdc_text [read $channel]
close $channel
set references [open $work_dir/block_${mode}_$corner.references w]
foreach clock [lsort -unique [regexp -all -inline {at_mean_arrival \S+\]} $sdc_text]] {
  set clock [string range [lindex $clock 1] 0 end-1]
  set reference [dict get [at_mean_arrival $clock] -reference_pin]
  with_output_to_variable text [list report_arrival -digits 6 $reference]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "views-check: no arrival of $clock at [get_full_name $reference]"
  }
  puts $references [format "%s %.6f %.6f %s" $clock $early $late [get_full_name $reference]]
  puts [format "views-check: %s budgets count from %s, early %.3f late %.3f ns" $clock [get_full_name $reference] $early $late]
}
close $references

# Write the port table
write_port_table $work_dir/block_${mode}_$corner.ports
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
