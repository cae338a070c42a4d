.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ----------------------------------------------------------------------------

==============================
Reelfoot-HQS integration notes
==============================

``reelfoot_hqs`` is delivered as one hardened block on ASAP7. These notes
give what a chip needs to place, supply, clock and time it. The figures are
from run r09, the last full sign-off run.

1. Hand-off set
===============

``make handoff`` builds the set listed below from a clean checkout.

==================================  ==========================================
File                                Contents
==================================  ==========================================
``final/reelfoot_hqs.gds``          layout with fill; the macros are abstract
``final/reelfoot_hqs.def``          routed layout
``final/reelfoot_hqs.v``            final netlist without fill cells
``final/reelfoot_hqs.spef``         parasitics, one set of RC rules
``final/reelfoot_hqs.sdc``          constraints of mode ``func`` as timed
``views/reelfoot_hqs.lef``          abstract, every used layer blocked
``views/reelfoot_hqs_slow.lib``     timing view at SS
``views/reelfoot_hqs_typical.lib``  timing view at TT
``views/reelfoot_hqs_fast.lib``     timing view at FF
==================================  ==========================================

The paths are under ``build/flow``. Each timing view is written in a session
of its own with only its corner loaded, and without the port drivers of the
block's own constraints. The views carry the block's clock tree in their
arcs. The SRAM arcs inside them rest on the macros' typical views and are
estimates.

2. Outline, pins and supplies
=============================

The die is 220.752 x 147.960 um. Signal pins are on M4 and M5 at the edges
given in the specification: queue-manager and grant ports, ``clk`` and
``rst_n`` on the north edge, ``port_ready`` at the north end of the east
edge, and the register port, scan, ``test_mode``, ``reg_clk`` and
``reg_rst_n`` on the south edge. Signals use M1 to M7 only. ``VDD`` and
``VSS`` are pins on the block's M9 straps, and the chip grid should join
them from above along their whole length.

The static drop inside the block was 1.69% (11.8 mV) with each supply fed
over all its M9 pins, so the chip's grid down to those pins may add at most
0.8% for the total to stay within the 2.5% limit.

3. Clocks and timing
====================

The table gives the mean clock arrival at the block's registers.

===========  ========  ========  ========
Clock        SS        TT        FF
===========  ========  ========  ========
``clk``      221 ps    166 ps    135 ps
``reg_clk``  86 ps     63 ps     50 ps
===========  ========  ========  ========

Every port has a buffer of its own beside its pin, and the port budgets are
met against the mean arrival above (500 ps for the north inputs, 560 ps for
the grant outputs, 680 ps for ``port_ready`` and 4.5 ns for the south
ports). Hold inside the block has at least 13.8 ps of slack at FF. A flat
chip analysis can read a few picoseconds less, so the chip's clock at the
block's pins should not arrive later than the block's own views assume.

4. Test and resets
==================

Scan runs with ``test_mode`` and ``scan_en`` high and both clocks at
100 MHz. Chains 0 to 7 (1,249 or 1,250 flip-flops) shift on ``clk`` from
``scan_in[7:0]`` to ``scan_out[7:0]``, and chain 8 (93 flip-flops) shifts on
``reg_clk`` from ``scan_in[8]`` to ``scan_out[8]``. Chains 0 and 8 invert
from input to output. ``scan_out`` is held low while ``test_mode`` is low.
``rst_n`` and ``reg_rst_n`` are asynchronous and need at least 70 ns and
40 ns low.
