.. ----------------------------------------------------------------------------
.. s02_signoff_r07.rst : sign-off summary of run r07
.. ----------------------------------------------------------------------------

=========================
Sign-off summary of r07
=========================

The lines below are the summary that ``signoff run
signoff/reelfoot_hqs.toml -j 8 --record`` printed on the routed layout of
commit 9c161d9. Notes are left out except where they qualify a result.

::

    signoff 1.6d: reelfoot_hqs (block, asap7); logs in /var/cache/reelfoot/build/signoff/full3
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  crossings    11 of 11 items passed, 185 s
    PASS  bench        16 of 16 items passed, 186 s
    PASS  grid         7 of 7 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  lvs          7 of 7 items passed, 252 s
    PASS  parasitics   3 of 3 items passed, 279 s
    PASS  electrical   13 of 13 items passed, 279 s
    PASS  slack        39 of 39 items passed, 281 s
    PASS  corners      11 of 11 items passed, 281 s
    PASS  power        4 of 4 items passed, 403 s
    PASS  rtl          7 of 7 items passed, 630 s
    PASS  routing      6 of 6 items passed, 639 s
    PASS  constrained  19 of 19 items passed, 705 s
    PASS  exceptions   3 of 3 items passed, 705 s
    PASS  clocks       16 of 16 items passed, 706 s
    OPEN  sdc          22 of 23 items passed, 706 s
            fail output_delay/shift: gnt_committed, gnt_port[0], gnt_port[1] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.56] ns against the mean clock arrival at SS) [open: the locked limits give the qm_* and gnt_* budgets for mode func alone, so the delays that constrained needs on those outputs in shift have no entry (560 ps kept as in func); the limits need "shift" in those entries' modes]
    PASS  ir           2 of 2 items passed, 832 s
    PASS  macros       15 of 15 items passed, 873 s
    PASS  gatesim      24 of 24 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 1143 s
    PASS  mutants      2 of 2 items passed, 1316 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN reelfoot_hqs (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that qualify these results:

::

    note: paths that touch fakeram7_256x32, fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
    note: one set of RC rules serves the slow and the fast corner
    note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 21 pin shapes on M9
    note: the deck ran on 69 of the die's 345 windows; --seed draws others
    note: 42078 markers lie in 15 rules that stock blocks break too, and are not judged
    note: not a full proof: 266 of 31399 compare points rest on 20000 random cycles
    note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
