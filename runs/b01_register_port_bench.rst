.. ----------------------------------------------------------------------------
.. b01_register_port_bench.rst : bench phases of the register-port ECO
.. ----------------------------------------------------------------------------

==========================================
b01: bench phases of the register-port ECO
==========================================

Release 1.2 changes the bank arbiter and the selection tree so that register
accesses go ahead of answers, aged sweeper and walk requests go first, a
request that waits for a list entry holds off the picks, and a pick into the
skid register starts its update at its own edge (specification, sections
3.3 and 5.2 to 5.6, as written for release 1.2). The RTL patch is ECO patch
0001 of f33aa28, the last of four. The bench of the ECO is release 1.1's
bench with bench patch 0002, which adds the phases below to the ``events``,
``handshake`` and ``onebank`` runs and starts the reference model's debit
window of a grant that waited in the skid register at its pick edge, where
release 1.2 starts its update. Bench patch 0003, applied after 0002, adds
two phases to ``events`` for the waits that the first RTL patch left
unbounded (section 5). Bench patch 0004, applied after 0003, adds one phase
to ``onebank`` for a mutant that survived the ECO's mutant draws (section
6). Patch 0002 is a
``diff -u`` of the bench against main's and 0003 one against the bench with
0002, and both apply with ``patch -p1`` without fuzz.

Every figure below comes from run b01 unless stated otherwise: the bench
of 0002 and 0003 built as the sign-off command builds it, in Verilator with
its seed 1, once on release 1.1's RTL and once with the final 0001, and the
twelve runs in the four-state simulator with the final 0001. Sections 2
(the copies with one rule taken out), 4 and 5 also name runs on the first
0001 of c48e958.

1. Phases
=========

Each phase is a task of its own at the end of its run. The table below
gives the load, what the phase holds and its simulated cycles with 0001.
"Late answers" are answers 12 cycles after each grant's handshake, so that
every answer becomes an answer operation. Subscribers are started with
answers 0 to 3 cycles after the handshake and turn late only once every
status event has been applied, because a status event for a bank whose
answers come late waits behind them (section 5.1).

=========  ================================  =============================================  ========
Run        Phase                             Load and checks                                Cycles
=========  ================================  =============================================  ========
events     ``walk_locators_start``           16 idle subscribers at 1 byte a tick, whose    2,457
                                             walk refreshes give the walk's position
events     ``own_answer_accesses``           six trials: a read or write raised when the    10,102
                                             subscriber's held answer is accepted; the
                                             access meets 200 ``reg_clk`` cycles and a
                                             read returns the answer's head length or
                                             backlog bit; the last two beside late answers
events     ``withheld_answer_entries``       two answers held 2,400 cycles beside eight     15,585
                                             full-rate subscribers of banks 1 to 3; a
                                             bank-0 access within 200, a bank-0 status
                                             event granted within 72 cycles, the walk's
                                             bank-0 slot refreshed, at most four lost
                                             slots for each entry wait
handshake  ``held_grant_accesses``           ``gnt_ready`` low 2,000 cycles with grants in  6,868
                                             the grant and skid registers; accesses to
                                             both within 200, the skid grant next
onebank    ``walk_locators_start``           as in ``events``                               2,408
onebank    ``late_answer_bank_accesses``     twelve subscribers of each bank in turn with   25,288
                                             late answers; every subscriber word read,
                                             the writable ones written and read back,
                                             port and class words read and written; each
                                             access within 200
onebank    ``late_answer_own_access``        seven bank-0 subscribers, 616 last, with late  4,346
                                             answers; accesses to 616 within 200, a read
                                             returns its last answer, 616 granted again
onebank    ``back_to_back_accesses``         accesses to banks 0 and 1 back to back for     15,642
                                             6,000 cycles beside eight bank-0 subscribers
                                             with late answers; each within 200, bank-1
                                             status events granted within 84 cycles, a
                                             slow sweeper-refreshed subscriber at its
                                             rate, the walk's bank-0 slots within 512
