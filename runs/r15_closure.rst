.. ----------------------------------------------------------------------------
.. r15_closure.rst : closure of the 1.1 outline at sign-off
.. ----------------------------------------------------------------------------

===============================
r15: closure of the 1.1 outline
===============================

Run r15 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean
clone of commit 451b9fe. It rebuilt the block from synthesis to GDS on the
release 1.1 outline of run r14, 177.768 x 134.190 um, with one change after
r14: each bus's pins stand in bit order (section 2). It ran the whole
sign-off, renewed ``runs/signoff.csv`` and then ran the project's own
checks. The figures of release 1.0 come from its closure run r11 or, where
r11 did not report them, from release 1.0 rebuilt from bf4ff82, whose build
gave r11's 73,097 cells and 9,795.2 um2 again.

1. Sign-off
===========

The sign-off command ended ``SIGNOFF PASS`` with 28 groups passed, and the
record check is not applicable in a run that writes ``runs/signoff.csv``.
Its summary lines follow, notes left out::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  crossings    11 of 11 items passed, 253 s
    PASS  bench        16 of 16 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 276 s
    PASS  electrical   13 of 13 items passed, 276 s
    PASS  corners      11 of 11 items passed, 282 s
    PASS  slack        39 of 39 items passed, 282 s
    PASS  lvs          7 of 7 items passed, 309 s
    PASS  routing      6 of 6 items passed, 497 s
    PASS  coverage     3 of 3 items passed, 503 s
    PASS  macros       15 of 15 items passed, 573 s
    PASS  rtl          7 of 7 items passed, 605 s
    PASS  power        4 of 4 items passed, 615 s
    PASS  ir           2 of 2 items passed, 729 s
    PASS  exceptions   3 of 3 items passed, 915 s
    PASS  constrained  19 of 19 items passed, 915 s
    PASS  clocks       16 of 16 items passed, 915 s
    PASS  sdc          23 of 23 items passed, 916 s
    PASS  drc          3 of 3 items passed, 1010 s
    PASS  gatesim      24 of 24 items passed, 1213 s
    PASS  mutants      2 of 2 items passed, 1345 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS reelfoot_hqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks that ``make signoff`` runs after the sign-off command
all passed, the whole run taking 44 min 21 s on eight threads, with three
DRC draws of four threads running beside it::

    PASS  check-cells-routed
    PASS  check-floorplan-routed
    PASS  scan-shift
    PASS  xprop
    PASS  power-ratio
    PASS  check-cases
    PASS  gate-sim-cases
    PASS  power-cases

The approved-cell check found 0 cells outside the list at all 13
checkpoints and 2,900 SLVT cells of 73,312 logic cells (4.0%) in the final
netlist. The power check gave::

    POWER idle_mw 1.7166 workload_mw 15.3265 ratio_pct 11.20
    PASS idle power is 11.20% of full load, at most 15%

2. Pins in bit order
====================

In r14 the floorplan script took each edge's ports in the order of their
names, so the bits of a bus were interleaved (``qm_length[0]``, bits 10 to
13, then bits 1 to 9) and ``clk`` stood between two bits of
``qm_length``. Commit 451b9fe places each bus in bit order, the
queue-manager pins west of ``clk`` and the grant pins with ``rst_n`` east of
it, and ``reg_clk`` and ``reg_rst_n`` at the west end of the south pins,
beside the register port. The placement changed with the pins. The worst
setup slack at SS went from +87.7 ps in r14 to +57.2 ps, on the same class
of path, and the hold slack stayed at +13.8 ps. The change moved the setup
slack further than the 25.6 ps between r13 and r14, so that difference
alone does not rank the two row utilizations. Both closed, and the smaller
outline was kept for its area.

The grant pins east of ``clk`` stand 20 to 63 um east of the grant
register, which the placer put at x = 65 to 71 um, so the grant outputs
change later than in release 1.0. In the SS view of r15 the latest change
comes 676.4 ps after the clock edge, against 508.2 ps in release 1.0, and
the group keeps 160.6 ps of setup slack against its 560 ps budget
(integration notes, section 4.3). Run r16 (bbd164e) tried the grant pins
west of ``clk`` and the queue-manager pins east of it. In the flow's own
figures its worst setup slack was +34.2 ps (r15: +45.9 ps) and hold
+14.6 ps, and 9 gcell edges exceeded the adjusted capacity. Its SS view put
the latest grant change at 594.0 ps with 245.1 ps of setup slack, but
``make views-check`` failed on one figure::

    FAIL: func slow gnt_ready hold: view 64.9 ps, flat 61.7 ps less 0.0 ps of CRPR credit, more than 3.0 ps apart

The view would give the chip 3.2 ps more hold margin at ``gnt_ready`` than
the block has. Commit 83f20a9 put the pins back as in r15, whose views all
lie within 0.8 ps of the flat block, and r16 was not taken further.

3. Against release 1.0
======================

The table below sets the figures of r15 beside those of release 1.0.
Slacks are the sign-off command's. Cells are counted without taps, fill
and macros. By kind, logic is the synthesized cells that the stages kept,
tie cells and the scan output gates, and buffers are the timing repair's
cells and the port buffers (``make placed-growth``).

