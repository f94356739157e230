============================
Clock and synchronizer notes
============================

The block runs on three functional clocks built inside obv_clocks from its
clock pins. clk_core and clk_pix each come from a pair of sources through a
glitch-free mux, and clk_cfg is clk_core divided by two. A test mux on each of
the three selects clk_scan when test_mode is 1. The periods, uncertainties,
modes and insertion budgets are in the specification.

Clock structure
===============

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Net
     - Built from
     - With test_mode 1
   * - clk_core
     - glitch-free mux of clk_core_a and clk_core_b, then a test mux
     - clk_scan
   * - clk_pix
     - glitch-free mux of clk_pix_a and clk_pix_b, then a test mux
     - clk_scan
   * - clk_cfg
     - divide-by-two flop on clk_core, then a test mux
     - clk_scan
   * - clk_cfg_out
     - clk_cfg after its test mux, buffered to the south pin
     - clk_scan

Both glitch-free muxes take rate_applied as their select, and both select A
after the block reset. Each source has a synchronizer and a clock gate. The
select, combined with the other source's enable, passes through two flops on
that source's clock and drives its obv_clock_gate (sg13g2_slgcp_1). A gate opens
only after its clock has seen the other gate's enable go low, so at most
one gate is open at a time. The two gated clocks are combined in an
obv_clock_mux (sg13g2_mux2_2) whose select moves only while both gates are
closed. The test muxes are obv_clock_mux instances too.

The divider flop and the clock-mux flops are on the block reset, synchronized on
the clock that drives each of them. None of them is a scan flop. clk_cfg_out
branches from the cfg clock after its test mux, and the ``lite_`` port budgets
count from its pin.

Switching
---------

When rate_applied changes, the old source's gate closes within about three of
its periods, and the new source's gate opens within about three of its
periods after that. The mux output stays low in between, for at most about:

* clk_core: 3 x 7.692 ns + 3 x 12.820 ns = 61.5 ns
* clk_pix: 3 x 9.259 ns + 3 x 15.384 ns = 73.9 ns

Each pulse at the output is a whole pulse of one source. No pulse is therefore
shorter than half the faster period (3.85 ns on clk_core, 4.63 ns on clk_pix),
which the mode-switch run (``+test=rate_switch``) checks on a reduced raster.
clk_cfg and clk_cfg_out stop with clk_core and stretch one phase.

Resets
------

The block reset is asserted while rst_cfg_n, rst_core_n and rst_pix_n are all
asserted. It asserts asynchronously and is released through a synchronizer on
each clock it serves. Each domain reset (core_rst_n, pix_rst_n, cfg_rst_n)
passes through a two-flop synchronizer on its domain clock for both assertion
and release, so that it never clears a flop in the setup window of state that
survives it. The block reset clears those synchronizer flops asynchronously,
which makes all domain resets assert at once at power-on. In test mode each
reset output comes straight from its port.

Synchronizers
=============

