.. ----------------------------------------------------------------------------
.. r17_release.rst : release run of reelfoot_hqs 1.1
.. ----------------------------------------------------------------------------

=====================
r17: release run 1.1
=====================

Run r17 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean
clone of commit 99618b8. With the release bars no item may stand open. It
rebuilt the block from synthesis to GDS, ran the whole sign-off and then the
project's own checks, in 45 min 29 s of wall time on eight threads, with
three DRC draws of two threads each running beside it. ``make THREADS=8
handoff views-check`` on the same clone then built the hand-off set in
``build/flow/handoff`` and compared the views with the flat block, in 47 s.

The final DEF of r17 has the same SHA-256 checksum as r15's, so the layout
of release 1.1 is r15's, and the DRC draws on r15's GDS
(``r15_closure.rst``, section 6) are draws on this layout.

1. Summary
==========

The sign-off command's summary lines are below, followed by the project's
checks. Notes are left out. The clone stood beside the lock folder, so the
lock check ran, and the record check held the run to r15's figures in
``runs/signoff.csv``.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  crossings    11 of 11 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  bench        16 of 16 items passed, 292 s
    PASS  lvs          7 of 7 items passed, 297 s
    PASS  electrical   13 of 13 items passed, 427 s
    PASS  parasitics   3 of 3 items passed, 430 s
    PASS  slack        39 of 39 items passed, 432 s
    PASS  coverage     3 of 3 items passed, 433 s
    PASS  corners      11 of 11 items passed, 433 s
    PASS  routing      6 of 6 items passed, 672 s
    PASS  macros       15 of 15 items passed, 868 s
    PASS  exceptions   3 of 3 items passed, 929 s
    PASS  constrained  19 of 19 items passed, 930 s
    PASS  clocks       16 of 16 items passed, 930 s
    PASS  sdc          23 of 23 items passed, 930 s
    PASS  power        4 of 4 items passed, 1039 s
    PASS  rtl          7 of 7 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 1159 s
    PASS  ir           2 of 2 items passed, 1163 s
    PASS  gatesim      24 of 24 items passed, 1359 s
    PASS  mutants      2 of 2 items passed, 1500 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS reelfoot_hqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

::

    PASS  check-cells-routed
    PASS  check-floorplan-routed
    PASS  scan-shift
    PASS  xprop
    PASS  power-ratio
    PASS  check-cases
    PASS  gate-sim-cases
    PASS  power-cases

The power check gave the line below, and the views check ended with the
line after it.

::

    POWER idle_mw 1.7166 workload_mw 15.3265 ratio_pct 11.20
    PASS: every view figure within 3.0 ps of flat timing

2. Figures
==========

The sign-off figures of r17 equal r15's: setup +57.2 ps in mode ``func``
and +918 ps in mode ``shift`` at SS, hold +13.8 ps at FF and +36.3 ps at SS
in both modes, 23,855 um2 of die, 73,312 placed cells of 9,771.1 um2, a wire
length of 476,690 um and 47.54 mW of sign-off power with the macros'
estimates. The README's targets table gives them against the
specification's targets.
