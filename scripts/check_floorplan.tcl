# Floorplan check

source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

set floorplan_def $::env(FLOORPLAN_DEF)
set placed_def $::env(PLACED_DEF)
set failures 0

# Report one check
proc report {name passed detail} {
  global failures
  if {$passed} {
    puts [format "check %-22s PASS  %s" $name $detail]
  } else {
    puts [format "check %-22s FAIL  %s" $name $detail]
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Load the placed design
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height / 1e6}]

# Check utilization at the floorplan
# The floorplan DEF holds the scan-inserted netlist before placement adds buffers, so its
# components are counted from the text.
set instance_area 0.0
set in_components 0
set def_file [open $floorplan_def]
while {[gets $def_file line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    set instance_area [expr {$instance_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
close $def_file
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_size * $keepout_size}]
set utilization [expr {100.0 * $instance_area / $core_area}]
report utilization [expr {abs($utilization - 100.0 * $target_utilization) <= 1.0}] \
  [format "%.2f%% of the core less the keep-out at the floorplan (target %.0f%% +/- 1)" $utilization [expr {100.0 * $target_utilization}]]

# Check the outline
report die_area [expr {$die_area < 7.0}] [format "%.3f mm2 (%.2f x %.2f um), limit 7 mm2" $die_area $die_width $die_height]
set aspect [expr {$die_width / $die_height}]
report die_aspect [expr {abs($aspect - 1.5) < 0.005}] [format "width over height %.4f, target 1.5" $aspect]

# Check the keep-out
set keepout_x0 [expr {$core_x1 - $keepout_east_offset - $keepout_size / 2.0}]
set keepout_y0 [expr {$core_y0 + $keepout_height_share * ($core_y1 - $core_y0) - $keepout_size / 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
set kx0 [expr {round($keepout_x0 * $dbu) + 1}]
set ky0 [expr {round($keepout_y0 * $dbu) + 1}]
set kx1 [expr {round($keepout_x1 * $dbu) - 1}]
set ky1 [expr {round($keepout_y1 * $dbu) - 1}]
set placement_cover 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set placement_cover 1
  }
}
set covered_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    lappend covered_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $covered_layers} {
    lappend open_layers [$layer getName]
  }
}
report keepout_blockage [expr {$placement_cover && [llength $open_layers] == 0}] \
  [format "box %.1f %.1f %.1f %.1f, placement %s, routing layers open: %s" \
    $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 [expr {$placement_cover ? "blocked" : "open"}] \
    [expr {[llength $open_layers] ? $open_layers : "none"}]]

set cells_inside 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    incr cells_inside
  }
}
set shapes_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        incr shapes_inside
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        incr shapes_inside
      }
    }
  }
}
# Signal wires cannot enter, because every routing layer is obstructed there.
report keepout_empty [expr {$cells_inside == 0 && $shapes_inside == 0}] \
  "$cells_inside cells and $shapes_inside supply shapes or pins inside"

# Find the SRAMs
set line_buffers {}
set srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match "${sram_1p}*" $master_name]} {
    lappend line_buffers $inst
    lappend srams $inst
  } elseif {[string match "${sram_2p}*" $master_name]} {
    lappend srams $inst
  }
}
report sram_count [expr {[llength $line_buffers] == 12 && [llength $srams] == 14}] \
  "[llength $line_buffers] line-buffer and [expr {[llength $srams] - [llength $line_buffers]}] FIFO SRAMs"

# Check the stacks' orientations
# North stack: layer 0 outer in R0, layer 1 inner in MX. South stack: layer 2 inner in R0, layer 3 outer in MX.
set expected_orient {0 R0 1 MX 2 R0 3 MX}
set core_middle [expr {($core_y0 + $core_y1) / 2.0}]
set wrong {}
foreach inst $line_buffers {
  regexp {u_l([0-3])_b([0-2])} [$inst getName] -> layer column
  set box [$inst getBBox]
  set north [expr {[microns [$box yMin]] > $core_middle}]
  set row_y($layer,$column) [microns [$box yMin]]
  if {[$inst getOrient] ne [dict get $expected_orient $layer] || $north != ($layer <= 1)} {
    lappend wrong "[$inst getName]:[$inst getOrient]"
  }
}
foreach column {0 1 2} {
  if {!($row_y(0,$column) > $row_y(1,$column) && $row_y(2,$column) > $row_y(3,$column))} {
    lappend wrong "column $column rows out of order"
  }
}
report macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? $wrong : "north R0 over MX, south R0 over MX, rows in layer order"}]

