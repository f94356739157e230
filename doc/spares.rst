============
Spare groups
============

scripts/spare_table.py wrote this table (``make spare-table``) from
``final.def`` of run spares, at commit 7f4a771 (working tree). The DEF's SHA-256
begins with ``113cbdbc850bccf5``. Write the table again after a layout change
rather than editing it.

The layout holds 132 groups with 1,188 spare cells and 396 tie cells. A cell of
a group is named ``spare_<group>_<cell>``, and its tie cells
``spare_<group>_tie_<n>`` drive the nets ``spare_<group>_low_<n>``. The place of
a group is the mean origin of its cells, and the box is the extent of their
origins. The specification (section Spare cells) explains the groups.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 12 60

   * - Group
     - x (um)
     - y (um)
     - Box (um)
     - Cells
   * - 1
     - 2578.9
     - 105.2
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 2
     - 2747.8
     - 133.6
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 3
     - 2934.8
     - 135.4
     - 41 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 4
     - 3077.3
     - 167.3
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 5
     - 293.0
     - 327.9
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 6
     - 474.2
     - 325.7
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 7
     - 665.4
     - 322.2
     - 48 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 8
     - 859.8
     - 324.8
     - 50 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 9
     - 1050.0
     - 326.3
     - 46 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 10
     - 1243.1
     - 353.4
     - 42 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 11
     - 1426.4
     - 329.5
     - 46 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 12
     - 1613.1
     - 324.4
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 13
     - 1805.8
     - 326.0
     - 41 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 14
     - 1989.6
     - 326.7
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 15
     - 2557.3
     - 302.1
     - 57 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 16
     - 2749.6
     - 298.6
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 17
     - 2936.1
     - 299.9
     - 40 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 18
     - 3125.9
     - 299.6
     - 52 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 19
     - 107.4
     - 422.4
     - 36 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 20
     - 922.5
     - 434.7
     - 22 x 23
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 21
     - 2608.4
     - 505.3
     - 24 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 22
     - 2751.3
     - 500.5
     - 43 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 23
     - 2935.3
     - 503.4
     - 48 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 24
     - 3127.5
     - 500.5
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 25
     - 104.5
     - 723.2
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 26
     - 291.3
     - 722.3
     - 46 x 23
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 27
     - 476.6
     - 720.4
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 28
     - 667.1
     - 726.1
     - 41 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 29
     - 859.0
     - 718.5
     - 43 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 30
     - 1044.9
     - 723.6
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 31
     - 1233.0
     - 720.4
     - 41 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 32
     - 1425.5
     - 731.4
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 33
     - 1619.5
     - 727.6
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 34
     - 1807.6
     - 726.7
     - 41 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 35
     - 1980.6
     - 713.2
     - 40 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 36
     - 2184.2
     - 730.2
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 37
     - 2372.4
     - 725.1
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 38
     - 2561.2
     - 696.5
     - 48 x 19
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 39
     - 2752.6
     - 688.9
     - 39 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 40
     - 2935.6
     - 695.5
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 41
     - 3129.5
     - 694.3
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 42
     - 91.9
     - 884.5
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 43
     - 283.8
     - 886.1
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 44
     - 474.6
     - 885.5
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 45
     - 662.9
     - 886.7
     - 41 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 46
     - 836.8
     - 885.5
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 47
     - 1164.8
     - 786.2
     - 50 x 0
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 48
     - 1646.4
     - 887.7
     - 40 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 49
     - 1801.2
     - 887.0
     - 51 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 50
     - 1990.7
     - 885.2
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 51
     - 2181.4
     - 883.6
     - 50 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 52
     - 2362.6
     - 893.0
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 53
     - 2532.3
     - 874.1
     - 103 x 76
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 54
     - 2720.8
     - 816.2
     - 54 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 55
     - 2933.8
     - 875.4
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 56
     - 3130.4
     - 886.1
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 57
     - 99.1
     - 1069.7
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 58
     - 282.9
     - 1080.1
     - 39 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 59
     - 475.1
     - 1082.7
     - 50 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 60
     - 666.9
     - 1078.9
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 61
     - 858.1
     - 1083.6
     - 52 x 26
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 62
     - 1046.1
     - 1092.4
     - 44 x 0
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 63
     - 1236.7
     - 1081.7
     - 61 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 64
     - 1424.8
     - 1067.5
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 65
     - 1618.7
     - 1081.1
     - 62 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 66
     - 1802.9
     - 1080.8
     - 40 x 19
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 67
     - 1986.0
     - 1077.6
     - 50 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 68
     - 2176.5
     - 1079.5
     - 49 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 69
     - 2371.5
     - 1080.1
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 70
     - 2510.9
     - 1074.2
     - 25 x 30
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 71
     - 2755.5
     - 1139.0
     - 79 x 30
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 72
     - 2930.0
     - 1069.4
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 73
     - 3115.4
     - 1082.0
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 74
     - 101.3
     - 1272.0
     - 41 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 75
     - 280.5
     - 1275.8
     - 45 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 76
     - 479.7
     - 1277.3
     - 39 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 77
     - 667.6
     - 1268.2
     - 54 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 78
     - 858.0
     - 1277.0
     - 49 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 79
     - 913.6
     - 1211.8
     - 16 x 26
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 80
     - 1669.6
     - 1273.5
     - 51 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 81
     - 1801.4
     - 1276.1
     - 41 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 82
     - 1986.1
     - 1276.4
     - 39 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 83
     - 2176.8
     - 1270.1
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 84
     - 2374.1
     - 1278.0
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 85
     - 2557.1
     - 1279.5
     - 33 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 86
     - 2747.6
     - 1269.4
     - 41 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 87
     - 2932.0
     - 1274.5
     - 37 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 88
     - 3133.9
     - 1273.5
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 89
     - 93.9
     - 1435.8
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 90
     - 282.0
     - 1433.9
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 91
     - 476.9
     - 1429.2
     - 44 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 92
     - 667.7
     - 1432.0
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 93
     - 862.8
     - 1430.7
     - 56 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 94
     - 1047.6
     - 1439.9
     - 42 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 95
     - 1232.2
     - 1433.2
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 96
     - 1421.6
     - 1433.2
     - 46 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 97
     - 1609.8
     - 1427.6
     - 46 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 98
     - 1798.5
     - 1455.9
     - 50 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 99
     - 2011.5
     - 1427.6
     - 48 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 100
     - 2182.3
     - 1433.2
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 101
     - 2374.0
     - 1430.4
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 102
     - 2560.1
     - 1470.4
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 103
     - 2751.7
     - 1467.6
     - 70 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 104
     - 2938.4
     - 1470.7
     - 43 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 105
     - 3117.2
     - 1469.5
     - 52 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 106
     - 139.0
     - 1765.9
     - 52 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 107
     - 1037.3
     - 1743.5
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 108
     - 1802.8
     - 1746.7
     - 64 x 26
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 109
     - 1997.7
     - 1753.9
     - 42 x 0
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 110
     - 2607.6
     - 1648.7
     - 24 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 111
     - 2750.7
     - 1661.9
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 112
     - 2939.4
     - 1657.2
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 113
     - 3116.6
     - 1664.5
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 114
     - 279.6
     - 1832.7
     - 49 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 115
     - 478.7
     - 1834.2
     - 41 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 116
     - 662.6
     - 1831.1
     - 47 x 19
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 117
     - 853.9
     - 1836.8
     - 48 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 118
     - 1043.4
     - 1845.3
     - 39 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 119
     - 1252.6
     - 1866.7
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 120
     - 1425.0
     - 1833.6
     - 50 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 121
     - 1609.5
     - 1828.3
     - 55 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 122
     - 1796.2
     - 1834.9
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 123
     - 1960.1
     - 1832.0
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 124
     - 2383.3
     - 1830.5
     - 48 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 125
     - 2559.8
     - 1856.6
     - 41 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 126
     - 2748.3
     - 1856.0
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 127
     - 2937.8
     - 1850.3
     - 40 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 128
     - 3120.0
     - 1988.3
     - 46 x 0
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 129
     - 3122.8
     - 1856.6
     - 48 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 130
     - 2619.1
     - 2001.2
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 131
     - 2748.2
     - 2001.8
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 132
     - 2943.0
     - 2000.9
     - 42 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
