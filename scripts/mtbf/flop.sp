Synchronizer flop clock-to-Q at one data-to-clock offset

* Corner, cell wrappers and offset
* setup.sp is written by the fitting script into the run folder, beside the kit's
* .spiceinit. It holds the model corner, temperature, supply and data timing, and two
* wrappers of the cell: flop_under_test, whose d input is the swept signal, and
* flop_load for the second stage.
.include setup.sp
.include sg13g2_stdcell.spice

* Supply
vdd vdd 0 {supply}
vss vss 0 0

* Clock and data sources
* The first clock edge loads the starting level. The data edge then moves against
* the second clock edge, at 2 ns.
vclock clock_source 0 pwl(0 0 0.7n 0 0.75n {supply} 1.3n {supply} 1.35n 0
+ 2n 0 2.05n {supply} {stop_time} {supply})
vdata data_source 0 pwl(0 {supply*data_start} {data_time} {supply*data_start}
+ {data_time+50p} {supply*(1-data_start)} {stop_time} {supply*(1-data_start)})
vreset reset_source 0 pwl(0 0 0.15n 0 0.2n {supply})

* Drivers with the slew of a placed net
xclock_buffer1 clock_mid clock_source vdd vss sg13g2_buf_1
xclock_buffer2 clock clock_mid vdd vss sg13g2_buf_1
xdata_buffer1 data_mid data_source vdd vss sg13g2_buf_1
xdata_buffer2 data data_mid vdd vss sg13g2_buf_1
xreset_buffer reset_n reset_source vdd vss sg13g2_buf_1

* First stage under test, loaded by the second stage and its wire
xfirst q clock data reset_n vdd vss flop_under_test
xsecond q2 clock q reset_n vdd vss flop_load
cwire q 0 {wire_cap}

.options method=gear reltol=1e-6 abstol=1e-14 vntol=1e-8
.tran 0.2p {stop_time} 0 1p

* Edge times
.measure tran clock_edge when v(clock)={supply/2} rise=2
.measure tran data_edge when v(data)={supply/2} cross=1
.measure tran q_edge when v(q)={supply/2} cross=1 td=1.5n

* Master latch resolution
* net6 is the master latch's storage node in both flop cells. The master counts as
* resolved when net6 last leaves the band between a quarter and three quarters of the
* supply, which also covers the side where Q keeps its old level.
.measure tran master_high when v(xfirst.x.net6)={0.75*supply} cross=last
.measure tran master_low when v(xfirst.x.net6)={0.25*supply} cross=last

.end
