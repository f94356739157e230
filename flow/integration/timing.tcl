# Chip-top timing of one mode and corner

source [file dirname [info script]]/../settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(INTEGRATION_DIR)
set faults {}

# Stop on any query that finds nothing
# The timer only warns when a name in the constraints matches nothing, which would hide a
# clock or a port that the chip top lacks.
foreach command {get_ports get_clocks get_pins get_nets get_cells} {
  rename ::$command ::any_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [any_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "integration: COMMAND $args matches nothing"
    }
    return $found
  }]
}

# Read the kit's cells and the block's timing view at this corner
set cell_lib [lindex [dict get $corner_libs $corner] 0]
read_liberty $cell_lib
set block_lib $views_dir/lib/obv_${mode}_${corner}.lib
read_liberty $block_lib
read_verilog $::env(TOP_NETLIST)
link_design chip_top

# Copy the routed top's wires for this corner, without the clock nets
# The clock pins sit at the die edge, and their wires of several millimetres stand in for
# the chip's trees, which this check does not build. The clocks therefore reach the block
# pins over no wire. The capacitance is scaled as the block's flow scales it.
set clock_ports {clk_core_a clk_core_b clk_pix_a clk_pix_b clk_scan}
set source [open $work_dir/chip_top.spef]
set target [open $work_dir/chip_top_${mode}_$corner.spef w]
set names [dict create]
set skip 0
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF$} $line]} {
    set line "*C_UNIT [dict get $extraction_scale $corner] PF"
  } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
    dict set names $index $name
  } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
    set net [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
    set skip [expr {$net in $clock_ports}]
    incr dropped $skip
  }
  if {!$skip} {
    puts $target $line
  }
  if {$skip && [string match {\*END*} $line]} {
    set skip 0
  }
}
close $source
close $target
puts "integration: $dropped clock nets left out of the parasitics"
read_spef $work_dir/chip_top_${mode}_$corner.spef
report_parasitic_annotation

# Constrain the chip
read_sdc [file dirname [info script]]/chip_$mode.sdc

# Read the pin groups of the block's timing view
set channel [open $block_lib]
set lib_text [read $channel]
close $channel
proc lib_pin {pin} {
  set start [string first "pin(\"$pin\") \{" $::lib_text]
  if {$start < 0} {
    error "integration: no pin $pin in $::block_lib"
  }
  set end [string first "pin(" $::lib_text [expr {$start + 1}]]
  return [string range $::lib_text $start [expr {$end < 0 ? "end" : $end}]]
}

# Whether the view has any arc at a pin
proc view_times {pin} {
  return [expr {[string match "*timing()*" [lib_pin $pin]] || [string first "related_pin : \"$pin\"" $::lib_text] >= 0}]
}

# Propagate the source clocks to the block pins
# With ideal clocks the timer takes the block's insertion off its arcs, the earliest one,
# which is the clock muxes' own flops, at capture and the latest at launch.
set_propagated_clock [get_clocks clk_*]

