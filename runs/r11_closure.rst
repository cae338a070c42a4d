.. ----------------------------------------------------------------------------
.. r11_closure.rst : closure of reelfoot_hqs at sign-off
.. ----------------------------------------------------------------------------

=========================
r11: closure at sign-off
=========================

Run r11 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 444b895. It rebuilt the block from synthesis to GDS with
the root clock gates fenced beside the clock root (r10), ran the whole
sign-off and then the project's own checks. Its final DEF is byte for byte
that of r10, which ran the same flow at four threads. The figures in this
record come from r11's build unless a section names another run.

1. Sign-off
===========

The revised limits give the north and east port budgets in both modes and
fix the die area at 32,663 um2, so the two ``output_delay/shift`` rows left
``signoff/pending`` (974e89b). Three whole sign-off runs followed, each
from a clean clone, as the table below lists.

=====  =======  ============================================  ===============
Run    Commit   Layout                                        Verdict
=====  =======  ============================================  ===============
s04    974e89b  r09's, rebuilt                                SIGNOFF PASS
r10    06b698f  root gates beside the clock root              SIGNOFF PASS
r11    444b895  as r10, with ``--record``                     SIGNOFF PASS
=====  =======  ============================================  ===============

The summary lines of r11 are below, first the sign-off command's and then
the project's checks. Notes are left out. The record check is not
applicable in a run that writes ``runs/signoff.csv``. The run took 39
minutes, with the two DRC draws of section 4 started after it.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 63 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  placement    4 of 4 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  bench        16 of 16 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  crossings    11 of 11 items passed, 225 s
    PASS  grid         7 of 7 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 247 s
    PASS  electrical   13 of 13 items passed, 248 s
    PASS  slack        39 of 39 items passed, 253 s
    PASS  corners      11 of 11 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 315 s
    PASS  macros       15 of 15 items passed, 538 s
    PASS  constrained  19 of 19 items passed, 678 s
    PASS  exceptions   3 of 3 items passed, 678 s
    PASS  clocks       16 of 16 items passed, 678 s
    PASS  sdc          23 of 23 items passed, 678 s
    PASS  rtl          7 of 7 items passed, 773 s
    PASS  power        4 of 4 items passed, 806 s
    PASS  routing      6 of 6 items passed, 925 s
    PASS  ir           2 of 2 items passed, 1074 s
    PASS  gatesim      24 of 24 items passed, 1164 s
    PASS  drc          3 of 3 items passed, 1349 s
    PASS  mutants      2 of 2 items passed, 1495 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS reelfoot_hqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

::

    PASS  check-cells-routed
    PASS  check-floorplan-routed
    SCAN PASS
    PASS  scan-shift
    XPROP PASS
    PASS  xprop
    POWER idle_mw 1.8357 workload_mw 15.5841 ratio_pct 11.78
    PASS  power-ratio
    PASS  check-cases
    PASS  gate-sim-cases
    PASS  power-cases

The main figures of the three runs are compared in the table below. Setup
is the worst over both modes at SS, hold the worst at FF, where both modes
give the same path.

=============================  ========  ========  ========
Figure                         s04       r10       r11
=============================  ========  ========  ========
setup, func, SS (ps)           +28.2     +52.7     +52.7
hold, FF (ps)                  +13.8     +14.2     +14.2
standard-cell area (um2)       9,696.2   9,795.2   9,795.2
power, sign-off (mW)           47.501    47.732    47.732
idle to full load (%)          11.31     11.78     11.78
=============================  ========  ========  ========

2. Root clock gates
===================

Section 9 of the specification puts the root gates near the clock root,
each with its enable flip-flop beside it. From r10 on, the global placement
script fences each gate, its enable flip-flop and the inverter between them
in a band under the ``clk`` pin (section 9.1). The table below is from
``make gate-report`` on the routed database at SS with extracted
parasitics. Below is the mean clock arrival of the gate's flip-flops less the
arrival at the gate's clock pin, and level counts the tree buffers between
the root buffer and the gate. Slacks are those of the enable pin's setup
check.

=======================  =====  =====  ========  ======  ======  ============  =============
Gate                     From   Level  Gate      Sinks   Below   Enable, func  Enable, shift
                         root                    mean
                         (um)          (ps)      (ps)    (ps)    (ps)          (ps)
