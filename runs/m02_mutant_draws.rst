.. ----------------------------------------------------------------------------
.. m02_mutant_draws.rst : mutants of five draws against the 1.2 bench
.. ----------------------------------------------------------------------------

==========================================
m02: mutants of five draws
==========================================

The sign-off mutants check was run with its default draw and with
``--seed 2`` to ``--seed 5`` on the bench of release 1.1 (820c4b7), each
with its own output folder. Two of the five draws failed the first bar.
Phases were then added to the bench, each written from the specification
and the interface, and every survivor was traced to a test or to a reason.
One new phase shows the RTL breaking the interface's bound on register
accesses (section 6). That phase stays in the bench and fails, so the
sign-off mutants and coverage checks cannot run on the final bench, which
needs every run to pass unmutated. The figures after the change come from
the final bench of f281a2f with the one call of that phase taken out, in a
separate worktree, and nothing else changed. Commit 926e2b0 later ran the
two lone-class passes through one task; the classes run takes the same
145,805 cycles and seed 4 no. 30 still fails it.

1. Figures
==========

The table below gives the caught mutants of each draw, of 30 drawn over all
modules and of 20 in control logic. The bars are 26 of 30 (at least 85%)
and 14 of 20.

========  ==================  ==================  ==================
Draw      All, before         Control, before     All / control, after
========  ==================  ==================  ==================
default   28 of 30            19 of 20            28 of 30, 19 of 20
seed 2    26 of 30            17 of 20            27 of 30, 17 of 20
seed 3    26 of 30            16 of 20            29 of 30, 20 of 20
seed 4    18 of 30            17 of 20            27 of 30, 18 of 20
seed 5    23 of 30            15 of 20            29 of 30, 17 of 20
========  ==================  ==================  ==================

Seeds 4 and 5 failed the first bar before. In the before draws, seed 3
proved one mutant of each group equivalent and seed 5 one of the 30, and
seeds 3 and 4 set aside seven and six by the rule for memory pins; each was
redrawn.
The after draws ran from the worktree of the measured bench with two or
three threads each, two or three draws side by side. Every draw passes
both bars after. Seed 3 again proved one mutant of each group
equivalent, seed 5 one of the 30, and seeds 3 and 4 set aside seven and
six; each was redrawn, as before. The RTL is unchanged, so each draw
holds the same mutants before and after.

2. Phases added
===============

Each phase below is a task of its own, called at the end of the run named.
Each passed on the RTL, and each failed on the mutants named, rebuilt with
the bench of its commit from the draw's own mutated netlist. The last
column is what the phase was written for; the final draws' own record of
which run caught each mutant is in their ``mutants.csv``.

=========  ===============================  =============  ==========================
Run        Phase                            Specification  Written for
=========  ===============================  =============  ==========================
ports      class order of the crowded       2.3            seed 3: 99 (plain bench)
           port (``check_class_order``)
ports      ``class_refill_exact``           2.1            seed 4: 29
classes    ``class_reads_under_grants``     6.1, 6.3;      coverage, parent
                                            interface 5    pipeline line 185
classes    ``lone_class_first_port``        3.2, 3.4       seed 4: 30
events     ``held_answer_events``           4.4, 7;        seed 4: 0, 7
                                            interface 2
onebank    ``busy_bank_rate_words``         interface 5    seed 4: 21
onebank    ``queued_event_order``           7; interface   seed 4: 8
                                            2
onebank    ``port_openings_class_zero``     2.3, 3.2, 3.4  seed 4: 26
onebank    ``held_write_lone_class``        3.2, 3.4, 5.1  seed 5: 17
onebank    ``register_access_under_bank_    interface 5.1  fails on the RTL
           events``                                        (section 6)
registers  ``excess_pair_starts``           3.2, 5.4       seed 3: 15, 24, 25
registers  ``walked_class_rotation``        2.3, 3.2, 3.4  seed 3: 99; seed 5: 109
registers  ``every_subscriber_shares``      2.3, 3.4       seed 4: 22, 108
registers  ``deficit_rounds``               2.3            seed 5: 1, 21
registers  ``solo_pick_pass``               3.2, 3.4, 4.1  seed 2: 23
registers  ``solo_refresh_port``            3.2, 5.4       seed 3: 93, 98, 105;
                                                           seed 5: 106
