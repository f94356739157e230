Global-route capacity behind the clock tree (be-gr A to M)
==========================================================

With the placement's layer cuts (0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5), global routing of the first clock-tree database ended with 415 tracks
of overflow, and every overflowing gcell still had free tracks. The overflow
sat south-west of the keep-out, where the region checker's nets turn round it,
and on gcells that the keep-out's edges cut in part (capacity 5 or 6).

::

   [INFO GRT-9010] 296 gcell edges exceed the adjusted capacity by 415 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2980.8, 806.4) (3009.6, 835.2) um: 108% of what detailed routing can fill

Each trial routed the same database, and only the cuts and the clock layers
changed. Region cuts round the keep-out only add to the layer cuts, so they
made it worse, and 150 congestion iterations did not move the last six tracks.

=====  ===========================  ==============  ========
Trial  Cuts Metal2 to Metal5        Clock layers    Overflow
=====  ===========================  ==============  ========
r1     0.65 0.5 0.15 0.15           Metal4-Metal5   415
A      0.45 0.3 0.1 0.1             Metal4-Metal5   84
D      0.35 0.2 0.05 0.05           Metal3-Metal5   26
E      0.3 0.15 0 0                 Metal3-Metal5   6
H      0.2 0.1 0 0                  Metal3-Metal5   3
M      0 0 0 0                      Metal4-Metal5   0
=====  ===========================  ==============  ========

The routing stages now cut no capacity, and placement keeps its own cuts. The
router then reported no violation on be-r3 and took 22 s, so the cuts were
not needed for its speed. What was not checked is a placement density limit
round the keep-out, which would let the cuts return.
