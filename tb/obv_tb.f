tb/obv_tb_pkg.sv
tb/obv_tb_axi_slave.sv
tb/obv_tb_axi_monitor.sv
tb/obv_tb_lite_master.sv
tb/obv_tb_lite_monitor.sv
tb/obv_tb_clock_monitor.sv
tb/obv_tb_scanout.sv
tb/obv_tb_flag_check.sv
tb/obv_tb.sv
