=================
Integration notes
=================

The chip holds two instances of ``obv``, one per display head. Each is a flat
hard macro of about 3.24 x 2.16 mm (estimate) with 14 SRAMs inside and a hole
for the chip's process and temperature monitor. Both instances are identical and
take the same clock sources. Each has separate resets, rate handshake, AXI4 read
port, scanout tap and AXI4-Lite port. The ports, registers, port budgets and
reset behaviour are in the interface specification, and the floorplan and clock
budgets in the specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 28

   * - Pin
     - Source at the chip
     - Frequency
     - Used
   * - clk_core_a
     - core A pad
     - 130 MHz
     - mode A
   * - clk_core_b
     - core B pad
     - 78 MHz
     - mode B
   * - clk_pix_a
     - pixel A from the board
     - 108 MHz
     - mode A
   * - clk_pix_b
     - pixel B from the board
     - 65 MHz
     - mode B
   * - clk_scan
     - scan pad
     - 25 MHz
     - test_mode 1

All five pins are on the north edge, the core pins above the gap in the north
SRAM stack and the others farther east. The selected pair must run whenever
the block is out of reset, and all four sources while a switch is in progress.
The old pair may stop once rate_ack equals the new rate_applied and it has run
for three periods of its slower clock since rate_applied changed (interface
specification, section Rate switch).
The pixel sources are asynchronous to the core sources. The block's Liberty
views give the earliest and latest insertion delay of each clock pin per mode
and corner. The port budgets count from neither. They count from a register
near the mean clock arrival, which the clock arrival views name per mode and
corner with its early and late arrival from the pin
(``clock/obv_MODE_CORNER.txt``, section Hand-off views). Balance the chip's
registers that face the block to that arrival behind the clock's arrival at
the block pin.

Each clock pin drives only the first inverters of its trunks, and from commit
65f1aa6 on the flow fixes them beside the pin (16 to 32 um away on the trial
layout be15), so that a view's lumped pin capacitance gives the chip's driver
the delay that the block's routed net gives it. In release 1.4 (be14) the
core pins' nets still run 207 um down the gap in the north SRAM stack: there
the chip's driver into clk_core_b, timed on the view, is about 11 ps slower
than into the routed net, and the view is that much optimistic in input setup
and pessimistic in input hold against clk_core_b (10 ps on axi_rdata in
func_b; 4 ps against clk_core_a in func_a).

Rate switch
===========

rate_applied tells the chip which pair of sources the block uses (0 for A, 1 for
B), and rate_ack is the chip's answer. The interface specification gives the
whole switch sequence (section Rate switch). At the chip top it comes down to
these duties:

* Synchronize rate_applied into the chip's clock control. When it changes, move
  the clock of the AXI interconnect port for this instance to the core source
  that it names, and the compositor's output stage for this head to the
  matching pixel source.
* Set rate_ack equal to rate_applied only after both of those clocks run on the
  new sources. Drive it from a flop. It may be asynchronous to all block
  clocks.
* Keep sending a raster with tap_vsync on the new pixel clock, because the
  block starts its first frame in the new mode at a rising edge of tap_vsync.
* Start the chip's clocks for this head on the A sources after power-on, with
  rate_ack at 0, because rate_applied comes out of the block reset at 0.
* Stop the old sources, if at all, only as the section Clocks allows.

During a switch, from the change of rate_applied until rate_ack equals it, you
may assume that the block issues no AR, is owed no read data and ignores the
tap inputs. The interconnect can therefore change the port's clock without
draining it. The block waits as long as the chip takes.

AXI4-Lite and clk_cfg_out
=========================

The AXI4-Lite slave runs on clk_cfg, half the selected core clock, and the
block forwards that clock on clk_cfg_out at the south edge. In test mode
clk_cfg_out carries clk_scan. Clock the chip's AXI4-Lite master for this
instance from clk_cfg_out, so that both sides stop and restart together across
a rate switch. The ``lite_`` budgets count from clk_cfg_out at its pin.

Each Liberty view has an arc to clk_cfg_out from the clock pin that drives it:
clk_core_a in func_a, clk_core_b in func_b (a ``rising_edge`` arc through the
divider) and clk_scan in scan (a combinational arc through the cfg test mux).
Put a generated clock on the instance's clk_cfg_out pin, with the
instance's clock pin of the arc as its source, divided by two in the
functional modes and by one in scan, and propagate it. Its latency then follows the arc at every corner, and the
``lite_`` budgets go on that clock.

