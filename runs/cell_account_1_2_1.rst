Cell account of release 1.2.1
=============================

``make account`` ran as the last step of the ``make signoff`` of release 1.2.1, on the stage
databases of builds final-28 and final-top-38 and the per-instance power of their sign-off runs
(signoff-19 and signoff-top-16, typical corner, workload test). It ended in these lines::

  PASS account lane_partition final
  PASS account event_select final

The partition is the layout of release 1.2, rebuilt to the same database. At the top the clock
branch to the partitions is balanced against the partitions' register mean, which puts three
buffers at the root of the top's own tree against two in release 1.2, and clk_cfg follows with
seven against six (clock balance class, 10 against 8). The hold cells went from 331 to 320. The
top's rebuffer cells (987 against 3,000) and hold cells (320 against 1,200) and the partition's
rebuffer cells (334 against 700) are within their targets. The tables below are the account's own
output, written by ``scripts/cell_account.py`` and copied here unchanged; compare them with the
Cell account of release 1.2.

lane_partition
~~~~~~~~~~~~~~

================== ========= ====== ====== ====== ====== ====== ======== ========
class              synthesis  place    cts  route    eco  final area um2 power mW
================== ========= ====== ====== ====== ====== ====== ======== ========
netlist logic          6,110  5,400  5,378  5,376  5,376  5,376   48,053     0.28
netlist register       2,631  2,631  2,631  2,631  2,631  2,631  167,157     4.00
netlist clock gate        65     65     65     65     65     65    2,005     0.15
clock upper                0      0    101    101    101    101    2,324     0.87
clock leaf                 0      0    419    419    419    419    7,243     1.15
clock sram                 0      0      4      4      4      4       58     0.03
lane delay                 0      0     34     34     34     34      494     0.02
setup rebuffer             0     96    334    334    334    334    1,956     0.02
setup remap                0     13     24     26     26     26      263     0.00
design slew                0  1,139    969    989    989    989    7,522     0.11
design fanout              0    232    209    256    256    256    1,898     0.07
design capacitance         0     45     35     35     35     35      254     0.00
hold                       0      4    289    425    425    425    6,385     0.06
antenna repair             0      0      0      3      3      3       16     0.00
port input                 0     27     27     27     27     27      203     0.00
port output                0    260    260    260    260    260    1,925     0.02
port buffer                0      0     24     24     24     24      218     0.00
lockup                     0      1      1      1      1      1       29     0.00
tie                        0    340    340    340    340    340    2,468     0.00
unclassified               0      0      0      0      0      0        0     0.00
sram macros                4      4      4      4      4      4              2.25
cells                  8,806 10,253 11,144 11,350 11,350 11,350  250,471     9.05
================== ========= ====== ====== ====== ====== ====== ======== ========

============================= ========= ======= ======= ======= ======= =======
figure                        synthesis   place     cts   route     eco   final
============================= ========= ======= ======= ======= ======= =======
cells added                           0   2,157   1,139     211       0       0
cells removed                         0     710     248       5       0       0
netlist cells resized                 0      49     119      89      89      89
cell area um2                   223,786 233,417 248,101 250,471 250,471 250,471
utilization %                     59.71   62.28   66.20   66.83   66.83   66.83
clock wire um                         0       0 139,400 172,111 172,111 172,111
clock tree buffers                    0       0     524     524     524     524
clock tree buffer floor             362     363     363     363     363     363
leaf drivers                          0       0     423     423     423     423
leaf driver floor                   351     352     352     352     352     352
sinks per leaf, mean                  0       0    6.23    6.23    6.23    6.23
clock gates driving registers        65      65       0       0       0       0
sinks per gate, mean              34.68   34.69       0       0       0       0
levels from clk_core             0 to 1  0 to 1  5 to 6  5 to 6  5 to 6  5 to 6
levels from lclk                 1 to 2  1 to 2  5 to 6  5 to 6  5 to 6  5 to 6
============================= ========= ======= ======= ======= ======= =======

Leaf drivers of the final layout by their sinks: 1 sinks 5, 2 sinks 13, 3 sinks 17, 4 sinks 40, 5
sinks 60, 6 sinks 66, 7 sinks 78, 8 sinks 144 (mean 6.23).

=================== ===== === ===== === =====
hold endpoint class place cts route eco final
=================== ===== === ===== === =====
lane                    0  17    17  17    17
sram                    4   8    27  27    27
register                0 264   378 378   378
scan input              0   0     3   3     3
=================== ===== === ===== === =====

