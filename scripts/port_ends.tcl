# Ends of the asynchronous inputs

source [file dirname [info script]]/../flow/settings.tcl
set mode $::env(MODE)
read_kit

# Load the routed block and its parasitics
# The flow's tool reads the database, and openroad, which sign-off times with, the DEF.
set layout $::env(LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_def $layout
} else {
  read_db $layout
}
read_spef $::env(SPEF_FILE)

# Constrain as signed off, behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Read the ports and pin patterns listed for this mode
set listed [dict create]
set channel [open $::env(ENDS_LIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line modes port late early pattern
  if {$mode in [split $modes ,]} {
    dict lappend listed $port $pattern
  }
}
close $channel
if {![dict size $listed]} {
  error "port-ends: $::env(ENDS_LIST) lists no port in $mode"
}

# Tell a register or clock gate, whose input pins carry checks, from other cells
proc has_checks {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate]} {
    return 1
  }
  foreach other [get_pins -of_objects $cell] {
    if {[get_property $other is_register_clock]} {
      return 1
    }
  }
  return 0
}

set table [open $::env(ENDS_FILE) w]
puts $table "# listed PORT PATTERN PIN, end PORT DELAY PIN ROLE BOUND CLOCK SLACK, reached PORT PIN KIND"
dict for {port patterns} $listed {
  set start [clock seconds]

  # Expand the listed pins
  foreach pattern $patterns {
    if {[string match clock:* $pattern]} {
      continue
    }
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      puts $table "listed $port $pattern -"
    }
    foreach pin $pins {
      puts $table "listed $port $pattern [get_full_name $pin]"
    }
  }

  # Keep the worst late and early path to each end
  set timed [dict create]
  foreach delay {max min} {
    set worst [dict create]
    set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {[dict exists $worst $pin] && [lindex [dict get $worst $pin] end] <= $slack} {
        continue
      }
      # Name an unclocked end's clock with a dash, which openroad gives as NULL
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
      set bound [expr {[$path is_path_delay] ? "bound" : "check"}]
      dict set worst $pin [list [$path check_role] $bound $clock $slack]
    }
    dict for {pin fields} $worst {
      lassign $fields role bound clock slack
      puts $table [format "end %s %s %s %s %s %s %.4f" $port $delay $pin $role $bound $clock $slack]
      dict set timed $pin 1
    }
    puts "port-ends: $mode $port, [dict size $worst] ends timed [dict get {max late min early} $delay]"
  }

  # List the pins that the port reaches under case analysis
  set reached 0
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name $pin]
    set kind [expr {[dict exists $timed $name] ? "timed" : [has_checks $pin] ? "register" : "logic"}]
    puts $table "reached $port $name $kind"
    incr reached
  }
  puts "port-ends: $mode $port, $reached pins reached, [expr {[clock seconds] - $start}] s"
}
close $table
