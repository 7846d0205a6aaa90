Testbench of release 1.4
========================

The testbench is no longer held in the lock for release 1.4. Its starting point is release
1.2.1's testbench with the test part of release 1.3's patch applied, which is the tree of commit
``5676711``. That part of the patch, applied to the testbench of commit ``a9028ef``, gives the same
files byte for byte. This record gives every line that differs from that tree, the case that was
added, the hand mutant that it catches, the mutants of both levels and the bench times.

Lines that differ
-----------------

``git diff 5676711 -- tb/`` shows 81 added lines in two files and no line changed or removed.

========================  ====================================  ====================================
File                      Lines                                 Reason
========================  ====================================  ====================================
``es_tests_veto.svh``     ``VETO_COMMIT_FIRST = 5`` and         where the five commits of the new
                          ``VETO_COMMIT_OFFSETS = 5``           case fall, in core cycles after the
                                                                last end of slice is sampled
``es_tests_veto.svh``     task ``corners_veto_commit``, its     the new case needs slices that every
                          comment and set-up: conditions off,   set vetoes, a first set in which
                          condition 0 always, conditions 1 and  condition 1 vetoes, and aligned
                          2 in their first set, commit, lanes   lanes
                          aligned, counts noted
``es_tests_veto.svh``     the loop over the placements: ends    one commit beside each slice without
                          of slice on lanes 0 to 2, the next    beats, which swaps conditions 1 and
                          set's two COND_CTRL writes, the       2 and is accepted on its planned
                          planned edge, lane 3's end of slice   edge
                          placed by ``end_word_at``, the
                          commit and the check of its
                          acceptance
``es_tests_veto.svh``     the checks after the loop             no packet, ``SLICES_VETOED`` up by
                                                                10, ``STATUS`` against the model
``es_tests_mutants.svh``  four lines at the end of              run the case in ``corner_cases``
                          ``run_corner_cases``                  after the veto case, and print its
                                                                error count as ``veto_commit``
========================  ====================================  ====================================

A commit beside the evaluation of a slice without beats
-------------------------------------------------------

A slice whose parts all lack beats is evaluated in one cycle, and no beats hold a pending commit
back, so a commit can load the engine's local copy of the set between the compare and the
decision. The engine takes the veto bits into the stage-4 register with the compare for that
reason (specification, section Veto conditions), and a decision that read them from the local
copy instead would mix two sets.

Case ``veto_commit`` of run ``corner_cases`` makes such slices by losing the end of slice n on
every lane: each lane closes n + 1, so n is decided with every part missing as soon as the last
lane's close arrives. Lanes 0 to 2 close first. Lane 3's end of slice is sampled at an exact time
by a stretched low phase of its clock, as case disable_after_grant of run ``rules`` does, and the
COMMIT write is accepted one to five core cycles after that sample, one commit for each of five
such slices. Both sets veto every slice: condition 0 holds always, and conditions 1 and 2 swap
between a veto at threshold 0 and a plain condition at threshold 4,095 with each commit. A decision
that took the results of one set and the veto bits of the other selects the slice with results 3
or 5, which neither set gives, so the scoreboard reports a packet that fits no set, and
``SLICES_VETOED`` is one short. The case checks that no packet appears, that ``SLICES_VETOED``
grows by 10, and that each COMMIT write was accepted on the planned clk_cfg edge.

In a scratch copy of the sources with signal probes, the commit accepted three cycles after the
sample was granted two clk_core cycles before the cycle of ``evaluate``, and the local copy took
the new veto bits on the edge that loaded the stage-4 register, so that in the decision cycle
``veto_4`` held 10 and the local copy 01. The probes printed::

   PROBE 11532306 evaluate
   PROBE 11532306 active_update
   PROBE 11538974 valid_4 veto_4 10 veto_local 01

A first version swept sixteen placements and found that only this one splits the sets. Five
placements leave two cycles of margin on each side. The placement is set by the stretched lane
clock and the planned write, not by the seed.

The hand mutant of release 1.3's record (``tests/cases/mutant_proofs/veto_from_local_copy.patch``:
``passed_4`` and ``vetoed_4`` from ``veto_local``) was applied to a scratch copy of the RTL outside
the repository. The case alone failed with seeds 1 to 6 and 11, each time with two errors, a packet that
fits no set and the count of vetoed slices. ``corner_cases`` with its own seed failed with the same
two and no other::

   BENCH ERROR 176408608 stream: slice 5150 results 000003 fit none of the sets commit15 commit16
   BENCH ERROR 177933913 bench: commits beside slices without beats: 1 packets and 9 slices vetoed, expected 0 and 10

The unchanged RTL passes ``corner_cases``. The patch is a ``[[fault]]`` of the top's configuration,
which the sign-off must see fail ``corner_cases``. The sign-off's fault check planted it in a copy
of the project, where ``corner_cases`` failed with the same two errors and the other eleven runs
passed, and reported it caught::

   PASS  faults       1 of 1 items passed, 953 s
   veto_from_local_copy pass caught by bench:run/test=corner_cases,seed=11: BENCH FAIL

A second case was tried and taken out again. Sixteen more ends of slice sent after the lost one in
case fifo_lost_end of run ``numbers``, to take lane 0's count of lost ends past 16 for the Gray
mutant below, gave 11 lost ends instead of 17 and 9 hits dropped for want of a half instead of 3,
because the sorter drops a hit in every cycle in which the FIFO is full and so frees entries between
the ends, and the reference model no longer followed the FIFO. That change was not committed.

