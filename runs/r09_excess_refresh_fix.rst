.. ----------------------------------------------------------------------------
.. r09_excess_refresh_fix.rst : lost grant slots in excess mode, after freeze
.. ----------------------------------------------------------------------------

======================================
r09: refresh check in the pick's mode
======================================

A probe of the ``onebank`` run had four committed-eligible subscribers in
banks 0 and 1 and four excess-only subscribers in bank 0, each the only
candidate of its class and refreshed by the sweeper, with ports 5 to 7
shaped by peak rate alone. On the frozen RTL it lost one grant slot every
144 cycles on most seeds, against 400 M grants/s required with four
subscribers available in two banks::

    ERROR 55336.25 ns cycle 44269: no grant for 3 cycles while work was waiting

1. Diagnosis
============

At a lost slot the sweeper's group read finds subscriber 968 refreshable as
the only peak candidate of class 60. The class stage then picks port 7 in
excess mode and chooses class 60, and the sweeper still starts, because its
conflict check looked at the committed bits in excess mode and at the peak
bits in committed mode. A peak-only subscriber has no committed bit, so the
check never stopped the refresh. One cycle later the subscriber stage finds
class 60 with no unblocked candidate and loads nothing.

2. Fix
======

Commit 45cd856 makes the check take the bits of the pick's own mode, as
section 3.2 of the specification states. The change is one line in the
selection tree. Commit 4514111 adds the probe's traffic to the ``onebank``
run as a phase that checks every grant slot in four windows of 5,000
cycles. With the fix reverted that phase fails (69 errors, two windows at
394.72 M grants/s), and with the fix it passes.

3. Figures
==========

The table compares r07, on the frozen RTL, with r09, which was run with
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on c2b1621.

=====================================  ========  ========
Figure                                 r07       r09
=====================================  ========  ========
probe grant rate, seeds 1 to 20        394.7     400.000
                                       on 9
setup, func, SS (ps)                   +33.7     +28.2
hold, FF (ps)                          +9.9      +13.8
synthesized cells                      65,324    65,526
placed cells                           72,864    71,687
idle to full-load power (%)            11.24     11.31
mutants caught                         28 / 17   28 / 17
=====================================  ========  ========

The r07 power and mutant figures are those of the stronger bench of
a776a75. Both runs end ``SIGNOFF OPEN`` with only the shift-mode output
budgets open, and every project check passed in r09. The phase does not
catch the surviving mutant of the write-buffer mask (``held_valid``), which
needs a buffered write held on a class's only candidate.
