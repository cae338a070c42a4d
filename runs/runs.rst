.. ----------------------------------------------------------------------------
.. runs.rst : table of the layout runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each row is one run of the flow at four threads, by commit. Up to r04,
setup and hold are the worst slacks in mode ``func`` at SS by ideal clocks
at placement. From r05 on they are the sign-off command's worst slacks over
modes ``func`` and ``shift`` and corners SS, TT and FF, on the routed layout
with extracted parasitics. All runs have 5% derates, 30 ps setup and 8 ps
hold uncertainty. Overflow is the global placer's final overflow. Runs that
decided something have a record of their own.

===  =======  ===  ============  ========  ===  ======  ========  ===  ======  ======
Run  Commit   SPC  Stage         WNS (ps)  TNS  Hold    Overflow  DRC  Area    Cells
===  =======  ===  ============  ========  ===  ======  ========  ===  ======  ======
r01  12bf425  16   detail place  +40.8     0    -5.5    0.100     ..   10,146  74,692
r02  623dc74  12   detail place  +46.8     0    -5.4    0.099     ..   9,169   66,432
r03  dbcdc8e  12   detail place  +46.8     0    -5.4    0.099     ..   9,169   66,432
r04  24477e4  12   detail place  +46.8     0    -5.4    0.099     ..   9,169   66,432
r05  24477e4  12   final, GDS    +50.1     0    -184.6  0.099     0    9,482   69,266
r06  51ab7e0  12   final, GDS    +48.4     0    +11.8   0.099     0    9,570   70,122
r07  9c161d9  12   final, GDS    +33.7     0    +9.9    0.099     0    9,738   72,864
r08  7e7576c  12   final, GDS    +33.7     0    +9.9    0.099     0    9,738   72,864
r09  c2b1621  12   final, GDS    +28.2     0    +13.8   0.099     0    9,696   71,687
s04  974e89b  12   final, GDS    +28.2     0    +13.8   0.099     0    9,696   71,687
r10  5976f93  12   final, GDS    +52.7     0    +14.2   0.100     0    9,795   73,097
r11  444b895  12   final, GDS    +52.7     0    +14.2   0.100     0    9,795   73,097
r12  bf4ff82  12   final, GDS    +52.7     0    +14.2   0.100     0    9,795   73,097
r13  84a333c  12   final, GDS    +62.1     0    +13.8   0.099     0    9,740   72,512
r14  913c5ab  12   final, GDS    +87.7     0    +13.9   0.086     0    9,753   72,642
r15  451b9fe  12   final, GDS    +57.2     0    +13.8   0.095     0    9,771   73,312
r16  bbd164e  12   final, GDS    +34.2     0    +14.6   0.094     ..   9,739   72,344
r17  99618b8  12   final, GDS    +57.2     0    +13.8   0.095     0    9,771   73,312
r18  e026d6a  12   final, GDS    +57.2     0    +13.8   0.095     0    9,771   73,312
r19  f2e969b  12   final, GDS    +57.2     0    +13.8   0.095     0    9,771   73,312
r20  f33aa28  12   final, GDS    +57.2     0    +13.8   0.095     0    9,771   73,312
s05  e88291a  12   ECO, GDS      +24.4     0    +4.0    ..        0    10,249  78,402
s06  e88291a  12   ECO, GDS      +24.4     0    +4.0    ..        0    10,249  78,402
s07  9ac5815  12   ECO, GDS      +22.1     0    +10.4   ..        0    10,237  78,168
r21  88b88f3  12   ECO, GDS      +22.1     0    +13.7   ..        0    10,276  78,557
r22  2408a5d  16   synthesis     ..        ..   ..      ..        ..   9,396   75,435
r23  2408a5d  16   final, GDS    +36.9     0    +12.2   0.090     0    10,955  83,636
r24  ec9dbdb  16   final, GDS    ..        ..   ..      0.096     0    ..      ..
r25  1044eee  16   final, GDS    ..        ..   ..      0.094     0    ..      ..
r26  4ef7ac4  16   final, GDS    ..        ..   ..      0.099     0    ..      ..
r27  e5a648a  16   final, GDS    +63.9     0    +13.9   0.099     0    11,450  87,395
r28  f67acc8  16   final, GDS    +63.9     0    +13.9   0.099     0    11,450  87,395
r29  1b44cd5  16   detail route  ..        ..   ..      ..        0    ..      ..
r30  be96ac8  16   final, GDS    ..        ..   ..      ..        ..   ..      ..
r31  962f487  16   final, GDS    ..        ..   ..      ..        ..   ..      ..
r32  c26933f  16   final, GDS    +58.3     0    +13.5   0.090     0    12,625  94,824
r33  125b00a  16   final, GDS    +58.3     0    +13.5   0.090     0    12,625  94,824
r34  6a92e63  16   final, GDS    ..        ..   ..      0.133     ..   ..      ..
r35  6a92e63  16   final, GDS    +56.3     0    +14.2   0.080     0    15,948  ..
r36  d6dac81  16   final, GDS    ..        ..   ..      0.097     ..   ..      ..
r37  357dfa5  16   final, GDS    ..        ..   ..      0.095     ..   ..      ..
r38  f073bf0  16   final, GDS    ..        ..   ..      0.095     ..   ..      ..
r39  cf233ec  16   final, GDS    ..        ..   ..      0.095     ..   ..      ..
r40  01d5cce  16   final, GDS    +40.2     0    +12.0   0.095     0    16,597  131,880
r41  1a91bbc  16   final, GDS    ..        ..   ..      0.094     0    ..      ..
r42  c0b7d12  16   final, GDS    ..        ..   ..      0.093     0    ..      ..
r43  2d02e4f  16   final, GDS    +45.6     0    +9.8    0.089     0    ..      132,688
r44  2bd43fe  16   final, GDS    +45.6     0    +9.8    0.089     0    ..      132,688
===  =======  ===  ============  ========  ===  ======  ========  ===  ======  ======

