# Routed delays at one corner

source [file dirname [info script]]/../../flow/settings.tcl
set corner $::env(CORNER)
set sdf_file $::env(SDF_FILE)

# Read the kit at this corner alone
set corner_libs [dict create slow $slow_libs fast $fast_libs]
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
read_spef $build_dir/final_$corner.spef
report_parasitic_annotation

# Drive the ports as the mode constraints do
# No mode's constraints are read, because their case analysis would drop the arcs of the
# clock muxes' unselected inputs, and a switch runs through both.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Write the delays and timing checks
write_sdf -digits 4 -compute_unused_arcs $sdf_file
puts "sdf: wrote $sdf_file at the $corner corner"
