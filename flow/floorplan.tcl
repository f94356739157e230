# Floorplan

source [file dirname [info script]]/settings.tcl
read_kit
read_db $build_dir/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size a 3:2 die for the target utilization
# Utilization counts cells and macros over the core less the keep-out, so the keep-out is added back.
set keepout_area [expr {$keepout_size * $keepout_size}]
set core_target [expr {($cell_area + $macro_area) / $target_utilization + $keepout_area}]
set mx $core_margin_x
set my $core_margin_y
set b [expr {2.0 * $mx + 3.0 * $my}]
set die_height [expr {($b + sqrt($b * $b - 6.0 * (4.0 * $mx * $my - $core_target))) / 3.0}]
set core_rows [expr {int(ceil(($die_height - 2.0 * $my) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2.0 * $my}]
set die_width [expr {round($die_aspect * $die_height * 100.0) / 100.0}]
set core_sites [expr {int(floor(($die_width - 2.0 * $mx) / $site_width))}]
puts [format "floorplan: the utilization target asks for a die of %.2f x %.2f um" $die_width $die_height]

# Keep the frozen die
lassign $frozen_die die_width die_height
set core_rows [expr {int(round(($die_height - 2.0 * $my) / $row_height))}]
set core_sites [expr {int(floor(($die_width - 2.0 * $mx) / $site_width))}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $mx $my [expr {$mx + $core_sites * $site_width}] [expr {$die_height - $my}]]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: die %.2f x %.2f um (%.3f mm2), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] $core_width $core_height]

# Make tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# Snap a length up to the site grid or the row grid
proc snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Find the SRAMs
set line_buffers {}
set fifo_banks {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match "${sram_1p}*" $master_name]} {
    lappend line_buffers $inst
  } elseif {[string match "${sram_2p}*" $master_name]} {
    lappend fifo_banks $inst
  }
}
puts "floorplan: [llength $line_buffers] line-buffer SRAMs, [llength $fifo_banks] FIFO SRAMs"
set sram_width [expr {double([[[lindex $line_buffers 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $line_buffers 0] getMaster] getHeight]) / $dbu}]

# Set the stacks' rows
# Layers 0 and 1 form the north stack, 2 and 3 the south one. Every row has its pin edge (the
# macro's bottom edge in R0) towards the strip of its stack.
set strip [snap $strip_height $row_height]
set row_y(0) [expr {$core_y1 - $sram_height}]
set row_y(1) [expr {$core_y1 - 2.0 * $sram_height - $strip}]
set row_y(2) [expr {$core_y0 + $sram_height + $strip}]
set row_y(3) $core_y0
set row_orient(0) R0
set row_orient(1) MX
set row_orient(2) R0
set row_orient(3) MX

# Choose the column boundary for the clock gaps
# The core domain spans the west half of the die, so its root is about a quarter of the core width in.
# The gap passes the north stack and the south stack's inner row, so that the core tree reaches
# both strips from its root without going round a stack.
set column_pitch [snap [expr {$sram_width + $sram_nwell_space}] $site_width]
puts [format "floorplan: SRAM column pitch %.2f um, %.2f um between neighbours" $column_pitch [expr {$column_pitch - $sram_width}]]
set stack_x0 [expr {$core_x0 + [snap $west_channel $site_width]}]
set core_root_x [expr {$core_x0 + 0.25 * $core_width}]
set gap_after 0
set best_distance 1e9
for {set column 0} {$column < 2} {incr column} {
  set boundary [expr {$stack_x0 + ($column + 1) * $column_pitch}]
  if {abs($boundary - $core_root_x) < $best_distance} {
    set best_distance [expr {abs($boundary - $core_root_x)}]
    set gap_after $column
  }
}
set gap [snap $clock_gap $site_width]
set gap_rows {0 1 2}

