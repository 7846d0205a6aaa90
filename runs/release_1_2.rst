Release 1.2
===========

Release 1.2 gives the partition an outline sized for the cell set of release 1.1, plans the
clock arrivals of the host link, and finds the top's last area at its causes, with the function,
netlists, clock structure, pins and power grid of release 1.1. It is commit ``26660d9``. ``make
signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of that commit into an empty build
folder in 70 min 49 s: SIGNOFF PASS for the partition (signoff-17) and for the top
(signoff-top-14), and the own checks and the cell account passed. ``signoff run --release`` then
ran on the same databases in a clone beside the locked files, so that the lock was compared
(release-6 and release-top-4), and ``make views`` built the hand-off views there.

=========================== ======== ===============================================================
Step                        Time     Result
=========================== ======== ===============================================================
build-lane_partition        177 s    synthesis and layout to GDS (final-27), route check passes
build-views                 26 s     the partition's abstract and one timing model per corner
build-event_select          588 s    synthesis and layout to GDS (final-top-35), no congestion left
signoff-lane_partition      1,105 s  SIGNOFF PASS, 29 checks (signoff-17)
signoff-event_select        2,101 s  SIGNOFF PASS, 30 checks (signoff-top-14)
checks                      237 s    reset, scan shift, flat timing, flat clocks, capture table pass
account                     14 s     cell account of both levels, every target met
release-6                   18.7 min ``signoff run --release``, lane_partition, SIGNOFF PASS, 30
                                     checks, lock and record compared
release-top-4               27.9 min ``signoff run --release``, event_select, SIGNOFF PASS, 31
                                     checks, lock and record compared
antenna-strict              40 min   the stricter antenna deck on the top's GDS, no marker over 31
                                     rules
=========================== ======== ===============================================================

The step times are longer than those of release 1.1 because CI and the partition's release run
shared the machine with them.

Causes
------

Release 1.1 left three items open. The partition's placed utilization had fallen to 61.50 % in
the released outline, with its two logic columns at 40 and 39 %, because the 1.1 flow placed
2,800 um2 fewer cells. The top's cell area stood at 999,036 um2 against 996,000 um2. Its largest
hold groups were the host link's ports (231 hold cells on output ports and 130 input buffers
sized up to delay cells) and the configuration copies from clk_cfg into clk_core. The two
tree-buffer targets lay under the floor that the fanout limit of 8 on clock nets sets (Clock
tree, section Design values), and are withdrawn: the account keeps counting tree buffers and now
prints each level's floor beside the count (363 and 1,095), and their pending rows are gone.

The builds of this job found four more causes.

- The place and route tool's hold repair pads ends that already meet its margin but narrowly,
  for coupling and variation that the sign-off does not model. On final-top-31 the eco stage
  found no hold violation and still inserted 418 hold buffers. Every hold repair of both levels
  now runs to its margin with the padding turned off (``repair_hold_to_margin`` in
  ``tools/layout_options.tcl``).
- The eco stage's design repair to 40 % of the slew limit, which the lighter repair of release
  1.1 could not replace, served one net: scan_clk behind its port buffer, a buf_1 with 0.44 ns of
  slew at the fast corner, which held the partitions' scan_clk pins over their budget (0.73 to
  0.82 ns against 0.75 ns on final-top-28) until that repair resized it. The buffer is a buf_8 in
  the tree stage now, the scan delay cells make the delay up to the clock muxes, and the eco
  stage repairs to 60 % of the slew limit.
- The scan delay cells formed one chain for each clock mux. With 0.7 ns of delay on each and no
  common path, the derate took the configuration copies' hold in the scan modes below the
  functional one (626 hold cells on final-top-30). One chain now serves both muxes.
- The tree builder sizes the leaves to their slew aim where the rows have room and eases the aim
  where they have none. The crowded bands of release 1.1 had kept many leaves small, and the lower
  target density that the columns need took the partition's clock cells from 2.01 to 2.33 mW at
  0.66. The target density is therefore the highest that keeps the regions within the check's
  spread with room (0.67).