In scan mode too, clk_cfg_out is a clock for your master and not an output for
the tester to sample. The block's scan constraints make it a generated clock of
clk_scan at the pin, and the ``lite_`` budgets are 40% of the scan period each
way (16.0 ns), counted from its edge at the pin as in the functional modes.
Time the AXI4-Lite interface in scan with the same budgets on the generated
clock at the instance's clk_cfg_out pin. Because that clock is not divided in
scan, these paths need no multicycle.

Cross from the chip's own bus clock into clk_cfg_out with an asynchronous
bridge. A fixed-ratio bridge will fail, because clk_cfg_out changes frequency
at every switch and stops for a few source periods while the muxes change over.

Resets
======

rst_cfg_n, rst_core_n and rst_pix_n are active low and asynchronous at the pins.

At power-on, assert all three together. Only then is the block reset asserted,
which sets up the clock muxes, the divider, the applied rate, the FIFO pointers
and the handshake state that the domain resets leave alone. Later you may
assert each reset alone. While one reset is held low, change the other two one
at a time, the release first and at least 13 ns before the assertion, so that
the block reset is never pulsed by accident. The interface specification gives
the pulse widths, the power-on sequence, this rule and what each reset does
(section Resets).

Asserting all three together later restarts the block as at power-on. The
applied rate then returns to A at once, and in mode B the block's clocks and
clk_cfg_out can show a short pulse. Keep the chip's AXI4-Lite master in reset
for such a restart, and return the chip's clocks for this head to A. The block
reset also clears the count of read beats that the block is owed and drops
axi_arvalid, so the block does not expect beats of a burst issued before it.
Reset this instance's AXI4 interconnect port together with the block reset, or
assert the block reset only while no read burst is outstanding and no address
waits for axi_arready.

Ports and scanout
=================

The block was timed with each input driven by sg13g2_buf_4 and each output
loaded with 20 fF. Drive each input from a cell at least that strong placed
near the pin, and keep each output's load, wire included, at or below 20 fF.
Otherwise you must time those ports again with the block's Liberty views.

The compositor must follow the scanout rules of the interface specification
(section Scanout tap). They give the block time to prefetch at the start of
each frame and to fill one source line for every output line. The tap ports
must be synchronous to the pixel source that rate_applied names, and the AXI4
ports to the core source.

The scan ports (test_mode, scan_en, scan_in, scan_out) are on the north edge and
are timed against clk_scan.

Asynchronous inputs
===================

The resets and rate_ack enter two-flop synchronizers, and scan_in carries no
data outside scan. The block bounds these inputs with ``set_max_delay
-ignore_clock_latency`` and cuts their hold, and you must constrain them at the
chip in the same way:

.. list-table::
   :header-rows: 1
   :widths: 24 10 30 24 12

   * - Ports
     - Mode
     - Input delay
     - Bound
     - Block slack, slow (ns)
   * - rst_cfg_n, rst_core_n, rst_pix_n, rate_ack, scan_in
     - func_a
     - 0.0 ns on the chip clock of the port (core for rst_cfg_n, rst_core_n
       and scan_in, pixel for rst_pix_n and rate_ack)
     - 7.692 ns from each port to its own synchronizer and, for the resets,
       to the block-reset pins of the release synchronizers
     - 4.343 (scan_in), 4.617 (rst_pix_n), be14
   * - the same
     - func_b
     - the same
     - 12.820 ns to the same pins
     - 9.471 (scan_in), 9.745 (rst_pix_n), be14
   * - rst_cfg_n, rst_core_n, rst_pix_n
     - scan
     - 2.0 ns after clk_scan reaches the block's registers (see below), 0.0 ns
       minimum
     - 7.692 ns from the scan clock to the four functional clocks
     - 0.259 (rst_pix_n), be14

Cut hold on the same paths with ``set_false_path -hold`` (from the ports in
func_a and func_b, from the scan clock to the functional clocks in scan). The
interface specification names every pin that each bound ends at (Timed ends
of the resets and rate_ack). The
SDC views hold the same lines. The bound leaves out the clock trees at both
ends, so it limits the wire from the chip's register to the block's
synchronizer. The Liberty views give these ports setup arcs without the
block's clock insertion (see Hand-off views), so the bound at the chip gives
the block's own figure. Timed as ordinary synchronous inputs, the ports read
pessimistic by the insertion of the capturing register.

