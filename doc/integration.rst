.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ----------------------------------------------------------------------------

==============================
Reelfoot-HQS integration notes
==============================

``reelfoot_hqs`` is delivered as one hardened block on ASAP7, with its own
clock trees for ``clk`` and ``reg_clk``, its scan chains and its M9 supply
straps. These notes give what a chip needs to place, supply, clock, time and
test it. The layout figures are from the final database of run r09
(commit c2b1621). The timing views and their comparison with the flat block
were made from that same database.

1. Hand-off set
===============

``make handoff`` builds the set from a clean checkout, through synthesis,
layout, extraction and fill, and copies it into ``build/flow/handoff``
together with the file ``SHA256SUMS``. Every file comes from the final routed
database and its extracted parasitics. None of it is committed. The files are
listed below.

=====================================  ==================================================
File                                   Contents
=====================================  ==================================================
``reelfoot_hqs.gds``                   routed layout with fill and the cell layouts
                                       merged in, the 14 macros as abstract cells
``reelfoot_hqs.def``                   routed layout
``reelfoot_hqs.v``                     final netlist without fill cells
``reelfoot_hqs.spef``                  extracted parasitics, one set of RC rules
``reelfoot_hqs_func.sdc``              constraints of mode ``func`` as the final stage
                                       timed them
``reelfoot_hqs_shift.sdc``             constraints of mode ``shift`` as the final stage
                                       timed them
``reelfoot_hqs.lef``                   abstract, every used layer blocked, pins and
                                       M9 supply pins
``reelfoot_hqs_func_slow.lib``         timing view, mode ``func``, SS
``reelfoot_hqs_func_typical.lib``      timing view, mode ``func``, TT
``reelfoot_hqs_func_fast.lib``         timing view, mode ``func``, FF
``reelfoot_hqs_shift_slow.lib``        timing view, mode ``shift``, SS
``reelfoot_hqs_shift_typical.lib``     timing view, mode ``shift``, TT
``reelfoot_hqs_shift_fast.lib``        timing view, mode ``shift``, FF
``*_reference.txt``                    for each view, the register that the port
                                       budgets count from and its early and late
                                       clock arrival
=====================================  ==================================================

The build folder keeps the same files under ``final/`` and ``views/``, where
the func constraints are named ``reelfoot_hqs.sdc``.

Each view is written in a session of its own, with only its corner loaded
and from the constraints of its mode, without the port drivers of the
block's own constraints. The func views leave the scan ports out, because
``scan_en``, ``test_mode`` and ``scan_in`` are held at 0 in that mode. The
shift views time the scan ports and the register port, with ``test_mode``
and both resets held high and the functional inputs held low, so scan
shift is timed with the shift views.

2. Outline, pins and supplies
=============================

2.1 Outline and pins
--------------------

The die is 220.752 x 147.960 um. Signal pins are 0.024 x 0.084 um shapes on
the die edge, on M5 at the north and south edges and on M4 at the east
edge. Signals inside the block use M1 to M7. The pins are placed as in the
table below, with the x or y of each pin's centre measured from the die's
lower left corner.

=======================  ======  =====  ==================
Pin                      Edge    Layer  Position (um)
=======================  ======  =====  ==================
``qm_length[13:0]``      north   M5     x 70.00 to 76.72
``qm_backlog``           north   M5     x 79.21
``qm_valid``             north   M5     x 81.80
``qm_subscriber[9:0]``   north   M5     x 84.11 to 90.16
``qm_ready``             north   M5     x 84.20
``gnt_valid``            north   M5     x 84.49
``gnt_ready``            north   M5     x 84.59
``gnt_committed``        north   M5     x 93.13
``gnt_subscriber[9:0]``  north   M5     x 100.14 to 106.09
``gnt_port[2:0]``        north   M5     x 104.94 to 108.40
``clk``                  north   M5     x 108.97
``rst_n``                north   M5     x 111.18
``port_ready[7:0]``      east    M4     y 139.88 to 140.56
``scan_in[8:0]``         south   M5     x 50.60 to 169.93
``csr_rdata[31:0]``      south   M5     x 79.60 to 84.30
``csr_req``              south   M5     x 82.38
``csr_ack``              south   M5     x 83.44
``csr_addr[15:0]``       south   M5     x 93.90 to 124.62
``csr_wdata[31:0]``      south   M5     x 95.72 to 124.52
``reg_clk``              south   M5     x 97.26
``csr_write``            south   M5     x 99.18
``test_mode``            south   M5     x 119.82
``reg_rst_n``            south   M5     x 119.92
``scan_out[8:0]``        south   M5     x 121.07 to 121.84
``scan_en``              south   M5     x 128.75
=======================  ======  =====  ==================

