.. ----------------------------------------------------------------------------
.. r21_release.rst : release run of reelfoot_hqs 1.2
.. ----------------------------------------------------------------------------

=====================
r21: release run 1.2
=====================

Run r21 is ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit 88b88f3, which stood beside the lock folder, with its build folder
empty at the start. It rebuilt release 1.1's database from synthesis to
GDS, applied the ECO's patches, synthesized the patched copy, made the
netlist patch and ran the four ECO steps, then the two sign-offs and the
project's own checks on the ECO's database.

The run had two passes in the same clone. The first, at eight threads,
started at 00:53 UTC and built everything in 26 minutes. Its sign-off of
release 1.1's block stopped at once, because an earlier release run that
had been stopped, on the same build path, had left files in that output
folder. Its ECO sign-off stopped 12 minutes in when the disk filled with
other build folders. The second pass, ``make signoff THREADS=12
SIGNOFF_FLAGS=--release`` after the sign-off folders were emptied, started
at 01:43 UTC. Its content stamps matched, so make rebuilt nothing, and it
ran both sign-offs and the own checks in 65 min 22 s.

1. Start and result
===================

The first pass's checkpoints have the checksums below. Release 1.1's final
DEF is the one of r17, and the netlist patch and the ECO's final DEF equal
those of the build in which the ECO was made (e02, section 10).

==========================================  ======================================================================
File                                        SHA-256
==========================================  ======================================================================
release 1.1's final DEF (the ECO's start)   ``f4338cfeaec7a79631c68f57e44a624f84520d1e162123f149eb972b79620750``
netlist patch                               ``ff6ecc66685cccee4c34b8a2b08bff4d8d80747b9a0761a322526ba9eaf4122c``
ECO's final DEF                             ``98537a460baac5600ebd3f05b95e87ef492482a92864199d6260e509fde90d5c``
==========================================  ======================================================================

The frozen check's figures against the estimate written before the layout
runs (e02, sections 5 and 7) are below.

==================  ==========  ========  ======
Figure              Estimate    r21       Met
==================  ==========  ========  ======
cells added         22,380      16,705    yes
cells removed       17,713      11,460    yes
cells resized       ..          0         ..
cells moved         0           0         yes
nets rerouted       75,996      60,315    yes
==================  ==========  ========  ======

2. Summaries
============

The ECO's level ended ``SIGNOFF PASS`` under the release bars. Notes are
left out.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 62 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  design       14 of 14 items passed, 106 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  macros       15 of 15 items passed, 163 s
    PASS  crossings    11 of 11 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 215 s
    PASS  electrical   13 of 13 items passed, 217 s
    PASS  slack        39 of 39 items passed, 230 s
    PASS  corners      11 of 11 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 232 s
    PASS  lvs          7 of 7 items passed, 474 s
    PASS  frozen       7 of 7 items passed, 514 s
    PASS  exceptions   3 of 3 items passed, 530 s
    PASS  clocks       16 of 16 items passed, 531 s
    PASS  sdc          23 of 23 items passed, 531 s
    PASS  constrained  19 of 19 items passed, 531 s
    PASS  rtl          7 of 7 items passed, 739 s
    PASS  routing      6 of 6 items passed, 872 s
    PASS  drc          3 of 3 items passed, 1006 s
    PASS  power        4 of 4 items passed, 1109 s
    PASS  gatesim      24 of 24 items passed, 1192 s
    PASS  ir           2 of 2 items passed, 1207 s
    PASS  mutants      2 of 2 items passed, 1223 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS reelfoot_hqs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1's block ended ``SIGNOFF OPEN`` with exactly its register-port
rows of ``signoff/pending`` open, as in r20.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  grid         7 of 7 items passed, 71 s
    OPEN  bench        15 of 16 items passed, 135 s
    OPEN  coverage     1 of 2 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  crossings    11 of 11 items passed, 178 s
    PASS  macros       15 of 15 items passed, 188 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   13 of 13 items passed, 240 s
    PASS  slack        39 of 39 items passed, 243 s
    PASS  corners      11 of 11 items passed, 244 s
    PASS  lvs          7 of 7 items passed, 330 s
    PASS  routing      6 of 6 items passed, 586 s
    PASS  exceptions   3 of 3 items passed, 776 s
    PASS  constrained  19 of 19 items passed, 777 s
    PASS  clocks       16 of 16 items passed, 777 s
    PASS  sdc          23 of 23 items passed, 777 s
    PASS  power        4 of 4 items passed, 800 s
    OPEN  mutants      0 of 1 items passed, 835 s
    PASS  rtl          7 of 7 items passed, 925 s
    PASS  ir           2 of 2 items passed, 955 s
    PASS  drc          3 of 3 items passed, 1002 s
    OPEN  gatesim      22 of 24 items passed, 1254 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       20 of 21 items passed, 0 s
    SIGNOFF OPEN reelfoot_hqs (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on the ECO's database gave the lines below.

::

    PASS  eco-start
    PASS  eco-except-check
    PASS  eco-check
    PASS  eco-scan-shift
    PASS  eco-xprop
    POWER idle_mw 1.8479 workload_mw 15.9291 ratio_pct 11.60
    PASS  eco-power-ratio
    PASS: build/eco/4_final.v is equivalent to the RTL (20 s)
    PASS  eco-equivalence
    PASS  eco-cases
    PASS  check-cases
    PASS  eco-gate-sim-cases
    PASS  eco-power-cases
    PASS  eco-handoff
    PASS  eco-views-check

3. Not covered
==============

The DRC deck ran in the sign-off's own draw and in two more draws on the
same layout beside the run, and checked 101 of the 236 windows that the
ECO touched (e02, section 11). The hand-off set was built by the own
checks, and its views were timed against the ECO's flat layout only, not
against a chip.
