.. ----------------------------------------------------------------------------
.. release_1.1.rst : release note of reelfoot_hqs 1.1
.. ----------------------------------------------------------------------------

==========================
Reelfoot-HQS release 1.1
==========================

Release 1.1 of ``reelfoot_hqs`` is commit 99618b8, tagged ``v1.1`` where
tags are kept. It puts the block on a die of 177.768 x 134.190 um
(23,855 um2), 27.0% smaller than release 1.0's 32,662 um2 and 6.5% under
the target of 25,500 um2. The release run r17, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, ended ``SIGNOFF
PASS`` under the release bars, and every project check passed.

1. Changes from release 1.0
===========================

The RTL, the testbench, the constraints' budgets and the specification's
targets are those of release 1.0. The locked testbench equals release
1.0's, and the locked limits are unchanged. The changes are in the layout:

* Outline. The core height follows the bank columns, stacked at 1 um, and
  a 4 um north channel. The width gives the cells, at release 1.0's growth
  from the floorplan to the routed layout, a row utilization of 0.67. Runs
  r13 and r14 judged 0.62 against 0.67 (specification, section 11.1).
* Macros. The four bank columns keep their places at the west and east
  edges. Their macros are stacked at 1 um, the outer pin channels are 6 um
  and the north channel 4 um (section 11.2).
* Pins. Each edge's pins are spread evenly over their ranges in bit order,
  ``clk`` stands at the north centre, the queue-manager pins west of it and
  the grant pins east of it, and the south pins keep 5 um clear of the
  register files (section 11.3). Every pin moved, and each kept its edge
  and layer.
* Power grid. The straps keep their widths and pitches, and the M5 offset
  is derived from the macro edges so that no strap pair crosses a macro's
  side (section 11.4).
* Root gate bands. Each band moves along its rows until no tap lies inside
  it.
* Project checks and reports. The floorplan check holds the 1.1 plan, with
  a new bad case. ``make congestion-map`` maps the global route, ``make
  read-registers`` gives where the banks' read registers stand, and ``make
  placed-growth`` gives the cell area by kind.

The integration notes describe the 1.1 block. A chip that used release 1.0
must take the new abstract, pins and views, and check its grant paths
again: the grant outputs change later at SS than in release 1.0
(integration notes, section 4).

2. Figures
==========

The figures of the release run are listed below beside those of release
1.0's release run r12. Those that involve the SRAMs rest on their
typical-only abstract views and are estimates.

============================================  ======================  ======================
Figure                                        1.1, run r17            1.0, run r12
============================================  ======================  ======================
die area                                      23,855 um2              32,662 um2
die                                           177.768 x 134.190 um    220.752 x 147.960 um
sustained grant rate, bench ``workload``      400 M grants/s          400 M grants/s
setup slack at SS, mode ``func``              +57.2 ps                +52.7 ps
setup slack at SS, mode ``shift``             +918 ps                 +935 ps
hold slack at FF, both modes                  +13.8 ps                +14.2 ps
cells outside the approved list               0 at 13 checkpoints     0 at 13 checkpoints
SLVT share of logic instances                 4.0%                    3.3%
idle to full-load standard-cell power         11.20%                  11.78%
full-load standard-cell power                 15.327 mW               15.584 mW
static IR drop, VDD and VSS                   1.65% and 1.10%         1.68% and 1.57%
cells, synthesized and placed                 65,526 and 73,312       65,526 and 73,097
cell area                                     9,771.1 um2             9,795.2 um2
line and branch coverage                      99.8% and 98.5%         99.8% and 98.5%
mutants caught, default draw                  28 of 30 and 19 of 20   28 of 30 and 19 of 20
DRC and router violations                     0                       0
============================================  ======================  ======================

``make handoff views-check`` on the release clone built the hand-off set
and found every view figure within 3 ps of the flat
block (run r17, 47 s at eight threads).

3. Open items
=============

None of the following is a sign-off item:

* mutants survive within the bars in the three draws that were run (3, 7
  and 8 of 50), as in release 1.0 (run m01);
* the SRAMs' timing, power and IR figures are estimates from typical-only
  views;
* the DRC deck ran on 193 of the die's 252 windows over 25 draws; the
  others were not checked (run r15, section 6).
* the read registers of the bucket and weight macros of banks 2 and 3
  stand beside the subscriber pipeline, so their read data crosses the
  block unregistered, as in release 1.0 (run r14);
* the timing views carry the block's 5% derates in their output and clock
  arcs, so a chip must set the derate of the block instance to 1.0
  (integration notes, section 4.2).
