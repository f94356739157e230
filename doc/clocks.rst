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
     - a leaf of the cfg tree, through an even chain of inverters to the south pin
     - clk_scan

Both glitch-free muxes take rate_applied as their select, and both select A
after the block reset. Each source has a synchronizer and a clock gate. The
select, combined with the other source's enable, passes through two flops on
that source's clock and drives its obv_clock_gate (sg13g2_slgcp_1). A gate opens
only after its clock has seen the other gate's enable go low, so at most
one gate is open at a time. The two gated clocks are combined in an
obv_clock_mux whose select moves only while both gates are closed. The test
muxes are clock muxes too: obv_clock_mux_root for the core and pixel trees and
obv_clock_mux for the cfg tree.

Every clock edge must reach the mux outputs with the same delay whether it
rises or falls, since the duty cycle there is half the period of a 50% source
(see Switching). A clock mux is therefore built from two levels of NAND2
cells rather than a mux2 cell, which passes the rising edge 40 to 50 ps ahead
of the falling one at the slow corner. Each edge then meets one rising and one
falling arc. The clock gate ahead of the combining mux passes the falling edge
about 29 ps early, and obv_clock_mux_root mirrors it with a weak output level,
whose falling arc at the load of a tree's root buffer is the slower one. How
much it mirrors grows with that load, the root buffer and the wire to it,
which the tree builder places anew in every layout. The first and the last
ECO round therefore time each root net on the extracted wires, with the ports
driven as the gate-level mode-switch run's delays assume, and give its root
buffer the size (sg13g2_buf_8 or sg13g2_buf_16), and its input up to three
load cells (sg13g2_antennanp) on free sites within the box of the net's pins,
that leave the least distortion at both corners on the mux outputs and, for
the cfg root, on clk_cfg_out; the last round changes a root only where that
gains 1 ps, since the net is routed again. The trunks from the clock pins and
the chain to clk_cfg_out are strong inverters in even numbers for the same
reason. The flow keeps the mux cells at the sizes that the RTL gives them.

On be25 the core and cfg roots take an sg13g2_buf_8 and the pixel root an
sg13g2_buf_16, none with a load cell. The distortion that remains, from the
routed delays (make clock-duty; positive lengthens the high phase and
shortens the low phase):

.. list-table:: Duty-cycle distortion at the mux outputs and clk_cfg_out, be25 (ps)
   :header-rows: 1

   * - Corner
     - clk_core
     - clk_pix
     - clk_cfg
     - clk_cfg_out
   * - slow
     - -3.6
     - +2.7
     - -5.1
     - +20.6
   * - fast
     - -3.0
     - -0.6
     - +1.4
     - +13.6

Most of the distortion on clk_cfg_out comes from the cfg tree's own buffers
between its root and the leaf that clk_cfg_out hangs on, which the tree
builder chooses. runs/be23.rst gives the stages that set it and make
clock-duty writes the table for a layout.

Every clock net, from the pins through the muxes and trees to the registers,
is routed with twice the minimum spacing on Metal3, Metal4 and Metal5 (a
non-default rule that the global route stage gives the nets that the tree
step marked as clock nets). No other wire runs on the track beside a clock
wire on those layers, so the coupling of a tree changes little when the ECO
rounds route signal nets again around it: on be25 the rounds grew 55 clock
nets by more than 1 fF, the largest by 4.2 fF.

The divider flop and the clock-mux flops are on the block reset, synchronized on
the clock that drives each of them. None of them is a scan flop. clk_cfg_out
branches from the cfg clock after its test mux, and the ``lite_`` port budgets
count from its pin.

Skew and insertion as built
---------------------------

