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

Skew and insertion as built
---------------------------

The clock report (make clock-report) of the routed run be12 at commit
81e2cca measures every register and SRAM clock pin of each tree from the
block pin, in each mode at the slow and fast corners. The targets are 0.6 ns
of skew and 3.0 ns of insertion. Only the cfg tree misses a target, its
insertion in func_a and func_b at the slow corner. The figures include the 5%
late derate of the block's sign-off. The specification gives the earliest
sinks too.

.. list-table:: Latest sink and skew per tree, be12 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - core
     - pixel
     - cfg
     - across the trees
   * - func_a
     - slow
     - 2.649, skew 0.350
     - 2.512, skew 0.231
     - 3.268, skew 0.195
     -
   * - func_a
     - fast
     - 1.283, skew 0.277
     - 1.151, skew 0.121
     - 1.578, skew 0.159
     -
   * - func_b
     - slow
     - 2.693, skew 0.350
     - 2.538, skew 0.231
     - 3.312, skew 0.195
     -
   * - func_b
     - fast
     - 1.301, skew 0.277
     - 1.161, skew 0.121
     - 1.597, skew 0.159
     -
   * - scan
     - slow
     - 2.803, skew 0.350
     - 2.893, skew 0.231
     - 2.754, skew 0.195
     - 0.440
   * - scan
     - fast
     - 1.400, skew 0.277
     - 1.314, skew 0.121
     - 1.418, skew 0.159
     - 0.296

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
     - frame_go_tag[3:0] and the apply bit frame_go_apply are held and each
       pass their own two-flop synchronizer, and the predictor reads them only
       after the toggle has settled. Block reset.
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

Applying the configuration
--------------------------

The programmed registers are cfg registers, and their applied copies, which
the core reads, are core registers. The apply is decided on the cfg side. The
predictor holds apply_req for two core cycles, u_regs takes it into
apply_seen_q on the next cfg edge, and apply (apply_seen_q with a pending
commit) is high for the one cfg cycle that follows. The core side makes its
load enable as apply and phase_q, where phase_q is a core flop that toggles
on every core edge from the block reset, as the divider does, and so is high
in the core cycle that ends on the falling cfg edge. The clock gates of the
applied copies (u_frame_gate and one u_apply_gate per layer) capture that
enable on that core edge, in the middle of the apply cycle, and the copies take
the programmed values there.

The enable and the programmed values are launched by the cfg edge that starts
the apply cycle and captured one core period later (7.692 ns in func_a,
12.820 ns in func_b). Sign-off times them as ordinary single-cycle paths from
clk_cfg to clk_core, with no multicycle path. No cfg register changes on the
capture edge, so a zero-delay simulation gets the same values whichever clock
it updates first. The copies feed back to the programmed words' reload inputs,
which a configuration reset alone reads, as core-to-cfg paths of one core
period. The bench asserts, on every layer and on the frame registers, that the
applied copies change only at an apply.

MTBF
====

Every synchronizer, the clock muxes' own included, must reach an MTBF of 10^9 hours or more
in func_a, func_b and scan. The MTBF of one first-stage flop is

.. code-block:: text

   MTBF = exp(t_r / tau) / (Tw * f_clk * f_data)

which is the form given in "Metastability and MTBF", section 7.5, under "The Mean Time
Between Failures Formula", where the window Tw is called T0.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Term
     - Meaning
     - Source
   * - t_r
     - time that the first stage may take beyond its nominal clock-to-Q before the next
       stage misses its setup
     - setup slack from the first stage to the second, on the routed database with the
       slow-corner parasitics and the slow library, in the mode's constraints with
       propagated clocks. The slack already takes off the second stage's setup, the first
       stage's clock-to-Q, the wire, the uncertainty and the 5% derate. With three stages
       the slacks of both stage-to-stage paths add.
   * - tau
     - time constant with which the flop leaves a metastable state
     - fitted with ngspice for the first stage's cell
   * - Tw
     - window of data offsets, scaled to a settling time of zero beyond the nominal
       clock-to-Q
     - fitted with ngspice for the first stage's cell
   * - f_clk
     - frequency of the receiving clock
     - the mode's constraints
   * - f_data
     - worst toggle rate at the first stage
     - the sources that the timer finds, as described below

