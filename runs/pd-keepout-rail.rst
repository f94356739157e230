Ground rail above the keep-out and supply connections (pd-final2)
=================================================================

A static drop estimate on the placed design reported unconnected Metal1 shapes
in the row just above the keep-out, and cells without supply.

::

   [WARNING PSM-0038] Unconnected shape on net VSS at (2528.160um, 1122.440um) - (2535.840um, 1122.880um), layer: Metal1.
   [WARNING PSM-9092] 4858 instances have power and draw no current from VDD ... The first is scan_lockup_3_0.

That row starts 0.26 um above the keep-out, so the grid dropped its ground rail
over the keep-out's width, and about 26 cells sat on no rail. Rows whose rail
would pass within a rail width of the keep-out are now split like the rows that
cross it. The cells that the scan stitch and the tree builder create, and the
lockup latches' tie cells, were not on the supply nets until global_connect was
added at the end of placement.

==========================  =========  ==========
Figure                      pd-final   pd-final2
==========================  =========  ==========
unconnected Metal1 shapes   106        0
unpowered instances         4,858      0
GR overflow                 1,209      997
func_a clk_core_a           +0.369     +0.793
==========================  =========  ==========

The placed layout of pd-final2:

.. image:: pd-final2.png
   :width: 600
