.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ----------------------------------------------------------------------------

==============================
Reelfoot-HQS integration notes
==============================

``reelfoot_hqs`` is delivered as one hardened block on ASAP7, with its own
clock trees for ``clk`` and ``reg_clk``, its scan chains and its M9 supply
straps. Release 2.0 schedules 1,024 queues, 16 subscribers in each of its
64 classes. These notes give what a chip needs to place, supply, clock, time
and test it, and section 8 gives what changed from release 1.2.

The figures of sections 1 to 7 are from run r26, which laid the block out
afresh on a wider outline, and a figure of release 1.2 names that release
and its run r21. The layout figures were read from run r26's final
database and the timing views and their comparison with the flat block were
made from that same database. The sign-off figures (IR drop, power,
internal slack and clock arrivals with the port driver) are from the record
run r27, a clean build of the same sources whose final DEF is run r26's byte
for byte.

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

The die, and the abstract's size, is 189.324 x 134.190 um (25,405 um2).
Signal pins are 0.024 x 0.084 um shapes on the die edge, on M5 at the north
and south edges and on M4 at the east edge. Signals inside the block use M1
to M7. The pins are placed as in the table below, from west to east and
from south to north, with the x or y of each pin's centre measured from the
die's lower left corner.

=======================  ======  =====  ==================
Pin                      Edge    Layer  Position (um)
=======================  ======  =====  ==================
``qm_backlog``           north   M5     x 47.39
``qm_length[13:0]``      north   M5     x 49.12 to 71.82
``qm_ready``             north   M5     x 73.60
``qm_subscriber[9:0]``   north   M5     x 75.32 to 91.07
``qm_valid``             north   M5     x 92.80
``clk``                  north   M5     x 94.67
``gnt_committed``        north   M5     x 97.07
``gnt_port[2:0]``        north   M5     x 99.80 to 105.37
``gnt_ready``            north   M5     x 108.16
``gnt_subscriber[9:0]``  north   M5     x 110.94 to 135.85
``gnt_valid``            north   M5     x 138.64
``rst_n``                north   M5     x 141.42
``port_ready[7:0]``      east    M4     y 130.28 to 132.92
``reg_clk``              south   M5     x 46.86
``reg_rst_n``            south   M5     x 47.48
``csr_ack``              south   M5     x 48.16
``csr_addr[15:0]``       south   M5     x 48.83 to 58.62
``csr_rdata[31:0]``      south   M5     x 59.24 to 79.50
``csr_req``              south   M5     x 80.17
``csr_wdata[31:0]``      south   M5     x 108.83 to 129.08
``csr_write``            south   M5     x 129.76
``scan_en``              south   M5     x 130.38
``scan_in[8:0]``         south   M5     x 131.05 to 136.28
``scan_out[8:0]``        south   M5     x 136.91 to 142.14
``test_mode``            south   M5     x 142.76
=======================  ======  =====  ==================

``clk`` stands on the track nearest the north centre, with the queue-manager
pins west of it at a pitch of 1.73 to 1.78 um and the grant pins and
``rst_n`` east of it at 2.74 to 2.78 um. The south pins stand at a pitch of
0.62 to 0.67 um, with ``reg_clk`` and ``reg_rst_n`` at their west end, and
the east pins at 0.34 to 0.38 um. The north and south pins lie between
x = 46.5 and 142.8 um, 6 um inside the pin edges of the inner bank columns,
and each edge's pins are spread evenly over their range, each on the
nearest track inside it. Every bus stands in bit order, with bit 0 at its
west end, or at its south end on the east edge. No south pin stands between
x = 80.17 and 108.83 um, which covers the span of the two register files
(85.80 to 103.52 um) and about 5 um on each side of it, so the whole of
``csr_wdata`` stands east of the files. ``port_ready`` enters the east edge
in the north channel, above the east bank columns, whose top is at
y = 129.12 um. The pin centres were read from the final DEF of run r26.

