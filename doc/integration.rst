.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ----------------------------------------------------------------------------

==============================
Reelfoot-HQS integration notes
==============================

``reelfoot_hqs`` is delivered as one hardened block on ASAP7, with its own
clock trees for ``clk`` and ``reg_clk``, its scan chains and its M9 supply
straps. These notes give what a chip needs to place, supply, clock, time and
test it in release 1.1, and section 8 gives what changed in release 1.2.
The figures of sections 1 to 7 are from run r15 (commit 451b9fe), the
layout taken for release 1.1, whose pins stand in bit order within each bus,
and a figure of release 1.0 names that release and its run r11. Run r15's
whole sign-off run ended ``SIGNOFF PASS``. The sign-off figures below (IR
drop, internal slack and clock arrivals with the port driver) come from the
groups ``ir``, ``slack`` and ``clocks``, run again alone on the build
described in section 7, and all three passed there too. The layout figures
were read from that build's final database, whose DEF is byte for byte the
one that r15's sign-off run read, and the timing views and their comparison
with the flat block were made from that same database.

1. Hand-off set
===============

``make handoff`` builds the set from a clean checkout, through synthesis,
layout, extraction and fill, and copies it into ``build/flow/handoff``
together with the file ``SHA256SUMS``. Every file comes from the final routed
database and its extracted parasitics. None of it is committed. The files are
listed below.

=====================================  ==========  ==========================================
File                                   Build       Contents
                                       folder
=====================================  ==========  ==========================================
``reelfoot_hqs.gds``                   ``final``   routed layout with fill and the cell
                                                   layouts merged in, the 14 macros as
                                                   abstract cells
``reelfoot_hqs.def``                   ``final``   routed layout
``reelfoot_hqs.v``                     ``final``   final netlist without fill cells
``reelfoot_hqs.spef``                  ``final``   extracted parasitics, one set of RC rules
``reelfoot_hqs_func.sdc``              ``final``   constraints of mode ``func`` as the final
                                                   stage timed them
``reelfoot_hqs_shift.sdc``             ``final``   constraints of mode ``shift`` as the
                                                   final stage timed them
``reelfoot_hqs.lef``                   ``views``   abstract, every used layer blocked, pins
                                                   and M9 supply pins
``reelfoot_hqs_func_slow.lib``         ``views``   timing view, mode ``func``, SS
``reelfoot_hqs_func_typical.lib``      ``views``   timing view, mode ``func``, TT
``reelfoot_hqs_func_fast.lib``         ``views``   timing view, mode ``func``, FF
``reelfoot_hqs_shift_slow.lib``        ``views``   timing view, mode ``shift``, SS
``reelfoot_hqs_shift_typical.lib``     ``views``   timing view, mode ``shift``, TT
``reelfoot_hqs_shift_fast.lib``        ``views``   timing view, mode ``shift``, FF
``*_reference.txt``                    ``views``   for each view, the register that the port
                                                   budgets count from and its early and late
                                                   clock arrival
=====================================  ==========  ==========================================

The build folder column gives where each file is kept under ``build/flow``
before it is copied. In ``final/`` the func constraints are named
``reelfoot_hqs.sdc``.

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

The die, and the abstract's size, is 177.768 x 134.190 um, against
220.752 x 147.960 um in release 1.0. Signal pins are 0.024 x 0.084 um shapes
on the die edge, on M5 at the north and south edges and on M4 at the east
edge. Signals inside the block use M1 to M7. Every pin keeps its edge and
layer from release 1.0, but every pin has moved, so a chip floorplan made
for release 1.0 must take the new places. The pins are placed as in the
table below, from west to east and from south to north, with the x or y of
each pin's centre measured from the die's lower left corner.

