Surviving mutants of the top's sign-off
=======================================

The last full sign-off of the top left four mutants that no bench run caught, three of 30 drawn
over all modules and one of 20 in control logic. Each was applied by hand to a copy of the RTL of
commit e522e3b and worked through against the specification, section Reset lengths, and the
interface, sections Resets and AXI4-Stream, with every reset at its minimum length, from a random
start state and in functional mode. None of the four can change a defined value at the block's
ports, so no bench case was added. Three are equivalent and were given to the equivalence checker
against their smallest sound unit, and none of those proofs was decided. The fourth changes only
words that the interface leaves undefined.

=========  ========================================  ==========================  =================
Survivor   Mutant                                    Decision                    Proof
=========  ========================================  ==========================  =================
1          ``u_lane1.u_receiver.fall_frame`` never   equivalent                  undecided
           reset (``lane_receiver.sv`` line 46)
11         ``seq_beats_valid`` never reset           equivalent                  undecided
           (``event_select.sv`` line 423)
27         ``rst_n`` stuck at 1 for                  equivalent with clk_cfg at  undecided
           ``g_condition[21].active_enable_held``    half of clk_core
           (``config_regs.sv`` line 259)
98         ``word_valid[0]`` stuck at 1 in the       changes only words that     not attempted
           load of staging line 2                    ``axis_tkeep`` leaves out
           (``output_builder.sv`` line 177)
=========  ========================================  ==========================  =================

The mutants as applied are patches in ``tests/cases/mutant_proofs/``, so the sign-off's change
and the copy that the proofs read can be compared line by line. A lost reset is the register with
its clear removed, which samples its data on every edge, also while the reset is asserted, as the
sign-off's mutated netlist does.

Survivor 1: receiver's falling-half frame
-----------------------------------------

Without its reset, ``fall_frame`` keeps sampling ``lane_frame`` on each falling edge while the
lane is in reset, where the original holds 0. It is read only in ``framed`` and ``frame_error``,
which also take ``rise_frame`` and ``halves_valid``. The receiver's reset comes from the lane's
``reset_sync`` and ends just after a rising edge of the lane clock, at which both of those are
still cleared. The next edge is a falling one, on which both versions of ``fall_frame`` load the
same frame bit, and only the rising edge after it can set ``rise_frame``. While the two versions
differ, ``rise_frame`` and ``halves_valid`` are therefore 0, ``framed`` and ``frame_error`` are 0,
and so are ``word_valid`` and both count gates' enables. In scan mode the reset follows its port,
which the tester holds high during shift, so the case is not reached there.

The receiver alone is not a sound unit, since its reset port could end before a falling edge. The
unit ``lane_receiver_unit`` instantiates the lane clock mux, the lane reset synchronizer and the
receiver as ``lane_partition`` wires them, with two observers that drive no logic of the design: a
latch that records whether the reset was active while the clock was low, and a flop that samples
the frame on every falling edge. Its proof hint states that the two versions of ``fall_frame``
differ only where ``rise_frame`` and ``halves_valid`` are 0 and the clock is in its first high
phase after the reset.

The check ended after 416 s of its 600 s without an answer. With the hint its relation held 251 of
352 goals, but left open the hint itself, ``word_valid``, the receiver's two count gates and the Gray
counters. The
checker takes the clock as a free input whose level is part of each state, and its relation can
name only registers and latches, so it cannot rule out a second rising edge without a falling edge
in between. Its reading of the observer latch did not exclude that either.

The self-test of the same unit, with ``fall_frame`` stuck at 1 (``fall_frame_stuck.patch``), was
found to differ at ``word_valid`` in frame 12 within a second, so the unit, the patches and the job
can show a difference.

Survivor 11: beat grant register toward the partitions
------------------------------------------------------

Without its reset, ``seq_beats_valid`` holds its last value from the fall of ``rst_core_n`` to the
next clk_core edge, and then loads the sequencer's grant. The grant needs a queued close, and the
queue counts are cleared as the port falls, so it loads 0 on that edge. The partitions read the
register only in their port's command register, whose reset is ``partition_reset_pipe[1]``. That
pipeline is cleared by the same synchronized reset at the same moment, so every partition is
already in reset while the two versions differ, and stays in reset for at least two more clk_core
edges after the port rises. Scan mode takes the partitions' reset straight from ``rst_core_n``,
which ends the difference in the same way.

The register and its only reader lie in different modules, so the unit is the whole block with
the four partitions flattened into it. The hint states that the two versions of
``seq_beats_valid`` differ only while ``partition_reset_pipe`` and the sequencer's queue counts are
0. It was first written with the synchronizer's output, and rewritten when the receiver's unit
showed that the checker clears a register one step after the register that drives its clear.