The input pin loads in the SS func view of run r26 are 0.6 to 0.8 fF for
the data and scan inputs and both resets, with the exceptions listed below,
and the outputs accept up to 92.2 fF and 320 ps of transition.

==============================  ============
Pin                             Load (fF)
==============================  ============
``test_mode``                   10.8
``reg_clk``                     3.3
``clk``                         3.1
``port_ready[2]``               2.3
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
``VDD``  M9     17       1.6         4.88 to 177.68              10.8
``VSS``  M9     18       1.6         2.28 to 185.88              10.8
=======  =====  =======  ==========  ==========================  ============

Every strap runs from y = 1.071 to 133.119 um, except the easternmost
``VSS`` strap, which reaches y = 133.480 um. The straps were read from the
final DEF of run r26.

2.3 Static IR drop
------------------

The static IR-drop limit is 2.5% per rail (17.5 mV at 0.7 V) at the cells,
and it covers the chip's grid down to the block's pins as well as the
block's own drop. The drop inside the block is measured by the sign-off
command with each rail fed over all its M9 pins, and its SRAM currents rest
on the macro power that the specification assumes (1.5 mW per 256x64,
1.0 mW per 256x32 and 0.9 mW per 64x64 macro), so the figures are
estimates. Run r27 gave the drops below, both worst at the register file
``u_class_rate_rf`` (99.3, 15.0 um), with 48.11 mW drawn in all.

=======  ================  =============================  =========
Rail     Block drop        Left to the chip grid          Run
=======  ================  =============================  =========
``VDD``  1.39% (9.75 mV)   1.11% (7.75 mV)                r27
``VSS``  1.31% (9.15 mV)   1.19% (8.35 mV)                r27
=======  ================  =============================  =========

Release 1.2 left 0.85% on ``VDD`` and 1.40% on ``VSS`` to the chip grid
(run r21). Release 2.0 leaves 0.26% more on ``VDD`` and 0.21% less on
``VSS``, so a chip grid that used release 1.2's whole share on ``VSS`` must
be checked again.

3. Clocks
=========

``clk`` runs at 800 MHz in mode ``func`` and ``reg_clk`` at 100 MHz. Both
run at 100 MHz in mode ``shift``. The two clocks are asynchronous to each
other. Each has its own tree inside the block, and the chip's tree should
end at the ``clk`` and ``reg_clk`` pins.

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
``clk``      SS      181.4     261.7     191.73 / 229.63    r26
``clk``      TT      135.9     196.2     146.65 / 171.45    r26
``clk``      FF      108.2     159.7     118.69 / 141.70    r26
``reg_clk``  SS      80.0      96.5      81.58 / 95.29      r26
``reg_clk``  TT      61.1      74.2      62.60 / 72.98      r26
``reg_clk``  FF      50.9      62.1      52.35 / 60.91      r26
===========  ======  ========  ========  =================  =====

The block's own constraints drive the clock pins from a BUFx2 cell, which
adds its delay to every arrival. The views and the other figures in this
document leave that driver out.

At SS with that driver the latest ``clk`` pin is a macro's, at 281.9 ps,
against 270.1 ps for the latest flip-flop (root gate report on run r26), so
the maximum of ``clk`` rests on the macros' views and is an estimate
(section 7).
The ``reg_clk`` pin drives the tree's root buffer, whose centre is 10.5 um
from the pin. It drives one BUFx16f buffer 41.2 um further east, which
drives the six leaf buffers of the domain's 95 registers.

3.2 Root clock gates
--------------------

The ``clk`` pin drives one cell, the BUFx24 root buffer of the tree, whose
centre is 7.7 um from the pin. The six root clock gates stand beside it
under the pin, every gate within 7.3 um of the root buffer and every enable
flip-flop within 1.8 um of its gate. The table gives their places from the
root gate report (``make gate-report``) on the final database of run r26
and its extracted parasitics. Depth counts the tree buffers between the
root buffer and the gate, and distances are Manhattan distances between
cell centres.

