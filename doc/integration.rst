.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ----------------------------------------------------------------------------

==============================
Reelfoot-HQS integration notes
==============================

``reelfoot_hqs`` is delivered as one hardened block on ASAP7, with its own
clock trees for ``clk`` and ``reg_clk``, its scan chains and its M9 supply
straps. Release 2.2 schedules 1,024 queues, 16 subscribers in each of its
64 classes. These notes give what a chip needs to place, supply, clock, time
and test it, and section 8 gives what changed from release 2.1.

The figures of sections 1 to 7 are from run r37, which laid release 2.2's
RTL out on its new outline, and from the record run r40, and a figure of
release 2.1 names that release and its run r32 or r33. Run r40's layout is
r37's with one buffer that the post-route repair added on one net of bank
3's rate write data: its pins are r37's, its slow and fast budget
references are r37's to the last digit, and its views against the flat
block differ from r37's by at most 0.3 ps, at the typical corner. The
layout figures were read from run r37's final database, and the timing
views, their comparison with the flat block and the root gate report were
made from that database and its extracted parasitics. The IR drop and the
block's worst slacks are r40's, from its sign-off command.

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

The die, and the abstract's size, is 216.540 x 142.290 um (30,811 um2).
Signal pins are 0.024 x 0.084 um shapes on the die edge, on M5 at the north
and south edges and on M4 at the east edge. Signals inside the block use M1
to M7. The pins are placed as in the table below, from west to east and
from south to north, with the x or y of each pin's centre measured from the
die's lower left corner.

========================  ======  =====  ==================
Pin                       Edge    Layer  Position (um)
========================  ======  =====  ==================
``qm_backlog``            north   M5     x 47.63
``qm_length[13:0]``       north   M5     x 49.88 to 79.12
``qm_ready``              north   M5     x 81.37
``qm_subscriber[9:0]``    north   M5     x 83.63 to 103.88
``qm_valid``              north   M5     x 106.14
``clk``                   north   M5     x 108.25
``gnt_committed``         north   M5     x 111.04
``gnt_port[2:0]``         north   M5     x 114.64 to 121.74
``gnt_ready``             north   M5     x 125.34
``gnt_subscriber[9:0]``   north   M5     x 128.89 to 161.10
``gnt_valid``             north   M5     x 164.65
``rst_n``                 north   M5     x 168.25
``port_ready[7:0]``       east    M4     y 130.81 to 140.51
``reg_clk``               south   M5     x 46.96
``reg_rst_n``             south   M5     x 47.87
``csr_ack``               south   M5     x 48.78
``csr_addr[15:0]``        south   M5     x 49.69 to 63.37
``csr_rdata[31:0]``       south   M5     x 64.28 to 92.60
``csr_req``               south   M5     x 93.52
``csr_wdata[0]``          south   M5     x 94.38
``csr_wdata[31:1]``       south   M5     x 122.60 to 149.96
``csr_write``             south   M5     x 150.88
``scan_en``               south   M5     x 151.79
``scan_in[8:0]``          south   M5     x 152.70 to 160.00
``scan_out[8:0]``         south   M5     x 160.91 to 168.20
``test_mode``             south   M5     x 169.12
========================  ======  =====  ==================

``clk`` stands on the track nearest the north centre, with the queue-manager
pins west of it at a pitch of 2.21 to 2.26 um and the grant pins and
``rst_n`` east of it at 3.55 to 3.60 um. The south pins stand at a pitch of
0.86 to 0.96 um, with ``reg_clk`` and ``reg_rst_n`` at their west end, and
the east pins at 1.34 to 1.39 um. The north and south pins lie between
x = 46.5 and 170.0 um, 6 um inside the pin edges of the inner bank columns,
and each edge's pins are spread evenly over their range, each on the
nearest track inside it. Every bus stands in bit order, with bit 0 at its
west end, or at its south end on the east edge. No south pin stands between
x = 94.38 and 122.60 um, which covers the span of the two register files
(99.41 to 117.13 um) and about 5 um on each side of it. ``csr_wdata[0]``
therefore stands west of the files, next to ``csr_req``, and the other 31
bits of the bus east of them. ``port_ready`` enters the east edge in the
north channel, above the east bank columns, whose top is at y = 129.12 um.
The pin centres were read from the final DEF of run r37.

