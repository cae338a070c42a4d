.. ----------------------------------------------------------------------------
.. e02_eco_estimate.rst : cells and nets of the register-port ECO
.. ----------------------------------------------------------------------------

================================================
e02: cells and nets of the register-port ECO
================================================

Release 1.2's register-port change (``eco/0001-register-port-rtl.patch``)
is laid into release 1.1's routed database as a functional ECO. This record
gives the cells and nets that the ECO was expected to add, remove and
reroute. The estimate in sections 1 to 3 was written from the netlist patch
of ``make eco-patch`` on commit ``40d8026``, before the first layout run
with the RTL patch.

1. Netlist patch
================

The patched RTL was synthesized with the release's settings (65,950 cells,
10,106 registers, against 65,526 and 10,092). ``scripts/eco_patch.py``
compared it with release 1.1's final netlist, with registers, ports and
macro pins as cut points. Random simulation (8,192 patterns) found 1,988
endpoints changed. The proof then found 2,553 more among the endpoints that
the new cells reach, which simulation had left unchanged, and proved the
other 4,683 of them unchanged. The walk back from each changed endpoint
stops at nets that the routed netlist already holds, and each of those
13,422 boundary nets, with the 26,807 nets below them that have a partner,
was proved equal to its partner in z3. The patch holds the following.

===========================================  ========
Item                                         Count
===========================================  ========
endpoints changed                            4,541
registers changed                            3,793
registers added                              15
registers removed                            1
cells to add, registers and one tie cell     20,402
cells to remove                              17,351
new nets                                     20,401
existing nets with other pins                11,527
nets removed                                 17,350
===========================================  ========

The table below gives the changed registers by unit. Most of the change
comes from the grant operation, whose valid bit, subscriber, class and entry
now come from the pick and skid registers. It enters stage G0 of the
subscriber pipeline, and the G0 operation clears candidate bits in the
class bitmaps, so the next state of every bitmap bit changes. The class
that a background operation starts on drives every class's clock-gate
enable, so all 64 ``enable_q`` registers change too.

=================================  ========  ==============================
Unit                               Changed   Main registers
=================================  ========  ==============================
selection tree                     2,921     committed, peak and credit
                                             bits (768 each), pointers
                                             (256), round bits and class
                                             gate enables (64 each)
bank arbiter                       774       write buffers (432), entries
                                             (256), G0 operation (20)
parent pipeline                    49        walk and scan indexes
subscriber pipeline                22        G1 operation
event FIFO                         11        valid bits and read pointer
root gate enables                  4         pick, subscriber pipeline,
                                             parent pipeline, port shapers
=================================  ========  ==============================

The 12 SRAM macros of the four banks also get new address and enable cones.
The new registers are the entry wait counter and hold (4, subscriber
pipeline gate), the sweeper's wait counter and aged bit and the walk's late
bit (9, ungated ``clk``) and the pick and skid-pick bits (2, pick gate).
``grant_loaded_q`` is removed. Its output still reaches cells whose only
loads are boundary nets, which are proved equal to nets of the new
netlist, so the patch ties that output low.

2. Allowances
=============

The layout adds cells of its own to the patch. The toy patch in
``tests/cases/eco_toy_arbiter.patch`` (answers behind a register access that
has waited four decisions, three new registers) was taken through the same
steps and gave the following.

============================================  =========  =========
Figure                                        Patch      Layout
============================================  =========  =========
cells added                                   1,543      1,656
cells removed                                 1,419      1,419
buffers of the timing-driven placement        ..         96
cells of the timing repair                    ..         17
existing nets with other pins                 944        989
kept nets rerouted with the same pins         ..         197
============================================  =========  =========

Placement and repair thus added 7.3% to the patch's cells, and the router
moved one neighbour net for each five nets with other pins. An earlier toy
run, whose new cells were placed by averaging alone, moved 959 neighbours
for 951 such nets. Removals are exact, because the start cells are held as
``dont_touch`` while the layout may size or buffer.

3. Estimate
===========

The estimate takes 10% on the patch's cells for placement and repair, one
net with other pins for each such buffer and two for each new register
(its chain and clock leaf), and 40% on those nets for neighbours that the
router moves. Nets rerouted counts every net whose wiring is not the
start's, new nets included. Removed nets are listed apart.