In scan the resets also reach the clock-mux flops, which keep their functional
sources. Their budget counts 2.0 ns from the arrival of clk_scan at a register
near the mean arrival (the ``-reference_pin`` of the scan SDC view), and the
bound drops the latency of the clock that the budget counts from. Give the
budget as a time after the clk_scan edge at the block pin, that is 2.0 ns plus
the late arrival that the clock arrival view of scan gives: 4.698 ns at the slow
corner and 3.179 ns at the fast one on be12.
Written as 2.0 ns against a clock with latency, the bound reads the resets
optimistic by that arrival.

Power and layers
================

The supplies are VDD and VSS. The block's supply pins are its TopMetal1 straps,
which run north to south. The chip's TopMetal2 straps run east to west across
them and connect at the crossings. The block's grid stops at the edge of the
keep-out.

The IR analysis feeds the block at those crossings, and its share of the drop
is 2.0% per rail. The feed that the analysis will use is one VDD and one VSS
TopMetal2 strap every 100 um over the whole block. This pitch is an assumption
until the IR run confirms the 2.0% with it, and the chip must feed at least that
densely. The chip's grid may drop at most 1.0% from its bumps to the block's
pins.

Inside the block, signals use Metal1 to Metal5 and the grid uses Metal5 and
TopMetal1. TopMetal2 over the block belongs to the chip, for power and signals.

Monitor keep-out
================

The keep-out is a 300 x 300 um square centred 550 um west of the east core edge
and at 45% of the core height. It holds no cells and no wires of the block on
any layer, and the LEF leaves it free of obstructions. Place the process and
temperature monitor there. Its wires and its supply must reach it on TopMetal2,
the only layer the chip has over the block. The exact coordinates are in the
LEF once the outline is frozen.

Hand-off views
==============

``make views`` builds every view from the routed database of the block
(``final.odb`` and ``final.gds`` of the final stage) into ``build/obv/views``.
It prints its run time and the files with their sizes when it ends. On the
current layout the views take about three and a half minutes on four threads,
most of it in the Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - File
     - Contents
     - Variants
   * - ``obv.gds``
     - the block's layout with the SRAMs merged
     - one
   * - ``obv.lef``
     - outline, pins with antenna data, obstructions on Metal1 to TopMetal1,
       keep-out open
     - one
   * - ``obv.v``
     - Verilog after scan insertion and routing, SRAMs as instances, without
       supply pins or fill cells
     - one
   * - ``spef/obv_CORNER.spef``
     - parasitics of the routed block
     - slow, typical, fast
   * - ``lib/obv_MODE_CORNER.lib``
     - timing at the block's pins, clock insertion delays and the arc to
       clk_cfg_out included, asynchronous inputs without insertion in their
       setup arcs
     - func_a, func_b and scan at each corner
   * - ``clock/obv_MODE_CORNER.txt``
     - for each clock whose port budgets count from a register near the mean
       arrival: the clock, its pin, the early and late arrival in ns from a
       sharp edge at the pin, and the register pin
     - func_a, func_b and scan at each corner
   * - ``sdc/obv_MODE.sdc``
     - the block's constraints as signed off
     - func_a, func_b and scan

The corners are the kit's ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``, with the SRAM views of the same voltage (the fast SRAM
view is characterized at -55 C).

Each Liberty view is written in a session of its own with only its corner
loaded. With several corners loaded, the fast view would carry the slow
clock-to-output and hide hold misses at the chip. The views are written from a
copy of the mode's constraints without ``set_driving_cell``, because the model
would otherwise count the block's assumed driver into every arc. Time the pins
with your own drivers and loads.

In func_a and func_b the timing model alone has no arc to clk_cfg_out, because
the constraints make the divider's output a clock from the cfg test mux on, and
no data path reaches the port. The same session therefore deletes clk_cfg and
clk_cfg_out, puts an output delay on clk_cfg_out against the core source, and
writes a second model. In it the divider flop launches data through the test
mux and the cfg tree to the port. In scan clk_cfg_out is a generated clock as
well, but clk_scan reaches the port through the test mux and the cfg tree
alone, and the timing model writes that combinational arc itself.
``scripts/merge_pin_arcs.py`` copies the second model's arcs at
clk_cfg_out, with their table templates, into the view. The
second model is kept in ``build/obv/views_work`` as ``MODE_CORNER_forwarded.lib``,
and its log shows the path.

