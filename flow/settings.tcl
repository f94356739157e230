# Flow settings

set build_dir $::env(BUILD_DIR)
set design obv

# Kit files
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_1p RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_lefs [list $kit_dir/sg13g2_sram/lef/$sram_1p.lef $kit_dir/sg13g2_sram/lef/$sram_2p.lef]
set slow_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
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
# of vertical tracks there at 60 and at 80 um.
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

# Tracks on the cells' grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42

# Routing
set signal_min_layer Metal2
set signal_max_layer Metal5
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

# Reset and scan-enable trees
# Liberty limits every net to eight loads.
set tree_fanout 8
set tree_min_loads 64
set tree_leaf_buffer sg13g2_buf_4
set tree_branch_buffer sg13g2_buf_8
set tree_inverter sg13g2_inv_4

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
