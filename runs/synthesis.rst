Synthesis of both levels
========================

Both levels are synthesized at the slow corner (1.08 V, 125 C) against their functional
constraints, with registers kept by name and polarity and scan flops left for the layout. The
partition is synthesized alone, and the top with ``lane_partition`` as a black box.

======================== ============ ============ ========== ========= ==================
Run                      Cells        Without      Registers  SRAMs     Standard-cell area
                                      buffers and
                                      ties
======================== ============ ============ ========== ========= ==================
synth-1 lane_partition   7,934        7,365        2,623      4         183,383 um2
synth-2 lane_partition   8,875        8,180        2,630      4         185,220 um2
synth-3 event_select     45,482       42,348       8,909      4         792,227 um2
======================== ============ ============ ========== ========= ==================

The top's count includes its four output-buffer SRAMs and the four partition instances.

The partition comes to about 8,900 cells against the 23,000 that the plan expected, with REGIONS
at 16, its buildable maximum, so the sizing parameter cannot raise it. The bitmaps, the FIFO and
the port registers account for most of the 2,630 registers. The partition outline was therefore
sized from this synthesis, at 661.44 by 869.40 um in place of 785 by 1,120 um (see the partition
floorplan in the reference manual). The top, at about 45,000 cells, is well over the plan's
28,000, and its outline has to be redone from this figure.

The partition's estimate missed clk_core by 0.05 ns on the half-cycle path from ``lane_data[0]``
to ``u_receiver.fall_data[0]``. Placement met it with 0.48 ns to spare (place-3), since the
capture flops are fixed beside their pins.

The top's estimate missed clk_cfg by 1.76 ns:

::

   Endpoint axil_awready, slack -1.1403
   Startpoint core_in_reset$_DFF_P_/CLK, rising edge of clk_core
       0.3047     0.3047 v   3   0.0200   0.0715  core_in_reset$_DFF_P_/CLK -> Q (sg13g2_dfrbpq_2)
       0.3321     0.6368 v   1   0.0138   0.1226  _037798_/D -> X (sg13g2_or4_1)

The AXI4-Lite ready outputs are formed in logic from the core's reset flag and leave the block
against an output delay of 6.7 ns, so the path has to start from a register next to the port.
This is for the RTL of the configuration unit to fix.

The top's run used a file list of ``rtl/common`` and ``rtl/top`` made for that run alone,
because the top's own file list did not yet exist. Neither level has been checked for
equivalence yet.
