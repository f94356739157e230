# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock root of a register
# The walk goes back through buffers, inverters and clock gates and stops at the test mux that
# drives the tree, so that registers behind one mux share a root.
proc clock_root {net} {
  global root_of_net
  set start [$net getName]
  if {[info exists root_of_net($start)]} {
    return $root_of_net($start)
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[[$driver getInst] getMaster] getName]
    if {[[$driver getInst] getName] in [lmap {domain root} $::clock_roots {lindex $root 0}]} {
      break
    }
    set input_name A
    if {[string match sg13g2_*gcp_* $master_name]} {
      set input_name CLK
    }
    set input [[$driver getInst] findITerm $input_name]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set root_of_net($start) [$net getName]
  return [$net getName]
}

# Group scan flops by clock tree
set scan_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_flops]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend scan_cells $root $inst
}
set total 0
dict for {root cells} $scan_cells {
  puts "scan: tree $root holds [llength $cells] scan flops"
  incr total [llength $cells]
}

# Order each tree by location
# Columns run south and north in turn, so that neighbours in a chain are neighbours on the die.
set core [$block getCoreArea]
set column_width [expr {([$core xMax] - [$core xMin]) / 32}]
set sequence {}
foreach root [lsort [dict keys $scan_cells]] {
  set keyed {}
  foreach inst [dict get $scan_cells $root] {
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $column_width}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sequence [lindex $entry 2]
  }
}

# Return the net on an output pin, making one if it is open
proc output_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin_name"]
    $iterm connect $net
  }
  return $net
}

# Cut the sequence into balanced chains
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set position 0
set lockups 0
set tie_master [[ord::get_db] findMaster [lindex [split $tie_high /] 0]]
set latch_master [[ord::get_db] findMaster $lockup_latch]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set cells [lrange $sequence $position [expr {$position + $length - 1}]]
  incr position $length

  # Keep synchronizer stages off the chain's end
  if {[string match *sync* [[lindex $cells end] getName]]} {
    for {set index [expr {[llength $cells] - 2}]} {$index >= 0} {incr index -1} {
      if {![string match *sync* [[lindex $cells $index] getName]]} {
        set cells [concat [lreplace $cells $index $index] [list [lindex $cells $index]]]
        break
      }
    }
  }

  # Link scan_in, the flops and scan_out
  set from_net [[$block findBTerm "${scan_in_port}\[$chain\]"] getNet]
  set previous NULL
  foreach inst $cells {
    if {$previous ne "NULL"} {
      set previous_root [clock_root [[$previous findITerm CLK] getNet]]
      set root [clock_root [[$inst findITerm CLK] getNet]]
      if {$previous_root ne $root} {
        # A lockup latch, open while the launching clock is low, holds the shifted bit for the
        # later tree.
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        [$latch findITerm D] connect $from_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect [output_net $tie L_HI]
        set from_net [output_net $latch Q]
        incr lockups
      }
    }
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $from_net
    set from_net [output_net $inst Q]
    set previous $inst
  }
  set scan_out [$block findBTerm "${scan_out_port}\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $from_net

  # Remove the constant driver that the RTL left on scan_out
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    set input [$driver findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set input_net [$input getNet]
      $input disconnect
      if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$input_net getITerms] 0] getInst]
        odb::dbNet_destroy $input_net
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
  }
  puts "scan: chain $chain has [llength $cells] flops"
}
puts "scan: $total flops in $scan_chain_count chains, $lockups lockup latches"
