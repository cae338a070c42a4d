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