============== =================================================================================
class          masters at final
============== =================================================================================
clock upper    buf_8 69, buf_2 14, buf_16 10, buf_4 8
clock leaf     buf_8 167, buf_4 167, buf_2 82, buf_16 3
clock sram     buf_4 4
setup rebuffer inv_1 267, buf_1 57, inv_2 6, inv_4 2, dlygate4sd2_1 1, buf_2 1
setup remap    nand3_1 7, o21ai_1 3, a22oi_1 3, xnor2_1 2, nor2_1 2, nand2_1 2, 5 others 7
hold           dlygate4sd3_1 299, dlygate4sd2_1 51, buf_1 42, dlygate4sd1_1 27, buf_2 4, buf_4 2
============== =================================================================================

Design repair cells of the final layout by the netlist net that they serve, for the 20 nets with the
most. The sinks are the netlist pins and ports that the repair tree drives. The floor is the least
number of buffers with which no driver drives more than 8 pins, ceil((sinks - 8) / 7) for more than
8 sinks. Other buffers are the setup, hold and port buffers in the same tree, and the main load is
the input pin that most of the sinks share. The wire is the routed length of the tree's nets, and
the span the half perimeter around the driver and the sinks.

===================== ================================= ============ ============= ===== =========== ===== ============= ======= =======
net                   driver                            repair cells other buffers sinks   main load floor cells / floor wire um span um
===================== ================================= ============ ============= ===== =========== ===== ============= ======= =======
scan_enable           port scan_enable                           316           119 2,696   SCE 2,696   384          0.82  37,385   1,499
_00501_               _06590_/Y                                  107             0   573      B1 452    81          1.32  10,828   1,430
_00455_               _06544_/Y                                   88             0   422      B1 295    60          1.47   9,760   1,345
_00825_               _06914_/X                                   56             0   267 RESET_B 265    37          1.51   6,494   1,357
u_sorter.half_kept[0] u_sorter.half_kept[0]$_DFF_PN0_/Q           48             0   206      A1 107    29          1.66   7,173   1,206
scan_mode             port scan_mode                              30             7   113       B1 73    15          2.00   4,775   1,293
_00900_               _06989_/Y                                   27             0   126       B2 95    17          1.59   5,232   1,255
_00887_               _06976_/X                                   24             0   121       A1 64    17          1.41   3,844   1,122
rst_core_n            port rst_core_n                             24             1    81  RESET_B 79    11          2.18   2,937   1,070
_00909_               _06998_/X                                   20             5   114       A1 67    16          1.25   5,567   1,246
_00811_               _06900_/X                                   19             0   105 RESET_B 101    14          1.36   2,095     647
_00860_               _06949_/Y                                   14             8   112       A1 69    15          0.93   3,549   1,098
_00881_               _06970_/Y                                   13             5    87       B2 55    12          1.08   2,034     846
u_sorter.half_kept[1] u_sorter.half_kept[1]$_DFF_PN0_/Q           13             0    54       B1 33     7          1.86   3,457   1,182
_00862_               _06951_/Y                                   10             4    67       A1 35     9          1.11   2,583   1,117
_02805_               _08894_/Y                                    9             1    72       B1 30    10          0.90     697     369
u_port.lane_active    u_port.lane_active$_DFF_PN0_/Q               9             0     4       SCD 1     0             -     666     637
_00918_               _07007_/X                                    8             4    61       A1 55     8          1.00   2,528     906
net18182              remap18233/Y                                 8            16   112       B2 96    15          0.53   4,106   1,138
_00919_               _07008_/Y                                    7             5    61       A1 56     8          0.88   2,883   1,040
===================== ================================= ============ ============= ===== =========== ===== ============= ======= =======

======================================= =====
design repair                           count
======================================= =====
cells                                   1,280
nets served                               227
floor of these nets                     1,056
nets over their floor by more than 25 %   122
cells on them                             663
nets of 8 sinks or fewer among them        83
cells on those                            125
======================================= =====

Power of the final layout by group (signoff, 9.05 mW in its report, clock 2.20 mW):

============== ==== =====
group            mW     %
============== ==== =====
clock tree     2.20  24.3
registers      4.00  44.2
hold cells     0.06   0.7
repair buffers 0.21   2.3
srams          2.25  24.9
other logic    0.33   3.7
total          9.05 100.0
============== ==== =====

Power of the setup repair cells by the driver that they serve:

===================== ===== =====
driver                cells    mW
===================== ===== =====
_*_/Y/sg13g2_inv_1       64 0.007
_*_/Y/sg13g2_a221oi_1     3 0.004
_*_/Y/sg13g2_nand3_1      9 0.002
_*_/X/sg13g2_and3_2      29 0.002
_*_/Y/sg13g2_nand2_2      1 0.002
_*_/Y/sg13g2_nand2_1     12 0.001
_*_/Y/sg13g2_o21ai_1      2 0.001
_*_/X/sg13g2_and3_1      15 0.001
_*_/X/sg13g2_or2_1       12 0.001
_*_/Y/sg13g2_a22oi_1      2 0.001
===================== ===== =====