The input pin loads in the SS shift view of run r37, which lists the scan
ports as well, are 0.6 to 0.9 fF for the data, scan and reset inputs, with
the exceptions listed below, and the outputs accept up to 92.2 fF and
320 ps of transition.

==============================  ============
Pin                             Load (fF)
==============================  ============
``scan_in[8]``                  17.4
``scan_in[1]``                  12.6
``qm_length[13]``               9.8
``qm_length[12]``               7.5
``scan_in[4]``                  7.2
``clk``                         2.9
``reg_clk``                     2.7
``qm_subscriber[5]``            2.3
``test_mode``                   2.1
``scan_in[0]``                  2.0
``port_ready[6]``               1.9
``port_ready[5]``               1.6
``gnt_ready``                   1.5
``qm_subscriber[6]``            1.2
``qm_subscriber[7]``            1.1
``port_ready[4]``               1.1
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
``VDD``  M9     20       1.6         4.88 to 210.08              10.8
``VSS``  M9     20       1.6         2.28 to 207.48              10.8
=======  =====  =======  ==========  ==========================  ============

Every strap runs from y = 1.071 to 141.219 um. The straps were read from the
final DEF of run r37.

2.3 Static IR drop
------------------

The static IR-drop limit is 2.5% per rail (17.5 mV at 0.7 V) at the cells,
and it covers the chip's grid down to the block's pins as well as the
block's own drop. The drop inside the block is measured by the sign-off
command with each rail fed over all its M9 pins, and its SRAM currents rest
on the macro power that the specification assumes (1.5 mW per 256x64,
1.0 mW per 256x32 and 0.9 mW per 64x64 macro), so the figures are
estimates. The figures below are the record run r40's, both worst at the
register file ``u_class_level_rf`` (103.6, 15.0 um); release 2.1's r33 gave
1.40% and 1.32%.

=======  ================  =============================  =================
Rail     Block drop        Left to the chip grid          Release and run
=======  ================  =============================  =================
``VDD``  1.63% (11.4 mV)   0.87% (6.1 mV)                 2.2, r40
``VSS``  1.53% (10.7 mV)   0.97% (6.8 mV)                 2.2, r40
=======  ================  =============================  =================

Release 2.2 has more cells and more straps on a larger die (section 8.6),
so these figures do not carry over to it. A chip grid should not rely on
the share left to it until release 2.2's drop is measured.

3. Clocks
=========

``clk`` runs at 800 MHz in mode ``func`` and ``reg_clk`` at 100 MHz. Both
run at 100 MHz in mode ``shift``. The two clocks are asynchronous to each
other. Each has its own tree inside the block, and the chip's tree should
end at the ``clk`` and ``reg_clk`` pins.

For bring-up or a tester that runs ``clk`` slower, the register port needs
``clk`` faster than 4/3 of ``reg_clk`` (interface, section 5.1): at a
``reg_clk`` of 100 MHz, above 133 MHz. The crossing's acknowledge falls at
the fourth ``clk`` edge after its request falls, and an access that follows
at once would otherwise take it for its own and return the previous read
data. Mode ``shift`` runs both clocks at 100 MHz, below this ratio, so a
register access that follows another at once is exposed to the same fault
there; the scan shift itself does not use the register port.

3.1 Arrival at the registers
----------------------------

The table gives the clock arrival at the block's registers after a rising
clock edge at its pin, with no driver on the pin and the 5% derates of the
block's constraints. The minimum and maximum are the views' clock tree arcs
at a transition of 0 ps at the pin, and they include the macros' clock
pins. The reference is the register that the port budgets count from
(section 4.1), as the views' ``_reference.txt`` files give it.

===========  ======  ========  ========  =================  =====
Clock        Corner  Minimum   Maximum   Reference          Run
                     (ps)      (ps)      (early / late)
===========  ======  ========  ========  =================  =====
``clk``      SS      195.9     295.2     210.03 / 248.28    r37
``clk``      TT      149.1     221.7     160.68 / 187.02    r37
``clk``      FF      122.8     183.7     132.38 / 153.30    r37
``reg_clk``  SS      106.0     123.1     106.79 / 122.36    r37
``reg_clk``  TT      81.0      94.3      81.84 / 93.23      r37
``reg_clk``  FF      66.7      78.1      67.37 / 77.07      r37
===========  ======  ========  ========  =================  =====

