# Flow settings

set build_dir $::env(BUILD_DIR)
set flow_dir [file normalize [file dirname [info script]]]
set design obv

# Kit files
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_lefs [list $kit_dir/sg13g2_sram/lef/$sram_1p.lef $kit_dir/sg13g2_sram/lef/$sram_2p.lef]
# Cell Liberty of the flow platform, which sign-off times with
# The kit's own copy is a later revision with the same tables but with capacitance ranges
# on the input pins. The timer takes the top of a range for late timing and the bottom for
# early timing, so on be12 the flow read func_a setup 0.27 ns worse than sign-off. The SRAM
# views stay the kit's, which are the ones that sign-off reads.
set cell_lib_dir $platform_dir/lib
set slow_libs [list \
  $cell_lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_1p}_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_2p}_slow_1p08V_125C.lib]

# Scan
set scan_flops {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
# Clock-mux and divider flops make the test clocks, so they stay plain.
set scan_exempt {*clkmux* *clkdiv*}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 8
set lockup_latch sg13g2_dllrq_1
set clock_gate_cells sg13g2_slgcp_*

# Floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set target_utilization 0.62
set die_aspect 1.5
# Die frozen with the RTL, width and height in um
# The utilization target sized it on the frozen netlist. Later netlists keep it, so that the
# outline that the chip plans with does not move.
set frozen_die {3237.57 2158.38}
# Die to core margins, whole sites in x and whole rows in y, so that the tracks stay in step.
set core_margin_x 10.08
set core_margin_y 11.34
set keepout_size 300.0
set keepout_east_offset 550.0
set keepout_height_share 0.45
set macro_halo_pin 40.0
set macro_halo_other 10.0
# Gap in the north stack over the core clock root; the clock and core reset pins enter through it.
# Besides the clock, the band's nets into the north strip cross here. Global routing was short
# of vertical tracks there at 60 and at 80 um. The south stack's inner row has the same gap, so
# that the core tree enters the south strip there rather than round the west channel.
set clock_gap 100.0
# Shared strip between the two rows of a stack. Each strip holds two scalers and two layers'
# SRAM wrappers and read-capture registers, about 15,800 cells and 0.29 mm2 with scan flops.
# Spread at 70% density along the 2,400 um row that takes 172 um, and the two 40 um pin
# halos come on top.
set strip_height 255.0
# Channel at the west end of the stacks. No vertical layer crosses an SRAM row, so the fetch's
# write stream and the band's other nets into the strips pass here. At 60 um global routing was
# about 120 vertical tracks short beside the inner rows, and Metal2 and Metal4 give about 2.5
# usable tracks per micrometre.
set west_channel 120.0
# Channel between the two FIFO SRAMs, which face each other: two pin halos and 40 um of cells.
set fifo_strip_height 120.0
# Region of the cfg domain at the core clock root
# The cfg registers and the logic that only they read, about 3,300 cells and 0.083 mm2 with
# scan flops, are held in one square beside the divider, so that the cfg tree stays short.
# At 55% the square is about 390 um wide. Other cells may share it. The channel keeps the
# square off the FIFO's halo.
set cfg_region_utilization 0.55
set cfg_test_mux u_clocks.u_test_cfg.u_cell
set cfg_region_channel 20.0
# Units held in boxes of their own at the band's ends, and the predictor box's reach east of
# the FIFO, which covers where its cells stood when the placer chose the planned order.
set unit_regions {u_pred}
set pred_region_reach 500.0
set pred_region_margin 100.0
# Largest side that the floorplan check accepts
set cfg_region_max_side 500.0
# Spacing between neighbouring SRAMs of a row, from the kit's DRC deck
# The macros' nwell and buried n-layer reach their edges and may sit on another supply net than
# the neighbour's, so the gap must hold the widest of the nwell spacing (NW.b1) and the pwell
# widths between buried n-layer regions and nwell (NBL.c, NBL.d). At 0.32 um the rows broke
# NW.b, and at 2.24 um still NBL.c.
set drc_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
set rules_channel [open $drc_rules_file]
set rules_text [read $rules_channel]
close $rules_channel
set sram_nwell_space 0.0
foreach rule {NW_b1 NBL_c NBL_d} {
  if {![regexp "\"$rule\"\\s*:\\s*(\[0-9.\]+)" $rules_text -> value]} {
    error "settings: no $rule in $drc_rules_file"
  }
  set sram_nwell_space [expr {max($sram_nwell_space, $value)}]
}

# Tracks on the cells' grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# Routing
set signal_min_layer Metal2
set signal_max_layer Metal5
# Clock nets keep to the two upper layers, whose resistance is a quarter of Metal2's.
# Priced on Metal3 as well, the core tree came out 0.45 ns later.
set clock_min_layer Metal4
# Crowding Metal2 next to the SRAM pins slows the router, so Metal2 and Metal3 get less capacity.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set pin_hor_layer Metal3
set pin_ver_layer Metal4

# Power grid
set rail_width 0.44
set strap_pitch 75.6
set strap_offset 13.6
set tm1_strap_width 2.2
set sram_strap_width 2.2
set sram_strap_pitch 20.0

# Placement
set place_density 0.70
# Setup slack kept in hand at placement for the clock tree and the routes
set setup_margin 0.10
set dont_use_cells {sg13g2_IOPad* sg13g2_dllrq_1 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1}
set tie_low sg13g2_tielo/L_LO
set tie_high sg13g2_tiehi/L_HI

# Spare cells
# Every standard cell of a unit must have a spare group within this distance (um, straight
# line to the mean place of the group's cells). The flow plans the groups the margin closer,
# so that legalization cannot push them past it.
set spare_reach 150.0
set spare_reach_margin 10.0
set spare_cells {
  sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
  sg13g2_mux2_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_dfrbp_1
}
# Liberty limits every net to eight loads, tie nets included.
set spare_tie_loads 8
# Units are the top-level instances, the scalers with their generate scope.
set unit_pattern {^((?:g_[a-z_]+\\?\[[0-9]+\\?\]\.)?u_[a-z_0-9]+)\.}
set unit_exempt_cells {sg13g2_tielo sg13g2_tiehi sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}

# Reset and scan-enable trees
# Liberty limits every net to eight loads.
set tree_fanout 8
set tree_min_loads 64
set tree_leaf_buffer sg13g2_buf_4
set tree_branch_buffer sg13g2_buf_8
set tree_inverter sg13g2_inv_4
# Strong buffer beside a tree's driving cell, which is often a small bypass mux
set tree_root_buffer sg13g2_buf_16

# Clock tree
# Each tree's root is its test mux. The cells listed with it move to the centre of the
# sinks of the domain named last before the tree is built. The divider stands at the core
# root, inside the cfg region, so that the cfg tree starts where the core tree does.
set clock_roots {
  core  {u_clocks.u_test_core.u_cell {u_clocks.u_test_core.* u_clocks.u_clkmux_core.*} core}
  pixel {u_clocks.u_test_pix.u_cell {u_clocks.u_test_pix.* u_clocks.u_clkmux_pix.*} pixel}
  cfg   {u_clocks.u_test_cfg.u_cell {u_clocks.u_test_cfg.* u_clocks.clkdiv_q*} core}
}
set divider_pattern {u_clocks.clkdiv_q*}
set clock_path_cells {u_clocks.u_test_*.u_* u_clocks.u_clkmux_*.u_combine.u_*}
# Trunks from the clock pins to the roots are built by hand from strong inverters at wide
# spacing and left out of the tree. The builder gave them four to six small stages. Every
# path through a trunk passes an even number of inverters, so each clock edge meets one
# rising and one falling arc per pair. A buffer passes its rising edge 4 to 7 ps ahead of the
# falling one at the slow corner, and the duty cycle at the clock muxes would suffer.
set clock_ports {clk_core_a clk_core_b clk_pix_a clk_pix_b clk_scan}
set trunk_inverter sg13g2_inv_16
set trunk_spacing 450.0
# Loads of a trunk within this distance of each other share a branch
set trunk_cluster 150.0
# Delay cells on the scan clock's branches to the pixel and cfg test muxes
# Under clk_scan the pixel tree's pin is 0.9 mm from clk_scan's pin and the core tree's 2.9 mm.
# With an sg13g2_dlygate4sd3_1 (about 0.6 ns slow, 0.27 ns fast) on its branch, the pixel
# tree of one layout ended 0.14 ns after the core tree in scan and past 3.0 ns, so it takes
# the sg13g2_dlygate4sd2_1 (about 0.38 and 0.18 ns), which puts it inside the core tree's range
# at both corners and leaves the functional trees alone. In scan the cfg branch passes no
# divider, so its compact tree came 0.46 ns (slow) ahead of the core tree's earliest at the
# tree step, and the longer cell puts it inside that range.
set scan_clock_port clk_scan
set scan_branch_delays {u_clocks.u_test_pix.u_pass_b sg13g2_dlygate4sd2_1 u_clocks.u_test_cfg.u_pass_b sg13g2_dlygate4sd3_1}
set sram_clock_pins {A_CLK B_CLK}
set forwarded_clock_port clk_cfg_out
set cts_root_buffer sg13g2_buf_16
# Liberty allows eight loads on every net, clock nets included. Leaves take seven, so that
# each keeps room for an SRAM clock pin.
set cts_cluster_size 7
set clock_fanout_limit 8
# Farthest a register may stand from the buffer of its leaf after the tree is built
set leaf_reach 150.0
# Buffer for a leaf that carries an SRAM clock pin farther than that from it
set sram_leaf_buffer sg13g2_buf_16
# Tree buffers of this size that drive this many loads or more get the next size
set weak_clock_buffer_from sg13g2_buf_1
set weak_clock_buffer sg13g2_buf_2
set weak_clock_buffer_loads 3
# Late branches of the core tree, sized up on the extracted wires of the rounds named, each
# with its band (ns). Leaves within the band of the latest one, and every tree buffer above
# them that drives no earlier leaf, take the next size. A second round with a band of 0.05 ns
# sized 5 buffers and its latest leaf came 0.22 ns later once routed (be21).
set late_branch_clock clk_core_a
set late_branch_rounds {eco1 0.10}
set late_branch_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
# Duty-cycle trim of the tree roots, in the rounds named, on the extracted wires
# Each root mux ends in a weak NAND2 level whose falling arc grows with the load on its
# output, the tree's root buffer and the wire to it. Each root buffer takes one of these
# sizes, and its input up to this many load cells within this reach (um), whichever leaves
# the smallest distortion at both corners on the ends that the root feeds. Each end is a
# pin or port, the source clock and whether the source's falling edge makes the end's
# falling edge (1) or both edges come from rising ones behind the divider (0). The ports are
# driven as the gate-level mode-switch run's delays assume. A later round changes a root
# only where that gains this much (ps), since its net is routed again.
set duty_trim_rounds {eco1 eco}
set duty_trim_gain 1.0
set duty_trim_sources {clk_core_a 7.692 clk_pix_a 9.259}
set duty_trim_roots {
  u_clocks.u_test_core.u_cell {{clk_core u_clocks.u_test_core.u_cell/Y clk_core_a 1}}
  u_clocks.u_test_pix.u_cell {{clk_pix u_clocks.u_test_pix.u_cell/Y clk_pix_a 1}}
  u_clocks.u_test_cfg.u_cell {{clk_cfg u_clocks.u_test_cfg.u_cell/Y clk_core_a 0} {clk_cfg_out clk_cfg_out clk_core_a 0}}
}
set duty_trim_buffers {sg13g2_buf_8 sg13g2_buf_16}
set duty_trim_load sg13g2_antennanp
set duty_trim_max_loads 3
set duty_trim_reach 20.0
set duty_trim_driver sg13g2_buf_4
set duty_trim_output_load 0.020
# Skew the builder may reach, half of the 0.6 ns target, so that routing and the fast corner have room
set cts_max_skew 0.25

# Timing modes and corners
set timing_modes {func_a func_b scan}
set constraints_dir constraints
set fast_libs [list \
  $cell_lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_1p}_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_2p}_fast_1p32V_m55C.lib]