=======================  =====  =====  ========  ======  ======  ============  =============
``u_gate_sub_pipe``      4.0    0      49.5      229.9   180.4   +811.5        +9,561.5
``u_gate_parent_pipe``   4.9    1      75.4      234.6   159.2   +868.8        +9,618.8
``u_gate_pick``          6.4    1      82.2      238.8   156.6   +809.4        +9,559.4
``u_gate_port_shapers``  3.8    1      84.9      233.6   148.6   +875.2        +9,625.2
``u_gate_csr``           7.7    2      116.2     238.5   122.3   +882.8        +9,632.8
``u_gate_event``         5.5    4      168.1     246.7   78.6    +862.4        +9,612.4
=======================  =====  =====  ========  ======  ======  ============  =============

Every enable flip-flop stands within 0.7 um of its gate, so the enable path
is one flip-flop, one inverter and a short wire, and its slack is large even
though the gate is clocked up to 180 ps before the flip-flop. The register
decode and event FIFO gates hang two and four buffers below the root,
because the tree builder delays their small branches (87 and 139
flip-flops) above the gate to balance them. The flip-flops of all branches
are clocked between 220.3 and 257.4 ps, a spread of 37.2 ps against the
40 ps limit. In r09, with no fence, the gates stood 72 to 135 um from the
root buffer and their flip-flops 16 to 42 um from them (``r10_root_gates.rst``).

3. Worst paths
==============

The paths below come from ``make paths-report``, which times the final
database in one session for each corner with the flow's parasitics, and
from the sign-off command's reports of the same layout. The report is
10.5 ps more pessimistic than sign-off on the worst setup path. Its data
arrives 9.4 ps later there, with the same library setup time. The report
reads the flow's own extraction while sign-off extracts again, and the
share of each cause in the gap was not separated.

3.1 Setup in mode func at SS
----------------------------

The five worst setup paths are listed in the table below. Net skew is the
capture clock arrival less the launch arrival, with the 5% derates and the
reconvergence credit.

====  ======  ======  ===================================  ======  ======  ========
Path  Report  Sign-   Start and end                        Cells   Data    Net skew
      (ps)    off                                                  (ps)    (ps)
====  ======  ======  ===================================  ======  ======  ========
1     +42.2   +52.7   subscriber ``g3_crate[9]`` to        30      1152.6  -6.5
                      ``g4_committed_high[22]``
2     +50.8   +56.2   subscriber ``g3_prate[2]`` to        34      1129.7  -8.9
                      ``g4_peak_low[14]``
3     +51.2   +58.6   parent ``g3_rate[42]`` to            34      1139.3  -9.8
                      ``g4_product_high[68]``
4     +52.9   +59.3   parent ``g3_rate[52]`` to            33      1115.8  -17.5
                      ``g4_product_low[59]``
5     +59.2   ..      parent ``g3_rate[10]`` to            32      1121.1  -9.2
                      ``g4_product_high[22]``
====  ======  ======  ===================================  ======  ======  ========

All five are the first stage of a multiplier, one rate byte times the
15-bit elapsed time, two in the subscriber pipeline and three in the parent
pipeline. Sign-off's fifth path is the parent pipeline's cap less refill at
G5 (+63.0 ps), which was the worst class in r09. Of each data path about
90 to 105 ps is the launch register's clock to output, 1,005 to 1,046 ps is
30 to 34 cells, and only 4 to 5 ps is wire. The largest stages are single
cells of 50 to 70 ps (a NOR2x1 of 70.4 ps and an AO22x1 of 64.9 ps on path
1, XOR2 and XNOR2 cells on paths 2, 3 and 5). The depth of the partial
product sum limits these paths, not a wire or a single stage.

The launch registers hang on the gated trees of their pipelines and are
clocked 24 to 39 ps after the capture registers, and the common tree gives
back 18 to 28 ps of that. The steps to try next, none of them run, are:
low-threshold cells on the product chains (SLVT is at 3.3% of logic
instances against 28%), an adder structure for the partial product sum that
synthesis maps with fewer levels, and capture leaves of the multipliers a
few ps later within the 40 ps skew limit.

3.2 Hold at FF
--------------

Sign-off gives the same five worst hold paths in mode ``func`` and mode
``shift``, with equal slacks, as the table below lists. Hold does not depend
on the period, and in mode ``func`` ``scan_en`` is held low, so both modes
time the same scan links.

====  ======  =====================================================  ======
Path  Slack   Start and end                                          Cells
      (ps)