The block's own constraints drive the clock pins from a BUFx2 cell, which
adds its delay to every arrival. The views and the other figures in this
document leave that driver out.

At SS with that driver the latest ``clk`` pin is a macro's, at 315.0 ps,
against 296.6 ps for the latest flip-flop (root gate report on run r37), so
the maximum of ``clk`` rests on the macros' views and is an estimate
(section 7).
The ``reg_clk`` pin drives the tree's root buffer, whose centre is 4.8 um
from the pin. It drives one BUFx16f buffer 59.0 um further east and north,
which drives four buffers, and these drive the eleven leaf buffers of the
domain's 95 registers (final DEF of run r37).

3.2 Root clock gates
--------------------

The ``clk`` pin drives one cell, the BUFx24 root buffer of the tree, whose
centre is 5.9 um from the pin. The six root clock gates stand beside it
under the pin, every gate within 4.8 um of the root buffer and every enable
flip-flop within 2.1 um of its gate. The table gives their places from the
root gate report (``make gate-report``) on the final database of run r37
and its extracted parasitics. Depth counts the tree buffers between the
root buffer and the gate, and distances are Manhattan distances between
cell centres.

=========================  ===============  ===========  =====  ============
Gate                       Gated logic      From root    Depth  Enable
                                            buffer (um)         flip-flop to
                                                                gate (um)
=========================  ===============  ===========  =====  ============
``u_gate_sub_pipe``        subscriber       2.4          0      1.2
                           pipeline
``u_gate_parent_pipe``     parent pipeline  2.8          1      1.4
``u_gate_port_shapers``    port shapers     1.5          1      1.1
``u_gate_pick``            pick stages      3.2          1      1.2
``u_gate_csr``             register decode  3.8          2      2.1
``u_gate_event``           event FIFO       4.8          3      0.4
=========================  ===============  ===========  =====  ============

A chip that drives ``clk`` therefore loads only the root buffer and its
short wire (2.9 fF in the SS func view), and every gated branch and every
enable flip-flop takes its clock from that one buffer beside the pin. The
chip's clock arrival at the pin adds equally to the whole tree. The gates'
enable paths are launched and captured below the root buffer, so the chip's
clock does not time them. With the BUFx2 driver of the block's constraints,
the gates' clock pins see the edge 48.9 to 152.7 ps after it reaches the pin
at SS.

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

The table gives the figures of mode ``func`` in ps from run r37, view
first and flat block second. Slack is the worst over the group, and clock
to output is the latest and earliest change at an output after the clock
edge at the block's pin. CRPR is the flat block's credit on setup and hold
slack, in that order.

===================  ======  ===============  =============  ===========  ==============  ==============
Group                Corner  Setup slack      Hold slack     CRPR         Clock to        Clock to
                                                                          output, late    output, early
===================  ======  ===============  =============  ===========  ==============  ==============
``qm_*`` in          SS      504.5 / 504.3    47.4 / 47.2    ..           ..              ..
``gnt_ready``        SS      227.6 / 227.4    51.0 / 50.7    ..           ..              ..
``port_ready``       SS      229.0 / 228.9    37.9 / 37.6    ..           ..              ..
``csr_*`` in         SS      5293.7 / 5293.8  55.3 / 55.2    ..           ..              ..
``qm_ready``         SS      388.5 / 392.6    149.9 / 153.5  3.8 / 3.8    481.5 / 481.1   406.1 / 406.3
``gnt_*`` out        SS      214.7 / 218.8    149.5 / 153.2  3.9 / 3.9    655.3 / 654.9   405.8 / 405.9
``csr_*`` out        SS      5206.3 / 5217.4  129.9 / 145.2  10.8 / 15.3  370.5 / 370.2   260.3 / 260.3
``qm_*`` in          TT      576.8 / 575.6    26.7 / 25.4    ..           ..              ..
``gnt_ready``        TT      378.4 / 377.2    32.9 / 31.7    ..           ..              ..
``port_ready``       TT      328.2 / 327.2    25.3 / 24.0    ..           ..              ..
``csr_*`` in         TT      5351.7 / 5351.8  30.6 / 30.5    ..           ..              ..
``qm_ready``         TT      482.3 / 484.2    92.9 / 94.6    2.8 / 2.9    338.4 / 338.1   287.9 / 288.0
``gnt_*`` out        TT      366.2 / 368.1    100.6 / 102.4  2.9 / 2.8    454.5 / 454.3   295.6 / 295.8
``csr_*`` out        TT      5298.0 / 5303.3  83.0 / 88.2    5.1 / 5.1    253.8 / 253.7   184.3 / 184.3
``qm_*`` in          FF      612.0 / 611.5    16.1 / 15.0    ..           ..              ..
``gnt_ready``        FF      464.4 / 463.4    20.3 / 19.2    ..           ..              ..
``port_ready``       FF      380.7 / 379.8    17.1 / 16.0    ..           ..              ..
``csr_*`` in         FF      5384.3 / 5384.3  19.6 / 19.6    ..           ..              ..
``qm_ready``         FF      534.5 / 536.0    59.3 / 60.6    2.4 / 2.3    257.9 / 257.7   220.6 / 220.7
``gnt_*`` out        FF      449.0 / 450.6    70.3 / 71.7    2.4 / 2.4    343.3 / 343.1   231.6 / 231.7
``csr_*`` out        FF      5348.0 / 5355.1  55.6 / 65.0    6.9 / 9.4    189.3 / 189.2   140.7 / 140.7
===================  ======  ===============  =============  ===========  ==============  ==============