The timing model folds the insertion of each capturing register into its setup
arcs. The bounds with ``-ignore_clock_latency`` on the asynchronous inputs
leave that insertion out, and at the chip they could no longer take it out of
the arc. The session therefore also writes a model with ideal clocks, before it
deletes the cfg clocks for the second model. Its setup arcs hold only the data
path and the setup time. ``scripts/merge_pin_arcs.py`` puts its setup arcs of
those ports in place of the view's: every setup arc of rst_cfg_n, rst_core_n, rst_pix_n, rate_ack and
scan_in in func_a and func_b, and the setup arcs of the resets to the four
functional clocks in scan. Their arcs to clk_scan stay as they were. The model
with ideal clocks is kept in ``build/obv/views_work`` as ``MODE_CORNER_ideal.lib``.

The hold arcs of these ports are left as the first model wrote them. In func_a
and func_b the block cuts hold from the ports, so the views have no hold arcs
there. In scan the hold arcs of the resets to the functional clocks keep the
insertion, and you cut them as the block does (section Asynchronous inputs).
The resets' hold to clk_scan registers is an ordinary check and stays in the
view.

The kit's calibrated extraction rules give a nominal model only, which is the
typical SPEF. The slow and fast SPEFs scale its capacitance by 1.12 and 0.88
through the ``*C_UNIT`` line, the scale that sign-off applies at those
corners. Read them with a SPEF
reader that honours the unit line.

The SDC views are written from the routed database, so each port budget refers
to a register clock pin near the mean clock arrival. They serve as a record of
how the block was timed. You time the block at the chip with its Liberty views.
The same session as each Liberty view writes the clock arrival view of its mode
and corner. It chooses the register as the mode's constraints do, and takes the
early and late arrival with the 5% derates of the block's sign-off. The
register can differ between corners.

The floorplan obstructs the monitor keep-out on every layer to keep the router
out. These obstructions are left out of the abstract, and ``make views`` fails
if any pin or obstruction of the LEF enters the keep-out.

The clock and synchronizer notes belong to the hand-off too.

Integration check
=================

``make integration`` reads the hand-off views unchanged into a chip top with
two instances of ``obv``, one per head, and fails when the chip could not use
them as they stand. It takes the views from ``VIEWS_DIR`` (by default
``build/obv/views``), does not rebuild them, and runs in under a minute on four
threads outside CI::

   make integration VIEWS_DIR=build/obv/views

The top (``flow/integration/chip_top.v``) wires every block pin to a chip pin.
Both heads share the five clock pins, and every other pin has a chip pin of its
own, named with the prefix ``head0_`` or ``head1_``. The blocks stand side by
side in R0, 302.4 um apart, in a die with a margin of 100.8 um. A chip pin of
one block pin stands for the chip's register or driver on that net, so it is
placed 20 um outside the block edge on the block pin's layer and track, as
the section Ports and scanout asks of a real chip. The five shared clock pins
are placed at the die edge. The chip's TopMetal2 straps run east to west over
both blocks, one VDD and one VSS strap every 100 um, and the router may use
Metal2 to TopMetal2, of which the abstract leaves only TopMetal2 free over the
blocks.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Step
     - Fails when
   * - views
     - a view is missing or unreadable, the netlists, Liberty views or SDC
       views name other pins than the abstract, or the GDS has another top
       cell or extent
   * - layout
     - a block pin has no net to a chip pin, a TopMetal1 supply pin shape of a
       block gets no via from a strap, a supply net is split, or global or
       detailed routing leaves overflow, an unrouted net, an open, a router
       violation or an antenna violation
   * - timing
     - a ``get_ports``, ``get_clocks``, ``get_pins``, ``get_nets`` or
       ``get_cells`` in the chip constraints matches nothing, a port budget
       differs from the block's SDC view, a block pin that the Liberty view
       times has no constraint, a forwarded clock's pin has no arc in the view
       or gets no arrival, the clock arrival view is missing, unreadable or
       gives no arrival for a clock, or any setup or hold slack is negative

The timing step runs one session for each mode (func_a, func_b, scan) at the
slow and the fast corner, with the block's Liberty view of that mode and corner.
The chip constraints (``flow/integration/chip_MODE.sdc``) create the source
clocks at the chip pins with the block's periods and uncertainties, and put the
block's port budgets on virtual clocks that stand for the chip's registers. The
timing script places each virtual clock at the register that the block's
budgets count from, as a chip tree balanced to it would. Its early and late
latency is the source clock's arrival at the block pin plus the early and late
arrival of the clock arrival view. The source clocks are propagated and reach
the block pins over no wire, because the clock pins at the die edge stand in
for the chip's trees. Data nets carry the parasitics extracted from the routed
top, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the
fast corner. An input is checked at the block pin and an output at the chip
pin.

