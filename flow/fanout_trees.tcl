# Reset and scan-enable trees

set block [ord::get_db_block]
set tree_count 0

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a load back through repeaters to the net that feeds the tree
proc tree_root {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Collect the loads behind a net with their polarity, and the repeaters on the way
proc tree_contents {root} {
  set loads {}
  set repeaters {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    lassign [lindex $nets end] net inverted
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend nets [list [[output_iterm $inst] getNet] [expr {$inverted ^ $flip}]]
      } else {
        lappend loads [list $iterm $inverted]
      }
    }
  }
  return [list $loads $repeaters]
}

# Split loads into groups of at most tree_fanout
# Each cut goes across the longer side of the group's box, and the first part takes a whole
# number of groups, so that only one group per level is short.
proc split_loads {loads} {
  set count [llength $loads]
  if {$count <= $::tree_fanout} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach entry $loads {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set groups [expr {($count + $::tree_fanout - 1) / $::tree_fanout}]
  set first [expr {(($groups + 1) / 2) * $::tree_fanout}]
  return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]]] [split_loads [lrange $sorted $first end]]]
}

# Build one level of buffers over groups of loads
proc build_level {loads master} {
  global block tree_count
  set inputs {}
  foreach group [split_loads $loads] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    incr tree_count
    set buffer [odb::dbInst_create $block $master "fanout_tree_buf_$tree_count"]
    set net [odb::dbNet_create $block "fanout_tree_net_$tree_count"]
    lappend ::tree_nets $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [output_iterm $buffer] connect $net
    foreach entry $group {
      [lindex $entry 0] connect $net
    }
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

# Build a tree from a driving net over a list of loads
proc build_tree {net entries} {
  set master [[ord::get_db] findMaster $::tree_leaf_buffer]
  set levels 0
  while {[llength $entries] > $::tree_fanout} {
    set entries [build_level $entries $master]
    set master [[ord::get_db] findMaster $::tree_branch_buffer]
    incr levels
  }
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  return $levels
}

# Find the roots of the reset and scan-enable nets
set root_loads [dict create]
foreach inst [$block getInsts] {
  foreach pin_name {RESET_B SCE} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict incr root_loads [[tree_root [$iterm getNet]] getName]
  }
}

# Rebuild each large tree
# Repair grows such nets as long strings of buffers along one Steiner tree, which reached 35
# stages on the core reset. Clustered groups need about log8 of the load count. Loads that
# took an inverted copy get their own tree behind one inverter at the root.
set inverter_master [[ord::get_db] findMaster $tree_inverter]
set root_buffer_master [[ord::get_db] findMaster $tree_root_buffer]
dict for {root_name count} $root_loads {
  if {$count < $tree_min_loads} {
    continue
  }
  set root [$block findNet $root_name]
  lassign [tree_contents $root] loads repeaters
  set true_entries {}
  set inverted_entries {}
  foreach load $loads {
    lassign $load iterm inverted
    lassign [[$iterm getInst] getLocation] x y
    $iterm disconnect
    if {$inverted} {
      lappend inverted_entries [list $iterm $x $y]
    } else {
      lappend true_entries [list $iterm $x $y]
    }
  }
  foreach repeater $repeaters {
    set net [[output_iterm $repeater] getNet]
    odb::dbInst_destroy $repeater
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set tree_nets {}

  # Drive the tree through a strong buffer beside the cell or input pin that feeds it
  # The port buffering that follows skips scan_en, which case analysis holds, and left the
  # chip's driver with 5.2 mm of wire and 0.74 pF on that pin.
  set driver NULL
  set driver_x 0
  set driver_y 0
  if {[llength [$root getBTerms]] == 0} {
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        lassign [$driver getLocation] driver_x driver_y
      }
    }
  } else {
    set port [lindex [$root getBTerms] 0]
    if {[$port getIoType] eq "INPUT"} {
      set driver $port
      set pin_box [$port getBBox]
      set driver_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set driver_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
  }
  set tree_net $root
  if {$driver ne "NULL" && [llength $true_entries]} {
    incr tree_count
    set root_buffer [odb::dbInst_create $block $root_buffer_master "fanout_tree_root_$tree_count"]
    set tree_net [odb::dbNet_create $block "fanout_tree_net_$tree_count"]
    lappend tree_nets $tree_net
    set x $driver_x
    set y $driver_y
    $root_buffer setLocation $x $y
    $root_buffer setPlacementStatus PLACED
    [$root_buffer findITerm A] connect $root
    [output_iterm $root_buffer] connect $tree_net
  }

  set levels [build_tree $tree_net $true_entries]
  if {[llength $inverted_entries]} {
    incr tree_count
    set inverter [odb::dbInst_create $block $inverter_master "fanout_tree_inv_$tree_count"]
    set inverted_net [odb::dbNet_create $block "fanout_tree_net_$tree_count"]
    lappend tree_nets $inverted_net
    set sum_x 0
    set sum_y 0
    foreach entry $inverted_entries {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set x [expr {$sum_x / [llength $inverted_entries]}]
    set y [expr {$sum_y / [llength $inverted_entries]}]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $root
    [output_iterm $inverter] connect $inverted_net
    build_tree $inverted_net $inverted_entries
  }

  # Keep later repairs off the nets of a cell-driven tree
  # Repair strung up to 60 buffers on the block resets behind their bypass muxes, 7 ns of
  # recovery path. It may still size the tree's buffers.
  # A port's tree, such as scan_en, stays open to repair.
  set kept 0
  if {$driver ne "NULL" && [llength [$root getBTerms]] == 0} {
    foreach net $tree_nets {
      $net setDoNotTouch 1
      incr kept
    }
  }
  puts "trees: $root_name drives [llength $true_entries] loads and [llength $inverted_entries] inverted ones in $levels levels, $kept nets kept"
}