In mode ``shift`` the shift views give the same figures for the register
port, for ``qm_ready`` and for the ``gnt_*`` outputs, whose setup slack
grows by the 8.75 ns of the longer period. The functional inputs are held
low and untimed. The scan ports are given below in the same form.

===============================  ======  ===============  =============  ===========  ==============  ==============
Group                            Corner  Setup slack      Hold slack     CRPR         Clock to        Clock to
                                                                                      output, late    output, early
===============================  ======  ===============  =============  ===========  ==============  ==============
``scan_in``, ``scan_en``         SS      4158.4 / 4158.2  92.7 / 92.4    ..           ..              ..
``scan_out``                     SS      4887.7 / 4891.5  248.9 / 263.8  3.8 / 15.0   792.3 / 792.2   424.4 / 424.6
``scan_in``, ``scan_en``         TT      4574.1 / 4573.0  60.2 / 58.9    ..           ..              ..
``scan_out``                     TT      5071.1 / 5073.7  162.8 / 169.4  2.9 / 7.7    559.6 / 558.7   292.4 / 292.6
``scan_in``, ``scan_en``         FF      4807.6 / 4806.6  36.1 / 35.0    ..           ..              ..
``scan_out``                     FF      5171.8 / 5173.5  113.9 / 117.7  2.3 / 4.8    430.6 / 430.2   217.4 / 217.5
===============================  ======  ===============  =============  ===========  ==============  ==============

Every figure of the six views is within 3 ps of the flat block once the
CRPR credit is taken off, and the check printed ``PASS`` in run r37. The
largest difference is 1.3 ps, on the hold slack of the ``qm_*`` inputs, of
``port_ready`` and of the scan inputs at TT, higher in the view. At SS the
view's figures lie between 0.3 ps below (setup slack of ``qm_ready`` and of
the register port's outputs) and 0.4 ps above the flat block's, at TT
between 0.2 ps below and 1.3 ps above, and at FF between 0.2 ps below and
1.1 ps above.

4.4 Hold margin at the boundary
-------------------------------

At the boundary a chip timed flat sees the figures of section 4.3.
With the minimum delays of 0, an input meets hold if its data reaches the
driver of the pin no earlier than the reference's early arrival less the
group's hold slack, after the clock edge at the block's clock pin. The
earliest such arrivals of run r37 are listed below for mode ``func``, each
from the smaller of the view's and the flat block's hold slack.

===============  ========  ========  ========
Inputs           SS        TT        FF
===============  ========  ========  ========
``qm_*``         162.8 ps  135.3 ps  117.4 ps
``gnt_ready``    159.3 ps  129.0 ps  113.2 ps
``port_ready``   172.4 ps  136.7 ps  116.4 ps
``csr_*``        51.6 ps   51.3 ps   47.8 ps
===============  ========  ========  ========