Changes
-------

**Partition outline.** 714.72 by 805.14 um (1,489 sites by 213 rows), with SRAMs 1 to 3 at sites
494, 748 and 1,241 (Partition floorplan, sections Outline and Bands and columns). The width comes
from the placed cell area of release 1.1's flow (234,272 um2) at 62.5 %. It is taken in width,
not height, because the bands already stood at the placer's target density (70.0 and 69.5 %) and
only the columns were sparse, and a narrower outline takes area from the columns as well. The
target density goes from 0.70 to 0.67. The four SRAMs stay in one row, the lane ports on the
south edge with their capture columns, the north pin plan, the power grid and the placements
identical in the same orientation.

**Top outline.** The partition row keeps its step of 744.96 um (16 strap pitches), so the gaps
widen from 22.56 to 30.24 um. The die is 2,964.96 by 1,345.68 um (2.203:1) on 355 rows
(Top-level floorplan, section Outline). The pin plans of 1.1 are kept.

**Host link.** The first stage gets a tree of its own and is clocked 0.12 ns ahead of the mean
arrival from which the port budgets count, the second stage at least 0 ns behind it, at the fast
corner (Clock tree, section Host link). The scan modes bind, where the tree's insertion is 1.5 ns
and the derate takes a tenth of it. The ports' nets and buffers are left to the eco stage's repair
on extracted wires, because the estimated wires of the tree and route stages read their slack up
to 0.04 ns short.

**Configuration clock.** clk_cfg's mean arrival is balanced 0.08 ns behind clk_core's at the fast
corner, where the configuration copies' hold is judged, within 0.02 ns or at the nearer of the
last two buffer steps (Clock tree, section Configuration clock). In 1.1 the aim was 0.10 ns at the
slow corner, which came out at 0.01 to 0.03 ns at the fast corner on the routed builds.

**Margins.** The eco stages repair hold to 0.04 ns, that is the 0.03 ns that a release keeps at
the fast corner and 0.01 ns for the difference from the sign-off's extraction, and the top's eco
stage repairs setup to 0.06 ns, for the 0.05 ns that a release keeps at the slow corner. The
route stages keep their measured margins (0.04 and 0.08 ns).

Figures
-------

The 1.1 figures are those of release 1.1 (signoff-14, signoff-top-12, the Cell account of
release 1.1, and its own checks), and the regions of the floorplan check on its databases, rebuilt
from ``3f40c77`` to the same cell areas. The 1.2 figures are those of the release build.

=================================== ================ ================ ================ ================
Figure                              1.1 partition    1.2 partition    1.1 top          1.2 top
=================================== ================ ================ ================ ================
outline                             722.40 x 805.14  714.72 x 805.14  2,972.64 x       2,964.96 x
                                    um               um               1,353.24 um,     1,345.68 um,
                                                                      2.197:1          2.203:1
gaps between partitions                                               22.56 um         30.24 um
utilization placed / routed         61.50 / 65.71 %  62.28 / 66.83 %  64.07 / 67.19 %  64.43 / 66.79 %
south band, placed / routed         70.03 / 79.27 %  62.86 / 68.66 %
logic column west, placed / routed  40.38 / 37.05 %  59.27 / 65.19 %
logic column east, placed / routed  39.14 / 30.03 %  56.64 / 61.93 %
north band, placed / routed         69.47 / 76.23 %  65.55 / 68.00 %
cell area                           250,338 um2      250,471 um2      999,036 um2      987,774 um2
cells, final                        11,538           11,350           54,092           52,872
clock-tree buffers (floor)          511 (363)        524 (363)        1,718 (1,095)    1,726 (1,096)
setup rebuffer cells                410              334              1,951            987
design repair cells                 1,341            1,280            6,382            6,635
hold cells                          483              425              1,000            331
antenna diodes                      4                3                59               156
tie cells                           341              340              705              707
clock wire                          131,694 um       172,111 um       334,705 um       337,365 um
clock power at the workload         2.01 mW          2.20 mW          6.16 mW          6.32 mW
power at the workload               8.91 mW          9.05 mW          70.41 mW         70.59 mW
static IR drop                      0.074 %          0.055 %          0.146 %          0.165 %
clock-pin slew, typical             98 ps            112 ps           115 ps           117 ps
=================================== ================ ================ ================ ================

