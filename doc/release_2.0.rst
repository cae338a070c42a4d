.. ----------------------------------------------------------------------------
.. release_2.0.rst : release note of reelfoot_hqs 2.0
.. ----------------------------------------------------------------------------

==========================
Reelfoot-HQS release 2.0
==========================

Release 2.0 of ``reelfoot_hqs`` schedules the full 1,024 subscriber queues,
16 a class, where releases 1.0 to 1.2 scheduled 768. It is laid out afresh
on a die of 189.324 x 134.190 um (25,405 um2), within the specification's
target of 25,500 um2 and 190 um of width. The release run r28, ``make
signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit f67acc8 with an
empty build folder, ended ``SIGNOFF PASS`` under the release bars with an
empty pending list, and every project check passed.

Release 1.2 (commit 88b88f3) stays the 768-queue block and builds from its
own commit, as do releases 1.1 (99618b8) and 1.0 (bf4ff82).

1. Changes from release 1.2
===========================

* Queues. ``SUBSCRIBERS_PER_CLASS`` is 16 by default. Subscriber indexes
  12 to 15 of every class are mapped in the register map, granted on
  ``gnt_subscriber`` and walked by the sweeper (interface, sections 3 and
  6; specification, section 5.4).
* Register-port fix. Release 1.2's ECO patches are merged into the RTL and
  the bench, which equal release 1.2's patched copies, and the ECO's
  configuration leaves the project. The ECO scripts stay as the block's ECO
  flow and start from the current release's routed database.
* Quick status events. A status event with backlog 1 for an idle,
  committed-eligible subscriber outside the in-flight list is applied
  without a bank operation, and its head length is parked until the
  subscriber's next operation. From empty queues at 298 Mpps of 64-byte
  frames over 64 subscribers the block now grants the offered rate with 9
  to 11 packets queued, where it needed 314 and more before (bench run
  ``linerate``; specification, sections 5.7 and 7; design review, N1).
* Sweeper age. A waiting refresh keeps its age across walk starts that
  are not aged, and an aged refresh goes ahead of a walk that is not late.
  At 16 a class the walk requests an operation at every slot, and a
  refresh in a busy bank never aged before (bench run ``onebank``;
  specification, section 5.2).
* Outline and read registers. The die is derived in release 1.1's steps
  from the netlist at 16, at a row utilization of 0.71. The registers
  behind each bank macro's read data stand within 5.8 um of its pin edge,
  against up to 120.7 um in release 1.1 (specification, sections 11.1 and
  11.2; runs r23 to r26).
* Bench. Every phase that chooses subscribers by index is checked to reach
  indexes 12 to 15 in every bank, the share windows are sized from the
  count, ``make share-probe`` shows the share check failing for a halved
  subscriber in each of the 64 classes, and the runs ``linerate`` and
  ``resets`` are added (design review, N3).

A chip that used release 1.2 must take the new abstract, pins, views and
scan chains, and time its grant paths again (integration notes, section 8).

2. Figures
==========

The figures of the release run are listed below beside those of release
1.2's release run r21. Those that involve the SRAMs rest on their
typical-only abstract views and are estimates.

============================================  ======================  ======================
Figure                                        2.0, run r28            1.2, run r21
============================================  ======================  ======================
subscriber queues                             1,024                   768
die area                                      25,405 um2              23,855 um2
die                                           189.324 x 134.190 um    177.768 x 134.190 um
sustained grant rate, bench ``workload``      400 M grants/s          400 M grants/s
line rate from empty queues, ``linerate``     297.61 of 297.63 M/s    ..
setup slack at SS, mode ``func``              +63.9 ps                +22.1 ps
setup slack at SS, mode ``shift``             +914 ps                 +912 ps
hold slack at FF, both modes                  +13.9 ps                +13.7 ps
cells outside the approved list               0 at 13 checkpoints     0
SLVT share of logic instances                 3.0%                    8.8%
idle to full-load standard-cell power         12.01%                  11.60%
static IR drop, VDD and VSS                   1.39% and 1.31%         1.65% and 1.10%
cells, synthesized and placed                 78,702 and 87,395       65,415 and 78,557
cell area                                     11,450.2 um2            10,276 um2
wire length                                   592,295 um              596,424 um
line and branch coverage                      99.8% and 99.0%         99.8% and 99.0%
mutants caught, default draw                  28 of 30 and 19 of 20   28 of 30 and 19 of 20
DRC and router violations                     0                       0
============================================  ======================  ======================

3. Open items
=============

None of the following is a sign-off item:

* review findings left open (design review, section 9): status events of
  subscribers served from their peak or excess budget stay bank operations
  (Q1); slots parked by subscribers of a closed class or port shut the quick
  path until the walk reaches them (Q2); a walk request can wait up to the
  derived 448 cycles and lose slots of the walk's pace (W1); one walk wait
  of 641 cycles in a bank that no grant used is unexplained (W4);
* mutants: the default draw's no. 15, m03's seed 4 nos. 17 and 18 and nine
  survivors of seeds 2 to 5 have no test and no complete argument (run
  m04);
* the SRAMs' timing, power and IR figures are estimates from typical-only
  views;
* 53 of the die's 266 DRC windows, over the bank columns and the register
  files, were not reached by the 30 draws (run r26's record, section 5).