=========================  ===============  ===========  =====  ============
Gate                       Gated logic      From root    Depth  Enable
                                            buffer (um)         flip-flop to
                                                                gate (um)
=========================  ===============  ===========  =====  ============
``u_gate_sub_pipe``        subscriber       4.9          0      0.4
                           pipeline
``u_gate_parent_pipe``     parent pipeline  5.1          0      1.8
``u_gate_port_shapers``    port shapers     4.6          0      0.7
``u_gate_pick``            pick stages      6.3          1      0.4
``u_gate_csr``             register decode  6.2          2      1.0
``u_gate_event``           event FIFO       7.3          3      1.0
=========================  ===============  ===========  =====  ============

A chip that drives ``clk`` therefore loads only the root buffer and its
short wire (3.1 fF in the SS func view), and every gated branch and every
enable flip-flop takes its clock from that one buffer beside the pin. The
chip's clock arrival at the pin adds equally to the whole tree. The gates'
enable paths are launched and captured below the root buffer, so the chip's
clock does not time them. With the BUFx2 driver of the block's constraints,
the gates' clock pins see the edge 50.4 to 155.3 ps after it reaches the pin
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

The table gives the figures of mode ``func`` in ps from run r26, view
first and flat block second. Slack is the worst over the group, and clock
to output is the latest and earliest change at an output after the clock
edge at the block's pin. CRPR is the flat block's credit on setup and hold
slack, in that order.

===================  ======  ===============  =============  ===========  ==============  ==============
Group                Corner  Setup slack      Hold slack     CRPR         Clock to        Clock to
                                                                          output, late    output, early
===================  ======  ===============  =============  ===========  ==============  ==============
``qm_*`` in          SS      512.1 / 512.3    57.8 / 57.9    ..           ..              ..
``gnt_ready``        SS      299.2 / 299.4    65.7 / 65.8    ..           ..              ..
``port_ready``       SS      206.1 / 206.3    85.9 / 85.9    ..           ..              ..
``csr_*`` in         SS      5320.7 / 5320.8  49.8 / 49.7    ..           ..              ..
``qm_ready``         SS      429.6 / 448.1    113.9 / 132.0  18.0 / 18.1  422.2 / 421.8   351.5 / 351.5
``gnt_*`` out        SS      208.8 / 219.7    140.0 / 150.3  10.3 / 10.3  643.0 / 642.5   377.6 / 377.6
``csr_*`` out        SS      5226.6 / 5233.8  128.5 / 135.4  6.9 / 6.9    324.9 / 324.7   231.8 / 231.8
``qm_*`` in          TT      580.7 / 581.0    34.7 / 34.7    ..           ..              ..
``gnt_ready``        TT      439.8 / 440.0    42.0 / 42.0    ..           ..              ..
``port_ready``       TT      316.6 / 316.8    60.5 / 60.5    ..           ..              ..
``csr_*`` in         TT      5369.9 / 5370.0  27.1 / 27.1    ..           ..              ..
``qm_ready``         TT      510.1 / 513.5    69.6 / 73.0    3.2 / 3.2    296.6 / 296.4   249.0 / 249.1
``gnt_*`` out        TT      364.6 / 368.2    94.8 / 98.2    3.2 / 3.2    442.0 / 441.7   274.2 / 274.4
``csr_*`` out        TT      5309.1 / 5319.4  81.8 / 86.9    10.2 / 5.1   223.5 / 223.4   162.8 / 162.8
``qm_*`` in          FF      612.7 / 614.3    21.6 / 23.0    ..           ..              ..
``gnt_ready``        FF      513.1 / 514.7    28.0 / 29.4    ..           ..              ..
``port_ready``       FF      376.9 / 378.5    41.9 / 43.3    ..           ..              ..
``csr_*`` in         FF      5396.6 / 5396.7  17.4 / 17.3    ..           ..              ..
``qm_ready``         FF      552.6 / 556.8    41.5 / 45.6    2.6 / 2.6    226.1 / 226.0   191.2 / 191.2
``gnt_*`` out        FF      451.6 / 455.9    61.9 / 66.0    2.6 / 2.6    327.1 / 326.8   211.6 / 211.6
``csr_*`` out        FF      5355.3 / 5363.8  55.1 / 59.2    8.3 / 4.1    167.0 / 166.8   124.0 / 124.0
===================  ======  ===============  =============  ===========  ==============  ==============

