# Synchronizer settling slack

source [file dirname [info script]]/../../flow/settings.tcl
set mode $::env(MODE)
read_kit
read_db $::env(DATABASE)

# Annotate the routed wires
# Without parasitics the slack is only an estimate from placement, and the slack file says
# so, because the table accepts routed parasitics alone.
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    puts "mtbf: $mode: FAIL: no parasitics file $spef_file"
    exit 1
  }
  read_spef $spef_file
  set spef_record "$spef_file [file mtime $spef_file]"
} else {
  set_kit_wire_rc
  estimate_parasitics -placement
  set spef_record "none 0"
}

# Constrain behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set output [open $::env(SLACK_FILE) w]
puts $output "# record mode fields"
puts $output "source $mode $::env(DATABASE) [file mtime $::env(DATABASE)] $spef_record"

# Record the clock periods of this mode
foreach clock [all_clocks] {
  puts $output [format "clock %s %s %.3f" $mode [get_name $clock] [get_property $clock period]]
}

# Find every obv_sync instance
# The wrapper names its stage registers sync_q, so the flat netlist holds
# INSTANCE.sync_q[...] for each instance, whatever its width and depth.
set groups [dict create]
set objects [dict create]
foreach cell [get_cells -hierarchical *sync_q*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)\.sync_q} $name -> instance] || ![string match *df* [get_property $cell ref_name]]} {
    continue
  }
  dict lappend groups $instance $cell
  dict set objects $name $cell
}
puts "mtbf: $mode: [dict size $groups] synchronizers in the netlist"
dict for {instance cells} $groups {
  puts $output [format "sync %s %s %d" $mode $instance [llength $cells]]
}

# List the registers that the scan clock does not reach
# In test mode the scan clock drives every tree, so the registers left on the source
# clocks are the clock muxes' own flops. Each must be a synchronizer stage or be listed
# with a reason, which catches a mux flop added outside the wrapper.
if {[llength [get_clocks -quiet clk_scan]]} {
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] == 0 || "clk_scan" in $clocks} {
      continue
    }
    regsub {/[^/]*$} [get_full_name $pin] {} register
    puts $output [format "offscan %s %s %s" $mode $register [join $clocks ,]]
    incr count
  }
  puts "mtbf: $mode: $count registers off the scan clock"
}

# Find each stage's successor and the slack between them
# A stage's successor is the sync_q register of the same instance whose D pin ends its
# path, so the first stage is the one that no other stage of its instance drives. Scan
# chains also link the stages through SCD, which does not count.
set registers {}
dict for {instance cells} $groups {
  lappend registers {*}$cells
}
set paths [find_timing_paths -from $registers -to $registers -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1]
set next [dict create]
set slack [dict create]
set capture [dict create]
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
  dict set capture $start [get_name [get_property $path endpoint_clock]]
  dict set driven $end 1
}

# Add the slacks along each chain
# One line per bit, with its first stage, that stage's cell and the receiving clock.
set firsts {}
dict for {instance cells} $groups {
  set chains 0
  foreach cell $cells {
    set first [get_full_name $cell]
    if {[dict exists $driven $first] || ![dict exists $next $first]} {
      continue
    }
    set name $first
    set stages 1
    set total 0.0
    while {[dict exists $next $name]} {
      set total [expr {$total + [dict get $slack $name]}]
      set name [dict get $next $name]
      incr stages
    }
    set reference [get_property [dict get $objects $first] ref_name]
    puts $output [format "chain %s %s %s %s %s %d %.3f" $mode $instance $first $reference \
      [dict get $capture $first] $stages $total]
    puts "mtbf: $mode: $instance [dict get $capture $first] $reference $stages stages [format %.3f $total] ns ($first)"
    lappend firsts $instance $first
    incr chains
  }
  if {$chains == 0} {
    puts "mtbf: $mode: $instance has no stage-to-stage path"
  }
}

# Find what drives each first stage
# Every timed path into D or RESET_B is listed by its start, a port by name and a register
# by its clock. A full list of paths means that some may be missing, which fails.
set path_limit 200
foreach {instance first} $firsts {
  foreach {pin kind} {D d RESET_B reset} {
    set endpoint [get_pins -quiet $first/$pin]
    if {$endpoint eq ""} {
      continue
    }
    set paths [find_timing_paths -to $endpoint -path_delay max -group_path_count $path_limit \
      -endpoint_path_count $path_limit -unique_paths_to_endpoint]
    if {[llength $paths] >= $path_limit} {
      puts "mtbf: $mode: FAIL: $path_limit or more paths into $first/$pin"
      exit 1
    }
    set sources {}
    foreach path $paths {
      set start [get_property $path startpoint]
      set start_name [get_full_name $start]
      if {[llength [get_ports -quiet $start_name]]} {
        lappend sources "port $start_name"
      } else {
        lappend sources "clock [get_name [get_property $path startpoint_clock]]"
      }
    }
    foreach source [lsort -unique $sources] {
      puts $output "input $mode $instance $first $kind $source"
    }
  }
}
close $output
puts "mtbf: $mode: wrote $::env(SLACK_FILE)"
