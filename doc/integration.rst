.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ----------------------------------------------------------------------------

==============================
Reelfoot-HQS integration notes
==============================

``reelfoot_hqs`` is delivered as one hardened block on ASAP7, with its own
clock trees for ``clk`` and ``reg_clk``, its scan chains and its M9 supply
straps. Release 2.3 schedules 1,024 queues, 16 subscribers in each of its
64 classes. These notes give what a chip needs to place, supply, clock, time
and test it, and section 8 gives what changed from release 2.2.

The figures of sections 1 to 7 are from run r43, the record run of release
2.3 (``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 2d02e4f),
and a figure of release 2.2 names that release and its run r37 or r40.
Release 2.3 keeps release 2.2's outline: the pins and the M9 straps of r43's
final DEF are r37's to the last database unit. The layout figures were read
from run r43's final database, and the timing views, their comparison with
the flat block and the root gate report were made from a copy of that
database and its extracted parasitics. The IR drop and the block's worst
slacks are r43's, from its sign-off command.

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
The pin centres were read from the final DEF of run r43.

The input pin loads in the SS shift view of run r43, which lists the scan
ports as well, are 0.6 to 1.4 fF for the data, scan and reset inputs, with
the exceptions listed below, and the outputs accept up to 92.2 fF and
320 ps of transition.

==============================  ============
Pin                             Load (fF)
==============================  ============
``scan_in[1]``                  22.3
``scan_in[8]``                  13.7
``csr_write``                   12.7
``scan_in[3]``                  8.7
``qm_subscriber[2]``            5.2
``scan_in[2]``                  4.8
``qm_subscriber[1]``            4.7
``qm_length[13]``               4.2
``qm_length[12]``               3.5
``scan_en``                     3.2
``clk``                         3.0
``reg_clk``                     3.0
``qm_subscriber[9]``            2.9
``qm_length[11]``               2.6
``qm_length[1]``                2.3
``qm_length[9]``                2.1
``qm_length[0]``                1.8
``qm_length[10]``               1.7
``port_ready[5]``               1.7
``gnt_ready``                   1.6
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
final DEF of run r43.

2.3 Static IR drop
------------------

The static IR-drop limit is 2.5% per rail (17.5 mV at 0.7 V) at the cells,
and it covers the chip's grid down to the block's pins as well as the
block's own drop. The drop inside the block is measured by the sign-off
command with each rail fed over all its M9 pins, and its SRAM currents rest
on the macro power that the specification assumes (1.5 mW per 256x64,
1.0 mW per 256x32 and 0.9 mW per 64x64 macro), so the figures are
estimates. The figures below are run r43's, both worst at the register
file ``u_class_level_rf`` (103.6, 15.0 um); release 2.2's r40 gave 1.63%
and 1.53%.

=======  ================  =============================  =================
Rail     Block drop        Left to the chip grid          Release and run
=======  ================  =============================  =================
``VDD``  1.66% (11.6 mV)   0.84% (5.9 mV)                 2.3, r43
``VSS``  1.56% (10.9 mV)   0.94% (6.6 mV)                 2.3, r43
=======  ================  =============================  =================

Release 2.3 keeps release 2.2's die and straps and has 808 more logic
cells placed (section 8.2); its drop is 0.03% above release 2.2's on each
rail.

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
``clk``      SS      199.4     284.8     215.92 / 253.70    r43
``clk``      TT      152.5     215.8     164.09 / 192.41    r43
``clk``      FF      125.9     177.4     135.53 / 157.26    r43
``reg_clk``  SS      86.4      113.2     91.90 / 104.07     r43
``reg_clk``  TT      64.5      88.5      71.18 / 80.62      r43
``reg_clk``  FF      52.7      74.7      59.26 / 67.19      r43
===========  ======  ========  ========  =================  =====

The block's own constraints drive the clock pins from a BUFx2 cell, which
adds its delay to every arrival. The views and the other figures in this
document leave that driver out.

At SS with that driver the latest ``clk`` pin is a macro's, at 304.4 ps,
against 290.9 ps for the latest flip-flop (root gate report on run r43), so
the maximum of ``clk`` rests on the macros' views and is an estimate
(section 7).
The ``reg_clk`` pin drives the tree's root buffer, a BUFx24 whose centre is
6.2 um from the pin. It drives one BUFx16f buffer 41.7 um further east,
which drives the seven leaf buffers of the domain's 95 registers (final DEF
of run r43).