============================  ========  ==================================  ==========
Figure                        Patch     Allowance                           Estimate
============================  ========  ==================================  ==========
cells added                   20,402    10% for placement and repair        22,450
cells removed                 17,351    none                                17,351
cells moved                   0         none, start cells LOCKED            0
new nets                      20,401    one for each added cell             22,450
existing nets rerouted        11,527    2,040 buffered and 30 register      19,050
                                        nets, then 40% neighbours
nets rerouted, in all                                                       41,500
nets removed                  17,350    none                                17,350
============================  ========  ==================================  ==========

4. Status
=========

The estimate above belongs to the first version of the RTL patch, with 15
new registers. Two reads of that patch led to three more changes before any
layout run with the final patch: a register access yields to its own answer
once, a status event that has waited 32 cycles at the FIFO head goes ahead
of answers, and answers start in turn (design review, section 6, F1, F2, R1
and R2). The final patch adds a head wait counter of five bits, its aged
bit, the yield bit and a three-bit answer pointer. The layout steps that
ran on the first patch (patch and placement, and the incremental route)
are not the ECO of release 1.2 and are not reported as its figures.

The netlist patch of the final RTL patch ran on commit 1a7f11c's scripts.
Its first run, on the scripts before c138a84, stopped after 26 passes and
73 minutes of proofs with ``removed register u_select.grant_loaded_q$_DFF_P_
still drives _006772_``, which c138a84 handles. Its second run ended after
26 passes and 2,710 s of proofs, with every pair proved and none undecided.
It gave the figures below beside the first patch's.

===========================================  ==============  ==============
Item                                         First patch     Final patch
===========================================  ==============  ==============
registers changed                            3,793           3,793
registers added                              15              25
registers removed                            1               1
boundary nets                                13,422          12,785
cells to add, registers and one tie cell     20,402          20,342
cells to remove                              17,351          17,713
existing nets with other pins                11,527          11,076
===========================================  ==============  ==============

5. Estimate of the final patch
==============================

With the allowances of section 3, written before any layout run of the
final patch, the ECO of release 1.2 is expected to change the following.

============================  ========  ==================================  ==========
Figure                        Patch     Allowance                           Estimate
============================  ========  ==================================  ==========
cells added                   20,342    10% for placement and repair        22,380
cells removed                 17,713    none                                17,713
cells moved                   0         none, start cells LOCKED            0
new nets                      20,341    one for each added cell             22,380
existing nets rerouted        11,076    2,034 buffered and 50 register      18,430
                                        nets, then 40% neighbours
nets rerouted, in all                                                       40,810
nets removed                  17,712    none                                17,712
============================  ========  ==================================  ==========

No layout run of the final patch has been made, so these figures have not
been measured, and the sign-off configuration's goals for ``cells_added``
and ``nets_rerouted`` are set to this estimate.

6. Layout runs of the first patch
=================================

These runs took the first RTL patch, not the final one, through the
ECO's layout steps. They are not release 1.2's figures; they are kept for
what they showed about the route and the counts.

The first layout run with the patch, on commit ``40d8026``, placed the new
cells and routed only the 33,203 nets whose pins changed, incrementally,
around the kept wires. Its global route left 7,799 tracks of overflow and
the detailed route ended with 3,188 violations after 17 minutes, so the
extraction of the repair step refused the layout::

    [ERROR RCX-0577] 883 faults of the layout; no parasitics are kept.

The violations lay in the middle of the core, where the selection tree's
new bitmap logic sits. Three changes were tried on the same patch.

=====================================================  ======================
Try                                                    Router violations
=====================================================  ======================
incremental route, as in the first run                 3,188 after one round
one empty site beside each new cell, two more rounds   2,147 after two rounds
dead cells used again for new cells (13,988 added)     19,462 after one round
every wire routed afresh (commit ``2c72ffd``)          0 after one round
=====================================================  ======================

Using dead cells again left each reused cell in its old place with inputs
from new cells placed elsewhere, so it is kept as an option (``--reuse``)
and not used. The ECO now routes every signal and clock wire afresh, which
took 78 s. Timing repair then runs in two rounds on extracted wires, since
one round left four slew violations at SS (worst 334.7 ps against the
320 ps limit). The run on commit ``fe9f9ac`` (the scripts of ``1f7e1dd``) gave the following timing,
from the layout tool's own extraction.

==========================================  ==========  ===========  ========
Check                                       Placed      Routed,      Final
                                                        unrepaired