=======================  ======  =====  ==================
Pin                      Edge    Layer  Position (um)
=======================  ======  =====  ==================
``qm_backlog``           north   M5     x 47.29
``qm_length[13:0]``      north   M5     x 48.83 to 68.70
``qm_ready``             north   M5     x 70.24
``qm_subscriber[9:0]``   north   M5     x 71.77 to 85.55
``qm_valid``             north   M5     x 87.08
``clk``                  north   M5     x 88.86
``gnt_committed``        north   M5     x 91.07
``gnt_port[2:0]``        north   M5     x 93.52 to 98.36
``gnt_ready``            north   M5     x 100.81
``gnt_subscriber[9:0]``  north   M5     x 103.26 to 125.15
``gnt_valid``            north   M5     x 127.60
``rst_n``                north   M5     x 130.04
``port_ready[7:0]``      east    M4     y 130.28 to 132.92
``reg_clk``              south   M5     x 46.81
``reg_rst_n``            south   M5     x 47.34
``csr_ack``              south   M5     x 47.87
``csr_addr[15:0]``       south   M5     x 48.44 to 56.56
``csr_rdata[31:0]``      south   M5     x 57.08 to 73.93
``csr_req``              south   M5     x 74.46
``csr_wdata[31:0]``      south   M5     x 74.99 to 119.29
``csr_write``            south   M5     x 119.87
``scan_en``              south   M5     x 120.40
``scan_in[8:0]``         south   M5     x 120.92 to 125.29
``scan_out[8:0]``        south   M5     x 125.82 to 130.14
``test_mode``            south   M5     x 130.72
=======================  ======  =====  ==================

``clk`` stands on the track nearest the north centre, with the queue-manager
pins west of it at a pitch of 1.49 to 1.54 um and the grant pins and
``rst_n`` east of it at 2.40 to 2.45 um. The south pins stand at a pitch of
0.53 to 0.58 um, with ``reg_clk`` and ``reg_rst_n`` at their west end, and
the east pins at 0.34 to 0.38 um. The pins are spread evenly over each
range, each on the nearest track inside it. Every bus stands in bit order,
with bit 0 at its west end, or at its south end on the east edge. No south
pin stands between x = 74.99 and 103.02 um, which covers the span of the two
register files (80.02 to 97.74 um) and about 5 um on each side of it.
``csr_wdata[0]`` stands west of the files and bits 1 to 31 east of them.
``port_ready`` enters the east edge in the north channel, above the east
bank columns, whose top is at y = 129.12 um. The pin centres were read from
the final database of run r15.

The input pin loads in the SS func view of run r15 are 0.6 to 0.8 fF for
the data and scan inputs and ``reg_rst_n``, with the exceptions listed
below, and the outputs accept up to 92.2 fF and 320 ps of transition.
``port_ready`` loads 0.6 fF on every bit, where the longer wires of release
1.0 gave up to 6.3 fF.

==============================  ============
Pin                             Load (fF)
==============================  ============
``test_mode``                   12.3
``reg_clk``                     4.6
``clk``                         3.2
``rst_n``                       3.0
==============================  ============

2.2 Supplies
------------

``VDD`` and ``VSS`` are pins on the block's M9 straps, which run north to
south over the whole core. M8 and M9 carry power only, so a chip grid can
join the straps from above along their whole length. The straps are listed
below.

=======  =====  =======  ==========  ==========================  ============
Net      Layer  Straps   Width (um)  Left edge of first and      Pitch (um)
                                     last strap (um)
=======  =====  =======  ==========  ==========================  ============
``VDD``  M9     16       1.6         4.88 to 166.88              10.8
``VSS``  M9     17       1.6         2.28 to 175.08              10.8
=======  =====  =======  ==========  ==========================  ============

Every strap runs from y = 1.071 to 133.119 um, except the easternmost
``VSS`` strap, which reaches y = 133.480 um. The straps were read from the
final database of run r15. Release 1.0 had 20 ``VDD`` and 21 ``VSS``
straps of the same width, pitch and first offsets.

2.3 Static IR drop
------------------