# Place the line-buffer SRAMs
foreach inst $line_buffers {
  if {![regexp {u_l([0-3])_b([0-2])} [$inst getName] -> layer column]} {
    error "floorplan: line-buffer SRAM [$inst getName] has no layer and buffer in its name"
  }
  set x [expr {$stack_x0 + $column * $column_pitch}]
  if {$layer in $gap_rows && $column > $gap_after} {
    set x [expr {$x + $gap}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $row_y($layer)] -orientation $row_orient($layer) -exact
  $inst setPlacementStatus FIRM
}
set gap_x0 [expr {$stack_x0 + ($gap_after + 1) * $column_pitch}]
set gap_x1 [expr {$gap_x0 + $gap}]
set north_end [expr {$stack_x0 + 3.0 * $column_pitch + $gap}]
set south_end [expr {$stack_x0 + 3.0 * $column_pitch}]

# Place the FIFO SRAMs
# They face each other across a channel at the east end of the band's core half, centred on the band.
set fifo_width [expr {double([[[lindex $fifo_banks 0] getMaster] getWidth]) / $dbu}]
set fifo_height [expr {double([[[lindex $fifo_banks 0] getMaster] getHeight]) / $dbu}]
set band_y0 [expr {$row_y(2) + $sram_height}]
set band_y1 $row_y(1)
set fifo_channel [snap $fifo_strip_height $row_height]
set fifo_y0 [snap [expr {($band_y0 + $band_y1 - $fifo_channel) / 2.0 - $fifo_height}] $row_height]
set fifo_x [snap [expr {$core_x0 + 0.5 * $core_width - $fifo_width}] $site_width]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $fifo_banks] \
        y [list $fifo_y0 [expr {$fifo_y0 + $fifo_height + $fifo_channel}]] \
        orient {MX R0} {
  place_macro -macro_name [$inst getName] -location [list $fifo_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Gather the cfg domain
# Its registers are the clock sinks behind the cfg test mux. Its logic is every cell whose
# loads are all in the domain, taken in rounds back from the registers.
set cfg_root [[output_of [$block findInst $cfg_test_mux]] getNet]
set cfg_members [dict create]
foreach iterm [clock_sinks $cfg_root] {
  dict set cfg_members [[$iterm getInst] getName] 1
}
set cfg_registers [dict size $cfg_members]
set grown 1
while {$grown} {
  set grown 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cfg_members $name] || [[$inst getMaster] isBlock] || [is_register $inst]} {
      continue
    }
    set inside 1
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        set inside 0
        break
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        incr loads
        if {![dict exists $cfg_members [[$load getInst] getName]]} {
          set inside 0
          break
        }
      }
      if {!$inside} {
        break
      }
    }
    if {$inside && $loads} {
      dict set cfg_members $name 1
      set grown 1
    }
  }
}
set cfg_area 0.0
foreach name [dict keys $cfg_members] {
  set master [[$block findInst $name] getMaster]
  set cfg_area [expr {$cfg_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Fence the cfg domain beside the core clock root
# The square is centred on the band's height and ends a channel short of the FIFO, which
# leaves the core registers' centre, where the clock tree step puts the core root and the
# divider, inside it.
set cfg_side [snap [expr {sqrt($cfg_area / $cfg_region_utilization)}] $row_height]
set cfg_x1 [snap [expr {$fifo_x - $macro_halo_other - $cfg_region_channel}] $site_width]
set cfg_x0 [expr {$cfg_x1 - [snap $cfg_side $site_width]}]
set cfg_y0 [expr {$core_y0 + [snap [expr {($band_y0 + $band_y1 - $cfg_side) / 2.0 - $core_y0}] $row_height]}]
set cfg_y1 [expr {$cfg_y0 + $cfg_side}]
set cfg_region [odb::dbRegion_create $block cfg_domain]
$cfg_region setRegionType INCLUSIVE
odb::dbBox_create $cfg_region [expr {round($cfg_x0 * $dbu)}] [expr {round($cfg_y0 * $dbu)}] \
  [expr {round($cfg_x1 * $dbu)}] [expr {round($cfg_y1 * $dbu)}]
set cfg_group [odb::dbGroup_create $cfg_region cfg_domain]
foreach name [dict keys $cfg_members] {
  $cfg_group addInst [$block findInst $name]
}
puts [format "floorplan: cfg domain %d registers and %d other cells, %.0f um2, in %.1f %.1f %.1f %.1f" \
  $cfg_registers [expr {[dict size $cfg_members] - $cfg_registers}] $cfg_area $cfg_x0 $cfg_y0 $cfg_x1 $cfg_y1]

# Hold the predictor at the east end of the band and the fetch at its west end
# The placer otherwise settles the two units from wirelength alone, and a small change of the
# netlist swapped them, which moved the core registers' centre 200 um east of the root and
# gave the core tree 0.8 ns of skew. The predictor's box starts at the FIFO's east halo,
# since predictor cells in the channel between the FIFO SRAMs pushed the FIFO's own read
# registers out of it, and spans the FIFO's height and a margin. It stays off the band's
# edges, where the nets between the band and the strips pass the slits between two SRAMs,
# which overflowed with the predictor beside them. The fetch's box runs from the core's west
# edge to the cfg square. Cells that are already in the cfg domain stay in its group, and
# other cells may share the boxes.
set fifo_y1 [expr {$fifo_y0 + 2.0 * $fifo_height + $fifo_channel}]
set unit_boxes [dict create \
  u_pred [list [expr {$fifo_x + $fifo_width + $macro_halo_other}] \
    [expr {max($fifo_y0 - $pred_region_margin, $band_y0 + $macro_halo_other)}] \
    [expr {$fifo_x + $fifo_width + $pred_region_reach}] \
    [expr {min($fifo_y1 + $pred_region_margin, $band_y1 - $macro_halo_other)}]] \
  u_fetch [list $core_x0 $core_y0 [expr {$cfg_x0 - $cfg_region_channel}] $core_y1]]
foreach unit $unit_regions {
  lassign [dict get $unit_boxes $unit] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $unit]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] != 0 || [$inst getGroup] ne "NULL"} {
      continue
    }
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr count
  }
  puts [format "floorplan: %s %d cells, %.0f um2, in %.1f %.1f %.1f %.1f, %.0f%% of the box" \
    $unit $count $area $x0 $y0 $x1 $y1 [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]]
}

