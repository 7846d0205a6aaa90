Surviving mutants of the sign-off
=================================

The sign-off draws 30 mutants over all modules and 20 more in control logic at each level, on the
RTL with the veto conditions. This record gives every mutant that no bench run caught, at both
levels, and what answers it: a catching test, a decided equivalence proof, or the reason why there
is neither. The draws, numbers and scores are those of release 1.6's sign-off (signoff-29 and
signoff-top-26 of the runs table): 93.3 % of all and 90 % of control mutants caught in the
partition, 90 % and 95 % at the top. The lane's synchronous clear of release 1.6 changed the RTL,
so the draw changed: partition survivors 12 and 95 are new, the top's survivor 30 of release 1.5
(bit 4 of a Gray count of lost ends, which needs 16 lost ends) was not drawn, and the others keep
their mutants under new numbers or lines.

=====  =========  ==========================================  ===================================
Level  Survivor   Mutant                                      Answer
=====  =========  ==========================================  ===================================
top    1          ``u_lane1.u_receiver.fall_frame`` never     equivalent, proof decided
                  reset (``lane_receiver.sv`` line 46)
top    11         ``seq_beats_valid`` never reset             equivalent in functional mode, proof
                  (``event_select.sv`` line 421)              decided
top    28         ``rst_n`` stuck at 1 for                    argued equivalent with clk_cfg at
                  ``g_condition[21].active_enable_held``      half of clk_core, proof undecided
                  (``config_regs.sv`` line 265)
top    98         ``word_valid[0]`` stuck at 1 in the load    none: changes only words that
                  of staging line 2 (``output_builder.sv``    ``axis_tkeep`` leaves out
                  line 179)
part   0          ``rst_n_in`` inverted in the scan bypass    none: changes only scan mode
                  of ``u_lane_reset_sync``
                  (``reset_sync.sv`` line 39)
part   12         ``scan_mode`` stuck at 0 in the lane        none: changes only scan mode
                  reset's select (``lane_partition.sv``
                  line 109)
part   95         bit 14 of ``u_port.stat_slot_drops`` stuck  none: needs 16,384 slot drops on
                  at 0 (``partition_port.sv`` line 272)       one lane
part   98         ``u_receiver.rise_frame`` never reset       proved different: changes only a
                  (``lane_receiver.sv`` line 33)              word that the interface leaves open
=====  =========  ==========================================  ===================================

The mutants as applied are patches in ``tests/cases/mutant_proofs/``, so that the sign-off's change
and the copy that a proof reads can be compared line by line. A lost reset is the register with its
clear removed, which samples its data on every edge, also while the reset is asserted, as the
sign-off's mutated netlist does.

Proofs
------

Each proof is a miter: the original and the mutated module side by side, with every input free and
shared, behind the clock and reset logic that the design puts in front of them, and an assertion
that the outputs that the rest of the design reads are equal. Every register starts at zero, as in
the sign-off's own proofs. The clocks are free inputs, so their edges fall in any order that a
signal can take, and the asynchronous resets act at once. The two kit cells behind the clock mux and
clock gate wrappers are described by their function (``formal_cells.sv``), since the formal tools
read no UDP. Each runs with ``abc pdr``, which proves the assertion for every reachable state and
covers no 64-bit sum. ``tests/cases/mutant_proofs/formal.sh NAME DIR`` applies the patch, renames
the mutated module, runs the job and compares its status with the expected one.

=================================  ============================  ===========  ========  =========
Proof                              Unit                          Mode         Time      Result
=================================  ============================  ===========  ========  =========
``fall_frame_unreset``             lane clock mux, lane reset    scan_mode    3 s       equivalent
                                   synchronizer, receiver        free
``fall_frame_stuck`` (self-test)   the same, ``fall_frame``      scan_mode    1 s       different
                                   stuck at 1                    free
``seq_beats_valid_unreset``        core clock mux, core reset    functional   58 s      equivalent
                                   synchronizer, partition
                                   reset pipeline, the
                                   register, partition port
``active_enable_unreset``          configuration reset           functional   1,200 s   undecided
                                   synchronizer, configuration
                                   registers, the engine's
                                   local copy of the enable
``rise_frame_unreset``             as ``fall_frame_unreset``     scan_mode    1 s       different
                                                                 free
=================================  ============================  ===========  ========  =========


Survivor 1, receiver's falling-half frame. The lane FIFO takes the receiver's word outputs only on
the rising edge of the lane clock, through its registers and clock gates, so the miter compares them
there, and it compares the Gray counts, which go to synchronizers, in every step. ``scan_mode``,
``scan_clk`` and ``scan_enable`` are free, so the proof also covers scan mode, in which the reset
follows its port and can end in either phase of the clock. With ``fall_frame`` stuck at 1 instead,
the same job finds a difference in three steps, so the unit can show one.

Survivor 11, beat grant register toward the partitions. The register is read only by the command
register of each partition port, whose reset is ``partition_reset_pipe[1]``. The miter holds the
top's core clock mux, core reset synchronizer and partition reset pipeline as ``event_select``
writes them, the register with and without its reset, and one whole ``partition_port`` for each,
with the sequencer's grant and every other input of the ports free. Every output of the two ports
is compared in every step. The proof holds ``scan_mode`` at 0. With it free, the job finds a run in
which ``scan_mode`` rises while the pipeline holds the partitions in reset, which releases them at
once through the bypass. The tester sets ``scan_mode`` before the reset and holds it, so that run
does not occur on the chip. The same miter with the mutant register stuck at 1 differs in nine
steps.