The static IR-drop limit is 2.5% per rail (17.5 mV at 0.7 V) at the cells,
and it covers the chip's grid down to the block's pins as well as the
block's own drop. The drop inside the block, with each rail fed over all
its M9 pins, was measured by the sign-off command in run r15 and is given
below with the share left to the chip grid. ``VDD`` drops most at the
weight macro of bank 3 (``u_weight_ram_3``), in the east outer column at the
south edge, and ``VSS`` at the register file ``u_class_level_rf``. The
analysis drew 47.54 mW in all. Its SRAM currents rest on the macro power
that the specification assumes (1.5 mW per 256x64, 1.0 mW per 256x32 and
0.9 mW per 64x64 macro), so the figures are estimates.

=======  ================  =============================  =========
Rail     Block drop        Left to the chip grid          Run
=======  ================  =============================  =========
``VDD``  1.65% (11.5 mV)   0.85% (6.0 mV)                 r15
``VSS``  1.10% (7.7 mV)    1.40% (9.8 mV)                 r15
=======  ================  =============================  =========

Release 1.0 left 0.82% on ``VDD`` and 0.93% on ``VSS`` to the chip grid
(run r11), so a grid that met those shares also meets those of release 1.1.

3. Clocks
=========

``clk`` runs at 800 MHz in mode ``func`` and ``reg_clk`` at 100 MHz. Both
run at 100 MHz in mode ``shift``. The two clocks are asynchronous to each
other. Each has its own tree inside the block, and the chip's tree should
end at the ``clk`` and ``reg_clk`` pins.

3.1 Arrival at the registers
----------------------------

The table gives the clock arrival at the block's registers after a clock
edge at its pin, with no driver on the pin and the 5% derates of the block's
constraints. The mean is midway between early and late arrival over all
registers and macros. The minimum and maximum include the macros' clock
pins. The reference is the register that the port budgets count from
(section 4.1). The views carry the minimum and maximum as their clock tree
arcs.

===========  ======  ========  =======  =======  =================  =====
Clock        Corner  Mean      Minimum  Maximum  Reference          Run
                                                 (early / late)
===========  ======  ========  =======  =======  =================  =====
``clk``      SS      192.6 ps  166.1    262.6    177.07 / 208.07    r15
``clk``      TT      146.4 ps  125.7    201.8    134.54 / 158.21    r15
``clk``      FF      120.4 ps  103.2    168.4    110.56 / 130.24    r15
``reg_clk``  SS      61.8 ps   56.6     67.7     57.36 / 66.14      r15
``reg_clk``  TT      47.6 ps   43.5     52.0     44.31 / 50.95      r15
``reg_clk``  FF      39.6 ps   35.8     43.0     36.84 / 42.37      r15
===========  ======  ========  =======  =======  =================  =====

The maximum of ``clk`` is the latest macro clock pin at every corner. At SS
``clk`` arrives 10.2 ps earlier on average than in release 1.0 (202.8 ps in
run r11), and its latest pin 6.8 ps earlier. ``reg_clk`` arrives 1.2 ps
earlier (63.0 ps in run r11). Its pin stands at the west end of the south
pins, 22 um west of its root buffer, which drives the ten leaf buffers of
its 95 registers directly. A chip that balanced its clocks to release 1.0's
arrivals must take the new ones.

The block's own constraints drive the clock pins from a BUFx2 cell, which
adds its delay to every arrival. With it the sign-off command measured mean
arrivals of 211.1, 158.9 and 129.4 ps for ``clk`` and 90.1, 65.4 and
51.6 ps for ``reg_clk`` at SS, TT and FF in run r15. The views and the
other figures in this document leave that driver out.

3.2 Root clock gates
--------------------

The ``clk`` pin drives one cell, the BUFx24 root buffer of the tree, whose
centre is 7.8 um from the pin. The six root clock gates stand beside it
under the pin, every gate within 8.7 um of the root buffer and every enable
flip-flop within 2.3 um of its gate. The table gives their places from the
gate report of run r15. Depth counts the tree buffers between the root
buffer and the gate, and distances are Manhattan distances between cell
centres.

