.. ----------------------------------------------------------------------------
.. r34_release_22_layouts.rst : layouts of release 2.2
.. ----------------------------------------------------------------------------

===================================
r34 to r40: layouts of release 2.2
===================================

Release 2.2's park counts and held classes (specification, section 2.3;
bench record "b04: subscriber rounds of release 2.2") add about 2,260
flip-flops and 3,750 um2 of cells at the floorplan, which release 2.1's
outline cannot hold. The block was laid out afresh, with a new outline and
the flow of release 2.1 otherwise; no ECO was laid into release 2.1's
database. Every run used eight threads.

1. Runs
=======

* r34: the netlist of 6a92e63 (112,163 synthesized cells) on release 2.1's
  height of 489 rows, with the width derived at a planned row utilization
  of 0.77: 4,113 sites, a die of 224.262 x 134.190 um, 1.67 to 1. Detailed
  placement by ideal clocks ended at -18.6 ps of setup slack, the global
  placer's final overflow was 0.133, and 211 gcell edges were over the
  router's adjusted capacity (each with free tracks); after the post-route
  repair the flow's estimate was +39.5 ps. A sign-off run on it was stopped
  after its first checks when the next outline placed better.
* r35: the same netlist with a 12 um north channel, 519 rows and the width
  derived again, 3,876 sites: a die of 211.464 x 142.290 um, 1.49 to 1.
  Detailed placement at +27.6 ps, overflow 0.080, 38 gcell edges over the
  adjusted capacity with free tracks, +33.3 ps at global route and +48.2 ps
  after the post-route repair. A sign-off run on it, in a copy of the
  checkout without the lock folder, passed every check it reached
  (placement, size, design, structure, grid, crossings, equivalence, LVS,
  bench, coverage, electrical, parasitics, slack with 39 of 39 items,
  corners, macros, rtl) before it was stopped when the review changed the
  RTL. This outline was kept (04aec2f).
* r36: the netlist of d6dac81 before its last change (118,591 cells) on
  the outline derived again for it, 519 rows of 3,970 sites, a die of
  216.540 x 142.290 um. Detailed placement at -45.7 ps by ideal clocks, on
  the winner's clear of the eligibility bits in every class; +47.7 ps
  after the clock tree, +22.6 ps at global route and +33.3 ps after the
  post-route repair. The clear was then freed from the candidate tests.
* r37: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 357dfa5
  with an empty build folder. Detailed placement at -35.7 ps by ideal
  clocks, +11.5 ps at global route with 45 gcell edges over the adjusted
  capacity, no router violation, and +33.1 ps of setup and +9.2 ps of hold
  by the flow's estimate after the post-route repair. The sign-off command
  failed one check, electrical: the input of a hold buffer on bank 3's rate
  write data, 130 um from the buffer that drives it, had 0.335 ns of
  transition at SS against the limit of 0.32 ns. Every other check up to
  then passed, slack with 39 of 39 items among them. The run was stopped
  after its equivalence check, and the post-route repair was given a slew
  and capacitance repair on the extracted wires (f073bf0).
* r38: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of f073bf0
  whose build folder held r37's stages, whose inputs are the same by
  content, so make started at the post-route repair. The repair found the
  one slew violation and inserted one buffer.
* r39: the same on a clean clone of cf233ec, which raised the sign-off's
  patience to 5 after r35's constraint audit had run past its time-out,
  with r38's stages in its build folder. It was stopped at the start of
  its sign-off run when the default draw of mutants on d6dac81, in a CI
  run of the same RTL, caught 25 of 30, below the bar of 26, and the bench
  was given two more tests (01d5cce).
* r40: the record run, ``make signoff SIGNOFF_FLAGS=--record`` on a clean
  clone of 01d5cce whose build folder held r39's stages, whose inputs are
  the same by content; make started at the GDS merge. Its layout is r37's
  with the one buffer that the post-route repair added. The project's own
  checks were run beside the sign-off command rather than after it, by the
  same make targets on a copy of the same build folder in a clean clone of
  01d5cce, and all eleven passed (section 2).