weights    ``lone_peak_returns``            2.3, 3.2, 4.1  seed 5: 15, 18
weights    ``rateless_beside_busy``         2.1, 2.2, 3.1  seed 5: 16
reset_reg  ``reg_reset_bypass``             8.1, 10        seed 5: 14
reset_reg  ``reset_in_test_mode``           8.1, 10        seed 4: 14; coverage,
                                                           reset synchronizer
=========  ===============================  =============  ==========================

Most of the survivors of the summaries and bitmaps (seed 2 23, seed 3 15,
24, 25, 93, 98, 105, seed 4 26, 30, seed 5 15, 17, 18, 106) can change the
ports only by a lost grant slot: the subscriber stage still masks a blocked
subscriber, so no wrong subscriber is granted. The phases for them hold
every grant slot to load while work waits (specification 3.4), and excuse
only the slot that section 3.2 allows, the pick 8 cycles after a grant
that emptied a queue or may have left its subscriber ineligible. The
credit and counter survivors (seed 4 22, 108, seed 5 1, 21) change the
grant shares, which the phases compare with the reference model's deficit
round robin and pick counters.

Seed 3 99 changed the grants of the ``ports`` run at cycle 29,762 in the
phase with one subscriber on port 0 against sixteen on port 1: the RTL
granted subscriber 230 and the mutant 229, both of class 14. The mutant
treats the walk's refresh of 229 as the refresh of its class's only
candidate and holds it back, so 229 stays available. Afterwards 1,192
grants differ, only in which subscriber of a class is granted, and the
grant valid, port, mode and class, ``qm_ready`` and the register port are
equal in every cycle. Which subscriber of a class is granted there depends
on when a walk refresh starts, which the specification leaves free
(sections 3.2 and 5.4 fix only the sole-candidate rule and the rate of one
walk step every 128 cycles), and the run's checks did not depend on it. The
run did not check the class order, which section 2.3 fixes: classes 6 and 7
of port 1 have weight 0 and always have candidates, so they must
alternate. That check was added and catches 99 on the plain bench. With the
mutants check's random start the walk did not meet the phase at the moment
that matters, so ``walked_class_rotation`` in ``registers`` catches it there.

3. Survivors
============

The survivors of the final draws are listed below. "Invisible" means that
the RTL was read and an argument shows that no legal input changes an
output; the argument is given below the table. "Free" means that the
mutant changes an output only where the specification leaves the value
open, with the section that does so.

=======  ===  ==============================================  ====================
Draw     No.  Change                                          Verdict
=======  ===  ==============================================  ====================
default  7    register decode gate enable stuck at 1          free (interface 5.1)
default  12   test pin of class 20's bitmap gate stuck at 1   invisible
default  99   class 40's bitmap gate enable stuck at 1        invisible
seed 2   7    bit 26 of the decode's read data inverted       invisible
seed 2   8    test pin of the event FIFO gate inverted        invisible
seed 2   10   class level file read enable stuck at 1         invisible
seed 2   101  ``~reuse_entry`` stuck at 0 in the list of      invisible
              subscribers that the class stage blocks
seed 2   104  ``!grant_edge`` stuck at 1 in class 19's        invisible
              bitmap gate enable
seed 2   107  rate macro enabled by every write of its bank   invisible
seed 3   9    test pin of the register decode gate stuck at   free (interface 5.1)
              1
seed 4   17   the G4 and G6 returns left out of the           open: no test
              two-or-more bit kept at a walk start
seed 4   18   a register start reusing a grant's entry does   free (specification
              not set it running                              5.3, 5.4)
seed 4   25   ``g7_valid`` stuck at 1 in the bank's write     invisible
              strobe
seed 4   90   bit 1 of the bank wait count inverted on its    invisible
              hold path
seed 4   103  register port read data loaded in every state   invisible
              at the acknowledge
seed 5   5    class rate file written at the falling edge     free (interface 5.3)
seed 5   93   ``~walking`` stuck at 1 in the arbiter's        invisible
              start enable
seed 5   99   lost reset of the class pipeline's G5 valid     invisible
seed 5   103  bank mask left out of the arbiter's clock       open: argument not
              wake                                            complete