set typical_libs [list \
  $cell_lib_dir/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_1p}_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_2p}_typ_1p20V_25C.lib]
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
# Hold slack kept in hand after the tree. Hold into the SRAMs needs 0.1 ns at sign-off.
set hold_margin 0.10

# Global and detailed routing
# The routing stages cut no capacity. Behind the clock tree, with the placement's cuts or
# with a third of them, gcells south-west of the keep-out and those that its edges cut in
# part still overflowed, while every one of them had free tracks.
set route_layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0}
# Spacing of the clock nets, as a multiple of each layer's minimum spacing
# A clock net's delay counts the coupling to the wires beside it, and the ECO rounds route
# again every signal net whose driver they size, on tracks that the first routing did not
# choose, so a tree that no round touches still came later where such a net ran along it.
# The clock nets keep twice the minimum spacing on the layers named here, from the global
# route on, and the routers keep other nets that far from them. Metal3 is named as well,
# since the clock nets take a fifth of their length there, near their pins.
set clock_spacing_scale {Metal3 2.0 Metal4 2.0 Metal5 2.0}
# Setup slack kept in hand on the global routes, for what detailed routing adds
set route_setup_margin 0.05
set antenna_diode sg13g2_antennanp
# Antenna ratio kept below the rule's limit, in percent
set antenna_margin 10