Hold cells by the class of their endpoint at the final stage (Cell account of release 1.1 and of
release 1.2):

=================== ============= ============= ======= =======
endpoint class      1.1 partition 1.2 partition 1.1 top 1.2 top
=================== ============= ============= ======= =======
lane                17            17            0       0
sram                54            27            36      50
partition pin       0             0             0       1
register            410           378           661     164
scan input          2             3             72      116
port                0             0             231     0
=================== ============= ============= ======= =======

The port class held 166 cells on ``host_link_out`` in release 1.1, and the host link's 130 input
buffers were sized up to delay cells (port input class). In release 1.2 the host link has none
of either. Of the top's register endpoints, the configuration copies into the engine
(``u_engine.threshold_local``, ``u_engine.g_mask_lane[*].mask_held``) held 485 and 105 cells in
release 1.1.

Setup and hold slack of every mode and corner in the sign-off runs:

======================= ======================= ======================= ======================= =======================
mode, corner            1.1 partition           1.2 partition           1.1 top                 1.2 top
======================= ======================= ======================= ======================= =======================
func, slow              +0.179 / +0.200 ns      +0.122 / +0.262 ns      +0.085 / +0.295 ns      +0.225 / +0.290 ns
func, typ               +1.006 / +0.125 ns      +1.014 / +0.147 ns      +0.950 / +0.186 ns      +0.957 / +0.175 ns
func, fast              +1.137 / +0.047 ns      +1.145 / +0.060 ns      +1.098 / +0.099 ns      +1.106 / +0.085 ns
scan_shift, slow        +4.738 / +0.200 ns      +4.698 / +0.262 ns      +6.418 / +0.295 ns      +6.323 / +0.278 ns
scan_shift, typ         +5.125 / +0.125 ns      +5.107 / +0.147 ns      +8.329 / +0.186 ns      +8.270 / +0.168 ns
scan_shift, fast        +5.365 / +0.039 ns      +5.364 / +0.036 ns      +9.353 / +0.099 ns      +9.329 / +0.085 ns
scan_capture, slow      +1.799 / +0.200 ns      +2.870 / +0.262 ns      +6.418 / +0.295 ns      +6.323 / +0.278 ns
scan_capture, typ       +3.351 / +0.125 ns      +4.023 / +0.147 ns      +8.329 / +0.186 ns      +8.270 / +0.168 ns
scan_capture, fast      +4.274 / +0.039 ns      +4.709 / +0.036 ns      +9.353 / +0.099 ns      +9.329 / +0.085 ns
======================= ======================= ======================= ======================= =======================

Flat over both levels (``make checks``), against 1.1 in parentheses:

=========================================== =============================================
figure                                      1.2 (1.1)
=========================================== =============================================
setup, functional mode, slow                +0.141 ns (+0.085 ns)
hold, functional mode, fast                 +0.028 ns (+0.047 ns)
hold, scan modes, fast / slow               +0.061 / +0.211 ns (+0.047 / +0.200 ns)
clk_core insertion, slow / fast             2.435 / 1.011 ns (2.295 / 0.969 ns)
clk_core skew, slow / fast                  0.691 / 0.277 ns (0.329 / 0.161 ns)
port registers from their mean, slow / fast 0.279 / 0.116 ns (0.079 / 0.056 ns)
partitions' scan_clk pins, fast             0.439 to 0.492 ns (0.527 to 0.585 ns)
partitions' clk_core pins in scan, fast     1.028 to 1.142 ns (1.054 to 1.167 ns)
lane-clock insertion, slow / fast           1.129 / 0.461 ns (1.094 / 0.451 ns)
lane capture window, slow / fast            0.273 / 0.129 ns (0.295 / 0.134 ns)
lane capture spread, slow / fast            0.014 / 0.011 ns (0.033 / 0.015 ns)
=========================================== =============================================

