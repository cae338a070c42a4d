.. ----------------------------------------------------------------------------
.. r19_bench_fault.rst : sign-off runs of the bench with the register fault
.. ----------------------------------------------------------------------------

=========================================
r18 and r19: sign-off of the 1.2 bench
=========================================

Runs r18 and r19 are ``make signoff THREADS=8`` on clean clones of
e026d6a and f2e969b, with the bench of the mutant record m02 and the RTL,
constraints and flow of release 1.1. Both rebuilt the block from synthesis
to GDS, ran the whole sign-off and then the project's own checks. Their
final DEF has the SHA-256 checksum
``f4338cfeaec7a79631c68f57e44a624f84520d1e162123f149eb972b79620750``,
the same as run r17's, the release run of 1.1, so the layout is unchanged.

The bench's ``onebank`` run fails on the RTL in the phase that writes a
register behind four status events in a busy bank (m02, section 6.2), and
``signoff/pending`` lists it. Run r18 ended ``SIGNOFF FAIL`` on the record
check alone: the failing run stops before it prints
``bench_onebank_grant_rate_mps``, which r15 recorded at 388.8, and no
pending row named that item. Run r19 adds the row and ended ``SIGNOFF
OPEN``. The release bars were not applied, since they allow no open item,
and no release was made.

1. Summary
==========

The sign-off command's summary lines of r19 are below, followed by the
project's checks. Notes are left out. The clone stood beside the lock
folder, so the lock check ran. The run took 55 min 36 s of wall time on eight
threads, with one DRC draw of two threads and the bench time measurements
of m02 running beside it.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 64 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  crossings    11 of 11 items passed, 203 s
    OPEN  coverage     1 of 2 items passed, 315 s
    OPEN  bench        15 of 16 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 353 s
    PASS  electrical   13 of 13 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 390 s
    PASS  slack        39 of 39 items passed, 394 s
    PASS  corners      11 of 11 items passed, 394 s
    PASS  macros       15 of 15 items passed, 520 s
    PASS  routing      6 of 6 items passed, 718 s
    PASS  rtl          7 of 7 items passed, 957 s
    PASS  power        4 of 4 items passed, 1018 s
    PASS  exceptions   3 of 3 items passed, 1098 s
    PASS  constrained  19 of 19 items passed, 1098 s
    PASS  clocks       16 of 16 items passed, 1098 s
    PASS  sdc          23 of 23 items passed, 1098 s
    OPEN  mutants      0 of 1 items passed, 1159 s
    PASS  ir           2 of 2 items passed, 1268 s
    PASS  drc          3 of 3 items passed, 1424 s
    OPEN  gatesim      22 of 24 items passed, 1653 s
    PASS  goals        3 of 3 items passed, 0 s
    OPEN  record       20 of 21 items passed, 0 s
    SIGNOFF OPEN reelfoot_hqs (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults

::

    PASS  check-cells-routed
    PASS  check-floorplan-routed
    PASS  scan-shift
    PASS  xprop
    PASS  power-ratio
    PASS  check-cases
    PASS  gate-sim-cases
    PASS  power-cases

The open items are the ones that ``signoff/pending`` lists:

::

    fail run/test=onebank: BENCH FAIL, after: ERROR 151778.38 ns cycle 121422:
        register write to 0x3342 not acknowledged after 1000 reg_clk cycles, bound 200
    coverage, error run: run test=onebank of hqs_tb does not pass
    mutants, error run: with no mutant on, run test=onebank of hqs_tb does not pass
    gatesim: synth/test=onebank and final/test=onebank fail
    record, fail measured: 1 recorded figures were not measured: bench_onebank_grant_rate_mps

2. Figures
==========

Every layout figure equals r17's: setup +57.2 ps in mode ``func`` at SS,
hold +13.8 ps at FF, 23,855 um2 of die, 9,771.1 um2 of cells, a wire length
of 476,690 um and 47.54 mW of sign-off power. The bench's grant rate is
400 M grants/s in the ``workload`` run, and the power check gave an idle
power of 11.20% of full load (1.717 against 15.327 mW), as in r17. The
gate-level check passed the other eleven runs on both netlists (22 of 24
items). The coverage and mutants checks could not
run on this bench; their figures on the bench without the failing phase are
in m02 (coverage 1,399 of 1,402 lines and 454 of 459 branches, the default
draw 28 of 30 and 19 of 20).