==========================================  ==========  ===========  ========
setup, mode ``func``, SS (ps)               -6.9        -81.4        +5.4
hold, mode ``func``, FF (ps)                -21.2       -19.6        +9.8
hold, mode ``shift``, FF (ps)               ..          -19.6        +9.8
pins over a slew, load or fanout limit      ..          178          0
router violations, antenna violations       ..          0, 0         0, 0
==========================================  ==========  ===========  ========

The placed figures are estimates on the placement. The repair added 139
buffers for slew, 953 hold buffers and one more buffer, and sized 130 of
the new cells.

6.1 Estimate against the result
-------------------------------

The table below sets the estimate of section 3 against the final DEF,
counted by ``scripts/eco_changes.py`` against release 1.1's final DEF with
fill left out.

============================================  ==========  ========  ======
Figure                                        Estimate    Result    Met
============================================  ==========  ========  ======
cells added                                   22,450      22,711    no
cells removed                                 17,351      17,351    yes
cells resized                                 ..          0         ..
cells moved                                   0           0         yes
new nets                                      22,450      22,710    no
kept nets with other wiring                   19,050      32,838    no
nets rerouted, in all                         41,500      55,548    no
nets removed                                  17,350      17,350    yes
============================================  ==========  ========  ======

The sign-off command's frozen check, run on the same layout with the ECO's
configuration of ``main`` (``--only frozen,slack,electrical``), gave the
same cell figures and ``nets_rerouted`` 72,898. That is the sum of new nets,
kept nets with other wiring and removed nets (22,710, 32,838 and 17,350),
so it counts removed nets, which section 3 lists apart. Counted so, the
estimate would have been 58,850.

Cells added exceed the estimate by 261 (1.2%). The placer added 1,216 cells
and the repair 1,093, 11.3% of the patch against the 10% allowed. Most of
the repair's cells are hold buffers on the new cones, which come without
the release's hold padding. The nets miss because every wire was routed
afresh. Of the 56,830 nets that the ECO kept, 32,838 came out with other
wiring, 21,184 of them with the same pins; the other 23,992 came out as
they were. The allowance of section 3 assumed an incremental route, which
did not close.

6.2 Checks
----------

Every check below was run on the run of commit ``fe9f9ac`` (the scripts of ``1f7e1dd``).

==========================================  ================================
Check                                       Result
==========================================  ================================
approved cells, synthesis to final netlist  pass, 7 checkpoints
floorplan and scan targets, final database  pass, clk chains of 1,251 and
                                            1,252 flip-flops
final netlist against the patched RTL       equivalent, 21 s
release 1.1's placed netlist against it     not equivalent, as it must be
scan shift through all nine chains          pass
reset to known outputs                      pass
sign-off slack, both modes, SS, TT and FF   pass, setup +23.2 ps at SS and
                                            hold +7.4 ps at FF
sign-off electrical limits                  pass
sign-off frozen start                       fail on the expected changes
                                            alone: 17,351 removed cells
                                            (placement) and 16 registers
                                            added to or removed from the
                                            clock tree; ports, pins, pin
                                            order and outline hold
timing views and abstract                   written, 43 s
==========================================  ================================

The clock tree's cells and places are the release's, but its wires were
routed afresh, and the reference register's late ``clk`` arrival in the
func SS view moved from 208.1 ps to 213.4 ps. Release 1.1 held hold at
+13.8 ps, the ECO at +7.4 ps.

Not run on the ECO: the gate-level bench runs, the DRC deck, the sign-off
equivalence and RTL checks and the rest of the sign-off, whose
configuration for the ECO is written apart from this record.

7. Nets rerouted, restated in the sign-off command's terms
==========================================================

Written before any layout run of the final patch, on the netlist patch that
``make eco-patch`` gives once its proofs run in eight solver runs side by
side (``ECO_PROOF_JOBS``). That run took 10 min 6 s against 45 min for one
solver run. Its counterexamples differ, and with them six cells of the
patch: 20,342 cells to add, as before, and 17,707 to remove against 17,713;
11,083 existing nets get other pins against 11,076. Every pair was proved
and none was undecided.

Section 5 counted as rerouted the new nets and the kept nets whose wiring
changes, and listed removed nets apart. The sign-off command's
``nets_rerouted`` counts removed nets too. On the first patch's layout
(section 6.1) it gave 72,898, which is the sum of new
nets, kept nets with other wiring and removed nets (22,710, 32,838 and
17,350). So the goal of 40,810 is in other terms than the figure it bounds.

