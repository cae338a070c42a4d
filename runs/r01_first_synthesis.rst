.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst : first full-size synthesis and placement
.. ----------------------------------------------------------------------------

=========================================
r01: first full-size synthesis, 16 a class
=========================================

The first complete RTL (commit ``12bf425``, ``SUBSCRIBERS_PER_CLASS`` 16)
was taken through synthesis, floorplan, power grid, scan swap, global
placement, scan stitching and detailed placement with ``make all`` at four
threads. Timing is by ideal clocks at SS with 5% derates, 30 ps
uncertainty, scan flip-flops and the clock gates in place.

The synthesis log reads::

    70707 cells, 11117 of them registers, area 16361.2; the clock of 1250 ps
    is missed by 23 ps, by an estimate of the layout

and the detailed placement log::

    Utilization: 53.4%
    worst slack max 40.76
    worst slack min -5.46
    tns max 0.00

The worst setup path runs from the in-flight list's subscriber field into
the sweeper's request register in ``hqs_bank_arb`` (+40 ps), through 25
cells of compare and select logic. The parent pipeline's G5 refill (+61 ps),
the selection tree's block register (+74 ps) and the subscriber pipeline's
G4 and G5 adders (+77 ps) follow. Hold at -5.5 ps is before any hold repair.
The estimate's 23 ps miss lies on ``rst_n`` into the register port's
synchronizer, a path bounded by ``set_max_delay``, which has over 1 ns to
spare at placement.

The counts by unit, from the synthesis of the RTL engineer's check, show
where the cells go. The selection tree's four bitmaps of 1,024 bits cost
about six cells a bit (flip-flop, synchronous reset and hold multiplexer),
which puts the selection tree near 42,000 cells against the 20,000 planned.

==========================  =======
Unit                        Cells
==========================  =======
class bitmaps (64)          28,096
``hqs_select`` rest          8,279
``hqs_parent_pipe``         16,754
``hqs_sub_pipe``             8,157
top (group read, glue)       5,969
``hqs_bank_arb``             3,192
``hqs_csr``                    523
``hqs_event_in``               439
==========================  =======

Decision
========

The planned size is about 50,000 cells. The same commit and flow, run in a
scratch copy with ``SUBSCRIBERS_PER_CLASS`` 12, gave 61,997 cells at
synthesis and 65,554 logic cells at placement, against 70,707 and 74,692
here, so 12 comes nearest the plan and is taken (run r02). Both are above 50,000, because the bitmaps
and the parent pipeline's flip-flops cost more than the plan's estimate. No
function was cut or added for the size.