In mode ``shift`` the shift views give the same figures for the register
port, for ``qm_ready`` and for the ``gnt_*`` outputs, whose setup slack
grows by the 8.75 ns of the longer period. The functional inputs are held
low and untimed. The scan ports are given below in the same form.

===============================  ======  ===============  =============  ===========  ==============  ==============
Group                            Corner  Setup slack      Hold slack     CRPR         Clock to        Clock to
                                                                                      output, late    output, early
===============================  ======  ===============  =============  ===========  ==============  ==============
``scan_in``, ``scan_en``         SS      4136.5 / 4136.6  45.1 / 45.0    ..           ..              ..
``scan_out``                     SS      4882.0 / 4900.6  268.0 / 278.7  18.0 / 10.4  779.7 / 779.3   440.2 / 440.3
``scan_in``, ``scan_en``         TT      4547.9 / 4548.1  28.2 / 28.1    ..           ..              ..
``scan_out``                     TT      5089.8 / 5093.7  170.0 / 173.5  3.2 / 3.2    526.9 / 526.2   298.1 / 298.3
``scan_in``, ``scan_en``         FF      4781.7 / 4783.3  16.6 / 16.5    ..           ..              ..
``scan_out``                     FF      5204.1 / 5208.4  112.0 / 116.2  2.6 / 2.6    384.6 / 384.4   216.0 / 216.0
===============================  ======  ===============  =============  ===========  ==============  ==============

Every figure of the six views is within 3 ps of the flat block once the
CRPR credit is taken off, and the check printed ``PASS`` in run r26. The
largest difference is 1.7 ps, on the setup slack of the ``gnt_*`` outputs
at FF in both modes and of ``scan_out`` at FF, lower in the view. At SS the
view's figures lie between 0.6 ps below and 0.5 ps above the flat block's,
at TT within 0.7 ps of them, and at FF between 1.7 ps below and 0.3 ps
above.

4.4 Hold margin at the boundary
-------------------------------

At the boundary a chip timed flat sees the figures of section 4.3.
With the minimum delays of 0, an input meets hold if its data reaches the
driver of the pin no earlier than the reference's early arrival less the
group's hold slack, after the clock edge at the block's clock pin. The
earliest such arrivals of run r26 are listed below for mode ``func``, each
from the smaller of the view's and the flat block's hold slack.

===============  ========  ========  ========
Inputs           SS        TT        FF
===============  ========  ========  ========
``qm_*``         133.9 ps  112.0 ps  97.1 ps
``gnt_ready``    126.0 ps  104.7 ps  90.7 ps
``port_ready``   105.8 ps  86.2 ps   76.8 ps
``csr_*``        31.9 ps   35.5 ps   35.1 ps
===============  ========  ========  ========

A chip path into an input meets hold when its launching register's clock
arrival, counted from the clock edge at the block's pin, plus its delay to
the pin is at least the figure above. The outputs change no earlier than
the early clock-to-output figures of section 4.3, for example 211.6 ps
after the clock edge at the block's pin for the grant outputs at FF. A
receiving register in the chip meets hold if its clock arrives no later
than that, less its hold time and plus the wire to it.

Inside the block the worst hold slack is +13.9 ps at FF and +30.6 ps at SS
in both modes, and the worst setup slack +63.9 ps in mode ``func`` and
+914 ps in mode ``shift`` at SS (sign-off, run r27). Flat timing of a chip
can read a block's internal hold a few picoseconds worse than the block
alone, so a chip's flat run should be read with that margin in mind.

