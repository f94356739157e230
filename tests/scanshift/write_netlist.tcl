# Placed netlist

source [file dirname [info script]]/../../flow/settings.tcl
read_kit
read_db $build_dir/place.odb

# Write the netlist without supply nets
write_verilog $::env(NETLIST_FILE)
