.. ----------------------------------------------------------------------------
.. r23_outline_16.rst : the outline at 16 subscribers a class
.. ----------------------------------------------------------------------------

==========================================
r23 and r24: the outline at 16 a class
==========================================

Release 2.0 keeps release 1.1's arrangement of four bank columns at the
west and east edges and widens the logic between them for the 1,024
queues. Two changes came with it: the outline is derived again from the
netlist at 16 subscribers a class (specification, section 11.1), and the
registers behind each bank macro's read data are held beside its pin edge
(section 11.2). Two runs judged the outline:

* r23, commit 2408a5d: the merged RTL of run r22, a row utilization of 0.68,
  3,462 sites, die 189.108 x 134.190 um (25,376 um2, ratio 1.409);
* r24, commit ec9dbdb: the RTL with quick status events on the same
  outline, at a row utilization of 0.714.

r23 was built to global placement at six threads and from there to GDS at
eight, then again from a clean build folder at eight threads, which gave
the same final DEF (SHA-256 ``b5e472b1...``). It was judged at detailed
placement and global route, with the congestion map and the layout
picture, and then went through a whole sign-off run
(``signoff run signoff/reelfoot_hqs.toml -j 10``, its own ``--out``). r24
was built to GDS at six threads and judged at the same points. It had no
sign-off run.

1. Read registers
=================

In release 1.1 the read registers of banks 2 and 3 stood up to 120.7 um
from their macros' pin edges, beside the subscriber pipeline
(``make read-registers`` on release 1.1's final DEF, with the pin-edge
measure). The placement script now finds them by query and holds them in
the rows beside the pin edge through global placement. It printed at most
1.05 um from the edge for every macro, and after legalization and routing
each bank's worst register stood at the distances below.

==========  ============  ==============
Bank        r23, placed   r23, final
==========  ============  ==============
0           1.6 um        1.6 um
1           2.4 um        2.4 um
2           2.4 um        2.4 um
3           3.0 um        3.0 um
==========  ============  ==============

2. Figures
==========

Slacks up to the final stage are the flow's own in mode ``func``, with its
repair margins. The sign-off slacks are the sign-off command's worst over
SS, TT and FF.

==========================================  ==========  ==========
Figure                                      r23         r24
==========================================  ==========  ==========
standard cells at floorplan (um2)           10,207.7    10,676.8
row utilization at the routed estimate      0.683       0.714
global placement: cell area / free area     0.649       0.679
global placement: final overflow            0.090       0.096
detailed placement: setup (ps)              +24.8       +17.3
clock tree: setup (ps)                      +45.1       +43.0
global route: setup (ps)                    +25.3       +25.1
global route: hold (ps)                     +15.0       +15.0
global route: edges over adjusted capacity  11          5
final stage: setup / hold (ps)              +26.2 / +14.8  +26.6 / +14.9
router violations                           0           0
sign-off: setup, ``func`` at SS (ps)        +36.9       ..
sign-off: hold at FF (ps)                   +12.2       ..
sign-off: placed cells                      83,636      ..
sign-off: cell area (um2)                   10,954.9    ..
sign-off: wire (um)                         547,115     ..
sign-off: IR drop                           1.57%       ..
==========================================  ==========  ==========

Every edge over the router's adjusted capacity had free tracks, so neither
run overflowed. The congestion map of r23 showed the guides densest over
the selection tree in the upper centre, with no full tile on any layer.

In r23's sign-off every layout check passed: placement, grid, slack,
electrical, parasitics, corners, routing, LVS, IR and the default DRC draw
(0 violations, 41,335 markers of the stock classes). Seeds 2 and 3 of the
DRC draw also found none. The bench failed in two runs, ``classes`` and
``onebank``, and with them coverage, mutants and the gate-level runs. The
record check failed because ``runs/signoff.csv`` held release 1.1's
figures. Section 3 gives the causes.

``make power-ratio`` on r23's final netlist gave an idle power of 11.32% of
full load (1.793 mW against 15.831 mW at TT).

3. Faults found at 16
=====================

r23's sign-off run and the first ``linerate`` run on its RTL printed::

    FAIL  bench        14 of 16 items passed, 316 s
            fail run/test=classes: BENCH FAIL, after: ERROR 159431.25 ns cycle 127545: no grant for 3 cycles while work was waiting
            fail run/test=onebank: BENCH FAIL, after: ERROR 209012.70 ns cycle 167210: subscriber 548 committed passed 3808 bytes below its saturated bound
    SIGNOFF FAIL reelfoot_hqs (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record
    ERROR 109283.12 ns cycle 87426: linerate: 334 packets queued, at or above the limit of 256

The global route of r23 ended with::

    [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.

Their causes and fixes follow.

* ``classes`` lost one grant slot in a lone-class pass (199 grants in 400
  cycles). A subscriber of the run's blocked set was left with its last
  packet, was picked once its class refilled, and emptied its group under
  the next pick, which the specification allows (section 3.2). The bench
  now takes the blocked subscribers off backlog before the lone-class
  passes.
* ``onebank``: subscriber 548 got no committed service while register
  accesses ran back to back in bank 0. At 16 the walk requests an
  operation at every slot, each walk start restarted the sweeper's age,
  and the waiting refresh never aged. The RTL now keeps the refresh's age
  across walk starts that are not aged (section 5.2).
* The new ``linerate`` phase (design review, N1) queued up to 334 packets
  against its limit of 256: the block kept the offered rate only after the
  queues had built, with ``qm_ready`` low in 29% of the cycles. The quick
  status events fix it (section 7), and r24 places that RTL.

4. Decision
===========

The quick status events added 469 um2 of cells at the floorplan. At 0.68
the outline would have grown to 194.7 um and 26,128 um2, over the width and
area targets. r24 placed that netlist on r23's outline at 0.714 with
timing and routing as good as r23's, so the width was held and the planned
row utilization raised to 0.71. The final netlist, with the sweeper's age
rules, has 10,672.1 um2 of cells at the floorplan, and at 0.71 its outline
is 3,466 sites (run r26).
