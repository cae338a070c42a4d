.. ----------------------------------------------------------------------------
.. m04_mutant_draws.rst : mutants and coverage of release 2.0
.. ----------------------------------------------------------------------------

==========================================
m04: mutants of release 2.0
==========================================

Release 2.0 has 16 subscribers a class, quick status events in the bank
arbiter, the selection tree, the class bitmaps and the subscriber pipeline,
and new age rules for sweeper requests. Its bench adds the index reach
checks, the share windows and the ``linerate`` and ``resets`` runs. The
mutant numbers of the records m02 and m03 therefore do not carry over. The
survivors that m03 left open were first made again by hand in the RTL of
release 2.0 (section 1).

1. Earlier open survivors
=========================

Each change below was made in a scratch copy of the RTL of commit e5a648a,
whose ``rtl/`` and ``tb/`` are those of the draws. The bench was built with
Verilator as the sign-off bench check builds it and run once for each of
its twelve runs, with the check's start and again with the random start of
the mutants check (``+verilator+rand+reset+1``). A copy with counters added
to the RTL and no change counted how often each change can take effect.
That copy passed all 24 runs.

The table below gives each change and its outcome. m03's seed 4 no. 17 is
m02's seed 4 no. 17, and m02's seed 4 no. 103 is m03's seed 4 no. 105. None
of the four is caught by any of the 24 runs. The class of the bank mask
change comes from a proof of the seed 5 draw (section 2).

===========================  ============================================  ==================
Earlier mutant               Change in release 2.0's RTL                   Class
===========================  ============================================  ==================
m03 seed 4 no. 17            ``sweeper_expect_committed4 |                 open
                             sweeper_expect_committed6`` stuck at 0 in
                             ``keep_two_committed`` (``hqs_select.sv``
                             733)
m03 seed 4 no. 18            ``next_running`` of list entry 6 not set at   open
                             a start that reuses it (``hqs_bank_arb.sv``
                             909)
m02 seed 4 no. 103           ``csr_rdata`` loaded from ``cross_rdata`` at  invisible
                             every ``cross_ack_reg & ready``, in every
                             state of the port (``hqs_csr.sv`` 140)
m02 seed 5 no. 103           ``|bank_mask_q`` left out of the bank         equivalent (seed 5
                             arbiter's ``wake`` (``hqs_bank_arb.sv``       no. 102)
                             1100)
===========================  ============================================  ==================

The counters gave the figures below, summed over the twelve runs. The first
figure of each pair is from the check's start and the second from the
random start.

===========================================================  ==============
Event                                                        Count
===========================================================  ==============
Walk and sweeper starts at a decision edge                   10,509; 10,556
Starts that meet the condition of m03 seed 4 no. 17          0; 0
Reuses of list entry 6 with the entry not running            1; 4
Reuses of entries 0 to 7 with the entry not running          84; 82
Cycles with a bank mask set                                  570; 630
Cycles with a bank mask set and no other gate wake           0; 0
===========================================================  ==============

The selection change acts only when a walk or sweeper refresh starts on a
visible committed candidate of the class that the class stage is choosing,
with exactly one other committed candidate visible and exactly one grant of
the class at G4 or G6. It then clears the two-or-more bit of that class,
and the next port stage masks a class that still has a candidate, which
costs one grant slot (specification 3.4). The condition did not arise in
any run, as in m02, so the bench cannot see the change. No test was
written.

The list change makes entry 6 leave the list at the G6 of a register
access that reuses it, as m03 section 3.2 describes for the drawn mutant.
Every reuse in the bench found the entry not running, so the change took
effect at each reuse of entry 6. It is harmful only when a new grant is
given entry 6 while the access's write still waits in the bank's buffer,
and that needs entries 0 to 5 busy and grant reads in the bank at the same
time. A variant of ``answer_inside_own_access`` that first took five grants
of banks 2 and 3 with held answers put the access on entry 6 in 28 of its
64 trials and passed with the change, so it was not added to the bench.
Six held answers were not tried, because only two entries then stay free,
the port stage stops picking once the target's grant holds one of them,
and no grant read is left to delay the write. The mutant stays open.