# Timing repair on the routed design
# The flow times the routes with sign-off's Liberty and rules, but its own extraction still
# read an 8 ns path of the pixel register space (u_regs.u_bridge.addr_q into
# u_checker.pr_rdata) 0.087 ns shorter than sign-off on be13, which then missed by 4 ps.
set eco_setup_margin 0.15
set eco_hold_margin 0.1
# The repair times new nets on estimates, and sign-off found pins up to 5% over the slew and
# capacitance limits where the repair had left them within 10%, so it keeps 20% off both.
set eco_slew_margin 20
set eco_cap_margin 20
# Size of the repeaters left on a thinned reset string
set reset_string_buffer sg13g2_buf_8
# Delay cell for a hold miss that repair leaves, and the setup slack that its pin must have
set hold_mend_cell sg13g2_dlygate4sd1_1
set hold_mend_setup_room 0.5
# Hold slack under which a pin is mended
# A trial layout of release 1.4 mended an SRAM data pin at -0.071 ns, and the route of the
# delay cell's net, through a crowded channel, left it at -0.018 ns in sign-off, so pins
# within 0.05 ns of zero are mended too.
set hold_mend_slack 0.05

# Fill
# Decap cells break Metal1 spacing in this kit, so the rows get plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Read the kit with the slow and fast libraries
proc read_kit_corners {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib [concat $::slow_libs $::fast_libs] {
    read_liberty $lib
  }
}