Each bit of a multi-bit synchronizer has a first stage of its own. Every bit is given the
whole toggle rate of its sources, and the failure rates of the bits add, so a Gray pointer
is counted as if all eleven bits could change at once.

Running the table
-----------------

Run ``make mtbf``. It times build/obv/final.odb with build/obv/final_slow.spef, the flow's
routed extraction scaled to sign-off's slow corner, in the three modes, fits the cells that
it finds as first stages, and writes build/mtbf/mtbf_table.rst. Give MTBF_DATABASE and
MTBF_SPEF to take another layout. The fits are kept as build/mtbf/flop_*.json and run again
only when the deck or the fitting script changes.

``make mtbf`` exits with an error in each of these cases:

* a synchronizer is under 10^9 hours in a mode;
* the netlist has a synchronizer without a row in scripts/mtbf/synchronizers.txt, or a row
  names none;
* a register that the scan clock does not reach is neither a synchronizer stage nor listed;
* the sources or the receiving clock that the timer finds differ from the row;
* the slack was estimated without routed parasitics, or it was taken from another database
  or SPEF, or from one that has changed since;
* a fit is missing or fails, or a line of the slack files cannot be read.

Two bad inputs in tests/cases show the first two failures. ``make mtbf
CASE=mtbf_missing_row`` drops the scan-mode row of u_clocks.u_clkmux_pix.u_select_b, and
``make mtbf CASE=mtbf_short_settling`` gives every bit of u_fifo.u_read_sync 3.0 ns of
settling slack in func_a. Both must fail.

Finding the synchronizers
-------------------------

scripts/mtbf/sync_slack.tcl finds the stage registers of every obv_sync instance by their
name (sync_q) and follows each bit from stage to stage through the D pins, so a scan path
between stages is not taken for the data path. The first stage is the one that no other
stage of its instance drives. A synchronizer added through obv_sync therefore appears in the
table without any change to the scripts, and fails it until its rows are added.

The clock muxes' flops are found by their clock as well. In scan mode the scan clock drives
every tree, so the registers that it does not reach are the clock muxes' own. Each of them
must be a stage of a synchronizer or stand in the list with a reason. The two select_b_q
flops, which steer the combiners, are listed so. Each takes run_b on the falling edge of its
own source, and where its reset is released without a synchronizer (in test mode) run_b is
held at 0 by the same reset.

Sources and toggle rates
------------------------

For each first stage the script lists every timed path into D and into RESET_B, with its
start: a port by name, a register by its clock. Starts on the receiving clock are timed
paths and drop out. So does a port that clk_scan receives in scan mode, because the tester
drives every port on clk_scan. What is left are the asynchronous sources. A data source can
leave the first stage metastable through a change of D, and a release source through the
release of RESET_B while D is high.

The list holds, for every synchronizer and mode, the receiving clock and both sets of
sources, and the table fails where the timer finds others. A change in the RTL that moves a
source therefore shows up in review. The toggle rate of each source is bounded from the
netlist alone:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Source
     - Toggle rate
   * - register
     - one change per cycle of its clock
   * - rst_core_n, rst_pix_n, rst_cfg_n
     - one change per cycle of the domain clock (clk_core, clk_pix or clk_cfg of the
       mode). The interface asks for each reset to stay low for two cycles.
   * - rate_ack
     - one change per cycle of clk_pix in the mode
   * - any port in scan mode
     - one change per cycle of clk_scan

The rates of a bit's sources add. These bounds lie far above the real rates (frame_go_tgl
changes once a frame, a reset pin rarely), and they are kept because they need no argument
about the function.

Fitting tau and Tw
------------------

After scan replacement and timing repair, the first stages are sg13g2_sdfrbpq_1 or
sg13g2_sdfrbpq_2, except those of the eight clock-mux synchronizers, which stay
sg13g2_dfrbpq_1. The table asks for a fit of each cell and edge that its first stages need.
The deck scripts/mtbf/flop.sp runs at the slow corner (mos_ss, 1.08 V, 125 C). Clock and
data reach the flop through two sg13g2_buf_1 cells each, and its output is loaded by the D
pin of a second flop of the same cell and 2 fF of wire. scripts/mtbf/fit_flop.py runs each
point in its own folder under build/mtbf/work, with a copy of the kit's .spiceinit and PDK
set to ihp-sg13g2. It proceeds as follows:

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
   that side's share, and Tw is the sum.

