.. ----------------------------------------------------------------------------
.. r02_twelve_a_class.rst : placement at 12 subscribers a class
.. ----------------------------------------------------------------------------

==========================================
r02: placement at 12 subscribers a class
==========================================

With ``SUBSCRIBERS_PER_CLASS`` at 12 (commit ``623dc74``), with the refresh
hold-off that removed most lost grant slots and the event FIFO's head select
kept inside its array, ``make all`` ran at four threads from synthesis to
detailed placement, and ``make equivalence`` proved the placed netlist equal
to the RTL.

The synthesis log reads::

    62996 cells, 10096 of them registers, area 15492.0; the clock of 1250 ps
    is missed by 20 ps, by an estimate of the layout

The floorplan derived a core of 217.4 x 145.0 um (ratio 1.50) from 8,888 um2
of standard cells, counted with scan flip-flops, and 7,490.6 um2 of macros at
52%. The placement log reads::

    Utilization: 53.3%
    worst slack max 46.84
    worst slack min -5.38
    tns max 0.00

The worst setup path now ends in the parent pipeline's G5 cap compare
(+46.8 ps), followed by its G3 elapsed-time registers (+81 to +88 ps). The
estimate's 20 ps miss at synthesis is again on ``rst_n`` into a
synchronizer, bounded by ``set_max_delay`` with over 900 ps to spare at
placement. Hold (-5.4 ps) is before any hold repair, which comes with the
clock tree.

Figures against r01 are listed below.

=============================  ==========  ==========
Figure                         r01 (16)    r02 (12)
=============================  ==========  ==========
cells at synthesis             70,707      62,996
registers                      11,117      10,096
logic cells at placement       74,692      66,432
instances with taps            78,018      69,668
standard-cell area (um2)       10,146      9,169
setup WNS at placement (ps)    +40.8       +46.8
SLVT share at placement        2.6%        2.9%
cells outside approved list    0           0
=============================  ==========  ==========

The placed count is 33% over the planned 50,000, with the parameter at the
bottom of its range. The bitmaps and the parent pipeline's flip-flops cost
more than the plan's estimate (run r01), and this is listed as a deviation
from the plan. The placed figure stays within the specification's ceiling.

Not run here: clock tree, hold repair, routing and the full sign-off.
