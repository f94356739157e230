# Timing repair on the routed design

source [file dirname [info script]]/settings.tcl
read_kit_corners
# Each round starts from the last routed database
# The repair sizes and buffers on estimated wires for the nets it changes, and a resized
# driver can lose hold slack that only the routed extraction shows, so make runs two rounds
# of repair and a last round that only mends what the second left.
set eco_from $build_dir/$::env(ECO_FROM)
set eco_to $build_dir/$::env(ECO_TO)
read_db $eco_from.odb
set ::clock_tree_built 1
read_routed_modes ${eco_to}_before
set_kit_wire_rc
set_dont_use $dont_use_cells

set block [ord::get_db_block]

set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators

# Note every cell's master and place, and every net's pins
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}

# Repair slew, capacitance, setup and hold on the extracted wires
# Only misses are repaired here, so the margins are small. Detailed routing of the
# new cells adds little, because each of them sits beside the pins it drives.
global_route -start_incremental

# Trim the duty cycle at the root muxes
# Each clock mux ends in a weak NAND2 level whose falling arc mirrors the clock gate's early
# falling edge (see the clock notes), by an amount that grows with the load on the mux
# output: the tree's root buffer and the wire to it, which the tree builder places anew in
# every layout. On be22 the core root buffer, an sg13g2_buf_16 (15.9 fF) on 29 um of wire,
# left clk_core's low phase 12 ps under half the period at the slow corner, and the cfg
# root buffer, 82 um from its mux, left clk_cfg_out's 45 ps under. In the rounds that the
# settings name, each root buffer takes the size, and its input the number of load cells,
# that leave the smallest distortion at both corners on the ends that the root feeds. The
# sizes are timed on the extracted wires, with the ports driven as the gate-level
# mode-switch run's delays assume and no mode's case analysis, since those delays carry
# both inputs' arcs of each NAND2. A new load cell has no routed wire yet: it counts with
# its input capacitance and an estimate of its wire, at the slope that the two sizes give.
# The changed nets are routed again, which left clk_core 6 ps from the estimate on a trial
# of be23, so the last round trims once more on the routed wires, where that gains.
proc duty_edge_arrival {pin rise_fall scene clock} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $rise_fall max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {[lindex $tag 1] ne $scene || [lindex $tag 3] ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

# High phase less half the period (ps) at one end, in one corner
proc duty_distortion {end corner} {
  lassign $end name pin_name clock from_fall
  set clock_name duty_$clock
  if {[string first / $pin_name] >= 0} {
    set pin [get_pins $pin_name]
  } else {
    set pin [sta::find_pin $pin_name]
  }
  set rise [duty_edge_arrival $pin rise duty_$corner $clock_name]
  set fall [duty_edge_arrival $pin fall duty_$corner $clock_name]
  if {$rise eq "" || $fall eq ""} {
    error "eco: duty trim found no arrival of $clock_name at $pin_name in the $corner corner"
  }
  set half [expr {$from_fall ? [dict get $::duty_trim_sources $clock] / 2.0 : 0.0}]
  return [expr {($fall - $half - $rise) * 1000.0}]
}

proc input_capacitance {master pin_name} {
  set port [lindex [get_lib_pins */$master/$pin_name] 0]
  if {$port eq ""} {
    error "eco: no Liberty pin $master/$pin_name"
  }
  return [expr {[get_property $port capacitance] * 1000.0}]
}

# Free sites for a cell near another, as {x y orient wire_um}
# A site counts where the cell fits in its row without touching another cell or a placement
# blockage, inside the region of the other cell's group or, with no group, outside every
# region. The wire is the length by which the cell's centre lies outside the box of the
# net's pins, which the routed net grows by at least. Sites that add the least wire come
# first, and the nearest to the other cell among them.
proc free_places_near {inst master count reach net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {round($reach * $dbu)}]
  lassign [$inst getLocation] x0 y0
  set width [$master getWidth]
  set window [list [expr {$x0 - $span}] [expr {$y0 - $span}] [expr {$x0 + $span}] [expr {$y0 + $span}]]
  set inside {}
  set outside {}
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      lappend inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend outside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set taken {}
  foreach other [$block getInsts] {
    set box [$other getBBox]
    if {[$box xMax] > [lindex $window 0] && [$box xMin] < [lindex $window 2]
        && [$box yMax] > [lindex $window 1] && [$box yMin] < [lindex $window 3]} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pins_x {}
  set pins_y {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$found} {
      lappend pins_x $pin_x
      lappend pins_y $pin_y
    }
  }
  set net_x0 [tcl::mathfunc::min {*}$pins_x]
  set net_x1 [tcl::mathfunc::max {*}$pins_x]
  set net_y0 [tcl::mathfunc::min {*}$pins_y]
  set net_y1 [tcl::mathfunc::max {*}$pins_y]
  set height [$master getHeight]
  set places {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set row_top [$row_box yMax]
    if {$row_top <= [lindex $window 1] || $row_y >= [lindex $window 3]} {
      continue
    }
    set site_width [$row getSpacing]
    lassign [$row getOrigin] row_x -
    set first [expr {max(0, ($x0 - $span - $row_x) / $site_width)}]
    set last [expr {min([$row getSiteCount] - 1, ($x0 + $span - $row_x) / $site_width)}]
    for {set site $first} {$site <= $last} {incr site} {
      set x [expr {$row_x + $site * $site_width}]
      set box [list $x $row_y [expr {$x + $width}] $row_top]
      if {[lindex $box 2] > [$row_box xMax]} {
        continue
      }
      set fits 1
      foreach other $taken {
        if {[lindex $other 0] < [lindex $box 2] && [lindex $other 2] > [lindex $box 0]
            && [lindex $other 1] < [lindex $box 3] && [lindex $other 3] > [lindex $box 1]} {
          set fits 0
          break
        }
      }
      if {$fits && [llength $inside]} {
        set fits 0
        foreach region_box $inside {
          if {[lindex $box 0] >= [lindex $region_box 0] && [lindex $box 2] <= [lindex $region_box 2]
              && [lindex $box 1] >= [lindex $region_box 1] && [lindex $box 3] <= [lindex $region_box 3]} {
            set fits 1
          }
        }
      }
      foreach region_box $outside {
        if {$fits && [lindex $region_box 0] < [lindex $box 2] && [lindex $region_box 2] > [lindex $box 0]
            && [lindex $region_box 1] < [lindex $box 3] && [lindex $region_box 3] > [lindex $box 1]} {
          set fits 0
        }
      }
      if {$fits} {
        set centre_x [expr {$x + $width / 2}]
        set centre_y [expr {$row_y + $height / 2}]
        set wire [expr {double(max(0, $net_x0 - $centre_x, $centre_x - $net_x1)
                               + max(0, $net_y0 - $centre_y, $centre_y - $net_y1)) / $dbu}]
        set distance [expr {double(abs($x - $x0) + abs($row_y - $y0)) / $dbu}]
        lappend places [list $x $row_y [$row getOrient] $wire $distance]
      }
    }
  }
  set chosen {}
  foreach place [lsort -real -index 3 [lsort -real -index 4 $places]] {
    if {[llength $chosen] >= $count} {
      break
    }
    lassign $place x y
    set clear 1
    foreach other $chosen {
      if {[lindex $other 1] == $y && abs([lindex $other 0] - $x) < $width} {
        set clear 0
      }
    }
    if {$clear} {
      lappend chosen $place
    }
  }
  return $chosen
}