5. Test
=======

Scan runs with ``test_mode`` and ``scan_en`` high and both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, and both resets are
held released while the chains shift. The chains were traced from the final
netlist of run r26 by ``scripts/trace_scan_chains.py``, and they are listed
below. An inverting chain gives the complement of its input at its output.

==============  ===========  ===========  ==============  =========
Chain           Clock        Flip-flops   Ports           Inverts
==============  ===========  ===========  ==============  =========
0, 2, 5         ``clk``      1,413 each   0, 2, 5         yes
1, 3, 4, 6, 7   ``clk``      1,414 each   1, 3, 4, 6, 7   no
8               ``reg_clk``  93           8               yes
==============  ===========  ===========  ==============  =========

The chains hold all 11,402 scan flip-flops. ``scan_out`` is held low while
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

* internal setup and hold slack on the paths into and out of the SRAMs;
* the block's power, and the IR drop of section 2.3, whose SRAM currents
  are assumed values.

No port path passes through a macro, so the port checks and clock-to-output
arcs of the views rest on the standard cells alone. The macros' clock pins
do set the maximum clock tree arc of ``clk``, so that arc and the figures
of sections 3.1 and 8.6 that use it are estimates too.

The following were not checked:

* the views' geometry against the GDS, beyond the abstract's pins linking
  to every view pin in the wrapper;
* the reset inputs in the views, which the comparison leaves out;
* the views at other port drivers and loads than those of the block's
  constraints;
* the mean clock arrivals without the port driver, which no report of run
  r26 gives, so section 3.1 gives the views' arcs.

The hand-off set of run r26 was read as ``make handoff`` left it. Its
``SHA256SUMS`` lists 19 files, each matched its checksum, and the DEF,
netlist, parasitics and GDS are the files of ``final/`` byte for byte. No
second build of the set was made for release 2.0. The root gate report of
section 3.2 was made from run r26's final database and parasitics with the
project's func constraints, unchanged since release 1.2, and no layout
stage was run for it.

8. Changes from release 1.2
===========================

Release 2.0 is a new layout of the block at 16 subscribers a class, on a
wider outline, with quick status events, new age rules for the sweeper and
the read registers held beside the bank macros. Release 1.2 was release
1.1's layout at 12 subscribers a class with a register-port ECO. The
figures of release 1.2 below are from its release run r21, its ECO views
and their check, and those of release 2.0 from run r26. The resets, the
port list and widths, the budgets and the constraints are unchanged.

8.1 Queues and register map
---------------------------

The block schedules 1,024 queues, against 768. Every subscriber block of
the register map is mapped, those of indexes 12 to 15 of every class
included, at ``0x2000 + 8 * s`` with ``s = {port, class, index}``. In
release 1.2 those four indexes of every class were unmapped, read 0 and
ignored writes. The port and class blocks, the ``ID`` and ``TICK`` words
and the layout of every block are unchanged. The new subscribers start from
the zero words that the initialization walk writes, like every other.

8.2 Grant subscriber range
--------------------------

``gnt_subscriber`` is ``{port, class, index}`` as before, and it now
carries indexes 12 to 15 of every class, so every value from 0 to 1,023
can appear. Release 1.2 granted indexes 0 to 11 only. Events on
``qm_subscriber`` for indexes 12 to 15 now reach subscribers of their own.
A chip that decodes ``gnt_subscriber`` must take all 1,024 values.

8.3 Outline and pins
--------------------

The die is 189.324 x 134.190 um (25,405 um2), against 177.768 x
134.190 um (23,855 um2), so a chip floorplan must make room for 11.556 um
more width. The east bank columns moved east by that amount and the
register files by half of it. Every pin keeps its edge, layer and order,
and the east pins keep their places. The north and south pins were spread
again over the wider range between the inner columns, and the gap in the
south pins moved with the register files, so ``csr_wdata[0]``, which stood
west of the files, now stands east of them with the rest of its bus. The
pin ranges of the two releases, read from the final DEF of each run, are
listed below.