=========================  ===============  ===========  =====  ============
Gate                       Gated logic      From root    Depth  Enable
                                            buffer (um)         flip-flop to
                                                                gate (um)
=========================  ===============  ===========  =====  ============
``u_gate_sub_pipe``        subscriber       6.6          0      0.9
                           pipeline
``u_gate_parent_pipe``     parent pipeline  6.9          0      0.9
``u_gate_port_shapers``    port shapers     7.6          1      0.7
``u_gate_pick``            pick stages      7.5          1      1.5
``u_gate_csr``             register decode  7.7          2      2.3
``u_gate_event``           event FIFO       8.7          3      1.0
=========================  ===============  ===========  =====  ============

A chip that drives ``clk`` therefore loads only the root buffer and its
short wire (3.2 fF in the SS func view), and every gated branch and every
enable flip-flop takes its clock from that one buffer beside the pin. The
chip's clock arrival at the pin adds equally to the whole tree. The gates'
enable paths are launched and captured below the root buffer, so the chip's
clock does not time them. With the BUFx2 driver of the block's constraints,
the gates' clock pins see the edge 50.9 to 156.3 ps after it reaches the pin
at SS (49.5 to 168.1 ps in run r11).

4. Port timing
==============

4.1 Budgets
-----------

Every input is registered at the boundary, except ``gnt_ready``, which
drives the grant register's hold enable, and every output comes from a
flip-flop. No timed port path passes through a macro. The budgets count
from the clock arrival at the reference register of each clock (section 3.1),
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

The table gives the figures of mode ``func`` in ps from run r15, view
first and flat block second. Slack is the worst over the group, and clock
to output is the latest and earliest change at an output after the clock
edge at the block's pin. CRPR is the flat block's credit on setup and hold
slack, in that order.

===================  ======  ===============  =============  =========  ==============  ==============
Group                Corner  Setup slack      Hold slack     CRPR       Clock to        Clock to
                                                                        output, late    output, early
===================  ======  ===============  =============  =========  ==============  ==============
``qm_*`` in          SS      509.6 / 509.8    66.1 / 66.0    ..         ..              ..
``gnt_ready``        SS      256.5 / 256.6    79.5 / 79.5    ..         ..              ..
``port_ready``       SS      242.5 / 242.7    99.5 / 99.4    ..         ..              ..
``csr_*`` in         SS      5334.1 / 5334.2  51.8 / 51.7    ..         ..              ..
``qm_ready``         SS      418.7 / 422.8    132.7 / 136.6  3.8 / 3.9  418.4 / 418.1   348.8 / 348.8
``gnt_*`` out        SS      160.6 / 165.0    151.7 / 155.6  3.8 / 3.9  676.4 / 675.9   367.7 / 367.8
``csr_*`` out        SS      5243.1 / 5246.7  128.2 / 131.5  3.2 / 3.3  284.2 / 283.9   202.4 / 202.4
``qm_*`` in          TT      579.1 / 579.2    38.5 / 38.4    ..         ..              ..
``gnt_ready``        TT      410.2 / 410.3    48.6 / 48.6    ..         ..              ..
``port_ready``       TT      345.7 / 345.8    64.9 / 64.8    ..         ..              ..
``csr_*`` in         TT      5377.9 / 5378.0  29.5 / 29.5    ..         ..              ..
``qm_ready``         TT      502.5 / 505.5    80.1 / 83.1    2.8 / 2.8  292.1 / 291.9   246.4 / 246.5
``gnt_*`` out        TT      336.5 / 339.7    102.3 / 105.1  2.9 / 2.8  458.0 / 457.7   268.5 / 268.5
``csr_*`` out        TT      5323.1 / 5325.8  82.3 / 84.8    2.4 / 2.5  191.2 / 190.9   141.2 / 141.2
``qm_*`` in          FF      610.5 / 611.0    24.4 / 24.8    ..         ..              ..
``gnt_ready``        FF      490.2 / 490.7    31.4 / 31.8    ..         ..              ..
``port_ready``       FF      397.7 / 398.2    42.2 / 42.6    ..         ..              ..
``csr_*`` in         FF      5401.8 / 5401.9  17.6 / 17.5    ..         ..              ..
``qm_ready``         FF      549.1 / 552.0    50.3 / 53.1    2.3 / 2.3  221.4 / 221.3   188.6 / 188.6
``gnt_*`` out        FF      433.0 / 436.1    73.1 / 76.0    2.3 / 2.3  337.6 / 337.2   211.4 / 211.5
``csr_*`` out        FF      5367.1 / 5369.2  56.0 / 58.0    2.0 / 2.1  139.8 / 139.6   106.4 / 106.4
===================  ======  ===============  =============  =========  ==============  ==============