Each synchronizer is an obv_sync instance with two stages, or three where the
MTBF table asks for them. Its stage registers are named sync_q, which is how
the MTBF script finds them.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 28

   * - Crossing
     - Signals
     - Into
     - Notes
   * - clock-mux selects
     - rate_applied with the other source's enable, one synchronizer per source
     - clk_core_a, clk_core_b, clk_pix_a, clk_pix_b
     - block reset synchronized on the same source, no scan
   * - block reset release
     - the block reset
     - each source clock, clk_core, clk_pix, clk_cfg
     - gives blk_core_rst_n, blk_pix_rst_n, blk_cfg_rst_n and the mux and
       divider resets
   * - domain resets
     - rst_core_n, rst_pix_n, rst_cfg_n
     - its domain clock
     - assertion and release, cleared by the block reset
   * - FIFO write pointer
     - Gray pointer, core to pixel
     - clk_pix
     - block reset
   * - FIFO read pointer
     - Gray pointer, pixel to core
     - clk_core
     - block reset
   * - frame start and abort
     - frame_go_tgl and abort_tgl, pixel to core
     - clk_core
     - frame_go_tag[3:0] is held and passes its own two-flop synchronizer, and the
       predictor reads it only after the toggle has settled. Block reset.
   * - core state
     - core_idle, core to pixel
     - clk_pix
     - level
   * - programmed rate and commit
     - rate_prog and commit_pending, cfg to pixel
     - clk_pix
     - levels
   * - chip acknowledge
     - rate_ack, port to pixel
     - clk_pix
     - level, asynchronous at the pin
   * - region access bridge
     - request toggle cfg to pixel, acknowledge toggle pixel to cfg
     - clk_pix, clk_cfg
     - address, write data and read data are held. Toggles and payload on the
       block reset.
   * - pixel reset state
     - pixel domain reset, pixel to cfg
     - clk_cfg
     - ends a bridge access with SLVERR while the pixel domain is in reset
   * - rate status
     - rate_applied and the switching state, pixel to cfg
     - clk_cfg
     - STATUS.RATE_APPLIED and STATUS.SWITCHING

rate_prog passes as a level. obv_frame acts on it only when commit_pending is
set. When CTRL is written before COMMIT, the two writes are separate accesses
several cfg cycles apart, and rate_prog has settled before commit_pending
arrives.

Paths without a synchronizer
----------------------------

