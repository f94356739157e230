==============================================
Overlay blend verifier interface specification
==============================================

The overlay blend verifier (``obv``) reads the source planes of four layers
over a 128-bit AXI4 read master, predicts every output pixel of its display
head, and compares it with the pixel that the compositor sends to the scanout
tap. For each of NUM_REGIONS rectangles it counts the pixels outside a
per-channel tolerance, accumulates a CRC-32 of the scanout, and sets a sticky
fault flag when a frame breaks the region's limit. You program it over an
AXI4-Lite slave that runs on a clock the block forwards to you.

This document gives what you can see at the ports and registers. NUM_REGIONS is
64 in the planned build and may be set from 16 to 80 at synthesis. The
reference model in ``model/`` computes every number below bit for bit, and
``python3 -m model.frame`` prints the expected results of a small frame.

Ports
=====

The top level ``obv`` has no parameters. Every synchronous port is launched and
sampled on the rising edge of its clock. Where a budget has two figures, the
first is for mode A and the second for mode B.

An input budget is the time after the clock edge at which the signal may
arrive at the pin. An output budget is the time that the receiver needs before
the next edge, so the block drives the pin within the period less that budget.
The ``lite_`` budgets count from the edge of clk_cfg_out at its pin. In scan
mode clk_cfg_out carries clk_scan, and the ``lite_`` budgets are 40% of its
40 ns period (16.0 ns) from the same pin. Every other budget counts from the
clock edge at the block's registers (the mean arrival of that clock's tree). Inputs are driven by sg13g2_buf_4 and every output drives
20 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 14 8 40

   * - Port
     - Dir
     - Width
     - Clock
     - Die edge
     - Budget and notes
   * - clk_core_a
     - in
     - 1
     - source
     - north
     - core clock for mode A, 7.692 ns (130 MHz)
   * - clk_core_b
     - in
     - 1
     - source
     - north
     - core clock for mode B, 12.820 ns (78 MHz)
   * - clk_pix_a
     - in
     - 1
     - source
     - north
     - pixel clock for mode A, 9.259 ns (108 MHz), asynchronous to both core
       clocks
   * - clk_pix_b
     - in
     - 1
     - source
     - north
     - pixel clock for mode B, 15.384 ns (65 MHz), asynchronous to both core
       clocks
   * - clk_scan
     - in
     - 1
     - source
     - north
     - scan clock, 40.000 ns (25 MHz)
   * - rst_cfg_n
     - in
     - 1
     - async
     - north
     - configuration reset, active low
   * - rst_core_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - rst_pix_n
     - in
     - 1
     - async
     - north
     - pixel reset, active low
   * - test_mode
     - in
     - 1
     - static
     - north
     - 1 selects clk_scan for every tree and takes resets straight from their
       ports
   * - scan_en
     - in
     - 1
     - clk_scan
     - north
     - 40% (16.0 ns), scan mode only
   * - scan_in
     - in
     - 8
     - clk_scan
     - north
     - 40% (16.0 ns), scan mode only
   * - scan_out
     - out
     - 8
     - clk_scan
     - north
     - 40% (16.0 ns), scan mode only
   * - rate_applied
     - out
     - 1
     - async
     - north
     - applied rate (0 is A, 1 is B), from a clk_pix flop, no budget, so you
       must synchronize it
   * - rate_ack
     - in
     - 1
     - async
     - north
     - your confirmation that your AXI and compositor clocks follow
       rate_applied, synchronized to clk_pix
   * - axi_arvalid
     - out
     - 1
     - clk_core
     - west
     - 40% (3.08 / 5.13 ns)
   * - axi_arready
     - in
     - 1
     - clk_core
     - west
     - 45% (3.46 / 5.77 ns)
   * - axi_araddr
     - out
     - 32
     - clk_core
     - west
     - 40% (3.08 / 5.13 ns)
   * - axi_rvalid
     - in
     - 1
     - clk_core
     - west
     - 45% (3.46 / 5.77 ns)
   * - axi_rready
     - out
     - 1
     - clk_core
     - west
     - 40% (3.08 / 5.13 ns)
   * - axi_rdata
     - in
     - 128
     - clk_core
     - west
     - 45% (3.46 / 5.77 ns), byte n at bits 8n+7 to 8n
   * - axi_rresp
     - in
     - 2
     - clk_core
     - west
     - 45% (3.46 / 5.77 ns)
   * - axi_rlast
     - in
     - 1
     - clk_core
     - west
     - 45% (3.46 / 5.77 ns)
   * - tap_rgb
     - in
     - 24
     - clk_pix
     - east
     - 4.6 / 7.7 ns, R in bits 23 to 16, G in 15 to 8, B in 7 to 0
   * - tap_de
     - in
     - 1
     - clk_pix
     - east
     - 4.6 / 7.7 ns, active high
   * - tap_hsync
     - in
     - 1
     - clk_pix
     - east
     - 4.6 / 7.7 ns, active high, registered but not used by the checks
   * - tap_vsync
     - in
     - 1
     - clk_pix
     - east
     - 4.6 / 7.7 ns, active high, the rising edge starts a frame
   * - flt_region
     - out
     - NUM_REGIONS
     - clk_pix
     - east
     - 3.7 / 6.2 ns, bit r is RSTATUS.FAULT of region r
   * - flt_irq
     - out
     - 1
     - clk_pix
     - east
     - 3.7 / 6.2 ns, OR of all FAULT flags while PCTRL.IRQ_EN is 1
   * - clk_cfg_out
     - out
     - 1
     - clk_cfg
     - south
     - the configuration clock, for your AXI4-Lite master
   * - lite_awvalid
     - in
     - 1
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_awready
     - out
     - 1
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_awaddr
     - in
     - 16
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns), byte address
   * - lite_wvalid
     - in
     - 1
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_wready
     - out
     - 1
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_wdata
     - in
     - 32
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_wstrb
     - in
     - 4
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_bvalid
     - out
     - 1
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_bready
     - in
     - 1
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_bresp
     - out
     - 2
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_arvalid
     - in
     - 1
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_arready
     - out
     - 1
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_araddr
     - in
     - 16
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns), byte address
   * - lite_rvalid
     - out
     - 1
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_rready
     - in
     - 1
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_rdata
     - out
     - 32
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)
   * - lite_rresp
     - out
     - 2
     - clk_cfg_out
     - south
     - 40% (6.15 / 10.26 ns)

