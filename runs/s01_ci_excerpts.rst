.. ----------------------------------------------------------------------------
.. s01_ci_excerpts.rst : sign-off excerpts from the CI run
.. ----------------------------------------------------------------------------

================================
s01: sign-off excerpts from CI
================================

``.ci/run`` ran on a clean clone of commit ``dbcdc8e`` with an empty HOME and
ended ``ci: 3 passed, 0 failed`` in 10 min 35 s. The lines below are taken
from its output. The full sign-off run (timing, layout, decks, power and the
rest) has not been run yet.

``make test``, the sign-off command on the RTL::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 30 s
    PASS  mutants      2 of 2 items passed, 396 s
    figures: ... bench_grant_rate_mps=400 bench_cycles=53381 ...
             bench_onebank_grant_rate_mps=394.4

The mutants check caught 26 of 30 mutants over all modules and 18 of 20 in
control logic. Its survivors include clock-gate enables and test-enable pins
stuck at 1, which change only power and no output.

``make bench-sim``, the same twelve runs in the four-state simulator, all
passed. ``make ci-flow`` gave::

    PASS: 7 checkpoint(s) within the approved list
    PASS: constraints, macros and supplies
    PASS: floorplan and scan targets held in 6_detail_place.odb
    PASS: build/flow/6_detail_place.v is equivalent to the RTL (8 s)

The early sign-off run on the placed DEF::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 7 s
    PASS  exceptions   3 of 3 items passed, 109 s
    PASS  constrained  19 of 19 items passed, 110 s
    OPEN  sdc          22 of 23 items passed, 110 s
          fail output_delay/shift: gnt_committed, gnt_port[0], gnt_port[1]
          and 13 more: no [[timing.port]] gives output_ns
    SIGNOFF PARTIAL reelfoot_hqs (not signed off)

The open ``sdc`` item stands in ``signoff/pending``: the locked limits give
the queue-manager and grant budgets for mode ``func`` alone.
