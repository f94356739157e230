# Fill and final database

source [file dirname [info script]]/settings.tcl
read_kit_corners
read_db $build_dir/eco.odb
set ::clock_tree_built 1

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routing
detailed_route -check_only -output_drc $build_dir/final_drc.rpt
set antenna_violations [check_antennas -report_file $build_dir/final_antenna.rpt]
puts "final: $antenna_violations antenna violations"

# Write the database before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def

# Time every mode at both corners on the extracted wires
read_routed_modes $build_dir/final
set report [open $build_dir/final_timing.rpt w]
puts $report [format "%-14s %10s %10s %10s" scene "setup (ns)" "tns (ns)" "hold (ns)"]
foreach mode $timing_modes {
  foreach corner {slow fast} {
    set scene ${mode}_$corner
    set line [format "%-14s" $scene]
    foreach {delay} {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
      set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "untimed"}]
      set total 0.0
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
      }
      if {$delay eq "max"} {
        append line [format " %10.3f %10.3f" $worst $total]
      } else {
        append line [format " %10.3f" $worst]
      }
    }
    puts $report $line
    puts "final: $line"
  }
}
close $report
report_design_area