The register port's RTL (``hqs_csr.sv``) and the specification's reset
rules (sections 8.2 and 8.4) are unchanged since m03, so the argument of
m03 section 3.1 for seed 4 no. 105 still holds. Outside the wait state the
value loaded equals the one held, and the change is invisible.

Without the bank mask in its wake term, the subscriber pipeline's gate
would close while a mask is set only if no other wake source were active.
In every cycle with a mask set the list, a waiting request or the
selection kept the gate open. The seed 5 draw of section 2 drew the same
change (no. 102, ``'|bank_mask_q' stuck at 0``), and the mutants check's
proof showed that it changes no output, which closes the case that m02
left open.

2. Figures
==========

The sign-off mutants check was run on commit 4ef7ac4, whose ``rtl/`` and
``tb/`` equal those of e5a648a, with ``--seed 2`` to ``--seed 5``, each in
its own output folder at two threads. The table below gives the caught
mutants of each draw, of 30 drawn over all modules and of 20 in control
logic, as the check's report gives them, and the check's wall time. The
bars are 26 of 30 (at least 85%) and 14 of 20 (at least 70%).

========  ==================  ==================  ==========  ============================
Draw      All                 Control             Time (s)    Replaced
========  ==================  ==================  ==========  ============================
seed 2    25 of 30 (83.3%)    18 of 20 (90%)      2,156       control: 1 set aside
seed 3    30 of 30 (100%)     19 of 20 (95%)      2,141       all: 1 proved, 1 set aside;
                                                              control: 1 proved
seed 4    26 of 30 (86.7%)    17 of 20 (85%)      2,083       all: 1 set aside
seed 5    28 of 30 (93.3%)    17 of 20 (85%)      2,233       control: 2 proved
========  ==================  ==================  ==========  ============================

Seed 2 failed the first bar with the bench of e5a648a. Run again with the
phase of section 4.2 on commit 5d02416, it caught 26 of 30 (86.7%) and 18
of 20 (90%) in 1,697 s, so every draw now clears both bars. A
proved mutant changes no output, a set-aside one changes only a memory's
idle pins or scan mode, and each was redrawn.

The default draw ran in the record run r27, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of e5a648a, whose bench lacks the
phase ``eligibility_over_rst``. It caught 28 of 30 (93.3%) and 19 of 20 in control
logic (95%), with bars of 85% and 70%, in 4,774 s at eight threads beside
the other checks. Its three survivors are these:

=======  =========================================================  ==========
Mutant   Change                                                     Class
=======  =========================================================  ==========
no. 12   ``test_enable`` of class 0's bitmap gate stuck at 1 at      power only
         the SE pin of class 20's gate cell (``hqs_clock_gate.sv``
         12)
no. 15   class 24, index 12: ``committed_q`` stuck at 1 where a      weakness
         ``RATES`` or ``BURSTS`` write to an idle subscriber
         clears it (``hqs_class_bitmap.sv`` 108)
no. 98   ``enable_next`` of class 40's bitmap gate stuck at 1         power only
         (``hqs_select.sv`` 545), control draw
=======  =========================================================  ==========

No. 15 keeps a subscriber committed-eligible after a write that should
clear its kept bits, so its next quick status event could be granted as
committed on a bucket that no longer conforms. The bench writes rates to
idle subscribers, but none of its phases then sends such a subscriber a
status event and checks the grant's kind. It was found after the release's
bench was fixed, and no test was written for it in this release.

3. Survivors
============

Each survivor is listed below with the mutant as the check prints it and
its class, in the terms of m03. "Power only" means that a clock gate or a
memory enable is kept open for longer, which changes no value that the
ports or registers show. "Invisible" means that an argument from the RTL
shows that no legal input changes an output. "Free" means that an output
changes only where the specification leaves the value open. "Weakness"
means that the mutant can change an output that the specification fixes
and no run of the bench checks it. The arguments follow in section 4.