event_select
~~~~~~~~~~~~

================== ========= ====== ====== ====== ====== ====== ======== ========
class              synthesis  place    cts  route    eco  final area um2 power mW
================== ========= ====== ====== ====== ====== ====== ======== ========
netlist logic         34,618 32,306 32,295 32,295 32,295 32,295  308,276     0.62
netlist register       8,982  8,982  8,982  8,982  8,982  8,982  570,934    13.32
netlist clock gate       293    293    293    293    293    293    9,038     0.39
clock branch               0      0     37     37     37     37      773     0.52
clock upper                0      0    359    359    359    359    8,272     2.55
clock leaf                 0      0  1,310  1,310  1,310  1,310   14,245     2.70
clock balance              0      0     10     10     10     10      145     0.05
clock sram                 0      0      4      4      4      4       94     0.09
clock scan delay           0      0      8      8      8      8       80     0.00
setup rebuffer             0    991    987    987    987    987    7,644     3.03
setup remap                0    126    137    137    137    137    1,352     0.01
design slew                0  4,876  4,876  4,886  4,985  4,985   39,926     2.63
design fanout              0  1,162  1,196  1,431  1,434  1,434   10,977     0.22
design capacitance         0    228    224    224    224    224    1,675     0.09
hold                       0      5     76    320    320    320    3,919     0.02
antenna partition          0      0      0     68     68     68      370     0.00
antenna repair             0      0      0     99    101    101      550     0.00
port input                 0    287    287    287    287    287    2,584     0.13
port output                0    335    335    335    335    335    2,558     0.43
lockup                     0      1      1      1      1      1       29     0.00
tie                        0    707    707    707    707    707    5,131     0.00
unclassified               0      0      0      0      0      0        0     0.00
sram macros                4      4      4      4      4      4              7.57
partition macros           4      4      4      4      4      4              0.00
cells                 43,893 50,299 52,124 52,780 52,884 52,884  988,570    34.38
================== ========= ====== ====== ====== ====== ====== ======== ========

================================= ========= ======= ======== ======== ======== ========
figure                            synthesis   place      cts    route      eco    final
================================= ========= ======= ======== ======== ======== ========
cells added                               0   8,718    1,872      656      104        0
cells removed                             0   2,312       47        0        0        0
netlist cells resized                     0     510      827    1,018    1,018    1,018
cell area um2                       907,456 952,859  980,770  987,560  988,570  988,570
utilization %                         61.36   64.43    66.32    66.78    66.84    66.84
clock wire um                             0       0  283,334  337,188  337,202  337,202
clock tree buffers                        0       0    1,728    1,728    1,728    1,728
clock tree buffer floor               1,095   1,095    1,095    1,096    1,096    1,096
leaf drivers                              0       0    1,331    1,331    1,331    1,331
leaf driver floor                       948     948      948      949      949      949
sinks per leaf, mean                      0       0     6.72     6.72     6.72     6.72
clock gates driving registers           293     293       10       10       10       10
sinks per gate, mean                  25.32   25.32      4.0      4.0      4.0      4.0
levels from u_clk_cfg_mux_u_cell     0 to 1  0 to 1 13 to 13 13 to 13 13 to 13 13 to 13
levels from u_clk_core_mux_u_cell    0 to 1  0 to 1  8 to 11  8 to 11  8 to 11  8 to 11
================================= ========= ======= ======== ======== ======== ========

Leaf drivers of the final layout by their sinks: 1 sinks 10, 2 sinks 19, 3 sinks 45, 4 sinks 94, 5
sinks 130, 6 sinks 174, 7 sinks 178, 8 sinks 681 (mean 6.72).

=================== ===== === ===== === =====
hold endpoint class place cts route eco final
=================== ===== === ===== === =====
lane                    0   0     0   0     0
sram                    5  35    53  53    53
register                0  37   149 149   149
scan input              0   4   118 118   118
=================== ===== === ===== === =====

================ ===================================================================================
class            masters at final
================ ===================================================================================
clock upper      buf_8 251, buf_2 43, buf_16 33, buf_4 32
clock leaf       buf_2 995, buf_4 251, buf_8 61, buf_16 3
clock branch     buf_2 17, buf_8 9, buf_16 8, buf_4 3
clock balance    buf_4 10
clock sram       buf_8 4
clock scan delay buf_2 7, dlygate4sd3_1 1
setup rebuffer   inv_1 459, inv_2 185, buf_1 178, inv_4 45, buf_2 42, buf_8 41, 3 others 37
setup remap      o21ai_1 14, nand2_1 14, xnor2_1 11, nor2_1 11, inv_1 11, and2_1 11, 17 others 65
hold             buf_1 101, dlygate4sd1_1 72, dlygate4sd3_1 64, dlygate4sd2_1 50, buf_2 20, buf_4 13
================ ===================================================================================