Paths between clk_core and clk_cfg are timed, because clk_cfg is divided from
clk_core. A held payload (the bridge's address and data) is
stable from before its toggle changes until the far side has taken it. The SDC
bounds each such path with a maximum delay of one period of the receiving
clock, which is shorter than the toggle's path through two synchronizer flops.
The Gray pointer paths are bounded by one period of the sending clock, so that
no more than one bit is in flight. The tap and fault ports are synchronous to
clk_pix, and the AXI4 ports to clk_core. They need no synchronizer.

MTBF method
===========

Each synchronizer must reach an MTBF of 10^9 hours or more in both functional modes. It is
computed as

.. code-block:: text

   MTBF = exp(t_r / tau) / (T0 * f_clk * f_data)

which is the form given in "Metastability and MTBF", section 7.5, under "The Mean Time
Between Failures Formula". tau and T0 are fitted for the first stage's cell with ngspice, and
the other terms come from the design.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Term
     - Meaning
     - Source
   * - t_r
     - time that the first stage may take beyond its nominal clock-to-Q before the second
       stage misses its setup
     - setup slack of the path from the first stage to the second, slow corner, each
       functional mode. The slack already takes off the period, the second stage's setup,
       the first stage's clock-to-Q, the wire and the clock uncertainty. For three stages
       the slacks of both stage-to-stage paths add.
   * - tau
     - time constant with which the flop leaves a metastable state
     - fitted from ngspice
   * - T0
     - window of data offsets, scaled to a settling time of zero beyond the nominal
       clock-to-Q
     - fitted from ngspice
   * - f_clk
     - frequency of the receiving clock
     - the clock table in the specification, each functional mode
   * - f_data
     - worst toggle rate at the synchronizer input
     - the toggle bounds below

A multi-bit synchronizer counts as one, with the toggle rates of the bits that can change
together added. Its worst bit gives t_r.

Running the table
-----------------

``make mtbf`` fits the flop constants, reads the settling slack of every synchronizer from
the placed database in func_a and func_b, and writes the table to build/mtbf/mtbf_table.rst.
It exits with an error if any synchronizer is below 10^9 hours or lacks a slack figure or a
fit. The fits are kept in build/mtbf/flop_*.json and are only rerun when the deck or the
fitting script changes.

The slack comes from a file that scripts/mtbf/sync_slack.tcl writes for one mode. Each line
holds the instance, the mode and the slack in ns, separated by spaces, and ``#`` starts a
comment:

.. code-block:: text

   u_fifo.u_read_sync func_a 6.727

The script finds the stage registers by their name (sync_q) and follows the chain through
the D pins, so a scan path between stages is not mistaken for the data path. To take the
slack from a routed design, give the database and its parasitics:

.. code-block:: text

   make mtbf MTBF_DATABASE=build/obv/route.odb MTBF_SPEF=build/obv/route.spef

Fitting tau and T0
------------------

After scan replacement every synchronizer's first stage is an sg13g2_sdfrbpq_1, except the
eight clock-mux synchronizers, which are left as sg13g2_dfrbpq_1 (the placed database has
86 of the first and 16 of the second). Both cells are fitted at the slow corner (mos_ss,
1.08 V, 125 C) with the deck scripts/mtbf/flop.sp. Clock and data reach the flop through two
sg13g2_buf_1 cells each, and its output is loaded by the D pin of a second flop of the same
cell and 2 fF of wire. scripts/mtbf/fit_flop.py runs each point in its own folder under
build/mtbf/work, with a copy of the kit's .spiceinit and PDK set to ihp-sg13g2. It proceeds
as follows:

#. Measure the nominal clock-to-Q with the data edge about 700 ps ahead of the clock, from
   the clock's 50% point to Q's 50% point.
#. Bisect the data edge towards the balance point, where the flop tips the other way, until
   the bracket is below 0.01 fs or the outcome stops being monotonic in the offset.
#. Sweep the data offset from that point from 0.1 fs to 32 ps, two points a decade, on both
   sides. On the capturing side the clock-to-Q is recorded. On both sides the time at which
   the master latch's storage node leaves the band between a quarter and three quarters of
   the supply is recorded as well.
#. Fit ``tc2q = t_a - tau * ln(dt)`` to the capturing side. End points are dropped while
   any residual is over 2 ps, because the curve bends over to the nominal clock-to-Q far from
   the balance point. The fit fails with fewer than five points or an R2 under 0.99.
#. Compute the window. The capturing side alone gives ``exp((t_a - t_cq) / tau)``, with
   t_cq the nominal clock-to-Q. The master latch resolves on the other side with the same
   tau, so the difference between the two sides' resolution times at equal offsets gives
   that side's share, and T0 is the sum.

Counting the settling time from the nominal clock-to-Q keeps T0 consistent with t_r, which is
a slack from the timing model. The simulated clock-to-Q of sg13g2_sdfrbpq_1 (312 ps) agrees
with the 0.31 ns that the placed timing gives the same cell. The discussion "Metastability
resolution" explains why the window is measured this way rather than taken from the setup
and hold times.

A data synchronizer is fitted for both data edges. The reset release synchronizers
(u_release_a, u_release_b and u_blk_*) have D tied high, and the event that can leave their
first stage metastable is the release of RESET_B. They are fitted by sweeping RESET_B
against the clock with D high (the release edge). The table keeps the lowest MTBF among the
edges that apply.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 14 10 12 12

   * - Cell
     - Edge
     - tau (ps)
     - T0 (ps)
     - Nominal clock-to-Q (ps)
     - Points
     - Offsets (s)
     - Residual rms (ps)
   * - sg13g2_sdfrbpq_1
     - rise
     - 105.4
     - 49.9
     - 311.7
     - 8
     - 1e-16 to 3e-13
     - 1.04
   * - sg13g2_sdfrbpq_1
     - fall
     - 105.9
     - 63.7
     - 314.8
     - 7
     - 3e-16 to 3e-13
     - 0.92
   * - sg13g2_sdfrbpq_1
     - release
     - 105.0
     - 51.1
     - 311.7
     - 7
     - 3e-16 to 3e-13
     - 0.74
   * - sg13g2_dfrbpq_1
     - rise
     - 112.5
     - 39.9
     - 269.2
     - 7
     - 1e-16 to 1e-13
     - 1.06
   * - sg13g2_dfrbpq_1
     - fall
     - 104.2
     - 69.8
     - 262.7
     - 8
     - 3e-16 to 1e-12
     - 0.93
   * - sg13g2_dfrbpq_1
     - release
     - 112.5
     - 39.5
     - 269.2
     - 7
     - 1e-16 to 1e-13
     - 1.10

The deck and the script also run at the typical corner (``--corner typical``, mos_tt,
1.20 V, 25 C). There sg13g2_sdfrbpq_1 gives tau = 56.8 ps and T0 = 30.3 ps for the rising
edge, with a nominal clock-to-Q of 194 ps, so the slow corner nearly doubles tau. The table
uses the slow corner only. The typical fits of the other edges and of sg13g2_dfrbpq_1 have
not been run.

Toggle rates
------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Bound
     - Mode A
     - Mode B
     - Basis
   * - line
     - 64.0 kHz
     - 48.4 kHz
     - one change per line (1,688 pixel clocks in A, 1,344 in B). These signals change a
       few times per frame at most, so the bound holds with a wide margin.
   * - register
     - 32.5 MHz
     - 19.5 MHz
     - one change per AXI4-Lite write, and a write takes at least two cfg cycles
   * - core
     - 130 MHz
     - 78 MHz
     - one Gray bit per FIFO write, at most one write per core cycle
   * - pixel
     - 108 MHz
     - 65 MHz
     - one Gray bit per FIFO read, at most one read per pixel cycle
   * - reset
     - 1 MHz
     - 1 MHz
     - one change per microsecond at a reset pin, far above any use

Every obv_sync instance in the RTL is listed below. The clock-mux synchronizers run on their
own source, which is present in both modes, so a source's select flops see the same clock in
A and in B. The table script reads the same list from scripts/mtbf/synchronizers.txt and
fails if the timing run finds a synchronizer that the list lacks. A bound of "line x 4"
counts the four tag bits that can change at one frame_go.

.. list-table::
   :header-rows: 1
   :widths: 32 22 14 14 8 10

   * - Instance
     - Signal
     - Clock in A
     - Clock in B
     - Stages
     - Bound
   * - u_clocks.u_clkmux_core.u_release_a
     - ``blk_rst_n``
     - clk_core_a
     - clk_core_a
     - 2
     - reset
   * - u_clocks.u_clkmux_core.u_release_b
     - ``blk_rst_n``
     - clk_core_b
     - clk_core_b
     - 2
     - reset
   * - u_clocks.u_clkmux_core.u_select_a
     - ``rate_applied || run_b``
     - clk_core_a
     - clk_core_a
     - 2
     - line
   * - u_clocks.u_clkmux_core.u_select_b
     - ``rate_applied && stop_a``
     - clk_core_b
     - clk_core_b
     - 2
     - line
   * - u_clocks.u_clkmux_pix.u_release_a
     - ``blk_rst_n``
     - clk_pix_a
     - clk_pix_a
     - 2
     - reset
   * - u_clocks.u_clkmux_pix.u_release_b
     - ``blk_rst_n``
     - clk_pix_b
     - clk_pix_b
     - 2
     - reset
   * - u_clocks.u_clkmux_pix.u_select_a
     - ``rate_applied || run_b``
     - clk_pix_a
     - clk_pix_a
     - 2
     - line
   * - u_clocks.u_clkmux_pix.u_select_b
     - ``rate_applied && stop_a``
     - clk_pix_b
     - clk_pix_b
     - 2
     - line
   * - u_clocks.u_blk_core
     - ``blk_rst_n``
     - clk_core
     - clk_core
     - 2
     - reset
   * - u_clocks.u_blk_pix
     - ``blk_rst_n``
     - clk_pix
     - clk_pix
     - 2
     - reset
   * - u_clocks.u_blk_cfg
     - ``blk_rst_n``
     - clk_cfg
     - clk_cfg
     - 2
     - reset
   * - u_clocks.u_core_reset
     - ``rst_core_n``
     - clk_core
     - clk_core
     - 2
     - reset
   * - u_clocks.u_pix_reset
     - ``rst_pix_n``
     - clk_pix
     - clk_pix
     - 2
     - reset
   * - u_clocks.u_cfg_reset
     - ``rst_cfg_n``
     - clk_cfg
     - clk_cfg
     - 2
     - reset
   * - u_fifo.u_write_sync
     - ``write_gray[10:0]``
     - clk_pix
     - clk_pix
     - 2
     - core
   * - u_fifo.u_read_sync
     - ``read_gray[10:0]``
     - clk_core
     - clk_core
     - 2
     - pixel
   * - u_pred.u_go_sync
     - ``frame_go_tgl``
     - clk_core
     - clk_core
     - 2
     - line
   * - u_pred.u_tag_sync
     - ``frame_go_tag[3:0]``
     - clk_core
     - clk_core
     - 2
     - line x 4
   * - u_pred.u_abort_sync
     - ``abort_tgl``
     - clk_core
     - clk_core
     - 2
     - line
   * - u_frame.u_sync_rate_prog
     - ``rate_prog``
     - clk_pix
     - clk_pix
     - 2
     - register
   * - u_frame.u_sync_commit
     - ``commit_pending``
     - clk_pix
     - clk_pix
     - 2
     - register
   * - u_frame.u_sync_core_idle
     - ``core_idle``
     - clk_pix
     - clk_pix
     - 2
     - line
   * - u_frame.u_sync_rate_ack
     - ``rate_ack``
     - clk_pix
     - clk_pix
     - 2
     - line
   * - u_regs.u_status_sync
     - ``switching, rate_applied``
     - clk_cfg
     - clk_cfg
     - 2
     - line x 2
   * - u_regs.u_bridge.u_pix_state
     - ``pix_up_q``
     - clk_cfg
     - clk_cfg
     - 2
     - reset
   * - u_regs.u_bridge.u_req_sync
     - ``req_tgl_q``
     - clk_pix
     - clk_pix
     - 2
     - register
   * - u_regs.u_bridge.u_ack_sync
     - ``ack_tgl_q``
     - clk_cfg
     - clk_cfg
     - 2
     - register

Results
-------

The table below is an estimate. Its settling slack comes from the placed database, with
wires estimated from placement and ideal clocks, because no routed database exists yet.
Rerun ``make mtbf`` on the routed design to replace it. MTBF is rounded down to a power of
ten.

.. list-table::
   :header-rows: 1

   * - Instance
     - Stages
     - t_r A (ns)
     - MTBF A (h)
     - t_r B (ns)
     - MTBF B (h)
   * - u_clocks.u_clkmux_core.u_release_a
     - 2
     - 7.01
     - 10^19
     - 7.01
     - 10^19
   * - u_clocks.u_clkmux_core.u_release_b
     - 2
     - 11.98
     - 10^39
     - 11.98
     - 10^39
   * - u_clocks.u_clkmux_core.u_select_a
     - 2
     - 7.00
     - 10^20
     - 7.00
     - 10^21
   * - u_clocks.u_clkmux_core.u_select_b
     - 2
     - 11.98
     - 10^40
     - 11.98
     - 10^40
   * - u_clocks.u_clkmux_pix.u_release_a
     - 2
     - 8.52
     - 10^25
     - 8.52
     - 10^25
   * - u_clocks.u_clkmux_pix.u_release_b
     - 2
     - 14.46
     - 10^48
     - 14.46
     - 10^48
   * - u_clocks.u_clkmux_pix.u_select_a
     - 2
     - 8.53
     - 10^26
     - 8.53
     - 10^27
   * - u_clocks.u_clkmux_pix.u_select_b
     - 2
     - 14.46
     - 10^50
     - 14.46
     - 10^50
   * - u_clocks.u_blk_core
     - 2
     - 6.79
     - 10^20
     - 11.76
     - 10^41
   * - u_clocks.u_blk_pix
     - 2
     - 8.07
     - 10^26
     - 14.01
     - 10^50
   * - u_clocks.u_blk_cfg
     - 2
     - 12.32
     - 10^43
     - 22.27
     - 10^85
   * - u_clocks.u_core_reset
     - 2
     - 5.24
     - 10^14
     - 10.21
     - 10^34
   * - u_clocks.u_pix_reset
     - 2
     - 8.27
     - 10^26
     - 14.21
     - 10^51
   * - u_clocks.u_cfg_reset
     - 2
     - 14.24
     - 10^51
     - 24.19
     - 10^92
   * - u_fifo.u_write_sync
     - 2
     - 8.22
     - 10^24
     - 14.16
     - 10^48
   * - u_fifo.u_read_sync
     - 2
     - 6.73
     - 10^18
     - 11.70
     - 10^38
   * - u_pred.u_go_sync
     - 2
     - 6.69
     - 10^21
     - 11.66
     - 10^41
   * - u_pred.u_tag_sync
     - 2
     - 6.71
     - 10^20
     - 11.69
     - 10^41
   * - u_pred.u_abort_sync
     - 2
     - 6.56
     - 10^20
     - 11.54
     - 10^41
   * - u_frame.u_sync_rate_prog
     - 2
     - 8.15
     - 10^24
     - 14.09
     - 10^49
   * - u_frame.u_sync_commit
     - 2
     - 8.24
     - 10^24
     - 14.18
     - 10^49
   * - u_frame.u_sync_core_idle
     - 2
     - 8.28
     - 10^27
     - 14.22
     - 10^52
   * - u_frame.u_sync_rate_ack
     - 2
     - 8.27
     - 10^27
     - 14.22
     - 10^52
   * - u_regs.u_status_sync
     - 2
     - 14.20
     - 10^51
     - 24.15
     - 10^93
   * - u_regs.u_bridge.u_pix_state
     - 2
     - 14.21
     - 10^51
     - 24.16
     - 10^92
   * - u_regs.u_bridge.u_req_sync
     - 2
     - 8.30
     - 10^25
     - 14.24
     - 10^49
   * - u_regs.u_bridge.u_ack_sync
     - 2
     - 14.20
     - 10^49
     - 24.15
     - 10^90

Every synchronizer passes with two stages, so none needs a third. The lowest figures are:

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 16 14 14

   * - Instance
     - Mode
     - t_r (ns)
     - f_data
     - Edge
     - MTBF (h)
   * - u_clocks.u_core_reset
     - A
     - 5.24
     - 1 MHz
     - fall
     - 10^14
   * - u_fifo.u_read_sync
     - A
     - 6.73
     - 108 MHz
     - fall
     - 10^18
   * - u_clocks.u_clkmux_core.u_release_a
     - A, B
     - 7.01
     - 1 MHz
     - release
     - 10^19

u_core_reset has the least settling time because placement put its second stage about
430 um from the first, which costs about 1.5 ns of wire and buffers. It still clears
10^9 hours by five orders of magnitude. Keep the stages of a synchronizer next to each other
in placement to avoid losing that margin in later runs.

Special cases
-------------

In mode A, rate_applied is launched on clk_pix, which is then clk_pix_a itself. Its path into
u_clkmux_pix.u_select_a is timed as a synchronous path (setup and hold on clk_pix_a), so
that crossing cannot go metastable while it meets timing. The same holds for
u_clkmux_pix.u_select_b in mode B. Their rows are kept as a bound.

The formula assumes that data and clock are unrelated, as the discussion "Metastability
resolution" points out. rate_ack and the port resets come from chip logic whose clock may be
related to the receiving one. For them the bound above is kept and the result is read as an
estimate.