=======================  ======  ==================  ==================
Pin                      Edge    Release 1.2 (um)    Release 2.0 (um)
=======================  ======  ==================  ==================
``qm_backlog``           north   x 47.29             x 47.39
``qm_length[13:0]``      north   x 48.83 to 68.70    x 49.12 to 71.82
``qm_ready``             north   x 70.24             x 73.60
``qm_subscriber[9:0]``   north   x 71.77 to 85.55    x 75.32 to 91.07
``qm_valid``             north   x 87.08             x 92.80
``clk``                  north   x 88.86             x 94.67
``gnt_committed``        north   x 91.07             x 97.07
``gnt_port[2:0]``        north   x 93.52 to 98.36    x 99.80 to 105.37
``gnt_ready``            north   x 100.81            x 108.16
``gnt_subscriber[9:0]``  north   x 103.26 to 125.15  x 110.94 to 135.85
``gnt_valid``            north   x 127.60            x 138.64
``rst_n``                north   x 130.04            x 141.42
``port_ready[7:0]``      east    y 130.28 to 132.92  y 130.28 to 132.92
``reg_clk``              south   x 46.81             x 46.86
``reg_rst_n``            south   x 47.34             x 47.48
``csr_ack``              south   x 47.87             x 48.16
``csr_addr[15:0]``       south   x 48.44 to 56.56    x 48.83 to 58.62
``csr_rdata[31:0]``      south   x 57.08 to 73.93    x 59.24 to 79.50
``csr_req``              south   x 74.46             x 80.17
``csr_wdata[31:0]``      south   x 74.99 to 119.29   x 108.83 to 129.08
``csr_write``            south   x 119.87            x 129.76
``scan_en``              south   x 120.40            x 130.38
``scan_in[8:0]``         south   x 120.92 to 125.29  x 131.05 to 136.28
``scan_out[8:0]``        south   x 125.82 to 130.14  x 136.91 to 142.14
``test_mode``            south   x 130.72            x 142.76
=======================  ======  ==================  ==================

The north pitch grew from 1.49 to 1.54 um to 1.73 to 1.78 um west of
``clk`` and from 2.40 to 2.45 um to 2.74 to 2.78 um east of it, and the
south pitch from 0.53 to 0.58 um to 0.62 to 0.67 um. In release 1.2 the
gap in the south pins ran from x = 74.99 to 103.02 um, around files at
80.02 to 97.74 um.

8.4 Abstract
------------

The abstract's size is 189.324 x 134.190 um, against 177.768 x 134.190 um.
It has the same 158 signal pins and the ``VDD`` and ``VSS`` pins, with the
places of section 8.3 and the straps of section 8.5. Its obstructions are
made as before: one rectangle over the whole outline on each of M1 to M9
and on the six threshold layers, and no other.

8.5 Supply straps
-----------------

The straps keep their layer, width, pitch, first offsets and north to
south extent, and the wider outline adds one of each net at the east side.
The straps of the two releases, read from the final DEF of each run, are
listed below.

=======  ===========  ===========  =======================  =======================
Net      Straps, 1.2  Straps, 2.0  First and last left      First and last left
                                   edge, 1.2 (um)           edge, 2.0 (um)
=======  ===========  ===========  =======================  =======================
``VDD``  16           17           4.88 to 166.88           4.88 to 177.68
``VSS``  17           18           2.28 to 175.08           2.28 to 185.88
=======  ===========  ===========  =======================  =======================

In both releases the easternmost ``VSS`` strap reaches y = 133.480 um and
every other strap ends at y = 133.119 um.

8.6 Clock arrivals
------------------