# Check the spacing between neighbouring SRAMs of a row
set rows [dict create]
foreach inst $srams {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]] [$inst getName]]
}
set narrowest 1e9
set close_pairs {}
dict for {bottom boxes} $rows {
  set boxes [lsort -real -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] west_x0 west_x1 west_name
    lassign [lindex $boxes $index] east_x0 east_x1 east_name
    set spacing [expr {$east_x0 - $west_x1}]
    set narrowest [expr {min($narrowest, $spacing)}]
    if {$spacing < $sram_nwell_space - 1e-6} {
      lappend close_pairs "$west_name:$east_name"
    }
  }
}
report sram_spacing [expr {[llength $close_pairs] == 0}] \
  [format "narrowest %.2f um between SRAMs of a row, rule %.2f um (NW.b1, NBL.c, NBL.d)%s" $narrowest $sram_nwell_space \
    [expr {[llength $close_pairs] ? ", too close: $close_pairs" : ""}]]

# Check that every pin edge faces a placeable strip
# In front of the pin edge the halo must hold no macro and no cell, and rows must follow it.
set blind {}
set crowded {}
set halo [expr {round($macro_halo_pin * $dbu)}]
set probe [expr {round(2.0 * $row_height * $dbu)}]
foreach inst $srams {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MY}} {
    set halo_y0 [expr {[$box yMin] - $halo}]
    set halo_y1 [$box yMin]
    set strip_y0 [expr {$halo_y0 - $probe}]
    set strip_y1 $halo_y0
  } else {
    set halo_y0 [$box yMax]
    set halo_y1 [expr {[$box yMax] + $halo}]
    set strip_y0 $halo_y1
    set strip_y1 [expr {$halo_y1 + $probe}]
  }
  set x0 [$box xMin]
  set x1 [$box xMax]
  foreach other [$block getInsts] {
    if {$other ne $inst && [overlaps [$other getBBox] $x0 [expr {$halo_y0 + 1}] $x1 [expr {$halo_y1 - 1}]]} {
      lappend crowded "[$inst getName]:[$other getName]"
      break
    }
  }
  set row_width 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[overlaps $row_box $x0 $strip_y0 $x1 $strip_y1]} {
      incr row_width [expr {min([$row_box xMax], $x1) - max([$row_box xMin], $x0)}]
    }
  }
  if {$row_width < ($x1 - $x0)} {
    lappend blind [$inst getName]
  }
}
report sram_pin_halo [expr {[llength $crowded] == 0}] \
  [expr {[llength $crowded] ? $crowded : "no macro or cell within $macro_halo_pin um of any pin edge"}]
report sram_pin_strip [expr {[llength $blind] == 0}] \
  [expr {[llength $blind] ? $blind : "rows follow the halo of every pin edge"}]

# Check pin sides
set sides {
  axi_*       left
  tap_*       right
  flt_*       right
  lite_*      bottom
  clk_cfg_out bottom
  clk_*       top
  rst_*       top
  test_mode   top
  scan_*      top
  rate_*      top
}
set misplaced {}
set high_pins {}
set top_order [[[ord::get_db_tech] findLayer $signal_max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {pattern pattern_side} $sides {
    if {[string match $pattern $name]} {
      set side $pattern_side
      break
    }
  }
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set actual [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : \
    [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
  if {$actual ne $side} {
    lappend misplaced "$name:$actual"
  }
  set pin_x($name) $x
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_order} {
        lappend high_pins $name
      }
    }
  }
}
report pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "every pin on its interface's edge"}]

