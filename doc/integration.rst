.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ----------------------------------------------------------------------------

==============================
Reelfoot-HQS integration notes
==============================

``reelfoot_hqs`` is delivered as one hardened block on ASAP7, with its own
clock trees for ``clk`` and ``reg_clk``, its scan chains and its M9 supply
straps. These notes give what a chip needs to place, supply, clock, time and
test it in release 1.1. The figures are from run r14 (commit 913c5ab), the
layout taken for release 1.1, and a figure of release 1.0 names that
release and its run r11. The sign-off run of r14 passed 28 groups and
failed only ``record``, which holds the main figures to those recorded for
release 1.0, on the die and core area, the setup slack and the wire length,
the figures that the smaller outline was meant to change. The layout
figures were read from r14's final database, and the timing views and their
comparison with the flat block were made from that same database.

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
``gnt_committed``        north   M5     x 47.44
``gnt_port[2:0]``        north   M5     x 49.36 to 53.10
``gnt_ready``            north   M5     x 54.97
``gnt_subscriber[9:0]``  north   M5     x 56.84 to 73.79
``gnt_valid``            north   M5     x 75.66
``qm_backlog``           north   M5     x 77.53
``qm_length[13:0]``      north   M5     x 79.40 to 105.85
``clk``                  north   M5     x 88.86
``qm_ready``             north   M5     x 107.72
``qm_subscriber[9:0]``   north   M5     x 109.60 to 126.54
``qm_valid``             north   M5     x 128.41
``rst_n``                north   M5     x 130.28
``port_ready[7:0]``      east    M4     y 130.28 to 132.92
``csr_ack``              south   M5     x 46.81
``csr_addr[15:0]``       south   M5     x 47.34 to 55.50
``csr_rdata[31:0]``      south   M5     x 56.03 to 72.88
``csr_req``              south   M5     x 73.40
``csr_wdata[31:0]``      south   M5     x 73.93 to 118.24
``csr_write``            south   M5     x 118.76
``reg_clk``              south   M5     x 119.29
``reg_rst_n``            south   M5     x 119.87
``scan_en``              south   M5     x 120.40
``scan_in[8:0]``         south   M5     x 120.92 to 125.29
``scan_out[8:0]``        south   M5     x 125.82 to 130.14
``test_mode``            south   M5     x 130.72
=======================  ======  =====  ==================

The pins of each edge are spread evenly over their range in port order,
each on the nearest track, at a pitch of 1.87 to 1.92 um on the north edge,
0.53 to 0.58 um on the south edge and 0.34 to 0.38 um on the east edge.
``clk`` stands on the track nearest the north centre, among the bits of
``qm_length``. Within a bus the bits follow the text order of their names,
so that ``qm_length[0]`` is followed by bits 10 to 13, ``clk`` and bits 1
to 9. The bit positions therefore do not rise with the index in the buses
of more than ten bits, and the abstract gives the place of every bit. No
south pin stands between x = 75.04 and 103.02 um, which covers the span of
the two register files (80.02 to 97.74 um) and about 5 um on each side of
it. ``csr_wdata[0]``, ``[10]`` and ``[11]`` stand west of the files and
the other bits east of them. ``port_ready`` enters the east edge in the
north channel, above the east bank columns, whose top is at y = 129.12 um.
The pin centres were read from the final database of run r14.

The input pin loads in the SS func view of run r14 are 0.6 to 1.0 fF for
the data and scan inputs, with the exceptions listed below, and the outputs
accept up to 92.2 fF and 320 ps of transition. ``port_ready`` loads 0.6 fF
on every bit, where the longer wires of release 1.0 gave up to 6.3 fF.

==============================  ============
Pin                             Load (fF)
==============================  ============
``test_mode``                   11.4
``clk``                         3.3
``reg_rst_n``                   2.9
``reg_clk``                     2.5
``rst_n``                       2.3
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
final database of run r14. Release 1.0 had 20 ``VDD`` and 21 ``VSS``
straps of the same width, pitch and first offsets.

2.3 Static IR drop
------------------