A chip path into an input meets hold when its launching register's clock
arrival, counted from the clock edge at the block's pin, plus its delay to
the pin is at least the figure above. The outputs change no earlier than
the early clock-to-output figures of section 4.3, for example 231.6 ps
after the clock edge at the block's pin for the grant outputs at FF. A
receiving register in the chip meets hold if its clock arrives no later
than that, less its hold time and plus the wire to it.

In the record run r40 (sign-off command) the worst hold slack inside the
block is +12.0 ps at FF and +32.9 ps at SS in both modes, and the worst
setup slack +40.2 ps in mode ``func`` and +915.8 ps in mode ``shift`` at
SS, against +13.5, +37.4, +58.3 and +961.7 ps in release 2.1 (run r33). Flat timing of a chip
can read a block's internal hold a few picoseconds worse than the block
alone, so a chip's flat run should be read with that margin in mind.

5. Test
=======

Scan runs with ``test_mode`` and ``scan_en`` high and both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, and both resets are
held released while the chains shift. The chains were traced from the final
netlist of run r37 by ``scripts/trace_scan_chains.py``, and they are listed
below. An inverting chain gives the complement of its input at its output.

==============  ===========  ===========  ==============  =========
Chain           Clock        Flip-flops   Ports           Inverts
==============  ===========  ===========  ==============  =========
0 to 6          ``clk``      1,861 each   0 to 6          yes
7               ``clk``      1,862        7               no
8               ``reg_clk``  93           8               yes
==============  ===========  ===========  ==============  =========

The chains hold all 14,982 scan flip-flops. ``scan_out`` is held low while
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
  acknowledged up to the third ``reg_clk`` edge after ``rst_n`` asserts
  completed before the reset, which clears what it wrote. An access not
  acknowledged by then is held and completed after the initialization
  walk.

After the ``clk`` domain leaves reset, an initialization walk writes every
memory word with zero in 256 cycles. ``qm_ready`` stays low and register
accesses wait until it ends.

7. Estimates and open points
============================

The 14 macros have typical-only abstract views, which the block uses at
every corner with derates of 0.90 and 1.10. The following figures rest on
them and are estimates:

* internal setup and hold slack on the paths into and out of the SRAMs;
* the block's power, and the IR drop of section 2.3, whose SRAM currents
  are assumed values.

No port path passes through a macro, so the port checks and clock-to-output
arcs of the views rest on the standard cells alone. The macros' clock pins
do set the maximum clock tree arc of ``clk``, so that arc and the figures
of sections 3.1 and 8.3 that use it are estimates too.

The following were not checked:

* the views' geometry against the GDS, beyond the abstract's pins linking
  to every view pin in the wrapper;
* the reset inputs in the views, which the comparison leaves out;
* the views at other port drivers and loads than those of the block's
  constraints;
* the mean clock arrivals without the port driver, which no report of run
  r37 gives, so section 3.1 gives the views' arcs.

The hand-off set was built by ``make handoff`` from run r37's final
database and read as it left it. Its ``SHA256SUMS`` lists 19 files, each
matched its checksum, and the DEF, netlist, parasitics and GDS are the files
of run r37's ``final/`` byte for byte. The views and the root gate report of
section 3.2 were made from run r37's final database and parasitics with the
project's constraints, unchanged since release 1.2, and no layout stage was
run for them.

The sign-off of run r37 failed its electrical check at SS in both modes.
One pin, the input of the buffer ``hold17965``, saw a slew of 334.7 ps
against the limit of 320 ps. The post-route repair now repairs slew on the
extracted wires, and the record run r40 added one buffer there and passed
the electrical check.

Two limits of the subscriber rounds remain (specification, section 2.3, and
design review, section 11). At weight 2 and above with packets of more than
about 10 KB a subscriber's debt can reach the deficit's limit, and the part
cut off is not charged. By a model of the arithmetic, not a simulation,
weight 3 with packets of 16,351 bytes is served about 0.25% ahead of its
share. A held class whose credit one subscriber alone holds is served at
most once in four picks, so a block whose only eligible subscribers are in
such a class stays below one grant every two cycles. Weights 15, 0, 0 and 0
with packets of 64 bytes, alone under a class bucket of about 200 M
grants/s, take 115.2 M grants/s.

8. Changes from release 2.1
===========================

