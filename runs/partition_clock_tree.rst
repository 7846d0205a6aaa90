Partition clock trees
=====================

The partition has two trees in the functional mode. ``clk_core`` has 2,000 registers and 45
clock gates on its own port, and ``lclk`` has 630 registers and 20 gates behind the lane
clock mux at the south edge. In scan shift both trees run on ``scan_clk``, the ``clk_core``
tree from its own port and the lane tree through the mux from the ``scan_clk`` port on the
north edge. Every run below starts from place-3. Latencies are at the register clock pins with
5 % derates, and the SRAMs are left out of the insertion and skew figures.

Tree cells
----------

The first tree (cts-1) was built with a buffer distance of 160 um and no cell list. The tree
builder then kept to the ``sg13g2_buf_1`` family and warned that it adds a quarter to the
latency::

   [INFO CTS-0102]  Path depth 12 - 13
   [INFO CTS-0901]  Latency 1824.6 - 1912.1 ps, skew 87.5 ps, largest slew at a register 98.0 ps, wire 122876 um
   [WARNING CTS-0946] These families add 24 % to the latency of the tree.

With ``sg13g2_buf_2`` to ``sg13g2_buf_16`` and no buffer distance the ``clk_core`` tree is half
as deep, and the builder still buffers the long wire from the port (cts-2). The cluster size
stays at 8, the cells' fanout limit::

   [INFO CTS-0102]  Path depth 5 - 6
   [INFO CTS-0901]  Latency 957.0 - 1106.1 ps, skew 149.1 ps, largest slew at a register 99.7 ps, wire 115816 um

SRAM clocks
-----------

The SRAMs are taken off ``clk_core`` while the tree is built and are then clocked from the
net of their own capture gate, ahead of the registers that launch their inputs. In cts-2 the
new buffer stood in front of the capture gate and so made the 120 capture flops 0.25 ns late
against the rest of the tree. From cts-3 on, each SRAM buffer hangs on the gate's net, or the
nearest net above it with room under the fanout limit, and the capture flops stay balanced.
On the routed layout the SRAM clock leads the launching registers by about 0.3 ns, which
leaves 0.24 ns of hold at the slow corner on the SRAM inputs, whose hold requirement is about
0.9 ns, and 0.78 ns of setup on the read path.

Lane capture and scan shift
---------------------------

After cts-2 the lane data reached its capture flops 1.0 ns before the lane clock at the slow
corner, outside the specification's 0.8 ns window. In scan shift the lane tree is clocked
through the long wire from the north edge and arrives 0.7 ns after the mean, so 22 hold checks
failed, 17 of them lane inputs::

   slow -0.671 lane_data[12] -> u_receiver.rise_data[12]$_DFF_P_/D
   slow -0.261 u_fifo.read_gray[0]$_DFFE_PP0P_/Q -> u_fifo.u_read_pointer_sync.first_stage[0]$_DFF_PP0_/D
   fast -0.334 lane_data[12] -> u_receiver.rise_data[12]$_DFF_P_/D

Two delay cells (``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd3_1``) were fixed in every lane
column, and hold is now repaired in both modes at both corners in one session (cts-3). Scan
shift then met hold, but the repair padded the rising-edge capture flops alone by about
0.6 ns, and the spread of the lane rose to 0.67 ns against the limit of 0.3 ns. With a second
``sg13g2_dlygate4sd1_1`` in each column (cts-4) the repair leaves the lane alone.

======= ============================ ============= ============= ============ ==========
Run     Change                       Lane window   Lane spread   Scan hold    Func hold
                                     (slow)        (slow)        (slow/fast)  (fast)
======= ============================ ============= ============= ============ ==========
cts-2   SRAM buffer before the gate  1.00 ns       0.01 ns       -0.671 /     +0.101
                                                                 -0.334
cts-3   two delay cells a column     0.53 ns       0.67 ns       +0.263 /     +0.101
                                                                 +0.101
cts-4   three delay cells a column   0.24 ns       0.13 ns       +0.265 /     +0.100
                                                                 +0.100
======= ============================ ============= ============= ============ ==========

The window and spread are those of the partition alone, from the lane ports to the capture
flops, on estimated wires. On the routed layout (final-2) they are 0.27 and 0.15 ns at the slow
corner and 0.10 and 0.06 ns at the fast corner. The flat capture table across both levels has
not been run.

Result
------

On the routed and extracted layout the ``clk_core`` tree has 1.167 ns of insertion and 0.154 ns
of skew at the slow corner, and ``lclk`` 1.103 ns and 0.050 ns. In scan shift the spread over
both trees is 0.65 ns at the slow corner, because of the lane tree's feed from the north edge.
The tree, its repairs and the delay cells raised the utilization from 63.30 % to 66.90 %.