# Balance the chip's register clocks to the registers that the block's budgets count from
# The views give the arrival of each clock pin at that register, from a sharp edge at the
# pin. The chip's registers get that arrival behind the source clock's arrival at the
# block pin, early for the early latency and late for the late one.
set arrival_file $views_dir/clock/obv_${mode}_$corner.txt
if {[catch {open $arrival_file} channel]} {
  error "integration: no clock arrival view $arrival_file"
}
set references [dict create]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
    error "integration: unreadable line in $arrival_file: $line"
  }
  lassign $line clock pin early late register
  dict set references $pin [list $early $late $register]
}
close $channel
set balance [dict get {
  func_a {chip_core clk_core_a chip_pix clk_pix_a}
  func_b {chip_core clk_core_b chip_pix clk_pix_b}
  scan {chip_scan clk_scan}
} $mode]
dict for {clock pin} $balance {
  if {![dict exists $references $pin]} {
    lappend faults "$arrival_file gives no arrival for $pin"
    continue
  }
  lassign [dict get $references $pin] early late register
  set pin_early 1e30
  set pin_late -1e30
  foreach block_pin [get_pins -of_objects [get_cells -filter "ref_name == obv" *] -filter "lib_pin_name == $pin"] {
    set pin_early [expr {min($pin_early, [get_property $block_pin arrival_min_rise])}]
    set pin_late [expr {max($pin_late, [get_property $block_pin arrival_max_rise])}]
  }
  if {abs($pin_early) > 1e20 || abs($pin_late) > 1e20} {
    lappend faults "$pin of the blocks gets no clock arrival"
    continue
  }
  set_clock_latency -min [expr {$pin_early + $early}] [get_clocks $clock]
  set_clock_latency -max [expr {$pin_late + $late}] [get_clocks $clock]
  puts [format "integration: %s %s %s at %.3f to %.3f ns, %s of %s" $mode $corner $clock \
    [expr {$pin_early + $early}] [expr {$pin_late + $late}] $register $pin]
}

# Check that each forwarded clock has an arc in the view
# The AXI4-Lite budgets count from clk_cfg_out at its pin, where the chip constraints put a
# generated clock. Without an arc to that pin the clock has no latency.
set forwarded {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    if {[get_property $pin is_port] || [get_property [get_property $pin instance] ref_name] ne "obv"} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    if {$name ni $forwarded} {
      lappend forwarded $name
      if {![view_times $name]} {
        lappend faults "$name has no timing arc in $block_lib, so its forwarded clock has no latency"
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend faults "[get_full_name $pin] gets no arrival of [get_name $clock]"
      continue
    }
    puts [format "integration: %s %s %s forwarded at %s at %.3f ns, late rise" \
      $mode $corner [get_full_name $pin] [get_name $clock] $arrival]
  }
}

# Check the chip's port budgets against the block's constraints view
# Both files are read back in one form, and each budget of the view must stand on the
# matching port of both heads with the same value.
proc port_budgets {sdc_file prefix} {
  set budgets [dict create]
  set channel [open $sdc_file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^set_(input|output)_delay (\S+) .*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction value port]} {
      continue
    }
    if {![regsub "^$prefix" $port {} port]} {
      continue
    }
    set bounds [expr {[string match "* -max *" $line] ? "max" : [string match "* -min *" $line] ? "min" : "max min"}]
    foreach bound $bounds {
      dict lappend budgets "$direction $bound $port" [format %.3f $value]
    }
  }
  close $channel
  return $budgets
}
write_sdc -no_timestamp $work_dir/chip_${mode}_$corner.sdc
set view_budgets [port_budgets $views_dir/sdc/obv_$mode.sdc ""]
set chip_budgets [port_budgets $work_dir/chip_${mode}_$corner.sdc {head[0-9]+_}]
set mismatches {}
dict for {key values} $view_budgets {
  set chip {}
  if {[dict exists $chip_budgets $key]} {
    set chip [dict get $chip_budgets $key]
  }
  if {[llength $chip] != 2 || [lsort -unique $chip] ne [lsort -unique $values]} {
    lappend mismatches "$key view [lsort -unique $values] chip [lsort -unique $chip]"
  }
}
puts "integration: [dict size $view_budgets] port budgets in the view, [llength $mismatches] differ at the chip"
foreach mismatch [lrange $mismatches 0 9] {
  puts "integration: budget $mismatch"
}
if {[llength $mismatches]} {
  lappend faults "[llength $mismatches] port budgets differ from obv_$mode.sdc"
}