Release 2.2 changes once more how the subscribers of a class share its
grants, and it is laid out on a new outline to hold the added logic. The
figures of release 2.1 below are from its runs r32 and r33, and those of
release 2.2 from run r37. The ports, their widths, edges and layers, the
resets, the budgets and the constraints are unchanged. The pins' places,
the abstract's size and the supply straps change with the outline.

8.1 Subscriber rounds and ``STATE``
-----------------------------------

Subscribers of one class share its grants in proportion to ``weight + 1``
in the two cases that release 2.1 left open (specification, section 2.3).
A grant whose debt is several quanta now sits out as many round starts of
its class, counted by a two-bit park count for each subscriber, where
release 2.1 let it sit out one. A class that its class or port bucket
closes with backlog is held, and a held class waits for its subscriber with
credit whether or not the block is busy, while the class summaries leave it
out so that the pick goes to another class. A subscriber that would sit out
starts while its class has no other candidate takes credit at once, and a
class whose candidates are all parked jumps to its next round without a
pick. The limits that remain are given in section 7.

``STATE`` is unchanged. A deficit read from ``WEIGHT`` after a debt of more
than one quantum now holds the quanta of all the round starts that the
subscriber sits out, where release 2.1's held the quantum of one. The park
count cannot be read.

8.2 Outline and pins
--------------------

The die grows to hold the park counts and held classes, and its north
channel above the bank columns widens from 4 to 12 um. Every pin moves with
the outline, and each keeps its edge, its layer and its order along the
edge. The table compares the two releases.

===============================  ========================  ========================
Item                             Release 2.2 (run r37)     Release 2.1 (run r32)
===============================  ========================  ========================
Die and abstract (um)            216.540 x 142.290         189.324 x 134.190
Die area                         30,811 um2                25,405 um2
``clk``                          x 108.25                  x 94.67
North and south pins             x 46.96 to 169.12         x 46.86 to 142.76
Queue-manager pin pitch          2.21 to 2.26 um           1.73 to 1.78 um
Grant pin pitch                  3.55 to 3.60 um           2.74 to 2.78 um
South pin pitch                  0.86 to 0.96 um           0.62 to 0.67 um
``port_ready``                   y 130.81 to 140.51        y 130.28 to 132.92
East pin pitch                   1.34 to 1.39 um           0.34 to 0.38 um
Register files                   x 99.41 to 117.13         x 85.80 to 103.52
No south pin between             x 94.38 and 122.60        x 80.17 and 108.83
===============================  ========================  ========================

The register files stay at the south centre, and the south pins still
leave them and about 5 um on each side clear. ``csr_wdata[0]`` now stands
west of the files, next to ``csr_req``, where release 2.1 put the whole of
``csr_wdata`` east of them. A chip that routed to release 2.1's pins must
move every connection.

8.3 Clock arrivals
------------------

The views' clock tree arcs, without a driver, compare as follows.

===========  ======  ===================  ===================
Clock        Corner  Minimum / maximum,   Minimum / maximum,
                     2.2 (ps)             2.1 (ps)
===========  ======  ===================  ===================
``clk``      SS      195.9 / 295.2        171.1 / 260.2
``clk``      TT      149.1 / 221.7        131.1 / 194.8
``clk``      FF      122.8 / 183.7        106.0 / 158.3
``reg_clk``  SS      106.0 / 123.1        80.5 / 95.1
``reg_clk``  TT      81.0 / 94.3          61.5 / 72.7
``reg_clk``  FF      66.7 / 78.1          51.1 / 60.5
===========  ======  ===================  ===================

The budgets' reference registers at SS have early and late arrivals of
210.03 and 248.28 ps for ``clk`` and 106.79 and 122.36 ps for ``reg_clk``,
against 184.27 and 220.33 ps and 81.09 and 94.31 ps. At SS the ``clk``
tree's earliest pin comes 24.9 ps later and its latest 35.0 ps later, so its
spread grows from 89.1 to 99.3 ps. The ``reg_clk`` tree has a level of
buffers more than in release 2.1, and its pins come 25.5 to 28.0 ps later
at SS. A chip that balanced its clocks to release 2.1's arrivals must take
the new ones.

8.4 Port timing
---------------

The table compares the views of the two releases at SS in mode ``func``.
Slack is against the port budgets of section 4.1, and the output times are
the latest and earliest change after the clock edge at the pin.

