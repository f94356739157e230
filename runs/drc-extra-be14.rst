The kit's DRC with its extra rules on release 1.4 (drc-extra-be14)
==================================================================

Sign-off runs the kit's main DRC rules and leaves the extra rule deck out at
this size. This run checks release 1.4's GDS (be14, final.gds of
signoff-be14, sha256 1be5b045...) with both, as two runs side by side that
together make up what make drc-extra runs in one call of the kit's runner:

* the main tables: the kit's run_drc.py with --mp=3 --density_thr=1
  --no_density --disable_extra_rules, 37 tables, 2 h 36 min (9,365 s), at
  most 9.1 GB (the angle table);
* the extra deck, rule_decks/sg13g2_maximal.drc, in a KLayout session of its
  own (klayout -b -d 21) with the switches that the runner passes it, so that
  its progress could be followed, and threads=4, which its deep mode used
  little of (115% of one core on average).

Density was not checked, as in sign-off. The antenna deck was not run: the
flow's antenna check and sign-off's antenna check pass.

Main tables
-----------

scripts/drc_markers.py reads every table's log and report::

   drc-markers: 37 of 37 decks finished
   drc-markers: final_obv_full.lyrdb declares 590 rules
   drc-markers: metal1_pin_Offgrid: 12288 markers, 3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)
   drc-markers: FAIL, 12288 markers of 1 rules

Every marker lies inside one of the twelve 512x64 line-buffer SRAMs, 1,024 in
each (counted against the SRAM instances' outlines in the DEF). As on be13,
they are the VDD! pin boxes of the kit's own SRAM leaf cell
RM_IHPSG13_1P_BLDRV, 1 nm off the 5 nm grid; the kit's SRAM layout alone gives
the same markers, and sign-off checks the SRAMs as black boxes. The flow
places the SRAMs on the grid and draws nothing inside them, so the markers
cannot be fixed in the flow. They are listed in the README.

Extra deck
----------

The deck spent its first hours deriving layers. It reached its first rule
(line 2024 of the deck) after about three hours, and at the commit that adds
this record it had written 231 of its 272 rule outputs and was in the latch-up
rules, where LU.a grows the n-tie regions inside NWell by 20 um in 200 steps
of 0.1 um over the whole block. Its results are not known at this commit, so
no marker of the extra rules is recorded or fixed.