Counting the settling time from the nominal clock-to-Q keeps Tw consistent with t_r, which
is a slack from the timing model. The discussion "Metastability resolution" explains why the
window is measured this way rather than taken from the setup and hold times. A change of D
is fitted for both edges, and the worse of the two is used. A release is fitted by sweeping
RESET_B against the clock with D held high (the release edge).

The deck and the script also run at the typical corner (``--corner typical``, mos_tt,
1.20 V, 25 C). There sg13g2_sdfrbpq_1 gives tau = 56.8 ps and Tw = 30.3 ps for the rising
edge, with a nominal clock-to-Q of 194 ps, so the slow corner nearly doubles tau. The table
uses the slow corner only.

Results
-------

The tables below were written by ``make mtbf`` under make signoff in run
signoff-be12 (commit 81e2cca), from its final.odb and final_slow.spef. Every
synchronizer passes with two stages, so none needs a third. Each row gives the
worst bit's settling time, the toggle rate of one bit, and the fit of the edge
that fails most often. MTBF is in hours. The tables are generated; rerun make
mtbf to write them again.

func_a
~~~~~~

==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========
Synchronizer                        Clock       Asynchronous sources              t_r (ns)  Toggle rate  Edge     tau (ps)  Tw (ps)  MTBF (h)
==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========
u_clocks.u_clkmux_core.u_release_a  clk_core_a  rst_cfg_n, rst_core_n, rst_pix_n  6.857     303.0 MHz    release  112.5     39.5     5.1e16
u_clocks.u_clkmux_core.u_release_b  clk_core_b  rst_cfg_n, rst_core_n, rst_pix_n  11.797    303.0 MHz    release  112.5     39.5     9.9e35
u_clocks.u_clkmux_core.u_select_a   clk_core_a  clk_core_b, clk_pix_a             6.850     186.0 MHz    rise     112.5     39.9     8.1e16
u_clocks.u_clkmux_core.u_select_b   clk_core_b  clk_core_a, clk_pix_a             11.790    238.0 MHz    rise     112.5     39.9     1.2e36
u_clocks.u_clkmux_pix.u_release_a   clk_pix_a   rst_cfg_n, rst_core_n, rst_pix_n  8.336     303.0 MHz    release  112.5     39.5     3.2e22
u_clocks.u_clkmux_pix.u_release_b   clk_pix_b   rst_cfg_n, rst_core_n, rst_pix_n  14.285    303.0 MHz    release  112.5     39.5     4.8e45
u_clocks.u_clkmux_pix.u_select_a    clk_pix_a   clk_pix_b                         8.369     65.0 MHz     rise     112.5     39.9     2.0e23
u_clocks.u_clkmux_pix.u_select_b    clk_pix_b   clk_pix_a                         14.318    108.0 MHz    rise     112.5     39.9     1.9e46
u_clocks.u_blk_core                 clk_core_a  rst_cfg_n, rst_core_n, rst_pix_n  6.768     303.0 MHz    release  105.0     51.1     1.4e18
u_clocks.u_blk_pix                  clk_pix_a   rst_cfg_n, rst_core_n, rst_pix_n  8.262     303.0 MHz    release  105.0     51.1     2.5e24
u_clocks.u_blk_cfg                  clk_cfg     rst_cfg_n, rst_core_n, rst_pix_n  14.112    303.0 MHz    release  105.0     51.1     6.6e48
u_clocks.u_core_reset               clk_core_a  rst_core_n                        5.588     130.0 MHz    fall     105.9     63.7     2.1e13
u_clocks.u_pix_reset                clk_pix_a   rst_pix_n                         8.235     108.0 MHz    fall     105.9     63.7     2.1e24
u_clocks.u_cfg_reset                clk_cfg     rst_cfg_n                         14.133    65.0 MHz     fall     105.9     63.7     8.9e48
u_fifo.u_write_sync                 clk_pix_a   clk_core_a                        8.159     130.0 MHz    fall     105.9     63.7     1.2e23
u_fifo.u_read_sync                  clk_core_a  clk_pix_a                         6.436     108.0 MHz    fall     105.9     63.7     3.6e16
u_pred.u_go_sync                    clk_core_a  clk_pix_a                         6.755     108.0 MHz    fall     105.9     63.7     1.5e18
u_pred.u_tag_sync                   clk_core_a  clk_pix_a                         6.675     108.0 MHz    fall     105.9     63.7     2.7e17
u_pred.u_apply_sync                 clk_core_a  clk_pix_a                         6.739     108.0 MHz    fall     105.9     63.7     1.3e18
u_pred.u_abort_sync                 clk_core_a  clk_pix_a                         6.762     108.0 MHz    fall     105.9     63.7     1.6e18
u_frame.u_sync_rate_prog            clk_pix_a   clk_cfg                           7.852     65.0 MHz     fall     105.9     63.7     9.6e22
u_frame.u_sync_commit               clk_pix_a   clk_cfg                           8.221     65.0 MHz     fall     105.9     63.7     3.1e24
u_frame.u_sync_core_idle            clk_pix_a   clk_core_a                        8.285     130.0 MHz    fall     105.9     63.7     2.8e24
u_frame.u_sync_rate_ack             clk_pix_a   rate_ack                          7.315     108.0 MHz    fall     105.9     63.7     3.6e20
u_regs.u_status_sync                clk_cfg     clk_pix_a                         14.129    108.0 MHz    fall     105.9     63.7     2.3e48
u_regs.u_bridge.u_pix_state         clk_cfg     clk_pix_a                         14.179    108.0 MHz    fall     105.9     63.7     8.2e48
u_regs.u_bridge.u_req_sync          clk_pix_a   clk_cfg                           8.231     65.0 MHz     fall     105.9     63.7     3.4e24
u_regs.u_bridge.u_ack_sync          clk_cfg     clk_pix_a                         14.196    108.0 MHz    fall     105.9     63.7     9.7e48
==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========