==========================================  ===============  ===============
Figure                                      1.0 (r11)        1.1 (r15)
==========================================  ===============  ===============
die area (um2)                              32,662           23,855
die (um)                                    220.752 x        177.768 x
                                            147.960          134.190
core area (um2)                             31,871           23,186
rows after the keep-outs (um2)              23,119           14,583
cells' share of the rows                    42.4%            67.0%
placed cells                                73,097           73,312
cell area (um2)                             9,795.2          9,771.1
logic (um2)                                 9,035.2          9,096.2
buffers (um2)                               373.7            278.0
hold buffers (um2)                          269.2            286.5
clock tree (um2)                            117.0            110.3
hold buffers (cells)                        3,256            3,445
wire length, sign-off (um)                  518,430          476,690
global route: edges over adjusted capacity  7                7
global route: overflow                      0                0
setup, func, SS (ps)                        +52.7            +57.2
setup, shift, SS (ps)                       +935             +918
hold, FF, both modes (ps)                   +14.2            +13.8
hold, SS, both modes (ps)                   +36.5            +36.3
static IR drop, VDD (%)                     1.68             1.65
static IR drop, VSS (%)                     1.57             1.10
idle power (mW)                             1.836            1.717
full-load power (mW)                        15.584           15.327
idle to full load                           11.78%           11.20%
sign-off power with the macros (mW)         ..               47.54
SLVT share of logic instances               3.3%             4.0%
==========================================  ===============  ===============

The die is 27.0% smaller than release 1.0's, and 6.5% under the target of
25,500 um2. Every target of the specification holds.

What the outline cost and gained:

* Setup gained 4.5 ps. The worst paths are the same class as in 1.0, the
  first multiplier stage and the parent pipeline's cap less refill at G5,
  30 to 34 cells deep with under 9 ps of wire (section 4). The smaller die
  shortened the wire by 8.1%, but wire was never what limited these paths,
  and the placement's spread from run to run (section 2) is larger than the
  gain.
* Hold lost 0.4 ps at FF. The worst hold paths are scan links as in 1.0,
  just under the repair's 15 ps margin. The hold repair added 189 more
  buffers than in 1.0, 3,445 in all.
* The cell area fell by 24.1 um2. The repair and port buffers took 95.7
  um2 less, the hold buffers 17.3 um2 more, and the synthesized logic that
  the stages kept 61.0 um2 more.
* Full-load power fell by 1.7% and idle power by 6.5%, so the idle ratio
  fell from 11.78% to 11.20%. In r15 the full load is 9.48 mW internal,
  5.79 mW switching and 0.06 mW leakage power, and idle 1.05, 0.60 and
  0.07 mW. Release 1.0's split was not recorded, so the saving was not
  traced to the shorter wire or to the cells.
* The IR drop on VDD is nearly unchanged (1.65% against 1.68%) and on VSS
  lower (1.10% against 1.57%), although the same power sits on 27% less
  area. The sign-off analysis feeds the grid at every M9 strap, and the
  grid keeps its pitches. Why VSS fell was not analysed.
* SLVT rose from 3.3% to 4.0% of logic instances, against the 28% limit.

4. Worst paths
==============

``make paths-report`` times the final database in one session for each
corner with the flow's parasitics. The five worst setup paths of mode
``func`` at SS are listed below with sign-off's slack for the same
endpoint.

====  ======  ======  ============================================  =====
Path  Report  Sign-   Start and end                                 Cells
      (ps)    off
====  ======  ======  ============================================  =====
1     +45.9   +57.2   parent ``g3_rate[28]`` to                     30
                      ``g4_product_high[45]``
2     +51.0   +57.6   parent ``g4_product_low[31]`` to              34
                      ``g5_cap_less_refill[72]``
3     +52.3   +57.8   parent ``g4_product_low[31]`` to              34
                      ``g5_cap_less_refill[71]``
4     +53.2   +58.6   parent ``g4_product_low[31]`` to              34
                      ``g5_cap_less_refill[73]``
5     +55.2   +62.7   subscriber ``g3_prate[10]`` to                33
                      ``g4_peak_high[22]``
====  ======  ======  ============================================  =====

Each data path is 1,122 to 1,134 ps, of which 1,027 to 1,040 ps is cells
and 5 to 8 ps wire. The launch registers are clocked 30 to 35 ps after the
capture registers, and the common tree gives back 19 to 27 ps of that. As
in release 1.0 the depth of the partial product sum and of the G5 compare
limits these paths.

The five worst hold paths at FF are the same in mode ``func`` and mode
``shift``, each a scan link with no cell between the two registers:

====  ======  =============================================================
Path  Slack   Start and end
      (ps)
====  ======  =============================================================
1     +13.8   subscriber ``bucket_q[227]`` to ``bucket_q[163]`` scan input
2     +14.4   class 36 ``credit_q`` to class 39 ``credit_q`` scan input
3     +14.5   class 29 ``pointer[0]`` to class 28 ``pointer[2]`` scan input
4     +14.6   subscriber ``bucket_q[184]`` to bank arbiter
              ``buffer_rate[1]`` scan input