=======  ===  ==============================================  ====================
Draw     No.  Mutant                                          Class
=======  ===  ==============================================  ====================
seed 2   7    ``u_csr.cross_rdata[26]`` inverted at its       invisible
              flip-flop
seed 2   8    event FIFO gate ``test_enable`` inverted        power only
seed 2   10   class level file ``read_port_enable`` stuck at  power only
              1
seed 2   27   lost reset of ``committed_q`` of class 1,       weakness: caught
              index 11                                        by the new phase
                                                              (section 4.2)
seed 2   29   ``any1[2*i] | any1[2*i+1]`` stuck at 1 in the   weakness: no test
              two-or-more count of ``rest_committed``
seed 2   99   bit 2 of ``group_committed & ~sweeper_onehot``  weakness: no test
              inverted in ``rest_committed``
seed 2   107  ``rate_enable`` stuck at 1 in the G7 write      power only
              branch
seed 3   104  ``new_entry_ok`` stuck at 0 in the entry wait   weakness: no test
              count, so ``entry_hold`` rises with an entry
              free
seed 4   18   ``sweeper_expect_committed4 |                   open, as section 1
              sweeper_expect_committed6`` stuck at 0
seed 4   19   the reuse term stuck at 0 in ``next_running``   open, as section 1
seed 4   26   ``g7_valid`` stuck at 1 in ``bank_g7_write``    invisible
seed 4   29   ``backlog_next | write_idle_kept`` stuck at 1   weakness: no test
              for ``committed_q`` of class 5, index 9
seed 4   90   bank mask ``wait_count[1]`` inverted            invisible
seed 4   95   ``reg_state != REG_PENDING`` inverted as the    weakness: no test
              clear of ``reg_yielded``
seed 4   106  ``csr_rdata`` loaded at every                   invisible
              ``cross_ack_reg & ready``
seed 5   5    class rate file write clock inverted            free (interface 5.3
                                                              and 6)
seed 5   25   ``|parked_head_hit`` stuck at 0 in              weakness: no test
              ``parked_room``
seed 5   93   ``~walking`` stuck at 1 in ``active``           invisible
seed 5   99   lost reset of ``g5_class_valid``                invisible
seed 5   111  ``!head_valid`` stuck at 1 in the clear of      weakness: no test
              ``head_aged``
=======  ===  ==============================================  ====================

4. Arguments
============

4.1 Carried over
----------------

Ten survivors sit at points that m03 classed, in lines that release 2.0
left unchanged (``hqs_csr.sv``, ``hqs_parent_pipe.sv``, ``hqs_rf_64x64.sv``
and ``hqs_clock_gate.sv`` as a whole, and in ``hqs_bank_arb.sv`` the
wait count, the G7 write strobes and ``active``). Seed 2 nos. 7, 8, 10 and
107 and seed 5 nos. 5, 93 and 99 have the numbers and places of m03's, and
seed 4 nos. 26, 90 and 106 are m03's seed 4 nos. 25, 90 and 105. Their
arguments are those of m03, sections 2 and 3, and were not repeated. Seed 4
no. 106 is the register port change of section 1. Seed 4 nos. 18 and 19
are the selection and list changes of section 1, the second for one copy
of the reuse term in the loop over the entries, which the check's text does
not name, and they stay open for the reasons given there.

4.2 New survivors
-----------------

The other survivors lie in logic that release 2.0 added or changed.

Seed 2 no. 27 drops the reset of the committed eligibility bit of
subscriber 27 (class 1, index 11) in its class bitmap. The bitmap keeps an
idle subscriber's bits from its last refresh, and a quick status event
takes them as they are (specification 7), so after ``rst_n`` the stale bit
makes the subscriber a candidate whose rates are 0. The new ``resets``
phase ``eligibility_over_rst`` leaves every subscriber of classes 0 and 1
eligible and idle, pulses ``rst_n``, configures port 0 and the two classes
again, and sends one status event to each subscriber. Built from the seed
2 draw's mutated netlist, the run failed with no. 27 from both starts:

::

   ERROR 200275.00 ns cycle 160221: committed grant for subscriber 27 while the committed bucket of subscriber 27 cannot conform
   ERROR 202671.88 ns cycle 162138: subscriber 27 granted after rst_n with its rates at 0

It passed with no mutant selected, and all twelve runs passed on the RTL
from both starts, in 22 s of run time together against the bench's 40 s,
run one at a time. The phase adds 8,927 cycles to the ``resets`` run
(162,384 against 153,457). The sign-off bench check on this record's bench
(``--only bench``, three threads) passed its 16 items, and its twelve runs
took 35.0 s together on the loaded machine.
The seed 2 draw was run again with the new phase and caught no. 27, 26 of
30 in all (section 2).

No test was written for the survivors below in this run, so each is a
weakness of the bench that stays listed.

Seed 2 nos. 29 and 99 miscount the other committed candidates of the
refreshed subscriber's class (``rest_committed``). A wrong count either
lets a walk or sweeper refresh start on a class's last candidate while the
class stage may choose it, or holds a refresh back, or keeps a two-or-more
bit set. The subscriber stage still masks a blocked subscriber, so what
the ports can show is a lost grant slot or a later refresh. The slot
checks of the bench did not meet the case.

Seed 3 no. 104 raises ``entry_hold`` after eight decisions of a waiting
request even while an entry is free. The hold stops the picks until a
background operation starts, so grant slots are lost while work waits
(specification 3.4 and 5.5).

Seed 4 no. 29 keeps the eligibility bits of subscriber 89 after a rate or
burst write to the idle subscriber, where the RTL clears them. A quick
status event for it can then set it a candidate from the outcome of the
write's refresh.

Seed 4 no. 95 clears ``reg_yielded`` while the register access waits, so
the access yields to its subscriber's answers more than once, and answers
that keep coming can hold it past the bound of interface section 5.1.

Seed 5 no. 25 finds no room for a quick status event when all eight
parked slots are full, even where one holds the head's own subscriber. The
event then becomes an event operation, which sets the same backlog later.

Seed 5 no. 111 clears the head event's wait at every cycle, so a status
event never ages and loses the precedence of specification 5.2. The event
bounds of the bench held without it.

5. Coverage
===========

The sign-off run r26 was stopped before its coverage check ended. The
coverage check was therefore run on this record's bench, with the new
phase, at three threads (``--only coverage``). It passed in 75 s with
lines 1,514 of 1,517 (99.8%) and branches 503 of 508 (99.0%), with no
exclusion. The coverage check of the whole sign-off run on the clean clone
of e5a648a, whose bench has no new phase, also passed, and its
``uncovered.txt`` lists the same places line for line. The table below gives the holes with the reason
for each. They are the holes of m03 at release 2.0's line numbers, and the
reasons are those of m02, section 4, not derived again for the new RTL.

============================  ==========  ======================================
Place                         Kind        Reason
============================  ==========  ======================================
``hqs_bank_arb.sv`` 648, 649  branch      a sweeper or walk start that reuses
                              (else) and  an entry, which then holds a pending
                              line        event, so an answer operation for the
                                          same bank starts in that cycle and
                                          holds the sweeper and walk off
``hqs_parent_pipe.sv`` 526    branch      the clamp of a port's elapsed time,
                                          since the walk keeps every port
                                          timestamp under 2^15 ticks old
``hqs_parent_pipe.sv`` 717    branch      a class or port level at -2^23,
                                          unreachable if level forwarding is
                                          correct, which the bench checks but
                                          no proof shows
``hqs_sub_pipe.sv`` 458, 461  branch and  a subscriber level at the floor,
                              line        reachable only after about 8.3
                                          million ticks, too long for the bench
============================  ==========  ======================================
