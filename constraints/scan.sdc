# Scan mode

# Scan clock and the functional sources
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
create_clock -name clk_core_a -period 7.692 [get_ports clk_core_a]
create_clock -name clk_core_b -period 12.820 [get_ports clk_core_b]
create_clock -name clk_pix_a -period 9.259 [get_ports clk_pix_a]
create_clock -name clk_pix_b -period 15.384 [get_ports clk_pix_b]

# Test mode puts the scan clock on the core, pixel and configuration trees
# The functional sources then reach only the clock muxes' own flops, which are not
# scan flops. scan_en stays free, so one analysis covers shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Hold the glitch-free muxes' combiners on source A
# In test mode the test muxes take the scan clock, so the combiners' outputs reach
# no register, and their selects need no clock-gating check.
set_case_analysis 0 [get_pins {u_clocks.u_clkmux_core.u_combine.u_invert/A u_clocks.u_clkmux_core.u_combine.u_pass_b/B}]
set_case_analysis 0 [get_pins {u_clocks.u_clkmux_pix.u_combine.u_invert/A u_clocks.u_clkmux_pix.u_combine.u_pass_b/B}]

# Scan clock forwarded to the AXI4-Lite master
# clk_cfg_out branches from the cfg tree after its test mux, so in test mode it carries
# clk_scan as it carries the divided clock in the functional modes.
create_generated_clock -name clk_cfg_out -source [get_pins u_clocks.u_test_cfg.u_cell/Y] -master_clock clk_scan -divide_by 1 [get_ports clk_cfg_out]

# Uncertainty
set_clock_uncertainty -setup 1.200 [get_clocks {clk_scan clk_cfg_out}]
set_clock_uncertainty -setup 0.230 [get_clocks clk_core_a]
set_clock_uncertainty -setup 0.385 [get_clocks clk_core_b]
set_clock_uncertainty -setup 0.280 [get_clocks clk_pix_a]
set_clock_uncertainty -setup 0.462 [get_clocks clk_pix_b]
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

# Scan ports, north edge
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max 16.0 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out*]

# Functional ports, driven and observed by the tester on the scan clock
set tester_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rresp* axi_rlast tap_* rate_ack}]
set tester_outputs [get_ports {axi_arvalid axi_araddr* axi_rready flt_* rate_applied}]
set_input_delay {*}$scan_outside -max 16.0 $tester_inputs
set_input_delay {*}$scan_outside -min 0.0 $tester_inputs
set_output_delay {*}$scan_outside -max 16.0 $tester_outputs
set_output_delay {*}$scan_outside -min 0.0 $tester_outputs

# AXI4-Lite slave, south edge, timed from the forwarded clock at its pin
# The chip clocks its AXI4-Lite master from clk_cfg_out in every mode, test mode included,
# so these budgets count from the clk_cfg_out edge at the pin as in the functional modes,
# and not from the mean arrival of the scan tree.
set lite_inputs [get_ports {lite_awvalid lite_awaddr* lite_wvalid lite_wdata* lite_wstrb* lite_bready lite_arvalid lite_araddr* lite_rready}]
set lite_outputs [get_ports {lite_awready lite_wready lite_bvalid lite_bresp* lite_arready lite_rvalid lite_rdata* lite_rresp*}]
set_input_delay -clock clk_cfg_out -max 16.0 $lite_inputs
set_input_delay -clock clk_cfg_out -min 0.0 $lite_inputs
set_output_delay -clock clk_cfg_out -max 16.0 $lite_outputs
set_output_delay -clock clk_cfg_out -min 0.0 $lite_outputs

# Port resets, which reach every flop directly in test mode
# The tester changes them at the start of a scan cycle and holds them through shift,
# so they arrive early; the same ports also reset the clock-mux flops, whose sources
# keep running, and a late reset would leave no settling time there.
set_input_delay {*}$scan_outside -max 2.0 [get_ports {rst_cfg_n rst_core_n rst_pix_n}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {rst_cfg_n rst_core_n rst_pix_n}]

# Clock-mux flops keep their functional sources in test mode
# The applied rate and the cross-coupled enables reach them through two-flop
# synchronizers, so the crossing is bounded by the faster period.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_scan] -to [get_clocks {clk_core_a clk_core_b clk_pix_a clk_pix_b}]
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_core_a] -to [get_clocks clk_core_b]
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks clk_core_b] -to [get_clocks clk_core_a]
set_max_delay -ignore_clock_latency 9.259 -from [get_clocks clk_pix_a] -to [get_clocks clk_pix_b]
set_max_delay -ignore_clock_latency 9.259 -from [get_clocks clk_pix_b] -to [get_clocks clk_pix_a]
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks {clk_core_a clk_core_b clk_pix_a clk_pix_b}]
set_false_path -hold -from [get_clocks clk_core_a] -to [get_clocks clk_core_b]
set_false_path -hold -from [get_clocks clk_core_b] -to [get_clocks clk_core_a]
set_false_path -hold -from [get_clocks clk_pix_a] -to [get_clocks clk_pix_b]
set_false_path -hold -from [get_clocks clk_pix_b] -to [get_clocks clk_pix_a]