The ``lite_`` budgets of each head go on a generated clock at its
clk_cfg_out pin (``head0_clk_cfg``, ``head1_clk_cfg``), as the section
AXI4-Lite and clk_cfg_out describes, in scan mode as well. The script prints
its latency at each pin. The AXI4-Lite paths of the functional modes get two
core periods, because the view relates the ``lite_`` pins to the core clock
while the registers behind them load on every second edge. In scan the view
relates them to clk_scan, which has the same period as clk_cfg_out.

Each step prints its progress, and the target ends with a line such as
``integration: PASS on build/obv/views``. The logs, the routed top
(``chip_top.def``, ``chip_top.spef``) and one slack table per mode and corner
(``timing_MODE_CORNER.rpt``) are written to ``build/obv/integration``.
``CASE=NAME`` edits a copy of the top netlist with ``tests/cases/NAME.sed``, a
bad input that must make the check fail. ``integration_open_pin`` leaves
rate_ack of the second head unconnected, and ``integration_missing_clock``
renames the chip pin of the scan clock.

In scan the port resets launch on a virtual clock without latency
(chip_scan_reset). After their budgets have been compared with the SDC view,
the timing script gives them as section Asynchronous inputs asks, after the
clk_scan edge at the block pin: the view's 2.0 ns plus the late arrival of the
block pin and of the register in the clock arrival view for the maximum, and
the view's 0.0 ns plus the early ones for the minimum (4.754 and 2.407 ns at
the slow corner on be12). The bound to the clock-mux flops then checks the
budget as the block does.

On be12's views the check passes in every mode at both corners
(signoff-be12). The smallest setup slack is +0.292 ns (axi\_ inputs, func_a,
slow) and the smallest hold slack +0.112 ns (axi\_ inputs, func_b, fast).
With the resets' scan budget given after the clk_scan edge, which came after
that run, it passes again on the same views, and the resets in scan at the
slow corner become the smallest setup slack, +0.175 ns, where they read
+2.946 ns against the budget as written. On
be11's views, with the chip's registers then clocked at the block's latest
register, it had failed on flt\_ and scan_out output hold in scan at the fast
corner (-0.036 ns). Run again on be11 with clock arrival views written for
it, as commit 52ca968 records, it passed with a smallest hold slack of
+0.102 ns.

The check does not build the chip's clock trees, size the straps for IR drop,
place the monitor in the keep-out or read the block's SPEFs and GDS into a
timing or DRC run.

Liberty views against the block
===============================

Each Liberty view stands for the routed block at the block's pins. Its checks
and clock-to-output arcs fold in the block's clock tree (except the setup arcs
of the asynchronous inputs), and the timing model leaves out every exception
with ``-through`` or ``-to``. ``make views-check``
therefore times every port twice with the same port constraints and compares
the slacks. It reads the views in ``VIEWS_DIR`` and the routed database, does
not rebuild them, and takes about 40 s on two threads::

   make views-check THREADS=2 VIEWS_DIR=build/obv/views

For each mode at the slow, typical and fast corners it runs two sessions, each
with only that corner's libraries:

* the block: ``final.odb`` with the SPEF view of the corner and the mode's SDC
  as signed off, exceptions included;
* the view: the Liberty view alone, instantiated once in a wrapper with the
  block's ports, under a copy of the same SDC.

The copy differs from the block's SDC in four ways, because the wrapper has no
pins inside the block:

* Lines on pins inside the block are left out. These are the glitch-free mux
  selects and the line-buffer multicycle, whose effect the view holds already.
* The bounds of the resets and rate_ack keep their ports and lose the pins
  inside the block that they end at (``-to`` and ``-rise_to``). The view's
  arcs from those ports end at the same pins, so the bound covers the same
  paths.
* clk_cfg and clk_cfg_out are both placed on the clk_cfg_out port, divided by
  two from the core clock pin. In scan clk_cfg_out alone is placed there,
  undivided from clk_scan. Their latency comes from the view's arc to that
  port.
* Each port budget that counts from a register near the mean clock arrival is
  moved by that register's arrival in the block session (late for input setup
  and output hold, early for input hold and output setup), so that the
  external times at the ports are equal in both sessions.

Drivers, loads, uncertainty, derates and every exception on ports or clocks
are kept. The derates matter, because the view's delay arcs and clock tree
paths are nominal. Its setup and hold checks carry the derates already, and a
derate on cell delays leaves the checks alone.

