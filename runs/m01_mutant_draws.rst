.. ----------------------------------------------------------------------------
.. m01_mutant_draws.rst : mutants of three draws against the bench
.. ----------------------------------------------------------------------------

==========================================
m01: mutants of three draws
==========================================

The sign-off mutants check was run with its default draw and with
``--seed 2`` and ``--seed 3``, each with ``-j 4`` on the unchanged RTL. The
default draw of the r09 sign-off run left five survivors. The two other draws were first run
on the bench of ee7737e, which already caught two of those five, and left
twelve and sixteen. Each survivor was run against the twelve runs with the
output ports traced at both clocks and compared with the unmutated design,
and its RTL was read. Where a survivor could change the ports, a phase
based on the specification was added to an existing run. The last column
of the table below is the bench of 29d6f27.

========  =================  ==================  ==================
Draw      All, before        Control, before     All / control, after
========  =================  ==================  ==================
default   28 of 30 (r09)     17 of 20 (r09)      28 of 30, 19 of 20
seed 2    23 of 30           15 of 20            26 of 30, 17 of 20
seed 3    20 of 30           14 of 20            26 of 30, 16 of 20
========  =================  ==================  ==================

The bars are 26 of 30 and 14 of 20, so seed 2 and seed 3 failed the first
bar before and all three draws pass both bars after. In seed 3 one mutant
of each group was proved equivalent and one of the 30 was set aside by the
rule for memory pins, and all three were redrawn. The default draw after the change is the
mutants check of ``make test``.

Phases added
============

The phases below were added, each inside an existing run. Each was run on
the RTL, where it passes, and on the mutants it names, where it fails.

===========  ================================================  ====================
Run          Phase                                             Mutants caught
===========  ================================================  ====================
onebank      register write to an idle subscriber of the       default 92
             busy bank, then its status event: grant within
             88 cycles
onebank      rate-limited subscriber beside the                default 98
             sweeper-refreshed excess-only singles: saturated
             lower bound of its buckets
onebank      its idle neighbour with full rates: timestamp     seed 3: 6
             moves at most once, for the walk
onebank      twelve subscribers in each bank: register         seed 3: 27
             accesses within 200 reg_clk cycles
registers    csr_req held up to three cycles past csr_ack      seed 3: 94
registers    five subscribers in each class of one port at a   seed 2: 11, 98;
             time: strict class rotation, every subscriber     seed 3: 30, 95
             within ten grants of its class
idle         after the power window, the walk over all         seed 2: 0, 100;
             indexes, subscribers without rates written back   seed 3: 17
             at their second walk refresh, and every class on
             its step of the 72-shaper walk
classes      lone class of two subscribers in the heavier      seed 2: 16;
             port beside port 3, every class position, both    seed 3: 18, 23
             modes: every grant slot loads
===========  ================================================  ====================

In the onebank run of the bench of 974e89b, mutant 98 held one sweeper
request for 5,847 cycles, against at most 71 on the RTL. In the new phases
the slow subscriber then got no grant in its 5,000-cycle window, and mutant
92 delayed the grant after the status event by up to 881 cycles, against at
most 55 cycles on the RTL.

Survivors
=========

The survivors after the change are listed below with their cause.
"Invisible" means that the RTL was read and that the traced outputs of all
twelve runs were equal to the unmutated design's in every cycle.

=======  ===  ==============================================  ==============================
Draw     No.  Change                                          Verdict
=======  ===  ==============================================  ==============================
default  7    register decode gate enable stuck at 1          open: timing only
default  12   test pin of class 20's bitmap gate stuck at 1   invisible
default  99   class 40's bitmap gate enable stuck at 1        invisible
seed 2   7    bit 26 of the decode's read data inverted       invisible
seed 2   8    test pin of the event FIFO gate inverted        invisible
seed 2   10   class level file read enable stuck at 1         invisible
seed 2   23   pick no longer clears subscriber 661's bits     open: no test
seed 2   101  a starting background operation left out of     open: no test
              the list that the class stage blocks
seed 2   104  ``!grant_edge`` stuck at 1 in class 19's        invisible
              bitmap gate enable
