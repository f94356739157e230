# Cut every path from rate_ack, so that its listed synchronizer goes untimed
/-from \[get_ports rate_ack\] -to /a\
set_false_path -from [get_ports rate_ack]
