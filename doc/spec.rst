====================================
Overlay blend verifier specification
====================================

The overlay blend verifier (``obv``) checks the output of one display head of
the cockpit display processor. It fetches the source planes of four layers over
AXI4, predicts each output pixel with a separate scaler and blender, and
compares each pixel that the compositor sends out with that prediction. For each
of NUM_REGIONS rectangles it counts the pixels outside a per-channel tolerance
and accumulates a CRC-32 for frozen frames. A region's fault flag is raised when
a frame breaks that region's limit. The chip holds two instances, one per head.

The predictor blends front to back while the compositor blends back to front.
The two results therefore differ by rounding, which the tolerance absorbs, and a
fault in the compositor's arithmetic is not repeated by the check. The reference
model's run ``python3 -m model.blend_error`` (every single-layer case and
6,000,000 seeded random cases of two to four layers) finds a largest difference
of 2 per channel, so TOL resets to 2 in each channel. That run samples the
multi-layer cases and proves no bound.

The block is one flat hard macro on IHP SG13G2. One layout closes two rate modes
and scan. You will find the ports, registers, number formats and reset
behaviour in the interface specification. This document uses its names.

Units and pipeline
==================

The cell counts are hand estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 44 12

   * - Unit
     - Module
     - Clock
     - Function
     - Cells (estimate)
   * - fetch
     - obv_fetch
     - core
     - AXI4 read master over 4 layers and 2 planes, 8-beat bursts issued round
       robin, 4-beat staging per layer, read-channel tracker, line-buffer writes
     - 11,000
   * - line buffers
     - obv_linebuf
     - core
     - 12 SRAM wrappers, triple buffering per layer, two-cycle read slots,
       capture registers at the SRAM pins
     - 3,000
   * - scalers
     - obv_scaler (4 instances)
     - core
     - Color and alpha merge at read, bilinear filter with 64 phases each way,
       upscale or 1:1, ARGB output
     - 13,000
   * - predictor
     - obv_predictor
     - core
     - Blend of the background and 4 layers, one pixel per cycle, FIFO writes.
       Frame control, which takes frame_go and abort from obv_frame, applies a
       pending commit, starts the fetch and writes the start-of-frame entry
       with its tag
     - 9,000
   * - prediction FIFO
     - obv_pred_fifo
     - core write, pixel read
     - 1,024 entries in two 2P SRAMs, Gray pointers on the block reset
     - 1,500
   * - scanout tap
     - obv_tap
     - pixel
     - Input registers, raster position, alignment to the FIFO, per-channel
       tolerance compare, broadcast to the regions
     - 2,000
   * - frame sequencing
     - obv_frame
     - pixel
     - frame_go and abort toggles, expected frame tag, rate switch and
       rate_applied, decision whether a frame is judged
     - 500
   * - region checker
     - obv_region (NUM_REGIONS instances), obv_checker
     - pixel
     - Rectangle test, miss count, CRC-32, fault decision, flags and interrupt,
       pixel register space
     - 51,000 at 64 regions
   * - registers
     - obv_lite, obv_regs
     - cfg, applied copies core
     - AXI4-Lite slave, programmed registers, COMMIT, region access bridge
       into the pixel domain; the applied copies that the core reads are core
       registers
     - 5,000
   * - clocks and resets
     - obv_clocks
     - all
     - Two glitch-free muxes, three test muxes, divide-by-two, block and domain
       resets
     - 600

SRAMs, clock gates, clock muxes and synchronizers sit behind wrappers:
obv_sram_1p_512x64, obv_sram_2p_512x32, obv_clock_gate (sg13g2_slgcp_1),
obv_clock_mux (sg13g2_mux2_2) and obv_sync (two flops, or three where the MTBF
table asks for them). The package obv_pkg holds NUM_REGIONS and NUM_LAYERS.

Data flow
---------

Data flows from west to east. The fetch at the west end issues bursts on the
AXI4 read master and writes each beat into the line buffer of its layer. The
line buffers stand in two SRAM stacks, north and south, each with a placeable
strip between its two rows that holds the wrappers and the scalers of its two
layers. Each scaler reads two source lines of its layer in lockstep and produces
one ARGB pixel per cycle, which it hands east to the predictor.

The predictor blends the four layer pixels over the background and writes one
FIFO entry per output pixel. The FIFO crosses into the pixel clock. On the pixel
side the tap registers the compositor's output at the east edge, follows the
raster, pops one prediction per active pixel and compares the two. The result
is broadcast to the region engines, which fill the east part of the die, and
the flags leave at the east edge.

Frames
------

