.. ----------------------------------------------------------------------------
.. r14_outline.rst : the 1.1 outline at two row utilizations
.. ----------------------------------------------------------------------------

=======================================
r13 and r14: the 1.1 outline
=======================================

Release 1.1 keeps release 1.0's four bank columns at the west and east
edges, stacked at 1 um with a 4 um north channel and 6 um outer pin
channels (specification, section 11.2). The outline's width follows from a
planned row utilization. The floorplan plan was written and reviewed at
0.62 (design review, section 4). Two complete runs of the flow to GDS then
judged that value against 0.67, with the same scripts and arrangement:

* r13, commit 84a333c: row utilization 0.62, placement density 0.72,
  die 186.678 x 134.190 um (25,050 um2, ratio 1.391);
* r14, commit 913c5ab: row utilization 0.67, placement density 0.77,
  die 177.768 x 134.190 um (23,855 um2, ratio 1.325).

Each was ``make build/flow/8_global_route.odb`` at six threads, judged at
global placement and global route, then taken to GDS and through a whole
sign-off run (``signoff run signoff/reelfoot_hqs.toml -j 6``, its own
``--out``). A placement of the 0.62 outline had been started once before
the plan was written and was stopped after detailed placement. Only the
design review measured it.

1. Fixes found by the first runs
================================

The first pass of r13 stopped after the clock tree with DPL-0036 on the six
root gates. The ``clk`` pin now stands at the north centre, and a tap of the
north rows lay inside the root gate bands under it, which split each band's
two rows into pieces too short for an ICGx8DC. Commit 84a333c moves each
band along its rows, a site at a time, until no tap lies inside it. The
bands then stand at x = 88.992 um in r13, 4.3 um west of the pin.

2. Figures
==========

The table below gives each run's figures at each point of judgement,
beside release 1.0 rebuilt from its own commit bf4ff82 at three threads,
which gave its recorded 73,097 cells and 9,795.2 um2 again. Slacks up to the
final stage are the flow's own, in mode ``func`` with its repair margins
(10 ps setup, 15 ps hold). The sign-off slacks are the sign-off command's
worst over SS, TT and FF.

==========================================  ==========  ==========  ==========
Figure                                      1.0         r13         r14
==========================================  ==========  ==========  ==========
die (um2)                                   32,662      25,050      23,855
global placement: cell area / free area     0.405       0.595       0.642
global placement: final overflow            0.100       0.099       0.086
detailed placement: setup, ideal clocks     +29.0       +24.7       -16.7
global route: setup (ps)                    +32.5       +34.4       +72.6
global route: hold (ps)                     +15.0       +15.0       +15.0
global route: edges over adjusted capacity  7           25          5
final stage: setup (ps)                     +42.2       +53.9       +84.1
detailed route: wire (um)                   518,308     487,110     475,476
placed cells, taps left out                 73,097      72,512      72,642
cell area (um2)                             9,795.2     9,739.5     9,752.8
sign-off: setup, func, SS (ps)              +52.7       +62.1       +87.7
sign-off: setup, shift, SS (ps)             +935        +919        +937
sign-off: hold, FF, both modes (ps)         +14.2       +13.8       +13.9
sign-off: IR drop, VDD and VSS (%)          1.68, 1.57  1.30, 1.20  1.65, 1.10
==========================================  ==========  ==========  ==========

Every edge over the router's adjusted capacity still had free tracks, so
neither run left overflow. Both sign-off runs ended ``SIGNOFF FAIL`` with 28
groups passed and one failed, ``record``, which holds a run's main figures
to release 1.0's in ``runs/signoff.csv``. In r14 it failed on exactly the
figures that the smaller outline was meant to change::

    FAIL  record       18 of 22 items passed, 0 s
            fail core_area_um2: 23186, recorded as 31871 (within 637)
            fail die_area_um2: 23855, recorded as 32662 (within 653)
            fail setup_slack_ns: 0.08774, recorded as 0.052721 (within 0.025)
            fail wire_length_um: 4.7559e+05, recorded as 5.1843e+05 (within 1.04e+04)
    SIGNOFF FAIL reelfoot_hqs (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The run with ``--record`` on a clean checkout (r15) renews that file. The
groups that passed include slack, IR, power, DRC in the default draw, the
bench, coverage, mutants, gate-level simulation, equivalence and goals.
The sign-off power figure, 47.65 mW in r14 and 47.62 mW in r13, counts the
macros' estimates.

3. Judgement
============

At detailed placement, with ideal clocks, r14 was 16.7 ps short and r13
24.7 ps ahead. After the clock tree the order turned. The denser outline
holds the units closer together, so that its wire is 2.4% shorter than
r13's and 8.3% shorter than 1.0's, and the timing repair after the tree
needed 3,413 repair cells in r14 against 6,070 in r13. At global route r14
had 72.6 ps of setup slack against 34.4 ps, and 5 edges over the adjusted
capacity against 25. Its IR drop on VDD is 0.35 points higher, within the
2.5% limit.

The outline of r14 was taken for release 1.1 (commit 1c493f9). The record
of the full pass on a clean checkout is ``r15_closure.rst``.

4. Congestion
=============

``make congestion-map`` maps the guides of the global route against the
tracks that macros and supply wires leave. It counts a net in every gcell
that its guides cover, so its levels run above the router's, which counts
wires across gcell edges, and it is read for where the crowding is. In
both runs the crowding is in the selection tree north of the core's centre
(north-east of it in r13), where the class bitmaps and their pick logic
sit, and over the register files, whose M1 to M4 are obstructed. The outer
pin channels carry little beside the weight macros, and the north channel
little at all.

The units stand as the plan expected, with one difference. The selection
tree takes the north and the centre, the bank arbiter and the event FIFO
the north-west, and the parent pipeline and the port shapers the south
round the register files. The subscriber pipeline lies against the west
columns, as in release 1.0, and not between the columns, so the read data
of banks 2 and 3 still crosses the selection tree.

5. Not judged
=============

The read registers of the banks are not kept beside their macros (design
review, F2). ``make read-registers`` gives, for each macro, the distance in
x from the macro's origin to the registers behind its read data. The table
below gives the medians, with the maximum in parentheses. A 256x64 macro is
16.72 um wide and a 256x32 macro 8.36 um, and the west macros are mirrored,
so a register beside a west macro's pins stands about 17 or 9 um from the
origin and one beside an east macro's pins about 0 um.

===========  ================  ================  ================
Bank         bucket            rate              weight
===========  ================  ================  ================
0 (r14)      18.4 (20.4)       18.4 (20.1)       17.8 (37.4)
1 (r14)      18.3 (22.3)       16.4 (18.2)       11.4 (14.6)
2 (r14)      83.7 (92.5)       18.2 (78.7)       93.6 (104.5)
3 (r14)      107.0 (114.8)     2.9 (102.0)       116.7 (127.3)
2 (1.0)      88.1 (113.2)      37.0 (122.1)      90.1 (119.1)
3 (1.0)      112.9 (138.4)     61.6 (145.1)      115.0 (143.4)
===========  ================  ================  ================

The registers of banks 0 and 1 stand beside their macros. Those of the
bucket and weight macros of banks 2 and 3 stand beside the subscriber
pipeline, so their read data crosses the block before its register, as in
release 1.0. None of the twelve worst setup paths at SS of either run starts
or ends at a read register or a macro, so nothing was changed, and the
specification's sections 4.1 and 13.2 now say where the registers stand.
