# Port timing of the Liberty view in a wrapper

source [file dirname [info script]]/../settings.tcl
source [file dirname [info script]]/port_table.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set work_dir $::env(CHECK_DIR)

# Read the cells for the drivers and the block's view at this corner
read_liberty [lindex [dict get $corner_libs $corner] 0]
read_liberty $::env(VIEW_LIB)

# Write a wrapper with the block's ports and one instance of the view
set source [open $::env(VIEW_NETLIST)]
set header {}
set declarations {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    lappend declarations $line
  } elseif {[llength $declarations]} {
    break
  } else {
    lappend header $line
  }
}
close $source
set ports [lmap declaration $declarations { string trimright [lindex $declaration end] ";" }]
set wrapper $work_dir/wrapper.v
set target [open $wrapper w]
puts $target [regsub {^module obv\M} [join $header \n] {module obv_wrapper}]
puts $target [join $declarations \n]
puts $target "\n obv u_block ("
puts $target [join [lmap port $ports { format "    .%s(%s)" $port $port }] ",\n"]
puts $target " );\nendmodule"
close $target
read_verilog $wrapper
link_design obv_wrapper
puts "views-check: wrapper with [llength $ports] ports around [file tail $::env(VIEW_LIB)]"

# Copy the mode's constraints for the wrapper
# Lines on pins inside the block have nothing to act on, since the view holds their effect.
# A bound from ports to pins inside the block is kept from the ports alone. The view's arcs
# from those ports hold the checks of the named pins and no others, as long as the bound
# names every end that the ports reach, which make port-ends checks.
# The derates stay, because the view's delay arcs are nominal while its checks carry them
# already, and a derate on cell delays leaves the checks alone. A generated clock inside
# the block is placed on the port that forwards it, divided from the pin of its source
# clock, or from the master's port where the clock passes the inner pin undivided, as
# clk_scan does in scan. Its latency comes from the view's arc to that port.
set channel [open $::env(SDC_FILE)]
set sdc_lines [split [read $channel] \n]
close $channel
set generated [dict create]
set forwarded [dict create]
set source_ports [dict create]
foreach line $sdc_lines {
  if {[regexp {^create_clock -name (\S+) .*\[get_ports (\S+)\]\s*$} $line -> name port]} {
    dict set source_ports $name $port
  }
  if {[regexp {^create_generated_clock -name (\S+) -source \[get_(ports|pins) ([^\]]+)\] -master_clock (\S+) -divide_by (\d+) \[get_(ports|pins) ([^\]]+)\]} \
         $line -> name source_kind source master divide target_kind target]} {
    dict set generated $name [dict create source_kind $source_kind source $source master $master \
      divide $divide target_kind $target_kind target $target]
    if {$source_kind eq "pins" && $target_kind eq "ports"} {
      dict set forwarded $source $target
    }
  }
}
set sdc_copy [open $work_dir/wrapper_$mode.sdc w]
set dropped 0
set narrowed 0
set placed [dict create]
foreach line $sdc_lines {
  if {[regexp {^create_generated_clock -name (\S+)} $line -> name] && [dict exists $generated $name]} {
    set clock [dict get $generated $name]
    set source [dict get $clock source]
    set master [dict get $clock master]
    set divide [dict get $clock divide]
    if {[dict get $clock source_kind] eq "pins"} {
      set inner $source
      dict for {other definition} $generated {
        if {[dict get $definition target] eq $inner} {
          set source [dict get $definition source]
          set master [dict get $definition master]
          set divide [expr {$divide * [dict get $definition divide]}]
        }
      }
      # Take the master's own port where no generated clock stands on the inner pin
      if {$source eq $inner} {
        set source [dict get $source_ports $master]
      }
    }
    set port [dict get $clock target]
    if {[dict get $clock target_kind] eq "pins"} {
      if {![dict exists $forwarded $port]} {
        puts $sdc_copy "# left out: $line"
        incr dropped
        continue
      }
      set port [dict get $forwarded $port]
    }
    set add [expr {[dict exists $placed $port] ? "-add " : ""}]
    dict set placed $port 1
    puts $sdc_copy "create_generated_clock -name $name -source \[get_ports $source\] -master_clock $master -divide_by $divide $add\[get_ports $port\]"
  } elseif {[regexp {^set_max_delay .*-from \[get_ports } $line]
            && [regsub { -(rise_|fall_)?to \[get_pins (\{[^\}]*\}|[^\]]*)\]} $line {} bound]
            && ![string match {*get_pins*} $bound]} {
    puts $sdc_copy $bound
    incr narrowed
  } elseif {[string match {*get_pins*} $line] || [string match {source *} $line]} {
    puts $sdc_copy "# left out: $line"
    incr dropped
  } else {
    puts $sdc_copy $line
  }
}
close $sdc_copy
puts "views-check: [llength $sdc_lines] lines of $::env(SDC_FILE), $dropped left out and $narrowed bounds kept from\
  their ports alone in wrapper_$mode.sdc"