A frame starts at the rising edge of tap_vsync. If the core is idle, obv_frame
sends frame_go with the next 4-bit frame tag and an apply bit, which is the
pending commit as obv_frame sees it at that edge. Tag and apply bit are held for
the frame and cross beside the toggle. The predictor loads the applied
configuration only when the apply bit is set, starts the fetch, and writes the frame's
first FIFO entry with the start-of-frame marker and the tag. The tap discards
entries until it finds that marker with the expected tag and has seen vsync.
From then on it pops one entry per active pixel and checks the start-of-line
markers.

If the core is still busy at vsync, obv_frame aborts the old frame and skips the
new one, or starts the rate switch where a commit changes the rate. An underrun or a misalignment also aborts the frame, and prediction
restarts at the next vsync. The interface specification gives these sequences
in full, with the rule for judged frames, the rate switch and each reset
alone.

Memories
========

The block holds 14 macros.

.. list-table::
   :header-rows: 1
   :widths: 30 32 6 32

   * - Instance
     - Macro
     - Count
     - Clocks and use
   * - u_linebuf.u_l{0..3}_b{0..2}.u_macro
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 12
     - clk_core. One 1,024-pixel source line of layer l in buffer b.
   * - u_fifo.u_bank{0,1}.u_macro
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - Port A writes on clk_core, port B reads on clk_pix. Entry n is word
       n/2 of bank n mod 2.

A_DLY and B_DLY are tied to 1, the bit masks to all ones and the BIST inputs
to 0.

Line-buffer words
-----------------

A line-buffer SRAM holds both planes of one source line side by side, color in
words 0 to 383 and alpha in words 384 to 511. A 128-bit beat is then two
full-word writes with no bit mask, and a layer's source line is 512 writes. The
scaler merges color and alpha as it reads, and eight pixels take three color
words and one alpha word. The interface specification gives the byte layout
(section Line buffers).

Read slots
----------

Line-buffer reads use two-cycle slots. A buffer is read at most every second
cycle and its data is captured at the second clock edge after the read, in
registers placed at the macro's pins. At 1:1 the scaler needs exactly one read
per two cycles (four words for eight pixels). The slots therefore run in a fixed
order, and the first words of each line are prefetched. The two buffers of the
current line pair are read with the same address in the same slot.

A single-cycle read does not fit at the slow corner. The kit's slow-corner model
gives 6.42 to 6.66 ns from A_CLK to A_DOUT over the clock slews and loads that
the layout can present. The capture register becomes a scan flop, whose setup
time is about 0.32 ns at the slow corner.