Bus pins are interleaved where their ranges overlap. The pin centres were
read from the final database of run r09.

The input pin loads in the SS func view are 0.6 to 1.1 fF for the data
inputs, with the exceptions listed below, and the outputs accept up to
92.2 fF and 320 ps of transition.

==============================  ============
Pin                             Load (fF)
==============================  ============
``port_ready[7:0]``             0.6 to 10.1
``test_mode``                   13.8
``reg_clk``                     4.2
``clk``                         2.4
``rst_n``, ``reg_rst_n``        2.2, 2.1
==============================  ============

2.2 Supplies
------------

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to
south over the whole core. M8 and M9 carry power only, so a chip grid can
join the straps from above along their whole length. The straps are listed
below.

=======  =====  =======  ==========  ==========================  ============
Net      Layer  Straps   Width (um)  x of first and last (um)    Pitch (um)
=======  =====  =======  ==========  ==========================  ============
``VDD``  M9     20       1.6         4.88 to 210.08              10.8
``VSS``  M9     21       1.6         2.28 to 218.28              10.8
=======  =====  =======  ==========  ==========================  ============

Every strap runs from y = 1.071 to 146.889 um.

2.3 Static IR drop
------------------

The static IR-drop limit is 2.5% per rail (17.5 mV at 0.7 V) at the cells,
and it covers the chip's grid down to the block's pins as well as the
block's own drop. The drop inside the block, with each rail fed over all
its M9 pins, is given below with the share left to the chip grid. The
analysis drew 47.5 mW in all. Its SRAM currents rest on the macro power
that the specification assumes (1.5 mW per 256x64, 1.0 mW per 256x32 and
0.9 mW per 64x64 macro), so the figures are estimates.

=======  ================  =============================  =========
Rail     Block drop        Left to the chip grid          Run
=======  ================  =============================  =========
``VDD``  1.69% (11.8 mV)   0.81% (5.7 mV)                 r09
``VSS``  1.57% (11.0 mV)   0.93% (6.5 mV)                 r09
=======  ================  =============================  =========

3. Clocks
=========

``clk`` runs at 800 MHz in mode ``func`` and ``reg_clk`` at 100 MHz. Both
run at 100 MHz in mode ``shift``. The two clocks are asynchronous to each
other. Each has its own tree inside the block, and the chip's tree should
end at the ``clk`` and ``reg_clk`` pins.

The table gives the clock arrival at the block's registers after a clock
edge at its pin, with no driver on the pin and the 5% derates of the block's
constraints. The mean is midway between early and late arrival over all
registers. The minimum and maximum include the macros' clock pins. The
reference is the register that the port budgets count from (section 4.1).
The views carry the minimum and maximum as their clock tree arcs.

===========  ======  ========  =======  =======  =================  =====
Clock        Corner  Mean      Minimum  Maximum  Reference          Run
                                                 (early / late)
===========  ======  ========  =======  =======  =================  =====
``clk``      SS      208.0 ps  182.1    271.1    191.05 / 224.95    r09
``clk``      TT      156.9 ps  137.1    211.3    144.67 / 169.20    r09
``clk``      FF      128.5 ps  110.6    178.1    118.32 / 138.72    r09
``reg_clk``  SS      61.9 ps   56.6     67.4     57.40 / 66.35      r09
``reg_clk``  TT      47.7 ps   43.3     51.9     44.33 / 51.06      r09
``reg_clk``  FF      39.7 ps   35.7     43.4     36.91 / 42.48      r09
===========  ======  ========  =======  =======  =================  =====

The block's own constraints drive the clock pins from a BUFx2 cell, which
adds its delay to every arrival. With it the sign-off command measured mean
arrivals of 221.4, 166.1 and 135.1 ps for ``clk`` and 85.9, 62.9 and
50.1 ps for ``reg_clk`` at SS, TT and FF in run r09. The views and the
figures in this document leave that driver out.

4. Port timing
==============

4.1 Budgets
-----------