3.2 Root clock gates
--------------------

The ``clk`` pin drives one cell, the BUFx24 root buffer of the tree, whose
centre is 6.2 um from the pin. The six root clock gates stand beside it
under the pin, every gate within 4.4 um of the root buffer and every enable
flip-flop within 2.0 um of its gate. The table gives their places from the
root gate report (``make gate-report``) on the final database of run r43
and its extracted parasitics. Depth counts the tree buffers between the
root buffer and the gate, and distances are Manhattan distances between
cell centres.

=========================  ===============  ===========  =====  ============
Gate                       Gated logic      From root    Depth  Enable
                                            buffer (um)         flip-flop to
                                                                gate (um)
=========================  ===============  ===========  =====  ============
``u_gate_sub_pipe``        subscriber       2.5          0      1.4
                           pipeline
``u_gate_parent_pipe``     parent pipeline  3.6          1      2.0
``u_gate_port_shapers``    port shapers     2.5          1      2.0
``u_gate_pick``            pick stages      3.6          1      0.5
``u_gate_csr``             register decode  4.3          2      2.0
``u_gate_event``           event FIFO       4.4          2      1.0
=========================  ===============  ===========  =====  ============

A chip that drives ``clk`` therefore loads only the root buffer and its
short wire (3.0 fF in the SS func view), and every gated branch and every
enable flip-flop takes its clock from that one buffer beside the pin. The
chip's clock arrival at the pin adds equally to the whole tree. The gates'
enable paths are launched and captured below the root buffer, so the chip's
clock does not time them. With the BUFx2 driver of the block's constraints,
the gates' clock pins see the edge 47.5 to 129.4 ps after it reaches the pin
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

The table gives the figures of mode ``func`` in ps from run r43, view
first and flat block second. Slack is the worst over the group, and clock
to output is the latest and earliest change at an output after the clock
edge at the block's pin. CRPR is the flat block's credit on setup and hold
slack, in that order.

===================  ======  ===============  =============  ===========  ==============  ==============
Group                Corner  Setup slack      Hold slack     CRPR         Clock to        Clock to
                                                                          output, late    output, early
===================  ======  ===============  =============  ===========  ==============  ==============
``qm_*`` in          SS      398.2 / 397.1    48.8 / 47.5    ..           ..              ..
``gnt_ready``        SS      180.0 / 178.9    124.2 / 123.0  ..           ..              ..
``port_ready``       SS      220.9 / 219.8    120.5 / 119.3  ..           ..              ..
``csr_*`` in         SS      5310.3 / 5310.4  53.3 / 53.2    ..           ..              ..
``qm_ready``         SS      296.5 / 299.4    226.0 / 228.7  3.6 / 3.6    579.5 / 579.0   487.7 / 488.1
``gnt_*`` out        SS      183.2 / 192.6    236.5 / 245.4  10.1 / 10.1  692.7 / 692.4   498.2 / 498.2
``csr_*`` out        SS      5250.2 / 5257.1  105.3 / 111.9  6.6 / 6.6    311.7 / 311.4   217.4 / 217.4
``qm_*`` in          TT      505.1 / 505.2    28.7 / 28.2    ..           ..              ..
``gnt_ready``        TT      340.0 / 340.0    88.7 / 88.6    ..           ..              ..
``port_ready``       TT      309.9 / 310.0    82.7 / 82.6    ..           ..              ..
``csr_*`` in         TT      5361.9 / 5362.0  27.1 / 27.1    ..           ..              ..
``qm_ready``         TT      415.1 / 418.1    150.3 / 153.0  2.8 / 2.7    409.0 / 408.7   350.7 / 350.8
``gnt_*`` out        TT      337.2 / 345.1    160.1 / 167.6  7.4 / 7.4    486.9 / 486.3   360.5 / 360.7
``csr_*`` out        TT      5329.1 / 5334.2  63.8 / 68.8    4.9 / 5.0    212.1 / 211.9   152.5 / 152.5
``qm_*`` in          FF      566.0 / 565.9    19.8 / 19.5    ..           ..              ..
``gnt_ready``        FF      429.4 / 429.3    64.4 / 64.1    ..           ..              ..
``port_ready``       FF      360.6 / 360.5    56.4 / 56.1    ..           ..              ..
``csr_*`` in         FF      5388.2 / 5388.2  14.2 / 14.2    ..           ..              ..
``qm_ready``         FF      482.0 / 484.4    103.6 / 105.7  2.3 / 2.2    313.5 / 313.2   268.9 / 268.9
``gnt_*`` out        FF      424.8 / 438.4    116.2 / 129.7  13.6 / 13.6  370.7 / 370.5   281.5 / 281.6
``csr_*`` out        FF      5371.7 / 5375.9  40.6 / 44.7    4.0 / 4.1    157.6 / 157.4   115.8 / 115.8
===================  ======  ===============  =============  ===========  ==============  ==============