func_b
~~~~~~

==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========
Synchronizer                        Clock       Asynchronous sources              t_r (ns)  Toggle rate  Edge     tau (ps)  Tw (ps)  MTBF (h)
==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========
u_clocks.u_clkmux_core.u_release_a  clk_core_a  rst_cfg_n, rst_core_n, rst_pix_n  6.857     182.0 MHz    release  112.5     39.5     8.6e16
u_clocks.u_clkmux_core.u_release_b  clk_core_b  rst_cfg_n, rst_core_n, rst_pix_n  11.797    182.0 MHz    release  112.5     39.5     1.7e36
u_clocks.u_clkmux_core.u_select_a   clk_core_a  clk_core_b, clk_pix_b             6.850     143.0 MHz    rise     112.5     39.9     1.0e17
u_clocks.u_clkmux_core.u_select_b   clk_core_b  clk_core_a, clk_pix_b             11.790    195.0 MHz    rise     112.5     39.9     1.5e36
u_clocks.u_clkmux_pix.u_release_a   clk_pix_a   rst_cfg_n, rst_core_n, rst_pix_n  8.336     182.0 MHz    release  112.5     39.5     5.3e22
u_clocks.u_clkmux_pix.u_release_b   clk_pix_b   rst_cfg_n, rst_core_n, rst_pix_n  14.285    182.0 MHz    release  112.5     39.5     7.9e45
u_clocks.u_clkmux_pix.u_select_a    clk_pix_a   clk_pix_b                         8.369     65.0 MHz     rise     112.5     39.9     2.0e23
u_clocks.u_clkmux_pix.u_select_b    clk_pix_b   clk_pix_a                         14.318    108.0 MHz    rise     112.5     39.9     1.9e46
u_clocks.u_blk_core                 clk_core_b  rst_cfg_n, rst_core_n, rst_pix_n  11.741    182.0 MHz    release  105.0     51.1     1.4e39
u_clocks.u_blk_pix                  clk_pix_b   rst_cfg_n, rst_core_n, rst_pix_n  14.205    182.0 MHz    release  105.0     51.1     2.7e49
u_clocks.u_blk_cfg                  clk_cfg     rst_cfg_n, rst_core_n, rst_pix_n  24.061    182.0 MHz    release  105.0     51.1     2.6e90
u_clocks.u_core_reset               clk_core_b  rst_core_n                        10.561    78.0 MHz     fall     105.9     63.7     1.4e34
u_clocks.u_pix_reset                clk_pix_b   rst_pix_n                         14.178    65.0 MHz     fall     105.9     63.7     1.4e49
u_clocks.u_cfg_reset                clk_cfg     rst_cfg_n                         24.082    39.0 MHz     fall     105.9     63.7     1.5e90
u_fifo.u_write_sync                 clk_pix_b   clk_core_b                        14.102    78.0 MHz     fall     105.9     63.7     7.5e47
u_fifo.u_read_sync                  clk_core_b  clk_pix_b                         11.409    65.0 MHz     fall     105.9     63.7     2.4e37
u_pred.u_go_sync                    clk_core_b  clk_pix_b                         11.728    65.0 MHz     fall     105.9     63.7     1.0e39
u_pred.u_tag_sync                   clk_core_b  clk_pix_b                         11.648    65.0 MHz     fall     105.9     63.7     1.8e38
u_pred.u_apply_sync                 clk_core_b  clk_pix_b                         11.712    65.0 MHz     fall     105.9     63.7     8.8e38
u_pred.u_abort_sync                 clk_core_b  clk_pix_b                         11.735    65.0 MHz     fall     105.9     63.7     1.1e39
u_frame.u_sync_rate_prog            clk_pix_b   clk_cfg                           13.795    39.0 MHz     fall     105.9     63.7     6.1e47
u_frame.u_sync_commit               clk_pix_b   clk_cfg                           14.164    39.0 MHz     fall     105.9     63.7     2.0e49
u_frame.u_sync_core_idle            clk_pix_b   clk_core_b                        14.228    78.0 MHz     fall     105.9     63.7     1.8e49
u_frame.u_sync_rate_ack             clk_pix_b   rate_ack                          13.258    65.0 MHz     fall     105.9     63.7     2.3e45
u_regs.u_status_sync                clk_cfg     clk_pix_b                         24.078    65.0 MHz     fall     105.9     63.7     3.9e89
u_regs.u_bridge.u_pix_state         clk_cfg     clk_pix_b                         24.128    65.0 MHz     fall     105.9     63.7     1.4e90
u_regs.u_bridge.u_req_sync          clk_pix_b   clk_cfg                           14.174    39.0 MHz     fall     105.9     63.7     2.2e49
u_regs.u_bridge.u_ack_sync          clk_cfg     clk_pix_b                         24.145    65.0 MHz     fall     105.9     63.7     1.6e90
==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========

