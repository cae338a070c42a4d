.. ----------------------------------------------------------------------------
.. r12_release.rst : release run of reelfoot_hqs 1.0
.. ----------------------------------------------------------------------------

=====================
r12: release run 1.0
=====================

Run r12 is make signoff THREADS=8 SIGNOFF_FLAGS=--release on a clean
clone of commit bf4ff82, which holds the final bench of run m01. With the
release bars no item may stand open, and the bench's runs alone count for
coverage and mutants. It rebuilt the block from synthesis to GDS, ran the
whole sign-off and then the project's own checks, in 44 min 33 s of wall
time on eight threads. make THREADS=8 handoff views-check on the same
clone then built the hand-off set in build/flow/handoff and compared the
views with the flat block, in 50 s.

1. Summary
==========

The sign-off command's summary lines are below, followed by the project's
checks. Notes are left out. The clone stood beside the lock folder, so the
lock check ran.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 53 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  bench        16 of 16 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  electrical   13 of 13 items passed, 249 s
    PASS  parasitics   3 of 3 items passed, 254 s
    PASS  corners      11 of 11 items passed, 260 s
    PASS  slack        39 of 39 items passed, 260 s
    PASS  crossings    11 of 11 items passed, 275 s
    PASS  lvs          7 of 7 items passed, 293 s
    PASS  macros       15 of 15 items passed, 352 s
    PASS  power        4 of 4 items passed, 532 s
    PASS  ir           2 of 2 items passed, 766 s
    PASS  clocks       16 of 16 items passed, 773 s
    PASS  constrained  19 of 19 items passed, 773 s
    PASS  exceptions   3 of 3 items passed, 773 s
    PASS  sdc          23 of 23 items passed, 773 s
    PASS  rtl          7 of 7 items passed, 934 s
    PASS  routing      6 of 6 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1252 s
    PASS  gatesim      24 of 24 items passed, 1319 s
    PASS  mutants      2 of 2 items passed, 1456 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS reelfoot_hqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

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

The views check ended with the line below.

::

    PASS: every view figure within 3.0 ps of flat timing

2. Against the closure run
==========================

The layout, timing, power and IR figures equal those of r11 and the record
check passed on all 22 recorded figures, because the RTL and the flow are
those of r11. The bench of bf4ff82 changed the mutants check. The default
draw caught 28 of 30 and 19 of 20 in control logic, against 17 of 20 in
r11. The survivors are mutants 7, 12 and 99, which force the register
decode gate or a class bitmap gate open, as recorded in
m01_mutant_draws.rst. Coverage stayed at 99.8% of lines and 98.5% of
branches. Every figure in the README's targets table was compared with this
run.

3. Not checked
==============

The run checks no more DRC windows than its default draw of 69. Seeds 2
and 3 were run on r11's GDS, whose DEF r12 repeats.
