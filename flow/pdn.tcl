# Power grid

source [file dirname [info script]]/settings.tcl
read_kit
read_db $build_dir/floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the cell grid
# The rails join the TopMetal1 straps through via stacks. Metal5 carries no straps over the
# cells, because upright straps on that horizontal layer cut every Metal5 track at each
# strap and leave Metal3 as the only horizontal signal layer there.
define_pdn_grid -name core -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# Build the SRAM grids
# Horizontal Metal5 stripes cross the upright Metal4 supply pins and join the TopMetal1 straps above.
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -existing
define_pdn_grid -macro -name sram -cells "${sram_1p} ${sram_2p}" -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen -dont_add_pins

# Check that every supply shape is connected
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
