.. ----------------------------------------------------------------------------
.. b03_subscriber_rounds.rst : the subscriber rounds against the weights
.. ----------------------------------------------------------------------------

==============================================
b03: the subscriber rounds against the weights
==============================================

Two faults of the deficit round robin of release 2.0 (specification, section
2.3), their cause, the change of the RTL and the bench phases that hold the
result to the weights. Every figure below names the run that gave it. The
bench runs were made with Verilator, built with the sign-off command's
options, one run at a time; the layout runs are r29 to r32.

1. The faults
=============

Release 2.0 started a subscriber round when no candidate of the serving
class had credit, and left blocked subscribers out of that test. The
subscriber with credit, blocked by its own update at every second pick of a
class picked back to back, therefore let the other one start a round, and
its own update, which saw the round change, added its quantum again. A
round start also gave credit to every subscriber of the class, and a
subscriber whose deficit stayed below zero after the quantum was still
granted once in every round.

The phases below were written with the change and run on release 2.0's
RTL (commit 4fec468) with the bench of commit 962f487, in the weights run
(``+test=weights``). Every one of them failed:

==============================================  ==============================  =====================
Case                                            Release 2.0 (4fec468)           Due by the model
==============================================  ==============================  =====================
weights 15 and 1 alone in a class, packets of   1,551 and 1,538 grants in       2,745 and 344
1,024 bytes, 16,000 cycles                      16,000 cycles
the same pair, packets of 64 bytes, 4,000       500 and 500 (200.0 M grants/s)  872 and 128
cycles
the same pair beside one subscriber of another  119 and 104 (129.6 M grants/s)  197 and 26
port, 6,000 cycles
weight 0 with packets of 2,048 and 64 bytes,    44 and 706 grants, 90,112 and   23 and 727
eight busy ports, 12,000 cycles                 45,184 bytes
weight 0 alone in a class held to 128 bytes a   120 and 120 grants, 180,000     11 and 229
tick, frames of 1,500 and 64 bytes, 12,000      and 7,680 bytes
cycles
==============================================  ==============================  =====================

The same run also failed on every lone subscriber's ``STATE`` word, whose
new bit 4 reads 0 there (24 errors in all).

2. The change
=============

The RTL of commits 1b44cd5, 17293f5 and c71ec55 gives each subscriber a
next-round bit beside its credit bit, lets a grant whose debt outlasts one
quantum sit out a round start with that quantum added at once, counts
round starts modulo eight, two for a double start, up to G6, and makes the
subscriber stage wait for a grant of its class in its update that keeps
credit instead of starting a round, unless the block is busy
(specification, section 2.3). With the bench of c26933f the weights run
passes (176,063 cycles):

==============================================  ==============================
Case                                            Commit 962f487
==============================================  ==============================
weights 15 and 1 alone in a class, 1,024 bytes  1,998 and 250 grants
the same pair, 64 bytes                         500 and 57 (111.4 M grants/s)
the same pair beside one subscriber             750 and 94 (212.5 M grants/s)
the same pair beside a held subscriber of       403 and 50
another port
the same pair beside two held subscribers of    164 and 21
its class
weight 0, 2,048 and 64 bytes, eight busy ports  47,104 and 46,528 bytes
                                                (400.0 M grants/s)
weight 0 alone, 1,500 and 64 bytes              66,000 and 66,048 bytes
weights 15, 0, 0 and 0 in one class             400.0 M grants/s, 376, 375, 375,
                                                375 grants
weights 15 and 0 in each of two classes of two  400.0 M grants/s, 375, 375, 375,
                                                376 grants
==============================================  ==============================

The bench of 125b00a, which release 2.1 keeps, gives the figures of the
table in its bench check (``signoff run --only bench`` on 82214c6, which
folds the measuring steps of the weights phases into one task) except two:
weight 0 alone with 1,500 and 64 bytes, 66,000 and 65,280 bytes, and
weights 15, 0, 0 and 0, 375, 375, 375 and 376 grants at 400.0 M grants/s.
Both pass.