# Capacitance of a Metal2 wire (fF per um), as the kit's technology LEF gives it
proc metal2_capacitance {} {
  set values [dict get [kit_layer_rc] Metal2]
  set layer [[ord::get_db_tech] findLayer Metal2]
  set width [expr {double([$layer getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
  return [expr {([dict get $values setCapacitance] * $width + 2 * [dict get $values setEdgeCapacitance]) * 1000.0}]
}

set duty_loads {}
if {$::env(ECO_TO) in $duty_trim_rounds} {
  set duty_sdc ${eco_to}_duty.sdc
  set sdc [open $duty_sdc w]
  puts $sdc "# Clocks and drivers of the duty-cycle trim, written by flow/eco.tcl"
  foreach {clock period} $duty_trim_sources {
    puts $sdc "create_clock -name duty_$clock -period $period \[get_ports $clock\]"
  }
  puts $sdc "set_propagated_clock \[all_clocks\]"
  puts $sdc "set_driving_cell -lib_cell $duty_trim_driver -pin X \[all_inputs\]"
  puts $sdc "set_load $duty_trim_output_load \[all_outputs\]"
  puts $sdc "# Arrivals only: no check of this mode may reach the repair"
  puts $sdc "set_false_path -to \[all_clocks\]"
  close $sdc
  read_sdc -mode duty $duty_sdc
  define_scene duty_slow -mode duty -liberty $slow_libs -spef slow
  define_scene duty_fast -mode duty -liberty $fast_libs -spef fast

  set load_master [[ord::get_db] findMaster $duty_trim_load]
  set load_capacitance [input_capacitance $duty_trim_load A]
  set wire_capacitance [metal2_capacitance]
  puts [format "eco: duty trim counts %.2f fF for each load cell and %.3f fF per um of Metal2" \
    $load_capacitance $wire_capacitance]
  dict for {mux ends} $duty_trim_roots {
    set mux_inst [$block findInst $mux]
    if {$mux_inst eq "NULL"} {
      error "eco: duty trim finds no $mux"
    }
    set net [[output_of $mux_inst] getNet]
    set root ""
    set present {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [string match clkbuf_* $name]} {
        lappend root [$iterm getInst]
      } elseif {[string match duty_load_* $name]} {
        lappend present $name
      }
    }
    if {[llength $root] != 1} {
      error "eco: duty trim finds [llength $root] tree buffers on [$net getName], the output of $mux"
    }
    set present [lsort -dictionary $present]
    set first_master [[$root getMaster] getName]

    # Time each size at both corners, with the load cells that the net has
    set timed [dict create]
    foreach master $duty_trim_buffers {
      replace_cell $root $master
      foreach end $ends {
        foreach corner {slow fast} {
          dict set timed $master [lindex $end 0] $corner [duty_distortion $end $corner]
        }
      }
    }

    # Choose the size and the number of load cells
    # New load cells go on free sites near the root buffer, and each counts with its input
    # and the Metal2 wire by which it lies outside the box of the net's pins, at the
    # corner's extraction scale; a load cell taken off counts with its input alone. The net
    # is routed again after any change, so a later round changes it only for a gain.
    set best ""
    set candidates [concat [list $first_master] [lsearch -all -inline -not -exact $duty_trim_buffers $first_master]]
    foreach master $candidates {
      set index [lsearch -exact $duty_trim_buffers $master]
      set other [lindex $duty_trim_buffers [expr {$index == [llength $duty_trim_buffers] - 1 ? $index - 1 : $index + 1}]]
      set span [expr {[input_capacitance $other A] - [input_capacitance $master A]}]
      replace_cell $root $master
      set places [free_places_near $root $load_master [expr {$duty_trim_max_loads - [llength $present]}] \
                    $duty_trim_reach $net]
      for {set loads 0} {$loads <= [llength $present] + [llength $places]} {incr loads} {
        set worst 0.0
        set figures {}
        foreach end $ends {
          set name [lindex $end 0]
          foreach corner {slow fast} {
            set added [expr {-max(0, [llength $present] - $loads) * $load_capacitance}]
            foreach place [lrange $places 0 [expr {$loads - [llength $present] - 1}]] {
              set added [expr {$added + $load_capacitance
                               + $wire_capacitance * [lindex $place 3] * [dict get $extraction_scale $corner]}]
            }
            set here [dict get $timed $master $name $corner]
            set slope [expr {([dict get $timed $other $name $corner] - $here) / $span}]
            set value [expr {$here + $added * $slope}]
            lappend figures [format "%s %s %+.1f" $name $corner $value]
            set worst [expr {max($worst, abs($value))}]
          }
        }
        puts [format "eco: duty trim %s: %s with %d load cells, %s ps" $mux $master $loads [join $figures ", "]]
        if {$master eq $first_master && $loads == [llength $present]} {
          set now $worst
          set gain [expr {$::env(ECO_TO) eq [lindex $duty_trim_rounds 0] ? 0.0 : $duty_trim_gain}]
          if {$best eq "" || $worst - $gain < [lindex $best 2] - 1e-6} {
            set best [list $master $loads [expr {$worst - $gain}]]
          }
        } elseif {$best eq "" || $worst < [lindex $best 2] - 1e-6} {
          set best [list $master $loads $worst]
        }
      }
    }
    lassign $best master loads
    replace_cell $root $master
    set places [free_places_near $root $load_master [expr {$duty_trim_max_loads - [llength $present]}] \
                  $duty_trim_reach $net]
    set group [$root getGroup]
    foreach name [lrange $present $loads end] {
      odb::dbInst_destroy [$block findInst $name]
    }
    for {set index [llength $present]} {$index < $loads} {incr index} {
      lassign [lindex $places [expr {$index - [llength $present]}]] x y orient
      set load [odb::dbInst_create $block $load_master duty_load_[$root getName]_$index]
      $load setOrient $orient
      $load setLocation $x $y
      $load setPlacementStatus LOCKED
      if {$group ne "NULL"} {
        $group addInst $load
      }
      [$load findITerm A] connect $net
      lappend duty_loads $load
    }
    puts [format "eco: duty trim %s: now %.1f ps; root buffer %s %s %s, %d load cells (%d before)" $mux $now \
      [$root getName] [expr {$master eq $first_master ? "kept as" : "from $first_master to"}] $master $loads \
      [llength $present]]
  }
}

# Speed up the latest branches of the core tree
# The tree builder balances on straight wires, but the branch nets that cross the south
# SRAM rows route round them at 2.2 to 2.6 times their span, and on be10 the leaves behind
# them came 0.63 ns after the earliest. On the extracted wires, every buffer above the
# leaves in the late band that drives no earlier leaf takes the next size, in the rounds
# that the settings name.
proc clock_arrival {pin clock_name} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark] || $clock ne $clock_name} {
        continue
      }
      set time [expr {[$path arrival] * 1e9}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  return $latest
}

proc core_leaf_arrivals {core_root} {
  set leaf_arrivals [dict create]
  foreach net [leaf_nets $core_root] {
    dict set leaf_arrivals [$net getName] ""
  }
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    if {![dict exists $leaf_arrivals $net_name]} {
      continue
    }
    set time [clock_arrival $pin $::late_branch_clock]
    set known [dict get $leaf_arrivals $net_name]
    if {$time ne "" && ($known eq "" || $time > $known)} {
      dict set leaf_arrivals $net_name $time
    }
  }
  return $leaf_arrivals
}

