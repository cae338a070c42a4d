.. ----------------------------------------------------------------------------
.. release_1.0.rst : release note of reelfoot_hqs 1.0
.. ----------------------------------------------------------------------------

==========================
Reelfoot-HQS release 1.0
==========================

Release 1.0 of ``reelfoot_hqs`` is commit bf4ff82, tagged ``v1.0``. The
release run r12, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a
clean clone of that commit, ended ``SIGNOFF PASS`` under the release bars, and
every project check passed. The commits after bf4ff82 change only
documents, run records and one column name of the gate report, none of
which the sign-off run reads.

1. Contents
===========

The release holds the RTL of the block at 12 subscribers a class (768
subscriber queues), its reference model and testbench, the constraints of
modes ``func`` and ``shift``, the flow from synthesis to GDS with the
post-route repair, the sign-off configuration, the specification, the
interface and integration notes, and the run records. The hand-off set is
built from a clean checkout with ``make handoff``, as listed below, and is
not part of the repository.

=====================================  ================================================
File in ``build/flow/handoff``         Contents
=====================================  ================================================
``reelfoot_hqs.gds``                   routed layout with fill
``reelfoot_hqs.def``                   routed layout
``reelfoot_hqs.v``                     final netlist
``reelfoot_hqs.spef``                  extracted parasitics
``reelfoot_hqs_func.sdc``              constraints of mode ``func``
``reelfoot_hqs_shift.sdc``             constraints of mode ``shift``
``reelfoot_hqs.lef``                   abstract with the M9 supply pins
``reelfoot_hqs_MODE_CORNER.lib``       timing views for ``func`` and ``shift`` at
                                       SS, TT and FF
=====================================  ================================================

``make handoff views-check`` on the release clone built the set and found
every view figure within 3 ps of the flat block (run r12, 50 s at eight threads).

2. Figures
==========

The figures of the release run are listed below. Those that involve the
SRAMs rest on their typical-only abstract views and are estimates.

============================================  ====================================
Figure                                        Release run r12
============================================  ====================================
sustained grant rate, bench ``workload``      400 M grants/s
setup slack at SS, mode ``func``              +52.7 ps
setup slack at SS, mode ``shift``             +935 ps
hold slack at FF, both modes                  +14.2 ps
cells outside the approved list               0 at 13 checkpoints
SLVT share of logic instances                 3.3%
idle to full-load standard-cell power         11.78%
static IR drop, VDD and VSS                   1.68% and 1.57%
die area                                      32,662 um2
cells, synthesized and placed                 65,526 and 73,097
line and branch coverage                      99.8% and 98.5%
mutants caught, default draw                  28 of 30, and 19 of 20 in control logic
DRC and router violations                     0
============================================  ====================================

3. Open items
=============

None of the following is a sign-off item:

* mutants survive within the bars in the three draws that were run (3, 7
  and 8 of 50). The gate mutants change no output, the register decode
  gate changes only the register port's timing within its bound, and nine
  others have no test yet (run m01);
* the SRAMs' timing, power and IR figures are estimates from typical-only
  views;
* the DRC deck ran on 141 of the die's 345 windows over three draws (run
  r11);
* the timing views carry the block's 5% derates in their output and clock
  arcs, so a chip must set the derate of the block instance to 1.0
  (integration notes, section 4.2).
