# Scan replacement

source [file dirname [info script]]/settings.tcl
read_kit
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Swap every flop for its scan twin
# Until the chains are stitched, SCD reads the flop's own D net, so that shift loads what capture would.
set swapped 0
set exempt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exempt {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr exempt
    continue
  }

  set scan_master [[ord::get_db] findMaster [dict get $scan_flops $master_name]]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCD] connect [[$inst findITerm D] getNet]
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan: $swapped flops swapped, $exempt clock-mux and divider flops left plain"

write_db $build_dir/scan.odb
write_verilog $build_dir/scan.v