.. list-table:: 1P read at the slow corner in mode A (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - One cycle
     - Two cycles
   * - Capture edge after the read edge
     - 7.692
     - 15.384
   * - Setup uncertainty
     - 0.230
     - 0.230
   * - Clock to A_DOUT, 6.66 with 5% late derate
     - 6.993
     - 6.993
   * - Setup of the capture flop (sg13g2_sdfrbp_1)
     - 0.320
     - 0.320
   * - Left for the wire from the pin and clock skew
     - 0.149
     - 7.841

The SDC gives the paths from u_macro/A_DOUT to the capture register a multicycle
of two for setup and one for hold. The wrapper carries an assertion that no
access comes in the cycle after a read, which is what makes that exception
safe.

The 2P macro is about 0.14 ns slower at the same points (6.56 to 6.80 ns from
B_CLK to B_DOUT). Its read is single-cycle on the pixel clock.

.. list-table:: 2P read at the slow corner (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - Term
     - Mode A
     - Mode B
   * - Pixel period
     - 9.259
     - 15.384
   * - Setup uncertainty
     - 0.280
     - 0.462
   * - Clock to B_DOUT, 6.80 with 5% late derate
     - 7.140
     - 7.140
   * - Setup of the capture flop
     - 0.320
     - 0.320
   * - Left for the wire and clock skew
     - 1.519
     - 7.462

The 2P read keeps about 1.5 ns in mode A and needs no multicycle.

Throughput and latency
======================

Line times
----------

Mode A drives a 1280 x 1024 head with 1,688 pixel clocks per line, and mode B a
1024 x 768 head with 1,344. In core cycles a line lasts:

* mode A: 1,688 x 9.259 ns = 15.629 us, and 15.629 us / 7.692 ns = 2,031.9,
  so about 2,032 core cycles
* mode B: 1,344 x 15.384 ns = 20.676 us, and 20.676 us / 12.820 ns = 1,612.8,
  so about 1,613 core cycles

Mode B has the shorter line in core cycles, and it sets the budgets below.

Line-buffer fill
----------------

Each output line needs at most one new source line per layer, because the
scalers only upscale or copy. The fetch fills the third buffer of each layer
while the scaler reads the other two. A full source line is 1,024 pixels:

* color: 3 x 1,024 bytes = 24 bursts of 8 beats (128 bytes each), 192 beats
* alpha: 1,024 bytes = 8 bursts, 64 beats
* per layer 32 bursts, 256 beats and 512 SRAM writes
* for four layers 128 bursts and 1,024 beats (16 KiB)

The R channel delivers at most one beat per cycle. A layer's SRAM takes one
write per cycle, which is half a beat. An 8-beat burst therefore arrives in 8
cycles while its SRAM takes 4 beats, and the 4-beat staging holds the rest. The
staging drains in the next 8 cycles, before round robin returns to that layer 24
cycles later. With four layers enabled the SRAMs therefore never hold up the R
channel. Sixteen outstanding bursts are 128 beats in flight, which covers the
slave latency of 64 cycles.

The fill of one line for all four layers then takes 64 cycles of latency,
1,024 beats and 8 cycles to drain the last burst's staging, about 1,100 core
cycles (estimate). The budget is 1,400 cycles, measured as fill_cycles_max, and
it stays 213 cycles inside the 1,613-cycle line of mode B.

If you enable fewer layers there are fewer beats, and one layer alone runs at
half a beat per cycle (256 beats in about 580 cycles).

Predictor
---------

The predictor makes one pixel per core cycle while the FIFO has room. A
1,280-pixel line must take at most 1,400 core cycles from its first pixel to its
last FIFO write, not counting cycles in which the FIFO is full. The testbench
reads that count (line_cycles_max) and prints it as the figure ``line_cycles``.
In mode A this leaves 632 cycles of the 2,032-cycle line. Mode B lines have
1,024 pixels, which at the same overhead take about 1,144 cycles (estimate)
against 1,613.

The fill of the next source line runs alongside the prediction of the current
line, so a line costs the larger of the two, at most 1,400 cycles.

Frame start
-----------

At the start of a frame the fetch loads source lines 0 and 1 of each layer
before the first output line, and the predictor then fills the FIFO. That takes
about 2 x 1,024 beats and 64 cycles of latency (2,112 cycles), 1,024 cycles to
fill the FIFO and a few cycles to pass frame_go and apply the configuration:
about 3,200 core cycles (estimate), inside the 4,096 core cycles that the
compositor must leave between the rising edge of vsync and the first active
pixel (interface specification, section Scanout tap). The fetch holds the
frame's first pixel until every enabled layer has its lines 0 and 1 (or its
only line) in, also where no layer covers the start of the line, so the first
line is timed like any other.

Prediction FIFO
---------------

The FIFO holds 1,024 entries. That is 80% of a 1,280-pixel line in mode A and
one full 1,024-pixel line in mode B. The tap pops one entry per active pixel,
at 108 MHz in mode A against the predictor's 130 MHz, and the FIFO refills
during each line's blanking. A full FIFO covers a predictor stall of:

* mode A: 1,024 x 9.259 ns / 7.692 ns = 1,233 core cycles
* mode B: 1,024 x 15.384 ns / 12.820 ns = 1,229 core cycles

Both are longer than the estimated fill of a source line.

Each entry is 32 bits: the predicted RGB in bits 23 to 0, the start-of-frame
and start-of-line markers, a 4-bit frame tag that is valid with the
start-of-frame marker, and a spoil bit set after an AXI error beat in that
frame.

Fault latency
-------------

A region's last pixel at the tap pins in cycle c shows on flt_region in cycle
c + 6, which is the limit in the requirements. The pipeline is fixed:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Cycle
     - Stage
     - Placement
   * - c + 1
     - tap register
     - obv_tap input registers at the east edge
   * - c + 2
     - compare and position
     - next to the tap
   * - c + 3
     - broadcast register
     - one copy per group of eight regions, kept apart by synthesis keep and
       placed at its group
   * - c + 4
     - region update
     - region engine
   * - c + 5
     - fault decision
     - region engine
   * - c + 6
     - output register
     - obv_checker, next to the flt_region pins at the east edge

Because the latency is fixed, the fanout to the regions cannot be pipelined
further. The long wires lie between the compare stage and the broadcast copies.
The farthest group is about 2 mm away, about 0.8 ns of buffered wire at the
slow corner (estimate), against 8.98 ns of the mode A pixel period after
uncertainty.

Size and outline
================

The macros take 2.10 mm2:

* 12 x 784.48 um x 191.34 um = 1.801 mm2 of 1P macros
* 2 x 685.49 um x 219.77 um = 0.301 mm2 of 2P macros

The cells take about 2.1 mm2 (estimate, 105,000 cells at about 20 um2 each).
Utilization is counted as OpenROAD counts it, cells and macros over the core
less the keep-out, and is 62% at the floorplan with the scan-inserted netlist.
The core then needs (2.10 + 2.1) mm2 / 0.62 + 0.09 mm2 = 6.87 mm2. The die is a
3:2 rectangle with a core margin of 10.08 um at the east and west edges and
11.34 um at the north and south (whole sites and rows). That gives a core of
3.22 x 2.14 mm and a die of 3.24 x 2.16 mm, 6.98 mm2 against the limit of
7 mm2.

There is almost no headroom. A 7 mm2 die with those margins has a core of
6.88 mm2, in which the cells may take (6.88 - 0.09) x 0.62 - 2.10 = 2.11 mm2,
0.5% above the estimate. Each micrometre of core margin costs about 0.011 mm2
of die, and each 1 um2 of average cell area is 0.105 mm2 of cells. A region
costs about 800 cells (estimate), so the estimate leaves less than one region
to spare, and a trial synthesis that comes out larger must lower NUM_REGIONS.

NUM_REGIONS is planned at 64, and any value from 16 to 80 is accepted. The trial
synthesis sets it to the value nearest 105,000 cells at which the die still
stays under 7 mm2 at 62%.

The first trial synthesis at 64 regions gave 158,155 cells and about 2.44 mm2
of cells before scan. SG13G2 has no flip-flop with an enable, so every loaded
register paid for a hold multiplexer. With clock gates instantiated through
obv_clock_gate on every register bank that loads under an enable, the same
design came to 113,697 cells, and the flow sized its die at 7.61 mm2. At 48
regions the netlist has 97,354 cells (92,323 without buffers) and 1.75 mm2 of
cells before scan, and the die is 3,237.57 x 2,158.38 um, 6.988 mm2 at 62%
utilization. A 49th region would take the die past 7 mm2, so NUM_REGIONS is
48. The runs record these syntheses as trial-64, trial-64-gated and trial-48. The outline is frozen with the RTL.

The plan's unit estimates add up to about 96,600 cells, and the rest of the
105,000 was left for what synthesis and scan insertion add. In the trial
synthesis the clocks column also holds the top level and the gates of the flat
clock and line-buffer modules.

.. list-table:: Cells by unit
   :header-rows: 1
   :stub-columns: 1

   * - Source
     - fetch
     - line buffers
     - scalers
     - predictor
     - FIFO
     - tap
     - frame
     - regions
     - registers
     - clocks
     - total
   * - plan estimate: cells by unit
     - 11,000
     - 3,000
     - 13,000
     - 9,000
     - 1,500
     - 2,000
     - 500
     - 51,000
     - 5,000
     - 600
     - 96,600
   * - trial synthesis at 48 regions (run trial-48)
     - 8,587
     - 828
     - 23,158
     - 11,041
     - 551
     - 419
     - 56
     - 47,314
     - 3,271
     - 2,129
     - 97,354

Floorplan
=========

The die is a 3:2 rectangle. The 12 line-buffer SRAMs stand in two stacks of two
rows, one along the north core edge and one along the south, with one layer to a
row of three macros. Layers 0 and 1 are in the north stack (layer 0 outer) and
layers 2 and 3 in the south stack (layer 3 outer). An SRAM has all its pins
on one long edge, on Metal2, and the rows of a stack face each other across a
shared placeable strip:

* north stack: outer row R0 (pins down), inner row MX (pins up)
* south stack: outer row MX (pins up), inner row R0 (pins down)

The backs of the inner rows face the middle band. The sketch is not to scale.

.. code-block:: text

                 core clocks        pixel clocks
     +------------------|---------------|--------------+
     | layer 0, R0  [b0] gap [b1] [b2]  |              |
     | north strip: wrappers, scalers 0 and 1          |
     | layer 1, MX  [b0] gap [b1] [b2]  |              |
     |----------------------------------+   tap,       |
  AXI| fetch   registers   predictor,   |   regions    | tap, flt
     |      [cfg] core root FIFO        |  [keep-out]  |
     |----------------------------------+              |
     | layer 2, R0  [b0] gap [b1] [b2]  |              |
     | south strip: wrappers, scalers 2 and 3          |
     | layer 3, MX  [b0] [b1] [b2]      |              |
     +----------------------------------------|--------+
                                           AXI4-Lite

Only the fetch's write stream enters a strip, at its west end, and only the
scaler outputs leave it, at its east end. The fetch's request side (burst
scheduling and the read-channel tracker) sits at the west end of the band next
to the AXI pins, and its per-layer staging and write control stand at the west
ends of the strips. The cfg domain (the AXI4-Lite slave, the programmed
registers, the bridge's cfg side and their synchronizers, with the logic that
only they read) is held in one square region of the band that contains the
core clock root, where the divider and the cfg test mux stand, to keep the cfg
clock inside its insertion budget. The region ends 20 um short of the FIFO's
halo and is centred on the band's height. Its side is the root of the domain's
cell area over 55%, about 390 um. Other cells may share it. The predictor and the two FIFO SRAMs close the core part of
the band at its east end, at the boundary with the pixel logic. The tap, the
fault outputs and the region checker fill the east part of the die and the
east half of the band.

