# Chip-top layout check

source [file dirname [info script]]/../settings.tcl
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(INTEGRATION_DIR)
set top_netlist $::env(TOP_NETLIST)
set faults {}

# Read the kit and the block abstract
read_lef $tech_lef
read_lef $cell_lef
read_lef $views_dir/obv.lef
set master [[ord::get_db] findMaster obv]
if {$master eq "NULL"} {
  error "integration: $views_dir/obv.lef holds no macro obv"
}
puts "integration: read obv.lef, [llength [$master getMTerms]] pins"

# Read the chip top
read_verilog $top_netlist
link_design chip_top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set heads [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "obv"} continue
  $inst getName
}]]
puts "integration: [llength $heads] instances of obv: $heads"
if {[llength $heads] != 2} {
  error "integration: the chip top must hold two instances of obv"
}

# Size the die for both blocks side by side
# The margin holds the shared clock pins, and the margin and the gap between the blocks
# hold the chip pins that stand beside the block pins.
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set chip_margin 100.8
set block_gap 302.4

# Snap a length up to the site grid or the track grid
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Keep each block origin on the signal track grid, so that its pins sit on the chip's tracks
set block_x [list $chip_margin [snap [expr {$chip_margin + $block_width + $block_gap}] $track_x_pitch]]
set block_y $chip_margin
set die_width [snap [expr {[lindex $block_x 1] + $block_width + $chip_margin}] $track_x_pitch]
set die_height [snap [expr {$block_y + $block_height + $chip_margin}] $row_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
puts [format "integration: die %.2f x %.2f um, blocks %.2f x %.2f um, gap %.1f um" \
  $die_width $die_height $block_width $block_height $block_gap]

# Make tracks as the block does
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place both blocks, west head first
foreach head $heads x $block_x {
  place_inst -name $head -location [list $x $block_y] -orientation R0 -status FIXED
  puts [format "integration: %s at %.2f %.2f" $head $x $block_y]
}

# Check every block pin for a net that leaves the chip
# A pin without a net, or on a net with no chip port and no other pin, is a fault.
set pin_count 0
foreach head $heads {
  set inst [$block findInst $head]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "$head/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] < 2} {
      lappend faults "$head/[[$iterm getMTerm] getName] drives or takes nothing on net [$net getName]"
    }
  }
}
puts "integration: $pin_count block signal pins, [llength $faults] unconnected"

# Place each chip pin of one block pin beside it
# Such a pin stands for the chip's register or driver on that net, which the integration
# notes ask the chip to place near the block pin. It takes the block pin's layer and track,
# outside the block edge. At the die edge the pins of the two edges that face the gap got
# wires of 1.1 to 1.3 mm, far more than the block's port budgets allow for.
set pin_offset 20.0
set beside 0
foreach head $heads {
  set inst [$block findInst $head]
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMin] <= [$outline xMin]} {
      set location [list [expr {[$outline xMin] / double($dbu) - $pin_offset}] $y]
      set layer $pin_hor_layer
    } elseif {[$box xMax] >= [$outline xMax]} {
      set location [list [expr {[$outline xMax] / double($dbu) + $pin_offset}] $y]
      set layer $pin_hor_layer
    } elseif {[$box yMin] <= [$outline yMin]} {
      set location [list $x [expr {[$outline yMin] / double($dbu) - $pin_offset}]]
      set layer $pin_ver_layer
    } else {
      set location [list $x [expr {[$outline yMax] / double($dbu) + $pin_offset}]]
      set layer $pin_ver_layer
    }
    place_pin -pin_name [[lindex [$net getBTerms] 0] getName] -layer $layer -location $location
    incr beside
  }
}
puts "integration: $beside chip pins placed $pin_offset um beside their block pins"

# Place the shared pins at the die edge
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 50
puts "integration: [llength [$block getBTerms]] chip pins placed"

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the chip's TopMetal2 straps east to west over both blocks
# One VDD and one VSS strap every 100 um over the whole block is the feed that the block's
# IR analysis assumes. The strap width is a placeholder until the chip's own IR run.
set feed_pitch 100.0
set feed_width 6.0
set feed_offset [expr {$block_y - $core_margin_y + $feed_pitch / 4.0}]
define_pdn_grid -name chip -starts_with POWER
add_pdn_stripe -grid chip -layer TopMetal2 -width $feed_width -pitch $feed_pitch -offset $feed_offset
define_pdn_grid -macro -name block -cells obv
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Check that each TopMetal1 supply pin of each block meets a strap
# A pin shape that no via lands on is not fed.
foreach head $heads {
  set inst [$block findInst $head]
  set transform [$inst getTransform]
  foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "TopMetal1"} {
          lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    set fed 0
    set unfed 0
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        set hit 0
        foreach via $vias {
          lassign $via x0 y0 x1 y1
          if {$x1 > [$rect xMin] && $x0 < [$rect xMax] && $y1 > [$rect yMin] && $y0 < [$rect yMax]} {
            set hit 1
            break
          }
        }
        if {$hit} {
          incr fed
        } else {
          incr unfed
        }
      }
    }
    puts "integration: $head $net_name $fed TopMetal1 pin shapes fed, $unfed not fed"
    if {$unfed > 0 || $fed == 0} {
      lappend faults "$head $net_name has $unfed TopMetal1 pin shapes without a strap via"
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -dont_require_terminals -error_file $work_dir/chip_${net_name}_grid.rpt} message]} {
    lappend faults "$net_name grid: $message"
  }
}

# Route the chip's signals
# Outside the blocks the chip has every layer. Over them the abstract obstructs Metal1 to
# TopMetal1, which leaves TopMetal2.
set chip_min_layer Metal2
set chip_max_layer TopMetal2
set_routing_layers -signal $chip_min_layer-$chip_max_layer
set congestion_report $work_dir/chip_congestion.rpt
file delete -force $congestion_report
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  lappend faults "global routing: $message"
}
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  lappend faults "global routing left overflow, see $congestion_report"
}
set drc_report $work_dir/chip_drc.rpt
file delete -force $drc_report
if {[catch {detailed_route -output_drc $drc_report -bottom_routing_layer $chip_min_layer \
    -top_routing_layer $chip_max_layer -verbose 1} message]} {
  lappend faults "detailed routing: $message"
}

# Count routed nets and the router's violations
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
puts "integration: $routed signal nets routed, [llength $unrouted] unrouted"
if {[llength $unrouted]} {
  lappend faults "[llength $unrouted] nets unrouted: [lrange $unrouted 0 9]"
}
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "integration: $violations router violations"
if {$violations > 0} {
  lappend faults "$violations router violations, see $drc_report"
}
source $::env(WIRING_CHECK)
set opens [wiring_faults]
puts "integration: $opens wiring faults"
if {$opens > 0} {
  lappend faults "$opens wiring faults (opens or dead ends)"
}

set antenna_violations [check_antennas -report_file $work_dir/chip_antenna.rpt]
puts "integration: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  lappend faults "$antenna_violations antenna violations, see $work_dir/chip_antenna.rpt"
}

# Extract the top's wires for timing
extract_parasitics -ext_model_file $extraction_rules
write_spef $work_dir/chip_top.spef
write_def $work_dir/chip_top.def

# Report and stop on faults
foreach fault $faults {
  puts "integration: FAULT $fault"
}
if {[llength $faults]} {
  error "integration: layout check failed with [llength $faults] faults"
}
puts "integration: layout check passed"