onebank    ``sweeper_beside_answers``        the load of ``late_answer_own_access`` for     15,713
                                             8,000 cycles; two slow sweeper-refreshed
                                             subscribers of banks 0 and 1, each alone in
                                             its class, at their rates, the walk's bank-0
                                             slots within 512, levels against elapsed
                                             time times rate
=========  ================================  =============================================  ========

The status-event bounds are 64 cycles after acceptance (74 beside register
accesses back to back) plus 8 for the pick after the event is applied, and
2 more in ``back_to_back_accesses`` for the one other port with committed
work. The event's subscriber is alone in a committed port while the busy
subscribers' ports are excess-only, so no port rotation is counted
otherwise. A walk slot counts when it falls inside the load, taken from the
majority of the locators' timestamps. It must be refreshed at most 512
cycles (64 ticks) after the slot, and the subscriber's level must equal its
last one plus the elapsed time times its rate. Slots that the walk skips
show as a timestamp that has not moved.

A register access that waits 400 ``reg_clk`` cycles is reported and the
phase's load is stopped, so that a failing run still ends. The phase then
ends its trials.

2. Results
==========

All twelve runs of 0002 and 0003 pass with the final 0001, in Verilator and
in the four-state simulator, and ``handshake`` also passes with
``+seed=7``, 15 and 17, where the model's debit window at the load failed
a class timestamp check before. On release 1.1's RTL the ``handshake``,
``events`` and ``onebank`` runs fail, and the other nine pass. The table below gives the
first failure of each new phase on release 1.1 and its cycles there.

===============================  ==================================================  ========
Phase                            First failure on release 1.1                        Cycles
===============================  ==================================================  ========
``own_answer_accesses``          read of 0x3922 not acknowledged after 400           12,207
                                 ``reg_clk`` cycles, trial 4 (late answers)
``withheld_answer_entries``      status event to grant 2,434 cycles against 72;      14,545
                                 write of 0x3342 acknowledged after 305; walk
                                 slot of subscriber 744 not refreshed
``held_grant_accesses``          write of 0x3342 (skid subscriber 616)               7,292
                                 acknowledged after 255
``late_answer_bank_accesses``    read of 0x2e20 (bank 0) not acknowledged after      5,427
                                 400
``late_answer_own_access``       write of 0x3342 not acknowledged after 400          4,715
``back_to_back_accesses``        read of 0x2e80 not acknowledged after 400; slow     13,136
                                 subscriber 548 at 99.0 of 2,048 rate units; walk
                                 slots of 84 and 88 not refreshed
``sweeper_beside_answers``       slow subscribers 560 and 577 at 0.0 of 2,048;       16,322
                                 walk slots of 176, 180 and 184 not refreshed
===============================  ==================================================  ========

Four copies of the first 0001, each with one rule of the change taken out,
were run on the three runs. Each fails in the phases of its rule as listed
below, so the phases depend on the rules and not only on the order of
release 1.1. Without the entry wait the late-answer phases of ``onebank``
fail too, and the copy without the skid update fails nothing else.

============================================  ==============================================
Rule taken out                                Failure
============================================  ==============================================
own-answer exception of the register access   ``own_answer_accesses`` trial 0 reads head
                                              length 3,872 where the answer set 3,623
entry wait                                    ``withheld_answer_entries``: event 2,444
                                              cycles, write 307 ``reg_clk`` cycles
aged sweeper and walk requests                ``back_to_back_accesses``: walk slots 4,824
                                              cycles late, slow subscriber 548 below its
                                              rate; ``sweeper_beside_answers``: walk slots
                                              3,616 cycles late
update of a skid pick at its own edge         ``held_grant_accesses``: 255 ``reg_clk``
                                              cycles
============================================  ==============================================

3. Figures
==========