In mode ``shift`` the shift views give the same figures for the register
port, for ``qm_ready`` and for the ``gnt_*`` outputs, whose setup slack
grows by the 8.75 ns of the longer period. The functional inputs are held
low and untimed. The scan ports are given below in the same form.

===============================  ======  ===============  =============  =========  ==============  ==============
Group                            Corner  Setup slack      Hold slack     CRPR       Clock to        Clock to
                                                                                    output, late    output, early
===============================  ======  ===============  =============  =========  ==============  ==============
``scan_in``, ``scan_en``         SS      4177.6 / 4177.7  48.1 / 48.1    ..         ..              ..
``scan_out``                     SS      5007.2 / 5011.4  209.1 / 213.1  3.8 / 3.9  639.9 / 639.5   376.0 / 376.1
``scan_in``, ``scan_en``         TT      4595.4 / 4595.6  30.5 / 30.5    ..         ..              ..
``scan_out``                     TT      5152.9 / 5155.9  138.2 / 141.2  2.9 / 2.9  451.7 / 451.5   253.8 / 253.9
``scan_in``, ``scan_en``         FF      4830.5 / 4831.0  19.5 / 19.4    ..         ..              ..
``scan_out``                     FF      5234.9 / 5237.8  96.7 / 99.5    2.3 / 2.3  345.7 / 345.5   183.3 / 183.4
===============================  ======  ===============  =============  =========  ==============  ==============

Every figure of the six views is within 3 ps of the flat block once the
CRPR credit is taken off. The largest difference is 0.8 ps, on the setup
slack of the ``gnt_*`` outputs at FF, lower in the view. At SS the view's
figures lie between 0.6 ps below and 0.5 ps above the flat block's, at TT
within 0.3 ps of them, and at FF between 0.8 ps below and 0.4 ps above. In
release 1.0 the largest difference was 1.3 ps, on the hold slack of
``port_ready``.

The grant outputs change later than in release 1.0 at every corner. At SS
the latest change comes 676.4 ps after the clock edge at the block's pin,
against 508.2 ps in run r11, and the setup slack of the group in the view
falls from 338.7 to 160.6 ps. A chip that budgeted its grant paths on the
figures of release 1.0 must check them again.

In run r09, the func views written before the derates were added to their
clock-to-output and clock tree arcs failed the same check on 36 figures.
Their grant outputs changed 28.1 ps too early at the latest and 20.2 ps
too late at the earliest, which hid 20 ps of hold pessimism from the chip.
The outputs of the ``gnt_*`` group of run r09 compare as follows.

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
run r15. At the boundary a chip timed flat sees the figures of section 4.3.
With the minimum delays of 0, an input meets hold if its data reaches the
driver of the pin no earlier than the reference's early arrival less the
group's hold slack, after the clock edge at the block's clock pin. The
earliest such arrivals of run r15 are listed below for mode ``func``, each
from the smaller of the view's and the flat block's hold slack, with those
of run r11 beside them.

===============  ========  ========  ========  ==================
Inputs           SS        TT        FF        Run r11 (SS, TT,
                                               FF)