The clock report (make clock-report) of the routed run be25 measures every
register and SRAM clock pin of each tree from the block pin, in each mode at
the slow and fast corners, on the parasitics that sign-off uses there (the
kit's extraction with its capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one). The targets are 0.6 ns of skew and 3.0 ns of insertion.
Every tree meets both targets in every mode at both corners; the latest
sink is the pixel tree's at 2.967 ns in func_b at the slow corner
(u_checker.g_region[27].u_region.crc[31]). The figures include the 5% late
derate of the block's sign-off. The specification gives the earliest sinks
too.

.. list-table:: Latest sink and skew per tree, be25 (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - core
     - pixel
     - cfg
     - across the trees
   * - func_a
     - slow
     - 2.874, skew 0.405
     - 2.877, skew 0.327
     - 2.632, skew 0.079
     -
   * - func_a
     - fast
     - 1.291, skew 0.212
     - 1.359, skew 0.244
     - 1.124, skew 0.040
     -
   * - func_b
     - slow
     - 2.960, skew 0.405
     - 2.967, skew 0.327
     - 2.717, skew 0.079
     -
   * - func_b
     - fast
     - 1.330, skew 0.212
     - 1.397, skew 0.244
     - 1.164, skew 0.040
     -
   * - scan
     - slow
     - 2.939, skew 0.405
     - 2.908, skew 0.327
     - 2.608, skew 0.079
     - 0.410
   * - scan
     - fast
     - 1.371, skew 0.212
     - 1.384, skew 0.244
     - 1.201, skew 0.040
     - 0.244

Switching
---------

When rate_applied changes, the old source's gate closes within about three of
its periods, and the new source's gate opens within about three of its
periods after that. The mux output stays low in between, for at most about:

* clk_core: 3 x 7.692 ns + 3 x 12.820 ns = 61.5 ns
* clk_pix: 3 x 9.259 ns + 3 x 15.384 ns = 73.9 ns

Each pulse at the output is a whole pulse of one source, less the distortion
of the clock path above. No pulse is therefore shorter than half the faster
period, less that distortion (3.85 ns on clk_core, 4.63 ns on clk_pix),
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
the programmed values there. In test mode clk_scan drives the core and cfg
trees alike, so the apply lasts one core cycle, in which phase_q may be low.
The load enable is therefore apply and (phase_q or test_mode), so that
every apply loads in test mode.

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

The tables below were written by ``make signoff-mtbf`` on the layout of run
be13 at commit f845559, which signoff-be13 rebuilt identically, from its
final.odb and final_slow.spef. Every
synchronizer passes with two stages, so none needs a third. Each row gives the
worst bit's settling time, the toggle rate of one bit, and the fit of the edge
that fails most often. MTBF is in hours. The tables are generated; rerun make
mtbf to write them again.

func_a
~~~~~~

==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========
Synchronizer                        Clock       Asynchronous sources              t_r (ns)  Toggle rate  Edge     tau (ps)  Tw (ps)  MTBF (h)
==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========
u_clocks.u_clkmux_core.u_release_a  clk_core_a  rst_cfg_n, rst_core_n, rst_pix_n  6.803     303.0 MHz    release  112.5     39.5     3.2e16
u_clocks.u_clkmux_core.u_release_b  clk_core_b  rst_cfg_n, rst_core_n, rst_pix_n  11.739    303.0 MHz    release  112.5     39.5     5.9e35
u_clocks.u_clkmux_core.u_select_a   clk_core_a  clk_core_b, clk_pix_a             6.775     186.0 MHz    rise     111.2     44.9     7.4e16
u_clocks.u_clkmux_core.u_select_b   clk_core_b  clk_core_a, clk_pix_a             11.781    238.0 MHz    rise     112.5     39.9     1.1e36
u_clocks.u_clkmux_pix.u_release_a   clk_pix_a   rst_cfg_n, rst_core_n, rst_pix_n  8.326     303.0 MHz    release  112.2     41.9     3.5e22
u_clocks.u_clkmux_pix.u_release_b   clk_pix_b   rst_cfg_n, rst_core_n, rst_pix_n  14.288    303.0 MHz    release  112.5     39.5     4.9e45
u_clocks.u_clkmux_pix.u_select_a    clk_pix_a   clk_pix_b                         8.327     65.0 MHz     rise     111.2     44.9     2.9e23
u_clocks.u_clkmux_pix.u_select_b    clk_pix_b   clk_pix_a                         14.245    108.0 MHz    rise     111.2     44.9     3.8e46
u_clocks.u_blk_core                 clk_core_a  rst_cfg_n, rst_core_n, rst_pix_n  6.664     303.0 MHz    release  105.0     51.1     5.1e17
u_clocks.u_blk_pix                  clk_pix_a   rst_cfg_n, rst_core_n, rst_pix_n  8.132     303.0 MHz    release  105.0     51.1     7.3e23
u_clocks.u_blk_cfg                  clk_cfg     rst_cfg_n, rst_core_n, rst_pix_n  14.101    303.0 MHz    release  105.0     51.1     6.0e48
u_clocks.u_core_reset               clk_core_a  rst_core_n                        6.714     130.0 MHz    fall     105.9     63.7     8.6e17
u_clocks.u_pix_reset                clk_pix_a   rst_pix_n                         8.184     108.0 MHz    fall     105.9     63.7     1.3e24
u_clocks.u_cfg_reset                clk_cfg     rst_cfg_n                         14.231    65.0 MHz     fall     105.9     63.7     2.2e49
u_fifo.u_write_sync                 clk_pix_a   clk_core_a                        8.118     130.0 MHz    fall     105.9     63.7     1.4e23
u_fifo.u_read_sync                  clk_core_a  clk_pix_a                         5.982     108.0 MHz    fall     105.9     63.7     1.0e15
u_pred.u_go_sync                    clk_core_a  clk_pix_a                         6.176     108.0 MHz    fall     105.9     63.7     6.4e15
u_pred.u_tag_sync                   clk_core_a  clk_pix_a                         6.685     108.0 MHz    fall     105.9     63.7     2.3e17
u_pred.u_apply_sync                 clk_core_a  clk_pix_a                         6.751     108.0 MHz    fall     105.9     63.7     1.5e18
u_pred.u_abort_sync                 clk_core_a  clk_pix_a                         6.687     108.0 MHz    fall     105.9     63.7     8.0e17
u_frame.u_sync_rate_prog            clk_pix_a   clk_cfg                           8.225     65.0 MHz     fall     105.9     63.7     3.2e24
u_frame.u_sync_commit               clk_pix_a   clk_cfg                           8.253     65.0 MHz     fall     105.9     63.7     4.2e24
u_frame.u_sync_core_idle            clk_pix_a   clk_core_a                        8.242     130.0 MHz    fall     105.9     63.7     1.9e24
u_frame.u_sync_rate_ack             clk_pix_a   rate_ack                          8.272     108.0 MHz    fall     105.9     63.7     3.0e24
u_regs.u_status_sync                clk_cfg     clk_pix_a                         14.104    108.0 MHz    fall     105.9     63.7     2.0e48
u_regs.u_bridge.u_pix_state         clk_cfg     clk_pix_a                         14.154    108.0 MHz    fall     105.9     63.7     6.5e48
u_regs.u_bridge.u_req_sync          clk_pix_a   clk_cfg                           7.615     65.0 MHz     fall     105.9     63.7     1.0e22
u_regs.u_bridge.u_ack_sync          clk_cfg     clk_pix_a                         14.200    108.0 MHz    fall     105.9     63.7     1.0e49
==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========

func_b
~~~~~~

==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========
Synchronizer                        Clock       Asynchronous sources              t_r (ns)  Toggle rate  Edge     tau (ps)  Tw (ps)  MTBF (h)
==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========
u_clocks.u_clkmux_core.u_release_a  clk_core_a  rst_cfg_n, rst_core_n, rst_pix_n  6.803     182.0 MHz    release  112.5     39.5     5.3e16
u_clocks.u_clkmux_core.u_release_b  clk_core_b  rst_cfg_n, rst_core_n, rst_pix_n  11.739    182.0 MHz    release  112.5     39.5     9.9e35
u_clocks.u_clkmux_core.u_select_a   clk_core_a  clk_core_b, clk_pix_b             6.775     143.0 MHz    rise     111.2     44.9     9.6e16
u_clocks.u_clkmux_core.u_select_b   clk_core_b  clk_core_a, clk_pix_b             11.781    195.0 MHz    rise     112.5     39.9     1.4e36
u_clocks.u_clkmux_pix.u_release_a   clk_pix_a   rst_cfg_n, rst_core_n, rst_pix_n  8.326     182.0 MHz    release  112.2     41.9     5.8e22
u_clocks.u_clkmux_pix.u_release_b   clk_pix_b   rst_cfg_n, rst_core_n, rst_pix_n  14.288    182.0 MHz    release  112.5     39.5     8.1e45
u_clocks.u_clkmux_pix.u_select_a    clk_pix_a   clk_pix_b                         8.327     65.0 MHz     rise     111.2     44.9     2.9e23
u_clocks.u_clkmux_pix.u_select_b    clk_pix_b   clk_pix_a                         14.245    108.0 MHz    rise     111.2     44.9     3.8e46
u_clocks.u_blk_core                 clk_core_b  rst_cfg_n, rst_core_n, rst_pix_n  11.637    182.0 MHz    release  105.0     51.1     5.3e38
u_clocks.u_blk_pix                  clk_pix_b   rst_cfg_n, rst_core_n, rst_pix_n  14.075    182.0 MHz    release  105.0     51.1     7.7e48
u_clocks.u_blk_cfg                  clk_cfg     rst_cfg_n, rst_core_n, rst_pix_n  24.050    182.0 MHz    release  105.0     51.1     2.4e90
u_clocks.u_core_reset               clk_core_b  rst_core_n                        11.687    78.0 MHz     fall     105.9     63.7     5.8e38
u_clocks.u_pix_reset                clk_pix_b   rst_pix_n                         14.127    65.0 MHz     fall     105.9     63.7     8.4e48
u_clocks.u_cfg_reset                clk_cfg     rst_cfg_n                         24.180    39.0 MHz     fall     105.9     63.7     3.8e90
u_fifo.u_write_sync                 clk_pix_b   clk_core_b                        14.061    78.0 MHz     fall     105.9     63.7     8.7e47
u_fifo.u_read_sync                  clk_core_b  clk_pix_b                         10.955    65.0 MHz     fall     105.9     63.7     6.8e35
u_pred.u_go_sync                    clk_core_b  clk_pix_b                         11.149    65.0 MHz     fall     105.9     63.7     4.3e36
u_pred.u_tag_sync                   clk_core_b  clk_pix_b                         11.658    65.0 MHz     fall     105.9     63.7     1.5e38
u_pred.u_apply_sync                 clk_core_b  clk_pix_b                         11.724    65.0 MHz     fall     105.9     63.7     9.9e38
u_pred.u_abort_sync                 clk_core_b  clk_pix_b                         11.660    65.0 MHz     fall     105.9     63.7     5.4e38
u_frame.u_sync_rate_prog            clk_pix_b   clk_cfg                           14.168    39.0 MHz     fall     105.9     63.7     2.1e49
u_frame.u_sync_commit               clk_pix_b   clk_cfg                           14.196    39.0 MHz     fall     105.9     63.7     2.7e49
u_frame.u_sync_core_idle            clk_pix_b   clk_core_b                        14.185    78.0 MHz     fall     105.9     63.7     1.2e49
u_frame.u_sync_rate_ack             clk_pix_b   rate_ack                          14.215    65.0 MHz     fall     105.9     63.7     1.9e49
u_regs.u_status_sync                clk_cfg     clk_pix_b                         24.053    65.0 MHz     fall     105.9     63.7     3.3e89
u_regs.u_bridge.u_pix_state         clk_cfg     clk_pix_b                         24.103    65.0 MHz     fall     105.9     63.7     1.1e90
u_regs.u_bridge.u_req_sync          clk_pix_b   clk_cfg                           13.558    39.0 MHz     fall     105.9     63.7     6.5e46
u_regs.u_bridge.u_ack_sync          clk_cfg     clk_pix_b                         24.149    65.0 MHz     fall     105.9     63.7     1.7e90
==================================  ==========  ================================  ========  ===========  =======  ========  =======  ========

scan
~~~~

==================================  ==========  ======================================================  ========  ===========  =======  ========  =======  =================
Synchronizer                        Clock       Asynchronous sources                                    t_r (ns)  Toggle rate  Edge     tau (ps)  Tw (ps)  MTBF (h)
==================================  ==========  ======================================================  ========  ===========  =======  ========  =======  =================
u_clocks.u_clkmux_core.u_release_a  clk_core_a  rst_cfg_n, rst_core_n, rst_pix_n                        6.803     75.0 MHz     release  112.5     39.5     1.3e17
u_clocks.u_clkmux_core.u_release_b  clk_core_b  rst_cfg_n, rst_core_n, rst_pix_n                        11.739    75.0 MHz     release  112.5     39.5     2.4e36
u_clocks.u_clkmux_core.u_select_a   clk_core_a  clk_core_b, clk_scan, rst_cfg_n, rst_core_n, rst_pix_n  6.775     178.0 MHz    release  112.2     41.9     6.2e16
u_clocks.u_clkmux_core.u_select_b   clk_core_b  clk_core_a, clk_scan, rst_cfg_n, rst_core_n, rst_pix_n  11.781    230.0 MHz    rise     112.5     39.9     1.2e36
u_clocks.u_clkmux_pix.u_release_a   clk_pix_a   rst_cfg_n, rst_core_n, rst_pix_n                        8.326     75.0 MHz     release  112.2     41.9     1.4e23
u_clocks.u_clkmux_pix.u_release_b   clk_pix_b   rst_cfg_n, rst_core_n, rst_pix_n                        14.288    75.0 MHz     release  112.5     39.5     2.0e46
u_clocks.u_clkmux_pix.u_select_a    clk_pix_a   clk_pix_b, clk_scan, rst_cfg_n, rst_core_n, rst_pix_n   8.327     165.0 MHz    release  112.2     41.9     8.5e22
u_clocks.u_clkmux_pix.u_select_b    clk_pix_b   clk_pix_a, clk_scan, rst_cfg_n, rst_core_n, rst_pix_n   14.245    208.0 MHz    release  112.2     41.9     1.2e46
u_clocks.u_blk_core                 clk_scan    none                                                    38.002                                             timed on clk_scan
u_clocks.u_blk_pix                  clk_scan    none                                                    37.953                                             timed on clk_scan
u_clocks.u_blk_cfg                  clk_scan    none                                                    37.979                                             timed on clk_scan
u_clocks.u_core_reset               clk_scan    none                                                    38.052                                             timed on clk_scan
u_clocks.u_pix_reset                clk_scan    none                                                    38.004                                             timed on clk_scan
u_clocks.u_cfg_reset                clk_scan    none                                                    38.109                                             timed on clk_scan
u_fifo.u_write_sync                 clk_scan    none                                                    37.939                                             timed on clk_scan
u_fifo.u_read_sync                  clk_scan    none                                                    37.320                                             timed on clk_scan
u_pred.u_go_sync                    clk_scan    none                                                    37.514                                             timed on clk_scan
u_pred.u_tag_sync                   clk_scan    none                                                    38.023                                             timed on clk_scan
u_pred.u_apply_sync                 clk_scan    none                                                    38.089                                             timed on clk_scan
u_pred.u_abort_sync                 clk_scan    none                                                    38.025                                             timed on clk_scan
u_frame.u_sync_rate_prog            clk_scan    none                                                    38.045                                             timed on clk_scan
u_frame.u_sync_commit               clk_scan    none                                                    38.074                                             timed on clk_scan
u_frame.u_sync_core_idle            clk_scan    none                                                    38.063                                             timed on clk_scan
u_frame.u_sync_rate_ack             clk_scan    none                                                    38.093                                             timed on clk_scan
u_regs.u_status_sync                clk_scan    none                                                    37.982                                             timed on clk_scan
u_regs.u_bridge.u_pix_state         clk_scan    none                                                    38.032                                             timed on clk_scan
u_regs.u_bridge.u_req_sync          clk_scan    none                                                    37.436                                             timed on clk_scan
u_regs.u_bridge.u_ack_sync          clk_scan    none                                                    38.077                                             timed on clk_scan
==================================  ==========  ======================================================  ========  ===========  =======  ========  =======  =================

Flop constants
~~~~~~~~~~~~~~

================  =======  ========  =======  ===============  ======  ==============  =================
Cell              Edge     tau (ps)  Tw (ps)  Clock-to-Q (ps)  Points  Offsets (s)     Residual rms (ps)
================  =======  ========  =======  ===============  ======  ==============  =================
sg13g2_dfrbpq_1   fall     104.2     69.8     262.7            8       3e-16 to 1e-12  0.93
sg13g2_dfrbpq_1   release  112.5     39.5     269.2            7       1e-16 to 1e-13  1.10
sg13g2_dfrbpq_1   rise     112.5     39.9     269.2            7       1e-16 to 1e-13  1.06
sg13g2_dfrbpq_2   fall     105.9     68.0     272.0            8       3e-16 to 1e-12  0.93
sg13g2_dfrbpq_2   release  112.2     41.9     278.5            7       1e-16 to 1e-13  1.09
sg13g2_dfrbpq_2   rise     111.2     44.9     278.5            8       1e-16 to 3e-13  0.90
sg13g2_sdfrbpq_1  fall     105.9     63.7     314.8            7       3e-16 to 3e-13  0.92
sg13g2_sdfrbpq_1  release  105.0     51.1     311.7            7       3e-16 to 3e-13  0.74
sg13g2_sdfrbpq_1  rise     105.4     49.9     311.7            8       1e-16 to 3e-13  1.04
================  =======  ========  =======  ===============  ======  ==============  =================