# Check the clock gap and the clock pins over it
set north_boxes {}
foreach inst $line_buffers {
  regexp {u_l([0-3])_b} [$inst getName] -> layer
  if {$layer <= 1} {
    lappend north_boxes [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set north_boxes [lsort -real -index 0 $north_boxes]
set widest_gap 0.0
set gap_x0 0.0
set gap_x1 0.0
for {set index 1} {$index < [llength $north_boxes]} {incr index} {
  set gap [expr {[lindex $north_boxes $index 0] - [lindex $north_boxes [expr {$index - 1}] 1]}]
  if {$gap > $widest_gap} {
    set widest_gap $gap
    set gap_x0 [lindex $north_boxes [expr {$index - 1}] 1]
    set gap_x1 [lindex $north_boxes $index 0]
  }
}
set outside {}
foreach name [array names pin_x] {
  if {[string match clk_core_* $name] || $name eq "rst_core_n"} {
    if {$pin_x($name) < $gap_x0 || $pin_x($name) > $gap_x1} {
      lappend outside $name
    }
  }
}
set pixel_west {}
foreach name [array names pin_x] {
  if {[string match clk_pix_* $name] && $pin_x($name) <= $gap_x1} {
    lappend pixel_west $name
  }
}
report clock_gap [expr {$widest_gap >= 40.0 && [llength $outside] == 0 && [llength $pixel_west] == 0}] \
  [format "north gap %.1f um at x %.1f to %.1f, core clock pins outside it: %s, pixel clock pins west of it: %s" \
    $widest_gap $gap_x0 $gap_x1 [expr {[llength $outside] ? $outside : "none"}] \
    [expr {[llength $pixel_west] ? $pixel_west : "none"}]]

# Check the clock gap in the south stack's inner row, under the north one
set south_boxes {}
foreach inst $line_buffers {
  regexp {u_l([0-3])_b} [$inst getName] -> layer
  if {$layer == 2} {
    lappend south_boxes [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set south_boxes [lsort -real -index 0 $south_boxes]
set south_gap 0.0
set south_x0 0.0
set south_x1 0.0
for {set index 1} {$index < [llength $south_boxes]} {incr index} {
  set gap [expr {[lindex $south_boxes $index 0] - [lindex $south_boxes [expr {$index - 1}] 1]}]
  if {$gap > $south_gap} {
    set south_gap $gap
    set south_x0 [lindex $south_boxes [expr {$index - 1}] 1]
    set south_x1 [lindex $south_boxes $index 0]
  }
}
set shared [expr {max(0.0, min($gap_x1, $south_x1) - max($gap_x0, $south_x0))}]
report south_clock_gap [expr {$south_gap >= 40.0 && $shared >= 40.0}] \
  [format "south inner row gap %.1f um at x %.1f to %.1f, %.1f um of it under the north gap" \
    $south_gap $south_x0 $south_x1 $shared]

# Check the cfg region
# The cfg registers must lie in one square of at most the accepted side, and the square must
# hold the centre of the core registers, where the clock tree step puts the core root and
# the divider that makes the cfg clock.
set cfg_region NULL
foreach region [$block getRegions] {
  if {[$region getName] eq "cfg_domain"} {
    set cfg_region $region
  }
}
set cfg_detail "no region cfg_domain"
set cfg_passed 0
if {$cfg_region ne "NULL" && [llength [$cfg_region getBoundaries]] == 1} {
  set box [lindex [$cfg_region getBoundaries] 0]
  set region_x0 [microns [$box xMin]]
  set region_y0 [microns [$box yMin]]
  set region_x1 [microns [$box xMax]]
  set region_y1 [microns [$box yMax]]
  set outside {}
  set cfg_sinks [clock_sinks [[output_of [$block findInst $cfg_test_mux]] getNet]]
  foreach iterm $cfg_sinks {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[microns $x] < $region_x0 || [microns $x] > $region_x1 || [microns $y] < $region_y0 || [microns $y] > $region_y1} {
      lappend outside [$inst getName]
    }
  }
  set core_sinks [clock_sinks [[output_of [$block findInst [lindex [dict get $clock_roots core] 0]]] getNet]]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $core_sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set centre_x [expr {$sum_x / max([llength $core_sinks], 1)}]
  set centre_y [expr {$sum_y / max([llength $core_sinks], 1)}]
  set holds_root [expr {$centre_x >= $region_x0 && $centre_x <= $region_x1 && $centre_y >= $region_y0 && $centre_y <= $region_y1}]
  set width [expr {$region_x1 - $region_x0}]
  set height [expr {$region_y1 - $region_y0}]
  set cfg_passed [expr {[llength $cfg_sinks] > 0 && [llength $outside] == 0 && $holds_root \
    && $width <= $cfg_region_max_side && $height <= $cfg_region_max_side}]
  set cfg_detail [format "%.0f x %.0f um at %.1f %.1f (limit %.0f um), %d cfg registers, outside: %s; core centre %.1f %.1f %s" \
    $width $height $region_x0 $region_y0 $cfg_region_max_side [llength $cfg_sinks] \
    [expr {[llength $outside] ? [lrange $outside 0 4] : "none"}] $centre_x $centre_y \
    [expr {$holds_root ? "inside" : "outside"}]]
}
report cfg_region $cfg_passed $cfg_detail

# Check that every unit has a spare group within reach
# A unit's placed logic is every standard cell whose name begins with a top-level unit
# instance, less tie, fill, decap and antenna cells and the spares. A cell's distance is the
# straight line from its origin to the mean origin of the nearest group's cells.
set group_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
    dict lappend group_cells $number [$inst getLocation]
  }
}
set group_sites {}
set group_bins [dict create]
dict for {number locations} $group_cells {
  set sum_x 0.0
  set sum_y 0.0
  foreach location $locations {
    lassign $location x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
  }
  set x [expr {$sum_x / [llength $locations]}]
  set y [expr {$sum_y / [llength $locations]}]
  dict lappend group_bins [expr {int($x / $spare_reach)}],[expr {int($y / $spare_reach)}] [list $x $y]
  lappend group_sites [list $x $y]
}
set unit_worst [dict create]
set unit_count [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![regexp $unit_pattern [$inst getName] -> unit]} {
    continue
  }
  set exempt 0
  foreach pattern $unit_exempt_cells {
    if {[string match $pattern $master_name]} {
      set exempt 1
    }
  }
  if {$exempt} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set bin_x [expr {int($x / $spare_reach)}]
  set bin_y [expr {int($y / $spare_reach)}]
  set candidates {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
      if {[dict exists $group_bins $key]} {
        lappend candidates {*}[dict get $group_bins $key]
      }
    }
  }
  # Search every group when none stands in the bins around the cell
  set nearest 1e9
  foreach site $candidates {
    set nearest [expr {min($nearest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
  }
  if {$nearest > $spare_reach} {
    foreach site $group_sites {
      set nearest [expr {min($nearest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
    }
  }
  dict incr unit_count $unit
  if {![dict exists $unit_worst $unit] || $nearest > [lindex [dict get $unit_worst $unit] 0]} {
    dict set unit_worst $unit [list $nearest [$inst getName]]
  }
}
set far_units {}
set worst_distance 0.0
foreach unit [lsort [dict keys $unit_worst]] {
  lassign [dict get $unit_worst $unit] distance cell
  puts [format "spare_reach: %-22s %6d cells, farthest %7.1f um from a group (%s)" $unit [dict get $unit_count $unit] \
    $distance $cell]
  set worst_distance [expr {max($worst_distance, $distance)}]
  if {$distance > $spare_reach} {
    lappend far_units $unit
  }
}
report spare_reach [expr {[llength $group_sites] > 0 && [dict size $unit_worst] > 0 && [llength $far_units] == 0}] \
  [format "%d spare groups, %d units, worst %.1f um (limit %.0f um), units out of reach: %s" [llength $group_sites] \
    [dict size $unit_worst] $worst_distance $spare_reach [expr {[llength $far_units] ? $far_units : "none"}]]

# Check routing layers
# Signal wires are read from the DEF's routed segments.
set allowed_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_order} {
    lappend allowed_layers [$layer getName]
  }
}
set high_wires 0
set in_nets 0
set def_file [open $placed_def]
while {[gets $def_file line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets && [regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $line -> layer_name]} {
    if {$layer_name ni $allowed_layers} {
      incr high_wires
    }
  }
}
close $def_file
set chip_layer_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr chip_layer_shapes
      }
    }
  }
}
set top_setting [[[ord::get_db_tech] findLayer $signal_max_layer] getRoutingLevel]
set metal5_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
report routing_layers [expr {$top_setting <= $metal5_level && $high_wires == 0 && [llength $high_pins] == 0 && $chip_layer_shapes == 0}] \
  "signals up to $signal_max_layer, $high_wires signal wires and [llength $high_pins] pins above it, $chip_layer_shapes supply shapes on TopMetal2"

# Find the next chain link behind a net
# Placement repair puts buffers and inverter pairs on scan nets, so the search follows them forward.
proc next_link {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin_name [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {$pin_name eq "SCD" || ($pin_name eq "D" && $master_name eq $::lockup_latch)} {
          return [list cell $iterm]
        }
        if {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
          set out_net [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* $master_name]} {
          set out_net [[$inst findITerm Y] getNet]
        } else {
          continue
        }
        if {$out_net ne "NULL"} {
          lappend further $out_net
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match "${::scan_out_port}\\\[*" [$bterm getName]]} {
          return [list port $bterm]
        }
      }
    }
    set nets $further
  }
  return {none {}}
}