=======  ===  ==============================================  ====================

The arguments for default 12 and 99, seed 2 7, 8, 10, 104 and 107, and
the register decode gate (default 7, seed 3 9) are unchanged from the
record m01. In short, every flip-flop behind a class bitmap gate or the
event FIFO's gate changes only on edges that the enable predicts, so a
gate forced open adds only edges at which nothing changes; the inverted
read-data bit of seed 2 7 toggles back once before the port samples it;
the extra reads of seed 2 10 and 107 change a memory's output only in
cycles in which nothing samples it; and seed 2 104's term is redundant. The
open decode gate lets ``csr_ack`` rise or fall one ``reg_clk`` cycle
earlier at some accesses, and interface section 5.1 bounds an access only
from above.

Seed 2 101 leaves the list entry's subscriber in ``block_subscriber`` only
at a start that reuses an entry. A difference needs all eight entries
valid, and ``blocked_q`` is used only in a cycle with a class stage, which
the port stage starts only with two or more entries free. So the list is
never full while the value matters. A probe over all twelve runs saw eight
reusing starts, none during a class stage.

In seed 4 18 only a register operation that reuses the entry of a grant
still waiting for its answer differs, and the entry is not marked running
while the operation lasts. The bank stays busy with the operation itself,
so no overlapping operation starts. What the ports can show is a bank mask
up to three picks sooner and the sweeper looking at the subscriber one
cycle sooner. Section 5.3 bounds the mask only from above (16 edges) and
section 5.4 does not fix the sweeper's order of looks. It is not settled
whether an answer waiting in this way counts as waiting for its bank.

Seed 4 25 forces ``g7_valid`` high in ``g7_valid & g7_writes``. Each of the
write strobes is registered from ``g6_op_q.valid`` in the same process as
``g7_valid``, so any strobe high implies ``g7_valid`` high from reset on.
Seed 4 90 inverts bit 1 of a wait count only on the hold path taken while
the initialization walk runs; the walk lasts 256 edges, bit 1 toggles an
even number of times and is 0 when the walk ends, and the other bits do
not move. A copy of the RTL with the change ended all 133 walks of
``reset_clk`` with the count at 0.

Seed 4 103 loads ``csr_rdata`` from ``cross_rdata`` at every
``cross_ack_reg & ready``, not only in the wait state. Outside the wait
state the value loaded equals the one held, since ``cross_rdata`` changes
only when the decode finishes an access, which needs a request raised on
entering the wait state, or when the ``clk`` domain's reset clears it, which
clears ``ready`` first (specification 8.2). An access cut off by
``reg_rst_n`` raises no acknowledge. The argument rests on the specified
reset lengths, clock ratio and four-phase handshake, which is why the
proof did not settle it. A shadow copy of the mutant's ``csr_rdata`` in a
copy of the RTL matched the real one at every ``reg_clk`` edge of all
twelve runs.

Seed 5 5 writes the class rate file at the falling edge. A grant of the
written class that reads the file at the edge where the write lands then
sees the new rate where the RTL gives the old one. In a probe a class level
differed by 180 bytes after such a meeting. Interface section 5.3 fixes the
rate only for operations that read after the write's acknowledge, so both
outcomes are allowed.

Seed 5 93 removes ``~walking`` from the arbiter's start enable. While the
initialization walk runs none of the start requests can be raised: no
entry is in flight, ``qm_ready`` is low, the register decode waits for the
walk, and walk and sweeper requests wait for the arbiter's own
initialization. Seed 5 99 drops the reset of ``g5_class_valid``. The
internal reset lasts at least about 30 ``clk`` edges at the 70 ns minimum
of ``rst_n``, the pipeline's gate opens from the second reset edge, and the
flip-flop copies its reset predecessor by the third, so the state after
reset is the same.

Seed 5 103 drops the bank mask from the arbiter's wake term. Whenever the
mask is set another wake source is nearly always active. The exception is
a walk request replaced by an unmapped index at the edge where the mask is
set, while the bank's last background operation ends and no grant runs;
the mutant then skips one edge of an idle pipeline. That no state reached
from that edge can later change an output was not shown, so the verdict
stays open.