The static IR-drop limit is 2.5% per rail (17.5 mV at 0.7 V) at the cells,
and it covers the chip's grid down to the block's pins as well as the
block's own drop. The drop inside the block, with each rail fed over all
its M9 pins, was measured by the sign-off command in run r14 and is given
below with the share left to the chip grid. ``VDD`` drops most at the
weight macro of bank 3 (``u_weight_ram_3``), in the east outer column at the
south edge, and ``VSS`` at the register file ``u_class_level_rf``. The
analysis drew 47.65 mW in all. Its SRAM currents rest on the macro power
that the specification assumes (1.5 mW per 256x64, 1.0 mW per 256x32 and
0.9 mW per 64x64 macro), so the figures are estimates.

=======  ================  =============================  =========
Rail     Block drop        Left to the chip grid          Run
=======  ================  =============================  =========
``VDD``  1.65% (11.6 mV)   0.85% (5.9 mV)                 r14
``VSS``  1.10% (7.7 mV)    1.40% (9.8 mV)                 r14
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
``clk``      SS      189.9 ps  164.5    242.4    174.86 / 204.85    r14
``clk``      TT      144.8 ps  124.6    190.8    131.80 / 157.73    r14
``clk``      FF      119.5 ps  101.9    161.5    110.17 / 128.92    r14
``reg_clk``  SS      90.0 ps   82.8     97.4     83.54 / 96.47      r14
``reg_clk``  TT      69.3 ps   63.8     74.8     64.32 / 74.21      r14
``reg_clk``  FF      57.5 ps   52.6     62.0     53.60 / 61.47      r14
===========  ======  ========  =======  =======  =================  =====

The maximum of ``clk`` is the latest macro clock pin at every corner. At SS
``clk`` arrives 12.9 ps earlier on average than in release 1.0 (202.8 ps in
run r11), and its latest pin 27.0 ps earlier. ``reg_clk`` arrives 27.0 ps
later (63.0 ps in run r11). Its pin stands east of the register files,
while its 95 registers stand around a mean x of about 75 um, west of them,
so the root buffer beside the pin drives a buffer 43 um to the west before
the leaf buffers. A chip that balanced its clocks to release 1.0's arrivals
must take the new ones.

The block's own constraints drive the clock pins from a BUFx2 cell, which
adds its delay to every arrival. With it the sign-off command measured mean
arrivals of 209.7, 158.1 and 129.0 ps for ``clk`` and 105.0, 79.4 and
64.8 ps for ``reg_clk`` at SS, TT and FF in run r14. The views and the
other figures in this document leave that driver out.

3.2 Root clock gates
--------------------

The ``clk`` pin drives one cell, the BUFx24 root buffer of the tree, whose
centre is 7.6 um from the pin. The six root clock gates stand beside it
under the pin, every gate within 5.7 um of the root buffer and every enable
flip-flop within 1.9 um of its gate. The table gives their places from the
gate report of run r14. Depth counts the tree buffers between the root
buffer and the gate, and distances are Manhattan distances between cell
centres.

=========================  ===============  ===========  =====  ============
Gate                       Gated logic      From root    Depth  Enable
                                            buffer (um)         flip-flop to
                                                                gate (um)
=========================  ===============  ===========  =====  ============
``u_gate_sub_pipe``        subscriber       3.2          0      0.8
                           pipeline
``u_gate_parent_pipe``     parent pipeline  4.0          0      0.4
``u_gate_port_shapers``    port shapers     3.9          1      1.9
``u_gate_pick``            pick stages      4.2          1      1.5
``u_gate_csr``             register decode  5.7          1      1.5
``u_gate_event``           event FIFO       4.6          2      0.5
=========================  ===============  ===========  =====  ============

A chip that drives ``clk`` therefore loads only the root buffer and its
short wire (3.3 fF in the SS func view), and every gated branch and every
enable flip-flop takes its clock from that one buffer beside the pin. The
chip's clock arrival at the pin adds equally to the whole tree. The gates'
enable paths are launched and captured below the root buffer, so the chip's
clock does not time them. With the BUFx2 driver of the block's constraints,
the gates' clock pins see the edge 51.2 to 133.8 ps after it reaches the pin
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