===============  ========  ========  ========  ==================
``qm_*``         111.1 ps  96.1 ps   86.2 ps   109.8, 98.0, 88.8
``gnt_ready``    97.6 ps   85.9 ps   79.2 ps   95.6, 87.7, 83.3
``port_ready``   77.7 ps   69.7 ps   68.4 ps   129.3, 103.9, 90.2
``csr_*``        5.7 ps    14.8 ps   19.3 ps   5.7, 14.9, 18.0
===============  ========  ========  ========  ==================

A chip path into an input meets hold when its launching register's clock
arrival, counted from the clock edge at the block's pin, plus its delay to
the pin is at least the figure above. The outputs change no earlier than
the early clock-to-output figures of section 4.3, for example 211.4 ps
after the clock edge at the block's pin for the grant outputs at FF
(199.0 ps in run r11). A receiving register in the chip meets hold if its
clock arrives no later than that, less its hold time and plus the wire to
it.

At SS the ``qm_*`` inputs need their data 1.3 ps later than in release 1.0
and ``gnt_ready`` 2.0 ps later, and at FF the ``csr_*`` inputs 1.3 ps
later. The other figures are no later than those of release 1.0. A chip
path that met hold against the figures of release 1.0 by less than those
amounts must be checked again against these.

5. Test
=======

Scan runs with ``test_mode`` and ``scan_en`` high and both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, and both resets are
held released while the chains shift. The chains were traced from the final
netlist of run r15 by ``scripts/trace_scan_chains.py``, and they are listed
below. An inverting chain gives the complement of its input at its output.
The lengths and inversions are those of release 1.0.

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
  (the worst setup path at SS, +57.2 ps in run r15, runs from a rate
  register of the parent pipeline at G3 to its product register at G4 and
  does not involve them);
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
  constraints;
* the project's own checks on the build of section 7; they ran on r15's
  own build.

``make handoff`` and ``make views-check`` at three threads, on a copy of a
build of commit 451b9fe in which the layout stages were not run again, took
1 min 29 s and 25 s, and the views check passed. The content stamps of every
layout stage matched the sources, so make ran none of them. The build is
taken to hold r15's layout because the flow is deterministic, and its DEF
has the same SHA-256 checksum as the one that r15's sign-off run read. The GDS was
merged again in that build, and compared record by record with the build's
own earlier merge it differs only in the time stamps of its library and
structure headers, so the GDS checksum changes from one build to the next.
No second build of the set from synthesis was made for release 1.1.

8. Release 1.2
==============

Release 1.2 is release 1.1's routed block with the register-port ECO laid
into it. Sections 1 to 7 describe release 1.1, and this section gives what
a chip must take from release 1.2 instead. The figures are from the release
run r21 and from the ECO's views, built from the same final DEF.

8.1 Unchanged
-------------

The sign-off command's frozen check held the ports, the pin shapes and
places, the pin order and the die and core outline to release 1.1's final
layout. The abstract that ``make eco-handoff`` writes is byte for byte
release 1.1's. The clock trees keep their cells and places. The final
DEF's supply wiring and pin sections equal release 1.1's line for line.
The register map is unchanged, and so are the resets and the scan ports.

8.2 Hand-off set
----------------

``make eco-handoff`` builds the set of section 1 from the ECO's final
database into ``build/eco/handoff``, with the same file names. ``make
eco-views-check`` timed the views against the ECO's flat layout, and every
figure lay within 3 ps.

8.3 Clocks
----------

The clock wires were routed again, and 25 flip-flops were added to leaves
of the two gated ``clk`` branches and of the free tree. With the
constraints' BUFx2 driver on the pin, the sign-off command measured the
mean arrivals below.

===========  ======  ===========  ===========
Clock        Corner  Release 1.2  Release 1.1
===========  ======  ===========  ===========
``clk``      SS      216.1 ps     211.1 ps
``clk``      TT      162.7 ps     158.9 ps
``clk``      FF      132.4 ps     129.4 ps
``reg_clk``  SS      87.8 ps      90.1 ps
``reg_clk``  TT      63.9 ps      65.4 ps
``reg_clk``  FF      50.6 ps      51.6 ps
===========  ======  ===========  ===========

