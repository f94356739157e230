# Synthesis of obv

set top        $env(TOP)
set out_dir    $env(OUT_DIR)
set rtl_files  $env(RTL_FILES)
set lib_files  $env(LIB_FILES)
set sdc_file   $env(SDC_FILE)

set_thread_count $env(THREADS)

# Read libraries and technology
foreach lib $lib_files {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
read_lef $env(CELL_LEF)

# Keep cells out of the netlist
# Scan flops are barred here because the scan stage swaps every flop after synthesis.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_dllrq_1 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*}

# Keep registers and polarity as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep unit borders so that gate names carry their unit
# The clocks and the line buffers stay flat, because the constraints name pins inside them
# by their flat names.
set_keep_hierarchy obv_fetch obv_scaler obv_predictor obv_pred_fifo obv_tap obv_frame obv_checker obv_lite obv_regs

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir $env(SDC_DIR) $sdc_file

# Hold instantiated clock cells and memories
# Before mapping, every kit cell in the design is one that the RTL instantiates.
set hard_cells [get_cells -hierarchical -quiet -filter {ref_name =~ RM_IHPSG13_* || ref_name =~ sg13g2_*}]
puts "synth: holding [llength $hard_cells] instantiated memory and clock cells"
if {[llength $hard_cells] > 0} {
  set_dont_touch $hard_cells
}

# Write the inner stages for the equivalence check
# They guide the proof and leave the netlist as it is.
synthesize -effort medium -stages $out_dir/stages
report_results
write_netlist -flat -paths $out_dir/synth.v

# Count cells by unit
set units {u_fetch u_linebuf u_scaler u_pred u_fifo u_tap u_frame u_checker u_lite u_regs u_clocks}
set prefixes {u_fetch u_fetch u_linebuf u_linebuf g_layer u_scaler u_pred u_pred u_fifo u_fifo u_tap u_tap
  u_frame u_frame u_checker u_checker u_lite u_lite u_regs u_regs u_clocks u_clocks}
foreach unit [concat $units other] {
  set count($unit) 0
  set logic($unit) 0
  set area($unit) 0.0
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit other
  foreach {prefix candidate} $prefixes {
    if {[string match "${prefix}\[./\[\]*" $name]} {
      set unit $candidate
      break
    }
  }
  incr count($unit)
  if {![get_property $cell is_buffer]} {
    incr logic($unit)
  }
  set area($unit) [expr {$area($unit) + [get_property $cell area]}]
}

set report [open $out_dir/synth_cells.rpt w]
puts $report [format "%-10s %9s %14s %12s" unit cells "w/o buffers" "area um2"]
set total_count 0
set total_logic 0
set total_area 0.0
foreach unit [concat $units other] {
  puts $report [format "%-10s %9d %14d %12.0f" $unit $count($unit) $logic($unit) $area($unit)]
  incr total_count $count($unit)
  incr total_logic $logic($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-10s %9d %14d %12.0f" total $total_count $total_logic $total_area]
puts $report "other holds the top level and the gates of the flat clock and line-buffer modules"
close $report
puts "synth: wrote $out_dir/synth.v and $out_dir/synth_cells.rpt"
