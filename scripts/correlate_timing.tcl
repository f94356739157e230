# Endpoint slacks of the flow on a routed database, for comparison with sign-off

source [file dirname [info script]]/../flow/settings.tcl
read_kit_corners
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_routed_modes $build_dir/correlate

# Write the worst path of every endpoint within 1.5 ns of zero
set output [open $::env(SLACK_FILE) w]
foreach {scene delay} {func_a_slow max func_b_slow max scan_slow max func_a_fast min func_b_fast min scan_fast min} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1.5]
  foreach path $paths {
    puts $output [format "%s\t%s\t%.4f\t%s" $scene $delay [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts "correlate: $scene $delay [llength $paths] endpoints under 1.5 ns"
}
close $output
