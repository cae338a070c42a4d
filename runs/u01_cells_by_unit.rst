.. ----------------------------------------------------------------------------
.. u01_cells_by_unit.rst : synthesized cells by unit at 12 and 16
.. ----------------------------------------------------------------------------

=====================================================
u01: cells by unit at 12 and 16 subscribers a class
=====================================================

The specification planned about 50,000 cells by unit, while run r09 placed
71,687. To find where the cells go, ``make cell-units THREADS=3`` was run on
commit ``5088be9``, whose RTL is that of r09. It synthesized the block flat,
as the flow does, and with the six units' borders kept, at 12 and at 16
subscribers a class, and counted the second netlist by unit. The flat
netlist at 12 was byte for byte the synthesized netlist of r09. ``make
placed-growth`` was then run on the build folder of r09, which it only
reads, to split the growth after synthesis.

1. Method
=========

A unit's count is every cell whose name begins with the unit's path. The
bitmaps, the six multipliers and the port shapers are parts of their units,
counted as their flip-flops and the logic that feeds those flip-flops alone.
A cell that feeds registers of a part and of other groups stays in the rest
of its unit, so a part's figure is the least that it costs. The multipliers
end in the G4 product registers, so their count holds the two 15 x 8
partial products of each and not the sum of the two, which lies in the G4
logic of the pipelines.

2. Results
==========

The report at 12 reads::

    Unit                               Cells   Flops  Gates   Logic      Area
    selection tree                     34542    4111     64   30367    4050.3
      class bitmaps                    19952    3456     64   16432    2471.2
      rest                             14590     655      0   13935    1579.0
    subscriber pipeline                 7980    1820      0    6160    1150.9
      multipliers                       1876      76      0    1800     215.6
      rest                              6104    1744      0    4360     935.3
    parent pipeline                    17199    2924      0   14275    2309.4
      multipliers                       3778     152      0    3626     435.3
      port shapers                      3163    1072      0    2091     504.8
      rest                             10258    1700      0    8558    1369.2
    bank arbiter and sweeper            5246     824      0    4422     672.9
    register port                        677     187      0     490      95.8
    event FIFO                           714     166      0     548     103.8
    top                                  264      64      6     194      35.2
    total                              66622   10096     70   56456    8418.2
    flat netlist                       65526   10096     70   55360    8348.7

The two sizes are compared below. Areas are the Liberty areas in um2, and
macros are left out.

=============================  ======  ======  ======  ======
Unit                           Cells   Cells   Flops   Flops
                               at 12   at 16   at 12   at 16
=============================  ======  ======  ======  ======
selection tree                 34,542  44,099  4,111   5,139
of which class bitmaps         19,952  26,636  3,456   4,480
subscriber pipeline            7,980   7,922   1,820   1,820
of which multipliers           1,876   1,869   76      76
parent pipeline                17,199  17,192  2,924   2,924
of which multipliers           3,778   3,750   152     152
of which port shapers          3,163   2,920   1,072   1,072
bank arbiter and sweeper       5,246   5,308   824     824
register port                  677     683     187     187
event FIFO                     714     752     166     166
top                            264     254     64      64
total, borders kept            66,622  76,210  10,096  11,124
flat netlist                   65,526  74,893  10,096  11,124
area, borders kept             8,418   9,485
area, flat netlist             8,349   9,357
=============================  ======  ======  ======  ======

The bitmaps cost 6.5 cells for each bitmap bit at both sizes (19,952 for
3,072 bits and 26,636 for 4,096). The units that do not depend on the size
differ between the two builds by at most 58 cells, since synthesis draws
their cells anew, while the port shapers' share of the parent pipeline
moves by 243. Going from 12 to 16 adds 9,367 cells to the flat netlist and
9,588 to the one with the borders kept, 9,557 of them in the selection
tree.

The growth after synthesis in r09 reads::

    Composition of 9_eco.def
      macros                     14 (not counted)
      taps                     3240 (not counted)
      tie cells                 138
      clock tree                575
      hold buffers             2106
      port buffers              151
      scan output gates           9
      repair cells             5104
      synthesis               63604
      counted                 71687
      synthesized cells removed by the stages 1922, flip-flops swapped for scan cells 10092

Of the 1,922 synthesized cells removed, the repair in global placement, after
the clock tree and after global routing took out 1,913, and the scan stitch
replaced nine buffers with its output gates. The net growth of 6,161 cells
is therefore 3,191 repair cells, 2,106 hold buffers, 575 clock tree buffers,
151 port buffers and 138 tie cells. Timing-driven global placement alone
added 1,685 buffers and 1,632 inverters and removed 185 gates.

3. Outcome
==========

Section 13.1 of the specification now gives these counts by unit with the
reason for each difference from the first estimate, and plans about 66,000
cells after synthesis and 72,000 placed at 12 subscribers a class. No RTL
was changed.

4. Not covered
==============

* No layout was run at 16 subscribers a class, so the placed count at 16 is
  not known for this RTL. Run r01 placed 74,692 cells at 16 on older RTL.
* The unit counts come from the netlist with the borders kept, which is
  1.7% (12) and 1.8% (16) larger than the flow's. The flat netlist has no
  unit in its gate names and was counted only as a whole.
* The post-synthesis split reads the DEF that each layout stage of r09
  writes beside its database, not the database itself.
* A form of kept hierarchy that optimizes across the borders was tried once
  at 12 and set aside, as section 3 of the tools' notes describes.