With the constraints' BUFx2 driver on the pin, the sign-off command
measured mean arrivals of 216.1, 162.7 and 132.4 ps for ``clk`` and 87.8,
63.9 and 50.6 ps for ``reg_clk`` at SS, TT and FF in release 1.2 (run r21).
Release 2.0's are 227.7, 170.6 and 138.4 ps for ``clk`` and 107.4, 80.2
and 65.2 ps for ``reg_clk`` (run r27), 11.6 ps and 19.6 ps later at SS. The
views' clock tree arcs, without a driver, compare as follows.

===========  ======  ===================  ===================
Clock        Corner  Minimum / maximum,   Minimum / maximum,
                     2.0 (ps)             1.2 (ps)
===========  ======  ===================  ===================
``clk``      SS      181.4 / 261.7        169.9 / 265.1
``clk``      TT      135.9 / 196.2        129.3 / 205.1
``clk``      FF      108.2 / 159.7        106.4 / 171.5
``reg_clk``  SS      80.0 / 96.5          56.3 / 67.5
``reg_clk``  TT      61.1 / 74.2          43.3 / 51.8
``reg_clk``  FF      50.9 / 62.1          35.6 / 42.9
===========  ======  ===================  ===================

The ``reg_clk`` tree gained a level. In release 1.2 its root buffer stood
23 um from the pin and drove ten leaf buffers directly. In release 2.0 the
root buffer stands 10.5 um from the pin and drives one BUFx16f buffer
41.2 um away, which drives six leaf buffers, so the views' ``reg_clk``
arcs are 23.7 to 29.0 ps later at SS. The ``clk`` tree's earliest pin
comes later and its latest earlier at every corner, and its spread at SS
falls from 95.3 to 80.4 ps. The budgets' reference registers at SS have
early and late arrivals of 191.73 and 229.63 ps for ``clk`` and 81.58 and
95.29 ps for ``reg_clk`` in the views, against 181.85 and 213.73 ps and
57.02 and 65.83 ps. A chip that balanced its clocks to release 1.2's
arrivals must take the new ones.

8.7 Port timing
---------------

The table compares the views of the two releases at SS in mode ``func``.
Slack is against the port budgets of section 4.1, and the output times are
the latest and earliest change after the clock edge at the pin.

=================  =================  =================  ==================  ===================
Port group         Setup slack (ps)   Hold slack (ps)    Latest output (ps)  Earliest output (ps)
                   2.0 / 1.2          2.0 / 1.2          2.0 / 1.2           2.0 / 1.2
=================  =================  =================  ==================  ===================
``gnt_*``          208.8 / 96.6       140.0 / 161.9      643.0 / 745.3       377.6 / 383.6
``gnt_ready``      299.2 / 152.4      65.7 / 97.5        ..                  ..
``port_ready``     206.1 / 182.0      85.9 / 119.5       ..                  ..
``qm_ready``       429.6 / 421.8      113.9 / 129.3      422.2 / 420.1       351.5 / 351.1
``qm_*`` in        512.1 / 500.4      57.8 / 68.4        ..                  ..
``csr_*`` in       5320.7 / 5333.9    49.8 / 51.8        ..                  ..
``csr_*`` out      5226.6 / 5246.1    128.5 / 130.1      324.9 / 280.9       231.8 / 203.9
=================  =================  =================  ==================  ===================

The grant outputs change up to 102.3 ps earlier than in release 1.2 at SS,
and their setup slack more than doubles. ``gnt_ready`` gains 146.8 ps of
setup slack. Every input loses hold slack at every corner, and because the
references of both clocks arrive later as well, each input needs its data
later than before. The earliest arrivals at which the inputs meet hold (section
4.4) are listed below for both releases.

===============  ========================  ========================
Inputs           Release 2.0, SS / TT /    Release 1.2, SS / TT /
                 FF (ps)                   FF (ps)