The lane figures hold for every lane in all four placements. The flat hold of +0.028 ns in the
functional mode at the fast corner lies 2 ps under the 0.03 ns that a release keeps (section
Open). The clk_core skew and the port registers' offset grew by the host link's planned offsets,
inside their limits of 0.8 and 0.3 ns.

Design repair by net
--------------------

The account now follows every design repair buffer (for slew, capacitance, fanout or wire) back
to the netlist net that it serves, and gives for the 20 nets with the most the sinks, the least
number of buffers with which no driver drives more than 8 pins, and the routed wire. The tables
are its output on the final layouts of release 1.2, copied from the Cell account of release 1.2.
The same account on the databases of release 1.1 (rebuilt from ``3f40c77`` to the same cell
areas) found 1,341 and 6,382 design repair cells on 252 and 1,929 nets, against floors of 1,051
and 4,012.

**lane_partition**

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

**event_select**

Design repair cells of the final layout by the netlist net that they serve, for the 20 nets with the
most. The sinks are the netlist pins and ports that the repair tree drives. The floor is the least
number of buffers with which no driver drives more than 8 pins, ceil((sinks - 8) / 7) for more than
8 sinks. Other buffers are the setup, hold and port buffers in the same tree, and the main load is
the input pin that most of the sinks share. The wire is the routed length of the tree's nets, and
the span the half perimeter around the driver and the sinks.

=========== ================ ============ ============= ===== ============= ===== ============= ======= =======
net         driver           repair cells other buffers sinks     main load floor cells / floor wire um span um
=========== ================ ============ ============= ===== ============= ===== ============= ======= =======
scan_enable port scan_enable        1,465            38 9,283     SCE 9,275 1,325          1.11 164,111   3,835
_004232_    _038842_/X                762             4 4,131 RESET_B 4,028   589          1.29  60,163   3,356
_002868_    _037478_/Y                151             0   764         A 761   108          1.40  13,561   1,985
_003902_    _038512_/Y                 74             0   337         A 336    47          1.57   8,612   1,939
_002823_    _037433_/Y                 47             4   222         A 218    31          1.52   4,619   1,076
_001858_    remap70197/Y               26             0   113        A1 102    15          1.73   2,312     743
_001862_    remap70198/Y               26             0   128        B2 113    18          1.44   2,458     743
_003873_    _038483_/Y                 26             0   103         A 101    14          1.86   4,964   1,779
_001866_    _036476_/X                 25             2   128        B2 112    18          1.39   2,263     793
_001894_    _036504_/Y                 25             2   115          A 93    16          1.56   2,734   1,252
_019958_    _054568_/Y                 25             0    96         B2 84    13          1.92   4,883   1,482
_002745_    _037355_/Y                 24             0   113        B1 103    15          1.60   3,223   1,219
_021094_    _055704_/X                 24             0    96         B2 83    13          1.85   5,240   1,829
_017454_    _052064_/Y                 23             0    96         B2 89    13          1.77   5,092   1,702
_001812_    _036422_/Y                 22             1   106         A1 89    14          1.57   1,773     776
_016808_    _051418_/Y                 22             0    97         A1 88    13          1.69   5,405   1,702
_017447_    _052057_/Y                 22             1    96         B2 86    13          1.69   4,580   1,672
_001845_    _036455_/X                 21             0   128        B2 125    18          1.17   2,455     610
_016846_    _051456_/Y                 21             0    97         A1 71    13          1.62   5,105   1,482
_021103_    _055713_/Y                 21             0    96         B2 93    13          1.62   4,866   1,741
=========== ================ ============ ============= ===== ============= ===== ============= ======= =======

