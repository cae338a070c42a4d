.. ----------------------------------------------------------------------------
.. r26_closure.rst : closure of release 2.0 at 16 subscribers a class
.. ----------------------------------------------------------------------------

==========================================
r25 to r27: closure of release 2.0
==========================================

Release 2.0's layout was closed in three runs on the outline of runs r23
and r24 (``r23_outline_16.rst``), each built from synthesis to GDS at
eight threads:

* r25, commit 1044eee: the quick status events and the first sweeper age
  rule, 3,463 sites. Its sign-off run passed every check that it reached
  (lock to corners) and was stopped when the next RTL change came.
* r26, commit 4ef7ac4: the aged refresh ahead of a walk, and the outline
  derived again for that netlist, 3,466 sites (die 189.324 x 134.190 um).
  It is the build of the hand-off set, the views check, the pictures and the
  path reports below. Its sign-off run was stopped after LVS, all passing,
  to free cores for r27.
* r27, the record run: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on
  a clean clone of e5a648a, whose sources and flow equal r26's. Its final
  DEF is r26's byte for byte (SHA-256 ``008a8522...``), and its GDS differs
  from r26's only in the time stamps of the library and cell records. It
  ended ``SIGNOFF PASS`` with 28 checks passed and wrote the figures of
  ``runs/signoff.csv``.

1. Violations by class
======================

r27's sign-off run ended, before the project's own checks, which all
printed ``PASS``::

    PASS  slack        39 of 39 items passed, 993 s
    PASS  drc          3 of 3 items passed, 3839 s
    PASS  mutants      2 of 2 items passed, 4774 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS reelfoot_hqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout met every sign-off limit from the first pass of each run, so no
layout violation was burnt down. The violations of release 2.0 were
functional and were fixed at their causes in the RTL, the bench or the
specification (design review, sections 8 and 9):

==========================  =========================================  ==========
Class                       Cause and fix                              Runs
==========================  =========================================  ==========
bench run ``linerate``      status events as full bank operations;     r23, r24
                            quick status events
bench run ``onebank``       a refresh never aged at 16; the refresh    r23, r25
                            keeps its age across unaged walk starts
bench run ``classes``       a blocked subscriber left backlogged by    r23, r25
                            the bench; taken off backlog
refresh losing its turn     an aged walk took the refresh's age; an    r26
                            aged refresh goes ahead of a walk
record                      figures of release 1.1 in the run table;   r27
                            recorded by r27
==========================  =========================================  ==========

2. Against releases 1.2 and 1.1
===============================

The table below sets r27's figures beside those of release 1.2's release
run r21 and release 1.1's run r15 (whose layout the release run r17 rebuilt
byte for byte). Slacks are the sign-off command's. Cells are counted
without taps, fill and macros, and by kind as ``make placed-growth`` counts
them (logic is the synthesized cells that the stages kept, tie cells and
the scan output gates, buffers are the repair's cells and the port
buffers). The SRAM timing, power and IR figures rest on typical-only
abstract views and are estimates.

==========================================  ============  ============  ============
Figure                                      2.0 (r27)     1.2 (r21)     1.1 (r15)
==========================================  ============  ============  ============
subscriber queues                           1,024         768           768
die (um)                                    189.324 x     177.768 x     177.768 x
                                            134.190       134.190       134.190
die area (um2)                              25,405        23,855        23,855
rows after the keep-outs (um2)              16,109        14,583        14,583
planned row utilization                     0.71          0.67          0.67
cells' share of the rows                    71.1%         70.5%         67.0%
synthesized cells                           78,702        65,415        65,526
placed cells                                87,395        78,557        73,312
cell area (um2)                             11,450.2      10,276        9,771.1
logic (um2)                                 10,503.5      ..            9,096.2
buffers (um2)                               564.0         ..            278.0
hold buffers (um2)                          250.0         ..            286.5
clock tree (um2)                            132.6         ..            110.3
wire length, sign-off (um)                  592,295       596,424       476,690
global route: edges over adjusted capacity  7             ..            7
global route: overflow                      0             ..            0
setup, func, SS (ps)                        +63.9         +22.1         +57.2
setup, shift, SS (ps)                       +914          +912          +918
hold, FF, both modes (ps)                   +13.9         +13.7         +13.8
hold, SS, both modes (ps)                   +30.6         +36.2         +36.3
static IR drop, VDD                         1.39%         1.65%         1.65%
static IR drop, VSS                         1.31%         1.10%         1.10%
idle to full load                           12.01%        11.60%        11.20%
full-load standard-cell power (mW)          16.258        15.929        15.327
sign-off power with the macros (mW)         48.11         47.92         47.54
SLVT share of logic instances               3.0%          8.8%          4.0%
==========================================  ============  ============  ============

Release 1.2 was an ECO, and its figures by kind and its global route were
not recorded in that form. Its wire grew by 25% over release 1.1 because
every signal wire was routed afresh around locked start cells
(``e02_eco_estimate.rst``).

3. What the larger count cost
=============================

* Cells. Going to 1,024 queues added 10,020 synthesized cells, 9,029 of
  them in the selection tree's 4,096 bitmap bits (run r22), and the quick
  status events and sweeper rules 3,267 more. The placed count rose 19.2%
  over release 1.1, and the cell area 17.2%.
* Area. The die grew by 6.5%, 11.6 um of width, to 25,405 um2, within the
  25,500 um2 target. The rows are denser than release 1.1's (a planned row
  utilization of 0.71 against 0.67), because the quick status events came
  after the first outline and the width was held (``r23_outline_16.rst``).