Mutants
-------

The runs below are the sign-off's coverage and mutant checks. The first top run was on the merged
RTL and testbench before the new case. The final runs are on the commit that
carries this record.

====================================  ==================  ==================  ==================
Figure                                top, before case    top, final          partition, final
====================================  ==================  ==================  ==================
lines covered                         1,022 of 1,022      1,022 of 1,022      303 of 303
branches covered                      387 of 391          387 of 391          119 of 122
mutants caught, all                   26 of 30, 86.7 %    26 of 30, 86.7 %    29 of 30, 96.7 %
mutants caught, control               19 of 20, 95 %      19 of 20, 95 %      19 of 20, 95 %
proved equivalent by the sign-off     1 (control)         1 (control)         2 (control)
set aside by rule and redrawn         15                  15                  0
====================================  ==================  ==================  ==================

The final top draw is the same as the draw before the case, mutant for mutant and verdict for
verdict. The limits ask for 85 % of all mutants and 70 % of the control draw at each level. The uncovered
branches are the scan-mode arms of the reset and synchronizer bypasses, which the functional bench
never takes. The survivors are those of earlier releases: at the top the receiver's ``fall_frame``
and ``seq_beats_valid`` without their resets, condition 21's active enable in a configuration
reset, bit 4 of lane 0's Gray count of lost ends and the staging load that ``axis_tkeep`` masks,
and in the partition the inverted scan bypass of the lane reset synchronizer and ``rise_frame``
without its reset. The hand mutant is none of the sign-off's draws. The run record Surviving mutants of
the sign-off gives each survivor's answer. In short:

=======================================  =================================================
Survivor                                 Answer
=======================================  =================================================
``fall_frame`` never reset               equivalent, decided by a formal proof
``seq_beats_valid`` never reset          equivalent in functional mode, decided by a
                                         formal proof
condition 21's active enable             |ae answer|
bit 4 of the Gray count of lost ends     no case: 16 separate fills of lane 0's FIFO
staging load of line 2                   no case: the words that ``axis_tkeep`` leaves out
                                         have no value that the interface could give
inverted scan bypass of the lane reset   no case: shows only in scan mode
``rise_frame`` never reset               proved different, in a word that the interface
                                         lets a lane take or ignore
=======================================  =================================================

.. |ae answer| replace:: argued equivalent, proof undecided

Bench time
----------

Simulated time of each run, as the sign-off's bench check reports it (rounded to the
microsecond). The partition's bench runs the first ten of these through ``dut.u_lane0`` and is
unchanged.

====================  ==========  ==========
Run                   Before      Final
====================  ==========  ==========
workload              61 us       61 us
resets                49 us       49 us
reset_min             110 us      110 us
align                 131 us      131 us
backpressure          69 us       69 us
config                46 us       46 us
numbers               191 us      191 us
dead_lane             24 us       24 us
cfg_reset             65 us       65 us
rules                 258 us      258 us
reset_edges           140 us      140 us
corner_cases          173 us      178 us
total                 1,317 us    1,322 us
====================  ==========  ==========

The totals add up the rounded figures. Release 1.3 recorded 1,318 us for the same twelve runs on
its patched copy, and the merged head before the new case gives 1,317 us. Case ``veto_commit`` adds
5 us to ``corner_cases``, which a scratch build with probes put at 178.0 us. Each of its five
commits is a full COMMIT handshake on clk_cfg (two condition writes, the commit and its polls of
COMMIT, about 470 ns from one commit to the next), and each needs a slice of its own whose end of
slice is placed by stopping lane 3's clock. The rest is the case's own set-up (a commit of the
first set and the lanes' alignment) and the wait for the last decisions. Fewer placements would
leave no margin on either side of the one that splits the sets. The twelve runs therefore simulate
1,322 us, 4 us or 0.3 % more than release 1.3's 1,318 us, against the aim of no more.

What was run
------------

 - ``signoff run`` of both configurations with ``--only lock,design,bench`` on the merged head
   before any change (commit ``f65632e``): PASS, 21 and 15 items, the times of column Before.
 - The top's ``--only coverage,mutants`` on commit ``cb86a85``, with the same RTL and testbench,
   the column top, before case.
 - The final runs with ``--only lock,design,bench,coverage,mutants``: the partition on commit
   ``86de76a``, which first carried this record, and the top on commit ``3f2cbda``, each SIGNOFF
   PARTIAL with its 5 checks passed. Earlier runs of the same checks, the top's on ``aaf2918`` and
   the partition's on ``6e8d19a`` before its goals were fixed, gave the same draws, verdicts and
   bench times. The RTL, the testbench and the design files are the same at all four commits.
 - The sign-off's fault check of the top (``--only faults``) on commit ``6283b84``: PASS, the
   fault caught.
 - The new case alone and ``corner_cases`` on scratch builds of the unchanged and the mutated RTL,
   with probes, and the formal proofs of the record Surviving mutants of the sign-off.

Not run: the gate-level simulations of the new case (the sign-off's gatesim check, which needs the
netlists of the new layout), the four-state simulator on the changed testbench, and the proof of
condition 21's active enable to a decision.