======================================= =====
design repair                           count
======================================= =====
cells                                   6,635
nets served                             1,801
floor of these nets                     4,035
nets over their floor by more than 25 % 1,580
cells on them                           4,660
nets of 8 sinks or fewer among them     1,170
cells on those                          1,349
======================================= =====


Of the nets whose repair exceeds its floor by more than a quarter, the report shows these causes.

- The core reset. Behind its scan bypass mux (``_004232_`` at the top, ``_00825_`` and
  ``_00811_`` in the partition) the reset reaches 4,028 and 366 ``RESET_B`` pins spread over the
  whole band and the whole partition, and the partition's ``rst_core_n`` port 79 more. The floor
  counts pins only, and at 60 % of the slew limit the routed wire takes a repeater every 80 um or
  so (60 mm of wire for 762 cells at the top, 1.29 times the floor).
- ``scan_mode`` in the partition: 113 sinks over 1,293 um from a port on the north edge, 30 cells
  against 15. The partition's ``scan_enable`` and the top's stay within a quarter of their floor.
- Logic nets with 100 to 800 sinks spread over 0.6 to 2 mm, with the driver inside the sinks'
  box: select lines and their inverted copies (``_00501_``, ``_00455_``, ``u_sorter.half_kept``
  in the partition; inverted enables into the 24 conditions such as ``_002868_`` at the top),
  the engine's beat decodes (``nor2b`` of ``u_engine.beat_index``, 96 sinks over 1.5 to 1.8 mm)
  and the output builder's line selects (decodes of ``u_out.stage_head``, 113 to 128 sinks over
  about 750 um). Their repair is for slew on the spread wire, at 1.3 to 1.9 times the floor.
- Nets of 8 sinks or fewer, whose floor is 0: long two-point wires, such as the 130 nets from the
  host link's first stage to its second across the band (about 2.9 mm each), and drivers placed
  far from a single load.

Two causes were fixed. The eco stage's design repair to 40 % of the slew limit, which release 1.1
kept because a lighter one missed the scan_clk budget, served the scan_clk port buffer alone
(section Causes); at 60 % the eco stage adds 96 design repair cells at the top against
549 in release 1.1. Setup rebuffers fell from 1,951 to 987 at the top, because the tree
stage's setup repair added none (1,051 in release 1.1); which paths it had repaired there was not
traced. The rest follows from the fanout limit and the slew limit on nets that the
RTL spreads over the band; a change there would be an RTL change, which this release does not
make.


Runs that decided something
---------------------------

- Placement trials of the new partition outline at target densities of 0.63 to 0.70: every
  region within the spread at 0.63, 0.64, 0.66, 0.67 and 0.69, one column at 49, 47 and 40 % at
  0.65, 0.68 and 0.70.
- final-20 (0.66) and its sign-off signoff-15: everything but the clock-power goal passed
  (2.313 mW against 2.3 mW). final-25 (0.67) and final-26 (0.69) priced the clock cells at 2.22
  and 1.97 mW; 0.67 was taken for its room in the spread (signoff-16: 2.20 mW).
- final-top-25, the 1.1 flow in the new outline: 999,294 um2, and setup +0.031 ns at the eco
  stage, under the 0.05 ns a release keeps, which the eco stage's setup margin mends.
- final-top-26 to final-top-28 placed the host link's offsets: 0.10 and 0.05 ns took the port
  registers 0.319 ns from their mean at the slow corner; 0.06 and 0.02 ns left the ports to the
  route stage's margin of 0.08 ns, which put 313 hold cells on them; kept from that repair, the
  first stage still took 203, 130 of them in the tree stage's repair in the scan modes.
- The path report of scan_clk on final-top-27's routed database traced the eco stage's heavy
  design repair to the scan_clk port buffer.
- final-top-31 found the tool's padding of ends that meet the hold margin, and final-top-32
  priced its removal at 496 hold cells and 5,500 um2 at the top.