The verdict lines of r40's sign-off command, in the order they were
printed (the mutants' survivors are listed in ``signoff/pending``):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 81 s
    PASS  placement    4 of 4 items passed, 84 s
    PASS  structure    6 of 6 items passed, 98 s
    PASS  grid         7 of 7 items passed, 108 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  bench        16 of 16 items passed, 251 s
    PASS  crossings    11 of 11 items passed, 273 s
    PASS  coverage     3 of 3 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 371 s
    PASS  electrical   13 of 13 items passed, 615 s
    PASS  parasitics   3 of 3 items passed, 629 s
    PASS  slack        39 of 39 items passed, 634 s
    PASS  corners      11 of 11 items passed, 637 s
    PASS  lvs          7 of 7 items passed, 676 s
    PASS  macros       15 of 15 items passed, 725 s
    PASS  power        4 of 4 items passed, 1916 s
    PASS  ir           2 of 2 items passed, 2235 s
    PASS  rtl          7 of 7 items passed, 2236 s
    PASS  exceptions   3 of 3 items passed, 3677 s
    PASS  constrained  19 of 19 items passed, 3677 s
    PASS  clocks       16 of 16 items passed, 3678 s
    PASS  sdc          23 of 23 items passed, 3678 s
    PASS  routing      6 of 6 items passed, 3691 s
    PASS  drc          3 of 3 items passed, 3806 s
    PASS  gatesim      24 of 24 items passed, 3860 s
    FAIL  mutants      1 of 2 items passed, 4693 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compare
    SIGNOFF FAIL reelfoot_hqs (not signed off): 27 passed; failed: mutants

The project's own checks, by ``make`` on a copy of r40's build folder in a
clean clone of 01d5cce while the sign-off command ran (each line is a make
target of its own):

::

    PASS  check-cells-routed 39 s
    PASS  check-floorplan-routed 16 s
    PASS  read-registers 12 s
    PASS  scan-shift 14 s
    PASS  xprop 1 s
    PASS  power-ratio 926 s
    PASS  check-cases 273 s
    PASS  gate-sim-cases 93 s
    PASS  power-cases 13 s
    PASS  handoff 277 s
    PASS  views-check 66 s

2. Figures
==========

The figures below are from r40's sign-off report and own checks, beside
release 2.1's record run r33.

=============================  =============  =============
Figure                         r40            r33 (2.1)
=============================  =============  =============
synthesized cells              119,160        84,071
placed cells                   131,880        94,824
cell area (um2)                16,597         12,624.7
die (um2)                      30,811         25,405
wire length (um)               1.0331e6       651,342
setup, func, SS (ps)           +40.2          +58.3
setup, shift, SS (ps)          +915.8         +961.7
hold, FF, both modes (ps)      +12.0          +13.5
hold, SS, both modes (ps)      +32.9          +37.4
static IR drop, VDD / VSS      1.63% / 1.53%  1.40% / 1.32%
power with the macros (mW)     49.53          48.85
idle to full load              12.60%         12.47%
SLVT share                     2.0%           3.1%
read registers, banks 0 to 3   7.9, 10.0,     3.6, 3.4, 3.0,
(um)                           9.4, 9.4       3.0
line and branch coverage       99.8% / 98.9%  99.8% / 99.1%
mutants caught, default draw   25 of 30 and   26 of 30 and
                               17 of 20       19 of 20
DRC windows without violation  66 of 330      54 of 266
=============================  =============  =============

The three lines not covered are one of the bank arbiter's
(rtl/hqs_bank_arb.sv:649) and the two saturations of a bucket level at
-2^23 in G5 (rtl/hqs_sub_pipe.sv:483 and 486). The constraint audit of mode func at
SS ran for about an hour, past the 60 minutes of the default patience that
stopped it in r35, and passed with patience 5. Nothing was checked of the
DRC windows that the draw left out.
