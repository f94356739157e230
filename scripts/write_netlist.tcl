# Routed netlist

source [file dirname [info script]]/../flow/settings.tcl
read_kit
read_db $build_dir/final.odb

# Write the netlist without fill cells and supplies
set netlist_file $::env(NETLIST_FILE)
write_verilog -remove_cells $fill_cells $netlist_file
puts "netlist: wrote $netlist_file from $build_dir/final.odb"