The last two cases pass on release 2.0's RTL too; they hold section 3.4
against the new wait. The two cases beside held subscribers were added after
the review below; on 17293f5, before its last change, the second got 144
grants to 43.

3. Variants tried
=================

Each variant below was synthesized by the flow's synthesis script at 16
subscribers a class. Release 2.0's RTL gives 78,702 cells and 9,842.3 um2
of standard cells (flat netlist, run r22's method, ``make cell-units``
with ``UNIT_SIZES=16`` on commit 4fec468).

* Credit and next-round bits kept side by side in each subscriber's
  flip-flops, the round start copying one into the other: 87,071 cells and
  10,891.3 um2. The class bitmaps alone grew by 6,980 cells.
* The same bits in two sides of each class whose roles a credit side bit
  swaps (commit 1b44cd5): 83,950 cells and 10,620.2 um2, with the class
  bitmaps at 32,073 cells.
* The same with the block's count of subscribers with backlog for the wait
  (commit 17293f5): 85,031 cells and 10,720.0 um2. The count, which finds
  the old backlog bit of every bitmap write in its class, takes about 1,100
  cells.
* The RTL kept (commit c71ec55), whose wait watches the grants of the last
  three picks: 84,071 cells and 10,709.9 um2, 867.6 um2 more than release
  2.0, with 12,726 flip-flops against 11,406. With the units' borders kept
  the selection tree takes 51,955 cells, 6,893 more, of which the class
  bitmaps 29,544.
* The sides without a reset, set by the initialization walk instead: 52 um2
  less. Every subscriber then held credit after the walk, which the bench's
  lone-subscriber checks took for a fault in the events, onebank and resets
  runs; the reset was kept.
* A preference in the port and class stages for classes without a grant
  with credit in flight, at the same counters: it moved none of the shares
  of the probe below, and was dropped.

The subscriber stage's wait was first gated by the class alone: no wait
while another class had backlog. A probe phase in a copy of the weights run
(``probe_busy``, not kept) set weights 15 and 1 beside one to four
subscribers of port 2, packets of 1,024 bytes at full rates:

====================  ===============  ===============  ===============
Other subscribers     Gated by the     Gated by the     As kept
                      class (1b44cd5)  block (17293f5)  (c71ec55)
====================  ===============  ===============  ===============
1                     1,000 and 1,001  1,000 and 126    1,000 and 126
2                     467 and 453      926 and 919      926 and 919
3 (every class held   138 and 114      146 and 104      144 and 106
by its bucket)
4 (as above)          138 and 112      146 and 103      139 and 110
====================  ===============  ===============  ===============

With four subscribers, all eligible, each takes one pick in four at one
grant every two cycles, so the pair's shares cannot follow the weights. With
five and six, every class was held by its bucket by the time of the probe,
and the pair's class is picked again while its subscriber with credit is
blocked whenever the other class has backlog and is open; the block is then
busy and the class does not wait. These cases stand as open in the design
review, section 10.

On c71ec55 the same probe also gave three subscribers of weights 15, 0
and 0 alone in a class, packets of 64 bytes: 1,000, 64 and 64 grants at
112.8 M grants/s with answers within three cycles, and 142, 141 and 142 at
42.5 M grants/s with answers 40 cycles after each handshake.

The change was read by a reviewer who did not write it, on commit 704ee59,
with probe runs of its own. Its findings and what became of them are in
the design review, section 10 (D3 to D8). Three of them changed the RTL in
c71ec55: the wait for subscribers blocked by their answers (the pair with
answers after 40 cycles took 15.0 M grants/s), the width of the count of
round starts, and the test of a busy block.

4. Bench time
=============

The weights run grew from 88,456 to 175,527 cycles (from seed 1, commit
125b00a). The sign-off command noted that the twelve runs took 53 s in all
in r33 and 58 s in r32, each run beside other jobs on the machine, over the
40 s beyond which it warns that gate-level runs and mutants slow down. The
same command's bench check of release 2.0's bench, run on an idle machine
before this change, gave no such note. No time of the twelve runs on an
idle machine was taken for the new bench.