In mode ``shift`` the shift views give the same figures for the register
port, for ``qm_ready`` and for the ``gnt_*`` outputs, whose setup slack
grows by the 8.75 ns of the longer period. The functional inputs are held
low and untimed. The scan ports are given below in the same form.

===============================  ======  ===============  =============  ===========  ==============  ==============
Group                            Corner  Setup slack      Hold slack     CRPR         Clock to        Clock to
                                                                                      output, late    output, early
===============================  ======  ===============  =============  ===========  ==============  ==============
``scan_in``, ``scan_en``         SS      4084.4 / 4083.6  80.9 / 78.3    ..           ..              ..
``scan_out``                     SS      5019.2 / 5028.6  228.9 / 238.1  10.1 / 10.2  666.7 / 666.3   363.0 / 363.2
``scan_in``, ``scan_en``         TT      4498.9 / 4499.2  51.7 / 51.3    ..           ..              ..
``scan_out``                     TT      5156.3 / 5168.3  145.2 / 156.6  11.4 / 11.3  477.8 / 477.1   248.4 / 248.5
``scan_in``, ``scan_en``         FF      4733.0 / 4733.2  30.5 / 29.9    ..           ..              ..
``scan_out``                     FF      5236.9 / 5242.8  98.5 / 104.2   5.9 / 5.9    368.6 / 368.4   184.0 / 184.0
===============================  ======  ===============  =============  ===========  ==============  ==============

Every figure of the six views is within 3 ps of the flat block once the
CRPR credit is taken off, and the check printed ``PASS`` on run r43's
final database. The largest difference is 2.6 ps, on the hold slack of the
scan inputs at SS, higher in the view. At SS the view's figures lie between
0.4 ps below (earliest change of ``qm_ready``) and 2.6 ps above the flat
block's, at TT between 0.6 ps below and 0.7 ps above, and at FF between
0.2 ps below and 0.6 ps above.

4.4 Hold margin at the boundary
-------------------------------

At the boundary a chip timed flat sees the figures of section 4.3.
With the minimum delays of 0, an input meets hold if its data reaches the
driver of the pin no earlier than the reference's early arrival less the
group's hold slack, after the clock edge at the block's clock pin. The
earliest such arrivals of run r43 are listed below for mode ``func``, each
from the smaller of the view's and the flat block's hold slack.

===============  ========  ========  ========
Inputs           SS        TT        FF
===============  ========  ========  ========
``qm_*``         168.4 ps  135.9 ps  116.0 ps
``gnt_ready``    92.9 ps   75.5 ps   71.4 ps
``port_ready``   96.6 ps   81.5 ps   79.4 ps
``csr_*``        38.7 ps   44.1 ps   45.1 ps
===============  ========  ========  ========

A chip path into an input meets hold when its launching register's clock
arrival, counted from the clock edge at the block's pin, plus its delay to
the pin is at least the figure above. The outputs change no earlier than
the early clock-to-output figures of section 4.3, for example 281.5 ps
after the clock edge at the block's pin for the grant outputs at FF. A
receiving register in the chip meets hold if its clock arrives no later
than that, less its hold time and plus the wire to it.

In run r43 (sign-off command) the worst hold slack inside the block is
+9.8 ps at FF and +33.6 ps at SS in both modes, and the worst setup slack
+45.6 ps in mode ``func`` and +961.7 ps in mode ``shift`` at SS, against
+12.0, +32.9, +40.2 and +915.8 ps in release 2.2 (run r40). Flat timing of a chip
can read a block's internal hold a few picoseconds worse than the block
alone, so a chip's flat run should be read with that margin in mind.