The table gives the figures of mode ``func`` in ps from run r14, view
first and flat block second. Slack is the worst over the group, and clock
to output is the latest and earliest change at an output after the clock
edge at the block's pin. CRPR is the flat block's credit on setup and hold
slack, in that order.

===================  ======  ===============  =============  ===========  ==============  ==============
Group                Corner  Setup slack      Hold slack     CRPR         Clock to        Clock to
                                                                          output, late    output, early
===================  ======  ===============  =============  ===========  ==============  ==============
``qm_*`` in          SS      507.6 / 506.9    62.5 / 61.6    ..           ..              ..
``gnt_ready``        SS      285.2 / 284.5    61.1 / 60.1    ..           ..              ..
``port_ready``       SS      246.5 / 245.7    73.9 / 73.0    ..           ..              ..
``csr_*`` in         SS      5330.3 / 5330.4  48.5 / 48.5    ..           ..              ..
``qm_ready``         SS      394.2 / 397.8    153.0 / 156.3  4.2 / 4.2    440.7 / 440.4   365.8 / 365.8
``gnt_*`` out        SS      370.6 / 383.7    119.2 / 131.8  13.5 / 13.5  464.2 / 463.8   332.0 / 332.0
``csr_*`` out        SS      5245.9 / 5252.9  122.4 / 130.1  6.8 / 7.7    307.7 / 307.4   226.8 / 226.8
``qm_*`` in          TT      575.2 / 576.7    38.0 / 39.3    ..           ..              ..
``gnt_ready``        TT      421.8 / 423.3    35.0 / 36.3    ..           ..              ..
``port_ready``       TT      337.6 / 339.1    46.9 / 48.2    ..           ..              ..
``csr_*`` in         TT      5375.4 / 5375.5  26.3 / 26.2    ..           ..              ..
``qm_ready``         TT      484.5 / 489.1    93.7 / 98.2    3.1 / 3.1    307.3 / 307.1   259.4 / 259.5
``gnt_*`` out        TT      469.2 / 485.0    73.0 / 88.6    14.2 / 14.2  322.6 / 322.4   238.8 / 238.8
``csr_*`` out        TT      5324.7 / 5330.0  77.9 / 83.1    5.2 / 5.2    209.7 / 209.5   160.1 / 160.1
``qm_*`` in          FF      609.5 / 609.4    25.5 / 25.2    ..           ..              ..
``gnt_ready``        FF      492.9 / 492.8    22.8 / 22.5    ..           ..              ..
``port_ready``       FF      391.0 / 390.9    31.3 / 31.0    ..           ..              ..
``csr_*`` in         FF      5399.8 / 5399.9  16.5 / 16.4    ..           ..              ..
``qm_ready``         FF      536.5 / 539.0    61.3 / 63.6    2.6 / 2.5    233.7 / 233.5   198.2 / 198.2
``gnt_*`` out        FF      528.6 / 531.1    47.7 / 50.1    2.5 / 2.6    241.6 / 241.4   184.6 / 184.6
``csr_*`` out        FF      5368.3 / 5372.7  52.5 / 56.8    4.3 / 4.3    155.3 / 155.2   122.0 / 122.0
===================  ======  ===============  =============  ===========  ==============  ==============

In mode ``shift`` the shift views give the same figures for the register
port, for ``qm_ready`` and for the ``gnt_*`` outputs, whose setup slack
grows by the 8.75 ns of the longer period. The functional inputs are held
low and untimed. The scan ports are given below in the same form.

===============================  ======  ===============  =============  =========  ==============  ==============
Group                            Corner  Setup slack      Hold slack     CRPR       Clock to        Clock to
                                                                                    output, late    output, early
===============================  ======  ===============  =============  =========  ==============  ==============
``scan_in``, ``scan_en``         SS      4307.7 / 4306.9  54.7 / 54.6    ..         ..              ..
``scan_out``                     SS      4972.3 / 4976.0  211.0 / 214.4  4.1 / 4.1  672.5 / 672.1   404.9 / 405.0
``scan_in``, ``scan_en``         TT      4666.9 / 4668.4  34.1 / 34.1    ..         ..              ..
``scan_out``                     TT      5140.5 / 5145.2  138.4 / 143.0  3.1 / 3.1  461.3 / 461.1   276.1 / 276.2
``scan_in``, ``scan_en``         FF      4867.7 / 4867.6  21.3 / 21.2    ..         ..              ..
``scan_out``                     FF      5235.3 / 5237.9  98.8 / 101.2   2.5 / 2.5  344.8 / 344.6   201.4 / 201.5
===============================  ======  ===============  =============  =========  ==============  ==============

