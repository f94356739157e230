# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]

# Collect the placed logic of the units
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp $unit_pattern [$inst getName]]} {
    continue
  }
  set exempt 0
  foreach pattern $unit_exempt_cells {
    if {[string match $pattern [$master getName]]} {
      set exempt 1
    }
  }
  if {!$exempt} {
    lappend logic [$inst getLocation]
  }
}

# Sort the logic into squares
# Every point of a square lies within half its diagonal of the centre, so the pitch is the
# reach times the square root of two.
set pitch [expr {$reach * sqrt(2.0)}]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil($core_width / $pitch))}]
set rows [expr {int(ceil($core_height / $pitch))}]
set squares [dict create]
foreach location $logic {
  lassign $location x y
  set column [expr {min($columns - 1, int(($x - [$core xMin]) * $columns / $core_width))}]
  set row [expr {min($rows - 1, int(($y - [$core yMin]) * $rows / $core_height))}]
  dict lappend squares $column,$row $location
}

# Return the cell of a list nearest to the middle of their bounding box
proc central_cell {locations} {
  set xs [lmap location $locations {lindex $location 0}]
  set ys [lmap location $locations {lindex $location 1}]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set best {}
  set best_distance 1e18
  foreach location $locations {
    lassign $location x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$distance < $best_distance} {
      set best $location
      set best_distance $distance
    }
  }
  return $best
}

# Put a site on the central cell of each square
# Sites stand on placed cells, so that none falls on a macro, a halo or the keep-out.
set sites {}
dict for {square locations} $squares {
  lappend sites [central_cell $locations]
}
set grid_sites [llength $sites]

# Index sites by bins of the reach
proc bin_site {index} {
  lassign [lindex $::sites $index] x y
  dict lappend ::site_bins [expr {int($x / $::reach)}],[expr {int($y / $::reach)}] $index
}

proc sites_within {x y} {
  set found {}
  set bin_x [expr {int($x / $::reach)}]
  set bin_y [expr {int($y / $::reach)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
      if {![dict exists $::site_bins $key]} {
        continue
      }
      foreach index [dict get $::site_bins $key] {
        lassign [lindex $::sites $index] site_x site_y
        if {hypot($x - $site_x, $y - $site_y) <= $::reach} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

set site_bins [dict create]
for {set index 0} {$index < [llength $sites]} {incr index} {
  bin_site $index
}

# Add sites where logic is left out of reach
# The central cell of a square can stand far from logic at the square's edge, where a
# macro row splits the square. Each added site is the central cell of the uncovered logic
# within reach of the first uncovered cell, so that it covers at least that cell.
set uncovered {}
foreach location $logic {
  if {![llength [sites_within {*}$location]]} {
    lappend uncovered $location
  }
}
set uncovered [lsort -integer -index 1 [lsort -integer -index 0 $uncovered]]
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] first_x first_y
  set near {}
  foreach location $uncovered {
    lassign $location x y
    if {hypot($x - $first_x, $y - $first_y) <= $reach} {
      lappend near $location
    }
  }
  lappend sites [central_cell $near]
  bin_site [expr {[llength $sites] - 1}]
  lassign [lindex $sites end] site_x site_y
  set left {}
  foreach location $uncovered {
    lassign $location x y
    if {hypot($x - $site_x, $y - $site_y) > $reach} {
      lappend left $location
    }
  }
  set uncovered $left
}
set added_sites [expr {[llength $sites] - $grid_sites}]

# Drop sites whose logic other sites reach
# Sites serving the fewest cells go first.
set served [dict create]
set cover_count [dict create]
for {set index 0} {$index < [llength $sites]} {incr index} {
  dict set served $index {}
}
set cell 0
foreach location $logic {
  set within [sites_within {*}$location]
  dict set cover_count $cell [llength $within]
  foreach index $within {
    dict lappend served $index $cell
  }
  incr cell
}
set order [lsort -integer -index 1 [lmap {index cells} $served {list $index [llength $cells]}]]
set kept {}
foreach entry $order {
  set index [lindex $entry 0]
  set needed 0
  foreach cell [dict get $served $index] {
    if {[dict get $cover_count $cell] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    lappend kept [lindex $sites $index]
  } else {
    foreach cell [dict get $served $index] {
      dict incr cover_count $cell -1
    }
  }
}
puts "spares: [llength $logic] unit cells, $grid_sites sites on a [format %.0f [expr {$pitch / $dbu}]] um grid,\
  $added_sites added, [expr {[llength $sites] - [llength $kept]}] dropped, [llength $kept] groups"

# Create each group at its site, with every input on a tie cell
# The group joins the region of its site, because legalization moves every other cell
# out of a region.
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL"} {
    foreach box [$region getBoundaries] {
      lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
lassign [split $tie_low /] tie_name tie_pin
set tie_master [[ord::get_db] findMaster $tie_name]
set ordered {}
foreach site $kept {
  lassign $site x y
  lappend ordered [list [expr {int(($y - [$core yMin]) / $pitch)}] $x $y]
}
set number 0
set tie_cells 0
foreach site [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
  lassign $site row site_x site_y
  incr number
  set members {}
  set loads {}
  foreach name $spare_cells {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] spare_${number}_[regsub {^sg13g2_} $name {}]]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  for {set tie 0} {$tie * $spare_tie_loads < [llength $loads]} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master spare_${number}_tie_$tie]
    set net [odb::dbNet_create $block spare_${number}_low_$tie]
    [$inst findITerm $tie_pin] connect $net
    foreach iterm [lrange $loads [expr {$tie * $spare_tie_loads}] [expr {($tie + 1) * $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend members $inst
    incr tie_cells
  }

  # Line the group up along a row centred on the site
  set width 0
  foreach inst $members {
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {max([$core xMin], $site_x - $width / 2)}]
  foreach inst $members {
    $inst setLocation $x $site_y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }

  # Keep the spares as they are
  # Flops stay free, because a flop under dont_touch stops the clock tree builder.
  foreach inst $members {
    if {![is_register $inst]} {
      $inst setDoNotTouch 1
    }
  }

  foreach region $regions {
    lassign $region group x0 y0 x1 y1
    if {$site_x >= $x0 && $site_x < $x1 && $site_y >= $y0 && $site_y < $y1} {
      foreach inst $members {
        $group addInst $inst
      }
    }
  }
}
puts "spares: [expr {$number * [llength $spare_cells]}] spare cells and $tie_cells tie cells in $number groups"