The first check named whole buses in its hint, which the checker reads only bit by bit, and ended
after 1269 s without an answer. The second, with the hint above and the reset held for six edges of
every clock (the core reset's minimum), ended after 1157 s of its 1320 s without an answer. Its
relation held 58,200 of 82,345 goals. The goals left open are mostly SRAM and partition pins behind
registers that synthesis removed as constant or merged, whose reference registers have no partner
in the mutant's netlist and are named in no hint line.

Survivor 27: active enable of condition 21 in a configuration reset
-------------------------------------------------------------------

With ``rst_n`` stuck at 1 in this register's reset branch, the first clk_cfg edge of a
configuration reset loads the shadow enable instead of 0, and the second edge loads 0 because the
shadow enable was cleared on the first. The engine copies ``active_enable`` into ``enable_local``
on every clk_core edge while ``active_update`` is 1, which the reset holds from its first edge
until the first clk_cfg edge after it ends. The copy can thus hold the old enable for the two
clk_core edges that follow the first clk_cfg edge, and is 0 again from the third. It is read only
by the compare, when the sequencer asserts ``evaluate``. ``LANE_ENABLE`` is cleared on the same
first clk_cfg edge and drives the sequencer directly, so ``stopping`` is 1 and ``evaluate`` is 0
from that edge until a write enables a lane again, long after the reset has ended. A decision in
flight at the first edge was evaluated with the old enables in both versions. No compare therefore
reads the difference.

This argument rests on the 2:1 relation of the clocks: a clk_core edge must fall between the second
clk_cfg edge of the reset and its end. The check at the top, with the partitions as black boxes
whose outputs are free, takes clk_cfg and clk_core as independent inputs, under which the copy can
keep the old enable past the reset, and a later evaluation then differs. Its hint states the
argument above. A first check, whose hint named whole buses, ended after 824 s of 900 s without an
answer. The second, with the hint read bit by bit and the reset held for six edges of every clock,
ended after 1026 s of 1200 s without an answer, with 27,439 of 37,453 goals held. Neither found a
run in which the two versions part.

A bench case cannot reach the difference either. The interface states that all conditions are
disabled in both sets on one clk_cfg edge and that the sequencer follows the rule for no lane left
taking part, and test=reset_edges already applies the configuration reset in every cycle of a
commit and of a lane word crossing.

Survivor 98: staging load of line 2
-----------------------------------

With ``word_valid[0]`` stuck at 1 in this condition, lane 0's read-out bus is written into staging
slot ``stage_tail`` whenever that slot lies in line 2 (slots 8 to 11) and no valid word of another
lane goes to the same slot, because a later lane of the loop has priority. ``stage_tail`` is the
first free slot. Arrivals fill the slots in order from it, so a valid word overwrites the junk
before its line is full, and a line leaves partly filled only on a flush at the end of a packet,
where ``axis_tkeep`` leaves out every slot past the last valid word. The interface, section
AXI4-Stream, gives those words no defined value. The original leaves a stale word of an earlier
packet in them, and the mutant a copy of lane 0's last read-out or bitmap word. This holds while the
staging never holds more than its 24 words, which ``copy_hold`` ensures for the partitions' read-out
rate.

No test written from the specification can see this change, because it would have to check words
that the specification leaves free. An equivalence proof would have to compare ``axis_tdata``
masked by ``axis_tkeep`` and assume the partitions' response to ``copy_hold``, since free inputs at
the output builder can overfill the staging and let the junk reach a kept word. It was not
attempted.

Proof unit and command
----------------------

``make mutant-proofs`` applies each survivor's patch to a copy of the RTL under
``build/mutant_proofs/``, takes the original as reference and the synthesized mutant as the design
to prove, and runs the equivalence checker from a reset of the unit's reset ports, with
``scan_mode`` and ``scan_enable`` held at 0, and with a clear's end taken to come before the clock
edge that ends it, as the timed recovery of the synchronized resets ensures. Registers without a
reset are free at power-up. Every reset input stays free after the first reset, so a proof also
covers resets shorter than the specification's minimums. The target fails unless every proof is
decided as equivalent. ``make mutant-proofs-selftest`` runs the stuck-at-1 unit and passes only if
a difference is found.

=================================  =============================  ==================  ===========  =========
Proof                              Unit                           First reset         Budget       Result
=================================  =============================  ==================  ===========  =========
``fall_frame_unreset``             ``lane_receiver_unit``         lane reset, at      600 s        undecided
                                                                  once
``fall_frame_stuck`` (self-test)   ``lane_receiver_unit``         lane reset, at      300 s        different
                                                                  once
``seq_beats_valid_unreset``        ``event_select``, flat         both, six edges     1320 s       undecided
                                                                  of every clock
``active_enable_unreset``          ``event_select``, partitions   both, six edges     1200 s       undecided
                                   as black boxes                 of every clock
=================================  =============================  ==================  ===========  =========

Each ran alone through ``tools/mutant_proofs/prove.sh``, which ``make mutant-proofs`` calls in turn,
with two threads and the budget given (``PROOF_BUDGET_S``), so the four could share the machine.
The full target was not run as one, since its budgets add up to about 50 minutes. The lines of the
runs::

   FAIL fall_frame_unreset: undecided, where equivalent was expected
   PASS fall_frame_stuck: different, as expected
   FAIL seq_beats_valid_unreset: undecided, where equivalent was expected
   FAIL active_enable_unreset: undecided, where equivalent was expected

The checker's own verdict lines are kept with the tools' notes.

Open
----

No proof is decided, so the three equivalent survivors rest on the arguments above, and
``make mutant-proofs`` fails. The receiver's proof needs a way to tie the clock's level to a
register in the relation, or a checker that steps both edges of one clock in order. The two proofs
at the top need hint lines for the registers that synthesis removed, or a mutant netlist that keeps
them. The proof of survivor 27 also needs the 2:1 relation of clk_cfg and clk_core in the unit,
which was not built. No
proof of survivor 98 was attempted, and whether the specification should define the words that
``axis_tkeep`` leaves out is not decided here. The sign-off was not run again.