===============  ========================  ========================
``qm_*``         133.9 / 112.0 / 97.1      113.5 / 97.5 / 88.2
``gnt_ready``    126.0 / 104.7 / 90.7      84.4 / 75.1 / 71.7
``port_ready``   105.8 / 86.2 / 76.8       62.4 / 61.3 / 62.7
``csr_*``        31.9 / 35.5 / 35.1        5.3 / 14.6 / 19.1
===============  ========================  ========================

At SS ``gnt_ready`` and ``port_ready`` need their data 41.7 and 43.5 ps
later than in release 1.2, ``qm_*`` 20.5 ps later and ``csr_*`` 26.6 ps
later. A chip path that met hold against release 1.2's views must be timed
again against release 2.0's. At the outputs, the register port's
earliest change comes 27.9 ps later at SS and that of ``qm_ready`` no
earlier than before, but the grant outputs' earliest change comes 6.0 ps
earlier at SS and 9.1 ps earlier at FF (211.6 against 220.7 ps), so a chip
register that takes them must be checked for hold again.

8.8 Scan chains
---------------

Every ``clk`` chain is longer, and chains 0, 2 and 5 invert where release
1.2 had chains 0 to 6 inverting. The ``reg_clk`` chain is unchanged. The
chains of both releases, traced from each run's final netlist by
``scripts/trace_scan_chains.py``, are listed below.

==========  ===========  =====================  =====================
Chain       Clock        Release 2.0 (run r26)  Release 1.2 (run r21)
==========  ===========  =====================  =====================
0           ``clk``      1,413, inverts         1,253, inverts
1           ``clk``      1,414                  1,253, inverts
2           ``clk``      1,413, inverts         1,253, inverts
3           ``clk``      1,414                  1,253, inverts
4           ``clk``      1,414                  1,253, inverts
5           ``clk``      1,413, inverts         1,253, inverts
6           ``clk``      1,414                  1,253, inverts
7           ``clk``      1,414                  1,252
8           ``reg_clk``  93, inverts            93, inverts
==========  ===========  =====================  =====================

The chains hold 11,402 scan flip-flops, against 10,116. Test patterns made
for release 1.2 do not apply.

8.9 Status events
-----------------

A status event with ``qm_backlog`` 1 for a subscriber that is idle and
committed-eligible is now applied as a quick event, without a bank
operation. Its backlog bit is set and its head length is parked in one of
eight slots until the subscriber's next operation, which writes it to the
weight word. A register read of ``WEIGHT`` returns the parked length. A
quick event waits for no bank, so it is no longer held by grants in its
own bank, and the specification derives 24 cycles from acceptance to the
backlog bit behind four quick events (section 5.6). With 64-byte frames
from empty queues at line rate the status events are quick and the banks
see only the grants (specification, section 5.7).

The other status events are still event operations, as in release 1.2:
those with ``qm_backlog`` 0, those for subscribers served from their peak
or excess budget, whose committed bit is clear after each grant, and all
of them while the eight slots are held. A status event for a subscriber in
the in-flight list still merges into its entry. A slot held by a
subscriber of a closed class or port is freed only when the walk reaches
it, up to 131,072 cycles later.

The bounds of the interface specification, section 2, change as listed
below.

=============================================  ===========  ===========
Bound on applying a status event               Release 2.0  Release 1.2
=============================================  ===========  ===========
no grant in its bank or an earlier event's     64 cycles    64 cycles
each earlier event for a bank of every grant   226 cycles   176 cycles
register accesses back to back in its bank     76 cycles    74 cycles
=============================================  ===========  ===========

The bound behind an event for a busy bank grew because an aged sweeper
refresh now goes ahead of a walk request that is not late, so aged sweeper
operations can start as often as once in 128 cycles and a second one can
fall inside the wait. The bound beside back-to-back register accesses grew
by the look-up cycle that comes before each decision (specification,
section 5.6). The register access bound of 200 ``reg_clk`` cycles and the
handshakes of events, grants and ``port_ready`` are unchanged.
