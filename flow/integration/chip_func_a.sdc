# Chip top, functional mode A

# Source clocks at the chip pins
create_clock -name clk_core_a -period 7.692 [get_ports clk_core_a]
create_clock -name clk_core_b -period 12.820 [get_ports clk_core_b]
create_clock -name clk_pix_a -period 9.259 [get_ports clk_pix_a]
create_clock -name clk_pix_b -period 15.384 [get_ports clk_pix_b]

# Clocks of the chip's registers at the block ports
# The AXI interconnect and the compositor's output stage run on the selected sources, with
# trees balanced to the blocks' registers. The timing script sets their latency from the
# block's timing view.
create_clock -name chip_core -period 7.692
create_clock -name chip_pix -period 9.259

# Configuration clock forwarded by each block to its AXI4-Lite master
# Its latency follows the arc from clk_core_a to clk_cfg_out in the block's timing view.
create_generated_clock -name head0_clk_cfg -source [get_pins u_head0/clk_core_a] -master_clock clk_core_a -divide_by 2 [get_pins u_head0/clk_cfg_out]
create_generated_clock -name head1_clk_cfg -source [get_pins u_head1/clk_core_a] -master_clock clk_core_a -divide_by 2 [get_pins u_head1/clk_cfg_out]
set_propagated_clock [get_clocks {head0_clk_cfg head1_clk_cfg}]

# Uncertainty
set_clock_uncertainty -setup 0.230 [get_clocks {clk_core_a chip_core}]
set_clock_uncertainty -setup 0.385 [get_clocks clk_core_b]
set_clock_uncertainty -setup 0.280 [get_clocks {clk_pix_a chip_pix}]
set_clock_uncertainty -setup 0.462 [get_clocks {clk_pix_b head0_clk_cfg head1_clk_cfg}]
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

# AXI4 read master
set axi_inputs [get_ports {head*_axi_arready head*_axi_rvalid head*_axi_rdata* head*_axi_rresp* head*_axi_rlast}]
set axi_outputs [get_ports {head*_axi_arvalid head*_axi_araddr* head*_axi_rready}]
set_input_delay -clock chip_core -max 3.461 $axi_inputs
set_input_delay -clock chip_core -min 0.0 $axi_inputs
set_output_delay -clock chip_core -max 3.077 $axi_outputs
set_output_delay -clock chip_core -min 0.0 $axi_outputs

# Scanout tap and fault outputs
set_input_delay -clock chip_pix -max 4.6 [get_ports head*_tap_*]
set_input_delay -clock chip_pix -min 0.0 [get_ports head*_tap_*]
set_output_delay -clock chip_pix -max 3.7 [get_ports head*_flt_*]
set_output_delay -clock chip_pix -min 0.0 [get_ports head*_flt_*]

# AXI4-Lite slave of each head, timed from its forwarded clock at the block pin
foreach head {head0 head1} {
  set lite_inputs [get_ports "${head}_lite_awvalid ${head}_lite_awaddr* ${head}_lite_wvalid ${head}_lite_wdata* ${head}_lite_wstrb* ${head}_lite_bready ${head}_lite_arvalid ${head}_lite_araddr* ${head}_lite_rready"]
  set lite_outputs [get_ports "${head}_lite_awready ${head}_lite_wready ${head}_lite_bvalid ${head}_lite_bresp* ${head}_lite_arready ${head}_lite_rvalid ${head}_lite_rdata* ${head}_lite_rresp*"]
  set_input_delay -clock ${head}_clk_cfg -max 6.154 $lite_inputs
  set_input_delay -clock ${head}_clk_cfg -min 0.0 $lite_inputs
  set_output_delay -clock ${head}_clk_cfg -max 6.154 $lite_outputs
  set_output_delay -clock ${head}_clk_cfg -min 0.0 $lite_outputs
}

# Two core periods on every AXI4-Lite path
# The block's view relates the lite_ ports to clk_core_a, the divider's source, while the
# registers behind them load on clk_cfg, every second core edge.
set_multicycle_path 2 -setup -end -from [get_clocks {head0_clk_cfg head1_clk_cfg}] -to [get_clocks clk_core_a]
set_multicycle_path 1 -hold -end -from [get_clocks {head0_clk_cfg head1_clk_cfg}] -to [get_clocks clk_core_a]
set_multicycle_path 2 -setup -start -from [get_clocks clk_core_a] -to [get_clocks {head0_clk_cfg head1_clk_cfg}]
set_multicycle_path 1 -hold -start -from [get_clocks clk_core_a] -to [get_clocks {head0_clk_cfg head1_clk_cfg}]

# Resets and the rate handshake
# They enter two-flop synchronizers, which the block bounds by one core period.
set async_inputs [get_ports {head*_rst_cfg_n head*_rst_core_n head*_rst_pix_n head*_rate_ack}]
set_input_delay -clock chip_core 0.0 [get_ports {head*_rst_core_n head*_rst_cfg_n}]
set_input_delay -clock chip_pix 0.0 [get_ports {head*_rst_pix_n head*_rate_ack}]
set_max_delay -ignore_clock_latency 7.692 -from $async_inputs
set_false_path -hold -from $async_inputs
set_max_delay -ignore_clock_latency 9.259 -to [get_ports head*_rate_applied]
set_false_path -hold -to [get_ports head*_rate_applied]

# Scan ports, bounded like asynchronous ones while scan enable is held low
set_input_delay -clock chip_core 0.0 [get_ports head*_scan_in*]
set_output_delay -clock chip_core 0.0 [get_ports head*_scan_out*]
set_max_delay -ignore_clock_latency 7.692 -from [get_ports head*_scan_in*]
set_max_delay -ignore_clock_latency 7.692 -to [get_ports head*_scan_out*]
set_false_path -hold -from [get_ports head*_scan_in*]
set_false_path -hold -to [get_ports head*_scan_out*]