Design repair cells of the final layout by the netlist net that they serve, for the 20 nets with the
most. The sinks are the netlist pins and ports that the repair tree drives. The floor is the least
number of buffers with which no driver drives more than 8 pins, ceil((sinks - 8) / 7) for more than
8 sinks. Other buffers are the setup, hold and port buffers in the same tree, and the main load is
the input pin that most of the sinks share. The wire is the routed length of the tree's nets, and
the span the half perimeter around the driver and the sinks.

=========== ================ ============ ============= ===== ============= ===== ============= ======= =======
net         driver           repair cells other buffers sinks     main load floor cells / floor wire um span um
=========== ================ ============ ============= ===== ============= ===== ============= ======= =======
scan_enable port scan_enable        1,465            38 9,283     SCE 9,275 1,325          1.11 164,196   3,835
_004232_    _038842_/X                759             4 4,131 RESET_B 4,028   589          1.29  60,191   3,356
_002868_    _037478_/Y                149             0   764         A 761   108          1.38  13,531   1,985
_003902_    _038512_/Y                 73             0   337         A 336    47          1.55   8,615   1,939
_002823_    _037433_/Y                 46             4   222         A 218    31          1.48   4,610   1,076
_001862_    remap70198/Y               30             0   128        B2 113    18          1.67   2,450     744
_001858_    remap70197/Y               27             0   113        A1 102    15          1.80   2,298     744
_003873_    _038483_/Y                 26             0   103         A 101    14          1.86   5,005   1,779
_001866_    _036476_/X                 25             2   128        B2 112    18          1.39   2,252     793
_001894_    _036504_/Y                 25             2   115          A 93    16          1.56   2,761   1,252
_002745_    _037355_/Y                 24             0   113        B1 103    15          1.60   3,240   1,216
_019958_    _054568_/Y                 24             0    96         B2 84    13          1.85   4,920   1,482
_021094_    _055704_/X                 24             0    96         B2 83    13          1.85   5,326   1,829
_017454_    _052064_/Y                 23             0    96         B2 89    13          1.77   5,108   1,702
_001812_    _036422_/Y                 22             1   106         A1 89    14          1.57   1,771     776
_001845_    _036455_/X                 22             0   128        B2 125    18          1.22   2,442     610
_016808_    _051418_/Y                 22             0    97         A1 88    13          1.69   5,361   1,702
_017447_    _052057_/Y                 22             1    96         B2 86    13          1.69   4,605   1,672
_016846_    _051456_/Y                 21             0    97         A1 71    13          1.62   5,024   1,482
_021103_    _055713_/Y                 21             0    96         B2 93    13          1.62   4,899   1,741
=========== ================ ============ ============= ===== ============= ===== ============= ======= =======

======================================= =====
design repair                           count
======================================= =====
cells                                   6,643
nets served                             1,805
floor of these nets                     4,035
nets over their floor by more than 25 % 1,584
cells on them                           4,674
nets of 8 sinks or fewer among them     1,174
cells on those                          1,360
======================================= =====

Power of the final layout by group (signoff, 70.59 mW in its report, clock 6.31 mW):

============== ===== =====
group             mW     %
============== ===== =====
clock tree      6.30  18.3
registers      13.32  38.7
hold cells      0.02   0.1
repair buffers  5.99  17.4
srams           7.57  22.0
partitions      0.00   0.0
other logic     1.18   3.4
total          34.38 100.0
============== ===== =====

Power of the setup repair cells by the driver that they serve:

============================================================== ===== =====
driver                                                         cells    mW
============================================================== ===== =====
u_host_link.west_stage[*]$_DFF_P_/Q/sg13g2_sdfrbpq_1             260 2.823
_*_/Y/sg13g2_inv_4                                                46 0.043
u_lane*/slice_data[*]/lane_partition                              18 0.034
u_out.u_buf2.u_macro/A_DOUT[*]/RM_IHPSG13_1P_256x32_c2_bm_bist    30 0.023
_*_/Y/sg13g2_inv_1                                               104 0.022
_*_/Y/sg13g2_nand4_1                                              42 0.020
u_out.u_buf1.u_macro/A_DOUT[*]/RM_IHPSG13_1P_256x32_c2_bm_bist    25 0.015
_*_/Y/sg13g2_nand2_1                                              15 0.008
_*_/Y/sg13g2_inv_2                                                63 0.008
u_out.u_buf3.u_macro/A_DOUT[*]/RM_IHPSG13_1P_256x32_c2_bm_bist    14 0.008
============================================================== ===== =====
