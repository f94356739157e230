# Clock tree

source [file dirname [info script]]/settings.tcl
read_kit_corners
read_db $build_dir/place.odb
read_modes
set_kit_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$signal_max_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the nearest net of a tree with room for one more load
# With a macro given, only nets on its pin side count.
proc nearest_net {nets x y {macro NULL}} {
  set best NULL
  set best_distance 1e12
  if {$macro ne "NULL"} {
    set macro_box [$macro getBBox]
    set pins_below [expr {$y < ([$macro_box yMin] + [$macro_box yMax]) / 2}]
  }
  foreach net $nets {
    if {[llength [$net getITerms]] > $::clock_fanout_limit} {
      continue
    }
    lassign [[[driver_of $net] getInst] getLocation] net_x net_y
    if {$macro ne "NULL" && (($pins_below && $net_y > [$macro_box yMin]) || (!$pins_below && $net_y < [$macro_box yMax]))} {
      continue
    }
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Lift the cfg region while the roots move and the trees are built
# Legalization keeps every cell that is not in the region's group outside the region, and
# moved the roots at the core centre and the builder's buffers to its edges. The region
# comes back once the trees stand, with the clock cells placed inside it in its group.
set cfg_group [$block findGroup cfg_domain]
set cfg_region [$cfg_group getRegion]
set cfg_box [lindex [$cfg_region getBoundaries] 0]
set cfg_box [list [$cfg_box xMin] [$cfg_box yMin] [$cfg_box xMax] [$cfg_box yMax]]
set cfg_members [$cfg_group getInsts]
odb::dbGroup_destroy $cfg_group
odb::dbRegion_destroy $cfg_region

# Find the centre of each domain's sinks
foreach {domain root} $clock_roots {
  set mux [$block findInst [lindex $root 0]]
  set sinks [clock_sinks [[output_of $mux] getNet]]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre($domain) [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
  puts [format "cts: %s sinks %d, centre %.1f %.1f um" $domain [llength $sinks] \
    [expr {double([lindex $centre($domain) 0]) / $dbu}] [expr {double([lindex $centre($domain) 1]) / $dbu}]]
}

# Move the roots to their centres
# The placer leaves the clock muxes where their few data nets pull them, at the edge of
# their domains. Gates that only serve a moved cell (select inverters, ties) go with it,
# but never the cells of another root: the scan clock ties all three test muxes together.
foreach {domain root} $clock_roots {
  lassign $root mux_name patterns anchor
  set root_cells($domain) [list [$block findInst $mux_name]]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend root_cells($domain) $inst
      }
    }
  }
}
set all_root_cells [concat {*}[lmap {domain root} $clock_roots {set root_cells($domain)}]]
foreach {domain root} $clock_roots {
  set anchor [lindex $root 2]
  set moved $root_cells($domain)
  set companions {}
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 4} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst in $all_root_cells || $other_inst in $companions} {
          continue
        }
        if {[[$other_inst getMaster] isBlock] || [is_register $other_inst] || [$other_inst isFixed]} {
          continue
        }
        if {[is_repeater $other_inst] && [llength [[[$other_inst findITerm A] getNet] getBTerms]]} {
          continue
        }
        lappend companions $other_inst
      }
    }
  }
  lassign $centre($anchor) x y
  foreach inst [concat $moved $companions] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts "cts: $domain root at the $anchor centre, [llength $moved] cells and [llength $companions] companions moved"
}
detailed_placement

# Free the clock muxes while the trunks are connected
# Placement holds them at their RTL sizes, and a held cell's pins cannot move to another net.
set held_clock_cells [get_cells $clock_path_cells]
unset_dont_touch $held_clock_cells

# Build the trunks from the clock pins
# Loads near each other share a branch. The last inverter of a branch stands one spacing
# short of its loads, and the first just inside the pin.
set inverter_master [[ord::get_db] findMaster $trunk_inverter]

# Make a trunk inverter at a location, driven by one net, and return its output net
proc trunk_inverter {name driver_net x y} {
  set inverter [odb::dbInst_create $::block $::inverter_master $name]
  # Name the net apart from its cell, since a netlist keeps both in one name space
  set output_net [odb::dbNet_create $::block ${name}_clk]
  $output_net setSigType CLOCK
  [$inverter findITerm A] connect $driver_net
  [output_of $inverter] connect $output_net
  $inverter setLocation [expr {round($x)}] [expr {round($y)}]
  $inverter setPlacementStatus PLACED
  return $output_net
}