proc latest_arrival {leaf_arrivals} {
  return [lindex [lsort -real [lsearch -all -inline -not [dict values $leaf_arrivals] {}]] end]
}

# Size the late branches in the first round only
# A sized buffer loads its driver more, legalization moves it and its neighbours, and the
# nets around it are routed again. On be17's trial layout the second round sized 35
# buffers, which read 25 ps earlier on the old wires, and its latest leaf came 0.18 ns
# later once routed, past 3.0 ns. Undoing them in the next round left the new wires and
# made it later still (be18). The first round's sizing took the latest leaf from 2.991 to
# 2.896 ns once routed (be20). A sizing that makes the latest leaf later even on the old
# wires is undone at once.
if {[dict exists $late_branch_rounds $::env(ECO_TO)]} {
  set late_branch_band [dict get $late_branch_rounds $::env(ECO_TO)]
  set core_root [[output_of [$block findInst [lindex [dict get $clock_roots core] 0]]] getNet]
  set leaf_arrivals [core_leaf_arrivals $core_root]
  set latest [latest_arrival $leaf_arrivals]
  set times [lsort -real [lsearch -all -inline -not [dict values $leaf_arrivals] {}]]
  set late [dict create]
  set early [dict create]
  dict for {net_name time} $leaf_arrivals {
    if {$time eq ""} {
      continue
    }
    set inst [[driver_of [$block findNet $net_name]] getInst]
    set band [expr {$time >= $latest - $late_branch_band ? "late" : "early"}]
    while {$inst ne "NULL" && [is_repeater $inst]} {
      dict set $band [$inst getName] $inst
      set upper [driver_of [[$inst findITerm A] getNet]]
      set inst [expr {$upper eq "NULL" ? "NULL" : [$upper getInst]}]
    }
  }
  set late_masters [dict create]
  foreach {from to} $late_branch_sizes {
    dict set late_masters $from [[ord::get_db] findMaster $to]
  }
  set swapped {}
  dict for {name inst} $late {
    set master [$inst getMaster]
    if {![dict exists $early $name] && [string match clkbuf_* $name] && [dict exists $late_masters [$master getName]]} {
      $inst swapMaster [dict get $late_masters [$master getName]]
      lappend swapped $name [$master getName]
    }
  }
  set latest_sized [latest_arrival [core_leaf_arrivals $core_root]]
  if {$latest_sized ne "" && $latest_sized < $latest} {
    puts [format "eco: core leaves from %.3f to %.3f ns, %d late-branch buffers sized up, latest then %.3f ns" \
      [lindex $times 0] $latest [expr {[llength $swapped] / 2}] $latest_sized]
  } else {
    foreach {name master_name} $swapped {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
    }
    puts [format "eco: core leaves from %.3f to %.3f ns, sizing %d late-branch buffers gave %s ns, undone" \
      [lindex $times 0] $latest [expr {[llength $swapped] / 2}] $latest_sized]
  }
}