Seed 4 17 leaves the classes' G4 and G6 returns out of the two-or-more
bit that a walk start keeps for the chosen class. It can change the ports
only when a walk refresh starts on a visible committed candidate of the
class the class stage is choosing, with exactly one other candidate
visible and exactly one grant of the class at G4 or G6. The next port stage
then masks a class that still has a candidate, which costs a grant slot.
A phase with one class of three committed subscribers in the port the walk
was passing, beside lone subscribers of two other ports, held every slot
to load in eight windows and passed on both the RTL and the mutant. A probe
of the RTL found that the condition never arose in the whole ``registers``
run: a walk request waits while its subscriber has a grant in the list,
and starts at the first clear moment, when a busy member is usually still
out of its class's bitmap waiting for its answer. No test was found, and
the verdict is open.

4. Coverage
===========

The sign-off coverage check on the measured bench reached 1,399 of 1,402
lines and 454 of 459 branches, against 1,399 and 452 on the bench of
release 1.1. Two of the seven branches not reached before are reached now:
the ``else`` arm of a class file access that meets no grant in G0
(``hqs_parent_pipe.sv`` line 185, by ``class_reads_under_grants``) and the
reset synchronizer's bypass (``hqs_reset_sync.sv`` line 36, by
``reset_in_test_mode``). No exclusion was added. The table below gives the
rest with the reason each is not reached.

============================  ==========  ======================================
Place                         Item        Reason
============================  ==========  ======================================
``hqs_bank_arb.sv`` 465, 466  else arm    Unreachable. A sweeper or walk start
                              and line    that reuses a list entry needs the
                                          entry neither running nor a grant, so
                                          it holds a pending event; its answer
                                          is then ready for the same free bank
                                          and starts in that cycle, and sweeper
                                          and walk starts require that no
                                          answer starts.
``hqs_parent_pipe.sv`` 526    clamp of a  Unreachable. The walk visits each of
                              port's      the 72 shapers every 1,152 ticks, and
                              elapsed     a refresh with 2^14 ticks elapsed
                              time        writes back, so a port timestamp is
                                          at most about 17,538 ticks old, under
                                          2^15.
``hqs_parent_pipe.sv`` 717    class or    Unreachable if level forwarding is
                              port level  correct (section 6.3), which the
                              at -2^23    bench checks but no proof shows. A
                                          pick rests on a level above zero or
                                          above -4,193,983 bytes, and at most
                                          ten unreflected debits of 16,383
                                          bytes follow, so a level stays above
                                          -4,357,813. The argument is therefore
                                          not complete.
``hqs_sub_pipe.sv`` 448, 451  subscriber  Reachable in principle, not in bench
                              level at    time. A register operation refreshes
                              -2^23       the eligibility without writing back,
                                          so a level far below zero can become
                                          eligible, and a rate written to 0
                                          lets the next grant debit 16,383
                                          bytes with no refill. At least 512
                                          grants and about 8.3 million ticks
                                          (83 ms of simulated time, about
                                          1,000 s of bench time) are needed.
                                          The sequence was worked out from the
                                          RTL and not simulated.
============================  ==========  ======================================

5. Bench time
=============

The sign-off bench check (``--only bench -j 4``) was run twice on each of
three benches in turn, with one DRC draw of two threads and the project
checks of run r19 beside them. The table below gives its simulation time
and the simulated cycles of each run. The limit is 40 s for all twelve
runs.

=========  ==============  ==============  ==============
Run        1.1 (820c4b7)   Measured bench  Final bench
=========  ==============  ==============  ==============
workload   53,381          53,381          53,381
idle       153,297         153,297         153,297
shaping    64,412          64,412          64,412
weights    65,012          86,468          86,468
classes    122,552         145,805         145,805
handshake  52,589          52,589          52,589
ports      36,179          62,163          62,163
events     49,635          75,347          75,347
registers  427,256         613,060         613,060
onebank    75,598          107,536         122,360
reset_clk  104,180         104,180         104,180
reset_reg  49,907          52,333          52,333
All        1,253,998       1,570,571       1,585,395
Time       19.1 s, 18.4 s  22.5 s, 22.8 s  25.9 s, 26.5 s
=========  ==============  ==============  ==============

