# Routed parasitics

source [file dirname [info script]]/../settings.tcl
read_kit
read_db $build_dir/final.odb

# Extract with the kit's calibrated rules
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_FILE)