# Read the constraints of every mode
proc read_constraints {} {
  foreach mode $::timing_modes {
    read_sdc -mode $mode $::constraints_dir/$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::timing_modes 0]
}

# Time every mode at both corners
# Behind a built tree the constraints are read a second time, because the port budgets
# count from the mean clock arrival, which needs the scenes to exist.
proc read_modes {} {
  read_constraints
  foreach mode $::timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    read_constraints
  }
}

# Time every mode on the routed wires, at the extraction corners of sign-off
# The kit's rules hold a nominal model. Sign-off scales their capacitance by 1.12 at the
# slow corner and 0.88 at the fast one, so the flow writes the same two copies. Timed on the
# nominal model, the flow read setup 0.17 ns kinder than sign-off on the same layout.
set extraction_rules $platform_dir/rcx_patterns.rules
set extraction_scale {slow 1.12 fast 0.88}

# Resistance and capacitance of every layer, as the kit's technology LEF gives them
proc kit_layer_rc {} {
  set source [open $::tech_lef]
  set values [dict create]
  set layer ""
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line - name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line - value]} {
      dict set values $layer setResistance $value
    } elseif {$layer ne "" && [regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)\s*;} $line - value]} {
      dict set values $layer setCapacitance $value
    } elseif {$layer ne "" && [regexp {^\s*EDGECAPACITANCE\s+([0-9.eE+-]+)\s*;} $line - value]} {
      dict set values $layer setEdgeCapacitance $value
    }
  }
  close $source
  if {[dict size $values] == 0} {
    error "parasitics: no layer resistance or capacitance in $::tech_lef"
  }
  return $values
}

