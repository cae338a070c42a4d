.. ----------------------------------------------------------------------------
.. r41_release_23_layouts.rst : layouts of release 2.3
.. ----------------------------------------------------------------------------

===================================
r41 to r43: layouts of release 2.3
===================================

Release 2.3's held classes, committed exclusion and bank masks (run record
"b05: held classes and committed work of release 2.3") are laid out on
release 2.2's outline, whose pins and straps they keep. Each run is ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone, with an empty build
folder, on eight threads. Timing figures marked "flow" are the flow's own
estimates; the others are the sign-off command's.

1. Runs
=======

* r41, 1a91bbc (RTL of c347490, 122,473 cells after synthesis): detailed
  placement at -2.6 ps by ideal clocks, global placement overflow 0.094,
  +43.9 ps at global route with 20 gcell edges over the router's adjusted
  capacity, each with free tracks, no router violation, and +55.0 ps of
  setup and +12.4 ps of hold after the post-route repair (flow). The
  sign-off command passed lock, size, placement, grid, structure and design,
  and its bench check failed two runs in Verilator that pass in the
  four-state simulator (weights and onebank, design review, section 12, F8
  and F9). On a copy of the build the routed floorplan check failed: 0.794
  of the rows at the routed estimate against 0.77 +- 0.01 (F10). The run was
  stopped.
* r42, c0b7d12 (120,228 cells): detailed placement at +28.9 ps, overflow
  0.093, -19.0 ps at global route with 516 gcell edges over the adjusted
  capacity, each with free tracks, no router violation, +37.0 ps and
  +11.9 ps after the post-route repair (flow). The sign-off command passed
  every check that it finished (lock, size, placement, design, grid,
  structure, bench with 16 of 16 items, crossings, coverage, equiv and lvs).
  On a copy of the build the routed floorplan check read 0.781, and the scan
  trace reported chains 0 and 8 broken: the post-route repair had put two
  inverters on test_mode in front of their output gates, which the trace
  followed only through buffers (fixed in 03a8ed0). The run was stopped.
* r43, 2d02e4f (118,996 cells, 0.779 of the rows): detailed placement at
  -34.7 ps by ideal clocks, overflow 0.089, +30.1 ps at global route with
  152 gcell edges over the adjusted capacity, each with free tracks, no
  router violation, and +36.9 ps and +9.9 ps after the post-route repair
  (flow). Its sign-off command passed 21 checks: lock, size, placement,
  design, structure, grid, bench (16 of 16), crossings, coverage, equiv,
  lvs, electrical, parasitics, slack (39 of 39), corners, macros, rtl,
  power, ir, gatesim (24 of 24) and drc (0 in 66 of 330 windows, 51,400
  markers in 13 rules that stock blocks break too). After 74 minutes the
  kernel ended it for lack of memory while its constraint audits ran beside
  a separate mutants check and the project's checks on a copy of the
  build; routing, clocks, sdc, constrained, exceptions, levels, goals,
  faults, mutants and record did not finish. The separate mutants check of
  2d02e4f caught 24 of 30 of the default draw.

2. Figures of r43
=================

* Setup slack: +45.6 ps in mode ``func`` and +961.7 ps in mode ``shift``
  at SS; hold: +9.8 ps at FF and +33.6 ps at SS in both modes.
* Static IR drop: 1.66% on VDD and 1.56% on VSS, both worst at
  ``u_class_level_rf`` (103.6, 15.0 um), estimates.
* Cells: 118,996 after synthesis, 132,688 logic cells placed, 2.1% of them
  SLVT, none outside the approved list at 13 checkpoints.
* The project's eleven checks passed on a copy of the build: routed cells
  and floorplan (0.779), read registers (6.5, 12.0, 4.7 and 9.8 um), scan
  shift, four-state reset, idle power (12.08%: 2.299 mW against 19.036 mW),
  the check cases, the gate-level and power cases, the hand-off set and the
  views against the flat block (every figure within 2.6 ps).
* The pins and the M9 straps of the final DEF are r37's to the last
  database unit.

3. Run r44
==========

r44 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 2bd43fe,
whose build folder held a copy of r43's, so make rebuilt only the GDS and
ran the sign-off command on r43's layout with 2bd43fe's bench. By 92
minutes it had passed 23 checks, r43's 21 with routing (6 of 6) and gatesim
(24 of 24), and its mutants check had caught 25 of 30 of the default draw
(83.3%, against 85%), no. 18 now among the caught; its sdc, constrained,
exceptions, clocks, levels, goals, faults and record checks were still
running when this record was written.

The sign-off command's lines of r44 at 13:25, as it printed them::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 111 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  structure    6 of 6 items passed, 125 s
    PASS  design       14 of 14 items passed, 152 s
    PASS  grid         7 of 7 items passed, 155 s
    PASS  crossings    11 of 11 items passed, 317 s
    PASS  bench        16 of 16 items passed, 346 s
    PASS  equiv        6 of 6 items passed, 370 s
    PASS  coverage     3 of 3 items passed, 452 s
    PASS  lvs          7 of 7 items passed, 806 s
    PASS  macros       15 of 15 items passed, 822 s
    PASS  electrical   13 of 13 items passed, 1096 s
    PASS  parasitics   3 of 3 items passed, 1104 s
    PASS  slack        39 of 39 items passed, 1111 s
    PASS  corners      11 of 11 items passed, 1113 s
    PASS  rtl          7 of 7 items passed, 1755 s
    PASS  power        4 of 4 items passed, 1970 s
    PASS  ir           2 of 2 items passed, 3015 s
    PASS  drc          3 of 3 items passed, 3673 s
    PASS  gatesim      24 of 24 items passed, 4056 s
    PASS  routing      6 of 6 items passed, 4411 s
    OPEN  mutants      1 of 2 items passed, 5547 s