SPC is ``SUBSCRIBERS_PER_CLASS``, area the standard-cell area in um2 and
cells the logic cells at the last stage, taps left out. DRC is not counted
before routing. Runs r03 and r04 repeated r02 after the scan stitch and the
floorplan check came to share their synchronizer procedures, and gave the
same placement. The failed equivalence run of the first clean CI is recorded
in ``e01_equivalence_no_answer.rst``.

Run r05 used the netlist and placement of 24477e4 with the first versions of
the clock tree, routing and final stages, before they were committed. Runs
r06 and r07 are the committed flow, r07 on the frozen RTL and its fixed
outline. From r05 on, area and cells are the sign-off command's figures for
placed standard cells without fill, decap and taps, and DRC is the deck's
count beyond the markers that stock blocks also have. The first full passes
are recorded in ``r05_first_full_pass.rst``. Run r08 was ``make signoff
THREADS=8`` on a clean clone. It rebuilt the block from synthesis to GDS,
ran the whole sign-off and every project check in 29 min 53 s, and gave
r07's figures exactly, so the record check passed on all 22 items. Run r09 was ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` after the post-freeze fix 45cd856, which renewed
``signoff.csv``. It ended ``SIGNOFF OPEN`` with the shift-mode output
budgets as the one open item, and every project check passed. It is
recorded in ``r09_excess_refresh_fix.rst``, and its summary is in
``s03_signoff_r09.rst``.

Run s04 was ``make signoff THREADS=8`` on a clean clone of 974e89b, which
took the revised limits. It rebuilt r09's layout and gave the block's first
``SIGNOFF PASS`` (``s04_signoff_revised_limits.rst``). The whole sign-off of
r10's flow on a clean clone of the merge 06b698f also passed, with the DRC
count in the table. Run r11 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of 444b895. It repeated r10's
final DEF byte for byte, ended ``SIGNOFF PASS`` with every project check
passing, and renewed ``signoff.csv``. Its record, ``r11_closure.rst``, also
holds the root gates, the worst paths, three DRC draws and the placement
voids. Run r12 is the release run of 1.0, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a clean clone of bf4ff82 with the final bench.
It ended ``SIGNOFF PASS`` under the release bars, and its record is
``r12_release.rst``.