Halos are at least 40 um on pin sides. The north stack has a vertical gap of at
least 40 um through both rows above the core clock root, and the core clock pins
and rst_core_n enter through it. The inner row of the south stack has the same
gap below the core root, so that the core tree reaches the south strip without
going round the stack. The 300 x 300 um keep-out for the chip's
process and temperature monitor is centred 550 um west of the east core edge and
at 45% of the core height. For a core of 3.22 x 2.14 mm that is x from 2,517 to
2,817 um and y from 811 to 1,111 um from the core's south-west corner, inside
the band. It holds no cells and no wires of this block on any layer.

The floorplan script places macros, pins and blockages by query from these
rules. scripts/check_floorplan.tcl holds the placed design to them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Interface
     - Edge
     - Position
   * - ``axi_`` (AXI4 read master)
     - west
     - along the band, next to the fetch
   * - ``tap_`` (scanout tap)
     - east
     - next to obv_tap
   * - ``flt_`` (fault flags and interrupt)
     - east
     - next to the output registers
   * - ``lite_`` and clk_cfg_out
     - south
     - east of the south stack
   * - clk_core_a, clk_core_b, rst_core_n
     - north
     - over the gap in the north stack
   * - clk_pix_a, clk_pix_b, clk_scan, rst_pix_n, rst_cfg_n, rate_applied,
       rate_ack, test_mode and the ``scan_`` ports
     - north
     - east of the north stack, above the pixel logic