5     +14.7   class 35 ``credit_q`` to class 33 ``credit_q`` scan input
====  ======  =============================================================

In the flow's report of the same layout, whose fifth path is another scan
link (+15.2 ps), the capture clock arrives 21 to 25 ps after the launch
clock on these links, and the common tree gives back 11 to 16 ps of it.

5. Congestion and placement
===========================

Global routing left no overflow. Seven gcell edges exceeded the capacity
less the 20% adjustment, each with free tracks, as in release 1.0. The
congestion map (``make congestion-map``, below) counts a net in every gcell
that its guides cover, so its levels run above the router's, and it is
read for where the crowding is: in the selection tree north of the core's
centre, where the class bitmaps and their pick logic sit, and over the
register files, whose M1 to M4 are obstructed.

.. image:: ../doc/images/congestion.png
   :width: 600
   :alt: Congestion map of run r15's global route

The density map of the placed and the final layout is below
(``make density-map``). The logic between the columns is near the 0.77
target, and the outer pin channels and the north channel stay sparse.

.. image:: ../doc/images/density.png
   :width: 600
   :alt: Standard-cell density of run r15 after placement and at the end

6. DRC coverage
===============

The sign-off deck runs on 51 of the die's 252 windows of 10 um, drawn by
seed. Besides r15's own default draw, ``signoff run --only drc --seed N``
ran on r15's GDS with seeds 2 to 55, each with its own output folder
and two threads. ``scripts/drc_windows.py --die 177.768 134.190`` places
each window in a grid of 18 columns by 14 rows, counted from the die's
south-west corner, and lists the windows of each draw and those that no
draw reached.

The table below gives each draw's markers. Every draw passed the DRC check,
so each marker lies in a rule that stock blocks also break, and
``drc_violations`` is 0 in every draw.

=========  =======  =======  ==============
Draw       Windows  Markers  drc_violations
=========  =======  =======  ==============
default         51   33,630               0
seed 2          51   34,819               0
seed 3          51   34,265               0
seed 4          51   32,725               0
seed 5          51   31,274               0
seed 6          51   34,148               0
seed 7          51   33,258               0
seed 8          51   36,504               0
seed 9          51   35,788               0
seed 10         51   32,251               0
seed 11         51   34,453               0
seed 12         51   34,045               0
seed 13         51   32,095               0
seed 14         51   33,043               0
seed 15         51   34,419               0
seed 16         51   34,344               0
seed 17         51   33,991               0
seed 18         51   35,214               0
seed 19         51   32,045               0
seed 20         51   32,817               0
seed 21         51   33,564               0
seed 22         51   33,605               0
seed 23         51   30,568               0
seed 24         51   32,911               0
seed 25         51   36,371               0
seed 26         51   30,271               0
seed 27         51   32,995               0
seed 28         51   32,883               0
seed 29         51   35,417               0
seed 30         51   35,284               0
seed 31         51   33,457               0
seed 32         51   35,698               0
seed 33         51   33,786               0
seed 34         51   33,774               0
seed 35         51   35,355               0
seed 36         51   34,752               0
seed 37         51   30,590               0
seed 38         51   33,082               0
seed 39         51   33,489               0
seed 40         51   33,388               0
seed 41         51   35,916               0
seed 42         51   32,616               0
seed 43         51   33,136               0
seed 44         51   33,823               0
seed 45         51   33,707               0
seed 46         51   31,929               0
seed 47         51   34,699               0
seed 48         51   34,437               0
seed 49         51   33,458               0
seed 50         51   33,453               0
seed 51         51   36,962               0
seed 52         51   33,985               0
seed 53         51   31,454               0
seed 54         51   34,768               0
seed 55         51   34,356               0
=========  =======  =======  ==============

Seeds 2 to 25 ran beside the closure of 1.1, and seeds 26 to 55 on the
same GDS afterwards, each with its own output folder and two threads, one
to four at a time, 17 to 30 minutes each. The 55 draws together reached
209 of the 252 windows, 193 after the first 25. The draws fall mostly on
the logic between the bank columns, and rarely on the windows over the
columns and their channels: the last 30 draws added 16 windows. The draws
were stopped for time, before every window was reached. The 43 windows
that no draw reached, as (column, row), are the following. Columns 0 to 3
and 14 to 17 hold the west and east bank columns and their pin channels.

0,0 0,2 0,7 0,10 0,11 0,12 1,1 1,3 1,6 1,7 1,10 1,13 2,12 3,5 3,6 3,8 3,12
14,5 14,6 14,7 14,8 14,9 14,12 15,6 15,7 15,9 15,11 15,12 15,13 16,0 16,2
16,6 16,9 16,12 16,13 17,1 17,3 17,4 17,6 17,8 17,9 17,11 17,12

They were not checked. Columns 0 to 3 lie over the west bank columns and
their channel (x up to 39.5 um) and columns 14 to 17 over the east ones.
Window 9,1 over the register files was reached by one of the later draws.
The draws appear to favour windows that hold many cells. How the command
draws its windows was not read. The release run r17 rebuilt r15's final
DEF byte for byte, so the draws are of the release layout.