- final-top-33 and final-top-34 put the first stage 0.12 ns ahead, with no hold cell left on the
  host link.

Runs that failed
----------------

- final-21: a skew bound of 0.11 ns on the partition's tree gave more tree and hold cells
  (253,268 um2).
- final-23: a leaf slew aim of 0.20 ns in the partition took one clock pin to 160 ps at the
  typical corner, over the 150 ps of the clock check.
- final-top-29: with the scan_clk port buffer a buf_8, the tree stage stopped, because twelve
  buf_2 delay cells did not bring the partitions' clk_core pins up to their budget; the first steps
  now take a delay cell. Its second try stopped in the eco stage, whose budget test asked for
  20 ps more than the budget routine delivered; the routine now stops where the test does.
- The first ``make signoff`` from a fresh clone (commit ``89ceec0``) passed the partition's
  sign-off and failed the top's antenna check alone, on two nets into partition inputs
  (``seq_copy_valid[0]`` and ``[1]``, ratios of 258.6 and 201.7 against 200 on Metal4), which the
  router's check had passed from the partition's abstract. The partitions' north-edge inputs take
  a diode since (commit ``26660d9``, final-top-35).
- final-top-30: separate scan delay chains for the two clock muxes took the configuration copies
  to 626 hold cells.

Checks and views
----------------

``make checks`` passed in the release build: the four-state reset check at both levels, the scan
shift simulation through all 20 chains (179,680 bits in 11,230 cycles), flat timing in the three
modes at both corners, the flat clock report and the lane capture table. ``make views`` built
the 52 hand-off views; the model comparison's largest difference is 0.056 ns at the slow corner
and 0.022 ns at the fast one (limit 0.1 ns), and the capture table and integration tables were
generated again from the release build. The stricter antenna deck (``make antenna-strict``) found
no marker on the top's GDS in 40 minutes. CI (``.ci/run``, which calls ``make ci``, with an empty
HOME) passed 21 of 21 steps in 17 min 22 s from a fresh clone of the release commit, sharing the
machine with the ``make signoff`` run, and in 12 min 14 s alone from a fresh clone of the commit
that records the release.

Open
----

- Flat hold in the functional mode at the fast corner is +0.028 ns, 2 ps under the 0.03 ns that
  a release keeps, on ``host_link_out``. Flat timing counts the port budgets from the mean of all
  registers, the partitions' included, which arrive about 0.05 ns after the top's at the fast
  corner, so its reference is later than the sign-off's at the top, where the same ports keep
  at least the top's worst hold of +0.085 ns. A later second stage would mend it, but the first stage's lead, which the scan modes'
  input hold needs, already takes the port registers to 0.279 ns of the 0.3 ns window at the slow
  corner. It was found on the release build and not attempted; a tree for the host link whose
  offsets scale less from the fast to the slow corner is the next step.
- The partition's hold in the scan modes is +0.036 ns at the fast corner, 6 ps over the 0.03 ns
  that a release keeps, and the top's port registers lie 0.279 ns (flat) and 0.291 ns (the
  flow's reading at the top) from their mean at the slow corner, within 21 and 9 ps of the window.
- The partition's target density of 0.67 lies between targets at which a column left the
  floorplan check's spread (0.65 and 0.68), so a change to its netlist or flow may need the
  target chosen again.
- The diodes at the partitions' 68 north-edge inputs stand in for a disagreement between the
  router's antenna check, which reads the partition's abstract, and the sign-off's per-pin rule,
  whose cause was not traced.
- clk_cfg's offset behind clk_core steps by one buffer, about 0.05 ns at the fast corner, and the
  routed offset came out at 0.128 ns against the aim of 0.08 ns.
- The other weaknesses of release 1.1 stand: the surviving mutants, the bench's run time over the
  40 s that the sign-off advises (50 s and 73 s), the protocol model's lag and the host link
  routed like any other signal.