# Wire model of the estimates, with the kit's resistance
# The platform's model gives Metal1 and Metal2 five to ten times the kit's sheet resistance and
# vias a tenth of it. Its capacitance is kept, and the resistance of each layer, each via and the
# default wire is taken from the kit's LEF, which the routed extraction and sign-off use. With the
# platform's values repair put a repeater every 90 um on long nets (rst_core_n took 30).
proc set_kit_wire_rc {} {
  source $::platform_dir/setRC.tcl
  set source [open $::tech_lef]
  set layer ""
  set width ""
  set sheet ""
  set routing {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
      set layer $name
      set width ""
      set sheet ""
    } elseif {$layer ne "" && [regexp {^\s*END\s+(\S+)} $line - name] && $name eq $layer} {
      if {$sheet ne "" && $width ne ""} {
        dict set routing $layer [expr {$sheet / $width / 1000.0}]
      }
      set layer ""
    } elseif {$layer ne "" && $width eq "" && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line - value]} {
      set width $value
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;} $line - value]} {
      set sheet $value
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - value]} {
      set_layer_rc -via $layer -resistance [expr {$value / 1000.0}]
    }
  }
  close $source
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $routing $name]} {
      error "wire model: no sheet resistance for $name in $::tech_lef"
    }
    set_layer_rc -layer $name -resistance [dict get $routing $name]
  }
  set signal [expr {([dict get $routing Metal2] + [dict get $routing Metal3] + [dict get $routing Metal4]) / 3.0}]
  set clock [expr {([dict get $routing Metal4] + [dict get $routing Metal5]) / 2.0}]
  set_wire_rc -signal -resistance $signal -capacitance 1.73072E-04
  set_wire_rc -clock -resistance $clock -capacitance 1.44812E-04
}

