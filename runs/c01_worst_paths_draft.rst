.. ----------------------------------------------------------------------------
.. c01_worst_paths_draft.rst : worst paths and placement voids of r09
.. ----------------------------------------------------------------------------

=========================================
Worst paths and placement voids of r09
=========================================

The paths below were reported on the final database of run r09 with
``make paths-report THREADS=3`` at commit a171e9f. Each corner was timed in
a session of its own with the flow's extracted parasitics, every driver
annotated, clocks propagated and modes ``func`` and ``shift`` read from
their constraints. The figures are in ps, and ``paths_summary.txt`` in the
build's report folder holds the counts and delays quoted here.

1. Setup in mode func at SS
===========================

The five worst setup paths are listed in the table below. Skew is the
capture clock arrival less the launch clock arrival at the registers, with
the 5% derates applied, and the net skew adds the reconvergence credit.

====  ======  ========================================  ======  ======  ========
Path  Slack   Start and end                             Cells   Data    Net skew
====  ======  ========================================  ======  ======  ========
1     +21.3   parent ``g4_product_low[16]`` to          31      1160.2  -7.5
              ``g5_cap_less_refill[48]``
2     +21.5   parent ``g4_product_low[16]`` to          29      1159.9  -7.5
              ``g5_cap_less_refill[47]``
3     +21.7   parent ``g3_rate[35]`` to                 31      1157.8  -7.3
              ``g4_product_low[44]``
4     +22.4   parent ``g3_rate[43]`` to                 34      1156.9  -9.5
              ``g4_product_high[68]``
5     +22.8   subscriber ``g5_peak_add[1]`` to          30      1169.9  -9.2
              ``g6_committed_ok``
====  ======  ========================================  ======  ======  ========

Paths 1 and 2 are the parent pipeline's cap less refill, a three-operand
subtraction of the two multiplier products from the cap done in one stage.
Of the 1,160 ps of data path, 106 ps is the launch register's clock to
output, 1,050 ps is 29 to 31 cells of 15 to 58 ps, about 34 ps each on
average (the largest an XOR2 at 58 ps and an OR2 at 49 ps), and only 4 ps
is wire. The chain is a ripple
of OR2, OA21 and OA22 cells, so the depth limits it, not any single stage or
wire. Both registers hang on the parent pipeline's gated clock, the launch
at 236.8 ps and the capture at 201.0 ps after derating, and the common tree
gives back 28.3 ps of the 35.8 ps.

Paths 3 and 4 are the first multiplier stage (``elapsed`` times one rate
byte) of the same pipeline, with 31 and 34 cells. Path 4's largest stages
are an XOR2 of 75.5 ps and a NOR2 of 51.1 ps. Path 5 is the subscriber
pipeline's conformance compare. Its largest stages are an OR5 of 64.3 ps and
an OR4 of 61.6 ps at the end of the reduction, and an AO21x2 of 60.5 ps that
drives 17 loads with a 76 ps slew.

The 20 worst endpoints of clock ``clk`` lie between +21.3 and +30.1 ps, all
in the multipliers, the cap compare, the subscriber pipeline's G4 products
and G6 compare, and the selection tree's ``blocked_q``. A change on one path therefore moves
the worst slack by a few ps at most. The steps to try next, none of them run
yet, are these:

* SL cells on the chains of paths 1 to 4, since SLVT is at 1.0% of logic
  instances against the 28% allowed;
* a faster adder structure for the subtraction and the multiplier's final
  sum in synthesis, which keeps the RTL as frozen;
* for path 5, a split of the 17-load AO21x2 output and a NOR and NAND tree
  in place of the OR4 and OR5;
* capture leaves of the parent pipeline's tree that are later by a few ps,
  within the tree's 40 ps skew limit, which would help the whole group.

Sign-off gave +28.2 ps for setup in mode ``func`` at SS in r09, so this
report is 6.9 ps more pessimistic on the worst path. Its first four
endpoints are sign-off's first four, in the same order, and they are 6.8 to
10.0 ps below sign-off's slacks. On path 1 the report ends on a rising D
with a 31.1 ps library setup time, while sign-off's path to the same
register ends on a falling D with 19.3 ps, and launch latency and
reconvergence credit agree within 0.4 ps. Sign-off extracts the layout
again and times it in another timer, and the part of the gap due to each
was not separated.

2. Hold at FF
=============

The five worst hold paths are the same in both modes, with equal slacks, as
the table below shows. Hold does not depend on the clock period, and the
hold checks at the scan inputs are timed in mode ``func`` as well, where
``scan_en`` is held low.

====  ======  =================================================  ======  ========
Path  Slack   Start and end                                      Cells   Net skew
====  ======  =================================================  ======  ========
1     +14.4   class 9 ``pointer[2]`` to class 8 ``pointer[2]``   0       +9.3
              scan input
2     +14.4   subscriber ``g6_clevel[8]`` to bank arbiter         0       +11.9
              ``buffer_word64[1]`` scan input