A port fails when the view's slack is better than the block's by more than
10 ps in setup or hold, or when only one of the two times it. A check that
neither times is listed as untimed, never as passed. ``CASE=NAME`` runs
``tests/cases/NAME.py`` on a copy of the views and checks only the views that
it wrote. ``views_check_fast_arc`` scales the clock-to-output delays of
axi_arvalid in the slow scan view to 80%. The slack tables
(``ports_MODE_CORNER.rpt``, every port and every bus) and the session logs are
written to ``build/obv/views-check``. In the tables, the column ``view-block``
is positive where the view is optimistic.

Results
-------

On be12 the check passes in every mode at the slow, typical and fast corners
(signoff-be12): the views are optimistic nowhere by more than 10 ps. It
passed on be11 at the slow and fast corners too, after scan_en got an input
buffer. The figures below are those of be10.

The run views-check-be10b, on the views of be10 with the forwarded clock's arc
and the setup arcs of the asynchronous inputs from the model with ideal clocks,
passes in func_a and func_b and fails in scan on scan_en hold alone. The axi\_
and tap\_ inputs agree within 7 ps in every mode, and the other inputs into
registers in scan, scan_en aside, within 0.15 ns on the pessimistic side. The
resets, rate_ack and scan_in agree within 18 ps, on the pessimistic side, and
the insertion of clk_cfg_out within 8 ps. The other ports differ as follows
(view slack minus block slack, in ns, worst port of each group).

.. list-table::
   :header-rows: 1
   :widths: 22 12 11 11 44

   * - Ports
     - Modes
     - Slow
     - Fast
     - Cause
   * - scan_en, hold
     - scan
     - +0.44
     - +0.17
     - Optimistic. The view gives scan_en its whole net as a pin capacitance of
       0.74 pF. A driver into that lumped load is slower (0.66 ns at the slow
       corner) than into the routed net, whose resistance shields it (0.22 ns).
       The same load makes scan_en setup 0.33 ns pessimistic.
   * - rate_applied, scan_out, setup
     - func_a, func_b
     - -3.20
     - -1.42
     - Pessimistic. The view leaves out the ``-to`` bound with
       ``-ignore_clock_latency``, so its arc counts the launch clock tree too.
   * - lite\_ inputs and outputs, setup
     - func_a, func_b
     - -13.21
     - -13.01
     - Pessimistic. The view relates the lite\_ pins to the core clock, so
       they get one core period where the clk_cfg registers have two. The
       integration check gives these paths two core periods.
   * - lite\_ inputs and outputs, hold
     - func_a, func_b
     - -0.45
     - -0.21
     - Pessimistic. The block credits the clock reconvergence pessimism
       between clk_cfg_out and the cfg registers, which share the cfg tree
       (0.28 ns on lite_rdata[0] in func_a at the slow corner). The view
       cannot.
   * - axi\_ outputs
     - all
     - -0.18
     - -0.08
     - Pessimistic. The block credits the clock reconvergence pessimism
       between the launching register and the register that the budget counts
       from. The view cannot.
   * - flt\_ outputs, rate_applied and scan_out in scan
     - all
     - -0.22
     - -0.12
     - Pessimistic, for the same reason.

Since clk_cfg_out became a clock in scan too, the ``lite_`` ports read
pessimistic in scan for the same reason as their hold in func_a and func_b, in
setup as well as hold, by at most 0.32 ns at the slow corner and 0.16 ns at the
fast corner on be12's layout. The insertion of clk_cfg_out agrees within 3 ps.

The clock tree paths of every view are the nominal insertion, about 5% below
the block's derated latest insertion (2.97 against 3.12 ns for clk_core_a in
func_a at the slow corner). They are reported, not checked.

Untimed in both sessions are lite_araddr[1:0], lite_awaddr[1:0], tap_hsync and
test_mode in every mode, and in func_a and func_b also clk_scan and scan_en,
which case analysis holds. The hold checks of the ports with a
``set_false_path -hold`` are untimed in both as well. The wrapper has no wires, so the check does not cover the chip's
routing to the pins.

Open items
==========

The README gives the verdict of the last whole sign-off run and the items that
stand open. These concern the chip:

* The feed pitch of 100 um is the one that sign-off's IR analysis used. The
  chip-top check connects the straps but runs no IR analysis of the chip grid.
* The integration check places no monitor in the keep-out, and its straps
  cross the keep-out.
