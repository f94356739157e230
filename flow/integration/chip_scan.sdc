# Chip top, scan mode

# Scan clock and the functional sources at the chip pins
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
create_clock -name clk_core_a -period 7.692 [get_ports clk_core_a]
create_clock -name clk_core_b -period 12.820 [get_ports clk_core_b]
create_clock -name clk_pix_a -period 9.259 [get_ports clk_pix_a]
create_clock -name clk_pix_b -period 15.384 [get_ports clk_pix_b]

# Tester clock at the block ports
# The timing script sets its latency from the block's timing view, as for a tree balanced
# to the blocks' registers.
create_clock -name chip_scan -period 40.0

# Tester clock of the port resets, without latency
# Their bound to the clock-mux flops drops the launching clock's latency, so the timing
# script moves their budgets by the clk_scan arrival instead, as the integration notes ask.
create_clock -name chip_scan_reset -period 40.0

# Scan clock forwarded by each block to its AXI4-Lite master
# In test mode the block's cfg test mux puts clk_scan on clk_cfg_out, and the chip's
# AXI4-Lite master stays on that clock, as the block's scan constraints assume. Its latency
# follows the arc from clk_scan to clk_cfg_out in the block's timing view.
create_generated_clock -name head0_clk_cfg -source [get_pins u_head0/clk_scan] -master_clock clk_scan -divide_by 1 [get_pins u_head0/clk_cfg_out]
create_generated_clock -name head1_clk_cfg -source [get_pins u_head1/clk_scan] -master_clock clk_scan -divide_by 1 [get_pins u_head1/clk_cfg_out]
set_propagated_clock [get_clocks {head0_clk_cfg head1_clk_cfg}]

# Uncertainty
set_clock_uncertainty -setup 1.200 [get_clocks {clk_scan chip_scan chip_scan_reset head0_clk_cfg head1_clk_cfg}]
set_clock_uncertainty -setup 0.230 [get_clocks clk_core_a]
set_clock_uncertainty -setup 0.385 [get_clocks clk_core_b]
set_clock_uncertainty -setup 0.280 [get_clocks clk_pix_a]
set_clock_uncertainty -setup 0.462 [get_clocks clk_pix_b]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Variation on the top's wires
# Cell derates are left to the block's arcs, so only the wires get one here.
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers as the block was timed, and a receiver's pin on each output
# The block was timed with 20 fF on each output. Here the routed wire is extracted, so the
# chip pin adds only the input of a small receiving cell.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.005 [all_outputs]

# Scan ports
set_input_delay -clock chip_scan -max 16.0 [get_ports {head*_scan_in* head*_scan_en}]
set_input_delay -clock chip_scan -min 0.0 [get_ports {head*_scan_in* head*_scan_en}]
set_output_delay -clock chip_scan -max 16.0 [get_ports head*_scan_out*]
set_output_delay -clock chip_scan -min 0.0 [get_ports head*_scan_out*]

# Functional ports, driven and observed by the tester
set tester_inputs [get_ports {head*_axi_arready head*_axi_rvalid head*_axi_rdata* head*_axi_rresp* head*_axi_rlast head*_tap_* head*_rate_ack}]
set tester_outputs [get_ports {head*_axi_arvalid head*_axi_araddr* head*_axi_rready head*_flt_* head*_rate_applied}]
set_input_delay -clock chip_scan -max 16.0 $tester_inputs
set_input_delay -clock chip_scan -min 0.0 $tester_inputs
set_output_delay -clock chip_scan -max 16.0 $tester_outputs
set_output_delay -clock chip_scan -min 0.0 $tester_outputs

# AXI4-Lite slave of each head, timed from its forwarded clock at the block pin
foreach head {head0 head1} {
  set lite_inputs [get_ports "${head}_lite_awvalid ${head}_lite_awaddr* ${head}_lite_wvalid ${head}_lite_wdata* ${head}_lite_wstrb* ${head}_lite_bready ${head}_lite_arvalid ${head}_lite_araddr* ${head}_lite_rready"]
  set lite_outputs [get_ports "${head}_lite_awready ${head}_lite_wready ${head}_lite_bvalid ${head}_lite_bresp* ${head}_lite_arready ${head}_lite_rvalid ${head}_lite_rdata* ${head}_lite_rresp*"]
  set_input_delay -clock ${head}_clk_cfg -max 16.0 $lite_inputs
  set_input_delay -clock ${head}_clk_cfg -min 0.0 $lite_inputs
  set_output_delay -clock ${head}_clk_cfg -max 16.0 $lite_outputs
  set_output_delay -clock ${head}_clk_cfg -min 0.0 $lite_outputs
}

# Port resets, changed at the start of a scan cycle
set_input_delay -clock chip_scan_reset -max 2.0 [get_ports {head*_rst_cfg_n head*_rst_core_n head*_rst_pix_n}]
set_input_delay -clock chip_scan_reset -min 0.0 [get_ports {head*_rst_cfg_n head*_rst_core_n head*_rst_pix_n}]

# Clock-mux flops keep their functional sources in test mode
# The port resets reach them as well, and the block bounds that crossing by the faster period.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks {chip_scan chip_scan_reset}] -to [get_clocks {clk_core_a clk_core_b clk_pix_a clk_pix_b}]
set_false_path -hold -from [get_clocks {chip_scan chip_scan_reset}] -to [get_clocks {clk_core_a clk_core_b clk_pix_a clk_pix_b}]