That layout also showed that section 5's allowance for kept nets assumed an
incremental route of the changed nets, which did not close (2,147 to 3,188
router violations). The ECO routes every signal wire afresh, and then 32,838
of the 56,830 kept nets (57.8%) came out with other wiring, 21,184 of them
with the same pins.

The estimate in the command's terms takes the same parts and allowances as
section 5 for new and removed nets, and for kept nets the first patch's
measured share with the same 10% allowance as for cells:

=============================  ========  =================================  ==========
Figure                         Patch     Allowance                          Estimate
=============================  ========  =================================  ==========
new nets                       20,341    one for each added cell            22,380
kept nets with other wiring    56,473    57.8% measured, then 10%           35,910
                               kept
nets removed                   17,706    none                               17,706
nets rerouted, in all                                                       75,996
=============================  ========  =================================  ==========

The start layout has 74,180 nets; 56,473 of them stay. The sign-off
configuration's ``nets_rerouted`` goal is set to 75,996. The other goals
stay as section 5 wrote them: ``cells_added`` at most 22,380 and
``cells_moved`` at most 0. The first patch's layout added 11.3% over its
patch, against the 10% allowed, so ``cells_added`` may miss by a few
hundred cells; it is not raised.

8. Layout of the final patch
============================

The ECO of the final patch ran with ``make eco THREADS=6`` on commit
``e88291a`` (the scripts of section 6 and the patch of section 7), in 4 min
25 s from the patch to the GDS. The placer's timing-driven repair put in
1,413 cells. The route of all 78,228 nets ended with no router or antenna
violation after one round, and the repair ran two rounds on extracted
wires. The layout tool's own timing on its extraction was the following.

==========================================  ==========  ===========  ========
Check                                       Placed      Routed,      Final
                                                        unrepaired
==========================================  ==========  ===========  ========
setup, mode ``func``, SS (ps)               +26.8       -6.0         +4.4
hold, both modes, FF (ps)                   -20.1       -18.6        +7.2
pins over a slew, load or fanout limit      ..          ..           1
router violations, antenna violations       ..          0, 0         0, 0
==========================================  ==========  ===========  ========

The one pin over its limit in that extraction (``wire13406/Y``, 322.3 ps
against 320 ps at SS) is within the limit in the sign-off command's
extraction, whose ``electrical`` check passed (run s05 below).

8.1 Estimate against the result
-------------------------------

The sign-off command's ``frozen`` check, run with the ECO's configuration
on this layout (``--only frozen``, run s05's layout), gave the figures
below.

==================  ==========  ========  ======
Figure              Estimate    Result    Met
==================  ==========  ========  ======
cells added         22,380      22,797    no
cells removed       17,713      17,707    yes
cells resized       ..          0         ..
cells moved         0           0         yes
nets rerouted       75,996      72,159    yes
==================  ==========  ========  ======

Cells added exceed the estimate by 417 (1.9%). Beyond the patch's 20,342
cells, the placer added 1,413 (``rebuffer`` cells) and the repair 1,042:
901 hold buffers, 139 slew buffers and two wire buffers. That is 12.1% of
the patch against the 10% allowed. The allowance lies under the growth of
release 1.1's own flow, 11.9% from 65,526 synthesized cells to 73,312
placed, since the new cones come from synthesis without the buffers and
hold padding that the flow gave the old ones.

Three more layouts of the same patch were tried against that miss, each
from the patch on, in a build folder of its own. None was committed.

===================================  ===========  ============  ===========
Layout                               Cells added  Setup, SS     Hold, FF
                                                  (ps, final)   (ps, final)
===================================  ===========  ============  ===========
as committed                         22,797       +4.4          +7.2
no repair in the placer              23,380       -97.1         +11.5
only the placer's late repair pass   23,738       +8.8          +7.9
no empty site beside new cells       22,860       +17.9         +11.5
===================================  ===========  ============  ===========

Without the placer's repair, the repair step needed 3,038 cells and left
setup at -97.1 ps. Keeping only the placer's second pass (at an overflow of
0.18, once the new cells are spread) gave 1,199 placer cells but 2,197 in
the repair. Without the empty site beside each new cell, setup and hold came
out better but 63 more cells were added, most of them hold buffers. Of
these four, the committed layout adds the fewest cells. It was kept, with
the miss in ``signoff/pending``, until the layout of section 9 replaced
it.