scan
~~~~

==================================  ==========  ======================================================  ========  ===========  =======  ========  =======  =================
Synchronizer                        Clock       Asynchronous sources                                    t_r (ns)  Toggle rate  Edge     tau (ps)  Tw (ps)  MTBF (h)
==================================  ==========  ======================================================  ========  ===========  =======  ========  =======  =================
u_clocks.u_clkmux_core.u_release_a  clk_core_a  rst_cfg_n, rst_core_n, rst_pix_n                        6.857     75.0 MHz     release  112.5     39.5     2.1e17
u_clocks.u_clkmux_core.u_release_b  clk_core_b  rst_cfg_n, rst_core_n, rst_pix_n                        11.797    75.0 MHz     release  112.5     39.5     4.0e36
u_clocks.u_clkmux_core.u_select_a   clk_core_a  clk_core_b, clk_scan, rst_cfg_n, rst_core_n, rst_pix_n  6.850     178.0 MHz    rise     112.5     39.9     8.3e16
u_clocks.u_clkmux_core.u_select_b   clk_core_b  clk_core_a, clk_scan, rst_cfg_n, rst_core_n, rst_pix_n  11.790    230.0 MHz    rise     112.5     39.9     1.3e36
u_clocks.u_clkmux_pix.u_release_a   clk_pix_a   rst_cfg_n, rst_core_n, rst_pix_n                        8.336     75.0 MHz     release  112.5     39.5     1.3e23
u_clocks.u_clkmux_pix.u_release_b   clk_pix_b   rst_cfg_n, rst_core_n, rst_pix_n                        14.285    75.0 MHz     release  112.5     39.5     1.9e46
u_clocks.u_clkmux_pix.u_select_a    clk_pix_a   clk_pix_b, clk_scan, rst_cfg_n, rst_core_n, rst_pix_n   8.369     165.0 MHz    rise     112.5     39.9     7.9e22
u_clocks.u_clkmux_pix.u_select_b    clk_pix_b   clk_pix_a, clk_scan, rst_cfg_n, rst_core_n, rst_pix_n   14.318    208.0 MHz    rise     112.5     39.9     9.6e45
u_clocks.u_blk_core                 clk_scan    none                                                    38.106                                             timed on clk_scan
u_clocks.u_blk_pix                  clk_scan    none                                                    38.083                                             timed on clk_scan
u_clocks.u_blk_cfg                  clk_scan    none                                                    37.990                                             timed on clk_scan
u_clocks.u_core_reset               clk_scan    none                                                    36.926                                             timed on clk_scan
u_clocks.u_pix_reset                clk_scan    none                                                    38.056                                             timed on clk_scan
u_clocks.u_cfg_reset                clk_scan    none                                                    38.011                                             timed on clk_scan
u_fifo.u_write_sync                 clk_scan    none                                                    37.980                                             timed on clk_scan
u_fifo.u_read_sync                  clk_scan    none                                                    37.774                                             timed on clk_scan
u_pred.u_go_sync                    clk_scan    none                                                    38.093                                             timed on clk_scan
u_pred.u_tag_sync                   clk_scan    none                                                    38.013                                             timed on clk_scan
u_pred.u_apply_sync                 clk_scan    none                                                    38.077                                             timed on clk_scan
u_pred.u_abort_sync                 clk_scan    none                                                    38.100                                             timed on clk_scan
u_frame.u_sync_rate_prog            clk_scan    none                                                    37.673                                             timed on clk_scan
u_frame.u_sync_commit               clk_scan    none                                                    38.042                                             timed on clk_scan
u_frame.u_sync_core_idle            clk_scan    none                                                    38.106                                             timed on clk_scan
u_frame.u_sync_rate_ack             clk_scan    none                                                    37.136                                             timed on clk_scan
u_regs.u_status_sync                clk_scan    none                                                    38.007                                             timed on clk_scan
u_regs.u_bridge.u_pix_state         clk_scan    none                                                    38.057                                             timed on clk_scan
u_regs.u_bridge.u_req_sync          clk_scan    none                                                    38.052                                             timed on clk_scan
u_regs.u_bridge.u_ack_sync          clk_scan    none                                                    38.074                                             timed on clk_scan
==================================  ==========  ======================================================  ========  ===========  =======  ========  =======  =================

Flop constants
~~~~~~~~~~~~~~

================  =======  ========  =======  ===============  ======  ==============  =================
Cell              Edge     tau (ps)  Tw (ps)  Clock-to-Q (ps)  Points  Offsets (s)     Residual rms (ps)
================  =======  ========  =======  ===============  ======  ==============  =================
sg13g2_dfrbpq_1   fall     104.2     69.8     262.7            8       3e-16 to 1e-12  0.93
sg13g2_dfrbpq_1   release  112.5     39.5     269.2            7       1e-16 to 1e-13  1.10
sg13g2_dfrbpq_1   rise     112.5     39.9     269.2            7       1e-16 to 1e-13  1.06
sg13g2_sdfrbpq_1  fall     105.9     63.7     314.8            7       3e-16 to 3e-13  0.92
sg13g2_sdfrbpq_1  release  105.0     51.1     311.7            7       3e-16 to 3e-13  0.74
sg13g2_sdfrbpq_1  rise     105.4     49.9     311.7            8       1e-16 to 3e-13  1.04
================  =======  ========  =======  ===============  ======  ==============  =================
