.. ----------------------------------------------------------------------------
.. release_1.2.rst : release note of reelfoot_hqs 1.2
.. ----------------------------------------------------------------------------

==========================
Reelfoot-HQS release 1.2
==========================

Release 1.2 of ``reelfoot_hqs`` is commit 88b88f3. It is release 1.1's
routed database with the register-port ECO laid into it, on the same die of
177.768 x 134.190 um, with the same pins, abstract and supply wiring. The
release run r21, ``make signoff SIGNOFF_FLAGS=--release`` on a
clean clone of that commit, rebuilt release 1.1's final DEF byte for byte,
ran the ECO on it and ended ``SIGNOFF PASS`` on the ECO's level
``reelfoot_hqs_eco`` under the release bars, with the project's own checks
all passing on the ECO's database. Release 1.1's block, signed off in the same
run, ended ``SIGNOFF OPEN`` with only its register-port rows open. The run
needed a second pass in the same clone, described in its record.

1. What release 1.1 did
=======================

The bank arbiter of release 1.1 ranked answer operations first among its
background requests (specification, section 5.2 as written for release
1.1). With every grant in bank 0, answers arriving after G6 and status
events queued for the bank, the answers took every free bank-0 edge that
the bank mask left, and a ``WEIGHT`` write to an idle bank-0 subscriber was
still not acknowledged after 1,000 ``reg_clk`` cycles, against the
interface's bound of 200 (section 5.1). The review of the ECO's plan found
four more cases in release 1.1 in which the arbiter starves a register
access, a status event or the sweeper:

* the entry reserve under full-rate grants (E1);
* a register access behind other subscribers' answers (E2);
* an access to the subscriber in the skid register while ``gnt_ready`` is
  low, which was acknowledged after about 258 ``reg_clk`` cycles (E3);
* the sweeper and the walk behind answers in a busy bank (E4).

The design review, section 6, gives each case with the bench phase that
fails on release 1.1.

2. Changes
==========

The RTL and bench of release 1.1 stay in ``rtl/`` and ``tb/``. Every change
is a patch in ``eco/``, which ``make`` applies to a copy:

* ``0001-register-port-rtl.patch`` changes the bank arbiter and the
  selection tree. Background requests are now served in the order aged
  sweeper or walk request, register access, aged status event, answers in
  turn, status event and sweeper, with the exceptions and waits of the
  specification's sections 5.2 to 5.5. Every pick starts its update at its
  own pick edge, the skid pick too (sections 3.3 and 4.1).
* ``0002`` to ``0004`` add bench phases to the ``events``, ``handshake``
  and ``onebank`` runs. No assertion was removed or loosened.

The layout change is a scripted ECO on release 1.1's routed database, in
four steps with a checkpoint each. The patched RTL is synthesized with the
release's settings, and the netlist patch copies the new cones of the 3,793
changed registers into the database, using 6,258 dead cells of the old
cones again. The new cells are placed around the locked start cells, every
signal wire is routed again, and timing is repaired on extracted wires.
Against the estimate written before the layout runs, the ECO added 16,705
cells (22,380 estimated), removed 11,460, moved none and rerouted 60,315
nets (75,996 in the sign-off command's terms). The 25 new registers are
scan flip-flops on the nearest leaves of their clock trees and in the
shortest scan chains.

The ports, pins, outline, abstract and supply wiring are release 1.1's. The
grant outputs change later, the scan chains changed length and inversion,
and the register access time is bounded again. The integration notes,
section 8, give the figures.

The cost of the new order is stated in the specification. With
``gnt_ready`` stalls of 1 to 9 cycles and four subscribers in bank 0, a
probe's grant rate fell from 138.6 to 111.1 M/s, because a skid pick now
passes G6 before its handshake (design review, F3). With answers 4 to 8
cycles late and every grant in bank 0, the entry wait cost 5.6% of the
grants (F5). Both loads lie outside the sustained-rate conditions, and the
bench's ``workload`` run keeps 400 M grants/s.

3. Figures
==========

The figures of the release run are listed below beside those of release
1.1's release run r17. Those that involve the SRAMs rest on their
typical-only abstract views and are estimates.

============================================  ======================  ======================
Figure                                        1.2, run r21            1.1, run r17
============================================  ======================  ======================
die area                                      23,855 um2              23,855 um2
sustained grant rate, bench ``workload``      400 M grants/s          400 M grants/s
register access, every grant in one bank      within 200 ``reg_clk``  over 1,000 ``reg_clk``
setup slack at SS, mode ``func``              +22.1 ps                +57.2 ps
setup slack at SS, mode ``shift``             +912 ps                 +918 ps
hold slack at FF, both modes                  +13.7 ps                +13.8 ps
cells outside the approved list               0 at 7 ECO checkpoints  0 at 13 checkpoints
SLVT share of logic instances                 8.8%                    4.0%
idle to full-load standard-cell power         11.60%                  11.20%
static IR drop, VDD and VSS                   1.65% and 1.10%         1.65% and 1.10%
cells, synthesized and placed                 65,415 and 78,557       65,526 and 73,312
cell area                                     10,276 um2              9,771 um2
wire length                                   596,424 um              476,689 um
line and branch coverage                      99.8% and 99.0%         99.8% and 98.5%
mutants caught, default draw                  28 of 30 and 19 of 20   28 of 30 and 19 of 20
DRC and router violations                     0                       0
============================================  ======================  ======================

The register access row of release 1.1 is the bench's ``onebank`` run on
release 1.1's RTL, which failed after release 1.1 was made (run r19).

4. Open items
=============

None of the following is a sign-off item of release 1.2:

* ``reelfoot_hqs``, release 1.1's block, keeps its register-port fault,
  with its ``onebank`` run, two gate-level runs, coverage, mutants and the
  record check's onebank grant rate in ``signoff/pending``;
* two survivors of the ECO's mutant draws have no test and no complete
  argument, seed 4 nos. 17 and 18 (the mutant record m03, section 3), and
  the argument for m02's seed 5 no. 103 is not complete;
* the DRC deck checked 101 of the 236 windows that the ECO touched, in
  three draws without a violation; the others, mostly over the bank
  columns, were not checked (ECO run record e02, section 11);
* the SRAMs' timing, power and IR figures are estimates from typical-only
  views;
* the read registers of the bucket and weight macros of banks 2 and 3
  stand beside the subscriber pipeline, as in release 1.1;
* the grant rate falls under ``gnt_ready`` stalls in one bank (F3) and
  with late answers (F5), as stated above.