# Size up the leaves that carry an SRAM clock pin far from their buffer
# The tree step hangs each SRAM clock pin on the nearest leaf with room on its pin side,
# which for the east SRAMs of a stack can be 430 to 590 um away. On be20 such a leaf,
# an sg13g2_buf_4 with seven predictor registers and 1 mm of wire to u_l0_b2, reached
# 173.5 ps of clock slew at its registers at the typical corner, over the 150 ps limit.
# In the last round each such buffer takes the strongest tree buffer.
if {$::env(ECO_TO) eq "eco"} {
  set sram_leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
  set sized 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name $sram_clock_pins {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL"} {
        continue
      }
      set buffer [$driver getInst]
      if {![string match clkbuf_* [$buffer getName]] || [[$buffer getMaster] getName] eq $sram_leaf_buffer} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {double(abs($pin_x - $buffer_x) + abs($pin_y - $buffer_y)) / [$block getDbUnitsPerMicron]}]
      if {$distance <= $leaf_reach} {
        continue
      }
      puts [format "eco: %s (%s) drives %s/%s %.0f um away, sized to %s" [$buffer getName] \
        [[$buffer getMaster] getName] [$inst getName] $pin_name $distance $sram_leaf_buffer]
      $buffer swapMaster $sram_leaf_master
      incr sized
    }
  }
  puts "eco: $sized SRAM clock leaves sized up"
}