3     +14.6   class 50 ``credit_q`` to class 55 ``credit_q``      0       +10.5
              scan input
4     +14.7   ``csr_addr[3]`` to ``u_csr.addr_q[3]``              2       +6.2
5     +14.8   class 28 ``committed_q`` to class 21                0       +7.5
              ``committed_q`` scan input
====  ======  =================================================  ======  ========

Paths 1, 2, 3 and 5 are scan links, a register's output straight into the
next register's scan input with less than 0.5 ps of wire. The two registers
sit under different class gates of the selection tree (paths 1, 3 and 5) or
on distant branches of the subscriber pipeline's gated tree (path 2), so
the capture clock arrives 18 to 27 ps after the launch clock and the common
tree gives back 11 to 17 ps of it. These slacks sit just under the 15 ps
margin of the hold repairs after the clock tree and global routing, and
above the 5 ps margin of the repair after detailed routing, which left them
as they were. Path 4 is the register port's
address input, budgeted at 0 ps after the mean clock arrival, with its port
buffer and one hold buffer of 14.5 ps. If more hold margin is wanted, a
delay cell on the few scan links that cross clock gates would be tried
first.

Sign-off gave +13.8 ps for hold at FF in both modes. In mode ``func`` its
worst hold path is path 2 of this table, which the report has at
+14.4 ps.

3. Placement voids
==================

The density map below bins the standard-cell area of r09's placed and final
databases in 5 um tiles of the core, without taps and fill. It was drawn
with ``make density-map``, and the two pictures in section 11.3 of the
specification show the same layouts.

.. image:: ../doc/images/density.png
   :width: 100%
   :alt: Cell density of r09 in 5 um tiles, placed and final

The placed database has 68,966 cells of 9,343 um2 on 23,119 um2 of rows
(40.4%). Of the 968 tiles with rows on at least half their area the median
is at 57% and 278 are below 10%. Three sparse groups are closed in by
denser tiles, listed in the table below (x and y in um from the die
origin).

=====  ============  ==========  ============================================
Tiles  x             y           Units around it (cell area within 5 um)
=====  ============  ==========  ============================================
13     81 to 101     51 to 71    parent pipeline 28%, subscriber pipeline
                                 28%, bank arbiter 16%, selection tree 15%
1      66 to 71      81 to 86    subscriber pipeline 56%, bank arbiter 40%
1      141 to 146    56 to 61    selection tree 59%, port shapers 17%
=====  ============  ==========  ============================================

The other sparse tiles lie along the edges. The largest groups are the
north channel and the pin channels of the west columns with the rows east
of the inner west column north of y = 51 um (97 tiles), and the rows from
x = 166 um to the inner east column with the east channels (86 tiles).
Smaller ones are the rows beside the narrower weight macros (25 tiles) and
two pockets in the south-east and south-west corners (36 and 17 tiles). The
final database keeps the same groups, with 11 tiles in the central void.
The global placement checkpoint has the same inner groups and 99 tiles in
the north-west one, so the voids come from global placement and not from
the repairs, the clock tree or detailed placement.

The voids follow from the density target. Global placement ran at a target
of 0.62 against a least feasible density of 0.405, so the cells need to
cover only about two thirds of the free row area (9,325 um2 at 0.62 is
15,040 um2 of 23,024 um2), and the placer leaves empty the rows that no
net pulls cells into. At the edges these are the channels and the rows
behind the columns, and inside it is the point where four units meet. The
floorplan adds nothing here. No cell padding is set, the databases have no
placement blockages or regions, the 1 um macro keep-out only removes rows
next to the macros, and the north pins (x = 70 to 111 um) lie over the dense
selection tree. The south pins run from x = 50.6 to 169.9 um, and the two
south pockets lie at and beyond the ends of that span. A global placement of r09's scan
swap checkpoint with the flow's settings gave the flow's result exactly
(HPWL 436,264.51 um). At a target of 0.45 the tiles below 10% fell from 280
to 70, the central void shrank to two single tiles and a five-tile void
opened at x = 146 to 161 um, y = 56 to 71 um, and the HPWL rose 22% to
531,125 um. Timing of that placement was not measured.

The unit picture also shows that the subscriber pipeline lies against the
west bank columns rather than in the centre, that the port shapers lie at
the south centre beside the register files rather than in the north-east,
and that no logic stands beside the east columns. The specification's
section 11.3 describes the planned positions, and the flow sets no region
for any unit.

4. Left unchecked
=================

* The unit colours of cells without a unit's name come from their
  connections. With a fifth of the named registers' names hidden, 91.2% went
  back to their own unit (the bank arbiter's 69% in a breakdown of that
  check).
* The report reads the flow's parasitics at both corners, since the kit has
  one rule set, while sign-off extracts again. Mode ``func`` at TT, setup in
  mode ``shift`` and hold at SS were not reported here.
* The density map counts cell area only. Routing demand in the voids and
  next to them was not looked at.
