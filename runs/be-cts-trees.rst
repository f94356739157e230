Clock roots, trunks and SRAM taps (be-cts1 to be-cts7)
======================================================

The first tree built on the pd-final2 placement had 5.3 to 5.5 ns of insertion
on the core clock, against 3.0 ns, and path depths of 28 to 34 cells. Three
causes showed in the expanded clock paths:

* The glitch-free muxes and test muxes sat where placement left them, near
  (2027, 1799) um at the north edge, not at the centre of their domains.
* The builder buffered the trunks from the north pins with four to six small
  stages (buf_1, inv_4), 1.2 to 1.6 ns before the first gate.
* With 160 um between buffers, every branch got a buffer per 160 um.

::

   [INFO CTS-0901]  Latency 5309.7 - 5486.6 ps, skew 176.9 ps, largest slew at a register 93.8 ps
   [INFO CTS-0102]  Path depth 28 - 34
   1  0.04  0.25  0.30  0.35 ^ clkbuf_0_clk_core_a/X (sg13g2_buf_1)

The clock stage now moves each root mux, with its glitch-free mux or divider
and the gates that serve only them, to the centroid of its domain's sinks. The
trunks are buffered by hand with buf_16 at most 900 um apart and left out of
the tree. The divider is clocked from the core root. The SRAM clock pins and
the forwarded clock are taken off before the tree and joined to it afterwards.
Clock wires are priced and routed on Metal4 and Metal5.

=====================  ======  ======  ======  ======  ======
Figure (slow, func_a)  cts1    cts2    cts3    cts5    cts7
=====================  ======  ======  ======  ======  ======
roots moved            no      yes     yes     yes     yes
trunks by hand         no      no      600 um  900 um  900 um
clock layers (est.)    M2-M5   M2-M5   M4-M5   M3-M5   M4-M5
core latency (ns)      5.49    4.25    2.87    3.33    2.87
pixel latency (ns)     3.07    3.66    3.38    3.37    3.38
=====================  ======  ======  ======  ======  ======

Two ideas were measured beside these and not kept. A root at the point that
minimizes the longest Manhattan distance to a sink, in place of the centroid,
took the core tree from 2.87 to 3.54 ns. Leaving the nets between the gates
and muxes at each root out of the tree took the pixel tree from 3.37 to
3.54 ns. A slew aim raised with -load_ratio 1.0 gained 0.25 ns on the core
tree but raised the register clock slew to 185 ps at the slow corner, and a
buffer distance of 600 um made both trees later.

The SRAM clock pins first went to the nearest leaf net. A leaf behind the
macro row routed round it, and u_linebuf.u_l2_b1 was clocked 1.7 ns after its
registers. Only nets on the pin side count now, and the macros hang one level
above the leaves, a buffer delay ahead of their registers.

The builder's own figures differ from extraction. On the routed be-r3 layout
the core tree read 2.87 ns in the builder and 3.21 ns extracted.

All figures in the table are the builder's own, at the slow corner, before
timing repair. From cts2 to be-r11 the pixel test mux was moved to the core
root by mistake (be-r12), so the pixel column of this table understates what
a pixel root at its centre gives.
