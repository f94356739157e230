# Bound the reset ports and rate_ack from the ports alone, with no ends named
/^set_max_delay .* -from \[get_ports \(rst_core_n\|rst_pix_n\|rate_ack\)\] -to /d
/^set_max_delay .* -from \[get_ports {rst_cfg_n rst_core_n rst_pix_n}\] -rise_to /d
s|^\(set_max_delay -ignore_clock_latency [0-9.]*\) -from \[get_ports rst_cfg_n\] -to .*$|\1 -from [get_ports {rst_cfg_n rst_core_n rst_pix_n rate_ack}]|