# Give the port resets' scan budget after the clk_scan edge at the block pin
# The block counts it from the register of the clock arrival view. Its bound to the
# clock-mux flops ignores clock latency, so the budget is moved by the pin's arrival and
# the register's, late for the maximum and early for the minimum, after the budgets have
# been compared with the view.
if {[llength [get_clocks -quiet chip_scan_reset]]} {
  if {![dict exists $references clk_scan]} {
    lappend faults "$arrival_file gives no arrival for clk_scan"
  } else {
    lassign [dict get $references clk_scan] early late register
    set pin_early 1e30
    set pin_late -1e30
    foreach block_pin [get_pins -of_objects [get_cells -filter "ref_name == obv" *] -filter "lib_pin_name == clk_scan"] {
      set pin_early [expr {min($pin_early, [get_property $block_pin arrival_min_rise])}]
      set pin_late [expr {max($pin_late, [get_property $block_pin arrival_max_rise])}]
    }
    foreach key [dict keys $view_budgets "input * rst_*"] {
      lassign $key direction bound port
      set value [lindex [dict get $view_budgets $key] 0]
      set shift [expr {$bound eq "max" ? $pin_late + $late : $pin_early + $early}]
      set_input_delay -clock chip_scan_reset -$bound [expr {$value + $shift}] [get_ports "head*_$port"]
      puts [format "integration: %s %s %s budget %.3f ns after the clk_scan edge (%.3f in the view)" \
        $mode $corner "$port $bound" [expr {$value + $shift}] $value]
    }
  }
}

# Collect the slack at each block pin, by head and interface
# An input is checked at the block pin, an output at the chip port behind it.
set rows [dict create]
set unconstrained {}
foreach inst [get_cells -filter "ref_name == obv" *] {
  set head [get_full_name $inst]
  foreach pin [get_pins -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    if {[string match clk_* $name] && $name ne "clk_cfg_out" || $name in $forwarded} {
      continue
    }
    if {![regexp {^(axi|tap|flt|lite|scan|rst|rate|test|clk)_} $name -> interface]} {
      set interface other
    }
    set direction [get_property $pin direction]
    set endpoint $pin
    if {$direction eq "output"} {
      set endpoint [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    }
    set key [list $head $interface $direction]
    foreach {property field} {slack_max setup slack_min hold} {
      set slack [get_property $endpoint $property]
      if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e20} {
        if {$field eq "setup"} {
          lappend unconstrained "$head/$name"
          if {[view_times $name]} {
            lappend faults "$head/$name has arcs in the view but no constraint at the chip"
          }
        }
        continue
      }
      if {![dict exists $rows $key $field] || $slack < [dict get $rows $key $field]} {
        dict set rows $key $field $slack
      }
    }
    dict incr rows_count $key
  }
}

# Write the table and stop on negative slack
set report [open $work_dir/timing_${mode}_$corner.rpt w]
puts $report [format "%-8s %-6s %-8s %-6s %-6s %6s %9s %9s" head mode corner group dir pins setup hold]
dict for {key fields} $rows {
  lassign $key head interface direction
  set setup [expr {[dict exists $fields setup] ? [format %.3f [dict get $fields setup]] : "-"}]
  set hold [expr {[dict exists $fields hold] ? [format %.3f [dict get $fields hold]] : "-"}]
  set line [format "%-8s %-6s %-8s %-6s %-6s %6d %9s %9s" $head $mode $corner $interface \
    [string range $direction 0 2] [dict get $rows_count $key] $setup $hold]
  puts $report $line
  puts "integration: $line"
  foreach field {setup hold} value [list $setup $hold] {
    if {$value ne "-" && $value < 0} {
      lappend faults "$head $interface $direction $field slack $value ns in $mode $corner"
    }
  }
}
puts $report "unconstrained: [lsort $unconstrained]"
close $report
puts "integration: [llength $unconstrained] block pins unconstrained: [lsort $unconstrained]"

# Show the worst paths
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# Report and stop on faults
foreach fault $faults {
  puts "integration: FAULT $fault"
}
if {[llength $faults]} {
  error "integration: timing check of $mode $corner failed with [llength $faults] faults"
}
puts "integration: timing check of $mode $corner passed"
