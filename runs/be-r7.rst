Forwarded clock, SRAM taps and clock layers (be-r7)
===================================================

be-r7 repeated be-r3 with three changes: the clock wires priced and routed on
Metal4 and Metal5 only, clk_cfg_out hung on a cfg leaf behind a
sg13g2_dlygate4sd3_1, and the SRAM clock pins one level above the leaves. It
ran from the placed database to the GDS in about 10 minutes on 8 threads
(clock stage 6, global route 2.5, detailed route 1, fill and timing 1).

Global routing had no overflow and the router reported no violation and no
antenna fault. The scan-mode hold miss at clk_cfg_out is gone, and every mode
meets setup and hold at both corners on the extracted routes.

==============  ===============  ===============  =============  =============
Scene           Setup r3 (ns)    Setup r7 (ns)    Hold r3 (ns)   Hold r7 (ns)
==============  ===============  ===============  =============  =============
func_a slow     +0.067           +0.146           +0.206         +0.122
func_a fast     +1.929           +1.821           +0.069         +0.054
func_b slow     +2.781           +2.524           +0.206         +0.122
func_b fast     +3.670           +3.561           +0.069         +0.054
scan slow       +0.329           +0.328           -0.252         +0.122
scan fast       +2.655           +2.389           -0.150         +0.054
==============  ===============  ===============  =============  =============

The skew and insertion script still failed 9 of 20 rows:

::

   func_a  slow  core   clk_core_a    8438     2.427     3.297    0.870  FAIL
   func_a  slow  pixel  clk_pix_a    10806     3.129     3.601    0.471  FAIL
   clock_report: core earliest 2.427 at u_fifo.u_bank1.u_macro/A_CLK, latest 3.297 at g_layer[0].u_scaler.v1_top[19]$_DFF_P_/CLK

The branch nets that the FIFO macros took were up to 0.9 ns ahead of the core
registers, not one buffer delay, because the builder pads some branches more
than others. The next run hangs every SRAM on a leaf on its pin side. The
insertion misses at the slow corner remain: the latest pixel sinks are the
FIFO's write-pointer synchronizers, 1.1 mm west of the pixel root, and the
muxes and trunk take about 0.9 ns before the tree starts.

The routed design also failed one floorplan rule, scan_enable_tree, because
timing repair after the tree put an inverter pair at the scan_en port ahead of
the placed buffer tree. The next run keeps that tree out of repair.