# Move each budget by the arrival at the block's reference pin
# An input delay counts from the pin's late arrival for setup and its early arrival for
# hold. An output delay counts from the early arrival for setup and the late one for hold.
set reference [dict create]
set channel [open $work_dir/block_${mode}_$corner.references]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line clock port early late
  dict set reference $clock [dict create early $early late $late]
}
close $channel

proc at_mean_arrival {clock} {
  if {![dict exists $::reference $clock]} {
    error "views-check: the block gave no reference arrival for $clock"
  }
  return [list -clock $clock -reference_pin mean:$clock]
}

rename ::set_input_delay ::views_check_set_input_delay
rename ::set_output_delay ::views_check_set_output_delay
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc port_delay {direction words} {
  set flags {}
  set positional {}
  set clock ""
  set bounds {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-reference_pin" && [string match mean:* [lindex $words $index+1]]} {
      set clock [string range [lindex $words [incr index]] 5 end]
    } elseif {$word in {-clock -reference_pin}} {
      lappend flags $word [lindex $words [incr index]]
    } elseif {$word in {-max -min}} {
      lappend bounds [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }
  lassign $positional delay objects
  if {$clock eq ""} {
    set bound_flags [lmap bound $bounds { string cat - $bound }]
    return [views_check_set_${direction}_delay {*}$flags {*}$bound_flags $delay $objects]
  }
  if {![llength $bounds]} {
    set bounds {max min}
  }
  set arrival [dict get $::reference $clock]
  foreach bound $bounds {
    set side [dict get {input,max late input,min early output,max early output,min late} $direction,$bound]
    set shift [dict get $arrival $side]
    set moved [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
    views_check_set_${direction}_delay {*}$flags -$bound $moved $objects
  }
}

# Constrain the wrapper
read_sdc $work_dir/wrapper_$mode.sdc
set_propagated_clock [all_clocks]

# Read the insertion of each clock pin from the view, at a sharp edge
# The timer does not report the view's clock tree paths as latency, and an output clock
# without a timing group has no insertion at all.
set channel [open $::env(VIEW_LIB)]
set lib_text [read $channel]
close $channel
set insertion [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set start [string first "pin(\"$name\") \{" $lib_text]
    set end [string first "pin(" $lib_text [expr {$start + 1}]]
    set group [expr {$start < 0 ? "" : [string range $lib_text $start [expr {$end < 0 ? "end" : $end}]]}]
    if {[get_property $source direction] eq "output"} {
      if {![string match "*timing()*" $group]} {
        dict set insertion $name {- -}
      }
      continue
    }
    set times {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {[regexp "timing_type : $type;\[^\}\]*?values\\(\"(\[-0-9.eE+\]+)\[,\"\]" $group -> value]} {
        lappend times [format %.4f $value]
      } else {
        lappend times -
      }
    }
    dict set insertion $name $times
  }
}

# Write the port table
write_port_table $work_dir/model_${mode}_$corner.ports $insertion
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end