# Cut rows under the macros
cut_rows -halo_width_x $macro_halo_other -halo_width_y $macro_halo_other

# Block the pin halos
# cut_rows leaves the smaller halo all round; the pin edge gets the full one.
foreach inst [concat $line_buffers $fifo_banks] {
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    create_blockage -region [list $x0 [expr {max($y0 - $macro_halo_pin, $core_y0)}] $x1 $y0]
  } else {
    create_blockage -region [list $x0 $y1 $x1 [expr {min($y1 + $macro_halo_pin, $core_y1)}]]
  }
}

# Keep cells out of the passages beside and between the SRAM rows
# Every net between the band and a strip runs through the west channel, the clock gap or round
# the east end of a stack, because no vertical layer crosses a macro. Cells there would take
# those tracks for their own wiring.
foreach inst $line_buffers {
  regexp {u_l([0-3])_b} [$inst getName] -> layer
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  create_blockage -region [list $core_x0 $y0 $stack_x0 $y1]
  if {$layer in $gap_rows} {
    create_blockage -region [list $gap_x0 $y0 $gap_x1 $y1]
  }
}

# Block the keep-out on every layer
set keepout_x0 [expr {$core_x1 - $keepout_east_offset - $keepout_size / 2.0}]
set keepout_y0 [expr {$core_y0 + $keepout_height_share * $core_height - $keepout_size / 2.0}]
set keepout_x1 [expr {$keepout_x0 + $keepout_size}]
set keepout_y1 [expr {$keepout_y0 + $keepout_size}]
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer \
      [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
      [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
  }
}
puts [format "floorplan: keep-out %.1f %.1f %.1f %.1f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# Remove rows under the keep-out
# The rails follow the rows, so rows that cross the keep-out are split at its edges. A row
# whose rail would pass closer than a rail width to the keep-out is split too, because the grid
# drops that rail and leaves the row's cells without ground.
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {double([$box yMin]) / $dbu}]
  set row_x0 [expr {double([$box xMin]) / $dbu}]
  set row_x1 [expr {double([$box xMax]) / $dbu}]
  if {$row_y0 + $row_height <= $keepout_y0 - $rail_width || $row_y0 >= $keepout_y1 + $rail_width} {
    continue
  }
  if {$row_x1 <= $keepout_x0 || $row_x0 >= $keepout_x1} {
    continue
  }
  set row_name [$row getName]
  set row_site [$row getSite]
  set orientation [$row getOrient]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {int(floor(($keepout_x0 - $row_x0) / $site_width))}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${row_name}_west $row_site [$box xMin] $origin_y $orientation HORIZONTAL \
      $west_sites [expr {round($site_width * $dbu)}]
  }
  set east_start [expr {$core_x0 + ceil(($keepout_x1 - $core_x0) / $site_width) * $site_width}]
  set east_sites [expr {int(floor(($row_x1 - $east_start) / $site_width))}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${row_name}_east $row_site [expr {round($east_start * $dbu)}] $origin_y \
      $orientation HORIZONTAL $east_sites [expr {round($site_width * $dbu)}]
  }
}

# Place pins by interface
# Pins stay off the edge stretches that the SRAM rows cover, since their routes would have to
# go round the macros.
set axi_pins [get_ports axi_*]
set tap_pins [concat [get_ports tap_*] [get_ports flt_*]]
set lite_pins [concat [get_ports lite_*] [get_ports clk_cfg_out]]
set core_clock_pins [concat [get_ports clk_core_*] [get_ports rst_core_n]]
set north_pins [concat [get_ports clk_pix_*] [get_ports clk_scan] [get_ports rst_pix_n] [get_ports rst_cfg_n] \
  [get_ports test_mode] [get_ports scan_*] [get_ports rate_*]]
set_io_pin_constraint -pin_names $axi_pins -region left:[expr {$band_y0 + $macro_halo_pin}]-[expr {$band_y1 - $macro_halo_pin}]
set_io_pin_constraint -pin_names $tap_pins -region right:*
set_io_pin_constraint -pin_names $lite_pins -region bottom:[expr {$south_end + $macro_halo_other}]-[expr {$core_x1}]
set_io_pin_constraint -pin_names $core_clock_pins -region top:[expr {$gap_x0 + $macro_halo_other}]-[expr {$gap_x1 - $macro_halo_other}]
set_io_pin_constraint -pin_names $north_pins -region top:[expr {$north_end + $macro_halo_other}]-[expr {$core_x1}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 20

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