seed 2   107  rate macro enabled by every write of its bank   invisible
seed 3   9    test pin of the register decode gate stuck at   open: timing only
              1
seed 3   15   peak two-or-more bit of one pair in class       open: no test
              position 7
seed 3   24   the same, class position 2                      open: no test
seed 3   25   the same, class position 1                      open: no test
seed 3   93   class 16's bitmap gate misses a background      open: no test
              start
seed 3   98   the same, class 33                              open: no test
seed 3   99   ``sole_committed`` ignores the rest of the      open: no test
              class
seed 3   105  the same as 93, class 1                         open: no test
=======  ===  ==============================================  ==============================

The register decode gate (default 7, seed 3 9) passes two edges that the
enable flip-flop holds back, when the decode leaves idle and when it leaves
the acknowledge state. With it forced open an access finishes one ``clk``
cycle sooner at each end, so ``csr_ack`` rises or falls one ``reg_clk``
cycle earlier for some accesses, from ``reg_clk`` cycle 384 of every run. The
specification bounds an access only from above (200 ``reg_clk`` cycles), so
no test follows from it.

Every flip-flop behind a class bitmap gate changes only on a pick in its
class, a candidate clear at a background operation's G0 or a G6 write, and
the enable predicts each of them one cycle ahead from registered sources
(class stage, background start, G5). Forcing the gate open therefore adds
only edges at which nothing changes. In the twelve runs a probe of the RTL
counted 229,301 bitmap updates and 70.4 million class edges held back by the
gates, and no update fell behind a closed gate. The test pin is high in the
RTL too whenever ``scan_en`` is, so the stuck test pin (default 12) differs
only in functional mode, where it is the same as default 99. The event FIFO's
registers likewise change only when an event enters or the head is popped,
both predicted by its enable (seed 2 8).

Seed 2 7 inverts the decode's read-data bit on its own hold path, so the bit
toggles at every decode clock edge without a load. The gate passes exactly
one such edge after each load before the port samples the word, and that
toggle cancels the inversion. The extra reads of seed 2 10 and 107 change a
memory's output only in cycles in which nothing samples it, because the
pipeline and the register port capture read data in the cycle after the read
that they asked for. In seed 2 104, ``class_choice`` and ``start_valid`` are
never high in a cycle that ends at a grant edge, so the term is redundant.

The open survivors with no test can change the ports, but no phase yet makes
them do so. Seed 2 23 and seed 3 93, 98 and 105 leave a blocked subscriber in
its class's summaries between its pick or G0 and G6. A copy of the RTL
outside the project, with the background-start term removed for the four
classes of the onebank singles, still passed the onebank run. Seeds 3 15, 24
and 25 miscount one pair of candidates in excess mode. The lone-class passes
in excess mode did not lose a slot even with the peak bit forced high in
class position 2 or 7, again in such a copy. Single-class traffic of four and of six
subscribers did not catch the undercounts either. Seed 2 101 would let a grant meet a status
event's operation on the same subscriber, which no phase arranges. Seed 3 99
makes the sweeper's conflict check treat a committed candidate as its
class's only one. It changed the ports of the ``ports`` run only.

Bench time
==========

The changed runs simulate longer, as listed below, in microseconds of
simulated time. The other eight runs are unchanged.

=========  ======  =====
Run        Before  After
=========  ======  =====
idle       65      192
classes    120     153
onebank    69      94
registers  528     534
=========  ======  =====

The sign-off bench check reported 15.0 s of simulation for all twelve runs
before and 13.6 s after (``--only bench -j 4``), and 13.0 s in ``make
test``. These figures move with the machine's load. Built the same way and
run four at a time in turns, the bench of 974e89b took 15.7 s and 17.7 s and
that of 29d6f27 took 20.4 s and 23.0 s, all under the 40 s limit.
``make test`` passed lock, design, bench, mutants and coverage, with line
coverage at 99.786% (1,399 of 1,402) and branch coverage at 98.475% (452 of
459), as before. The gate-level check of the new bench (``--only gatesim
-j 4``) passed all 24 items on the synthesized and final netlists of r09,
whose RTL is the present one, in 827 s.