Survivor 28, active enable of condition 21 (survivor 26 of release 1.5). Without its reset the register loads the shadow enable
on the first clk_cfg edge of a configuration reset and 0 on the second, since the shadow enable is
cleared on the first. The engine's local copy follows it while ``active_update`` is 1, which the
reset holds until the first clk_cfg edge after it ends, and only an evaluation reads the copy.
``LANE_ENABLE`` is cleared on the first edge and the sequencer evaluates only while a lane is
enabled, so no evaluation reads the copy before it is 0 in both. The miter derives clk_core and
clk_cfg from the formal tool's global clock, rising together on every second clk_core edge, holds
both configuration register sets, and writes the engine's copy of the enable as
``coincidence_engine`` has it. ``evaluate`` is free but for the rule that a lane is enabled, and
the copies are compared wherever ``evaluate`` is 1, and every other output of the registers in
every step.

The job as committed ran for its 1,200 s without a decision, with 14 of its 17 assertions proved
and three still open. A copy of the job that first
merges the cells that are equal in both register sets by structure ran 1,080 s with the same
result. The merged copy on k-induction (``smtbmc yices``, depth 24) found no difference within 24
steps of the global clock, six clk_cfg cycles, from the zero start, and failed its induction step
on a state in which the two register sets differ inside, which the miter can neither reach nor
name. With a counter of the clk_cfg edges taken in reset and two helper assertions the induction
step failed the same way, on the write ready. Neither figure is a proof, so this survivor rests on
the argument above. A decision needs the miter to state that the two register sets are equal but
for condition 21's enable, which needs a checker that matches registers of two designs, or a unit
in which the mutant register stands beside the original inside one copy.

Survivor 30 of release 1.5, Gray count of lost ends, which this release's draw does not hold. The stuck bit shows only once lane 0 has lost 16 end-of-slice
words at a full FIFO. An end of slice is lost only when it arrives while another waits at a full
FIFO, and a sorter that waits for a half drops the oldest hit in each cycle in which the FIFO is
full, so the FIFO leaves the full state within a few lane-clock cycles. Sixteen more ends sent in a
row after the lost one of case fifo_lost_end (run ``numbers``) gave 10 more lost ends and 6 taken
into the FIFO between drops, and the reference model no longer followed the FIFO. A catching case
needs 16 separate fills of the FIFO that the model follows, and was not written.

Survivor 98, staging load of line 2. The mutant writes lane 0's read-out bus into the first free
slot of staging line 2 whenever no valid word goes there. A valid word overwrites it before the
line is full, so it reaches the stream only in a last beat flushed partly filled, in a word that
``axis_tkeep`` leaves out. There the original sends the word that the same staging slot held
before, from an earlier packet, so the RTL drives no fixed value that the interface could give for
those words. Defining them as the words of an earlier beat would put the staging depth into the
interface. The interface, section AXI4-Stream, leaves them undefined, and no test written from it
can see this change.

Partition survivor 0, scan bypass of the lane reset. The inverted input changes the lane reset only
while ``scan_mode`` is 1, where every clock is ``scan_clk``. The testbench drives the functional
clocks and holds ``scan_mode`` at 0, as the configurations' ``[[inserted]]`` table states for the
netlists, and a case in scan mode would need the bench to run the block on ``scan_clk``. No such
case was written, and the change is not equivalent.

Partition survivor 12, select of the lane reset. In scan mode the lane reset synchronizer takes the
core reset port in place of the lane enable; with the select stuck at 0 it takes the enable in scan
mode too. The change shows only while ``scan_mode`` is 1, so it has no catching case for the reason
given for survivor 0, and it is not equivalent.

Partition survivor 95, lane counter of slot drops. The stuck bit shows only once a lane has dropped
16,384 hits beyond the 32 slots of their region since its last reset. At one word per lane-clock
cycle that takes at least 330 us of simulated time on a lane, against 195 us for the longest of
the twelve runs, and the sign-off runs every run from four starts on both gate-level netlists as
well. A case that sends 33 slices of 544 hits in one region on each lane, which the model's slot
count and the counter check already follow, would catch it; it was not written in release 1.6,
since it would about double the sign-off's gate-level simulation, and the mutant stays a
survivor.

Partition survivor 98, receiver's rising-half frame (survivor 97 of release 1.5). The proof finds the difference, and finds it
again with ``scan_mode`` held at 0 in a copy of the miter. The lane reset ends just after a rising edge of the lane clock, and without its reset
``rise_frame`` holds the frame sampled on that edge, so the mutant takes the word whose high half
was sampled as the reset ended, which the original drops. The interface, section Transfers during
and after a reset, lets a lane ignore or take the words before its stated start time, and the
testbench cannot place that edge, which the lane reset synchronizer sets, so no test written from
the interface can require the word to be dropped.

How the proofs run
------------------

``make mutant-proofs`` runs the two decided proofs, and ``make mutant-proofs-selftest`` the two
mutants that must be found to differ. Each fails unless every job gives its expected result. The
proof of survivor 26 is not in the target, because it ends undecided. ``formal.sh
active_enable_unreset DIR`` runs it. The lines of the two targets::

   PASS fall_frame_unreset: PASS, as expected
   PASS seq_beats_valid_unreset: PASS, as expected
   PASS mutant proofs
   PASS fall_frame_stuck: FAIL, as expected
   PASS rise_frame_unreset: FAIL, as expected

The equivalence checker's units for survivors 1, 11 and 26 of earlier releases, which stayed
undecided, are replaced by these jobs. The proofs were run on the merged RTL of release 1.4.
