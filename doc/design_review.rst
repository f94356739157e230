=============
Design review
=============

The plan was reviewed once before any design work, from the requirements and
the plan alone, by reading and arithmetic. Nothing was simulated or laid out,
so the figures below are hand estimates until a run measures them. The
specification is the corrected plan.

Bench runs are named by their ``+test`` argument. Flow checks are named by the
step that makes them. A run marked "not yet run" has no result yet, and the
finding it covers stays open until it has one.

Review of the architecture
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or why none
     - Covered by
   * - R1
     - With color and alpha interleaved and written by bit mask, a layer's line
       needed about 1,152 writes to one single-port SRAM. The in-order R channel
       stalled behind each burst, and with 4 beats of staging the fill took
       2,400 to 3,500 cycles against the 1,613-cycle line of mode B, and the
       FIFO ran dry.
     - serious
     - Color in words 0 to 383 and alpha in 384 to 511, which makes a beat two
       full-word writes (512 per layer and line). 8-beat bursts, up to 16
       outstanding, round robin over layers, 4-beat staging per layer.
     - +test=workload (fill at most 1,400 cycles, line_cycles figure, no empty
       FIFO during active video over three frames), +test=mode_b, trial
       synthesis cell count for the fetch
   * - R2
     - The chip's drop from its bumps to the block's pins adds to the block's
       own. A block passing at 2.9% leaves the chip 0.1%, so the cells see more
       than 3%.
     - serious
     - The block's share is 2.0% (ir_drop_pct) and the chip's grid 1.0%. The
       integration notes state the TopMetal2 feed pitch.
     - IR drop in sign-off, fed at the stated TopMetal2 crossings (not yet run)
   * - R3
     - The outer SRAM rows faced the backs of the inner rows. Each macro's 206
       functional pins looked at an obstructed macro across an unplaceable
       halo, over 300 nets had to leave each channel end on about 95 tracks,
       and A_DOUT ran over 1 mm unbuffered (178 fF against 64 fF).
     - serious
     - The rows of each stack face a shared placeable strip that holds the
       wrappers, the capture registers and the scalers. The strip height is
       derived in the specification, and the inner rows turn their backs to
       the band.
     - floorplan check (scripts/check_floorplan.tcl), global route with zero
       overflow in the flow, slew and capacitance on the SRAM pins in sign-off
   * - R4
     - The north SRAM rows walled off the core clock pins. The clock detoured
       about 4 mm to its root, about 3.6 ns of insertion at the slow corner
       against 3.0 ns.
     - serious
     - A gap of at least 40 um through the north stack above the core root,
       with the core clock and reset pins over it. The trunk counts in the
       insertion budget.
     - clock tree report per domain at the slow and fast corners in func_a,
       func_b and scan (not yet run)
   * - R5
     - rst_cfg_n owned the mux state and the divider. Asserted alone in mode B
       it either stopped clk_core and clk_pix under traffic or flipped the
       select to A at once, giving a pulse of 0 to 6.4 ns. On release its
       synchronizer waited for clk_cfg from the divider that it held in reset.
     - serious
     - The block reset, asserted only while all three resets are asserted,
       owns the mux flops, the divider and the applied rate, each released on
       the clock that drives it. rst_cfg_n alone clears only the programmed
       state.
     - +test=reset_cfg (mode B under traffic, an AXI4-Lite read in the first
       cfg cycle after release), +test=rate_switch pulse monitor, four-state
       run for clk_cfg (not yet run)
   * - R6
     - A core reset alone with 8 bursts outstanding cleared the fetch's count.
       The owed beats and RLASTs then retired the new bursts, so every later
       burst landed in the buffer of the one issued 8 before. ARVALID also fell
       before its handshake.
     - serious
     - A read-channel tracker on the block reset holds a pending address until
       ARREADY, counts owed bursts and beats, and discards them after the
       reset. The fetch issues nothing until they are drained.
     - +test=reset_core (16 bursts outstanding and one address waiting, an
       address in the first cycle after release, protocol monitor, line
       buffers against the model), +test=axi_stress
   * - R7
     - The FIFO spanned two reset domains. A core reset cleared the write
       pointer (Gray 1,842 to 0, six bits at once), the pixel side saw 1,348
       entries and compared 548 stale predictions, raising false faults. A
       pixel reset alone let the core overwrite unread entries.
     - serious
     - Pointers and their synchronizers on the block reset. A core reset alone
       stops writing and restarts at the next frame with a start-of-frame
       marker. A pixel reset alone discards until that marker and vsync.
       Occupancy assertions on both sides.
     - +test=reset_core and +test=reset_pix (mid-line, at occupancies 0, 800
       and 1,024 and across the pointer wrap, resets of 1 and 100 cycles, an
       access in the first cycle after)
   * - R8
     - With the AXI4-Lite slave on an enable of the chip's core clock, a rate
       switch stopped clk_cfg for about 41 ns while the chip's clock ran. A
       held RVALID was taken five times, and after the switch the two sides
       were asynchronous.
     - serious
     - clk_cfg is forwarded on clk_cfg_out and the chip clocks its side from
       it. The ``lite_`` budgets count from that pin, and the lite_phase enable
       is dropped.
     - +test=rate_switch (bench AXI4-Lite master on clk_cfg_out, back-to-back
       reads and writes across both switches, each handshake counted once)
   * - R9
     - Under 7 mm2 at 62% the cells may take about 2.05 to 2.18 mm2. The cells
       were estimated at 2.0 mm2 before staging, and the staging that R1 first
       needed would have taken the die to 7.4 to 7.6 mm2.
     - serious
     - The R1 fix reduces the staging, and the fetch estimate counts it.
       NUM_REGIONS is set at the trial synthesis to the value nearest 105,000
       cells that keeps the die under 7 mm2 at 62%.
     - trial synthesis cell count by unit with scan flops, floorplan check
       (utilization and die area), die_area_um2 goal
   * - R10
     - The size check allows 1.5 times the cells value of 210,000, and a
       315,000-cell netlist would pass.
     - raised as serious and as minor
     - None. The value is a ceiling at twice the estimate, because synthesis
       settings alone move the count by half. The project's cell count and
       NUM_REGIONS hold the size.
     - trial synthesis cell count by unit against 105,000, repeated at each
       synthesis
   * - R11
     - clk_cfg had no test mux. Divided after the core test mux, the cfg flops
       shifted at half the scan rate from a divider that the test could not
       set.
     - minor
     - A third test mux after the divider.
     - scan shift run through the chain that holds the cfg flops (not yet run)
   * - R12
     - A 0 shifted through a reset synchronizer's second stage cleared its
       whole domain for a scan cycle.
     - minor
     - In test mode each domain reset comes straight from its port.
     - scan shift run with patterns that pass 0 and 1 through every
       synchronizer flop (not yet run)
   * - R13
     - The scan port budget was not locked. Only the catch-all entry matched
       ``scan_`` ports in scan mode, and 1 ns scan delays would have passed.
     - minor
     - ``scan_`` ports are locked at 40% of the scan period each way.
     - early sign-off on the scan constraints in CI
   * - R14
     - A 6-bit step cannot scale 1,024 pixels to 1,280. 51/64 drifts 4 pixels
       by the right edge, and 52/64 reads past the line.
     - minor
     - Steps and source positions carry 16 fractional bits, and the phase is
       their top 6.
     - +test=scale (a 1,024-to-1,280 layer with fine detail at its right edge,
       no region misses)