Run u01 was not a layout run. It counted the synthesized cells by unit at
12 and 16 subscribers a class, and the cells that the layout stages of r09
added, for the specification's cell budget. It has a record of its own.

Run r10 places the root clock gates under the ``clk`` pin (5976f93). It ran
the flow to GDS at four threads and only the sign-off command's timing and
layout groups. Its DRC count is from the whole sign-off of the same flow on
06b698f. Its area and cells were counted
from the final layout in the way that gives r09's sign-off figures. Its
record is "r10: root gates at the clock root".

The mutants check with three draws, and the bench phases added for it, are
recorded in ``m01_mutant_draws.rst``.

Runs r13 and r14 are release 1.1's outline at row utilizations of 0.62 and
0.67 (dies of 25,050 and 23,855 um2), each run to GDS at six threads and
through a whole sign-off run in a folder of its own. Both failed only the
record check, against release 1.0's figures, and r14 was taken. Their
record is ``r14_outline.rst``. Run r15 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone of 451b9fe, which puts each
bus's pins in bit order on r14's outline. It ended ``SIGNOFF PASS`` with
every project check passing, renewed ``signoff.csv``, and is recorded in
``r15_closure.rst`` with the DRC draws on its GDS. Run r16 tried the
grant pins west of ``clk``. It ran the flow to GDS at fourteen threads and
the views check, which failed, and no sign-off run, so its slacks are the
flow's own. It is described in ``r15_closure.rst``, section 2. Run r17
is the release run of 1.1, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
on a clean clone of 99618b8. It rebuilt r15's final DEF byte for byte and
ended ``SIGNOFF PASS`` under the release bars, and its record is
``r17_release.rst``.

The mutants check with five draws on the bench of release 1.1, and the
bench phases added for it, are recorded in ``m02_mutant_draws.rst``. One
of those phases fails on the RTL. Runs r18 and r19 are ``make signoff
THREADS=8`` on clean clones of e026d6a and f2e969b with that bench and the
layout of release 1.1, which they rebuilt byte for byte. Run r18 failed
the record check on the onebank grant rate that the failing run no longer
prints, and r19, with that item in ``signoff/pending``, ended ``SIGNOFF
OPEN``. Both are recorded in ``r19_bench_fault.rst``.