=================  =================  =================  ==================  ===================
Port group         Setup slack (ps)   Hold slack (ps)    Latest output (ps)  Earliest output (ps)
                   2.2 / 2.1          2.2 / 2.1          2.2 / 2.1           2.2 / 2.1
=================  =================  =================  ==================  ===================
``gnt_*``          214.7 / 167.5      149.5 / 188.7      655.3 / 676.8       405.8 / 417.0
``gnt_ready``      227.6 / 183.8      51.0 / 163.2       ..                  ..
``port_ready``     229.0 / 222.0      37.9 / 68.8        ..                  ..
``qm_ready``       388.5 / 184.0      149.9 / 333.6      481.5 / 660.2       406.1 / 561.9
``qm_*`` in        504.5 / 415.4      47.4 / 61.1        ..                  ..
``csr_*`` in       5293.7 / 5322.6    55.3 / 54.9        ..                  ..
``csr_*`` out      5206.3 / 5215.8    129.9 / 130.9      370.5 / 335.3       260.3 / 233.2
=================  =================  =================  ==================  ===================

Every group keeps positive slack, and setup slack grows for every ``clk``
group. ``qm_ready`` changes up to 178.7 ps earlier at SS and keeps 388.5 ps
of its 560 ps output budget, where it kept 184.0 ps. The register port's
outputs change up to 35.2 ps later. Hold is where release 2.2 asks more of
a chip. The ``qm_ready`` and grant outputs change earlier at every corner,
as early as 406.1 and 405.8 ps after the clock edge at SS, against 561.9
and 417.0 ps, and every functional input needs its data later. The
earliest arrivals at which the inputs meet hold (section 4.4) are listed
below for both releases.

===============  ========================  ========================
Inputs           Release 2.2, SS / TT /    Release 2.1, SS / TT /
                 FF (ps)                   FF (ps)
===============  ========================  ========================
``qm_*``         162.8 / 135.3 / 117.4     123.2 / 103.2 / 88.1
``gnt_ready``    159.3 / 129.0 / 113.2     21.1 / 35.8 / 44.2
``port_ready``   172.4 / 136.7 / 116.4     116.1 / 92.1 / 78.1
``csr_*``        51.6 / 51.3 / 47.8        26.2 / 32.1 / 32.6
===============  ========================  ========================

``gnt_ready`` needs its data up to 138.2 ps later than in release 2.1 and
``port_ready`` up to 56.3 ps later, so every chip path into the inputs and
out of ``qm_ready`` and the grant outputs must be checked for hold again.

In mode ``shift`` ``scan_out`` changes no earlier than 424.4 ps after the
clock edge at SS, against 297.4 ps, and 217.4 ps at FF, against 155.4 ps,
and no later than 792.3 ps at SS, against 649.6 ps. Its setup slack at SS
falls from 5004.7 to 4887.7 ps.

8.5 Scan chains
---------------

Every ``clk`` chain is 282 or 283 flip-flops longer. Chains 0, 2 and 5 now
invert, and chain 7 no longer does. The ``reg_clk`` chain is unchanged.

==========  ===========  =====================  =====================
Chain       Clock        Release 2.2 (run r37)  Release 2.1 (run r32)
==========  ===========  =====================  =====================
0           ``clk``      1,861, inverts         1,578
1           ``clk``      1,861, inverts         1,579, inverts
2           ``clk``      1,861, inverts         1,578
3           ``clk``      1,861, inverts         1,579, inverts
4           ``clk``      1,861, inverts         1,579, inverts
5           ``clk``      1,861, inverts         1,578
6           ``clk``      1,861, inverts         1,579, inverts
7           ``clk``      1,862                  1,579, inverts
8           ``reg_clk``  93, inverts            93, inverts
==========  ===========  =====================  =====================

The chains hold 14,982 scan flip-flops, against 12,722. Test patterns made
for release 2.1 do not apply.

8.6 Supply
----------

The block has 20 ``VDD`` and 20 ``VSS`` straps on M9, against 17 and 18,
at the same width of 1.6 um and pitch of 10.8 um, and each runs from
y = 1.071 to 141.219 um, where release 2.1's ran to 133.119 um. Release
2.2 leaves 0.87% on ``VDD`` and 0.97% on ``VSS`` to the chip grid, against
1.10% and 1.18% in release 2.1 (section 2.3).