====  ======  =====================================================  ======
1     +14.2   subscriber ``g3_elapsed[2]`` to ``g3_pburst[11]``      0
              scan input
2     +14.3   class 15 ``credit_q`` to class 14 ``credit_q``         0
              scan input
3     +14.5   parent ``g4_product_low[2]`` to                        0
              ``g4_product_high[26]`` scan input
4     +14.6   parent ``g6_level[25]`` to ``g6_level[9]`` scan input  0
5     +14.7   class 55 ``peak_q`` to class 54 ``peak_q`` scan input  0
====  ======  =====================================================  ======

Each is a scan link, a register's output straight into the next register's
scan input with less than 0.5 ps of wire. The capture clock arrives 22 to
24 ps after the launch clock, and the common tree gives back 14 to 17 ps of
it. The links cross from one class gate to another, or between distant
leaves of one pipeline's gated tree. The slacks sit just under the 15 ps
margin of the hold repairs after the clock tree and global routing, which
left them as they were. Stitching the chains by clock branch, so that
fewer links cross gates, would be tried first for more margin.

4. DRC coverage
===============

The sign-off deck runs on 69 of the die's 345 windows, drawn by seed. It ran
on r11's final GDS with the default draw and, with ``signoff run --only drc
--seed N``, with seeds 2 and 3. The windows and markers of each draw are
listed by ``scripts/drc_windows.py``, which places each window in a grid of
23 columns by 15 rows. The counts of each draw are in the table below.

================  =========  =========  =========
Rule              Default    Seed 2     Seed 3
================  =========  =========  =========
V5.M6.AUX.2       9,308      9,859      9,739
V4.M5.AUX.2       8,862      8,914      8,627
V7.M8.AUX.2       8,743      7,819      6,895
V2.M3.AUX.2       4,327      4,361      4,263
M1.S.2            3,433      3,436      3,427
LIG.S.4-5         3,420      3,435      3,419
V6.M7.AUX.2       3,227      2,723      2,513
M4.S.5            2,109      2,190      2,023
M5.S.5            556        576        554
V0.S.1            20         96         99
M4.S.3            19         27         19
M4.S.4            13         17         13
LIG.LISD.S.7      8          240        272
V1.S.4            1          1          0
all markers       44,046     43,694     41,863
drc_violations    0          0          0
================  =========  =========  =========

The windows of each draw, as (column, row) from the south-west corner,
are listed below.

* default draw: 0,4 4,3 4,4 4,7 5,3 5,8 5,13 6,1 6,4 6,7 6,10 6,11 7,0 7,5 7,10 7,14 8,4 8,5 8,10 8,11 8,12 9,6 9,10 9,12 9,13 10,5 10,7 11,3 11,4 11,7 11,8 11,11 11,12 12,4 12,6 12,8 12,11 12,12 13,3 13,4 13,6 13,8 13,9 13,11 13,12 13,13 14,6 14,10 14,11 14,14 15,0 15,4 15,6 15,7 15,8 15,9 15,10 15,11 15,14 16,2 16,3 16,4 16,8 16,10 17,5 17,8 17,11 17,13 18,12
* seed 2: 0,13 4,4 4,13 5,2 5,3 5,10 6,3 6,7 6,8 7,1 7,9 7,10 8,1 8,3 8,5 8,7 8,8 8,9 8,10 8,11 9,2 9,3 9,4 10,2 10,4 10,5 10,9 10,10 10,13 11,4 11,7 11,8 11,10 11,11 11,13 11,14 12,0 12,9 12,10 12,12 12,14 13,3 13,7 13,8 13,10 13,11 13,13 13,14 14,9 14,11 14,12 14,13 15,1 15,5 15,7 15,8 15,10 15,11 15,14 16,6 16,9 16,13 16,14 17,4 17,10 17,11 17,14 18,11 19,0
* seed 3: 2,4 5,1 5,2 5,3 5,6 5,7 6,1 6,4 6,8 7,4 7,10 7,12 8,0 8,3 8,8 8,9 8,10 8,12 9,0 9,4 9,9 9,10 10,0 10,1 10,3 10,10 11,7 11,9 11,10 11,11 11,12 11,13 12,2 12,7 12,10 12,11 12,12 12,13 13,1 13,9 13,11 13,13 14,0 14,2 14,6 14,7 14,9 14,10 14,11 14,13 14,14 15,3 15,5 15,6 15,10 15,12 15,14 16,3 16,5 16,6 16,7 16,8 16,11 17,4 17,5 17,8 17,9 17,14 20,4