The budgets' reference register of ``clk`` at SS has an early and late
arrival of 181.85 and 213.73 ps in the views, against 177.07 and 208.07 ps.

8.4 Port timing
---------------

The ECO changed the logic behind the grant outputs and the loads of
``gnt_ready`` and ``port_ready``. The table compares the views of the two
releases at SS in mode ``func``, where the changes are largest. Slack is
against the port budgets of section 4.1, and the output times are the
latest and earliest change after the clock edge at the pin.

=================  =================  =================  ==================  ===================
Port group         Setup slack (ps)   Hold slack (ps)    Latest output (ps)  Earliest output (ps)
                   1.2 / 1.1          1.2 / 1.1          1.2 / 1.1           1.2 / 1.1
=================  =================  =================  ==================  ===================
``gnt_*``          96.6 / 160.6       161.9 / 151.7      745.3 / 676.4       383.6 / 367.7
``gnt_ready``      152.4 / 256.5      97.5 / 79.5        ..                  ..
``port_ready``     182.0 / 242.5      119.5 / 99.5       ..                  ..
``qm_ready``       421.8 / 418.7      129.3 / 132.7      420.1 / 418.4       351.1 / 348.8
``qm_*`` in        500.4 / 509.6      68.4 / 66.1        ..                  ..
``csr_*`` out      5246.1 / 5243.1    130.1 / 128.2      280.9 / 284.2       203.9 / 202.4
=================  =================  =================  ==================  ===================

The grant outputs change up to 68.9 ps later than in release 1.1 at SS, and
46.6 ps later at TT. A chip that met its grant paths with release 1.1's
views must time them again with release 1.2's.

8.5 Hold inside the block
-------------------------

The worst hold slack inside the block is +13.7 ps at FF, against +13.8 ps
in release 1.1. The ECO's new logic was repaired with a margin of 5 ps
instead of the flow's 15 ps. Flat timing of a chip can read a block's internal hold a few
picoseconds worse than the block alone, so a chip's flat run should
include the block's own registers.

8.6 Test
--------

The ECO added 25 scan flip-flops and removed one, each added to one of the
shortest ``clk`` chains. Every ``clk`` chain changed length, and chains 1
to 6 now invert, since each took an odd number of new flip-flops. The
chains of release 1.2, traced from the ECO's final netlist, are listed
below. ``make eco-scan-shift`` shifted through all nine.

========  ===========  ===========  ======  =========
Chain     Clock        Flip-flops   Ports   Inverts
========  ===========  ===========  ======  =========
0         ``clk``      1,253        0       yes
1 to 6    ``clk``      1,253 each   1 to 6  yes
7         ``clk``      1,252        7       no
8         ``reg_clk``  93           8       yes
========  ===========  ===========  ======  =========

The chains hold all 10,116 scan flip-flops. Test patterns made for release
1.1 do not apply.

8.7 Register behaviour
----------------------

The registers and their fields are unchanged. The order in which the bank
arbiter serves register accesses, answers, status events and the sweeper
changed, and the interface's sections 2, 5.1 and 6 give the bounds that
release 1.2 keeps. A register access completes within 200 ``reg_clk``
cycles under every load that the interface allows. In release 1.1 a write
was still not acknowledged after 1,000 ``reg_clk`` cycles with every grant
in one bank and status events queued for it (the bench's ``onebank`` run).
Software needs no change.

8.8 Power and IR drop
---------------------

The idle to full-load ratio of the standard cells is 11.60% (1.848 mW
against 15.929 mW, TT, extracted), against 11.20% in release 1.1. The
static IR drop is 1.65% on ``VDD`` and 1.10% on ``VSS``, as in release
1.1, and the block's total power in the sign-off command's figure is
47.92 mW against 47.54 mW.