Run r20 is the whole sign-off of release 1.1's block on its rebuilt
database (final DEF SHA-256 ``f4338cfe...``, the same as r17's), at six
threads in 25 min 26 s, after the ECO's configuration and patches had been
added. It ended ``SIGNOFF OPEN`` with 24 checks passed and exactly the
register-port rows of ``signoff/pending`` open (bench, coverage, mutants,
gatesim and record), as the ECO's start database should. The register-port
ECO of release 1.2, its bench and its mutant draws are recorded in
``e02_eco_estimate.rst``, ``b01_register_port_bench.rst`` and
``m03_mutant_draws.rst``.

Runs s05 and s06 are whole sign-off runs of the register-port ECO's level
(``reelfoot_hqs_eco``) on the ECO's layout of the final RTL patch, made by
``make eco`` on commit e88291a from run r20's database. The placer has no
overflow figure of its own there, since only the new cells were placed. Run
s05 failed only on rows of ``signoff/pending`` that the layout had closed
and on frozen exceptions written as bracket classes. Run s06, with
``--record`` after both were mended, ended ``SIGNOFF OPEN`` with the
``cells_added`` goal as the one open item. Both are recorded in
``e02_eco_estimate.rst``, section 8.

Run s07 is the whole sign-off with ``--record`` of the ECO's layout made
with the netlist patch that uses dead cells again (commit 9ac5815). It
ended ``SIGNOFF PASS`` with 29 checks passed, and run s08 repeated its
bench, coverage, mutants, gate-level and record checks with bench patch
0004, all passing. Both are recorded in ``e02_eco_estimate.rst``, section
9.

Run s07's layout came from a netlist patch that had taken up an earlier
run's proofs, and a clean build did not repeat it. Run r21 is the release
run of 1.2, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
88b88f3, whose netlist patch is made afresh with a fixed hash seed. It
rebuilt release 1.1's final DEF byte for byte and gave the same netlist
patch and ECO final DEF as the build of e02, section 10. It ended
``SIGNOFF PASS`` on ``reelfoot_hqs_eco`` under the release bars and
``SIGNOFF OPEN`` with only the register-port rows on ``reelfoot_hqs``. It
needed a second pass in the same clone, and is recorded in
``r21_release.rst``.

Run r22 was not a layout run. It is the first synthesis of release 2.0's
RTL, at 16 subscribers a class, with the cells by unit at 12 and 16 for the
specification's cell budget. Its area and cells are the synthesized standard
cells without the macros, and its slacks, which are estimates before any
layout, are given in its record, "r22: first synthesis at 16 subscribers a
class".

The mutants check with five draws on release 2.0's RTL and bench, the
earlier open survivors made again in that RTL, the bench phase added for
one survivor and the coverage holes of the same bench are recorded in
``m04_mutant_draws.rst``.

Runs r23 to r27 are release 2.0's layouts at 16 subscribers a class, on
a die of 189.108 x 134.190 um (r23, r24) and 189.324 x 134.190 um (r25 to
r27). r23 judged the outline and the held read registers and failed only
on the bench, r24 placed the RTL with quick status events on the same
outline (no sign-off run), and r25 and r26 had sign-off runs that were
stopped part-way with every check passing so far. Their slacks at each
stage are in "r23 and r24: the outline at 16 a class" and "r25 to r27:
closure of release 2.0". r27 is the record run, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of e5a648a, whose final DEF is
r26's byte for byte. It ended ``SIGNOFF PASS``.

Run r28 is the release run of 2.0, ``make signoff SIGNOFF_FLAGS=--release``
on a clean clone of f67acc8 with an empty build folder, in one pass. Its
final DEF is r26's and r27's byte for byte, and it ended ``SIGNOFF PASS``
under the release bars with every project check passing. It is recorded in
"r28: release run 2.0".

Runs r29 to r33 lay out release 2.1, whose subscriber rounds serve the
weights in two more cases, afresh on release 2.0's outline at a planned row
utilization of 0.77, on eight threads. r29 placed and routed the first form
of the change without a sign-off run. r30 and r31 were sign-off runs
stopped part-way when the RTL changed under them or after them, and r32,
the record run of c26933f, failed only the gate-level weights run, on a
bench phase that the next commit changed. r33 is the record run of
125b00a; its final DEF is r32's byte for byte. They are recorded in "r29 to
r33: layouts of the subscriber-round change", and the bench side in "b03:
the subscriber rounds against the weights".

Runs r34 to r40 lay out release 2.2, whose park counts and held classes
needed a larger outline, on eight threads. r34 tried release 2.1's height,
r35 the 12 um north channel that was kept, and r36 the outline derived for
the RTL after the review. r35's sign-off run, in a copy of the checkout
outside the project's folder, ran every check; its constraint audit ran
past its time-out, and its mutants and record checks failed. r37 to r39
were sign-off runs stopped part-way: r37 on an electrical failure that the
post-route repair then took on, r38 and r39 when the sign-off's patience
and then the bench changed. r40 is the record run of 01d5cce on the layout
of r37 with one repair buffer. Runs r34 to r36 and r38 to r40 give the
figures of their own sign-off reports where they reached them; r36's and
r37's figures are the flow's. They are recorded in "r34 to r40: layouts of
release 2.2", and the bench side in "b04: subscriber rounds of release
2.2".

Runs r41 to r44 lay out release 2.3 on release 2.2's outline, each with
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone and an empty build
folder, on eight threads. r41 (1a91bbc) and r42 (c0b7d12) were stopped
part-way: r41 when the sign-off's bench failed two runs in Verilator and the
routed floorplan check read 0.794 of the rows, r42 when the floorplan check
read 0.781 and the scan trace failed on a pair of inverters in test_mode.
The kernel ended r43's sign-off command for lack of memory after 21
checks had passed, beside a separate mutants check; its figures are those
of its finished checks, and its area was not reported. r44 ran the
sign-off of 2bd43fe on a copy of r43's build folder. They are recorded
in "r41 to r43: layouts of release 2.3", and the bench side in "b05: held
classes and committed work of release 2.3".