The ``lite_`` nets run about 2.6 mm from their pins to the cfg region. They are
ordinary timed paths at the cfg period, from and to clk_cfg_out at its pin,
which leaves the cfg tree through a delay cell and two strong buffers to the
south edge. Their worst slack in sign-off on be13 (ns) is:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Path
     - func_a slow
     - func_a fast
     - func_b slow
     - func_b fast
     - scan slow
     - scan fast
   * - input to register, setup
     - 2.943
     - 6.329
     - 8.790
     - 12.176
     - 16.975
     - 20.361
   * - register to output, setup
     - 6.152
     - 7.885
     - 11.999
     - 13.732
     - 20.184
     - 21.917
   * - register to output, hold
     - 0.315
     - 0.207
     - 0.315
     - 0.207
     - 0.315
     - 0.207

Every ``lite_`` output is driven by a register, so no path runs from a
``lite_`` input to a ``lite_`` output, and each path crosses the block once
within the 60% of the period that its budget leaves.

Strip height
------------

A strip serves six macros, two layers of three. Its height is set by the cells
it holds and checked against the nets it carries.

* The strips hold about 27,000 cells (estimate), made up of the line-buffer
  wrappers (3,000), the four scalers (13,000) and the fetch's write path, which
  is most of the fetch. That is about 13,500 cells per strip.
* These include the capture registers, 6 x 64 = 384 scan flops per strip at
  68.9 um2, which is 0.026 mm2.
* At about 20 um2 per cell a strip holds 0.27 mm2 of cells. Placed at 60% over a
  strip 2,353 um long (three macros of 784.48 um), that needs 191 um, or 51 rows
  of 3.78 um (193 um).
* With the halos of 2 x 40 um the strip is about 275 um from pin edge to pin
  edge (estimate).

Each macro has 206 functional pins (64 DIN, 64 BM, 64 DOUT, 9 address, CLK,
MEN, REN, WEN and DLY) and 142 BIST pins, all on one edge of 777 um. A strip
faces 6 x 206 = 1,236 functional pins. Of these, 6 x 65 (BM and DLY) are tied
to 1, and the 6 x 142 BIST pins are tied to 0. The tie cells for these 1,242
connections sit in the first rows. The 846 switching pins each end at a
register or driver within the halo and a few rows. At one pin per 2.2 um on
average, each pin has about four Metal2 tracks, and pin escape is not the
limit.

Along the strip, the longest nets are the write stream (two layers of 64 data
bits, 9 address bits and the write strobes, about 150 nets), the read address
(about 24 nets) and the captured read data on its way to the scalers (at most
6 x 64 = 384 nets). Across 275 um, Metal3 and Metal5 offer about 1,310
horizontal tracks at 0.42 um, and these 560 nets take about 43% of them. The
rest is left for local wiring and the Metal5 straps.

