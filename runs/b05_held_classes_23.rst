.. ----------------------------------------------------------------------------
.. b05_held_classes_23.rst : held classes and committed work of release 2.3
.. ----------------------------------------------------------------------------

====================================================
b05: held classes and committed work of release 2.3
====================================================

Two faults of release 2.2 (197a355), the bench phases that show them, the
change (c347490, c0b7d12 and 2d02e4f) and the variants tried on the way. Bench
figures are from the four-state simulator, one phase at a time for the
comparisons and the twelve runs for the result, unless they name Verilator,
in which the sign-off command's bench check runs the same bench.

1. The faults
=============

Release 2.2 made a class that its class or port bucket closed wait for its
subscriber with credit whatever else had backlog, and kept it held while it
waited, so that the wait could not end its own hold. A class whose credit
sat with one subscriber in its update therefore waited at three picks in
four for as long as it had backlog, whatever its shaper passed.

Its port stage masked the class that the previous pick's class stage chose
in a mode unless the class's summary counted two candidates of that mode.
A committed subscriber in its update, returning for the next pick as the
grant in G4, was counted as one committed candidate, so its class was masked
in committed mode; its excess-only class mates kept the class open in excess
mode, and with no other committed work the pick went to excess mode and
granted the committed subscriber there.

Commit 1a91bbc added three phases at the end of the weights run and
restated a fourth. They were run on release 2.2's RTL, on release 2.1's
(8a36538), on c347490 and on 2d02e4f, the RTL of release 2.3, one phase at
a time:

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Case (required)
     - Release 2.2
     - Release 2.1
     - c347490
     - 2d02e4f
   * - ``held_class_released``: weights 15, 0, 0 and 0, packets of 1 to 48
       bytes, class bucket of 4,000 and 256 bytes written to 65,535; three
       windows of 4,000 cycles from 1,600 cycles after the write (at least
       400.0 M grants/s)
     - 120.0, 118.6 and 119.4 M grants/s
     - 400.0 in each
     - 400.0 in each
     - 400.0 in each
   * - the same at weights 0, 1, 3 and 7
     - 166.4, 145.4 and 137.6
     - 400.0 in each
     - 400.0 in each
     - 400.0 in each
   * - ``held_class_bucket_rate``: weights 15, 0, 0 and 0 under a class
       bucket of 12,544 (49 bytes a tick) and 4 KB, 8,000 cycles (at least
       44,664 bytes, weight 15 a third of the grants)
     - 31,276 bytes; 956, 115, 101 and 113 grants
     - 50,906 bytes; 521, 518, 518 and 520 grants
     - 50,792 bytes; 846, 400, 394 and 428 grants
     - 49,090 bytes; 802, 391, 399 and 377 grants
   * - ``committed_beside_excess_mates``: grants of the committed subscriber
       in excess mode with one to five excess-only mates (none; 500 in
       4,000 cycles with three or more)
     - 262 of 481; 459 of 461 with two; all of 500, 402 and 330 with three
       to five
     - as release 2.2
     - none; 500 of 2,000 with three to five
     - the same
   * - ``held_class_single_holder`` as restated: weights 15, 0, 0 and 0,
       64-byte packets, class bucket of half the full rate and 1 KB, alone
       (at least 150 M grants/s, weight 15 ahead) and beside four of
       another port (400.0 M grants/s, weight 15 ahead)
     - 115.2 M grants/s, 960, 64, 64 and 64 alone
     - 186.3 and 466 each alone; 486 each beside
     - 189.0 M grants/s, 475, 472, 472 and 471 alone; 400.0, 581, 464, 464
       and 464 beside
     - 192.5 M grants/s, 610, 438, 438 and 439 alone; 400.0, 637, 435, 434
       and 434 beside

Release 2.1 passes ``held_class_released`` and the bytes of
``held_class_bucket_rate``, since it never waited in a busy block; it fails
the weights of the last two and the committed grants of the third.

2. The change
=============

Commit c347490 drops the renewal of the hold by waits. The parent pipeline
flags, for each class and port, a grant at which the peak bucket goes up;
the selection keeps which peak bucket closed each class, its own or its
port's, and that bucket's flag releases the held class until it closes
again. The hold still lapses after the period of its closing and the next,
which is what frees a class whose bucket is written to a cap of 4 MB. For
committed work, the two-or-more bits count a return at G4 as left for the
next pick, and one at G6 only beside a present candidate, since the
previous pick can take the G6 return but not the G4 one. An excess pick
leaves the class's committed-eligible subscribers out where the port stage
found the class and its port committed-eligible and the class stage found
an excess-only candidate, and the committed mask follows only a pick that
can take a committed candidate. A grant in G4 also tells whether it keeps
its credit, so that a held class is neither left out of the summaries nor
masked for a pick at which its subscriber with credit returns.

