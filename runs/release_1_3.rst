Release 1.3
===========

Release 1.3 adds veto conditions to the block as a functional ECO on the signed-off top of
release 1.2.1. Bit 30 of each ``COND_CTRL`` marks a condition as a veto, a slice is selected
when a condition without the bit holds and none with it does, ``SLICES_VETOED`` at 0x034 counts
the slices that a veto rejected, and ``ID`` reads 0x4553_0002 (specification, section Veto
conditions; interface, sections Register map and Conditions). The partition's netlist, database
and GDS are those of release 1.2.1, and so are ``rtl/``, ``tb/``, ``constraints/``, the base's
design files and the flow's stage scripts: ``make`` still builds release 1.2.1's databases, and
the base configurations still judge them. It is commit ``48bfaba``.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` ran from a fresh clone of that commit into
an empty build folder in 84 min 43 s: SIGNOFF PASS for the partition (signoff-20), the base top
(signoff-top-17) and the ECO's configuration (signoff-eco-1, its frozen check included), and the
own checks and the cell account passed on both tops. ``signoff run --release`` then passed on the
partition and on the ECO's configuration in a clone beside the locked files (release-8 and
release-eco-1).

=========================== ======== ===============================================================
Step                        Time     Result
=========================== ======== ===============================================================
build-lane_partition        46 s     synthesis and layout to GDS (final-29), the database of
                                     release 1.2.1
build-views                 15 s     the partition's abstract and one timing model per corner
build-event_select          282 s    synthesis and layout to GDS (final-top-39), byte for byte
                                     release 1.2.1's
signoff-lane_partition      1,136 s  SIGNOFF PASS, 29 checks (signoff-20)
signoff-event_select        3,572 s  SIGNOFF PASS, 30 checks (signoff-top-17), the figures of
                                     signoff-top-16
build-event_select_eco      207 s    patched copy, its synthesis, the plan, and the ECO stage to
                                     GDS (eco-veto-1)
signoff-event_select_eco    3,816 s  SIGNOFF PASS, 31 checks, frozen check included (signoff-eco-1)
checks, checks-eco          174 s,   reset, scan shift through all 20 chains, flat timing, flat
                            84 s     clocks and capture table pass on the base and on the ECO
account, account-eco        8 s, 7 s cell account of both levels and of the ECO, every target met
release-8                   41.3 min ``signoff run --release``, lane_partition, SIGNOFF PASS, 30
                                     checks, lock and record compared
release-eco-1               37.5 min ``signoff run --release``, event_select_eco, SIGNOFF PASS, 32
                                     checks, lock, record, levels, frozen and goals compared
antenna-strict              64 min   the stricter antenna deck on the ECO's GDS, no marker over 31
                                     rules
make eco-views              6.3 min  52 views with the top from the ECO's database; model comparison
                                     0.056 / 0.022 ns at slow / fast; capture table and
                                     integration tables regenerated (run eco-veto-1)
CI                          52.9 min ``.ci/run`` with no home folder, from a fresh clone of
                                     ``48bfaba``: 24 of 25 steps; the ECO's route check failed on
                                     its reading of scan hold (section Open)
CI                          26.1 min ``.ci/run`` with no home folder, from a fresh clone of
                                     ``9ff3d43``, which names the ECO's route check and lists
                                     that reading: 25 of 25 steps, the ECO's route check with 4
                                     pending items
=========================== ======== ===============================================================

The two tops' sign-off ran side by side (``SIGNOFF_JOBS=2``), each after the partition's run,
which their levels check reads; they took 60 and 64 minutes against 26 for the top alone in
release 1.2.1.

The change
----------

The RTL part of ``eco/veto.patch`` adds 130 registers: the shadow and active veto bits on clk_cfg
(24 each), and on clk_core the engine's local copy (24, under the threshold gate with the
thresholds), a stage-4 copy taken with the compare (24), the vetoed decision, a registered
veto event and the 32-bit counter. The veto bits are taken into stage 4 with the compare because a
commit that the sequencer grants two cycles before the evaluation of a slice without beats loads
the local copy between the compare and the decision; the decision register then applies them
beside the OR of the results. No clock gate is added.

The testbench part adds the veto rule and the counter's bounds to the reference model and
scoreboard, and the cases of the job to two of the twelve runs: ``corner_cases`` (each condition
selecting and vetoing alone and beside another, a veto whose own result is 0, a veto with enable 0
and with threshold 0, the counter's clear on the core reset and not on the configuration reset)
and ``config`` (VETO switched with a threshold, enable or mask by eight commits at spread phases
of a slice during traffic, so that a set mixed from two commits shows as results that no set
gives; read-back of bit 30 under byte strobes; ``SLICES_VETOED`` read-only; ``ID`` against the
literal 0x4553_0002), and a read of the counter after power-up to ``reset_edges``. Every existing
counter check also reads ``SLICES_VETOED``. Existing lines changed only where the function did:

=================================== ========================================= =========================================
Line                                Release 1.2.1                             Release 1.3, and why
=================================== ========================================= =========================================
condition set, read of COND_CTRL    ``{enable, 19'b0, threshold}``            ``{enable, veto, 18'b0, threshold}``: bit
                                                                              30 is stored and read back
scoreboard, slice rejectable        no result                                 no selection under the veto rule
scoreboard, packet check            results match and are not zero            results match and select under the rule
``write_condition``                 no veto argument                          ``veto = 0`` argument: bit 30, and every
                                                                              existing call keeps its word
``register_rules``, unmapped list   0x034                                     0x038: 0x034 is now ``SLICES_VETOED``
``register_rules``, first ID check  ``BLOCK_ID``                              the literal 0x4553_0002
``register_rules``, all-ones write  reads 0x8000_0FFF                         reads 0xC000_0FFF: the write sets VETO
``register_rules``, strobe 0011     reads 0x8000_0000                         reads 0xC000_0000: VETO is kept
=================================== ========================================= =========================================

The counter's wrap at 2^32 slices is not simulated. ``SLICES_VETOED`` is written as
``slices_vetoed <= slices_vetoed + 1'b1`` on a 32-bit register under its event, the form of
``SLICES_SELECTED`` and ``SLICES_DECIDED`` beside it, with no compare, limit or saturation, so it
goes from 0xFFFF_FFFF to 0 as they do; the bench checks its increment and clear. A stuck-at-0 in
bits 5 to 31 cannot be caught by a run that counts to 26; none was drawn.

The ECO configuration's function checks on the patched copy (signoff-eco-1): bench 21 of 21,
coverage 100 % of lines (1,022) and 98.98 % of branches (387 of 391), the four misses being the
base's scan-mode arms, with every new line and branch hit; mutants 86.7 % of 30 (26 caught) and
95 % of 20 in control logic. The one mutant drawn in the new logic (bit 13 of the counter
inverted) was caught by ``dead_lane`` through the counter's read in the counter check. Of the four
survivors three are the base's, argued equivalent in the run record Surviving mutants of the
top's sign-off, and one, bit 4 of the Gray copy of lane 0's lost end-of-slice counter, is new in
the draw but lies in frozen logic that no run drives past 16 lost ends.

The bench simulates 1,318 us in its twelve runs against 1,287 us in release 1.2.1 (+31 us, 2.4 %:
7 us in ``config``, 21 us in ``corner_cases``, 1 us each in ``align`` and ``reset_edges``). The
aim of no slower runs is missed by that much. On one core, one binary after the other, the base
totalled 68.0 s and the patched copy 75.4 s, and repeated unchanged runs took equal times, so the
RTL change costs nothing per cycle; the sign-off runs of the same ``make signoff`` took 66 s for the ECO and 65 s for the
base.

How the ECO is built
--------------------

``make event_select-eco_veto`` starts from the top's routed database as the unchanged flow builds
it in the same make run. The base here is byte for byte the database of release 1.2.1: the base's
``final.def`` of this build and of release 1.2.1's fresh-clone build have the same SHA-256
(``4579d32f4af1...``), and signoff-top-17 repeats signoff-top-16's figures.

1. The patched copy is synthesized with the release's script and settings (44,506 cells, 9,112
   flops, 786,795 um2 of standard cells against 43,901, 8,982 and 776,914).
2. ``scripts/eco_patch.py`` matches the patched netlist to the routed netlist of the base:
   a net's signature is its cell and its inputs' signatures down to registers, ports, macros and
   clock gates, with buffers and delay cells transparent and drive strengths ignored, and a net
   without a structural match may take a base net whose function on 32,768 random patterns
   equals its own and toggles at least 64 times (the equivalence check then proves the result).
   The new registers and the registers named in ``eco/veto_changed.txt`` (the decision) take
   their cones from the patched netlist, with every matched gate reused: 130 registers and 417
   gates, 23 nets reused by function and three by an inverter.
3. The read data and its error flag take a correction instead of their cones.
   Synthesis remapped the whole read multiplexer, so its copied cone was 2,154 gates in a trial,
   which crowded the routing around the configuration registers to 24,966 violations in
   detailed routing. ``eco/veto_read_patch.sv`` computes the new next read data from the
   base's next read data, the address and the new registers (79 cells once synthesized), bound to
   the routed design's pins by ``eco/veto_read_patch.bind``.
4. ``flow/event_select/eco_veto.tcl`` edits the database with every base cell fixed. New
   registers become scan flops; each stands beside a clock leaf of its sibling's gate or domain
   that has room under the fanout limit and a free site beside its driver, or else beside its
   sibling, and takes a leaf with room near it, a new leaf buffer under a parent with room, or a
   buffer beside the nearest leaf with room that drives only new registers. New gates stand at
   free sites beside the register that they feed or amid what they connect; new loads go on
   buffered copies of their signal with room. Each new flop joins its own domain's part of the
   chain order beside a flop on its leaf, and the three cuts move so that the four chains stay
   within one flop: 2,245 / 2,246 / 2,245 / 2,246 flops before, 2,278 each after, with the one
   change of domain and its lockup latch still inside chain 1. Repairs use new cells only (base
   cells are ``dont_touch``), hold is repaired once the new wires are extracted, and fill is put
   back around the new cells. Global and detailed routing are incremental.
5. The stage writes the DEF, the netlist and the GDS with the partitions merged, and a list of
   every added and removed cell, every new tree cell and every base tree net whose sinks changed,
   from which the frozen exceptions of ``signoff/event_select_eco.toml`` are named.

Goals
-----

The goals of the ECO's configuration were fixed from the patch's synthesis and the base's
release figures, and written before the layout whose figures they judge:

=========================== ================== ==============================================================
Goal                        Value              Derivation
=========================== ================== ==============================================================
cell area                   1,006,795 um2      the base's goal of 996,000 plus the patch's synthesized area,
                                               10,795 um2 (417 gates and the correction's 79: 4,426 um2;
                                               130 registers as synthesized: 6,369 um2)
power at the workload       75.48 mW           75.0 plus the patch's estimate, 0.48 mW: the base's 34.38 mW of
                                               top logic over its 776,914 um2, times 10,795 um2
clock power                 8.09 mW            8.0 plus the new registers' share of the base's 6.31 mW, 130 of
                                               8,982 registers
cells moved, resized        0, 0               no base cell moves or changes its size
cells added                 1,440              the patch's 626 cells, and allowances of 33 leaf buffers (one for
                                               every four new registers), 130 hold cells (one for each new
                                               register), 626 repair cells (one for each cell of the patch) and
                                               25 antenna diodes
=========================== ================== ==============================================================

They were written after trial layouts of an earlier plan, which copied the read multiplexer
whole, and before the layout of this plan; none of the figures above comes from a run that they
judge.

Runs that decided something
---------------------------

On a build equal to release 1.2.1's, each trial ran the stage and read the flow's extraction, the
frozen, timing and clock checks of the sign-off, and the equivalence proof.

- Copying the read multiplexer whole (2,154 gates, 1,910 base cells removed) left 24,966
  violations after detailed routing in hot spots of 60 by 60 um over the configuration registers,
  where the copy and its 1,658 repair buffers landed. The read path's correction replaced it.
- Reusing gates matched against the base's synthesized netlist left 41 registers whose next
  state differed from the synthesized netlist (signoff ``equiv`` and ``rtl``): the routed
  netlist is not the synthesized one after the base's repairs. The match now reads the routed
  netlist. The equivalence proof then failed on new registers' clocks, since the domain had been
  traced through clock gates to the root; it is now the gate or root above the register.
- Branches of new buffers higher in the tree (copies of the sibling's branch, up to the threshold
  gate's output) delayed the gate's 312 registers by 0.19 ns at the fast corner and took some
  300 hold cells at their inputs from the configuration; far leaves broke the clock-pin slew
  limit of 150 ps at 83 pins (252.7 ps). Registers now stand beside leaves with room, and a far
  register gets a buffer of its own beside a leaf's driver.
- With the global routes' estimates in the first round, hold repair padded 246 base registers'
  inputs; it now waits for the new wires' extraction.
- A path from the sequencer's ``evaluate`` into a stage-4 veto bit missed setup by 0.018 ns at
  the slow corner in sign-off, across a multiplexer split 700 um apart; gates that only feed a
  register's input gate now stand beside the register.

The frozen check of signoff-eco-1 counts 1,018 cells added, 11 removed, none moved or resized,
and 3,818 nets rerouted; the stage's own list holds 1,020 added cells, two of them antenna diodes.
By class (cell account of release 1.3):

=================== ============== ================ ================================================================================
class               release 1.2.1  ECO stage        what
=================== ============== ================ ================================================================================
ECO registers       0              +130             the new scan flops
ECO patch gates     0              +487             the cones of the new registers and of the decision, and the read path's
                                                    correction, after repair
setup rebuffer      987            +236             new buffers and inverter pairs on new and touched paths
setup remap         137            +16
design slew         4,985          +73              buffers for the new nets' slew and capacitance
design fanout       1,434          +55              buffers where new loads passed the fanout limit
clock leaf          1,310          +18              new leaf buffers, each driving only new registers
clock upper         359            +2               buffers in front of new leaves for balance
antenna repair      101            +2
hold                320            0
netlist logic       32,295         -10              the old decision logic
cells               52,884         53,893 after
cell area (um2)     988,570        1,005,678 after
utilization         66.84 %        68.00 % after
=================== ============== ================ ================================================================================

The repair cells (380) stay inside the allowance of 626, no hold cell was needed (130 allowed),
and the 20 clock buffers inside the 33 allowed. 82 base tree nets gained sinks: new registers
on leaves with room, new leaf buffers under parents with room, and buffers beside far leaves.

Before and after
----------------

========================================== ========================== ==========================
Figure (top; the partition is unchanged)   release 1.2.1              release 1.3
========================================== ========================== ==========================
setup at slow, func                        +0.252 ns                  +0.181 ns
hold at fast, func / scan_shift /          +0.049 / +0.049 / +0.049   +0.050 / +0.050 / +0.050
scan_capture                               ns                         ns
setup at slow, scan_shift / scan_capture   +6.228 / +6.228 ns         +6.205 / +6.205 ns
flat setup at slow / hold at fast          +0.141 / +0.049 ns         +0.141 / +0.050 ns
flat clk_core insertion and skew, slow     2.431, 0.561 ns            2.667, 0.791 ns
flat register means, top / partitions,     2.276 / 2.334 ns           2.289 / 2.342 ns
slow
port registers around their mean, flat     0.276 ns                   0.277 ns
cell area                                  988,570 um2                1,005,678 um2
cells                                      52,884                     53,893
power / clock power at the workload        70.59 / 6.31 mW            71.33 / 6.51 mW
clock-pin slew, typical                    114 ps                     122 ps
utilization after routing                  66.84 %                    68.00 %
wire length                                4,726,380 um               4,958,638 um
scan chains                                2,245 / 2,246 / 2,245 /    2,278 each
                                           2,246 flops
static IR drop                             0.166 %                    0.166 %
synthesized cells                          43,893                     44,498
bench runs in the sign-off                 65 s (same make signoff)   66 s
mutants caught, all / control              90 / 95 %                  86.7 / 95 %
========================================== ========================== ==========================

The lane figures are those of release 1.2.1: lane-clock insertion 1.129 ns at slow and 0.461 ns at
fast, capture window 0.273 and 0.129 ns, spread 0.014 and 0.011 ns (the ECO's flat clock report and
capture table).

Open
----

 - The ECO's route check reads hold in the scan modes at -0.119 and -0.120 ns at slow and
   -0.050 ns at fast on ``host_link_out``: the check reads the constraints before the
   parasitics, and the port budgets' reference arrival then falls on a new register on a long
   clock wire (``u_seq.slices_vetoed[22]``, 4.22 ns at slow against 3.42 ns at the launching
   register). Read the other way round, the base fails too (-0.245 ns), while the sign-off times
   both modes at +0.050 ns. The readings stand in ``signoff/pending``.
 - The skew of clk_core over both levels is 0.791 ns at slow against the limit of 0.8 ns. The
   new registers that found no leaf with room beside them hang on a buffer beside the nearest
   leaf with room, up to 227 um away, and the latest top register comes 0.236 ns after release
   1.2.1's.
 - The bench simulates 2.4 % more than in release 1.2.1, against the aim of no slower runs.
 - A decision that takes the veto bits from the local copy instead of the stage-4 register, tried
   by hand on the patched copy, passes ``config`` and ``corner_cases``: no case drives a commit
   granted two cycles before the evaluation of a slice without beats.
 - The goals were written after trial layouts of an earlier plan, not before the first layout of
   the patch as a whole.
 - The chain view and scan table were regenerated from the ECO; the scan_clk arrivals at the
   partitions' pins were not read again on the ECO's database.
