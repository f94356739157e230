# Placed timing of one mode

source [file dirname [info script]]/settings.tcl
read_kit
read_db $build_dir/place.odb
read_sdc $::env(SDC_FILE)
set_kit_wire_rc
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
estimate_parasitics -placement

# Report setup slack per clock
# Clocks are ideal before the tree. Recovery checks and bounded crossings have path groups
# of their own, listed after the clocks.
set mode $::env(MODE)
set report [open $build_dir/timing_place_$mode.rpt w]
puts $report [format "%-8s %-14s %10s %10s %10s" mode group "wns (ns)" "tns (ns)" failing]
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
lappend groups asynchronous {path delay}
foreach group $groups {
  set paths [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    set line [format "%-8s %-14s %10s" $mode $group untimed]
  } else {
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    set failing [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    set line [format "%-8s %-14s %10.3f %10.3f %10d" $mode $group $worst $total [llength $failing]]
  }
  puts $report $line
  puts "timing: $line"
}

# Report the clock-gate enables
# Their setup is a gating check against the gate's clock, in the clock's group above.
set gates [get_cells -hierarchical -filter "ref_name =~ $clock_gate_cells"]
set worst ""
set worst_pin none
foreach pin_name {GATE SCE} {
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == $pin_name"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
}
if {$worst eq ""} {
  set line [format "%-8s %-14s %10s" $mode "clock gates" untimed]
} else {
  set line [format "%-8s %-14s %10.3f %s (%d gates)" $mode "clock gates" $worst $worst_pin [llength $gates]]
}
puts $report $line
puts "timing: $line"
close $report

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $build_dir/timing_place_${mode}_paths.rpt
