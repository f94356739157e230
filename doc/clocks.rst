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
     - frame_go_tag[3:0] is held, not synchronized. Block reset.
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
clk_core. A held payload (frame_go_tag and the bridge's address and data) is
stable from before its toggle changes until the far side has taken it. The SDC
bounds each such path with a maximum delay of one period of the receiving
clock, which is shorter than the toggle's path through two synchronizer flops.
The Gray pointer paths are bounded by one period of the sending clock, so that
no more than one bit is in flight. The tap and fault ports are synchronous to
clk_pix, and the AXI4 ports to clk_core. They need no synchronizer.

MTBF method
===========

Each synchronizer must reach an MTBF of 10^9 hours or more. It is computed as

.. code-block:: text

   MTBF = exp(t_r / tau) / (T0 * f_clk * f_data)

which is the form given in "Metastability and MTBF", section 7.5, under "The
Mean Time Between Failures Formula". Each term is taken from the design or
fitted for the kit's flop.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Term
     - Meaning
     - Source
   * - t_r
     - settling time left to the first stage before the second samples it
     - setup slack of the path from the first stage to the second in the
       routed database, slow corner, each functional mode. For three stages
       the slacks of both stage-to-stage paths add.
   * - tau
     - time constant with which the flop leaves a metastable state
     - fitted from ngspice
   * - T0
     - width of the data window that starts a metastable event
     - fitted from ngspice
   * - f_clk
     - frequency of the receiving clock
     - the clock table in the specification, each functional mode
   * - f_data
     - worst toggle rate at the synchronizer input
     - the table below

A multi-bit synchronizer such as a Gray pointer counts as one, with the toggle
rates of its bits added.

Fitting tau and T0
------------------

#. Build an ngspice deck for each flop cell that appears as a first stage,
   from the kit's cell netlist and its MOS models at the slow corner (1.08 V,
   125 C). After scan insertion that is a scan flop (sg13g2_sdfrbp_1), except
   in the clock-mux synchronizers, which stay plain flops. Load the output with
   the second stage's D pin and the routed wire, and use the clock and data
   slews of the routed design.
#. Move the data edge against the clock edge and bisect towards the offset at
   which the output resolves either way, down to offsets of about 1 fs.
   Record the clock-to-Q delay against the offset from that balance point.
#. In the metastable range the delay grows with the logarithm of the inverse
   offset. Fit tau as the slope of the delay against ln of the offset, over the
   range where that relation is straight.
#. Fit T0 from the same data as the window of offsets for which the output
   settles more than t later than the timing model's clock-to-Q, which shrinks
   as T0 exp(-t / tau). Counting t from the model's clock-to-Q keeps the fit
   consistent with t_r, which is a slack from the same timing model. The
   discussion "Metastability resolution" explains why the window is measured
   this way rather than taken from the setup and hold times.
#. Fit both data edges and keep the pair that gives the lower MTBF.

Toggle rates
------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Crossing
     - f_data
     - Bound
   * - FIFO write pointer
     - 130 MHz in A, 78 MHz in B
     - one increment per core cycle
   * - FIFO read pointer
     - 108 MHz in A, 65 MHz in B
     - one increment per pixel cycle
   * - rate_prog, commit_pending
     - 32.5 MHz in A, 19.5 MHz in B
     - one AXI4-Lite write every two cfg cycles
   * - region access bridge
     - 32.5 MHz in A, 19.5 MHz in B
     - one access every two cfg cycles, far above the real round trip
   * - clock-mux selects, frame_go, abort, core_idle, rate_ack, rate status
     - 64.0 kHz in A, 48.4 kHz in B
     - one change per line, for signals that change a few times per frame
   * - block reset, domain resets, pixel reset state
     - 1 MHz
     - one change per microsecond at a reset pin, far above any use

The thread "Metastability resolution" also notes that the formula assumes
unrelated clocks. For a source that may be correlated with the receiving clock
(rate_ack and the resets come from chip logic), the bound above is kept and the
result is read as an estimate.

Status
------

The MTBF table is not produced yet, because it needs routed settling slack and
no routed database exists. scripts/mtbf_table.tcl will produce it. The script
writes and runs the ngspice decks, fits tau and T0, reads each synchronizer's
settling slack from the routed timing report in func_a and func_b, and writes
one row per synchronizer with its crossing, t_r, f_clk, f_data and MTBF. The
table will then be added to these notes, and any synchronizer under 10^9 hours
gets a third stage.
