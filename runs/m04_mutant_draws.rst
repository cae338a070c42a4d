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

The table below gives each change and its outcome. None of the four is
caught by any of the 24 runs.

===========================  ============================================  ==================
Earlier mutant               Change in release 2.0's RTL                   Class
===========================  ============================================  ==================
m03 seed 4 no. 17 (m02       ``sweeper_expect_committed4 |                 open
seed 4 no. 17)               sweeper_expect_committed6`` stuck at 0 in
                             ``keep_two_committed`` (``hqs_select.sv``
                             733)
m03 seed 4 no. 18            ``next_running`` of list entry 6 not set at   open
                             a start that reuses it (``hqs_bank_arb.sv``
                             909)
m02 seed 4 no. 103 (m03      ``csr_rdata`` loaded from ``cross_rdata`` at  invisible
seed 4 no. 105)              every ``cross_ack_reg & ready``, in every
                             state of the port (``hqs_csr.sv`` 140)
m02 seed 5 no. 103           ``|bank_mask_q`` left out of the bank         open
                             arbiter's ``wake`` (``hqs_bank_arb.sv``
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
Cycles with a bank mask set and no other wake of the         0; 0
subscriber pipeline's gate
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
selection kept the gate open. The exception that m02 found, a walk request
replaced by an unmapped index at the edge where the mask is set, did not
arise, and no argument was completed that a skipped edge of an idle
pipeline never changes an output. The mutant stays open.