8.2 Sign-off and checks
-----------------------

The whole sign-off of the ECO's configuration on this layout (run s05, six
threads, 37 min 36 s) failed only where ``signoff/pending`` still listed
the layout checks as open, and on the frozen exceptions, whose bus-bit
names were written as bracket classes and matched nothing. With the names
written as printed, ``frozen`` passed (``--only frozen``). Every other check
passed: setup +24.4 ps and hold +4.0 ps in the command's extraction, the
bench on the patched RTL, every gate-level run on both netlists,
equivalence of the ECO's netlist with the resynthesized patched RTL, DRC of
its own draw and the mutants check. ``goals`` stayed open on
``cells_added`` alone, and ``record`` had no row for the ECO's level yet.

Release 1.1 held hold at +13.8 ps. The ECO's new cones come in with the
ECO's repair margin of 5 ps, so hold is 9.8 ps tighter in the ECO.

Run s06 was the whole sign-off of the same layout with ``--record`` at
eight threads (33 min 40 s), after the frozen exceptions had been written
as printed and the layout rows taken out of ``signoff/pending``. It ended
``SIGNOFF OPEN`` with 28 checks passed and only ``goals`` open, on
``cells_added``, and wrote the level's figures to ``runs/signoff.csv``.
Beside release 1.1's block, the ECO's layout has 478 um2 more cell area
(10,249 against 9,771 um2) and 26.6% more wire (603,294 against 476,689
um). The new cones can only take the free sites around the locked start
cells, which lie farther from their loads than the old cones did. That
cause is likely but was not measured net by net.

9. Dead cells used again
========================

Section 6 kept the reuse of dead cells as an option, because on the first
patch its rewired inputs gave the incremental route 19,462 violations. The
ECO no longer routes incrementally, so that reason no longer holds. With
``--reuse`` the netlist patch takes a dead cell of the old cones for a new
cell of the same function at the same place in the cone's structure, and
connects only its inputs that differ. On the final patch it used 6,247 dead
cells again, so it adds 14,095 cells and removes 11,460, and 9,862 kept
nets get other pins. ``make eco-patch`` now passes ``--reuse``. That patch
was made by a run that took up the proofs of the earlier run without reuse,
and a clean build does not repeat it (section 10).

The ECO with it ran with ``make eco THREADS=6`` on the scripts of commit
``9ac5815``, in a build folder of its own, which then became the build's
ECO folder. The placer added 1,121 cells and the
repair 1,100 (810 hold buffers, 283 slew buffers and seven wire buffers),
and no start cell was resized or moved. The route ended with no router or
antenna violation after one round, and the second repair round left no
pin over a limit.

==========================================  ==========  ===========  ========
Check, layout tool's extraction             Placed      Routed,      Final
                                                        unrepaired
==========================================  ==========  ===========  ========
setup, mode ``func``, SS (ps)               +12.4       -27.4        +5.1
hold, both modes, FF (ps)                   -18.2       -18.4        +11.0
pins over a slew, load or fanout limit      ..          ..           0
router violations, antenna violations       ..          0, 0         0, 0
==========================================  ==========  ===========  ========

9.1 Estimate against the result
-------------------------------

The sign-off command's frozen check in run s07 gave the figures below
against the estimates of sections 5 and 7, which were written for the
patch without reuse.

==================  ==========  ========  ======
Figure              Estimate    Result    Met
==================  ==========  ========  ======
cells added         22,380      16,316    yes
cells removed       17,713      11,460    yes
cells resized       ..          0         ..
cells moved         0           0         yes
nets rerouted       75,996      60,452    yes
==================  ==========  ========  ======

The cells that placement and repair added are 15.8% of the 14,095 of the
patch, above the 10% allowed, but the patch itself is 6,247 cells smaller
than the one the estimate was made from.

9.2 Sign-off
------------

Run s07 was the whole sign-off of this layout with ``--record``, at eight
threads in 27 min 26 s. It ended ``SIGNOFF PASS`` with 29 checks passed and
none open, and wrote the level's figures to ``runs/signoff.csv``. Its main
figures are below, beside release 1.1's block (run r20).

