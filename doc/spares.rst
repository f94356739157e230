============
Spare groups
============

scripts/spare_table.py wrote this table (``make spare-table``) from
``final.def`` of run be14, at commit 951709e (working tree). The DEF's SHA-256
begins with ``e0017c3dd003bda1``. Write the table again after a layout change
rather than editing it.

The layout holds 133 groups with 1,197 spare cells and 399 tie cells. A cell of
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
     - 2216.7
     - 246.0
     - 62 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 2
     - 2570.2
     - 119.1
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 3
     - 2751.4
     - 150.3
     - 47 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 4
     - 2942.0
     - 150.9
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 5
     - 3119.6
     - 157.8
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 6
     - 117.4
     - 377.4
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 7
     - 318.8
     - 324.1
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 8
     - 478.2
     - 325.7
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 9
     - 667.4
     - 329.5
     - 47 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 10
     - 855.9
     - 326.0
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 11
     - 1045.0
     - 319.7
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 12
     - 1258.4
     - 332.3
     - 41 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 13
     - 1422.8
     - 322.6
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 14
     - 1613.8
     - 328.9
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 15
     - 1799.5
     - 321.9
     - 49 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 16
     - 1980.5
     - 394.1
     - 48 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 17
     - 2089.4
     - 399.4
     - 47 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 18
     - 2391.5
     - 324.4
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 19
     - 2561.6
     - 298.9
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 20
     - 2749.5
     - 304.0
     - 43 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 21
     - 2936.6
     - 297.0
     - 49 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 22
     - 3127.0
     - 308.1
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 23
     - 863.4
     - 414.9
     - 50 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 24
     - 2599.6
     - 464.0
     - 18 x 38
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 25
     - 2750.6
     - 503.4
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 26
     - 2939.6
     - 498.6
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 27
     - 3127.0
     - 497.1
     - 47 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 28
     - 99.8
     - 724.5
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 29
     - 294.5
     - 724.8
     - 46 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 30
     - 475.9
     - 724.2
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 31
     - 668.6
     - 727.3
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 32
     - 852.5
     - 717.9
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 33
     - 1045.6
     - 714.1
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 34
     - 1234.6
     - 724.2
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 35
     - 1418.6
     - 738.4
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 36
     - 1616.6
     - 725.1
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 37
     - 1801.0
     - 725.4
     - 46 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 38
     - 2049.2
     - 725.8
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 39
     - 2183.6
     - 725.1
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 40
     - 2365.0
     - 724.5
     - 47 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 41
     - 2556.5
     - 691.7
     - 42 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 42
     - 2751.1
     - 688.0
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 43
     - 2934.8
     - 690.8
     - 40 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 44
     - 3125.9
     - 692.1
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 45
     - 101.0
     - 881.7
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 46
     - 294.1
     - 888.3
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 47
     - 478.9
     - 883.9
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 48
     - 665.7
     - 885.5
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 49
     - 845.3
     - 885.2
     - 40 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 50
     - 1663.4
     - 887.4
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 51
     - 1800.5
     - 882.0
     - 40 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 52
     - 1991.0
     - 885.5
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 53
     - 2183.1
     - 885.5
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 54
     - 2372.1
     - 883.9
     - 50 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 55
     - 2533.9
     - 850.2
     - 61 x 60
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 56
     - 2936.2
     - 889.6
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 57
     - 3131.9
     - 884.5
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 58
     - 95.3
     - 1096.5
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 59
     - 288.9
     - 1075.7
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 60
     - 476.4
     - 1082.7
     - 41 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 61
     - 666.3
     - 1080.8
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 62
     - 855.8
     - 1074.8
     - 53 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 63
     - 1043.6
     - 1085.5
     - 51 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 64
     - 1234.0
     - 1077.3
     - 45 x 0
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 65
     - 1425.8
     - 1077.6
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 66
     - 1611.2
     - 1089.9
     - 42 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 67
     - 1803.1
     - 1075.4
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 68
     - 1994.4
     - 1082.0
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 69
     - 2178.6
     - 1076.4
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 70
     - 2374.3
     - 1080.1
     - 49 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 71
     - 2564.8
     - 1101.9
     - 96 x 60
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 72
     - 2761.5
     - 1130.9
     - 105 x 83
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 73
     - 2932.6
     - 1080.5
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 74
     - 3124.6
     - 1080.8
     - 48 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 75
     - 97.8
     - 1271.3
     - 46 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 76
     - 291.3
     - 1275.8
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 77
     - 479.1
     - 1275.1
     - 39 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 78
     - 670.8
     - 1281.7
     - 52 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 79
     - 842.2
     - 1267.2
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 80
     - 1015.6
     - 1365.5
     - 130 x 79
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 81
     - 1664.6
     - 1274.5
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 82
     - 1802.6
     - 1271.0
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 83
     - 1993.3
     - 1273.5
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 84
     - 2176.5
     - 1272.0
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 85
     - 2371.5
     - 1274.8
     - 46 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 86
     - 2559.4
     - 1270.7
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 87
     - 2745.9
     - 1269.8
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 88
     - 2931.3
     - 1275.4
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 89
     - 3125.1
     - 1271.3
     - 43 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 90
     - 37.4
     - 1500.0
     - 55 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 91
     - 99.1
     - 1436.4
     - 47 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 92
     - 288.0
     - 1431.0
     - 47 x 15
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 93
     - 475.0
     - 1428.2
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 94
     - 673.8
     - 1420.6
     - 40 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 95
     - 854.8
     - 1432.0
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 96
     - 1045.2
     - 1438.0
     - 47 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 97
     - 1228.4
     - 1430.1
     - 45 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 98
     - 1429.1
     - 1405.5
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 99
     - 1615.8
     - 1431.0
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 100
     - 1798.4
     - 1430.4
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 101
     - 2186.3
     - 1428.8
     - 42 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 102
     - 2374.9
     - 1427.3
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 103
     - 2563.4
     - 1468.8
     - 42 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 104
     - 2750.1
     - 1466.3
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 105
     - 2931.7
     - 1464.1
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 106
     - 3127.4
     - 1469.2
     - 45 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 107
     - 115.0
     - 1762.4
     - 58 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 108
     - 585.7
     - 1738.8
     - 61 x 0
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 109
     - 1038.8
     - 1739.4
     - 45 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 110
     - 1956.5
     - 1750.8
     - 44 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 111
     - 2607.9
     - 1661.6
     - 25 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 112
     - 2750.4
     - 1658.5
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 113
     - 2936.0
     - 1663.2
     - 45 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 114
     - 3128.1
     - 1663.2
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 115
     - 293.8
     - 1834.2
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 116
     - 474.4
     - 1829.2
     - 51 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 117
     - 660.2
     - 1831.4
     - 43 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 118
     - 857.7
     - 1844.6
     - 46 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 119
     - 1045.6
     - 1845.9
     - 53 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 120
     - 1241.1
     - 1826.1
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 121
     - 1424.5
     - 1830.8
     - 44 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 122
     - 1617.5
     - 1828.9
     - 48 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 123
     - 1800.1
     - 1836.8
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 124
     - 2234.4
     - 1827.0
     - 43 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 125
     - 2369.1
     - 1829.8
     - 45 x 11
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 126
     - 2556.6
     - 1856.0
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 127
     - 2753.7
     - 1854.1
     - 47 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 128
     - 2937.1
     - 1852.2
     - 46 x 0
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 129
     - 3124.1
     - 1859.4
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 130
     - 2619.1
     - 2027.0
     - 42 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 131
     - 2746.2
     - 1992.1
     - 44 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 132
     - 2938.0
     - 1997.7
     - 45 x 8
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
   * - 133
     - 3119.9
     - 1997.1
     - 47 x 4
     - a21oi_1, buf_2, buf_8, dfrbp_1, inv_2, mux2_1, nand2_1, nor2_1, o21ai_1; 3 tielo