5. Test
=======

Scan runs with ``test_mode`` and ``scan_en`` high and both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, and both resets are
held released while the chains shift. The chains were traced from the final
netlist of run r43 by ``scripts/trace_scan_chains.py``, and they are listed
below. An inverting chain gives the complement of its input at its output.

==============  ===========  ===========  ==============  =========
Chain           Clock        Flip-flops   Ports           Inverts
==============  ===========  ===========  ==============  =========
0 to 7          ``clk``      1,880 each   0 to 7          no
8               ``reg_clk``  93           8               yes
==============  ===========  ===========  ==============  =========

The chains hold all 15,133 scan flip-flops. ``scan_out`` is held low while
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
  r43 gives, so section 3.1 gives the views' arcs.

The hand-off set was built by ``make handoff`` in a copy of run r43's
build folder and read as it left it. Its ``SHA256SUMS`` lists 19 files, each
matched its checksum, and the DEF, netlist and parasitics are the files of
run r43's ``final/`` byte for byte. The GDS was merged again in the copy
from the same DEF; it differs from r43's only in the dates of its library
and structure records. The views and the root gate report of section 3.2
were made from the same database and parasitics with the project's
constraints, unchanged since release 1.2, and no layout stage was run for
them.

Limits of the subscriber rounds remain (specification, sections 2.3 and
3.1, and design review, sections 11 and 12). At weight 2 and above with
packets of more than about 10 KB a subscriber's debt can reach the
deficit's limit, and the part cut off is not charged. By a model of the
arithmetic, not a simulation, weight 3 with packets of 16,351 bytes is
served about 0.25% ahead of its share. A class whose shaper holds it waits
for its subscriber with credit only until the bucket that closed it
overflows; where the picks and not the bucket limit it, its weights hold
only as far as each subscriber's one grant in four picks allows, and with a
class burst of about 1 KB or less, which fills while the refresh scan
reopens the class, only as the picks give them. Committed work is not
granted in excess mode, but the pick after one that waited in a class can
be made in excess mode elsewhere.

8. Changes from release 2.2
===========================

Release 2.3 changes how a class that its shaper holds waits, keeps committed
work out of excess mode and moves a bank mask off a pick that it would
leave without a candidate (specification, sections 2.3, 3.1 and 5.3). It
keeps release 2.2's outline and was laid out again. The figures of release
2.2 below are from its runs r37 and r40. The ports, their widths, edges and
layers, the pins' places, the supply straps, the resets, the budgets and the
constraints are unchanged.

8.1 Scheduling and bounds
-------------------------

A held class waits for its subscriber with credit only until a grant finds
the bucket that closed it overflowing, and it is no longer kept held by its
own waits, so a block whose only eligible subscribers are in such a class
issues one grant every two cycles where release 2.2 could stay at a quarter
of that. A subscriber whose own, class and port committed buckets conform
is granted in committed mode (``gnt_committed`` 1), where release 2.2
could grant it in excess mode beside excess-only class mates. A background
request that masks a bank waits one more pick where the pick's class has no
candidate outside that bank, so the worst register access rises from 35 to
37 ``reg_clk`` cycles and each status event ahead in a bank that every
grant uses adds up to 242 cycles instead of 226 (interface, sections 2 and
5.1). The registers and their fields are unchanged.

8.2 Outline and pins
--------------------

The die, the abstract, every pin and every M9 strap are release 2.2's: run
r43's final DEF and run r37's give the same pins and straps to the last
database unit. The netlist has 118,996 cells after synthesis against
119,146, and 132,688 logic cells placed against 131,880.

8.3 Clock arrivals
------------------

The views' clock tree arcs, without a driver, compare as follows.

===========  ======  ===================  ===================
Clock        Corner  Minimum / maximum,   Minimum / maximum,
                     2.3 (ps)             2.2 (ps)
===========  ======  ===================  ===================
``clk``      SS      199.4 / 284.8        195.9 / 295.2
``clk``      TT      152.5 / 215.8        149.1 / 221.7
``clk``      FF      125.9 / 177.4        122.8 / 183.7
``reg_clk``  SS      86.4 / 113.2         106.0 / 123.1
``reg_clk``  TT      64.5 / 88.5          81.0 / 94.3
``reg_clk``  FF      52.7 / 74.7          66.7 / 78.1
===========  ======  ===================  ===================