set trunk_nets {}
set pin_cells {}
foreach port_name $clock_ports {
  set net [[$block findBTerm $port_name] getNet]
  lappend trunk_nets [$net getName]
  set pin_box [[$block findBTerm $port_name] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # Replace an input buffer that placement put on the port by the trunk's first inverter
  set inverted 0
  set loads [$net getITerms]
  while {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set input_buffer [[lindex $loads 0] getInst]
    set buffered_net [[output_of $input_buffer] getNet]
    set buffer_name [$input_buffer getName]
    odb::dbInst_destroy $input_buffer
    set net [trunk_inverter ${buffer_name}_inverter $net $pin_x $pin_y]
    set inverted [expr {!$inverted}]
    foreach iterm [$buffered_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $buffered_net
    lappend trunk_nets [$net getName]
    set loads [$net getITerms]
    set loads [lsearch -all -inline -not $loads [driver_of $net]]
  }
  set clusters {}
  # Loads with delay cells of their own take a branch of their own
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set delays {}
    if {$port_name eq $scan_clock_port && [dict exists $scan_branch_delays [[$iterm getInst] getName]]} {
      set delays [dict get $scan_branch_delays [[$iterm getInst] getName]]
    }
    set placed 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] first_x first_y members cluster_delays
      if {$delays eq $cluster_delays && abs($x - $first_x) + abs($y - $first_y) <= $trunk_cluster * $dbu} {
        lset clusters $index 2 [concat $members [list $iterm]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $iterm] $delays]
    }
  }
  set branch 0
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set end_x [expr {$sum_x / [llength $members]}]
    set end_y [expr {$sum_y / [llength $members]}]
    set rise [expr {abs($end_y - $pin_y)}]
    set length [expr {$rise + abs($end_x - $pin_x)}]
    # Take one more stage where the count would leave the branch inverted
    set count [expr {max(1, int(ceil($length / ($trunk_spacing * $dbu))))}]
    if {($count + $inverted) % 2} {
      incr count
    }
    set driver_net $net
    for {set stage 0} {$stage < $count} {incr stage} {
      # Walk down from the pin first, then across
      set along [expr {$length * $stage / $count}]
      if {$along <= $rise} {
        set x $pin_x
        set y [expr {$pin_y + ($end_y > $pin_y ? $along : -$along)}]
      } else {
        set x [expr {$pin_x + ($end_x > $pin_x ? 1 : -1) * ($along - $rise)}]
        set y $end_y
      }
      set driver_net [trunk_inverter trunk_${port_name}_${branch}_$stage $driver_net $x $y]
      lappend trunk_nets [$driver_net getName]
    }
    # Delay the scan clock ahead of a tree that it would otherwise reach early
    set delays [lindex $cluster 3]
    for {set stage 0} {$stage < [llength $delays]} {incr stage} {
      set name trunk_${port_name}_${branch}_delay$stage
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delays $stage]] $name]
      set output_net [odb::dbNet_create $block ${name}_clk]
      $output_net setSigType CLOCK
      [$buffer findITerm A] connect $driver_net
      [output_of $buffer] connect $output_net
      lassign [[[lindex $members 0] getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend trunk_nets ${name}_clk
      set driver_net $output_net
    }
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $driver_net
    }
    puts [format "cts: trunk of %s, branch %d: %d inverters over %.0f um and %d delay cells to %d loads" \
      $port_name $branch $count [expr {$length / $dbu}] [llength $delays] [llength $members]]
    incr branch
  }
  lappend pin_cells $port_name $pin_x $pin_y
}

# Hold each trunk's first inverters just inside the pin
# The core clock pins stand over the channel between two north line-buffer SRAMs, which
# is closed to placement, and legalization put their first inverters 207 um down, at its
# south end (be14). The port net then ran the channel's length. The block times the
# chip's driver into that net with its resistance; the Liberty view gives the chip only
# the pin's lumped capacitance, so there the driver is slower, the registers' clock later,
# and the view read clk_core_b's inputs 10 ps optimistic in setup. Each inverter on a
# clock pin's net takes the free site nearest the pin, in the channel's rows too, and is
# fixed there for every later stage.
proc fix_near_pin {inst pin_x pin_y} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {60 * $::dbu}]
  # Cells already placed near the pin
  set taken {}
  foreach other [$::block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] < $pin_x - $reach || [$box xMin] > $pin_x + $reach
        || [$box yMax] < $pin_y - $reach || [$box yMin] > $pin_y + $reach} {
      continue
    }
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y + $height / 2 - $pin_y) > $reach || [$box yMax] - $row_y < $height} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x0 [$box xMin]
    set x1 [expr {[$box xMax] - $width}]
    if {$x1 < $x0} {
      continue
    }
    for {set x [expr {$x0 + $site * round(($pin_x - $width / 2 - $x0) / double($site))}]; set step 0} \
        {$step < 2 * $reach / $site} {incr step} {
      # Try sites alternately east and west of the pin
      set try [expr {$x + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
      if {$try < $x0 || $try > $x1} {
        continue
      }
      set free 1
      foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$try < $bx1 && $try + $width > $bx0 && $row_y < $by1 && $row_y + $height > $by0} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set distance [expr {abs($try + $width / 2 - $pin_x) + abs($row_y + $height / 2 - $pin_y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $try $row_y [$row getOrient]]
      }
      break
    }
  }
  if {![llength $best]} {
    error "cts: no free site within 60 um of the pin for [$inst getName]"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "cts: %s fixed at (%.2f, %.2f), %.1f um from its pin" [$inst getName] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] [expr {$distance / $::dbu}]]
}