The worst figures of each phase with the final 0001 are listed below, in
Verilator and, where they differ, in the four-state simulator. The answer
figure is the time from an answer with backlog to its subscriber's next
grant, which includes the pick; answers still waiting at the end of a
window count with their wait so far. In ``back_to_back_accesses`` and
``sweeper_beside_answers`` it includes the slow subscribers, whose next
grant also waits for their refill. The walk figure is the lateness against
the slot, so a subscriber whose previous visit was on time is refreshed
within 131,072 cycles plus that figure.

===================================  =========  ============  ============  =========
Phase                                Access     Status event  Answer to     Walk late
                                     (reg_clk)  to grant      grant
===================================  =========  ============  ============  =========
``own_answer_accesses``              9 (10)     ..            ..            ..
``withheld_answer_entries``          6          48            ..            16
``held_grant_accesses``              6          ..            ..            ..
``late_answer_bank_accesses``        20         ..            ..            ..
``late_answer_own_access``           9          ..            ..            ..
``back_to_back_accesses``            19 (17)    27 (34)       1,763         144 (72)
                                                              (1,975)
``sweeper_beside_answers``           ..         ..            581 (497)     128 (136)
``status_event_behind_busy_bank``    ..         84 (69)       ..            ..
``answers_beside_accesses``          20 (27)    ..            336 (576)     ..
===================================  =========  ============  ============  =========

The worst register access, 27 ``reg_clk`` cycles, is within the 35 that the
specification derives, and the worst walk lateness, 144 cycles, within the
224 it derives. In ``withheld_answer_entries`` 23 and 27 of 1,200 grant
slots went without a grant in the two 2,400-cycle windows, for about 20
entry waits each (two accesses and events, one walk request every 128
cycles). The slow subscriber of ``back_to_back_accesses`` reached 1,566.0
of 2,048 rate units in Verilator (2,102.3 in the four-state simulator),
inside its saturated lower bound.

4. Bench time
=============

The sign-off bench check (``--only bench -j 3``) was run twice on the bench
of main and twice on 0002, both with the first 0001, alternately, with
other work on the machine. The runs that 0002 changes are listed with their
cycles and simulation time.

==========  ===============  ============  ===============  ============
Run         Main, cycles     Main, s       0002, cycles     0002, s
==========  ===============  ============  ===============  ============
handshake   52,597           0.64, 0.73    59,513           0.71, 0.70
events      75,419           0.92, 0.94    103,515          1.25, 1.24
onebank     122,432          1.79, 1.84    185,477          3.95, 2.56
All twelve  1,585,293        21.3, 21.0    1,683,350        22.5, 23.3
==========  ===============  ============  ===============  ============

The three runs take 1.0 to 2.6 s more, against the limit of 40 s for all
twelve. With the final 0001 the check of 0002 took 19.0 s for 1,683,614
cycles in one run. Bench patch 0003 adds 26,128 cycles to ``events``.

5. Waits that the first RTL patch left unbounded
================================================

The two phases of 0003 first failed with the first 0001 as well as on
release 1.1. The RTL patch and the specification were then revised, and
the phases are now held to the bounds that the specification gives. Both
pass with the final 0001 and fail on release 1.1.

5.1 Status event behind one for a busy bank
-------------------------------------------

In ``status_event_behind_busy_bank`` eight bank-0 subscribers take every
grant with late answers. A status event for an idle bank-0 subscriber
enters the event FIFO, and one for an idle bank-1 subscriber, where no
grant goes, follows it and waits for it at the head of the FIFO. With the
first 0001 the second was granted up to 265 cycles after its acceptance,
and on release 1.1 only when the load ended (7,997 cycles). The interface
now allows 64 cycles plus 176 for each event ahead for a busy bank, so the
phase holds the grant to 248 cycles. The final 0001, whose status events
go ahead of answers after 32 cycles at the head, gives 84.

5.2 Answers beside register accesses back to back
-------------------------------------------------