Review of the frame control and reset additions
===============================================

The plan was reviewed again after the frame sequencing, the rate acknowledge and
the commit were added, in the same way. The five cases below were fixed as
stated.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At a switch from A to B the block moved its AXI master and its tap to
       the B clocks, while the chip's interconnect and compositor still ran on
       A. Nothing told the chip when to follow, and the first bursts and pixels
       after the switch crossed between unrelated clocks.
     - serious
     - An output rate_applied and an input rate_ack. The fetch stays idle and
       the tap is ignored until the chip sets rate_ack equal to rate_applied.
     - +test=rate_switch (the bench's chip model delays rate_ack)
   * - S2
     - A configuration reset alone cleared CTRL.RATE and the layer registers,
       and the next vertical blanking would then have switched the clocks to A
       and applied empty layers.
     - serious
     - Programmed registers apply only after an explicit COMMIT. A cfg reset
       clears a pending commit. The applied copies are on the block reset.
     - +test=reset_cfg (in mode B, no switch and no change of the applied
       layers)
   * - S3
     - A domain reset asserted asynchronously could clear a flop in the setup
       window of state meant to survive it. The FIFO write pointer or the
       read-channel tracker could then sample half-changed inputs.
     - serious
     - Each domain reset asserts synchronously through a synchronizer on its
       clock. Only the block reset asserts asynchronously.
     - +test=reset_core and +test=reset_pix (each reset asserted in
       mid-traffic at varied phases)
   * - S4
     - A reset of one domain lost AXI4-Lite responses, or repeated a region
       write through a toggle pair that was reset on one side only.
     - serious
     - The owed-response state and the bridge's toggles and payload are on the
       block reset. An access that a reset interrupts is answered with SLVERR.
     - +test=reset_cfg, +test=reset_pix and +test=regions (accesses in flight
       at each reset, each response counted once)
   * - S5
     - After a FIFO underflow the tap went on popping, so the scanout was
       compared with predictions for earlier lines and any later pixel of the
       frame could fault.
     - serious
     - UNDERRUN aborts the frame, which is not judged, and the predictor
       restarts at the next vsync. Start-of-frame entries carry a 4-bit frame
       tag, and the tap discards entries until it sees the expected tag.
     - +test=underrun

Changes after the review
========================

Later work changed the plan in the ways below. Each change came from a trial
synthesis or a layout run, and each is recorded in runs/. They were reviewed by
reading afterwards, with the cases in the next section.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Cause
     - Run or test
   * - NUM_REGIONS is 48, not the planned 64
     - at 64 regions the die came to 7.61 mm2 at 62% utilization; 49 regions
       would pass 7 mm2
     - trial-64-gated, trial-48
   * - Clock gates (obv_clock_gate) on every register bank that loads under an
       enable, with scan_en as test enable
     - SG13G2 has no enable flip-flop, and synthesis with registers kept by
       name infers no gates: 158,155 cells at 64 regions fell to 113,697
     - trial-64, trial-64-gated
   * - No Metal5 straps over the cells; the rails join TopMetal1 through via
       stacks
     - upright straps on the horizontal Metal5 overflowed global routing by
       41,820 tracks
     - pd-grid-metal5
   * - West channel 120 um and clock gap 100 um, kept free of cells where they
       pass the SRAM rows; scalers not fenced into the strips
     - overflow in the passages between the band and the strips; a fence put
       clk_core_a at -2.37 ns
     - pd-passages, pd-strip-fence
   * - The apply request passes a configuration-domain flop before it loads the
       applied copies, and the frame starts four core cycles later
     - the first COMMIT was lost in the mode-switch run, because the request
       and the divided clock's edge changed in one time step
     - mode-switch run
   * - A second clock gap of 100 um through the south stack's inner row,
       under the north one; that row's second and third SRAMs sit 100 um
       further east
     - the core tree's branches into the south strip routed round the row,
       and the tree missed its insertion budget in func_b and scan (case R5
       below)
     - core-gap, signoff-be12
   * - The applied copies of the layer and frame registers are core registers,
       loaded in the middle of the apply cycle through core clock gates; the
       cfg domain is held in a region at the core root
     - the cfg tree's sinks were spread over the band and the north strip, and
       the tree missed its insertion budget by up to 0.312 ns after five
       attempts at its buffering and its root (case R5 below)
     - be13, signoff-be13
   * - Clock muxes of two NAND2 levels, inverter trunks and an inverter chain
       to clk_cfg_out; clock gates placed at their registers; spare cells
     - the gate-level mode switch found every mode A phase up to 44 ps short
       at the mux outputs (99 ps on clk_cfg_out) from the rise and fall
       asymmetry of mux2 cells, buffers and a delay cell; a gate 600 um from
       its registers made a trial core tree 3.199 ns long; a later metal-only
       change needs spares
     - be14, signoff-be14

The south clock gap, the move of the applied copies and the changes of be14
came after the review of these changes and have had no review of their own. Their effect on
routing, timing and the clock trees is in the runs named, and the directed
tests of cases R1 to R3 and R6 pass unchanged on the moved copies.

Review of the changes after the review
======================================

A review of the changes above by reading found the five cases below. For each,
a directed test or a timing check was added and run on the design as it stood,
and the design was fixed at the cause where the case failed. The tests are
phases of the bench's existing tests, so the list of tests is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Status and coverage
   * - R1
     - A COMMIT with a new CTRL.RATE written shortly before vsync reaches
       obv_frame after its decision but reaches the predictor's frame control
       before the frame starts. The applied copies then take the new rate's
       ACTIVE and layers with no switch, rate_applied stays unchanged, and
       every later frame ends in MISALIGN.
     - serious
     - obv_frame decides once at vsync and sends an apply bit (frame_go_apply)
       held beside the frame tag through its own synchronizer. The predictor
       raises apply_req only for a frame whose bit is set, so the cfg side
       loads the applied copies and clears COMMIT only then. A later commit
       waits for the next boundary.
     - Fixed. +test=rate_switch sweeps 36 commits from 2 to 195 ns before
       vsync, A to B and B to A. Before the fix, six commits from 3.6 to 37.2
       ns before vsync were applied without a switch, with false faults and
       no switch at that frame or the next. After it, every point switches at
       that vsync or the next one with no fault.
   * - R2
     - rst_cfg_n alone withdraws a valid RVALID or BVALID without a handshake
       while the master holds RREADY or BREADY low, and answers the same
       access again with SLVERR after the release.
     - serious
     - A response that is already valid keeps its payload through the
       configuration reset until its handshake. Only an access not yet
       answered gets SLVERR, and a write only after its W beat.
     - Fixed. +test=reset_cfg resets with RVALID held, with BVALID held and
       between AW and W, under the bench's AXI4-Lite monitor, which now
       requires a valid response to stay until its handshake across the reset
       and BVALID to follow its W beat. Before the fix both held responses
       were dropped. The case between AW and W already passed: the slave gave
       SLVERR only after the W beat.
   * - R3
     - After rst_cfg_n alone, the programmed copies hold reset values while the
       applied copies keep checking. The driver's next ordinary COMMIT then
       applies reset values everywhere (layers off, black background, false
       faults), and in mode B starts a switch to A. This brings back S2.
     - serious
     - During a configuration reset alone the programmed copies reload from
       the applied copies and CTRL.RATE from the applied rate. The words now
       take their reset values on the block reset only.
     - Fixed. +test=reset_cfg resets the configuration alone in modes A and
       B, reads back CTRL, ACTIVE, BG and the 36 layer registers against the
       applied setup, then writes one DST_POS and COMMIT. Before the fix 17 of
       39 registers read reset values, mode B switched to A and frames ended
       in MISALIGN with a false fault. After it the frame is judged with no
       switch and no fault.
   * - R4
     - An abort raised at vsync for a short frame can reach the core one cycle
       after the go of the next frame, through its own synchronizer, and
       cancel that frame before its start entry.
     - none
     - The case does not occur. obv_frame leaves out an underrun or
       misalignment seen in the vsync cycle (the frame that ended is over, and
       the tap realigns), and neither a skip at vsync nor the start of a
       rate switch, which also abort a busy core, sends a go. Every other abort
       toggles at least one pixel cycle before a go, and the pixel period is
       longer than the core period in both modes, so the abort reaches the
       core no later than the go, while the core is still idle and ignores it.
     - Wrong. +test=underrun sends a frame one line short in mode B and one
       1,024 pixels short in mode A, each followed by a good frame, which is
       judged with no fault on the design as it stands. A zero-delay run
       cannot show the race itself, so it was run once with a copy of the
       bench that forced the predictor's abort synchronizer one core cycle
       late and asserted that no abort toggled before or with a go reaches
       the predictor after it. The design passed, and a copy of obv_frame that
       also aborts on an error in the vsync cycle failed that assertion twice
       and left the good frames after both short frames unjudged. That copy
       of the bench is not kept, because the bench may not reach inside the
       design.
   * - R5
     - The specification's insertion budget left out the clock-gate level and
       the routes as placed, and the core tree had 0.16 ns left in be3.
     - minor
     - The specification's insertion table is now the clock report as built
       (be12), with the gates included. The inner row of the south stack now
       has a clock gap under the core root, as the review suggested, since the
       core tree reached 3.038 ns (func_b) and 3.126 ns (scan) on be11 through
       branches round that row. On be12 the core tree reaches 2.693 ns at
       most outside scan and 2.803 ns in scan, with 0.350 ns of skew, and the
       three trees spread over 0.440 ns in scan. The cfg tree missed 3.0 ns
       by 0.268 ns (func_a) and 0.312 ns (func_b) after five attempts
       (runs/cfg-root.rst, runs/core-gap.rst), because half of its sinks were
       the applied copies beside the core logic. Those are now core
       registers, and the cfg domain stands in one region at the core root:
       on be13 the cfg tree reaches 2.519 ns (func_a) and 2.553 ns (func_b),
       the core tree 2.847 ns outside scan and 2.986 ns in scan, and the
       three trees spread over 0.482 ns in scan.
     - Fixed (clock report of be13, and the floorplan check's
       south_clock_gap and cfg_region).


Surviving mutants
=================

Sign-off's mutation check passes, and on the RTL of the review fixes it left
four mutants alive. Two got checks at the ports that kill them (a vsync during
the drain before a rate switch in ``+test=rate_switch``, and read beats paced
below the line buffers' write rate in ``+test=scale``). The other two change
nothing that the ports show. On the RTL with the AXI4-Lite, PERF, test-mode
commit, switch-abort and first-line mends, the check drew a third such
mutant, in the fill counter, and left the same two alive besides:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Why no port shows it
   * - obv_linebuf, ``lb_rbuf0[k] == b`` stuck at 1: every read also reads the
       buffer outside the line pair
     - The extra read leaves the memories unchanged, since the SRAM model
       writes through a coincident read, and only that buffer's captured word
       differs. The line-pair selectors that would pick it change only with no
       read in flight. The workload and scale runs pass on it. The RTL's own
       assertion on the SRAM wrapper fires on it in the simulator, but the
       sign-off bench does not count RTL assertions.
   * - obv_regs_bridge, ``pix_up_q`` stuck at 1 in the read strobe
     - The extra strobe only loads read data into a register that the pixel
       reset holds cleared, because the synchronized reset falls just after a
       clock edge and stays low through the next. Only a pixel reset shorter
       than one cycle in test mode could show it, and the interface
       specification requires two cycles.
   * - obv_fetch, ``!clear && !timing_start`` stuck at 1 in timing_count
     - The fill counter then counts once more in a cycle that clears the
       frame with a fill in progress. The clear also ends the fill, so that
       count never reaches PERF_FILL, and the next fill starts its count at 1.
       In the cycle of timing_start no fill is in progress, so the term is 1
       there anyway. The mutant is equivalent to the RTL at every port.

Switch disturbed during its drain
=================================

Reading the fixes above found one more case. rate_applied took CTRL.RATE as it
stood at the end of the drain, and a configuration reset alone reloads
CTRL.RATE from the applied rate. A configuration reset or a CTRL.RATE write
during a long drain therefore ended the switch at the rate it started from,
where the interface specification says that a switch already started still
completes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Status and coverage
   * - R6
     - A committed switch whose drain is still running when CTRL.RATE is
       written back without COMMIT, or when rst_cfg_n is asserted alone, ends
       with rate_applied at the old rate. After the write, the pending commit
       is then applied as an ordinary one; after the reset, the switch is
       lost.
     - serious
     - obv_frame keeps the committed rate from the edge that starts the
       switch (rate_target) and applies it at the end of the drain. Outside a
       drain rate_target follows rate_applied. A configuration reset reloads
       CTRL.RATE from rate_target, which reaches the cfg domain through the
       status synchronizer, because a reload from the old applied rate would
       let the next ordinary commit start a switch back, as in S2 and R3. The
       interface specification states this.
     - Fixed. +test=rate_switch ends with the four cases (drain_write_ab,
       drain_write_ba, drain_reset_ab, drain_reset_ba, also run alone): each
       failed on the design before the fix, with the switch ended at the
       start rate, and passes after it. With +expect_start_rate the cases
       fail on the fixed design.
