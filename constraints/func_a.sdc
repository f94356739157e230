# Functional mode A

# Source clocks
create_clock -name clk_core_a -period 7.692 [get_ports clk_core_a]
create_clock -name clk_core_b -period 12.820 [get_ports clk_core_b]
create_clock -name clk_pix_a -period 9.259 [get_ports clk_pix_a]
create_clock -name clk_pix_b -period 15.384 [get_ports clk_pix_b]

# Mode A selects source A in both glitch-free muxes
# In this mode the B sources reach only the muxes' own synchronizer and select flops.
set_case_analysis 0 [get_pins {u_clocks.u_clkmux_core.u_combine.u_invert/A u_clocks.u_clkmux_core.u_combine.u_pass_b/B}]
set_case_analysis 0 [get_pins {u_clocks.u_clkmux_pix.u_combine.u_invert/A u_clocks.u_clkmux_pix.u_combine.u_pass_b/B}]

# Functional operation, scan shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Configuration clock, core divided by two
# It is defined after the test mux rather than on the divider flop, whose own output
# the tree builder cannot take as a clock root.
create_generated_clock -name clk_cfg -source [get_ports clk_core_a] -master_clock clk_core_a -divide_by 2 [get_pins u_clocks.u_test_cfg.u_cell/Y]

# Configuration clock forwarded to the AXI4-Lite master
create_generated_clock -name clk_cfg_out -source [get_pins u_clocks.u_test_cfg.u_cell/Y] -master_clock clk_cfg -divide_by 1 [get_ports clk_cfg_out]

# Uncertainty
set_clock_uncertainty -setup 0.230 [get_clocks clk_core_a]
set_clock_uncertainty -setup 0.385 [get_clocks clk_core_b]
set_clock_uncertainty -setup 0.280 [get_clocks clk_pix_a]
set_clock_uncertainty -setup 0.462 [get_clocks clk_pix_b]
set_clock_uncertainty -setup 0.462 [get_clocks {clk_cfg clk_cfg_out}]
set_clock_uncertainty -hold 0.050 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI4 read master, west edge
set core_outside [at_mean_arrival clk_core_a]
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_rready}]
set_input_delay {*}$core_outside -max 3.461 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 3.077 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# Scanout tap and fault outputs, east edge
set pix_outside [at_mean_arrival clk_pix_a]
set_input_delay {*}$pix_outside -max 4.6 [get_ports tap_*]
set_input_delay {*}$pix_outside -min 0.0 [get_ports tap_*]
set_output_delay {*}$pix_outside -max 3.7 [get_ports flt_*]
set_output_delay {*}$pix_outside -min 0.0 [get_ports flt_*]

# AXI4-Lite slave, south edge, timed from the forwarded clock at its pin
set lite_inputs [get_ports {lite_awvalid lite_awaddr* lite_wvalid lite_wdata* lite_wstrb* lite_bready lite_arvalid lite_araddr* lite_rready}]
set lite_outputs [get_ports {lite_awready lite_wready lite_bvalid lite_bresp* lite_arready lite_rvalid lite_rdata* lite_rresp*}]
set_input_delay -clock clk_cfg_out -max 6.154 $lite_inputs
set_input_delay -clock clk_cfg_out -min 0.0 $lite_inputs
set_output_delay -clock clk_cfg_out -max 6.154 $lite_outputs
set_output_delay -clock clk_cfg_out -min 0.0 $lite_outputs

# Asynchronous inputs into their synchronizers
# The resets and rate_ack enter two-flop synchronizers only, so a bound of one core
# period keeps the first stage's settling time. The zero input delay on each port's
# own synchronizer clock only gives the timer a start point for that bound.
set_input_delay -clock clk_core_a 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_pix_a 0.0 [get_ports {rst_pix_n rate_ack}]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]

