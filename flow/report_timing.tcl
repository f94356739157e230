# Placed timing of one mode

source [file dirname [info script]]/settings.tcl
read_kit
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
estimate_parasitics -placement

# Report worst setup slack per clock
# Recovery checks and bounded crossings have path groups of their own, listed after the clocks.
set mode $::env(MODE)
set report [open $build_dir/timing_place_$mode.rpt w]
puts $report [format "%-8s %-14s %10s %12s" mode group "wns (ns)" "endpoints"]
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach name [concat $groups {asynchronous {path delay}}] {
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    set line [format "%-8s %-14s %10s" $mode $name "untimed"]
  } else {
    set slack [get_property [lindex $paths 0] slack]
    set failing [llength [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set line [format "%-8s %-14s %10.3f %12d" $mode $name $slack $failing]
  }
  puts $report $line
  puts "timing: $line"
}
close $report

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $build_dir/timing_place_${mode}_paths.rpt