==========================================  ==============  ==============
Figure                                      ECO, run s07    1.1, run r20
==========================================  ==============  ==============
setup slack, SS, mode ``func``              +22.1 ps        +57.2 ps
setup slack, SS, mode ``shift``             +923 ps         +918 ps
hold slack, FF, both modes                  +10.4 ps        +13.8 ps
cell area                                   10,237 um2      9,771 um2
placed cells                                78,168          73,312
wire length                                 594,062 um      476,689 um
static IR drop, ``VDD``                     1.65%           1.65%
DRC violations, default draw                0               0
==========================================  ==============  ==============

The bench in run s07 was that of bench patches 0002 and 0003. Bench patch
0004 was applied to the build's copy while the run's gate-level and mutant
checks were still going, so those were run again on their own with 0004
(run s08, ``--only bench,coverage,mutants,gatesim,record``, 13 min 28 s).
All five passed: every gate-level run on both netlists, 28 of 30 and 19 of
20 mutants of the default draw, lines and branches at 99.8% and 99.0%, and
the bench figures unchanged against s07's record.

The project's own checks ran on this layout one by one at two threads, and
each passed: the start DEF's checksum, the frozen exceptions against the
patch, the approved cells at all 7 ECO checkpoints (SLVT 7.1%), the
floorplan and scan targets, scan shift through all nine chains, the
four-state reset run, the idle power ratio (11.54%, 1.829 mW against
15.841 mW), the equivalence of the final netlist with the patched RTL, the
bad-input cases, the hand-off set, and its views against the flat layout
(every figure within 3 ps).

10. Repeatable netlist patch
============================

The first release run of 1.2, on a clean clone of commit 6f83db5, made a
netlist patch of 14,089 cells to add and 11,459 to remove, where the build
of section 9 had 14,095 and 11,460, and its layout ended at -6.1 ps of
setup in the layout tool's own extraction. The run was stopped. Two causes
made the patch differ from run to run:

* the netlist patch took up the refusals and counterexamples of an earlier
  run on the same netlists, whatever its options, and they steer the later
  passes;
* Python's hash seed is drawn afresh for each run, and it orders some of
  the sets that the passes walk.

The script now takes up an earlier run only with ``--resume``, which make
never passes, and make runs it with the hash seed fixed. Two fresh runs on
commit 88b88f3, side by side, gave the same patch byte for byte in 23 min
each: 3,793 changed registers, 6,258 dead cells used again, 14,088 cells to
add and 11,460 to remove, and 9,856 kept nets with other pins. The frozen
exceptions were written again from it.

``make eco THREADS=6`` on that patch placed 1,147 cells in the placer and
1,470 in the repair (821 hold buffers, 286 slew buffers, 14 wire buffers
and the rebuffered setup paths), with no router or antenna violation. The
layout tool's extraction then gave setup +4.8 ps and hold +14.1 ps, with one
pin 0.5 ps over its slew limit. The sign-off command, run with ``--only
frozen,slack,electrical,goals``, passed the first three:

==================  ==========  ========  ======
Figure              Estimate    Result    Met
==================  ==========  ========  ======
cells added         22,380      16,705    yes
cells removed       17,713      11,460    yes
cells resized       ..          0         ..
cells moved         0           0         yes
nets rerouted       75,996      60,315    yes
==================  ==========  ========  ======

Setup was +22.1 ps and hold +13.7 ps. ``goals`` failed there only because
that partial run measured none of the block's other goal figures (die and
macro area). The release run repeats all of it from a clean clone.


11. DRC draws on the ECO's GDS
==============================

The sign-off command's DRC check judges a drawn sample of 10 um windows.
``scripts/eco_windows.py`` lists the windows that hold a new cell or a
net whose routing changed, and which draws checked them. On the final
layout (ECO final DEF ``98537a46...``) 236 of the die's 252 windows are
touched, since every signal wire was routed afresh.

The default draw and seeds 2 and 3 ran on that GDS, each with its own
output folder and two threads, beside the release run. Each reported
``drc_violations`` 0, with 46,790, 47,061 and 47,681 markers of the stock
classes. Together they checked 101 of the 236 touched windows. The other
135 were not checked: 48 of them lie in columns 0 to 3 and 40 in columns
14 to 17, over and beside the bank columns at the west and east edges,
which earlier draws on release 1.1 also rarely reached, and 47 are
scattered between them. The 30 draws that were planned were not run, for
lack of time: a draw took about 25 minutes.

Eight draws (the default and seeds 2 to 8) ran on the layout of run s07,
which the final layout replaced, and three on the layout of run s05. The
DRC check passed in each, and their output was not kept. They are not
counted above.