# Bound each port to the synchronizers that it reaches
# Each reset enters its own domain's synchronizer and, as part of the block reset, clears
# the release synchronizers of every clock and mux source. A bound from the ports alone
# would also end at the test-mode inputs of the reset bypass muxes, which case analysis
# disables and the Liberty view does not time. The reset pins are named with -rise_to,
# because only the release has a check (recovery), and with -to the flow would also end
# the assertion at those pins.
set_max_delay -ignore_clock_latency 7.692 -from [get_ports rst_cfg_n] -to [get_pins {u_clocks.u_cfg_reset.sync_q[0]*/D}]
set_max_delay -ignore_clock_latency 7.692 -from [get_ports rst_core_n] -to [get_pins {u_clocks.u_core_reset.sync_q[0]*/D}]
set_max_delay -ignore_clock_latency 7.692 -from [get_ports rst_pix_n] -to [get_pins {u_clocks.u_pix_reset.sync_q[0]*/D}]
set_max_delay -ignore_clock_latency 7.692 -from [get_ports rate_ack] -to [get_pins {u_frame.u_sync_rate_ack.sync_q[0]*/D}]
set_max_delay -ignore_clock_latency 7.692 -from [get_ports {rst_cfg_n rst_core_n rst_pix_n}] -rise_to [get_pins {u_clocks.u_blk_*.sync_q*/RESET_B u_clocks.u_clkmux_*.u_release_*.sync_q*/RESET_B}]
set_false_path -hold -from [get_ports {rst_cfg_n rst_core_n rst_pix_n rate_ack}]

# Applied rate output, a level that the chip synchronizes
set_max_delay -ignore_clock_latency 9.259 -to [get_ports rate_applied]
set_false_path -hold -to [get_ports rate_applied]

# Scan ports, which carry data only in scan mode
# Scan enable is held low, so the chains do not shift, but the first flops' scan
# inputs and the last flops' outputs still have checks. The ports are bounded like
# asynchronous ones; the zero delays on the core clock only give the timer a start
# and an end point for that bound.
set_input_delay -clock clk_core_a 0.0 [get_ports scan_in*]
set_output_delay -clock clk_core_a 0.0 [get_ports scan_out*]
set_max_delay -ignore_clock_latency 7.692 -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 7.692 -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# Core and pixel crossings
# Gray pointers, toggles with held payload and levels, all through two-flop
# synchronizers. The bound of the faster period keeps the Gray bits within one
# destination cycle of each other.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_core_a] -to [get_clocks clk_pix_a]
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_pix_a] -to [get_clocks clk_core_a]
set_false_path -hold -from [get_clocks clk_core_a] -to [get_clocks clk_pix_a]
set_false_path -hold -from [get_clocks clk_pix_a] -to [get_clocks clk_core_a]

# Configuration and pixel crossings
# The rate and commit levels, the bridge toggles and their held payload.
set_max_delay -ignore_clock_latency 9.259 -from [get_clocks clk_cfg] -to [get_clocks clk_pix_a]
set_max_delay -ignore_clock_latency 9.259 -from [get_clocks clk_pix_a] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_pix_a]
set_false_path -hold -from [get_clocks clk_pix_a] -to [get_clocks clk_cfg]

# Mux select into the idle sources' synchronizers
# The applied rate and the cross-coupled enables reach the B sources' select flops.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_pix_a] -to [get_clocks clk_core_b]
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_core_a] -to [get_clocks clk_core_b]
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_core_b] -to [get_clocks clk_core_a]
set_max_delay -ignore_clock_latency 9.259 -from [get_clocks clk_pix_a] -to [get_clocks clk_pix_b]
set_max_delay -ignore_clock_latency 9.259 -from [get_clocks clk_pix_b] -to [get_clocks clk_pix_a]
set_false_path -hold -from [get_clocks clk_pix_a] -to [get_clocks clk_core_b]
set_false_path -hold -from [get_clocks clk_core_a] -to [get_clocks clk_core_b]
set_false_path -hold -from [get_clocks clk_core_b] -to [get_clocks clk_core_a]
set_false_path -hold -from [get_clocks clk_pix_a] -to [get_clocks clk_pix_b]
set_false_path -hold -from [get_clocks clk_pix_b] -to [get_clocks clk_pix_a]

# Line-buffer reads take two core cycles
# The macro's clock-to-output exceeds one core period at the slow corner, so each read
# is captured at the second edge. The wrapper asserts that no access follows a read in
# the next cycle and that the capture register loads only at that second edge.
set_multicycle_path 2 -setup -through [get_pins u_linebuf.u_l*_b*.u_macro/A_DOUT*]
set_multicycle_path 1 -hold -through [get_pins u_linebuf.u_l*_b*.u_macro/A_DOUT*]