No draw has a marker beyond the classes that stock blocks also break, so
``drc_violations`` is 0 in all three and nothing was fixed. The three draws
cover 141 of the 345 windows. The other windows were not checked. The same
three draws on r09's GDS had also found no marker beyond the stock classes
(43,202, 45,202 and 44,245 markers in 12, 15 and 13 rules).

5. Placement voids
==================

The density map below bins the standard-cell area of the placed and the
final database in 5 um tiles of the core, taps and fill left out
(``make density-map``).

.. image:: ../doc/images/density_r11.png
   :width: 100%
   :alt: Cell density of r11 in 5 um tiles, placed and final

The placed database has 68,995 cells of 9,351.5 um2 on 23,118.6 um2 of rows
(40.5%). Of the 968 tiles with rows on at least half their area the median
is at 57%, and 287 are below 10%. Four sparse groups are closed in by
denser tiles, listed below (x and y in um from the die origin). The final
database keeps them, with three tiles in the largest.

=====  ============  ==========  ============================================
Tiles  x             y           Units around it
=====  ============  ==========  ============================================
4      86 to 96      66 to 81    parent pipeline, subscriber pipeline, bank
                                 arbiter and selection tree
1      96 to 101     61 to 66    the same
1      126 to 131    46 to 51    selection tree and port shapers
1      136 to 141    31 to 36    parent pipeline and port shapers
=====  ============  ==========  ============================================

The other sparse tiles lie along the edges: the north channel and the rows
east of the inner west column north of y = 51 um (108 tiles), the rows from
x = 166 um to the inner east column with the east channels (83 tiles), and
pockets in the south-east and south-west corners and beside the weight
macros. The voids come from global placement. The same groups stand in
its checkpoint, and the repairs, the clock tree and detailed placement do
not change them.

The placer runs at a target density of 0.62 against the 0.405 that the
cells need, so cells cover only about two thirds of the free row area, and
the rows that no net pulls cells into stay empty. At the edges these are
the channels and the rows behind the columns, and inside it is the point
where four units meet. The floorplan adds nothing there: no cell padding,
placement blockage or unit region is set, the 1 um macro keep-out only
removes rows next to the macros, and the north pins lie over the dense
selection tree. A global placement of r09's scan swap checkpoint at a
target of 0.45, outside the flow, cut the tiles below 10% from 280 to 70,
opened another void at x = 146 to 161 um, and raised the wire length by
22%. Its timing was not measured, and the flow keeps 0.62.

6. Mutants
==========

Run r11's mutants check ran the bench as it stood at 444b895 and caught 28
of 30 and 17 of 20 in the default draw. The bench phases added afterwards,
and the two other draws (seeds 2 and 3), are recorded in
``m01_mutant_draws.rst``. With the final bench the three draws catch 28 of
30 and 19 of 20, 26 of 30 and 17 of 20, and 26 of 30 and 16 of 20. Of the
five survivors of r09's default draw, the sweeper's drop of a picked
subscriber (98) and the buffered write held on a class's only candidate
(92) are now caught by phases of the ``onebank`` run.

The other three do not fail any test. Two force a class bitmap gate open,
one through its enable (99) and one through its test pin (12). Every
flip-flop behind such a gate changes only at an event that the enable
predicts a cycle ahead, so forcing it open adds only edges at which nothing
changes, and the twelve runs gave the same outputs in every cycle. The
bench reads only the ports, so it cannot see a gated clock, and the idle
power check is where these gates count. The third forces the register
decode gate open (7). An access then ends one ``clk`` cycle sooner at each
end, which moves ``csr_ack`` by one ``reg_clk`` cycle in some accesses. The
specification bounds an access only from above, so no test follows from
it.

7. Left unchecked
=================

* The worst-path report reads the flow's parasitics, while sign-off
  extracts again. Mode ``func`` at TT, setup in mode ``shift`` and hold at
  SS were not reported.
* The unit colours of cells without a unit's name come from their
  connections. With a fifth of the named registers' names hidden, 91.2%
  went back to their own unit, and 69% for the bank arbiter.
* The density map counts cell area only. Routing demand in and beside the
  voids was not looked at.
* The DRC deck ran on 141 of the 345 windows over the three draws.