Every input is registered at the boundary, except ``gnt_ready``, which
drives the grant register's hold enable, and every output comes from a
flip-flop. No timed port path passes through a macro. The budgets count
from the clock arrival at the reference register of each clock (section 3),
late for setup and early for hold. The minimum input and output delay is 0 for every
port. The budgets are listed below.

============================================  ===========  ==================
Ports                                         Clock        Budget
============================================  ===========  ==================
``qm_*`` inputs, ``gnt_ready``                ``clk``      500 ps input
``port_ready[7:0]``                           ``clk``      680 ps input
``qm_ready``, ``gnt_*`` outputs               ``clk``      560 ps output
``csr_*`` inputs and outputs                  ``reg_clk``  4.5 ns
``scan_in[7:0]``, ``scan_out[7:0]``,          ``clk``      4.5 ns, mode
``scan_en``                                                ``shift`` only
``scan_in[8]``, ``scan_out[8]``               ``reg_clk``  4.5 ns, mode
                                                           ``shift`` only
``rst_n``, ``reg_rst_n``                      async        1.25 ns at most
============================================  ===========  ==================

The functional outputs keep their 560 ps budget in mode ``shift``.

4.2 Using the views
-------------------

The views carry the block's derates (0.95 early and 1.05 late on cells and
wires, 0.90 and 1.10 on the macros) in every arc. A chip that times with the
views must therefore set the derate of the block's instance to 1.0 and keep
its own derates on its own cells and wires. The port checks and the
clock-to-output arcs include the block's clock tree, so the chip's clock
arrival at the block's clock pins is the only latency that the chip adds.

To apply the block's budgets at its pins, a chip moves them by the reference
arrivals in the view's ``_reference.txt`` file. An input delay is the budget
plus the late arrival for setup, and the minimum of 0 plus the early arrival
for hold. An output delay is the budget less the early arrival for setup,
and 0 less the late arrival for hold. The views give ``rst_n`` and
``reg_rst_n`` as setup checks against the clocks rather than as their
1.25 ns bound, and they were not compared with the flat block, so a chip
times the resets from its own reset tree against that bound.

4.3 Views against the flat block
--------------------------------

``make views-check`` times each view in a wrapper whose ports are the
view's pins, with the abstract as its cell, and the final netlist with its
parasitics in a second session, each mode and corner in sessions of their
own. Both sides read the same constraints of the mode, both drive the data
inputs from the BUFx2 cell of the block's constraints and leave the clock
pins undriven, and both load the outputs with 4 fF. The wrapper has no
register at the reference, so its slacks are moved by the reference
arrivals of the view. The check fails where any figure of a view is more
than 3 ps from the flat block's. In the flat block an output path and its
budget's reference register share part of the clock tree, and the
pessimism removed there (CRPR) is credited to the output's slack. A view
cannot carry that credit, so it is taken off the flat figure before the
comparison and listed on its own.

The table gives the figures of mode ``func`` in ps, view first and flat
block second. Slack is the worst over the group, and clock to output is
the latest and earliest change at an output after the clock edge at the
block's pin. CRPR is the flat block's credit on setup and hold slack.

===================  ======  ===============  =============  =========  ==============  ==============
Group                Corner  Setup slack      Hold slack     CRPR       Clock to        Clock to
                                                                        output, late    output, early
