# Clock skew and insertion delay

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set result_dir $::env(CLOCK_DIR)
set modes {func_a func_b scan}
set corners {slow fast}
set skew_target 0.6
set insertion_target 3.0

# Domains of each mode, as the clock that reaches the tree behind each test mux
set tree_roots {
  core  u_clocks.u_test_core.u_cell
  pixel u_clocks.u_test_pix.u_cell
  cfg   u_clocks.u_test_cfg.u_cell
}
set domain_clocks {
  func_a {core clk_core_a pixel clk_pix_a cfg clk_cfg}
  func_b {core clk_core_b pixel clk_pix_b cfg clk_cfg}
  scan   {core clk_scan pixel clk_scan cfg clk_scan scan clk_scan}
}

# Print the table of every session and judge it
# Each row is mode, corner, domain, clock, sinks, earliest, latest and skew in ns.
proc summarize {} {
  set failures 0
  puts [format "%-7s %-5s %-6s %-11s %6s %9s %9s %8s  %s" mode corner domain clock sinks "min (ns)" "max (ns)" "skew" result]
  foreach mode $::modes {
    foreach corner $::corners {
      set file $::result_dir/clock_${mode}_$corner.txt
      if {![file exists $file]} {
        puts "clock_report: no result for $mode at the $corner corner"
        incr failures
        continue
      }
      set channel [open $file]
      set rows [split [string trim [read $channel]] "\n"]
      close $channel
      foreach domain [dict keys [dict get $::domain_clocks $mode]] {
        set row [lsearch -inline -index 2 $rows $domain]
        if {$row eq ""} {
          puts "clock_report: no $domain domain in $mode at the $corner corner"
          incr failures
          continue
        }
        lassign $row row_mode row_corner row_domain clock sinks earliest latest skew
        set result pass
        if {$sinks == 0 || $skew > $::skew_target || $latest > $::insertion_target} {
          set result FAIL
          incr failures
        }
        puts [format "%-7s %-5s %-6s %-11s %6d %9.3f %9.3f %8.3f  %s" $mode $corner $domain $clock $sinks \
          $earliest $latest $skew $result]
      }
    }
  }
  puts "clock_report: targets skew $::skew_target ns, insertion $::insertion_target ns"
  if {$failures} {
    puts "clock_report: FAIL ($failures)"
    exit 1
  }
  puts "clock_report: PASS"
  exit 0
}

if {[info exists ::env(CLOCK_SUMMARY)]} {
  summarize
}