The north and south stacks are then about 2 x 191.34 + 275 = 658 um high each,
which leaves a band of about 820 um in a 2.14 mm core (estimate).

Floorplan as placed
-------------------

The layout runs changed five parts of this plan. The runs table records each
change with its figures.

* No vertical layer crosses an SRAM row, so every net between the band and a
  strip passes the west channel, a clock gap or the east end of a stack. The
  west channel is 120 um and each gap 100 um, and placement blockages keep
  cells out of them where they pass the rows (run pd-passages).
* The inner south row has a clock gap too. Without it the core tree's branches
  into the south strip routed round the row at up to 2.6 times their span, and
  the core tree missed its insertion budget (run core-gap).
* The strip is 255 um between the rows, derived from the synthesized scaler
  and wrapper area. The scalers are not confined to the strips: fenced in, a
  scaler stretched along 2.35 mm of strip that has too few vertical tracks,
  and clk_core_a fell to -2.37 ns (run pd-strip-fence). The placer puts about
  half of each scaler in its strip and half in the band.
* The predictor is held in a box east of the FIFO, from its east halo 500 um
  on and over the FIFO's height with 100 um above and below. Left to
  wirelength, the placer once put the predictor at the west end of the band
  and the fetch in its middle, the core registers' centre left the cfg
  region, and the core tree missed its insertion budget by up to 0.57 ns and
  its skew limit by 0.20 ns (run be16).
  The box stays off the band's edges, because predictor cells there crowded
  the slits between two SRAMs and overflowed global routing, and off the
  channel between the FIFO SRAMs, which holds the FIFO's own registers.
* The grid has no Metal5 straps over the cells (see `Power`_).
* The cfg domain is held in a region at the core root, and the applied copies
  of the configuration registers are core registers. Spread over the band and
  the north strip with the applied copies among its sinks, the cfg tree missed
  its insertion budget by up to 0.312 ns (run be13).

Power
=====

Supplies are VDD and VSS. Metal1 rails, Metal5 straps over the SRAMs and
TopMetal1 straps form the grid. The Metal5 straps run horizontally over the
SRAMs, whose VDD!, VDDARRAY! and VSS! pins stand upright on Metal4. VDDARRAY!
joins VDD. Over the cells the Metal1 rails join the TopMetal1 straps through
via stacks. Metal5 is a horizontal routing layer, and upright Metal5 straps
over the cells cut every one of its tracks and overflowed global routing by
41,820 tracks (run pd-grid-metal5). The block's supply pins are its TopMetal1
straps.
TopMetal2 belongs to the chip. The grid stops at the keep-out edge.

The requirement of 3% static drop per rail is shared between the chip and the
block, because their drops add. The block's share is 2.0%, measured from the
points where the chip's TopMetal2 straps cross the block's TopMetal1 pins, at
the pitch that the integration notes state. The chip's grid may drop 1.0% from
its bumps to those pins.

Clocks and modes
================

The clock structure, the synchronizers and the MTBF method are in the clock and
synchronizer notes. The clocks and their timing are:

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 14 14 12

   * - Clock
     - Source
     - func_a (ns)
     - func_b (ns)
     - scan (ns)
     - Setup uncertainty (ns)
   * - clk_core_a
     - port, 130 MHz
     - 7.692
     - present
     - present
     - 0.230
   * - clk_core_b
     - port, 78 MHz
     - present
     - 12.820
     - present
     - 0.385
   * - clk_pix_a
     - port, 108 MHz
     - 9.259
     - present
     - present
     - 0.280
   * - clk_pix_b
     - port, 65 MHz
     - present
     - 15.384
     - present
     - 0.462
   * - clk_cfg
     - core divided by two
     - 15.384
     - 25.640
     -
     - 0.462 in A, 0.769 in B
   * - clk_cfg_out
     - clk_cfg at the output port
     - 15.384
     - 25.640
     - 40.000
     - as clk_cfg, 1.200 in scan
   * - clk_scan
     - port, 25 MHz
     -
     -
     - 40.000
     - 1.200

A clock marked present is defined in that mode but only reaches its mux flops.
Hold uncertainty is 50 ps everywhere. Where the SDC creates clocks on the mux
outputs, they are named clk_core and clk_pix. The pixel clocks are asynchronous
to both core clocks. clk_cfg is divided from the core clock, so paths between
core and cfg are timed and need no synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Case analysis
     - Clocks timed
   * - func_a
     - both glitch-free muxes select A, test_mode 0, scan_en 0
     - clk_core_a, clk_pix_a, clk_cfg, clk_cfg_out
   * - func_b
     - both glitch-free muxes select B, test_mode 0, scan_en 0
     - clk_core_b, clk_pix_b, clk_cfg, clk_cfg_out
   * - scan
     - test_mode 1, scan_en free (shift and capture)
     - clk_scan through the three test muxes, clk_cfg_out

