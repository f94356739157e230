# Port slack table

# Write setup and hold slack of every port, and the insertion delay of every clock port
# A dash stands for a port that has no path, or a clock that reaches nothing.
proc write_port_table {file_name {insertion {}}} {
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_property $source is_port]} {
        dict lappend clock_ports [get_full_name $source] [get_name $clock]
      }
    }
  }

  set channel [open $file_name w]
  set untimed 0
  foreach port [lsort -dictionary -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
    lassign $port name object
    set direction [get_property $object direction]
    if {$direction in {power ground}} {
      continue
    }
    if {[dict exists $clock_ports $name]} {
      set clocks [dict get $clock_ports $name]
      if {[dict exists $insertion $name]} {
        lassign [dict get $insertion $name] early late
      } else {
        lassign [port_insertion $name $direction $clocks] early late
      }
      puts $channel [format "clock %s %s %s %s" $name $direction $early $late]
      continue
    }
    set fields {}
    foreach property {slack_max slack_min} {
      set slack [get_property $object $property]
      if {$slack eq "INF" || $slack eq "" || abs($slack) > 1e20} {
        lappend fields -
      } else {
        lappend fields [format %.4f $slack]
      }
    }
    if {$fields eq {- -}} {
      incr untimed
    }
    puts $channel [format "port %s %s %s %s" $name $direction {*}$fields]
  }
  close $channel
  puts "views-check: [llength [get_ports *]] ports written to $file_name, $untimed without any path"
}

# Earliest and latest insertion of a clock port, rising edge
# An input clock is measured at its registers, a forwarded clock at its own pin.
proc port_insertion {name direction clocks} {
  if {$direction eq "output"} {
    set text [with_output_to_variable_text report_arrival -digits 4 [get_ports $name]]
    foreach clock $clocks {
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
      }
    }
    return {- -}
  }
  set clock [lindex $clocks 0]
  set text [with_output_to_variable_text report_clock_latency -clock [get_clocks $clock] -digits 4]
  set rise [string first "rise -> rise" $text]
  if {$rise >= 0 && [regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) latency} [string range $text $rise end] -> early late]} {
    return [list $early $late]
  }
  return {- -}
}

proc with_output_to_variable_text {args} {
  with_output_to_variable text $args
  return $text
}

# Write the register that each port budget counts from, with its early and late arrival
# The mode's constraints put a budget on the register clock pin near the mean arrival of
# each source clock. Each line gives the clock, its port, the arrival from that port in ns
# and the register pin.
proc write_references {file_name sdc_file label} {
  set channel [open $sdc_file]
  set sdc_text [read $channel]
  close $channel
  set clocks [lsort -unique [lmap call [regexp -all -inline {at_mean_arrival \S+\]} $sdc_text] {
    string range [lindex $call 1] 0 end-1
  }]]
  set references [open $file_name w]
  puts $references "# clock port early_ns late_ns register_pin"
  foreach clock $clocks {
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    set text [with_output_to_variable_text report_arrival -digits 6 $reference]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "$label: no arrival of $clock at [get_full_name $reference]"
    }
    set ports [lmap source [get_property [get_clocks $clock] sources] { get_full_name $source }]
    if {[llength $ports] != 1} {
      error "$label: $clock has the sources $ports, not one port"
    }
    puts $references [format "%s %s %.6f %.6f %s" $clock [lindex $ports 0] $early $late [get_full_name $reference]]
    puts [format "$label: %s budgets count from %s, early %.3f late %.3f ns" $clock [get_full_name $reference] $early $late]
  }
  close $references
  if {![llength $clocks]} {
    error "$label: $sdc_file puts no budget on a register near the mean arrival"
  }
}
