====
Runs
====

Each row is a run that decided something. The record of a run is the file of
its name in this folder. Setup figures are at the slow corner in mode func_a
and hold figures the worst over all modes and corners, unless a record says
otherwise; routed runs are timed on extracted routes. An empty field means that
the run did not reach that stage. The cell count is the synthesized netlist's.
The records be-cts-trees and be-groute-cuts describe the clock-tree and
global-route settings that the routed runs share.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
   * - `trial-64 <trial-64.rst>`_
     - 1e989c1
     - synthesis
     -
     -
     -
     -
     -
     - 158,155
     - 2.44 cells
   * - `place-64 <place-64.rst>`_
     - 1538991 (working tree)
     - placement
     - -2.86
     -
     -
     -
     -
     - 113,898
     - 7.613 die
   * - `trial-64-gated <trial-64-gated.rst>`_
     - 8792e78
     - synthesis
     -
     -
     -
     -
     -
     - 113,697
     - 2.05 cells
   * - `trial-48 <trial-48.rst>`_
     - b3c11e4
     - floorplan
     -
     -
     -
     -
     -
     - 97,354
     - 6.988 die
   * - `pd-grid-metal5 <pd-grid-metal5.rst>`_
     - b3c11e4, flow work tree
     - global route
     - +0.377
     -
     -
     - 6,401
     -
     - 97,354
     - 6.988 die
   * - `pd-fanout-trees <pd-fanout-trees.rst>`_
     - b3c11e4, flow work tree
     - placement
     - +0.723
     - 0
     -
     - 6,860
     -
     - 97,354
     - 6.988 die
   * - `pd-strip-fence <pd-strip-fence.rst>`_ (failed)
     - b3c11e4, flow work tree
     - placement
     - -2.366
     -
     -
     - 135,766
     -
     - 97,354
     - 6.988 die
   * - `pd-passages <pd-passages.rst>`_
     - b3c11e4, flow work tree
     - placement
     - +0.369
     - 0
     -
     - 1,209
     -
     - 97,354
     - 6.988 die
   * - `pd-keepout-rail <pd-keepout-rail.rst>`_ (pd-final2)
     - b3c11e4, flow 29c3335
     - placement
     - +0.793
     - 0
     -
     - 997
     -
     - 97,354
     - 6.988 die
   * - `be-r3 <be-r3.rst>`_
     - placement 29c3335, flow work tree
     - routed, GDS
     - +0.067
     - 0
     - -0.252
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `be-r7 <be-r7.rst>`_
     - placement 29c3335, flow work tree
     - routed, GDS
     - +0.146
     - 0
     - +0.054
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `be-r10 <be-r10.rst>`_
     - placement 29c3335, flow work tree
     - routed, GDS
     - +0.103
     - 0
     - +0.058
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `be-r11 <be-r11.rst>`_
     - placement 29c3335, flow 73aac6d
     - routed, GDS
     - +0.103
     - 0
     - +0.058
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `be-r12 <be-r12.rst>`_
     - placement 29c3335, flow 73aac6d
     - routed, GDS
     - -0.237
     - -1.459
     - +0.064
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `be2-r1 <be2-r1.rst>`_
     - flow work tree after 73aac6d
     - routed, GDS
     - -0.919
     - -9.654
     - -0.114
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `be3 <be3.rst>`_
     - ce577c6
     - routed, GDS
     - -0.556
     - -11.117
     - +0.032
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `signoff-be3 <signoff-be3.rst>`_
     - ce577c6
     - whole sign-off run
     - -0.730
     -
     - -0.092
     - 0
     - 0 (kit DRC, main rules)
     - 97,244
     - 6.988 die
   * - `be4 <be4.rst>`_ (be4-eco1)
     - fbf6240
     - routed, ECO, slack and electrical by sign-off
     - -0.562
     - -12.23
     - +0.013
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `be4 <be4.rst>`_ (be4-eco3)
     - fbf6240 (working tree)
     - routed, ECO, slack and electrical by sign-off
     - -0.423
     - -7.375
     - +0.013
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `be4 <be4.rst>`_ (be4-eco5)
     - 851fc6e
     - routed, two ECO rounds, slack and electrical by sign-off
     - -0.458
     - -7.655
     - +0.114
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `correlation-be4 <correlation-be4.rst>`_
     - 851fc6e
     - flow against sign-off timing on be4-eco3
     -
     -
     -
     -
     -
     -
     -
   * - `be5 <be5.rst>`_
     - a27b193
     - routed, two ECO rounds, slack and electrical by sign-off
     - +0.201
     - 0
     - +0.087
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `be6 <be5.rst>`_
     - 986a864
     - routed, two ECO rounds, slack and electrical by sign-off
     - +0.088
     - 0
     - +0.119
     - 0
     - 0 (router)
     - 97,354
     - 6.988 die
   * - `signoff-be6 <signoff-be6.rst>`_
     - 35aaab9
     - whole sign-off run with --record, make signoff from a clean checkout
     - +0.088
     - 0
     - +0.119
     - 0
     - 0 (kit DRC, main rules)
     - 97,244
     - 6.988 die
   * - `exp <be7.rst>`_
     - ac85fcd
     - final, tree to final on be6's placement (flow)
     - -0.089
     - -0.521
     - +0.119
     - 0
     - 0
     - 97,244
     - 6.988 die
   * - `be7 <be7.rst>`_
     - 975c248
     - final (flow)
     - +0.008
     - 0
     - +0.089
     - 0
     - 24 (Off Grid, grown die)
     - 98,272
     - 7.012 die
   * - `ecot <be7.rst>`_
     - 5046504
     - final, ECO on be7's routed database (sign-off slack +0.147)
     - +0.004
     - 0
     - +0.089
     - 0
     - 24 (Off Grid, grown die)
     - 98,272
     - 7.012 die
   * - `be8 <be7.rst>`_
     - 0ef3269
     - final (flow), sign-off stopped
     - +0.025
     - 0
     - -0.050
     - 0
     - 0
     - 98,258
     - 6.988 die
   * - `ecot2 <be7.rst>`_
     - 64e89cb
     - final, ECO on be8's routed database (flow)
     - +0.024
     - 0
     - +0.050
     - 0
     - 0
     - 98,258
     - 6.988 die
   * - `cfg-root <cfg-root.rst>`_
     - 64e89cb (worktree)
     - clock tree, not taken
     -
     -
     -
     -
     -
     - 98,258
     - 6.988 die
   * - `signoff-be9 <signoff-be9.rst>`_
     - 64e89cb
     - whole sign-off run, make signoff from a clean checkout
     - +0.286
     - 0
     - +0.050
     - 0
     - 0 (kit DRC, main rules)
     - 98,258
     - 6.988 die
   * - `signoff-be10 <signoff-be10.rst>`_
     - f2670e8
     - whole sign-off run with --record, and the release run
     - +0.041
     - 0
     - +0.061
     - 0
     - 0 (kit DRC, main rules)
     - 98,258
     - 6.988 die
   * - `integration-exp <integration-exp.rst>`_
     - 8084976
     - chip-top integration on the views of exp
     -
     -
     -
     - 0
     - 0 (router)
     -
     -
   * - `integration-be10b <integration-be10b.rst>`_
     - 377c4e3 (working tree)
     - chip-top integration on the views of be10 with the forwarded clock's
       arc, slack at the block ports
     - +0.203
     -
     - +0.044
     - 0
     - 0 (router)
     -
     -
   * - `views-check-be10 <views-check-be10.rst>`_
     - 377c4e3 (working tree)
     - Liberty views of be10 against the routed block
     -
     -
     -
     -
     -
     -
     -
   * - `modeswitch-gate-be10 <modeswitch-gate-be10.rst>`_
     - 377c4e3 (working tree)
     - mode switch on the routed netlist of be10 with SDF at the slow and fast corners
     -
     -
     -
     -
     -
     -
     -
   * - `views-check-be10b <views-check-be10b.rst>`_
     - 8fa9375 (working tree)
     - Liberty views of be10 with the forwarded clock's arc and latency-free
       setup arcs on the asynchronous inputs, against the routed block
     -
     -
     -
     -
     -
     -
     -
   * - `core-tree <core-tree.rst>`_
     - 7aa21bc (n1; the other runs in working trees)
     - seven routed runs on the core tree's skew and insertion
     - +0.060 (n1, flow)
     - 0
     - +0.079
     - 0
     - 0 (router)
     - 98,214
     - 6.988 die
   * - `signoff-be11 <signoff-be11.rst>`_
     - 7aa21bc
     - whole sign-off run with --record, the project's scripts, the views,
       their check and the chip-top integration, and the release run
     - +0.197
     - 0
     - +0.116
     - 0
     - 0 (kit DRC, main rules)
     - 98,214
     - 6.988 die
   * - `core-gap <core-gap.rst>`_
     - 9736141 (gap; gap-cfg and div in working trees)
     - three routed runs on the south clock gap and the cfg tree
     - -0.078 (gap, flow)
     - -0.420 (flow)
     - +0.099
     - 0
     - 0 (router)
     - 98,214
     - 6.988 die
   * - `signoff-be12 <signoff-be12.rst>`_
     - 81e2cca
     - whole sign-off run with --record, the project's scripts, the views,
       their check and the chip-top integration, and the release run
     - +0.246
     - 0
     - +0.117
     - 0
     - 0 (kit DRC, main rules)
     - 98,214
     - 6.988 die
   * - `be13 <be13.rst>`_
     - f845559 (5152180 for the first routing, be13a in a working tree)
     - final: the applied copies in the core domain and the cfg domain in a
       region at the core root; clock report passes
     - +0.337 (flow)
     - 0
     - +0.115
     - 0
     - 0 (router)
     - 98,493
     - 6.988 die
   * - `signoff-be13 <signoff-be13.rst>`_
     - f845559
     - whole sign-off run with --record, the project's scripts, the views,
       their check and the chip-top integration, and the release run
     - +0.245
     - 0
     - +0.115
     - 0
     - 0 (kit DRC, main rules)
     - 98,479
     - 6.988 die
   * - `be14 <be14.rst>`_
     - 8b76ae7 (trial-a and trial-b in working trees)
     - final: clock muxes of NAND2 levels and inverter trunks, clock gates at
       their registers, reset bounds to their pins, spare cells; clock report
       within 2.95 ns
     - +0.178 (flow)
     - 0
     - +0.113 (flow)
     - 0
     - 0 (router)
     - 98,172 (trial synthesis)
     - 6.988 die
   * - `signoff-be14 <signoff-be14.rst>`_
     - 8b76ae7, sign-off check again at cbebe31
     - whole sign-off run with --record and the project's scripts, the views,
       their check, the chip-top integration and the reset-port ends, and
       the release run (at 34541c3)
     - +0.135
     - 0
     - +0.068
     - 0
     - 0 (kit DRC, main rules)
     - 98,099
     - 6.988 die
   * - `correlation-be14 <correlation-be14.rst>`_
     - 34541c3 and the commit that adds the record
     - flow against sign-off timing on be14, with the flow's old and new
       extraction
     -
     -
     -
     -
     -
     -
     -
   * - `be15 <be15.rst>`_
     - 65f1aa6 (from be14's placement)
     - trial: clock pins' first inverters fixed beside the pins, OpenROAD
       extraction; views-check and the clock report pass; sign-off's slack,
       electrical, placement, routing and clock checks pass
     - +0.176
     - 0
     - +0.082
     - 0
     - 0 (router)
     - 98,099
     - 6.988 die
   * - `drc-extra-be14 <drc-extra-be14.rst>`_
     - 682e6dd (release 1.4's GDS)
     - the kit's main DRC tables and its extra deck on release 1.4; the
       extra deck had not finished
     -
     -
     -
     -
     - 12,288 (main tables, all inside the kit's SRAMs)
     -
     -
   * - `be16 <be20.rst>`_
     - 9d0f06d
     - respin RTL on the flow of cec9c2e: the placer swapped the fetch and the
       predictor; the core tree missed 3.0 ns and 0.6 ns, the floorplan check
       its cfg_region item
     - +0.164
     - 0
     - +0.026
     - 0
     - 0 (router)
     - 98,033
     - 6.988 die
   * - `be17a to be17e <be20.rst>`_
     - trials between 9d0f06d and 0c240a7
     - predictor boxes: overflow at an SRAM slit (be17a), a fetch box (be17b),
       boxes over the FIFO channel at -2.487 and -2.114 ns (be17c, be17d), a
       600 um reach with later trees (be17e)
     -
     -
     -
     -
     -
     - 98,033
     - 6.988 die
   * - `be17 <be20.rst>`_
     - trial before 0c240a7 (500 um box)
     - floorplan check passes; core tree 3.178 ns in func_b after the second
       ECO round's late-branch sizing
     - +0.274
     - 0
     - +0.105
     - 0
     - 0 (router)
     - 98,033
     - 6.988 die
   * - `be18, be19, be21 <be20.rst>`_
     - trials before 0c240a7
     - undoing the second round's sizing (be18, later tree), a tree of
       buf_4 to buf_16 only (be19, global-route overflow), second-round sizing
       with a 0.05 ns band (be21, core tree 3.125 ns)
     -
     -
     -
     -
     -
     - 98,033
     - 6.988 die
   * - `be20 <be20.rst>`_
     - 0c240a7 (make at 179ad1a, seven threads)
     - sizing in the first ECO round only; core tree 3.002 ns in func_b;
       sign-off FAIL on clock slew at the typical corner (173.5 ps)
     - +0.274
     - 0
     - +0.112
     - 0
     - 0 (router)
     - 98,033
     - 6.988 die
   * - `signoff-be20 <be20.rst>`_
     - 7fc22db
     - whole sign-off run with --record on be20: SIGNOFF FAIL, 28 passed,
       clocks failed on clock slew at the typical corner (173.5 ps)
     - +0.184
     - 0
     - +0.112
     - 0
     - 0 (kit DRC, main rules)
     - 98,033
     - 6.988 die
   * - `be22 <be20.rst>`_
     - 265bace (make at cfc9bb5, seven threads, byte for byte)
     - be20 with six SRAM clock leaves sized up in the last ECO round; the
       project's scripts: 13 of 16 pass
     - +0.274 (flow)
     - 0
     - +0.112 (flow)
     - 0
     - 0 (router)
     - 98,033
     - 6.988 die
   * - `signoff-be22 <signoff-be22.rst>`_
     - 265bace
     - whole sign-off run with --record on be22: SIGNOFF PASS, 29 checks
     - +0.181
     - 0
     - +0.112
     - 0
     - 0 (kit DRC, main rules)
     - 98,033
     - 6.988 die
   * - `be23 <be23.rst>`_
     - b53b599 (make from synthesis in CI, seven threads, byte for byte)
     - be22's route stage with ECO rounds that trim each clock root's load; the
       mode-switch bench holds the tap pins during a switch; the project's
       scripts: 13 of 16 pass
     - +0.281 (flow)
     - 0
     - +0.113 (flow)
     - 0
     - 0 (router)
     - 98,033
     - 6.988 die
   * - `signoff-be23 <signoff-be23.rst>`_
     - b53b599
     - whole sign-off run with --record on be23: SIGNOFF PASS, 29 checks
     - +0.192
     - 0
     - +0.113
     - 0
     - 0 (kit DRC, main rules)
     - 98,033
     - 6.988 die
   * - `release-be23 <signoff-be23.rst>`_
     - 7e2dfba
     - sign-off run with --release on be23 (release 1.5): SIGNOFF PASS, 30
       checks
     - +0.192
     - 0
     - +0.113
     - 0
     - 0 (kit DRC, main rules)
     - 98,033
     - 6.988 die
   * - `be24 <be24.rst>`_
     - 5d6f442
     - be22's tree stage routed again with every clock net at twice the
       minimum spacing on Metal3 to Metal5, and be23's ECO rounds; every
       tree within 3.0 ns; the project's scripts: 14 of 16 pass; sign-off
       failed on the slew of two scan-enable loads
     - +0.152 (flow)
     - 0
     - +0.107 (flow)
     - 0
     - 0 (router)
     - 98,033
     - 6.988 die
   * - `signoff-be24 <signoff-be24.rst>`_
     - 5d6f442
     - whole sign-off run with --record on be24: SIGNOFF FAIL, electrical
       (slew 2.916 ns at fanout_tree_buf_2981/A, limit 2.507 ns)
     - +0.151
     - 0
     - +0.107
     - 0
     - 0 (kit DRC, main rules)
     - 98,033
     - 6.988 die
   * - `be25 <be25.rst>`_
     - ecf2605
     - be24 to its second ECO round, and a last round that buffers kept
       scan-enable nets over the slew limit; every tree within 3.0 ns; the
       project's scripts: 14 of 16 pass
     - +0.154 (flow)
     - 0
     - +0.107 (flow)
     - 0
     - 0 (router)
     - 98,033
     - 6.988 die
   * - `signoff-be25 <signoff-be25.rst>`_
     - ecf2605
     - whole sign-off run with --record on be25: SIGNOFF PASS, 29 checks
     - +0.153
     - 0
     - +0.107
     - 0
     - 0 (kit DRC, main rules)
     - 98,033
     - 6.988 die