===================  ======  ===============  =============  =========  ==============  ==============
``qm_*`` in          SS      520.7 / 521.0    52.0 / 52.1    ..         ..              ..
``gnt_ready``        SS      260.6 / 261.0    68.4 / 68.4    ..         ..              ..
``port_ready``       SS      284.9 / 285.3    76.6 / 73.8    ..         ..              ..
``csr_*`` in         SS      5333.7 / 5333.8  47.5 / 47.4    ..         ..              ..
``qm_ready``         SS      403.7 / 412.0    148.0 / 156.1  8.0 / 7.9  447.3 / 447.2   380.9 / 380.9
``gnt_*`` out        SS      256.3 / 264.7    150.5 / 158.6  8.0 / 7.9  594.7 / 594.5   383.4 / 383.4
``csr_*`` out        SS      5217.6 / 5226.6  133.9 / 137.0  8.6 / 3.1  309.8 / 309.4   208.2 / 208.2
``qm_*`` in          TT      588.5 / 588.1    29.2 / 28.7    ..         ..              ..
``gnt_ready``        TT      406.1 / 405.8    43.2 / 42.6    ..         ..              ..
``port_ready``       TT      364.4 / 364.1    52.4 / 51.8    ..         ..              ..
``csr_*`` in         TT      5380.1 / 5380.2  26.7 / 26.6    ..         ..              ..
``qm_ready``         TT      492.5 / 498.0    90.0 / 95.4    5.9 / 5.8  312.2 / 312.1   267.2 / 267.2
``gnt_*`` out        TT      397.7 / 403.3    95.9 / 101.3   5.9 / 5.8  407.0 / 406.8   273.1 / 273.1
``csr_*`` out        TT      5306.4 / 5313.2  85.9 / 88.3    6.6 / 2.3  207.9 / 207.7   145.0 / 145.0
``qm_*`` in          FF      616.8 / 616.7    17.7 / 17.5    ..         ..              ..
``gnt_ready``        FF      486.9 / 486.8    28.6 / 28.3    ..         ..              ..
``port_ready``       FF      408.1 / 407.9    36.6 / 36.4    ..         ..              ..
``csr_*`` in         FF      5402.8 / 5402.9  16.9 / 16.8    ..         ..              ..
``qm_ready``         FF      542.3 / 546.9    56.3 / 60.8    4.7 / 4.7  236.1 / 236.0   203.0 / 203.0
``gnt_*`` out        FF      476.5 / 481.1    62.9 / 67.4    4.7 / 4.7  301.9 / 301.7   209.6 / 209.6
``csr_*`` out        FF      5355.2 / 5357.4  58.5 / 60.5    2.0 / 2.0  151.7 / 151.5   109.0 / 109.0
===================  ======  ===============  =============  =========  ==============  ==============

In mode ``shift`` the shift views give the same figures for the register
port, for ``qm_ready`` and for the ``gnt_*`` outputs, whose setup slack
grows by the 8.75 ns of the longer period. The functional inputs are held
low and untimed. The scan ports are given below in the same form.

===============================  ======  ===============  =============  =========  ==============  ==============
Group                            Corner  Setup slack      Hold slack     CRPR       Clock to        Clock to
                                                                                    output, late    output, early
===============================  ======  ===============  =============  =========  ==============  ==============
``scan_in``, ``scan_en``         SS      4191.9 / 4192.2  43.7 / 43.6    ..         ..              ..
``scan_out``                     SS      5030.7 / 5039.2  208.6 / 211.9  8.0 / 3.2  630.3 / 630.0   283.0 / 283.1
``scan_in``, ``scan_en``         TT      4597.7 / 4597.3  27.6 / 27.6    ..         ..              ..
``scan_out``                     TT      5174.9 / 5180.4  135.4 / 137.8  5.8 / 2.4  439.8 / 439.6   194.5 / 194.5
``scan_in``, ``scan_en``         FF      4820.0 / 4819.9  17.6 / 17.4    ..         ..              ..
``scan_out``                     FF      5256.2 / 5260.9  93.6 / 95.5    4.7 / 1.9  332.1 / 331.9   144.0 / 144.0
===============================  ======  ===============  =============  =========  ==============  ==============

Every figure of the six views is within 3 ps of the flat block once the
CRPR credit is taken off. The largest difference is the hold slack of
``port_ready`` at SS, 2.8 ps better in the view. Those pins carry up to
10.1 fF of wire before their first cell, which the view gives as pin
capacitance, so the driver's delay into it is a little larger than into
the real wire and the view is that much optimistic on hold.

The func views written before the derates were added to their
clock-to-output and clock tree arcs failed the same check on 36 figures.
Their grant outputs changed 28.1 ps too early at the latest and 20.2 ps
too late at the earliest, which hid 20 ps of hold pessimism from the chip.
The outputs of the ``gnt_*`` group compare as follows.

================================  ======  ==============  =============
Figure, ``gnt_*`` outputs         Corner  Before the fix  After the fix
                                          (view / flat)   (view / flat)
================================  ======  ==============  =============
clock to output, late             SS      566.4 / 594.5   594.7 / 594.5
clock to output, early            SS      403.6 / 383.4   383.4 / 383.4
hold slack, less the CRPR credit  SS      170.7 / 150.7   150.5 / 150.7
clock to output, late             FF      287.5 / 301.7   301.9 / 301.7
clock to output, early            FF      220.6 / 209.6   209.6 / 209.6
================================  ======  ==============  =============

4.4 Hold margin at the boundary
-------------------------------