# Read the layout at one corner
set mode $::env(MODE)
set corner $::env(CORNER)
puts "clock_report: $mode at the $corner corner from $::env(CLOCK_DEF)"
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_1p.lef
read_lef $kit_dir/sg13g2_sram/lef/$sram_2p.lef
set library_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
# Time the cells with the flow platform's Liberty, which sign-off reads too
read_liberty $platform_dir/lib/sg13g2_stdcell_$library_corner.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_1p}_$sram_corner.lib
read_liberty $kit_dir/sg13g2_sram/lib/${sram_2p}_$sram_corner.lib
read_def $::env(CLOCK_DEF)

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Read the routed parasitics that sign-off times this corner with, or estimate from the placement
# The routed stages write the kit's nominal extraction with its capacitance scaled as
# sign-off scales it, 1.12 at the slow corner and 0.88 at the fast one. The scale stands in
# the file's C_UNIT line, so that line is checked against the flow's settings first.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
  if {$spef eq "" || ![file exists $spef] || [file size $spef] == 0} {
    puts "clock_report: FAIL, no parasitics in $spef"
    exit 1
  }

  # Check the capacitance scale of the SPEF
  # The flow's settings are read as text, since sourcing them would set the thread count.
  set channel [open flow/settings.tcl]
  set settings [read $channel]
  close $channel
  if {![regexp {\nset extraction_scale \{([^\}]*)\}} $settings -> scales] || ![dict exists $scales $corner]} {
    puts "clock_report: FAIL, no extraction scale for the $corner corner in flow/settings.tcl"
    exit 1
  }
  set scale [dict get $scales $corner]
  set channel [open $spef]
  set unit ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit] || [regexp {^\*D_NET} $line]} {
      break
    }
  }
  close $channel
  if {$unit eq "" || abs($unit - $scale) > 1e-6} {
    puts "clock_report: FAIL, $spef has C_UNIT '$unit' PF where the $corner corner takes $scale"
    exit 1
  }
  read_spef $spef

  # Check that every loaded net was annotated
  # The timer also lists drivers without a load, such as the spare cells and unread inputs,
  # which carry no wire to extract, so each listed driver's net is searched for a load.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "clock_report: FAIL, no annotation report for $spef"
    exit 1
  }
  set unannotated {}
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$section ne "unannotated" || $name eq ""} {
      continue
    }
    if {[set pin [get_pins -quiet $name]] ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[set port [get_ports -quiet $name]] ne ""} {
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      lappend unannotated $name
      continue
    }
    set loads 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
      }
    }
    if {$loads} {
      lappend unannotated $name
    }
  }
  puts "clock_report: $listed drivers without parasitics, [expr {$listed - [llength $unannotated]}] of them without a load"
  if {[llength $unannotated] || $partial} {
    foreach name [lrange $unannotated 0 19] {
      puts "clock_report: no parasitics on the net of $name"
    }
    puts "clock_report: FAIL, $spef leaves [llength $unannotated] loaded nets unannotated and $partial in part"
    exit 1
  }
  puts "clock_report: parasitics of $spef, capacitance scaled by $scale, every loaded net annotated"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "clock_report: parasitics estimated from the placement"
}
report_worst_slack -max

# Collect the clock pins behind each tree root
# The search passes repeaters and clock gates. A sink whose cell drives a test mux (the
# divider) makes a clock and is no register of the tree. Pins, not cells, belong to a tree,
# since a FIFO macro is clocked from two. A test mux is the group of cells around its output
# cell.
set root_muxes {}
foreach {domain name} $tree_roots {
  lappend root_muxes [file rootname $name]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc drives_root {inst} {
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[file rootname [[$iterm getInst] getName]] in $::root_muxes} {
      return 1
    }
  }
  return 0
}
foreach {domain name} $tree_roots {
  set nets [list [[output_iterm [$block findInst $name]] getNet]]
  set members($domain) {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name] \
          || [string match sg13g2_slgcp_* $master_name]} {
        lappend nets [[output_iterm $inst] getNet]
      } elseif {![drives_root $inst]} {
        dict set members($domain) [$inst getName]/[[$iterm getMTerm] getName] 1
      }
    }
  }
  puts "clock_report: $domain tree has [dict size $members($domain)] sinks"
}

# Measure the latency of a rising clock pin, from the clock's own edge at the block pin
proc pin_latency {pin clock_name} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark] || $clock ne $clock_name} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$mark eq "v"} {
      set time [expr {$time - [get_property [get_clocks $clock] period] / 2.0}]
    }
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Measure every domain of the mode
set output [open $result_dir/clock_${mode}_$corner.txt w]
dict for {domain clock_name} [dict get $domain_clocks $mode] {
  set sources [expr {$domain eq "scan" ? {core pixel cfg} : [list $domain]}]
  set times {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set member 0
    foreach source $sources {
      if {[dict exists $members($source) $pin_name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    set time [pin_latency $pin $clock_name]
    if {$time ne ""} {
      lappend times [list $time [get_full_name $pin]]
    }
  }
  if {[llength $times]} {
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest earliest_pin
    lassign [lindex $times end] latest latest_pin
    puts [format "clock_report: %s earliest %.3f at %s, latest %.3f at %s" $domain $earliest $earliest_pin \
      $latest $latest_pin]
  } else {
    set earliest 0.0
    set latest 0.0
  }
  set line [format "%s %s %s %s %d %.3f %.3f %.3f" $mode $corner $domain $clock_name [llength $times] \
    $earliest $latest [expr {$latest - $earliest}]]
  puts $output $line
  puts "clock_report: $line"
}
close $output
