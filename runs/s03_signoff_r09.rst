.. ----------------------------------------------------------------------------
.. s03_signoff_r09.rst : sign-off and project checks of run r09
.. ----------------------------------------------------------------------------

=======================================
Sign-off and project checks of r09
=======================================

The lines below are what ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
printed on commit c2b1621, first the sign-off command's summary and then the
project's own checks. Notes are left out.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  grid         7 of 7 items passed, 96 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  crossings    11 of 11 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 126 s
    PASS  lvs          7 of 7 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 259 s
    PASS  electrical   13 of 13 items passed, 260 s
    PASS  slack        39 of 39 items passed, 260 s
    PASS  corners      11 of 11 items passed, 260 s
    PASS  power        4 of 4 items passed, 443 s
    PASS  rtl          7 of 7 items passed, 561 s
    PASS  ir           2 of 2 items passed, 649 s
    PASS  constrained  19 of 19 items passed, 726 s
    PASS  clocks       16 of 16 items passed, 726 s
    PASS  exceptions   3 of 3 items passed, 726 s
    OPEN  sdc          22 of 23 items passed, 726 s
            fail output_delay/shift: gnt_committed, gnt_port[0], gnt_port[1] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.56] ns against the mean clock arrival at SS) [open: the locked limits give the qm_* and gnt_* budgets for mode func alone, so the delays that constrained needs on those outputs in shift have no entry (560 ps kept as in func); the limits need "shift" in those entries' modes]
    PASS  routing      6 of 6 items passed, 799 s
    PASS  macros       15 of 15 items passed, 891 s
    PASS  gatesim      24 of 24 items passed, 983 s
    PASS  drc          3 of 3 items passed, 996 s
    PASS  mutants      2 of 2 items passed, 1148 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN reelfoot_hqs (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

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