The final bench's ``onebank`` run fails and stops after the fifth trial of
the register write phase. Within the mutants check the runs on the
mutated netlist took 771 to 1,017 s for a draw at two or three threads,
against 581 to 1,443 s for the draws on the bench of 1.1, with other work
beside them in both cases. The registers and onebank watchdogs were raised
to 700,000 and 160,000 cycles, and the ports watchdog to 90,000.

6. Findings
===========

6.1 Review of the phases
------------------------

The phases were reviewed against the specification and the interface
apart from their writing, each read in full and run once. The six serious
findings and their fixes are in the design
review, section 5. The minor ones are listed here:

* ``walked_class_rotation`` takes its port from the walk's assumed starting
  index at the end of the initialization walk, which section 5.4 does not
  fix. If it were wrong the phase would still pass but miss its moment. It
  caught seed 3 99 for 18 start delays of 0 to 15,000 cycles.
* The class-order checks and ``deficit_rounds`` take a rotating-priority
  pointer to move to one past the last pick. Sections 2.3 and 3.2 say only
  rotating priority, and this is the usual reading.
* ``deficit_rounds`` allows a subscriber to be passed over twice, and once
  for each walk request in the window, where a walk refresh or a bank mask
  may hold it back unseen by the bench. The allowance is the bench's, not a
  bound of the specification. On the RTL it was used at most three times in
  all over seeds 11 to 16.
* ``class_reads_under_grants`` and ``lone_class_first_port`` hold full rate
  with some ports not ready. Section 3.4 names all ports ready, but the
  ports left out have no work.
* ``queued_event_order`` does not check that the bank mask took a slot
  before its second event.
* The peak-level bound of the model (``check_shaper``) came out one byte
  short of the RTL's level at a rate that is not a whole number of bytes a
  tick, in a probe of ``class_refill_exact``; that phase reads the levels
  exactly instead. The model's bound was not changed.

6.2 Register access held behind a busy bank
-------------------------------------------

The phase ``register_access_under_bank_events`` at the end of ``onebank``
fails on the RTL. Eight subscribers of bank 0 (ports 0 and 1) take every
grant, ``gnt_ready`` and every ``port_ready`` bit are high, and each grant
is answered 0 to 3 cycles after its handshake. A ``WEIGHT`` write is raised
to the idle bank-0 subscriber 616 (address 0x3342), and four status events
for other idle bank-0 subscribers follow it. Every input is legal by the
interface, sections 2 to 5. Section 5.1 requires the access to complete
within 200 ``reg_clk`` cycles once the walk has ended, "also when every
grant falls in the bank of the addressed subscriber". The run prints:

::

    ERROR 151778.38 ns cycle 121422: register write to 0x3342 not acknowledged after 1000 reg_clk cycles, bound 200
    register write to 0x3342 acknowledged 15 reg_clk cycles after the grants of its bank stopped
    register write behind four status events in the busy bank: 5 trials, at most 1000 reg_clk cycles
    BENCH FAIL

The four status events wait for bank 0 and fill the event FIFO, so
``qm_ready`` falls every other cycle. Answers share ``qm_ready``, many
arrive after their grant's G6 and each becomes an answer operation, which
takes the bank's next free slot ahead of register accesses and status
events (specification 5.2, ``hqs_bank_arb.sv`` lines 448 to 456). The
16-edge bank mask frees slots but does not reorder the requests, and the
list is mostly full of grants waiting for their answers. Each grant
renews the supply of answer operations, so the write waits until the
grants stop. A copy of the RTL with register accesses ahead of answers
passed all twelve trials, the worst at 11 ``reg_clk`` cycles. Register
reads starve in the same way. With four subscribers and answers 2 to 3
cycles after the handshake, 10 of 32 trials missed the bound, and with
eight subscribers 14 of 32 missed it, 12 of them still waiting after
5,000 ``reg_clk`` cycles. The status events' own bound (interface
section 2) is not broken, because it holds only while no grant uses their
bank.

The fix needs the specification's request order (section 5.2) to change as
well as the arbiter, so that a register access cannot wait behind answer
operations without limit. The RTL is unchanged, the phase stays in the
bench, and ``signoff/pending`` lists the failing ``onebank`` run, its two
gate-level runs, and the coverage and mutants checks that need every run
to pass.