* Wire. The wire is 24.3% longer than release 1.1's, about as the cells and
  the wider logic region grew, and 0.7% shorter than release 1.2's ECO.
* Setup. The worst path gained 6.7 ps over release 1.1 and 41.8 ps over
  release 1.2. The read registers now stand at their macros, so the
  subscriber pipeline's G2 paths start from a register, and the worst
  paths are the first multiplier stages of the parent and subscriber
  pipelines, 30 to 38 cells deep with under 6 ps of wire, as in release
  1.1.
* Hold. The worst hold paths are scan links in the selection tree's
  bitmaps, just under the repair's 15 ps margin, as before. At SS the hold
  slack fell by 5.7 ps.
* Power and IR. The macros draw 38.86 of the 48.11 mW, so the total moved
  by 1.2%. The standard cells draw 16.258 mW at full load and 1.952 mW in
  idle at TT (``make power-ratio`` in r27), 2.1% and 5.6% more than in
  release 1.2, so the idle ratio rose from 11.60% to 12.01%, within the 15%
  limit. The walk now requests an operation at all 1,024 slots instead of
  768, a third more idle work, as the specification states (section 5.4). The IR drop on VDD fell from 1.65% to 1.39% and on VSS rose from
  1.10% to 1.31%, with one more strap on each rail. Both worst points lie at
  the register file ``u_class_rate_rf``. Why the rails moved was not
  analysed.
* SLVT fell from 8.8% in release 1.2 to 3.0%, since the ECO's repair is
  gone and the layout met timing with margin.

4. Worst paths
==============

``make paths-report`` times the final database in one session for each
corner with the flow's extraction, for the five worst paths of each mode.
The slacks below are that report's, which lie a few picoseconds under the
sign-off command's. Release 1.2's and 1.1's were made the same way from
their final databases (r21's ECO database and release 1.1's rebuilt
database).

=====  ==========================================================  =====  =====  =====
Check  Worst five of release 2.0 (r26), start to end               2.0    1.2    1.1
=====  ==========================================================  =====  =====  =====
setup  parent ``g3_rate[9]`` to ``g4_product_high[22]``             +54.2  +4.8   +45.9
func   parent ``g3_rate[27]`` to ``g4_product_high[45]``            +66.7  +5.0   +51.0
SS     subscriber ``g3_crate[10]`` to ``g4_committed_high[22]``     +68.7  +5.5   +52.3
       parent ``g3_rate[2]`` to ``g4_product_low[14]``              +70.7  +9.6   +53.2
       parent ``g3_rate[50]`` to ``g4_product_low[57]``             +72.9  +9.9   +55.2
setup  register port ``write_q`` to ``cfg_write`` (path delay)      +908.5 +904.2 +911.5
shift  register port ``addr_q[4]`` to ``cfg_addr[4]``               +908.9 +918.3 +919.2
SS     register port ``addr_q[6]`` to ``cfg_addr[6]``               +916.1 +927.4 +931.5
       register port ``addr_q[7]`` to ``cfg_addr[7]``               +950.5 +936.2 +936.1
       register port ``addr_q[5]`` to ``cfg_addr[5]``               +954.6 +948.8 +948.8
hold   bitmap scan link, class 1 to class 4                         +14.5  +14.1  +14.8
FF     bitmap scan link, class 31 to class 30                       +14.7  +14.5  +14.8
both   bitmap scan link, class 17 to class 19                       +14.8  +14.7  +14.9
modes  bitmap scan link, class 31 to class 30                       +14.9  +14.7  +15.1
       bitmap scan link, class 4 to class 5                         +15.0  +14.8  +15.2
=====  ==========================================================  =====  =====  =====

The columns of releases 1.2 and 1.1 give their own worst paths in rank
order, which are not the same endpoints. Release 1.2's worst five ran from
the grant register's subscriber to the selection tree's ``blocked_q`` bits,
which the ECO had added, and release 1.1's from the parent pipeline's
multiplier as here. In mode ``shift`` the worst setup paths are the
register port's crossings under their 1.25 ns path-delay bound. The hold
paths are the same in both modes, since ``scan_en`` is not held in them.

5. DRC
======

The DRC check judges a drawn sample of the die's 10 um windows, 54 of its
266 in each draw. Thirty draws ran on the
closed layout: the default draw in the record run r27 and seeds 2 to 30,
each with its own output folder and two threads, on run r26's GDS (same
final DEF; the GDS differs only in its time stamps). Every draw reported
0 violations, with 34,948 to 39,847 markers of the stock classes, which
are not judged. ``scripts/drc_windows.py`` counts the windows that the
draws checked.

============================================  ==============
Figure                                        Value
============================================  ==============
draws                                         30
windows of the die                            266 (19 x 14)
windows checked by at least one draw          213
windows not checked                           53
violations in any draw                        0
============================================  ==============

The 53 windows that no draw reached lie over the macros: 23 in columns 0
to 3 (x below 40 um, the bank columns of banks 0 and 1), 27 in columns 15
to 18 (x above 150 um, banks 2 and 3) and 3 in column 9, rows 0 to 2 (the
register files at the south centre). The first 21 draws reached 205
windows and the last 9 only 8 more, so further draws would add few. How the
command chooses its windows was not read. Those windows hold the macros' keep-out rows,
the pin channels and the wires over the macros, and were not checked.