# Thin the repeater strings on late reset paths
# Repair times no recovery check, so the scan-mode reset paths into the clock muxes'
# flops keep the strings that slew repair leaves, a repeater about every 150 um. On be7
# rst_cfg_n reached u_clkmux_core.select_b_q through 16 cells and missed recovery by
# 0.20 ns at sign-off. Every second repeater of a string is taken out, where the one
# before it is a repeater too, and every small repeater left on the path is sized up.
# The paths are chosen on the extracted wires, before repair puts estimates on the nets
# that it changes, since the estimates miss the detours round the SRAMs.
proc is_repeater_name {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set master_name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master_name] && [llength [[[$inst findITerm X] getNet] getITerms]] == 2}]
}

set thinned {}
set sized {}
foreach path [find_timing_paths -path_delay max -scenes scan_slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin] {
  set pin_names [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  if {![string match */RESET_B [lindex $pin_names end]]} {
    continue
  }
  set previous_repeater 0
  set path_cells {}
  foreach pin_name $pin_names {
    set cell_name [file dirname $pin_name]
    if {$cell_name eq "." || [lindex $path_cells end] eq $cell_name} {
      continue
    }
    lappend path_cells $cell_name
  }
  foreach cell_name $path_cells {
    set inst [$block findInst $cell_name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
        && $cell_name ni $sized} {
      lappend sized $cell_name
    }
    if {![is_repeater_name $cell_name]} {
      set previous_repeater 0
      continue
    }
    if {$previous_repeater && $cell_name ni $thinned} {
      lappend thinned $cell_name
      set sized [lsearch -all -inline -not -exact $sized $cell_name]
      set previous_repeater 0
    } else {
      set previous_repeater 1
    }
  }
}
if {[llength $thinned]} {
  remove_buffers {*}$thinned
}
set strong_master [[ord::get_db] findMaster $reset_string_buffer]
foreach cell_name $sized {
  set inst [$block findInst $cell_name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    $inst swapMaster $strong_master
  }
}
puts "eco: [llength $thinned] repeaters taken off late reset paths, [llength $sized] sized up"

# Mend the hold misses that repair leaves
# Hold repair can leave a few ends unmended (RSZ-0064): on the release build one SRAM data
# pin kept -0.050 ns at the fast corner, because the repair's estimate of the wire it
# changed read that end as mended. Each register or macro pin under the mend slack on the
# extracted wires gets a delay cell of its own ahead of it, where its setup slack has room.
set all_scenes [concat {*}[lmap mode $timing_modes {list ${mode}_slow ${mode}_fast}]]
set mended {}
foreach path [find_timing_paths -path_delay min -scenes $all_scenes -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_mend_slack] {
  set pin_name [get_full_name [get_property [lindex [get_property $path points] end] pin]]
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins] || $pin_name in $mended} {
    continue
  }
  set setup_slack [get_property $pins slack_max]
  if {$setup_slack eq "" || $setup_slack < $hold_mend_setup_room} {
    puts "eco: hold miss at $pin_name left, setup slack $setup_slack"
    continue
  }
  insert_buffer -buffer_cell $hold_mend_cell -load_pins $pin_name -buffer_name hold_mend -net_name hold_mend
  lappend mended $pin_name
  puts [format "eco: hold miss at %s (%.3f ns) mended with %s" $pin_name [get_property $path slack] $hold_mend_cell]
}