The AXI4 master has no ports for its constant fields. The interconnect must
supply ARLEN = 7 (8 beats), ARSIZE = 16 bytes, ARBURST = INCR and one fixed ID.
Read data must return in order, and RID is not used.

Clocks
======

Two glitch-free muxes select the core and pixel sources from rate_applied. The
configuration clock is the selected core clock divided by two, and it leaves
the block on clk_cfg_out. In test mode three test muxes put clk_scan on the
core, pixel and configuration trees.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - Clock
     - Source
     - Mode A (ns)
     - Mode B (ns)
     - Scan (ns)
   * - clk_core
     - clk_core_a or clk_core_b
     - 7.692
     - 12.820
     - 40.000
   * - clk_pix
     - clk_pix_a or clk_pix_b
     - 9.259
     - 15.384
     - 40.000
   * - clk_cfg
     - clk_core divided by two
     - 15.384
     - 25.640
     - 40.000
   * - clk_cfg_out
     - clk_cfg at the output port
     - 15.384
     - 25.640
     - 40.000

Your AXI4 side must run on the selected core source and your compositor on the
selected pixel source, because the ``axi_`` and ``tap_`` ports are synchronous
to them. Clock your AXI4-Lite master from clk_cfg_out and cross into it from
your own bus clock. It then stops and restarts with the block across a rate
switch. All four source clocks must run while a switch is in progress, because
each mux synchronizes its select on both of its sources (step 4 of
`Rate switch`_ gives when the old pair may stop). After a block reset both
muxes select A.

Memory reads
============

Source planes
-------------

Each layer has a color plane of RGB888 and a separate 8-bit alpha plane. Pixel
i of source line j has its color bytes at ``color_base + j*color_stride + 3*i``
(R, then G, then B at the next two addresses) and its alpha byte at
``alpha_base + j*alpha_stride + i``. Bases and strides are multiples of 128
bytes. Addresses are 32 bits and wrap modulo 2\ :sup:`32`.

Bursts
------

Every read is an INCR burst of 8 beats of 16 bytes (128 bytes) at an address
that is a multiple of 128, so no burst crosses a 4 KiB boundary. Beat b of a
burst at address A carries bytes A + 16b to A + 16b + 15, with byte n on
``axi_rdata[8n+7:8n]``.

A source line of width src_w is fetched as ``ceil(3*src_w/128)`` color bursts
at ``color_base + j*color_stride + 128*n`` and ``ceil(src_w/128)`` alpha bursts
at ``alpha_base + j*alpha_stride + 128*n``. A 1,024-pixel line is 24 color
bursts and 8 alpha bursts. The last burst of a plane can read up to 127 bytes
past the line, which are not used.

The block keeps at most 16 bursts outstanding. Within a plane of one line the
bursts are issued in increasing address order. Bursts of different layers are
interleaved round robin, and you should not rely on that interleaving or on
the order of the two planes of one layer. axi_rready may be low in any cycle,
and axi_rlast must be high on the eighth beat of each burst and on no other.

In each frame, every enabled layer fetches whole source lines from line 0, each
once and in increasing line order, whether or not any pixel of it is visible.
It fetches while the frame is predicted and one of its three line buffers is
free, and a buffer is freed only as the layer's rows inside the active area
move past its line. These rows are the output lines y below ACTIVE.height with
``dst_y <= y < dst_y + dst_h``, whatever dst_x and dst_w. Row v of the
destination reads source lines j0 and j1 (see `Scaling`_), so the first row
waits for lines 0 and 1. A layer can therefore fetch up to two lines past the
last line that its rows inside the active area read, and up to line 2 where it
has no such row (a destination below the active area or with dst_h of 0), but
never past line src_h - 1. The memory must hold readable data in every line
that the fetch can read. Only the layer's visible pixels are checked.

Line buffers
------------

Each source line lands in one 512 x 64 SRAM. A beat is written as two 64-bit
words, bytes 0 to 7 to the even word and bytes 8 to 15 to the odd word above
it, and byte m of a word occupies bits 8m+7 to 8m.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - SRAM words
     - Contents
     - Beat b of the plane's line
   * - 0 to 383
     - color plane, R of pixel i at plane byte 3i
     - words 2b and 2b+1
   * - 384 to 511
     - alpha plane, alpha of pixel i at plane byte i
     - words 384+2b and 385+2b