With the first 0001 answers started lowest list entry first behind register
accesses, and a subscriber in a higher entry waited as long as the lower
ones kept receiving answers. In ``answers_beside_accesses`` a slow
committed bank-0 subscriber answered late got no grant in two of three
6,000-cycle windows, and an answer waited up to 5,973 cycles for its
grant. The final 0001 starts answers in turn, and the specification bounds
an answer under back-to-back accesses by the other seven answers, one
window in three each, and the aged requests between them. The phase holds
the eight full-rate subscribers to 800 cycles from answer to grant: eight
turns of 72 cycles, four aged sweeper operations of two 24-cycle windows
and the pick. The slow subscriber's wait includes its refill, so its grants
are only counted (29, 28 and 23 in the three windows). On release 1.1 the
register accesses starve instead (418 ``reg_clk`` cycles at the cap).

A probe of the first 0001 also showed that two sweeper-refreshed
subscribers in one class share the sweeper's pick within that class, which
moves on only once a sweep, so the second got 563.8 of 2,048 rate units.
``sweeper_beside_answers`` therefore keeps each in a class of its own, and
the specification promises no refresh rate for a second candidate.

6. Answer inside its own access
===============================

Patch 0004 adds ``answer_inside_own_access`` at the end of ``onebank``. A
grant of subscriber 920 (bank 0) keeps its answer while twelve subscribers
take the other grants and answer within a cycle: eight of bank 0 and four
of bank 1, each alone in a class of ports 2 to 7 that the run's earlier
phases left empty. A read or write of 920's ``WEIGHT`` word then reuses its
list entry, and the held answer is released 19 to 28 cycles after
``csr_req``, so that in many of the 64 trials it arrives while the access
runs and the access's G6 applies it. The access's write-back often loses
its edge to a grant read and waits in the bank's buffer, and the list entry
must stay with the access until that write retires (specification 4.3 and
5.1). Each access is held to 200 ``reg_clk`` cycles, a read must return the
head length before or after the answer, and at the end every busy
subscriber's levels, state, head length and deficit are read back against
the model.

The table below gives the results. The hand-made copies change the RTL of
the mutant that the phase was written for, seed 4 no. 18 of the mutant
record m03, one list entry at a time.

========================================  ==================================================
RTL                                       Result of ``onebank``
========================================  ==================================================
final 0001                                pass, the phase 17,258 cycles, accesses at most
                                          10 ``reg_clk`` cycles
release 1.1                               the phase passes, the run fails in the earlier
                                          phases as in section 2
final 0001, ``running`` not set on reuse  fails: subscriber 537 deficit 198, expected 188
of entry 0
the same on entry 1 to 7, one at a time   pass
seed 4 netlist with mutant 18 (entry 6)   pass
========================================  ==================================================

The release 1.1 and hand-made runs are Verilator builds of the RTL with the
bench of 0004, with Verilator's seed 1 and all-ones start as the mutants
check runs them. A probe of a copy with the change on every entry showed
the access's buffered write retiring into an entry that a grant of bank-1
subscriber 537 had taken in the meantime, and answer operations of 537
starting beside its grants. The drawn mutant needs
entry 6, and the phase's load seldom has six entries busy at a reuse, so
the mutant stays open.

All twelve runs pass with 0004 and the final 0001 in the sign-off bench
check, and the runs took 1,727,000 cycles against 1,709,742 before 0004.
The four-state simulator was not run on 0004.

7. Not checked
==============

The gate-level runs, coverage and mutants were not run on the ECO. The
pending list of main names ``onebank`` as failing, and with 0001 and 0002
it passes, so the four-state run and the sign-off command need that list
renewed for the ECO. The rule-by-rule copies were built from the first
0001 and not repeated on the final one. Phases that need a walk slot inside their load find
it from the locators; with the walk far from its place they would fail on
finding none, which they never did here. The own-answer trials order the
list entries by granting the subscribers one by one, and only trial 0 of
the four was seen to catch a copy without the own-answer exception.