The budgets' reference registers at SS have early and late arrivals of
215.92 and 253.70 ps for ``clk`` and 91.90 and 104.07 ps for ``reg_clk``,
against 210.03 and 248.28 ps and 106.79 and 122.36 ps. At SS the ``clk``
tree's spread falls from 99.3 to 85.4 ps. The ``reg_clk`` tree has a level
of buffers fewer, and its pins come 9.9 to 19.6 ps earlier at SS. A chip
that balanced its clocks to release 2.2's arrivals must take the new ones.

8.4 Port timing
---------------

The table compares the views of the two releases at SS in mode ``func``.
Slack is against the port budgets of section 4.1, and the output times are
the latest and earliest change after the clock edge at the pin.

=================  =================  =================  ==================  ===================
Port group         Setup slack (ps)   Hold slack (ps)    Latest output (ps)  Earliest output (ps)
                   2.3 / 2.2          2.3 / 2.2          2.3 / 2.2           2.3 / 2.2
=================  =================  =================  ==================  ===================
``gnt_*``          183.2 / 214.7      236.5 / 149.5      692.7 / 655.3       498.2 / 405.8
``gnt_ready``      180.0 / 227.6      124.2 / 51.0       ..                  ..
``port_ready``     220.9 / 229.0      120.5 / 37.9       ..                  ..
``qm_ready``       296.5 / 388.5      226.0 / 149.9      579.5 / 481.5       487.7 / 406.1
``qm_*`` in        398.2 / 504.5      48.8 / 47.4        ..                  ..
``csr_*`` in       5310.3 / 5293.7    53.3 / 55.3        ..                  ..
``csr_*`` out      5250.2 / 5206.3    105.3 / 129.9      311.7 / 370.5       217.4 / 260.3
=================  =================  =================  ==================  ===================

Every group keeps positive slack. Setup slack falls for the ``clk`` groups,
most for the ``qm_*`` inputs (106.3 ps less) and ``qm_ready`` (92.0 ps
less): ``qm_ready`` changes up to 98.0 ps later at SS and keeps 296.5 ps of
its 560 ps output budget. Hold is where release 2.3 asks less of a chip:
the grant outputs and ``qm_ready`` change no earlier than 498.2 and 487.7 ps
after the clock edge at SS, against 405.8 and 406.1 ps, and ``gnt_ready``
and ``port_ready`` can take their data earlier. The earliest arrivals at
which the inputs meet hold (section 4.4) are listed below for both
releases.

===============  ========================  ========================
Inputs           Release 2.3, SS / TT /    Release 2.2, SS / TT /
                 FF (ps)                   FF (ps)
===============  ========================  ========================
``qm_*``         168.4 / 135.9 / 116.0     162.8 / 135.3 / 117.4
``gnt_ready``    92.9 / 75.5 / 71.4        159.3 / 129.0 / 113.2
``port_ready``   96.6 / 81.5 / 79.4        172.4 / 136.7 / 116.4
``csr_*``        38.7 / 44.1 / 45.1        51.6 / 51.3 / 47.8
===============  ========================  ========================

The ``qm_*`` inputs need their data up to 5.6 ps later than in release 2.2
at SS, so chip paths into them must be checked for hold again; the other
inputs need it earlier. The register port's outputs change up to 58.8 ps
earlier at SS.

In mode ``shift`` ``scan_out`` changes no earlier than 363.0 ps after the
clock edge at SS, against 424.4 ps, and 184.0 ps at FF, against 217.4 ps,
and no later than 666.7 ps at SS, against 792.3 ps. Its setup slack at SS
grows from 4887.7 to 5019.2 ps.

8.5 Scan chains
---------------

Every ``clk`` chain holds 1,880 flip-flops, against 1,861 or 1,862, and no
``clk`` chain inverts, where release 2.2's chains 0 to 6 did. The
``reg_clk`` chain is unchanged, 93 flip-flops, inverting. The chains hold
15,133 scan flip-flops, against 14,982. Test patterns made for release 2.2
do not apply.

8.6 Supply
----------

The straps are release 2.2's. Release 2.3 leaves 0.84% on ``VDD`` and
0.94% on ``VSS`` to the chip grid, against 0.87% and 0.97% in release 2.2
(section 2.3).