The sign-off command's bench check of run r41 (on 1a91bbc) failed two runs
in Verilator with seed 1 that pass in the four-state simulator, and the
routed floorplan check of r41 failed (design review, section 12, F8 to
F10). Commit c0b7d12 answers them:

* the class stage counts an excess-only return at G6 when it decides
  whether an excess pick leaves committed candidates out; without it the
  committed subscriber beside two excess-only mates took 74 of 471 grants
  in excess mode in Verilator;
* a bank mask falls on the next pick where the class that the pick's class
  stage chose has no peak candidate outside the bank; without it the
  ``onebank`` run loses one grant slot in Verilator, with it none;
* the release flag is the cap test that G5 already makes (level with the
  refill at the cap and the refill above the grant's length), and the
  excess-only and bank tests are made on the chosen port's eight classes,
  which the class stage already gathers.

Run r42 on c0b7d12 still read 0.781 of the rows at the routed estimate, so
2d02e4f drops the flag that the grant in G4 returns with credit, which no
fault needs: 118,996 cells after synthesis and 0.779. A held class's
subscriber with credit is then picked one pick after its return where the
summaries left its class out; in the phases alone, weight 15 under a class
bucket of half the full rate took 610 grants where c0b7d12 gave it 643.

3. Variants not kept
====================

* Releasing a held class when both the class and the port peak buckets stood
  at half their caps: ports at 65,535 with 4 MB of burst seldom get there, so
  the hold lapsed by its periods alone and a class with 1 KB of burst lost
  its rate while it waited (135.8 M grants/s against about 199).
* Releasing on the closing bucket at half its cap without asking that it go
  up: the refill gathered while the refresh scan reopens a closed class
  fills a 2 KB bucket past half, and weights 15 and 1 beside a busy port fell
  to 57 and 55 grants.
* Releasing on the closing bucket going up at half its cap (c347490): it
  holds the bucket below its cap, but needs a second subtractor and compare
  in G4 and G5 for each peak bucket; with the per-class tests below the
  netlist took 122,473 cells, more than the outline holds (F10).
* Holding a class again when a grant found the bucket going down below half
  its cap: the refill is counted in whole ticks of eight cycles, so most
  grants two cycles apart see none and read as going down, and a class
  written to a 4 MB bucket stayed held (258.8 M grants/s in the first window
  of ``held_class_released``).
* Excluding committed-eligible subscribers from excess picks on the class
  stage's own eligibility bits: a port whose committed bucket began to
  conform between the port and class stages lost a slot in
  ``lone_candidate_spread`` (design review, section 12, F3).
* Reading the pick's candidates in one group read with the mode formed in
  each class: 127,924 cells after synthesis and -107.2 ps at detailed
  placement by ideal clocks, so the separate reads stay.
* The excess-only and bank tests over all 64 classes: about 2,200 cells
  more than over the chosen port's eight.

4. Result
=========

All twelve runs of ``design.json``'s bench pass on 2d02e4f in the
four-state simulator and, with seed 1, in Verilator built as the sign-off
bench check builds it. In the weights run the phases follow each other, so
their figures differ from those of the phases run alone in section 1:

* weights 0, 1, 3 and 7 under a class bucket of 256 bytes a tick were
  charged 13.3, 12.1, 12.4 and 12.7 rounds in the window, within the two
  rounds allowed;
* weights 15 and 1 under a class burst of 2 KB got 97 and 13 grants beside
  four subscribers of port 7 at 400.0 M grants/s, and 110 and 14 beside
  three;
* packets of 4,096, 9,000 and 16,383 bytes at weight 0 against 64 were
  charged 40.0, 43.9 and 32.0 rounds against 38.4, 38.8 and 38.9;
* ``held_class_single_holder``: 192.2 M grants/s and 669, 418, 418 and 418
  grants alone; 400.0 M grants/s and 704, 413, 413 and 413 beside four
  subscribers of another port;
* ``held_class_released``: 400.0 M grants/s in all six windows;
* ``held_class_bucket_rate``: 50,509 bytes, 798 of 2,079 grants for
  weight 15;
* ``committed_beside_excess_mates``: all grants of the committed subscriber
  committed, 486 with one mate and with two, and 500 in each window with
  three to five.
