# Synchronizer settling slack

source [file dirname [info script]]/../../flow/settings.tcl
read_kit
read_db $::env(DATABASE)
read_sdc $::env(SDC_FILE)

# Estimate wires unless the database carries parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $signal_min_layer-$signal_max_layer
  estimate_parasitics -placement
}

# Group the stage registers by synchronizer
set mode $::env(MODE)
set groups [dict create]
foreach cell [get_cells -hierarchical *sync_q*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)\.sync_q} $name -> instance] || ![string match *df* [get_property $cell ref_name]]} {
    continue
  }
  dict lappend groups $instance $cell
}
puts "mtbf: $mode: [dict size $groups] synchronizers"

# Find each stage's successor and the slack between them
# One search covers every stage register. A stage's successor is the sync_q register of
# the same instance whose D pin ends its path, so the first stage is the one that no other
# stage of its instance drives. Scan chains also link the stages through SCD, which does
# not count.
set registers {}
dict for {instance cells} $groups {
  lappend registers {*}$cells
}
set paths [find_timing_paths -from $registers -to $registers -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1]
set next [dict create]
set slack [dict create]
set driven [dict create]
foreach path $paths {
  regsub {/[^/]*$} [get_full_name [get_property $path startpoint]] {} start
  set end_pin [get_full_name [get_property $path endpoint]]
  regsub {/[^/]*$} $end_pin {} end
  regexp {^(.*)\.sync_q} $start -> start_instance
  regexp {^(.*)\.sync_q} $end -> end_instance
  if {$start_instance ne $end_instance || ![string match */D $end_pin]} {
    continue
  }
  dict set next $start $end
  dict set slack $start [get_property $path slack]
  dict set driven $end 1
}

# Add the slacks along each chain and keep the worst bit
set output [open $::env(SLACK_FILE) w]
puts $output "# instance mode slack_ns"
dict for {instance cells} $groups {
  set worst ""
  foreach cell $cells {
    set name [get_full_name $cell]
    if {[dict exists $driven $name] || ![dict exists $next $name]} {
      continue
    }
    set total 0.0
    while {[dict exists $next $name]} {
      set total [expr {$total + [dict get $slack $name]}]
      set name [dict get $next $name]
    }
    if {$worst eq "" || $total < $worst} {
      set worst $total
    }
  }
  if {$worst eq ""} {
    puts "mtbf: $mode: $instance has no stage-to-stage path"
    continue
  }
  puts "mtbf: $mode: $instance [format %.3f $worst] ns"
  puts $output [format "%s %s %.3f" $instance $mode $worst]
}
close $output
puts "mtbf: $mode: wrote $::env(SLACK_FILE)"
