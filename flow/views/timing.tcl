# Timing model of one mode and corner

source [file dirname [info script]]/../settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)

# Read the kit at this corner alone
# With several corners loaded, the fast model would take the slow clock-to-output and
# hide hold misses at the chip.
set corner_libs [dict create \
  slow $slow_libs \
  typical [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_1p}_typ_1p20V_25C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_2p}_typ_1p20V_25C.lib] \
  fast $fast_libs]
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

# Write the model
write_timing_model -library_name obv_${mode}_$corner -cell_name obv $::env(LIB_FILE)
