.. ----------------------------------------------------------------------------
.. r28_release.rst : release run of reelfoot_hqs 2.0
.. ----------------------------------------------------------------------------

=====================
r28: release run 2.0
=====================

Run r28 is ``make signoff THREADS=10 SIGNOFF_FLAGS=--release`` on a clean
clone of commit f67acc8, which stood beside the lock folder, with its build
folder empty at the start. It ran in one pass, from 08:29 UTC, with no other
run writing into its folders: synthesis, every layout stage to the final
DEF and GDS (done at 08:36), the sign-off command under the release bars,
and then the project's own checks on the same build. It took 64 min 26 s in
all, beside DRC draws and a mutant draw on other folders.

1. Result
=========

The final DEF is that of runs r26 and r27 byte for byte.

==========================  ======================================================================
File                        SHA-256
==========================  ======================================================================
final DEF                   ``008a8522d749b1255e0e15201be581dcb55e4dbfbea135252b7ad99f1a0b100f``
==========================  ======================================================================

The sign-off command's summary lines are below, in the order printed, with
notes left out. The record check compared 23 figures with
``runs/signoff.csv``, written by the record run r27.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  design       14 of 14 items passed, 51 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 63 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  crossings    11 of 11 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 264 s
    PASS  lvs          7 of 7 items passed, 516 s
    PASS  bench        16 of 16 items passed, 606 s
    PASS  electrical   13 of 13 items passed, 608 s
    PASS  parasitics   3 of 3 items passed, 610 s
    PASS  corners      11 of 11 items passed, 612 s
    PASS  slack        39 of 39 items passed, 612 s
    PASS  coverage     3 of 3 items passed, 897 s
    PASS  power        4 of 4 items passed, 907 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  rtl          7 of 7 items passed, 1178 s
    PASS  macros       15 of 15 items passed, 1189 s
    PASS  drc          3 of 3 items passed, 1234 s
    PASS  routing      6 of 6 items passed, 1368 s
    PASS  exceptions   3 of 3 items passed, 1370 s
    PASS  constrained  19 of 19 items passed, 1370 s
    PASS  clocks       16 of 16 items passed, 1370 s
    PASS  sdc          23 of 23 items passed, 1370 s
    PASS  gatesim      24 of 24 items passed, 1833 s
    PASS  mutants      2 of 2 items passed, 1971 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS reelfoot_hqs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks then printed these lines, with figures from their logs
added in parentheses:

::

    PASS  check-cells-routed
    PASS  check-floorplan-routed
    PASS  read-registers      (worst read register 5.8, 2.7, 2.5 and 3.0 um in banks 0 to 3)
    PASS  scan-shift
    PASS  xprop
    PASS  power-ratio         (idle 1.9517 mW, workload 16.2577 mW, 12.01%)
    PASS  check-cases
    PASS  gate-sim-cases
    PASS  power-cases
    PASS  handoff
    PASS  views-check         (every view figure within 3.0 ps of flat timing)
    PASS  eco-cases

2. Figures
==========

The sign-off figures equal those of the record run r27 in every digit given
here: setup +63.9 ps in mode ``func`` and +914 ps in mode ``shift`` at SS,
hold +13.9 ps at FF and +30.6 ps at SS, 87,395 placed cells with
11,450.2 um2, 592,295 um of wire, 48.11 mW, IR drop 1.39% on ``VDD`` and
1.31% on ``VSS``, 0 DRC violations in the default draw, lines and branches
at 99.8% and 99.0%, and 28 of 30 mutants with 19 of 20 in control logic.
The idle power check gave 1.952 mW against 16.258 mW at full load, 12.01%,
as in r27.
