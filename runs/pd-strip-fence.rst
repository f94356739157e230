Scalers fenced into the strips (pd-run4, failed)
================================================

Left free, each scaler was split about evenly between its strip and the band
(scaler 0: 2,935 cells in the north strip, 3,363 in the band), so its own nets
had to pass the gaps through the SRAM rows. An inclusive region over each strip
held its two scalers and both layers' wrapper cells (30,134 cells, 60% of the
strip area).

::

   [INFO LPN-0116] The worst path runs from u_linebuf.u_l3_b0.rdata_q\[36\]$_DFF_P_/CLK
   to g_layer\[3\].u_scaler.v1_diff\[7\]$_DFF_P_/D, with slack -2.367.
   [INFO GRT-9011] Tightest area (979.2, 619.2) (1008.0, 648.0) um: 935% ...; 16.9% of the die is above 100%.

================  =========  ==========
Figure            pd-run3    pd-run4
================  =========  ==========
func_a core_a     +0.723     -2.366
failing ends      0          456
GR overflow       6,860      135,766
================  =========  ==========

A scaler reads all three SRAMs of its layer, which span 2.35 mm of strip, so
confined to the strip its arithmetic is stretched along that length, and the
strip has too few vertical tracks for it. The fence was removed. The strip
height derivation in the floorplan document assumes the scalers live in the
strips, which the placer does not choose and which does not close.