Every figure of the six views is within 3 ps of the flat block once the
CRPR credit is taken off. The largest difference is 1.6 ps, on the setup
slack of the ``gnt_*`` outputs and of ``scan_out`` at TT, lower in the view.
At TT every slack of the ``clk`` groups except the hold slack of
``scan_in`` is 1.3 to 1.6 ps lower in the view, setup and hold alike. Both
sides count from the same reference register there, with the same arrivals,
and the cause of the offset was not found. At SS the view's figures lie
between 0.2 ps below and 1.0 ps above the flat block's, and at FF within
0.3 ps of them. In release 1.0 the largest difference was 1.3 ps, on the
hold slack of ``port_ready``.

The CRPR credit of the ``gnt_*`` outputs is 13.5 ps at SS and 14.2 ps at
TT, against 3.6 and 2.7 ps in release 1.0. A chip that times with the views
therefore sees about 13 ps less setup and hold slack on the grant outputs
at those corners than the flat block gives.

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

Hold inside the block had at least 13.9 ps of slack at FF in both modes in
run r14. At the boundary a chip timed flat sees the figures of section 4.3.
With the minimum delays of 0, an input meets hold if its data reaches the
driver of the pin no earlier than the reference's early arrival less the
group's hold slack, after the clock edge at the block's clock pin. The
earliest such arrivals of run r14 are listed below for mode ``func``, each
from the smaller of the view's and the flat block's hold slack, with those
of run r11 beside them.

===============  ========  ========  ========  ==================
Inputs           SS        TT        FF        Run r11 (SS, TT,
                                               FF)
===============  ========  ========  ========  ==================
``qm_*``         113.3 ps  93.8 ps   85.0 ps   109.8, 98.0, 88.8
``gnt_ready``    114.8 ps  96.8 ps   87.7 ps   95.6, 87.7, 83.3
``port_ready``   101.9 ps  84.9 ps   79.2 ps   129.3, 103.9, 90.2
``csr_*``        35.0 ps   38.1 ps   37.2 ps   5.7, 14.9, 18.0
===============  ========  ========  ========  ==================

A chip path into an input meets hold when its launching register's clock
arrival, counted from the clock edge at the block's pin, plus its delay to
the pin is at least the figure above. The outputs change no earlier than
the early clock-to-output figures of section 4.3, for example 184.6 ps
after the clock edge at the block's pin for the grant outputs at FF
(199.0 ps in run r11). A receiving register in the chip meets hold if its
clock arrives no later than that, less its hold time and plus the wire to
it.

At SS the ``csr_*`` inputs need their data 29 ps later than in release 1.0,
because ``reg_clk`` reaches its registers later (section 3.1), and
``gnt_ready`` 19 ps later. A chip path that met hold against the figures of
release 1.0 must be checked again against these.

5. Test
=======

Scan runs with ``test_mode`` and ``scan_en`` high and both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, and both resets are
held released while the chains shift. The chains were traced from the final
netlist of run r14 by ``scripts/trace_scan_chains.py``, and they are listed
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
  (the worst setup path at SS, +87.7 ps in run r14, runs from a product
  register of the parent pipeline to its cap-less-refill register at G5 and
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
* the project's own checks of the final layout, which were not run on
  r14's build.

``make handoff`` and ``make views-check`` at three threads, on a copy of
run r14's build in which the layout stages were not run again, took 1 min
36 s and 26 s, and the views check passed. The final DEF of the set has the
checksum of the DEF that r14's sign-off run read. The GDS was merged again
in that build, and compared record by record with r14's own merge it
differs only in the time stamps of its library and structure headers, so
the GDS checksum changes from one build to the next. No second build of the
set from synthesis was made for release 1.1.
