.. ----------------------------------------------------------------------------
.. r29_subscriber_rounds_layout.rst : layouts of the subscriber-round change
.. ----------------------------------------------------------------------------

=====================================================
r29 to r33: layouts of the subscriber-round change
=====================================================

The change of the subscriber rounds (specification, section 2.3; bench
record "b03: the subscriber rounds against the weights") added 1,320
flip-flops and their logic. It was laid out afresh in release 2.0's
outline, with the flow of release 2.0 and two new settings: the planned row
utilization of 0.77 and the global placer's target density of 0.82. No ECO
was laid into release 2.0's database. Every run used eight threads.

1. Runs
=======

* r29: the RTL of 1b44cd5 before it was committed, to detailed routing, with
  the placement density raised in the working tree. No sign-off run. It
  showed that the outline holds the netlist (section 2).
* r30: ``make signoff`` in the working checkout at be96ac8 (the same RTL).
  It was stopped after 17 minutes, because the RTL of the checkout had
  changed under it and its coverage check failed on the changed bench.
  Placement, size, design, structure, grid, crossings, equivalence,
  parasitics, electrical, slack (39 of 39 items), LVS and corners had
  passed.
* r31: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 962f487,
  stopped after 26 minutes when the review's findings changed the RTL
  (c71ec55). The checks up to LVS, corners, macros, bench and coverage had
  passed.
* r32: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of c26933f,
  58 minutes to the verdict. It ended ``SIGNOFF FAIL`` on one check,
  gatesim: the weights run failed from seeds 2 and 3 and all ones on the
  synthesized and the final netlist, at a grant of a subscriber that the
  bench's new phase had set back to full rate while it was backlogged. The
  same happened in the RTL from those start values; the bench, not the
  design, was changed (125b00a; b03). Every other check passed.
* r33: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 125b00a,
  58 minutes to the verdict beside r32's own checks. It ended
  ``SIGNOFF PASS`` with 28 checks passed and wrote ``runs/signoff.csv``.
  Its final DEF is r32's byte for byte, so its layout and timing figures
  are r32's. Its default draw of mutants caught 26 of 30 and 19 of 20: no.
  15, a committed bit of one subscriber stuck set, which r32's weights run
  caught through the rate change that 125b00a took out, survived with nos.
  4, 12, 27 and 98, which survived r32 too.

The verdict lines of r33's sign-off command, in the order they were
printed, and the project's own checks that ``make signoff`` ran after it
(each named line is a make target of its own):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 77 s
    PASS  size         2 of 2 items passed, 82 s
    PASS  structure    6 of 6 items passed, 95 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  crossings    11 of 11 items passed, 330 s
    PASS  bench        16 of 16 items passed, 516 s
    PASS  coverage     3 of 3 items passed, 555 s
    PASS  equiv        6 of 6 items passed, 557 s
    PASS  parasitics   3 of 3 items passed, 602 s
    PASS  electrical   13 of 13 items passed, 603 s
    PASS  corners      11 of 11 items passed, 607 s
    PASS  slack        39 of 39 items passed, 607 s
    PASS  lvs          7 of 7 items passed, 616 s
    PASS  rtl          7 of 7 items passed, 1261 s
    PASS  power        4 of 4 items passed, 1295 s
    PASS  routing      6 of 6 items passed, 1445 s
    PASS  ir           2 of 2 items passed, 1660 s
    PASS  macros       15 of 15 items passed, 1909 s
    PASS  clocks       16 of 16 items passed, 2479 s
    PASS  exceptions   3 of 3 items passed, 2479 s
    PASS  constrained  19 of 19 items passed, 2479 s
    PASS  sdc          23 of 23 items passed, 2479 s
    PASS  drc          3 of 3 items passed, 2538 s
    PASS  gatesim      24 of 24 items passed, 2623 s
    PASS  mutants      2 of 2 items passed, 3018 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS reelfoot_hqs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  check-cells-routed
    PASS  check-floorplan-routed
    PASS  read-registers
    PASS  scan-shift
    PASS  xprop
    PASS  power-ratio
    PASS  check-cases
    PASS  gate-sim-cases
    PASS  power-cases
    PASS  handoff
    PASS  views-check

2. Placement and routing
========================

===============================  ===============  ===============
Stage                            r29 (1b44cd5)    r32 (c26933f)
===============================  ===============  ===============
synthesized cells                83,950           84,071
row utilization, routed          0.771            0.777
estimate
placed share of the core's       79.1%            79.6%
free area
setup / hold at detailed         +27.2 / +19.7    +16.2 / +19.6
placement (ps)
setup / hold after the tree      +47.2 / +15.0    +38.3 / +5.0
(ps)
setup / hold at global route     +60.5 / +15.0    +30.3 / +15.0
(ps)
gcell edges over the adjusted    10               14
capacity (all with free tracks)
global placer's final overflow   ..               0.090
detailed-route violations        0                0
===============================  ===============  ===============

The post-route repair of r32 inserted 106 hold buffers and found no setup
violation; it ended at +45.2 ps of setup and +13.7 ps of hold by its own
estimate. Detailed routing took 20 s.

3. Sign-off figures
===================

The figures below are from the sign-off command's reports of r32 and r33,
which agree on every one but the mutants, beside release 2.0's release run
r28 on the same outline.

=============================  =============  =============
Figure                         r32 and r33    r28 (2.0)
=============================  =============  =============
synthesized cells              84,071         78,702
placed cells                   94,824         87,395
cell area (um2)                12,624.7       11,450.2
cells, taps and macros over    81.7%          ..
the core
wire length (um)               651,342        592,295
setup, func, SS (ps)           +58.3          +63.9
setup, shift, SS (ps)          +961.7         +914
hold, FF, both modes (ps)      +13.5          +13.9
hold, SS, both modes (ps)      +37.4          +30.6
clock skew (ps)                32.5           ..
static IR drop, worst rail     1.40%          1.39%
power with the macros (mW)     48.85          48.11
line and branch coverage       99.8% / 99.1%  99.8% / 99.0%
mutants caught, default draw   26 of 30 and   28 of 30 and
(r33; r32 27 of 30)            19 of 20       19 of 20
DRC violations                 0              0
=============================  =============  =============

The final DEF of r32 has the SHA-256 ``df9ba9be...``.
