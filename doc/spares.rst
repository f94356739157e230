============
Spare groups
============

scripts/spare_table.py wrote this table (``make spare-table``) from
``final.def`` of run be25, at commit ecf2605 (working tree). The DEF's SHA-256
begins with ``c03469f146831cb0``. Write the table again after a layout change
rather than editing it.

The layout holds 136 groups with 1,224 spare cells and 408 tie cells. A cell of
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
     - 2576.6
     - 138.9
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 2
     - 2746.8
     - 133.2
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 3
     - 2939.5
     - 142.4
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 4
     - 3125.5
     - 144.0
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 5
     - 290.0
     - 321.3
     - 40 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 6
     - 481.6
     - 324.8
     - 43 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 7
     - 666.0
     - 326.0
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 8
     - 857.2
     - 326.3
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 9
     - 1046.5
     - 316.9
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 10
     - 1238.1
     - 325.1
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 11
     - 1423.2
     - 321.3
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 12
     - 1613.9
     - 325.1
     - 57 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 13
     - 1797.0
     - 324.4
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 14
     - 1990.9
     - 403.5
     - 45 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 15
     - 2251.2
     - 327.9
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 16
     - 2370.3
     - 328.2
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 17
     - 2559.7
     - 304.6
     - 42 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 18
     - 2751.1
     - 305.9
     - 48 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 19
     - 2938.1
     - 307.1
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 20
     - 3124.8
     - 304.0
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 21
     - 101.6
     - 422.4
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 22
     - 501.2
     - 661.5
     - 60 x 0
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 23
     - 855.9
     - 409.8
     - 48 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 24
     - 2608.5
     - 490.5
     - 26 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 25
     - 2750.6
     - 498.6
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 26
     - 2940.7
     - 490.5
     - 53 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 27
     - 3126.8
     - 497.1
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 28
     - 99.4
     - 713.8
     - 47 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 29
     - 287.5
     - 723.9
     - 45 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 30
     - 484.7
     - 727.7
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 31
     - 670.0
     - 696.2
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 32
     - 856.4
     - 728.9
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 33
     - 1048.7
     - 725.1
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 34
     - 1230.2
     - 712.5
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 35
     - 1426.4
     - 723.2
     - 50 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 36
     - 1609.1
     - 719.5
     - 33 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 37
     - 1803.1
     - 724.8
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 38
     - 1993.4
     - 725.1
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 39
     - 2180.6
     - 724.5
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 40
     - 2374.0
     - 723.9
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 41
     - 2562.5
     - 689.8
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 42
     - 2658.6
     - 797.9
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 43
     - 2749.8
     - 687.6
     - 48 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 44
     - 2936.0
     - 689.2
     - 52 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 45
     - 3127.0
     - 689.8
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 46
     - 97.6
     - 882.6
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 47
     - 292.0
     - 889.6
     - 46 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 48
     - 475.9
     - 884.5
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 49
     - 662.2
     - 888.0
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 50
     - 848.3
     - 885.2
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 51
     - 1666.3
     - 884.2
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 52
     - 1804.0
     - 885.5
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 53
     - 1992.4
     - 886.7
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 54
     - 2188.4
     - 888.9
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 55
     - 2372.1
     - 882.9
     - 46 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 56
     - 2520.4
     - 903.4
     - 12 x 26
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 57
     - 2829.0
     - 918.9
     - 5 x 30
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 58
     - 2942.0
     - 886.7
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 59
     - 3125.0
     - 882.9
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 60
     - 99.4
     - 1078.2
     - 47 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 61
     - 291.4
     - 1078.2
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 62
     - 481.6
     - 1084.5
     - 45 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 63
     - 667.2
     - 1080.8
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 64
     - 862.6
     - 1077.6
     - 48 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 65
     - 1049.1
     - 1071.0
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 66
     - 1237.2
     - 1065.3
     - 49 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 67
     - 1425.9
     - 1075.7
     - 61 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 68
     - 1589.8
     - 1075.1
     - 28 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 69
     - 1803.3
     - 1075.7
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 70
     - 1991.4
     - 1076.4
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 71
     - 2187.9
     - 1080.8
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 72
     - 2369.3
     - 1077.0
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 73
     - 2512.6
     - 1077.0
     - 24 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 74
     - 2744.3
     - 1134.9
     - 96 x 26
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 75
     - 2942.0
     - 1077.3
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 76
     - 3121.5
     - 1075.4
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 77
     - 100.6
     - 1267.9
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 78
     - 286.9
     - 1273.5
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 79
     - 475.6
     - 1269.8
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 80
     - 670.6
     - 1281.1
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 81
     - 837.0
     - 1269.1
     - 48 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 82
     - 1650.5
     - 1272.6
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 83
     - 1800.4
     - 1272.9
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 84
     - 1989.2
     - 1271.0
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 85
     - 2179.4
     - 1269.1
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 86
     - 2370.7
     - 1272.3
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 87
     - 2561.0
     - 1276.1
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 88
     - 2746.5
     - 1272.3
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 89
     - 2940.3
     - 1275.8
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 90
     - 3124.4
     - 1270.1
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 91
     - 95.9
     - 1438.6
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 92
     - 289.3
     - 1434.2
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 93
     - 482.3
     - 1436.7
     - 41 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 94
     - 667.3
     - 1435.8
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 95
     - 854.9
     - 1428.2
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 96
     - 1045.5
     - 1438.6
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 97
     - 1235.8
     - 1429.8
     - 52 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 98
     - 1420.9
     - 1439.9
     - 46 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 99
     - 1607.5
     - 1435.1
     - 36 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 100
     - 1802.1
     - 1435.8
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 101
     - 1993.0
     - 1433.9
     - 40 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 102
     - 2183.6
     - 1434.8
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 103
     - 2365.1
     - 1453.7
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 104
     - 2560.8
     - 1466.0
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 105
     - 2752.0
     - 1468.5
     - 47 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 106
     - 2934.6
     - 1466.6
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 107
     - 3125.8
     - 1467.0
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 108
     - 106.5
     - 1780.1
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 109
     - 291.0
     - 1745.4
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 110
     - 854.8
     - 1742.6
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 111
     - 1461.2
     - 1751.7
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 112
     - 2429.6
     - 1738.8
     - 63 x 0
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 113
     - 2607.1
     - 1661.6
     - 25 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 114
     - 2747.5
     - 1666.4
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 115
     - 2937.0
     - 1664.1
     - 41 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 116
     - 3126.7
     - 1661.0
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 117
     - 290.0
     - 1827.3
     - 43 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 118
     - 485.7
     - 1827.0
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 119
     - 668.3
     - 1827.9
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 120
     - 856.4
     - 1844.3
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 121
     - 1049.2
     - 1842.8
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 122
     - 1232.9
     - 1832.7
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 123
     - 1425.1
     - 1832.4
     - 39 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 124
     - 1616.9
     - 1836.5
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 125
     - 1803.3
     - 1830.8
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 126
     - 1992.2
     - 1900.1
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 127
     - 2184.3
     - 1839.6
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 128
     - 2368.2
     - 1837.4
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 129
     - 2556.9
     - 1851.3
     - 41 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 130
     - 2750.8
     - 1850.6
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 131
     - 2941.7
     - 1860.4
     - 51 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 132
     - 3126.3
     - 1856.0
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 133
     - 2620.4
     - 2005.6
     - 42 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 134
     - 2758.4
     - 2011.6
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 135
     - 2935.2
     - 2021.4
     - 48 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 136
     - 3119.3
     - 2014.4
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