proc read_routed_modes {spef_prefix} {
  # Extract the routed wires with OpenROAD's extractor, from the stage's DEF
  # Sign-off extracts the DEF with the kit's rules in OpenROAD. With the same rules the
  # layout tool's own extraction gave long nets 1 to 5% less capacitance, and the flow read
  # the pixel register space's reads into u_checker.pr_rdata up to 0.133 ns more optimistic
  # than sign-off in func_a at the slow corner (be13). OpenROAD's extraction of be13's DEF
  # matched sign-off's timing within 0.031 ns in every class but output-port hold.
  # The layers still take the kit's resistance and capacitance, for the estimates of the
  # nets that an ECO round changes. The platform's wire model sets vias to a tenth of the
  # kit's resistance, metals to several times it, and edge capacitance to zero; with it the
  # flow read clock-gate branches 0.17 ns early in hold on be4.
  set tech [ord::get_db_tech]
  dict for {name settings} [kit_layer_rc] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      continue
    }
    dict for {command value} $settings {
      $layer $command $value
    }
  }
  write_def ${spef_prefix}.def
  set ::env(EXTRACT_DEF) ${spef_prefix}.def
  set ::env(EXTRACT_SPEF) ${spef_prefix}_nominal.spef
  set ::env(EXTRACT_RULES) $::extraction_rules
  set ::env(TECH_LEF) $::tech_lef
  set ::env(CELL_LEF) $::cell_lef
  set ::env(MACRO_LEFS) $::macro_lefs
  if {[catch {exec openroad -no_splash -no_init -threads 1 -exit $::flow_dir/extract_routed.tcl \
                >& ${spef_prefix}_extract.log} message]} {
    error "parasitics: OpenROAD's extraction of ${spef_prefix}.def failed, see ${spef_prefix}_extract.log: $message"
  }
  if {![file exists ${spef_prefix}_nominal.spef] || [file size ${spef_prefix}_nominal.spef] == 0} {
    error "parasitics: OpenROAD wrote no ${spef_prefix}_nominal.spef"
  }
  foreach {corner scale} $::extraction_scale {
    set source [open ${spef_prefix}_nominal.spef]
    set target [open ${spef_prefix}_$corner.spef w]
    set header 1
    while {[gets $source line] >= 0} {
      if {$header && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set header 0
      }
      puts $target $line
    }
    close $source
    close $target
    if {$header} {
      error "parasitics: no C_UNIT line in ${spef_prefix}_nominal.spef"
    }
    read_spef -name $corner ${spef_prefix}_$corner.spef
  }
  read_constraints
  foreach mode $::timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs -spef fast
  }
  read_constraints
}

# Clock tree helpers
proc is_repeater {inst} {
  set master_name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_register {inst} {
  set master_name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_*df* $master_name] || [string match sg13g2_dl* $master_name]}]
}

# Collect the clock pins behind a net, through clock gates and repeaters
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match $::clock_gate_cells [[$inst getMaster] getName]] || [is_repeater $inst]} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Find the leaf nets of a tree that are neither gated nor inverted
proc leaf_nets {root} {
  set leaves {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    lassign [lindex $nets end] net inverted
    set nets [lrange $nets 0 end-1]
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
        lappend nets [list [[output_of $inst] getNet] [expr {$inverted ^ $flip}]]
      } elseif {![string match $::clock_gate_cells [[$inst getMaster] getName]]} {
        set drives_sink 1
      }
    }
    if {$drives_sink && !$inverted && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give every clock net the wider spacing
# The rule lists every routing layer, with the minimum width and spacing where the settings
# name no scale. The clock nets are those that the tree step marked as such, in every mode;
# the rule stays in the database, and each call takes in the clock nets made since.
proc space_clock_nets {} {
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_spacing]
  if {$rule eq "NULL"} {
    set widths {}
    set spacings {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set name [$layer getName]
      set scale [expr {[dict exists $::clock_spacing_scale $name] ? [dict get $::clock_spacing_scale $name] : 1.0}]
      lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
      lappend spacings $name [expr {$scale * [ord::dbu_to_microns [$layer getSpacing]]}]
    }
    create_ndr -name clock_spacing -width $widths -spacing $spacings
    set rule [$block findNonDefaultRule clock_spacing]
  }
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  puts "clock spacing: $count clock nets, minimum spacing scaled by $::clock_spacing_scale"
}

# Keep the scan-enable tree as placement built it
# Timing repair after the clock tree rebuilt it with inverter pairs and left scan_en
# without buffers of its own.
proc protect_scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $::scan_enable_port] getNet]]
  set count 0
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* $master_name]} {
        continue
      }
      $inst setDoNotTouch 1
      incr count
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "scan-enable tree: $count buffers kept"
}

# Read the kit
proc read_kit {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

set_thread_count $::env(THREADS)