Hold inside the block had at least 13.8 ps of slack at FF in both modes in
run r09. At the boundary a chip timed flat sees the figures of section 4.3.
With the minimum delays of 0, an input meets hold if its data reaches the
driver of the pin no earlier than the reference's early arrival less the
group's hold slack, after the clock edge at the block's clock pin. The
earliest such arrivals are listed below for mode ``func``.

===============  ========  ========  ========
Inputs           SS        TT        FF
===============  ========  ========  ========
``qm_*``         139.0 ps  116.0 ps  100.8 ps
``gnt_ready``    122.7 ps  102.1 ps  90.0 ps
``port_ready``   117.3 ps  92.9 ps   81.9 ps
``csr_*``        10.0 ps   17.7 ps   20.1 ps
===============  ========  ========  ========

A chip path into an input meets hold when its launching register's clock
arrival, counted from the clock edge at the block's pin, plus its delay to
the pin is at least the figure above. The outputs change no earlier than
the early clock-to-output figures of section 4.3, for example 209.6 ps
after the clock edge at the block's pin for the grant outputs at FF. A
receiving register in the chip meets hold if its clock arrives no later
than that, less its hold time and plus the wire to it.

5. Test
=======

Scan runs with ``test_mode`` and ``scan_en`` high and both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, and both resets are
held released while the chains shift. The chains were traced from the final
netlist of run r09 by ``scripts/trace_scan_chains.py``, and they are listed
below. An inverting chain gives the complement of its input at its output.

========  ===========  ===========  ======  =========
Chain     Clock        Flip-flops   Ports   Inverts
========  ===========  ===========  ======  =========
0         ``clk``      1,249        0       yes
1 to 7    ``clk``      1,250 each   1 to 7  no
8         ``reg_clk``  93           8       yes
========  ===========  ===========  ======  =========

The chains hold all 10,092 scan flip-flops. ``scan_out`` is held low while
``test_mode`` is low. The clock gates take ``scan_en`` on their test enable,
and the SRAM enables are held low while ``scan_en`` is high.

6. Resets
=========

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both assert asynchronously and are released through two-stage
synchronizers, and both clocks must run while either reset is asserted.
The minimum lengths cover the synchronizers of both domains and two edges
of the domain's clock with the synchronized reset asserted, and are given
below.

===============  ========
Reset            Minimum
===============  ========
``rst_n``        70 ns
``reg_rst_n``    40 ns
===============  ========

A reset of one domain alone has the following effects.

* ``reg_rst_n`` alone clears the ``reg_clk`` domain. ``csr_ack`` falls, the
  register port returns to idle and its ready flag clears. The ``clk``
  domain keeps its state. A register write whose request had already
  crossed into ``clk`` may or may not take effect, and it is not
  acknowledged.
* ``rst_n`` alone clears the ``clk`` domain and the handshake state that it
  owns. The ``reg_clk`` domain first clears its ready flag, which stops
  ``csr_ack`` from rising, and the ``clk`` domain starts its own reset only
  when the cleared flag has come back through a synchronizer. Until then it
  stops accepting events and loading grants but keeps its state. An access
  pending when ``rst_n`` asserts is held and completed after the
  initialization walk, and an access already acknowledged completes
  normally.

After the ``clk`` domain leaves reset, an initialization walk writes every
memory word with zero in 256 cycles. ``qm_ready`` stays low and register
accesses wait until it ends.

7. Estimates and open points
============================

The 14 macros have typical-only abstract views, which the block uses at
every corner with derates of 0.90 and 1.10. The following figures rest on
them and are estimates:

* internal setup and hold slack on the paths into and out of the SRAMs
  (the worst setup path at SS, +28.2 ps in run r09, is between two
  registers of the parent pipeline and does not involve them);
* the block's power, and the IR drop of section 2.3, whose SRAM currents
  are assumed values.

No port path passes through a macro, so the port checks and clock-to-output
arcs of the views rest on the standard cells alone. The macros' clock pins
do set the maximum clock tree arc of ``clk``.

The following were not checked:

* the views' geometry against the GDS, beyond the abstract's pins linking
  to every view pin in the wrapper;
* the reset inputs in the views, which the comparison leaves out;
* the views at other port drivers and loads than those of the block's
  constraints.

``make handoff views-check`` on a clean clone at three threads took 8 min
and gave every file of the set byte for byte, and the same comparison
table, except the GDS. Its merge stamps the time of writing into the
library and structure headers, which were the only records that differed,
so the GDS checksum changes from one build to the next.
