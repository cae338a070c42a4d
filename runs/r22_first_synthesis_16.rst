.. ----------------------------------------------------------------------------
.. r22_first_synthesis_16.rst : first synthesis at 16 subscribers a class
.. ----------------------------------------------------------------------------

=================================================
r22: first synthesis at 16 subscribers a class
=================================================

Run r22 is the first synthesis of the block at 16 subscribers a class, on
commit 2408a5d, whose RTL is that of 5c1d651, with release 1.2's
register-port fix merged and ``SUBSCRIBERS_PER_CLASS`` at 16 by default. The flow's
synthesis ran at four threads, and ``make cell-units`` then synthesized the
block flat and with the six units' borders kept, at 12 and at 16, and counted
the second netlist by unit. The flat netlist at 16 is byte for byte the
flow's netlist. The flat netlist at 12 has the 65,415 cells of release 1.2.
No layout stage was run.

1. Results
==========

The flow's netlist has 75,449 cells, 75,435 standard cells and the 14
macros. Of them 11,148 are registers. Its area is 16,734.7 um2 with the
macros and 9,396.4 um2 without. At 12 the same RTL gives 65,415 standard
cells, 10,120 registers and 8,340.0 um2. The unit report at 16 reads::

    Unit                               Cells   Flops  Gates   Logic      Area
    selection tree                     44359    5140     64   39155    5102.2
      class bitmaps                    27163    4480     64   22619    3247.3
      rest                             17196     660      0   16536    1854.8
    subscriber pipeline                 7953    1820      0    6133    1150.2
      multipliers                       1867      76      0    1791     215.8
      rest                              6086    1744      0    4342     934.5
    parent pipeline                    17236    2924      0   14312    2308.2
      multipliers                       3737     152      0    3585     432.4
      port shapers                      2861    1072      0    1789     490.7
      rest                             10638    1700      0    8938    1385.1
    bank arbiter and sweeper            5431     847      0    4584     696.5
    register port                        717     187      0     530      96.9
    event FIFO                           751     166      0     585     103.8
    top                                  265      64      6     195      36.5
    total                              76712   11148     70   65494    9494.3
    flat netlist                       75435   11148     70   64217    9396.4

The two sizes are compared below. Areas are the Liberty areas in um2, and
macros are left out.

=============================  ======  ======  ======  ======
Unit                           Cells   Cells   Flops   Flops
                               at 12   at 16   at 12   at 16
=============================  ======  ======  ======  ======
selection tree                 35,330  44,359  4,112   5,140
of which class bitmaps         20,378  27,163  3,456   4,480
subscriber pipeline            7,945   7,953   1,820   1,820
of which multipliers           1,853   1,867   76      76
parent pipeline                17,209  17,236  2,924   2,924
of which multipliers           3,712   3,737   152     152
of which port shapers          2,672   2,861   1,072   1,072
bank arbiter and sweeper       5,386   5,431   847     847
register port                  693     717     187     187
event FIFO                     752     751     166     166
top                            280     265     64      64
total, borders kept            67,595  76,712  10,120  11,148
flat netlist                   65,415  75,435  10,120  11,148
area, borders kept             8,483   9,494
area, flat netlist             8,340   9,396
=============================  ======  ======  ======  ======

2. What grew
============

Going from 12 to 16 adds 10,020 cells to the flat netlist and 9,117 to the
one with the borders kept, 9,029 of them in the selection tree. The class
bitmaps hold 4,096 bits instead of 3,072 (backlog, committed, peak and
credit for 16 subscribers in each of 64 classes) and grow by 6,785 cells,
6.6 cells a bit at both sizes. The 1,028 added registers are those 1,024
bits and four more bits of the blocked-subscriber mask. The rest of the
selection tree grows by 2,244 cells, because the class summaries, the
blocked mask and the 16-way picks now see 16 live bits in each group instead
of 12. The summaries grow by 476 cells (to 3,144), the blocked mask by 126
(to 837) and the logic that feeds several registers by 1,598 (to 9,553).

The other units move by at most 189 cells, the port shapers' share of the
parent pipeline, since synthesis draws their cells anew. The flat netlist is
3.2% smaller than the one with the borders kept at 12 and 1.7% at 16, so the
flat count grows by 903 cells more than the sum of the units. Why synthesis
shares less across the borders at 16 was not analysed.

With release 1.1's growth of 11.9% from synthesis to placement (run r15),
the 75,435 cells give about 84,400 placed cells, the planned size of the
specification, section 13.1.

3. Timing at synthesis
======================

The synthesis estimate of the layout misses the 1,250 ps clock by 49 ps at
both sizes. At both the latest path runs from ``rst_n`` into the register
port's run synchronizer (``u_csr.u_run_sync.stage0``), an asynchronous input
bounded by a maximum delay of one period. Run r02 saw a miss on the same
kind of path and placement left it over 900 ps to spare.

By ideal clocks and before any repair the worst slack is -81.6 ps at 16,
against -76.3 ps at 12, and the total negative slack -6,317.0 ps against
-6,360.6 ps. The worst path at 16 runs from the bank arbiter's
``buffer_valid[3]`` through 37 cells to the selection tree's
``blocked_q[13]``. At 12 it ended at ``blocked_q[7]``. Four of the six worst
endpoints at 16 are the blocked-mask bits 12 to 15, which exist only at 16.

4. Not covered
==============

* No floorplan, placement, routing, equivalence or sign-off run is part of
  r22, so the placed count at 16 is an estimate, and so is the timing after
  repair.
* The walk does a third more work in idle at 16 (specification, section
  5.4). Idle power was not measured.
* The unit counts come from the netlist with the borders kept. The flat
  netlist was counted only as a whole.
* The build folder's synthesis stamp matches the inputs of 2408a5d, but the
  netlist was not rebuilt from a clean clone.