# Find the clock tree of a register
# The walk goes back through buffers, inverters and clock gates to the test mux at the root.
set root_cell_names [lmap {domain root} $clock_roots {lindex $root 0}]
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[$driver getName] in $::root_cell_names} {
      break
    }
    set input [$driver findITerm [expr {[string match sg13g2_*gcp_* $master_name] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# Trace the scan chains
# A chain that passes from one clock tree to another needs a lockup latch between the two flops.
set lengths {}
set unstitched {}
set crossings 0
set unlatched {}
set sync_ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$block findBTerm "${scan_in_port}\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ending none
  set previous_root ""
  set latched 0
  set last_flop ""
  while {$net ne "NULL" && $length < 1000000} {
    lassign [next_link $net] kind object
    if {$kind ne "cell"} {
      if {$kind eq "port"} {
        set ending [$object getName]
      }
      break
    }
    set inst [$object getInst]
    if {[[$object getMTerm] getName] eq "SCD"} {
      incr length
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$previous_root ne "" && $root ne $previous_root} {
        incr crossings
        if {!$latched} {
          lappend unlatched "chain $chain at [$inst getName]"
        }
      }
      set previous_root $root
      set latched 0
      set last_flop [$inst getName]
    } else {
      set latched 1
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$ending ne "${scan_out_port}\[$chain\]"} {
    lappend unstitched $chain
  }
  if {[regexp {sync_q\\?\[0\\?\]} $last_flop]} {
    lappend sync_ends "chain $chain ends on $last_flop"
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
report scan_chains [expr {[llength $unstitched] == 0 && $shortest > 0 && $spread <= 10.0}] \
  [format "%d chains of %s flops, spread %.1f%%, not reaching scan_out: %s" $scan_chain_count [join $lengths /] $spread \
    [expr {[llength $unstitched] ? $unstitched : "none"}]]

report scan_lockups [expr {[llength $unlatched] == 0}] \
  [format "%d crossings between clock trees, without a lockup latch: %s" $crossings \
    [expr {[llength $unlatched] ? [lrange $unlatched 0 4] : "none"}]]
report scan_chain_ends [expr {[llength $sync_ends] == 0}] \
  [expr {[llength $sync_ends] ? $sync_ends : "no chain ends on a synchronizer's first stage"}]

# Check the scan-enable tree
# scan_en must reach the scan flops and clock gates through buffers of its own, at most
# eight loads a net. The checker and the tap also read it in logic that opens their clock
# gates during a pixel reset, so those loads are listed, not failed.
set tree_nets [list [[$block findBTerm $scan_enable_port] getNet]]
set tree_buffers 0
set logic_loads {}
set widest 0
while {[llength $tree_nets]} {
  set net [lindex $tree_nets end]
  set tree_nets [lrange $tree_nets 0 end-1]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      incr tree_buffers
      lappend tree_nets [[$inst findITerm X] getNet]
    } elseif {[[$iterm getMTerm] getName] ne "SCE"} {
      lappend logic_loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set widest [expr {max($widest, $loads)}]
}
report scan_enable_tree [expr {$widest <= 8 && $tree_buffers > 0}] \
  [format "%d buffers, at most %d loads a net, logic loads: %s" $tree_buffers $widest \
    [expr {[llength $logic_loads] ? [lrange $logic_loads 0 4] : "none"}]]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