set fixed_at_pins {}
foreach {port_name pin_x pin_y} $pin_cells {
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    fix_near_pin [$iterm getInst] $pin_x $pin_y
    lappend fixed_at_pins [$iterm getInst]
  }
}

# Open the channel's rows that the fixed inverters stand in
# A placement blockage that holds a fixed cell fails the placement check. Each one is
# cut back from the side nearest the cells to their far edge; the rows so opened, at
# most a few rows at the channel's pin end, are open to every cell from here on.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set inside {}
  foreach inst $fixed_at_pins {
    set cell [$inst getBBox]
    if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
      lappend inside $inst
    }
  }
  if {![llength $inside]} {
    continue
  }
  set low [tcl::mathfunc::min {*}[lmap inst $inside { [$inst getBBox] yMin }]]
  set high [tcl::mathfunc::max {*}[lmap inst $inside { [$inst getBBox] yMax }]]
  if {$y1 - $high < $low - $y0} {
    set y1 $low
  } else {
    set y0 $high
  }
  set old_x0 [$box xMin]
  set old_y0 [$box yMin]
  set soft [$blockage isSoft]
  odb::dbBlockage_destroy $blockage
  if {$y1 > $y0} {
    set cut [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} {
      $cut setSoft
    }
  }
  puts [format "cts: placement blockage at (%.2f, %.2f) cut to (%.2f, %.2f) (%.2f, %.2f) for %d fixed inverters" \
    [expr {double($old_x0) / $dbu}] [expr {double($old_y0) / $dbu}] [expr {double($x0) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [llength $inside]]
}
detailed_placement

set_dont_touch $held_clock_cells

# Take the SRAM, divider and forwarded clock pins off the tree
# The builder would give the macros a subtree of their own, clocked apart from the
# registers, and would clock the divider as a leaf, so that the cfg tree starts where the
# core tree ends. All are joined again once the trees are built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $sram_clock_pins {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
set divider_clocks {}
foreach inst [$block getInsts] {
  if {[string match $divider_pattern [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend divider_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
set port_buffer [[driver_of [[$block findBTerm $forwarded_clock_port] getNet]] getInst]
if {![is_repeater $port_buffer]} {
  error "cts: $forwarded_clock_port has no output buffer"
}
set forwarded_clock {}
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    set forwarded_clock [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clocks] SRAM, [llength $divider_clocks] divider and 1 port clock pins taken off"

# Build the trees
# Gate clones would leave copies of the test muxes without the case analysis that the
# constraints put on their select pins.
set_cts_config -skip_nets $trunk_nets
clock_tree_synthesis -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -max_skew $cts_max_skew \
  -no_gate_clones

# Move far sinks to a nearer leaf
# The builder put a few registers on a leaf up to 270 um away, among the SRAMs, where the
# leaf net routed round them over 1.7 mm and its far pin broke the clock slew limit.
foreach {domain root} $clock_roots {
  set root_net [[output_of [$block findInst [lindex $root 0]]] getNet]
  set leaves [leaf_nets $root_net]
  set moved 0
  foreach net $leaves {
    lassign [[[driver_of $net] getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [is_repeater $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $leaf_reach * $dbu} {
        continue
      }
      lassign [nearest_net [lsearch -all -inline -not $leaves $net] $x $y] best best_distance
      if {$best eq "NULL" || $best_distance > $distance / 2} {
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "cts: %s/%s from %s (%.0f um) to %s (%.0f um)" [$inst getName] [[$iterm getMTerm] getName] \
        [$net getName] [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
    }
  }
  puts "cts: $domain tree, $moved sinks moved to a nearer leaf"
}

# Size up the weakest buffers of the trees
# The builder left some sg13g2_buf_1 driving a leaf of up to five registers. On the release
# build one such leaf, 130 um of wire, reached 159 ps at the typical corner, over the
# 150 ps clock slew limit.
set weak_master [[ord::get_db] findMaster $weak_clock_buffer]
set sized_clock_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] ne $weak_clock_buffer_from} {
    continue
  }
  set output [output_of $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[llength [[$output getNet] getITerms]] - 1 >= $weak_clock_buffer_loads} {
    $inst swapMaster $weak_master
    incr sized_clock_buffers
  }
}
puts "cts: $sized_clock_buffers tree buffers sized up from $weak_clock_buffer_from"

# Clock the divider from the root of the core tree
foreach entry $divider_clocks {
  lassign $entry iterm root
  $iterm connect $root
  puts "cts: [[$iterm getInst] getName] on [$root getName], [llength [$root getITerms]] pins"
}

# Hang each SRAM clock pin on the nearest leaf net with room on its pin side
# A net behind the macro would route round the whole row. Branch nets above the leaves
# clocked the FIFO macros up to 0.9 ns ahead of the core registers.
foreach entry $sram_clocks {
  lassign $entry iterm root
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [nearest_net [leaf_nets $root] $pin_x $pin_y $inst] best distance
  if {$best eq "NULL"} {
    error "cts: no leaf net with room for [$inst getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.0f um from its driver" [$inst getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {double($distance) / $dbu}]]
}

# Hang the forwarded clock on a leaf of the cfg tree, behind a chain of trunk inverters
# The port then follows the cfg registers' latency. The chain starts beside the leaf's
# driver, carries the clock from the cfg region to the port on the south edge, and ends in
# an inverter at the port's output buffer, which it replaces. Its length is even, so both
# edges meet the same arcs.
lassign $forwarded_clock iterm root
set port_buffer [$iterm getInst]
lassign [$port_buffer getLocation] buffer_x buffer_y
set port_net [[output_of $port_buffer] getNet]
lassign [nearest_net [leaf_nets $root] $buffer_x $buffer_y] best distance
lassign [[[driver_of $best] getInst] getLocation] leaf_x leaf_y
odb::dbInst_destroy $port_buffer
set length [expr {abs($buffer_x - $leaf_x) + abs($buffer_y - $leaf_y)}]
set count [expr {max(2, int(ceil($length / ($trunk_spacing * $dbu))) + 1)}]
if {$count % 2} {
  incr count
}
set driver_net $best
set forwarded_cells {}
for {set stage 0} {$stage < $count} {incr stage} {
  # Walk across first, then down to the port
  set along [expr {$length * $stage / ($count - 1)}]
  set across [expr {abs($buffer_x - $leaf_x)}]
  if {$along <= $across} {
    set x [expr {$leaf_x + ($buffer_x > $leaf_x ? $along : -$along)}]
    set y $leaf_y
  } else {
    set x $buffer_x
    set y [expr {$leaf_y + ($buffer_y > $leaf_y ? 1 : -1) * ($along - $across)}]
  }
  set name trunk_${forwarded_clock_port}_$stage
  set driver_net [trunk_inverter $name $driver_net $x $y]
  lappend forwarded_cells $name
}

# Drive the port from the last inverter
set last [[driver_of $driver_net] getInst]
[output_of $last] disconnect
[output_of $last] connect $port_net
odb::dbNet_destroy $driver_net
set_dont_touch [get_cells $forwarded_cells]
puts [format "cts: %s on %s through %d inverters over %.0f um" $forwarded_clock_port [$best getName] \
  $count [expr {double($length) / $dbu}]]

# Restore the cfg region
# Its group takes the clock cells that stand inside it besides its own cells.
set cfg_region [odb::dbRegion_create $block cfg_domain]
$cfg_region setRegionType INCLUSIVE
odb::dbBox_create $cfg_region {*}$cfg_box
set cfg_group [odb::dbGroup_create $cfg_region cfg_domain]
foreach inst $cfg_members {
  $cfg_group addInst $inst
}
lassign $cfg_box box_x0 box_y0 box_x1 box_y1
set kept 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![string match clkbuf_* $name] && ![string match trunk_* $name] && $inst ni $all_root_cells} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $box_x0 && $x < $box_x1 && $y >= $box_y0 && $y < $box_y1} {
    $cfg_group addInst $inst
    incr kept
  }
}
puts "cts: cfg region restored with [llength $cfg_members] cells and $kept clock cells"

# Connect the supplies of the new cells
global_connect
detailed_placement

# Time the trees
# The port budgets follow the mean clock arrival once the tree is built, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
foreach mode $timing_modes {
  report_clock_latency -scenes ${mode}_slow -digits 3
}
write_db $build_dir/cts_tree.odb

# Repair slew, setup and hold in every mode at both corners
protect_scan_enable_tree
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