Insertion delay and skew
------------------------

Skew within each domain must be 0.6 ns or less, and insertion delay from the
block pin, muxes included, 3.0 ns or less, at the slow and fast corners in all
modes. Each mux sits at its tree's root near the centre of its domain, and the
trunk from the pin to the mux counts in the budget. The SRAM clock pins join
the register tree after clock tree synthesis.

The table below gives the insertion delay as built, from the clock report
(scripts/clock_report.tcl) of the routed run be25, on sign-off's parasitics at
each corner, from each pin to the earliest and the latest register, with the
5% late derate of sign-off. Every figure includes the clock gates in the path:
a gated register bank has its gate and one to three buffer levels below it,
which the first estimate of this budget left out.

.. list-table:: Insertion delay as built, be25 (ns, earliest to latest sink)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Mode
     - Corner
     - core
     - pixel
     - cfg
   * - func_a
     - slow
     - 2.469 to 2.874
     - 2.550 to 2.877
     - 2.553 to 2.632
   * - func_a
     - fast
     - 1.079 to 1.291
     - 1.115 to 1.359
     - 1.084 to 1.124
   * - func_b
     - slow
     - 2.554 to 2.960
     - 2.639 to 2.967
     - 2.638 to 2.717
   * - func_b
     - fast
     - 1.118 to 1.330
     - 1.153 to 1.397
     - 1.124 to 1.164
   * - scan
     - slow
     - 2.534 to 2.939
     - 2.580 to 2.908
     - 2.529 to 2.608
   * - scan
     - fast
     - 1.159 to 1.371
     - 1.140 to 1.384
     - 1.162 to 1.201

Every tree meets the budget in every mode at both corners, the latest sink
at 2.967 ns (pixel, func_b, slow), and the three trees spread over 0.410 ns in
scan at the slow corner (0.244 ns at the fast). Clock nets are routed at twice
the minimum spacing on Metal3 to Metal5, which keeps later routing of signal
nets from adding coupling to them (doc/clocks.rst). Each clock gate
stands at the mean place of its registers, where placement moves it before the
repairs: the placer left gates beside the logic of their enables, up to 1.2 mm
from their registers, and one such gate made a trial layout's core tree
3.199 ns long (runs/be14.rst). The scan branch of the pixel tree takes an
sg13g2_dlygate4sd2_1 and that of the cfg tree an sg13g2_dlygate4sd3_1, which
put both inside the core tree's range in scan.

The cfg tree stays short because its 879 registers stand in one region at the
core root (see `Floorplan`_). On be13 its latest register in func_a was reached through
0.95 ns from clk_core_a to the core test mux (the trunk, the source gate, the
combiner and the test mux), about 0.70 ns through the divider and the cfg test
mux, and about 0.8 ns through a tree that stays inside the region. The tree
step lifts the region while it builds the trees and restores it with the clock
cells inside it, because legalization keeps every cell outside the region that
is not in its group. Before the applied copies became core registers and the
region was added, the cfg tree reached 3.268 ns in func_a and 3.312 ns in
func_b (be12), over five attempts at its buffering and its root (runs/be13.rst
and the records it names). The core tree reaches the south strip through the
clock gap in the inner south row. Without that gap (be11) its branches into the
strip routed round the row, and the tree reached 3.038 ns in func_b and
3.126 ns in scan (runs/core-gap.rst).

Scan
====

Every flop except the clock-mux and divider flops and the spare flops (see
`Spare cells`_) is a scan flop. The flops form
8 chains whose lengths are within 10% of each other. The core, pixel and cfg
trees each shift on clk_scan through a separate test mux. A chain stays in one
tree where it can, and gets a lockup latch (sg13g2_dllrq_1) where it must cross
into another. No chain ends on the first stage of a synchronizer. In test mode
each domain reset comes straight from its port, bypassing its synchronizer, so
that shifting through a synchronizer never resets its domain. scan_en has a
buffer tree of its own, and the scan ports have 40% of the scan period each way.

Spare cells
===========

The layout holds spare cells for a later change in the metal layers only. They
stand in groups spread over the core, and every group holds one cell of each
kind below, with every input tied low and the outputs open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Function
   * - sg13g2_inv_2
     - inverter
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - two-input NAND and NOR
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - AND-OR-invert and OR-AND-invert, a two-input gate and one more input
   * - sg13g2_mux2_1
     - two-input multiplexer
   * - sg13g2_buf_2, sg13g2_buf_8
     - buffers of two strengths
   * - sg13g2_dfrbp_1
     - flop with asynchronous reset