Plane byte k is therefore in word k/8 (plus 384 for alpha) at byte k mod 8. For
example the B byte of pixel 1,023 is in word 383, bits 63 to 56, and its alpha
in word 511, bits 63 to 56.

Scanout tap
===========

The tap samples tap_rgb, tap_de, tap_hsync and tap_vsync on every clk_pix edge.
A frame begins at a rising edge of tap_vsync. The line count y starts at 0 with
the first line after that edge, and a line ends when tap_de falls. The pixel
count x starts at 0 at the first pixel of each line and counts the cycles with
tap_de high.

The compositor must meet these rules for every frame to be judged:

* every line carries exactly ACTIVE.width pixels with tap_de high and every
  frame exactly ACTIVE.height lines,
* at least 4,096 core cycles pass from the rising edge of tap_vsync to the
  first pixel of the frame (31.5 us, or 3,403 pixel clocks, in mode A and
  52.5 us, or 3,414 pixel clocks, in mode B),
* the first pixels of two lines are at least 1,400 core cycles apart (1,164
  pixel clocks in mode A and 1,167 in mode B).

A frame that breaks them may go unjudged, or end its judgment with UNDERRUN or
MISALIGN (see `Errors`_). A frame whose start of frame is ready at its first
pixel is judged whatever its lead, under the rule of `Judged frames`_. A frame
whose first pixel comes before its start of frame is ready is not judged, and
no status bit records it. Pixels beyond the frame's last prediction count as an
underrun.

The first interval covers the fetch of source lines 0 and 1 and the first
predictions, and the second covers the fill of one source line for all four
layers. The lines of the 1280 x 1024 and 1024 x 768 heads (1,688 and 1,344
pixel clocks) meet the second with margin. The block makes one prediction per
core cycle, which is faster than one pixel per pixel clock in both modes.

Arithmetic
==========

The reference model implements this section.

Scaling
-------

Steps and source positions carry 16 fractional bits, and the phase is the top 6
of them. A layer covers output pixel (x, y) when it is enabled and
``dst_x <= x < dst_x + dst_w`` and ``dst_y <= y < dst_y + dst_h``. With
``u = x - dst_x``, ``v = y - dst_y``, w = src_w and h = src_h:

.. code-block:: text

   sx = u * step_x              sy = v * step_y
   i  = sx >> 16                j  = sy >> 16
   px = (sx >> 10) & 63         py = (sy >> 10) & 63
   i0 = min(i, w-1)             j0 = min(j, h-1)
   i1 = min(i+1, w-1)           j1 = min(j+1, h-1)

   lerp(a, b, p) = (a*(64-p) + b*p + 32) >> 6

   v0  = lerp(S[j0][i0].c, S[j1][i0].c, py)
   v1  = lerp(S[j0][i1].c, S[j1][i1].c, py)
   L.c = lerp(v0, v1, px)

Each channel c of A, R, G and B is filtered the same way, vertically first. For
a layer scaled from 1,024 to 1,280 pixels, program a step of 0xCCCC
(``floor(1024 * 65536 / 1280)``). Output pixel 1,279 then has i = 1,023 and
reads no pixel past it.

Prediction
----------

The predictor blends front to back, layer 3 on top, with the background
``bg_c`` from BG:

.. code-block:: text

   t = 65536, acc_c = 0
   for k = 3 down to 0, if layer k covers the pixel:
       a'    = A_k + (A_k >> 7)
       wgt   = (t * a') >> 8
       acc_c = acc_c + wgt * L_k.c
       t     = t - wgt
   acc_c  = acc_c + t * bg_c
   pred_c = min(255, (acc_c + 32768) >> 16)

The testbench models the compositor, which blends back to front with an 8-bit
result at each layer:

.. code-block:: text

   C = bg_c
   for k = 0 up to 3, if layer k covers the pixel:
       C = (L_k.c * A_k + C * (255 - A_k) + 127) // 255

The two orders differ by at most 2 per channel. That figure comes from
``python3 -m model.blend_error``, which tries every single-layer case and
6,000,000 random cases of two, three and four layers. The reset value of TOL is
that figure.

Compare and CRC
---------------

A pixel is a miss when ``|scan_c - pred_c| > tol_c`` for any channel, with the
tolerances from TOL. A miss is counted in every enabled region that contains
the pixel.

A region's CRC is the standard CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF) over the bytes R, G and B of each
scanout pixel inside the rectangle, pixels in raster order. The CRC register
holds the value after the final XOR, which is what zlib's crc32 returns for the
same bytes. The check value of the nine bytes "123456789" is 0xCBF43926.

Registers
=========

Access
------

Addresses are 16-bit byte addresses of 32-bit registers. The two low address
bits are ignored. The slave takes one access at a time, and each access
completes its response handshake before the next one is taken. Every ``lite_``
output comes from a register, so the readies and responses change only after a
rising edge of clk_cfg_out. The one exception is test mode, where rst_cfg_n
bypasses its synchronizer and clears the readies as it falls.

While the slave is free, it samples lite_awvalid and lite_arvalid at each
rising edge and chooses the next access there. If lite_awvalid is high, it
raises lite_awready and lite_wready for the next cycle. Otherwise, if
lite_arvalid is high, it raises lite_arready. A raised ready stays high until
its handshake, and the readies of the other kind stay low meanwhile. An address
is therefore taken one cycle after the edge at which the slave chooses it. The
W beat is taken in the same cycle as its address or later, never before it.
When a write address and a read address are both valid at the edge at which the
slave chooses, the write is taken first. The slave is free again from the edge
that completes the response handshake, and the first edge at which it can
choose is the next one.

Write strobes are honoured per byte on RW, RW1C and RW1S registers of the
configuration space. The pixel space takes every write as a whole word and
ignores the strobes. A write to
a read-only register is ignored with OKAY, except for PERF_LINE and PERF_FILL,
which any write clears whatever its data and strobes. Unwritable bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Response
     - When
   * - OKAY
     - every other access
   * - SLVERR, read data 0
     - a configuration-space address that no register occupies (including
       gaps in the layer blocks), an address from 0x4000 up, a pixel-space
       access while the pixel domain is in reset, and an access that a
       configuration reset interrupted before its response was valid

In the pixel space (0x1000 to 0x3FFF) an address that no register occupies
(gaps in the region blocks and regions from NUM_REGIONS up) reads 0 and ignores
writes, with OKAY, because the pixel side decodes only the registers it holds.

Response times
~~~~~~~~~~~~~~

An access is complete at the edge n of clk_cfg_out that takes its last
handshake, which is the AR handshake of a read and the later of the AW and W
handshakes of a write. Its response is valid at edge n + k, the first edge at
which you can sample it. A pixel-space access crosses into clk_pix through a
two-flop synchronizer and back through another, so its bound is a time of
clk_cfg and clk_pix cycles, which gives the number of edges in each mode.

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - Access
     - Largest k, as a time
     - Largest k, modes A and B
     - k in test mode
   * - configuration space
     - 2 clk_cfg cycles
     - 2
     - 2
   * - pixel space, read
     - 5 clk_cfg plus 5 clk_pix cycles
     - 8
     - 10
   * - pixel space, write
     - 5 clk_cfg plus 4 clk_pix cycles
     - 7
     - 9

Once the bridge has seen a pixel reset through its synchronizer, it refuses
pixel-space accesses at once, with k = 2. In silicon a synchronizer that resolves late adds up to one clk_pix and
one clk_cfg cycle to a pixel-space access in modes A and B. The bounds hold
while the clocks run, so they do not cover an access that a rate switch
stalls.

A configuration reset that cuts an access after its address was taken and
before its response was valid gets that access answered with SLVERR at edge
m + 4, where m is the first edge at which the reset synchronizer takes
rst_cfg_n high. In test mode, where rst_cfg_n bypasses the synchronizer, m is
the first edge with rst_cfg_n high, and the response is valid at edge m + 2. A
write that still waits for its W beat raises lite_wready again at edge m + 2
(m in test mode) and is answered 2 edges after the W handshake.

The next access keeps the bounds of the table if the reset was held for at
least two cycles. A pixel-space request that the cut left behind still runs to
its end in the pixel side, and the bridge holds the next request until it has
returned. That takes at most 5 clk_pix and 2 clk_cfg cycles from the edge that
sent it (6 and 3 with late synchronizers), while the next access reaches the
bridge 7 clk_cfg cycles after that edge at the earliest. In modes A and B the
clk_pix period is about 0.6 of the clk_cfg period, and in test mode the two are
equal, so the request has returned by then.

Configuration space
-------------------

These registers run on clk_cfg. CTRL, ACTIVE, BG and the layer registers are
programmed copies. They take effect at a frame boundary after you write COMMIT
(see `Commit`_).

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4F425601
     - block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0x00000000
     - [0] RATE, the programmed rate (0 is A, 1 is B)
   * - 0x0008
     - COMMIT
     - RW1S
     - 0x00000000
     - [0] write 1 to apply the programmed registers at the next frame
       boundary, reads 1 while the commit is pending
   * - 0x000C
     - STATUS
     - RO
     - 0x00000000
     - [0] RATE_APPLIED, [1] SWITCHING
   * - 0x0010
     - ACTIVE
     - RW
     - 0x04000500
     - [10:0] width, 1 to 1,280 pixels, [26:16] height, 1 to 1,024 lines
   * - 0x0014
     - BG
     - RW
     - 0x00000000
     - [23:16] R, [15:8] G, [7:0] B of the background
   * - 0x0018
     - PERF_LINE
     - RO, write clears
     - 0x00000000
     - [15:0] most core cycles from a line's first pixel into the predictor
       to its last FIFO write, not counting cycles with the FIFO full
   * - 0x001C
     - PERF_FILL
     - RO, write clears
     - 0x00000000
     - [15:0] most core cycles from the first burst address of a source-line
       fill to its last line-buffer write

STATUS.RATE_APPLIED follows rate_applied through a synchronizer. SWITCHING is 1
from the frame boundary at which a rate switch starts until the first frame in
the new mode starts. PERF_LINE and PERF_FILL hold the largest count since they
were last cleared, by a write or by a core reset.

Layer k (0 to 3, layer 3 on top) occupies 0x0100 + 0x40 * k. Every layer
register is RW.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - Offset
     - Name
     - Reset
     - Fields
   * - +0x00
     - LCTRL
     - 0x00000000
     - [0] enable
   * - +0x04
     - COLOR_BASE
     - 0x00000000
     - [31:7] base of the color plane, bits 6 to 0 read 0
   * - +0x08
     - ALPHA_BASE
     - 0x00000000
     - [31:7] base of the alpha plane, bits 6 to 0 read 0
   * - +0x0C
     - STRIDE
     - 0x00000000
     - [15:7] color stride in bytes, [31:23] alpha stride in bytes (bit 16 of
       the register is bit 0 of the alpha stride), bits 6 to 0 and 22 to 16
       read 0
   * - +0x10
     - SRC_SIZE
     - 0x00000000
     - [10:0] src_w, 1 to 1,024 pixels, [26:16] src_h, 1 to 2,047 lines
   * - +0x14
     - DST_POS
     - 0x00000000
     - [10:0] dst_x, [26:16] dst_y
   * - +0x18
     - DST_SIZE
     - 0x00000000
     - [10:0] dst_w, [26:16] dst_h
   * - +0x1C
     - STEP_X
     - 0x00010000
     - [16:0] horizontal step, 0x00001 to 0x10000
   * - +0x20
     - STEP_Y
     - 0x00010000
     - [16:0] vertical step, 0x00001 to 0x10000

A destination may extend past the active area, and only its visible part is
checked. The fetch can read more of the layer (see `Memory reads`_). A layer
with dst_w or dst_h of 0 covers nothing.

Pixel space
-----------

These registers run on clk_pix and take effect as soon as they are written,
except TOL and PCTRL.CHECK_EN. TOL is sampled at each rising edge of tap_vsync
and applies to the frame that it starts. Setting CHECK_EN takes effect with the
next frame, and clearing it ends the judgment of the frame in progress at
once.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x1000
     - TOL
     - RW
     - 0x00020202
     - [7:0] R, [15:8] G, [23:16] B tolerance
   * - 0x1004
     - PCTRL
     - RW
     - 0x00000000
     - [0] CHECK_EN, [1] IRQ_EN
   * - 0x1008
     - PSTATUS
     - RW1C
     - 0x00000000
     - [0] UNDERRUN, [1] MISALIGN, [2] SPOILED, [3] SKIPPED
   * - 0x100C
     - FRAMES
     - RO
     - 0x00000000
     - [15:0] judged frames, wraps

Region r (0 to NUM_REGIONS-1) occupies 0x2000 + 0x20 * r.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - +0x00
     - RCTRL
     - RW
     - 0x00000000
     - [0] enable, [1] CRC_CHECK
   * - +0x04
     - RX
     - RW
     - 0x00000000
     - [10:0] x0, [26:16] x1, both inclusive
   * - +0x08
     - RY
     - RW
     - 0x00000000
     - [10:0] y0, [26:16] y1, both inclusive
   * - +0x0C
     - LIMIT
     - RW
     - 0x00000000
     - [20:0] misses allowed
   * - +0x10
     - CRC_REF
     - RW
     - 0x00000000
     - expected CRC of a frozen frame
   * - +0x14
     - COUNT
     - RO
     - 0x00000000
     - [20:0] misses in the last decision
   * - +0x18
     - CRC
     - RO
     - 0x00000000
     - CRC of the last decision
   * - +0x1C
     - RSTATUS
     - RW1C
     - 0x00000000
     - [0] FAULT, sticky, drives flt_region[r]

A region holds at most 1,280 x 1,024 pixels, so COUNT cannot overflow, and a
LIMIT of 0x1FFFFF never faults.

Commit
======

You program CTRL, ACTIVE, BG and the layer registers and then write 1 to
COMMIT. Nothing that you programmed takes effect before then. The block applies
all programmed registers together at the next frame boundary, which is the
rising edge of tap_vsync at which a frame starts (see `Frames`_), and clears
COMMIT. A commit that changes the rate is applied at the end of the
`Rate switch`_.

Because the boundary is not visible to you, write COMMIT last, and write
CTRL.RATE before COMMIT. The block decides once, at the rising edge of
tap_vsync, whether the frame that starts there takes the commit. A commit that
reaches the pixel domain after that edge waits for the next boundary, even
where the core has not yet started the frame, so that the applied copies and
the applied rate always change together.

The commit is then applied in the cfg domain a few clk_cfg cycles after the
edge, and a register written while it is pending goes with it if the write
lands before then. Count the clk_cfg edges from the clk_pix edge at which the
block samples tap_vsync high. A write lands at the clk_cfg edge at which its
register takes the value, which is no later than the edge that raises
lite_bvalid. In mode A and mode B the write goes with the commit if it lands by
the second of those edges, and with the next commit if it lands at the sixth or
later. A write that lands at the third, fourth or fifth edge may go with
either, and which one is free. In test mode, where clk_scan drives every tree,
count clk_scan edges the same way: the write goes with the commit if it lands
by the sixth and with the next commit if it lands at the seventh or later.

A configuration reset alone clears COMMIT and reloads every programmed copy
from its applied copy, and CTRL.RATE from the applied rate, or from the rate
that a switch in progress reaches. The display keeps being checked with the
last applied setup, a switch already started still completes at the rate that
was committed for it, and the next commit changes only the registers that you
write after the reset. A block reset sets every programmed and applied copy to its reset
value.

Frames
======

Frame sequence
--------------

At each rising edge of tap_vsync the block does exactly one of these:

#. If a commit is pending with CTRL.RATE different from the applied rate, it
   starts a rate switch, and no frame is predicted.
#. Otherwise, if the core is idle, it starts a frame. It applies a pending
   commit, gives the frame the next 4-bit tag (modulo 16), fetches and predicts
   it, and marks its first prediction with the start of frame and that tag.
#. Otherwise the core is still busy with the previous frame. The block aborts
   that frame, sets PSTATUS.SKIPPED, and does not predict the new one.

While a rate switch is in progress (from the edge that starts it until rate_ack
equals the new rate_applied), a rising edge of tap_vsync starts nothing; the
first frame in the new mode starts at the first edge after the switch is done,
as `Rate switch`_ describes.

The prediction of the first pixel of each line carries a start-of-line mark.
The tap discards predictions until it finds the start of frame with the
expected tag, after it has seen the rising edge of tap_vsync. It is then
aligned and takes one prediction for each pixel with tap_de high.

Judged frames
-------------

A frame is judged when all of these hold:

* it started with case 2 above at its rising edge of tap_vsync,
* PCTRL.CHECK_EN was 1 at that edge,
* no pixel reset came after that edge.

A judged frame stays judged until its first underrun, misalignment or spoiled
prediction (see `Errors`_), or until you clear CHECK_EN. Decisions made before
that point stand, because the flags follow each region's last pixel by a fixed
latency, and no decision is made after it. FRAMES advances at the rising edge
of tap_vsync that ends a frame which stayed judged to that edge.

This rule makes the first judged frame after any reset, rate switch, underrun
or misalignment a full frame, which is aligned from its start of frame and
predicted with one applied configuration. You will see no false fault from it
or from any later frame, as long as the scanout meets the rules of
`Scanout tap`_ and the compositor blends as modelled.

Decisions
---------

A region's counters restart at every rising edge of tap_vsync. The region's
decision comes at its last pixel (x1, y1), in a judged frame, if the region is
enabled and none of its RCTRL, RX, RY, LIMIT or CRC_REF was written since the
rising edge of tap_vsync that started the frame. The decision then loads COUNT
and CRC and sets FAULT when either holds:

* COUNT > LIMIT,
* CRC_CHECK is 1 and CRC differs from CRC_REF.

A passing decision leaves FAULT as it was. FAULT stays set until you write 1 to
it, or a pixel or block reset clears it. A region with x1 >= ACTIVE.width or
y1 >= ACTIVE.height never reaches its last pixel and is never decided, and
neither is a region with x0 > x1 or y0 > y1, which contains no pixel.

If the region's last pixel is at the tap pins in clk_pix cycle c, flt_region
shows the decision in cycle c + 6. flt_irq follows flt_region and
PCTRL.IRQ_EN one cycle later. COUNT and CRC read the new values once the flag
has changed.

To freeze a reference, enable the region with CRC_CHECK at 0 and LIMIT at
0x1FFFFF, wait until FRAMES has advanced twice, read CRC, and write it to
CRC_REF. Then set CRC_CHECK. The write suppresses the region's decision for the
frame in progress, and the next frame is checked against the reference.

Errors
======

The tap and the frame logic record these events in PSTATUS. The bits are
sticky and are set whether or not CHECK_EN is 1.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Bit
     - Set when
     - Effect
   * - UNDERRUN
     - tap_de is high while the tap is aligned and no prediction is ready
     - the frame is aborted
   * - MISALIGN
     - while aligned, the prediction at a line's first pixel is not a start
       of line (a start of frame on line 0), a start of line comes at another
       pixel, or tap_vsync rises while predictions of the frame are left
     - the frame is aborted
   * - SPOILED
     - a prediction made after an AXI read error reaches the tap
     - the frame stops being judged
   * - SKIPPED
     - the core was busy at a rising edge of tap_vsync
     - the new frame is not predicted

An aborted frame stops being judged at once. The core stops predicting it, the
outstanding bursts are completed and their data discarded, and the tap
discards predictions until the start of frame of the next frame that starts.
Because that start of frame carries a new tag, a stale start of frame left over
from the aborted frame is never taken for it. The core is normally idle again
by the next rising edge of tap_vsync, so the next frame is predicted and
judged.

A beat with axi_rresp other than 0 (SLVERR or DECERR) is still written to the
line buffer. Every prediction of that frame made after the beat is marked
spoiled, which ends the frame's judgment where the first such prediction
reaches the tap. The next frame fetches again and is judged normally.

Rate switch
===========

You switch rates as follows:

#. Write CTRL.RATE with the new rate, then write 1 to COMMIT.
#. At the next rising edge of tap_vsync the block starts the switch and
   STATUS.SWITCHING becomes 1. The frame that this edge starts is not
   predicted or judged.
#. The block waits until the fetch is idle and the prediction FIFO is empty,
   then changes rate_applied. Both muxes change source. Each mux output stays
   low between the two sources and never gives a pulse shorter than half the
   period of the faster source. clk_cfg and clk_cfg_out pause with the core
   clock, so an AXI4-Lite transfer in progress simply stalls.
#. You move your AXI clock and your compositor's pixel clock to the new rate
   and then drive rate_ack to the value of rate_applied. The block waits for
   that, however long it takes. The old pair of sources may stop once rate_ack
   equals the new rate_applied, but not before it has run for three periods of
   its slower clock after rate_applied changed (27.8 ns after a switch from A,
   46.2 ns after one from B), because the old gates close within that time.
   An old source stopped sooner can leave its gate open, and the mux output
   then stops with it (clk_core and clk_cfg_out for a core source). A chip
   that synchronizes rate_applied and moves its clocks glitch-free meets this.
#. At the next rising edge of tap_vsync the first frame in the new mode starts.
   The pending commit is applied with it, COMMIT and STATUS.SWITCHING read 0,
   and that frame is judged.

A write to COMMIT with CTRL.RATE equal to the applied rate is an ordinary commit
and switches nothing. rate_ack is ignored outside step 4.

A core reset or a pixel reset alone does not cancel a switch, which completes
at the rate committed for it. A core reset only delays the drain of step 3.
After a pixel reset that comes once rate_applied has changed, the switch goes
on where it was. A pixel reset before that ends the switch in progress
(STATUS.SWITCHING reads 0), and because the commit is still pending, the next
rising edge of tap_vsync starts it again. `Commit`_ describes a configuration
reset alone.

Resets
======

rst_cfg_n, rst_core_n and rst_pix_n each reset one domain. Each passes through
a two-flop synchronizer on its own clock, so it takes effect two cycles of that
clock after the port falls and ends two cycles after the port rises. Hold a
reset low for at least two cycles of its clock (of clk_cfg for rst_cfg_n), or
it can be missed, and keep that clock running meanwhile. While all three are
low together the block reset is asserted at once, without a clock. It resets
everything, including the clock muxes, the divider and the applied rate. At
power-on, hold all three low until clk_core_a, clk_core_b, clk_pix_a and
clk_pix_b have run for at least eight cycles each. clk_scan need run only where
test_mode is 1. In test mode every reset comes straight from its port.

The active-low block reset is the OR of the three ports, and it clears the
block-reset synchronizers and the clock-mux release flops asynchronously.
While one reset is held low, releasing a second while asserting the third can
therefore pulse it for the skew between the two port paths, which resets some
of those flops and not others. With a reset held low, change the other two one
at a time, release before you assert, and leave at least 13 ns between the two
changes. That is more than the longest bound from a reset port (12.820 ns in
func_b, see `Timed ends of the resets and rate_ack`_), so all three are low
together only for a block reset that you mean.

No port accepts a transfer while the logic behind it is in reset. A reset of
one domain never stops, switches or shortens a clock.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset alone
     - Clears
     - Ports during the reset
     - After the reset
   * - rst_cfg_n
     - COMMIT. CTRL, ACTIVE, BG and the layer registers (programmed copies)
       reload from the applied copies and the applied rate. Applied copies,
       rate_applied, PERF, the pixel space and the clocks are kept.
     - lite_awready, lite_wready and lite_arready are low. A response that
       was already valid stays valid, with its payload, until its handshake,
       and no other response is given. clk_cfg_out keeps running.
     - An access that the reset interrupted before its response was valid is
       answered with SLVERR, a write only after its W beat. The next access
       is accepted as usual.
   * - rst_core_n
     - Fetch, scalers, predictor, PERF_LINE and PERF_FILL. The read-channel
       tracker, the FIFO and the applied copies are kept.
     - No new burst address is issued. An address already on axi_araddr stays
       valid until axi_arready. Owed beats are accepted and discarded.
     - No address is issued until every owed beat has arrived. Prediction
       restarts at the next frame boundary with the core idle. The frame that
       the reset cut short ends with UNDERRUN, unless all its predictions were
       already written.
   * - rst_pix_n
     - Tap, frame checks, region engines and the whole pixel space (TOL
       returns to 2, CHECK_EN to 0, every FAULT to 0, so flt_region and
       flt_irq go low). rate_applied, the frame tags and the FIFO pointers
       are kept.
     - The tap inputs are ignored. A pixel-space access ends at once with
       SLVERR.
     - The tap discards predictions until the next frame starts. No frame is
       judged until you set CHECK_EN again. A pixel-space access that starts
       within one pixel cycle and two cfg cycles after the pixel domain leaves
       reset can still end with SLVERR, because the register bridge learns of
       the release through a two-flop synchronizer on clk_cfg. Either outcome
       is allowed, in test mode as well, where the domain leaves reset as
       rst_pix_n rises. Repeat an access that gets SLVERR there.

Timed ends of the resets and rate_ack
-------------------------------------

In func_a and func_b each reset port reaches the first stage of its own
synchronizer and the 14 ends of the block reset, and nothing else that is
timed. The block reset ends are the reset pins (RESET_B) of both stages of
``u_clocks.u_blk_core``, ``u_clocks.u_blk_pix`` and ``u_clocks.u_blk_cfg``, and
of ``u_release_a`` and ``u_release_b`` in ``u_clocks.u_clkmux_core`` and
``u_clocks.u_clkmux_pix``. Each path is bounded by one core period from the
port (7.692 ns in mode A, 12.820 ns in mode B) without the clock insertion, and
its hold or removal check is cut. The ports also reach the test-mode inputs of
the reset bypass muxes, but test_mode holds those inputs off in these modes, so
they are not ends.

In scan the resets bypass their synchronizers. Each one reaches, on clk_scan,
the reset pin of every flop on the block reset or on its own domain reset, and
the data and clock-gate enable inputs of the logic that reads its domain reset.
It also reaches the reset pins of the 18 clock-mux flops, which stay on their
functional sources: both stages of ``u_release_a``, ``u_release_b``,
``u_select_a`` and ``u_select_b``, and ``select_b_q``, in each of the two
glitch-free muxes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - Port
     - Modes
     - Ends
     - Checks
   * - rst_cfg_n
     - func_a, func_b
     - D of ``u_clocks.u_cfg_reset.sync_q[0]`` (clk_cfg) and the block
       reset ends
     - setup and recovery within the bound, hold and removal cut
   * - rst_core_n
     - func_a, func_b
     - D of ``u_clocks.u_core_reset.sync_q[0]`` (clk_core) and the block
       reset ends
     - the same
   * - rst_pix_n
     - func_a, func_b
     - D of ``u_clocks.u_pix_reset.sync_q[0]`` (clk_pix) and the block reset
       ends
     - the same
   * - rate_ack
     - func_a, func_b
     - D of ``u_frame.u_sync_rate_ack.sync_q[0]`` (clk_pix)
     - setup within the bound, hold cut
   * - rst_cfg_n
     - scan
     - D of ``u_clocks.u_cfg_reset.sync_q[0]``, every end on clk_scan
       that the block reset or the cfg reset reaches, and the clock-mux
       flops
     - on clk_scan setup, hold, recovery and removal against the 2.0 ns
       budget, at the clock-mux flops recovery within 7.692 ns of the
       clk_scan edge and removal cut
   * - rst_core_n
     - scan
     - D of ``u_clocks.u_core_reset.sync_q[0]``, every end on clk_scan
       that the block reset or the core reset reaches, and the clock-mux
       flops
     - the same
   * - rst_pix_n
     - scan
     - D of ``u_clocks.u_pix_reset.sync_q[0]``, every end on clk_scan
       that the block reset or the pixel reset reaches, and the clock-mux
       flops
     - the same
   * - rate_ack
     - scan
     - D of ``u_frame.u_sync_rate_ack.sync_q[0]`` (clk_scan)
     - setup and hold against the 16.0 ns budget

``scripts/port_ends.txt`` holds the same ends, and ``make port-ends`` checks
on the routed block that every end the constraints time from these ports is
listed, with the checks above, and that every listed end is timed.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - AXI4-Lite write and read of one register waiting in the same cycle
     - The write goes first, and the read returns the written value. The same
       order holds for any write and read whose addresses are both valid at
       the edge at which the free slave chooses its next access (see
       `Access`_).
   * - Software clear of RSTATUS.FAULT in the cycle that the hardware sets it
     - The set wins, and the flag and flt_region stay high. The same holds for
       every PSTATUS bit.
   * - Write to a region's RCTRL, RX, RY, LIMIT or CRC_REF while that region
       is being checked
     - The write takes effect at once. The region's decision for the frame in
       progress is suppressed, so its COUNT, CRC and FAULT keep their values.
       Other regions are not affected.
   * - Read of COUNT, CRC or FRAMES in the cycle that a decision updates it
     - Either the old or the new value is returned, and which one is free.
       Read FRAMES before and after to tell.
   * - FIFO full and empty together
     - Cannot happen. The writer computes full and the reader computes empty,
       each from its own pointer and a synchronized copy of the other, which
       lags by a few entries at most. Both at once would need the two copies
       to lag by 1,024 entries together. Each side acts only on its own view
       (no write when full, no pop when empty), so neither touches an entry
       that the other owns. Both pointers are on the block reset, so a domain
       reset never moves them.
   * - Pixel-space access while the pixel domain is in reset
     - SLVERR at once with read data 0, and a write is dropped. An access
       already in the pixel domain when rst_pix_n falls ends with OKAY or
       SLVERR. Either way the register then holds its reset value.
   * - Access in flight when rst_cfg_n falls
     - A response that is already valid completes as given. Any other access
       gets SLVERR after the release, with read data 0, and a write gets it
       after its W beat. Whether a write that was already taken has reached
       its register is free, so read it back.
   * - COMMIT written during a switch
     - It joins the pending commit, which stays pending through the switch.
       If CTRL.RATE then differs from the rate that the switch reaches, a
       second switch follows at the next frame boundary. The programmed
       registers are applied with the first frame after the last switch.
   * - COMMIT written in the cycle that a commit is applied
     - The set wins. The commit stays pending and is applied again at the next
       boundary.
   * - Programmed register written while a commit is applied (landing at
       the third to fifth clk_cfg edge after the boundary in mode A or mode B,
       see `Commit`_)
     - Either value may be applied, and which one is free. A COMMIT that
       lands after it applies the new value.
   * - Write to PERF_LINE or PERF_FILL in the cycle that a new maximum arrives
     - The clear wins.
   * - Bursts owed after a core reset or an abort, and the fetch of the next
       frame
     - The owed beats are always taken and discarded first. The next address
       follows them.

Reserved settings
=================

STEP_X and STEP_Y from 0x00001 to 0x10000 are supported. A step of 0 or above
0x10000 (downscaling), a src_w above 1,024, a zero src_w or src_h for an
enabled layer, and an ACTIVE width above 1,280 or height above 1,024 are
reserved. The prediction is not specified with them, and frames may underrun.
The block keeps running and is predicted correctly again from the first frame
that starts after you commit a supported setup.
