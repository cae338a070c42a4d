.. ----------------------------------------------------------------------------
.. s04_signoff_revised_limits.rst : r09's layout under the revised limits
.. ----------------------------------------------------------------------------

=============================================
Sign-off of r09's layout under revised limits
=============================================

The revised limits give the north and east port budgets in modes ``func``
and ``shift`` and fix the die area at 32,663 um2. With them, commit 974e89b
cleared the two ``output_delay/shift`` rows from ``signoff/pending``. The
lines below are what ``make signoff THREADS=8`` printed on a clean clone of
that commit, first the sign-off command's summary and then the project's own
checks. Notes are left out. The clone had no lock folder beside it, so the
lock check had nothing to compare and is listed as not applicable. The run
took 38 minutes while other jobs shared the machine.

The flow rebuilt r09's layout from synthesis, and every recorded figure
repeated (record, 22 of 22). The die is 32,662 um2. This is the first
``SIGNOFF PASS`` of the block. Nothing was recorded, since the layout then
changed with the root clock gates (r10).

::

    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  design       14 of 14 items passed, 121 s
    PASS  crossings    11 of 11 items passed, 137 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  equiv        6 of 6 items passed, 178 s
    PASS  placement    4 of 4 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 321 s
    PASS  electrical   13 of 13 items passed, 363 s
    PASS  parasitics   3 of 3 items passed, 369 s
    PASS  corners      11 of 11 items passed, 371 s
    PASS  slack        39 of 39 items passed, 372 s
    PASS  rtl          7 of 7 items passed, 673 s
    PASS  macros       15 of 15 items passed, 771 s
    PASS  exceptions   3 of 3 items passed, 953 s
    PASS  constrained  19 of 19 items passed, 953 s
    PASS  clocks       16 of 16 items passed, 954 s
    PASS  sdc          23 of 23 items passed, 954 s
    PASS  routing      6 of 6 items passed, 1121 s
    PASS  power        4 of 4 items passed, 1190 s
    PASS  gatesim      24 of 24 items passed, 1277 s
    PASS  ir           2 of 2 items passed, 1383 s
    PASS  drc          3 of 3 items passed, 1391 s
    PASS  mutants      2 of 2 items passed, 1555 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS reelfoot_hqs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

::

    PASS  check-cells-routed
    PASS  check-floorplan-routed
    SCAN PASS
    PASS  scan-shift
    XPROP PASS
    PASS  xprop
    POWER idle_mw 1.7235 workload_mw 15.2339 ratio_pct 11.31
    PASS  power-ratio
    PASS  check-cases
    PASS  gate-sim-cases
    PASS  power-cases