A change in the metal layers can only use a spare that stands near the logic it
changes, so the groups are spread by distance. Every standard cell of a unit
must lie within 150 um, in a straight line, of a group's place, which is the
mean origin of the group's cells. A unit is a top-level instance of obv
(u_fetch, u_linebuf, each g_layer[i].u_scaler, u_pred, u_fifo, u_tap, u_frame,
u_checker, u_lite, u_regs and u_clocks). Its placed logic is every standard cell
whose name begins with the instance name, less tie, fill, decap and antenna
cells. Buffers and gates that the layout steps add carry no unit name and do
not count.

The flow plans the groups at 140 um, which leaves 10 um for legalization. Every
point of a square lies within half its diagonal of the centre, so squares of
140 x 1.414 = 198 um keep their logic within reach of one group. The core of
3,217 x 2,136 um takes 17 x 11 such squares. Each of the 155 squares that hold
unit logic after global placement gets a group on the unit cell nearest the
middle of that logic, so that no group falls on a macro, a halo or the
keep-out. Where an SRAM row cuts a square, the flow adds a group for logic that
is left out of reach, and then it drops the groups whose logic other groups
reach. In the run of doc/spares.rst no group had to be added, 23 were dropped
and 132 remain.

That makes 132 x 9 = 1,188 spare cells, 1.2% of the 98,493 synthesized cells,
against the 1% that is usual. The reach sets the count here, because a group
with fewer kinds would leave a change without the cell it needs. Liberty allows
eight loads a net, so each group has three sg13g2_tielo cells for its 19
inputs. With these 396 tie cells the groups take 0.022 mm2, about 1% of the
cell area and 0.3 points of utilization.

The flop's data and clock inputs are low, and its reset (RESET_B) is held
asserted, so it holds 0 from power-up, takes no clock power and gives a netlist
simulation no unknown value. To use a spare, you disconnect the inputs that the
change needs from the group's tie net and connect them to the new logic. The
names are in doc/spares.rst, which ``make spare-table`` writes from
``final.def`` (``SPARE_DEF`` names another DEF and ``SPARE_RUN`` the run).

Through the flow
----------------

flow/spares.tcl creates the groups after global placement, the scan stitch and
the reset trees, and before the first repair. The spares must come through every
later stage unchanged, and they must stay out of the scan chains:

* The combinational spares, the tie cells and the tie nets are marked
  dont_touch, so that no repair sizes, removes, rebuilds or buffers them.
* The spare flops are not marked, because a dont_touch flop stops the clock
  tree builder. Their clock is tied, so they are no clock sinks and lie on no
  timed path, and no step changes them.
* The spare flops are plain sg13g2_dfrbp_1 cells created after the chains are
  stitched, so no chain passes them. The floorplan check's chain trace, the
  clock report and the clock tree step see them as registers without a clock.
* The netlists written for LVS and for the hand-off views drop only the fill
  cells, so they hold the spares.

On the run of doc/spares.rst every spare and tie cell and every tie net came
through from ``place.def`` to ``final.def`` unchanged.

The proof of ``final.v`` against ``synth.v`` (``make equiv-routed``) needs no
statement for the spares. It leaves the registers of both netlists free rather
than pairing them, and no compared output or register input is reached from a
spare, because no spare output is connected. On the run of doc/spares.rst it
found 21,577 register outputs in ``final.v`` against 21,443 in ``synth.v``, the
132 spare flops and the two lockup latches more, and ended as equivalent.

The floorplan check (spare_reach) measures every unit cell of the placed DEF
against the nearest group and fails when a unit's farthest cell lies more than
150 um away. It prints the farthest cell of each unit, and in the run of
doc/spares.rst the worst is 139.4 um (u_clocks). The generator
tests/cases/floorplan_spare_gap.py writes a copy of the placed DEF without the
10 groups in the north-east corner, east of the north stack, and the check must
fail on that copy:

.. code-block:: text

   python3 tests/cases/floorplan_spare_gap.py build/obv/place.def build/obv/place_spare_gap.def
   FLOORPLAN_DEF=build/obv/floorplan.def PLACED_DEF=build/obv/place_spare_gap.def \
     BUILD_DIR=build/obv THREADS=1 PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
     QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/check_floorplan.tcl

What has been measured
======================

The insertion delay table comes from the routed run be25, and the figures of
the section Floorplan as placed from the runs it names. The rest of this
document has not been measured. The SRAM delays come from the kit's slow-corner
Liberty models, and the setup time and cell delays from its
standard-cell library at 1.08 V and 125 C. The other figures marked as
estimates rest on hand counts. The trial synthesis replaces the cell counts, and
the floorplan, clock tree and IR runs replace the rest.