# Open the scan-enable nets that miss the slew limit to repair, in the last round
# The scan-enable tree is kept as placement built it, so repair passes its nets by, and a
# net of it that the router leads round an SRAM row can miss the slew limit at its far
# loads. On be24 fanout_tree_net_3013 took 7.9 mm round the south SRAM row (5.0 mm on
# be23) and reached 2.93 ns of slew at two of its loads against 2.51 ns at the slow corner;
# a stronger driver alone left 2.64 ns. Each such net, timed on the extracted wires, is
# released for repair_design, which buffers it, and kept again after.
if {!$::env(ECO_REPAIR)} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set opened {}
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> inst_name pin_name slack]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    if {[$net isDoNotTouch] && [lsearch -exact $opened $net] < 0} {
      $net setDoNotTouch 0
      lappend opened $net
      puts "eco: [$net getName] misses the slew limit at $inst_name/$pin_name by [expr {-$slack}] ns, opened to repair"
    }
  }
  if {[llength $opened]} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    foreach net $opened {
      $net setDoNotTouch 1
    }
  }
  puts "eco: [llength $opened] kept nets opened to repair for slew"
}

# Repair, except in the last round
# The last round only thins reset strings and mends hold misses on the extracted wires of
# the round before, because each repair round changes wires that only the next extraction
# judges.
if {$::env(ECO_REPAIR)} {
  protect_scan_enable_tree
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Legalize the new and resized cells around the others, which stay where they are
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst [concat $held $duty_loads] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed or whose cells moved or changed
set changed_cells 0
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set moved [$net getName] 1
      }
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $moved $name] || ![dict exists $nets_before $name]
      || [dict get $nets_before $name] ne [net_pins $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "eco: $changed_cells cells new, resized or moved, $rerouted nets to route again"

# Route the changed nets
# The incremental router can leave a few gcell edges over capacity in the channels beside
# the macros, where free tracks remain. The detailed router then finds its own way, so the
# report is kept for the routed check and the stage goes on.
space_clock_nets
set congestion_report ${eco_to}_congestion.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  puts "eco: global routing left overflow, see $congestion_report"
}
detailed_route -output_drc ${eco_to}_drc.rpt \
  -bottom_routing_layer $signal_min_layer \
  -top_routing_layer $signal_max_layer \
  -verbose 1

# Check antennas and repair what the router left
set antenna_violations [check_antennas -report_file ${eco_to}_antenna.rpt]
puts "eco: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc ${eco_to}_drc.rpt \
    -bottom_routing_layer $signal_min_layer \
    -top_routing_layer $signal_max_layer \
    -verbose 1
  set antenna_violations [check_antennas -report_file ${eco_to}_antenna.rpt]
  puts "eco: $antenna_violations antenna violations after repair"
}

write_db $eco_to.odb
write_def $eco_to.def
