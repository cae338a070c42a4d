.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ----------------------------------------------------------------------------

==============================
Reelfoot-HQS integration notes
==============================

``reelfoot_hqs`` is delivered as one hardened block on ASAP7, with its own
clock trees for ``clk`` and ``reg_clk``, its scan chains and its M9 supply
straps. Release 2.1 schedules 1,024 queues, 16 subscribers in each of its
64 classes. These notes give what a chip needs to place, supply, clock, time
and test it, and section 8 gives what changed from release 2.0.

The figures of sections 1 to 7 are from run r32, which laid release 2.1's
RTL out afresh on release 2.0's outline, and a figure of release 2.0 names
that release and its run r26 or r27. The layout figures were read from run
r32's final database, and the timing views and their comparison with the
flat block were made from that same database. The sign-off figures (IR
drop, power, internal slack and clock arrivals with the port driver) are
from the record run r33, a clean build of the same design whose final DEF
is run r32's byte for byte.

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
y = 129.12 um. The pin centres were read from the final DEF of run r32, and
every one is where release 2.0 put it.

The input pin loads in the SS shift view of run r32, which lists the scan
ports as well, are 0.6 to 0.9 fF for the data and scan inputs, with the
exceptions listed below, and the outputs accept up to 92.2 fF and 320 ps of
transition.

==============================  ============
Pin                             Load (fF)
==============================  ============
``test_mode``                   9.5
``port_ready[2]``               8.7
``port_ready[5]``               4.6
``clk``                         3.4
``reg_rst_n``                   2.8
``rst_n``                       2.6
``reg_clk``                     2.4
``port_ready[3]``               2.2
``port_ready[1]``, ``[4]``      2.0
``csr_wdata[21]``               1.0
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
final DEF of run r32, and they are release 2.0's.

2.3 Static IR drop
------------------

The static IR-drop limit is 2.5% per rail (17.5 mV at 0.7 V) at the cells,
and it covers the chip's grid down to the block's pins as well as the
block's own drop. The drop inside the block is measured by the sign-off
command with each rail fed over all its M9 pins, and its SRAM currents rest
on the macro power that the specification assumes (1.5 mW per 256x64,
1.0 mW per 256x32 and 0.9 mW per 64x64 macro), so the figures are
estimates. Run r33 gave the drops below, both worst at the register file
``u_class_rate_rf`` (99.3, 15.0 um), with 48.85 mW drawn in all.

=======  ================  =============================  =========
Rail     Block drop        Left to the chip grid          Run
=======  ================  =============================  =========
``VDD``  1.40% (9.81 mV)   1.10% (7.69 mV)                r33
``VSS``  1.32% (9.23 mV)   1.18% (8.27 mV)                r33
=======  ================  =============================  =========

Release 2.0 left 1.11% on ``VDD`` and 1.19% on ``VSS`` to the chip grid
(run r27). Release 2.1 leaves 0.06 mV less on ``VDD`` and 0.08 mV less on
``VSS``, so a chip grid that used release 2.0's whole share must be checked
again.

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
``clk``      SS      171.1     260.2     184.27 / 220.33    r32
``clk``      TT      131.1     194.8     141.01 / 165.77    r32
``clk``      FF      106.0     158.3     115.66 / 136.45    r32
``reg_clk``  SS      80.5      95.1      81.09 / 94.31      r32
``reg_clk``  TT      61.5      72.7      61.99 / 71.84      r32
``reg_clk``  FF      51.1      60.5      51.54 / 59.63      r32
===========  ======  ========  ========  =================  =====

The block's own constraints drive the clock pins from a BUFx2 cell, which
adds its delay to every arrival. The views and the other figures in this
document leave that driver out.

At SS with that driver the latest ``clk`` pin is a macro's, at 281.8 ps,
against 259.7 ps for the latest flip-flop (root gate report on run r32), so
the maximum of ``clk`` rests on the macros' views and is an estimate
(section 7).
The ``reg_clk`` pin drives the tree's root buffer, whose centre is 2.6 um
from the pin. It drives one BUFx16f buffer 40.7 um further east and north,
which drives the six leaf buffers of the domain's 95 registers (final DEF
of run r32).

3.2 Root clock gates
--------------------

The ``clk`` pin drives one cell, the BUFx24 root buffer of the tree, whose
centre is 9.3 um from the pin. The six root clock gates stand beside it
under the pin, every gate within 6.6 um of the root buffer and every enable
flip-flop within 1.1 um of its gate. The table gives their places from the
root gate report (``make gate-report``) on the final database of run r32
and its extracted parasitics. Depth counts the tree buffers between the
root buffer and the gate, and distances are Manhattan distances between
cell centres.

=========================  ===============  ===========  =====  ============
Gate                       Gated logic      From root    Depth  Enable
                                            buffer (um)         flip-flop to
                                                                gate (um)
=========================  ===============  ===========  =====  ============
``u_gate_sub_pipe``        subscriber       2.8          0      0.8
                           pipeline
``u_gate_parent_pipe``     parent pipeline  5.4          0      0.7
``u_gate_port_shapers``    port shapers     4.3          0      0.6
``u_gate_pick``            pick stages      3.8          1      1.1
``u_gate_csr``             register decode  6.6          2      0.8
``u_gate_event``           event FIFO       5.9          1      0.4
=========================  ===============  ===========  =====  ============

A chip that drives ``clk`` therefore loads only the root buffer and its
short wire (3.4 fF in the SS func view), and every gated branch and every
enable flip-flop takes its clock from that one buffer beside the pin. The
chip's clock arrival at the pin adds equally to the whole tree. The gates'
enable paths are launched and captured below the root buffer, so the chip's
clock does not time them. With the BUFx2 driver of the block's constraints,
the gates' clock pins see the edge 55.4 to 123.3 ps after it reaches the pin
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

The table gives the figures of mode ``func`` in ps from run r32, view
first and flat block second. Slack is the worst over the group, and clock
to output is the latest and earliest change at an output after the clock
edge at the block's pin. CRPR is the flat block's credit on setup and hold
slack, in that order.

===================  ======  ===============  =============  ===========  ==============  ==============
Group                Corner  Setup slack      Hold slack     CRPR         Clock to        Clock to
                                                                          output, late    output, early
===================  ======  ===============  =============  ===========  ==============  ==============
``qm_*`` in          SS      415.4 / 416.9    61.1 / 62.4    ..           ..              ..
``gnt_ready``        SS      183.8 / 185.3    163.2 / 164.5  ..           ..              ..
``port_ready``       SS      222.0 / 223.6    68.8 / 68.2    ..           ..              ..
``csr_*`` in         SS      5322.6 / 5322.8  54.9 / 54.9    ..           ..              ..
``qm_ready``         SS      184.0 / 190.8    333.6 / 340.2  4.9 / 5.0    660.2 / 659.8   561.9 / 562.2
``gnt_*`` out        SS      167.5 / 174.2    188.7 / 195.1  4.9 / 5.0    676.8 / 676.4   417.0 / 417.1
``csr_*`` out        SS      5215.8 / 5223.1  130.9 / 137.9  7.1 / 7.0    335.3 / 335.0   233.2 / 233.2
``qm_*`` in          TT      513.2 / 512.6    38.5 / 37.8    ..           ..              ..
``gnt_ready``        TT      365.8 / 365.3    105.9 / 105.2  ..           ..              ..
``port_ready``       TT      324.9 / 324.4    51.7 / 48.9    ..           ..              ..
``csr_*`` in         TT      5370.9 / 5371.0  30.0 / 29.9    ..           ..              ..
``qm_ready``         TT      341.6 / 344.8    226.0 / 229.2  3.6 / 3.7    459.4 / 459.2   399.8 / 400.0
``gnt_*`` out        TT      333.2 / 336.5    134.8 / 137.8  3.7 / 3.7    467.8 / 467.6   308.5 / 308.6
``csr_*`` out        TT      5304.5 / 5309.8  83.9 / 89.1    5.2 / 5.2    227.5 / 227.4   163.8 / 163.8
``qm_*`` in          FF      569.4 / 569.9    27.6 / 28.0    ..           ..              ..
``gnt_ready``        FF      461.2 / 461.8    71.5 / 71.8    ..           ..              ..
``port_ready``       FF      383.2 / 383.9    39.4 / 37.6    ..           ..              ..
``csr_*`` in         FF      5397.7 / 5397.7  19.0 / 18.9    ..           ..              ..
``qm_ready``         FF      428.1 / 431.8    158.3 / 161.9  3.0 / 3.0    347.5 / 347.3   302.8 / 302.9
``gnt_*`` out        FF      424.8 / 438.0    97.1 / 110.0   12.5 / 12.5  350.9 / 350.6   241.5 / 241.5
``csr_*`` out        FF      5353.1 / 5357.4  56.7 / 60.9    4.1 / 4.2    168.4 / 168.3   124.4 / 124.4
===================  ======  ===============  =============  ===========  ==============  ==============

In mode ``shift`` the shift views give the same figures for the register
port, for ``qm_ready`` and for the ``gnt_*`` outputs, whose setup slack
grows by the 8.75 ns of the longer period. The functional inputs are held
low and untimed. The scan ports are given below in the same form.

===============================  ======  ===============  =============  ===========  ==============  ==============
Group                            Corner  Setup slack      Hold slack     CRPR         Clock to        Clock to
                                                                                      output, late    output, early
===============================  ======  ===============  =============  ===========  ==============  ==============
``scan_in``, ``scan_en``         SS      4191.8 / 4193.3  55.6 / 55.5    ..           ..              ..
``scan_out``                     SS      5004.7 / 5011.4  195.1 / 208.1  4.9 / 13.0   649.6 / 649.2   297.4 / 297.5
``scan_in``, ``scan_en``         TT      4599.0 / 4598.4  35.7 / 35.6    ..           ..              ..
``scan_out``                     TT      5155.2 / 5166.9  126.7 / 131.9  12.1 / 5.2   455.8 / 455.6   206.5 / 206.5
``scan_in``, ``scan_en``         FF      4828.4 / 4828.9  23.9 / 23.9    ..           ..              ..
``scan_out``                     FF      5240.4 / 5244.0  87.8 / 95.9    2.9 / 8.0    345.3 / 345.0   155.4 / 155.5
===============================  ======  ===============  =============  ===========  ==============  ==============

Every figure of the six views is within 3 ps of the flat block once the
CRPR credit is taken off, and the check printed ``PASS`` in run r32. The
largest difference is 2.8 ps, on the hold slack of ``port_ready`` at TT,
higher in the view; it is 1.8 ps at FF. At SS the view's figures lie
between 1.9 ps below (setup slack of ``qm_ready``) and 0.6 ps above the
flat block's, at TT between 0.2 ps below and 2.8 ps above, and at FF
between 0.7 ps below and 1.8 ps above.

4.4 Hold margin at the boundary
-------------------------------

At the boundary a chip timed flat sees the figures of section 4.3.
With the minimum delays of 0, an input meets hold if its data reaches the
driver of the pin no earlier than the reference's early arrival less the
group's hold slack, after the clock edge at the block's clock pin. The
earliest such arrivals of run r32 are listed below for mode ``func``, each
from the smaller of the view's and the flat block's hold slack.

===============  ========  ========  ========
Inputs           SS        TT        FF
===============  ========  ========  ========
``qm_*``         123.2 ps  103.2 ps  88.1 ps
``gnt_ready``    21.1 ps   35.8 ps   44.2 ps
``port_ready``   116.1 ps  92.1 ps   78.1 ps
``csr_*``        26.2 ps   32.1 ps   32.6 ps
===============  ========  ========  ========

A chip path into an input meets hold when its launching register's clock
arrival, counted from the clock edge at the block's pin, plus its delay to
the pin is at least the figure above. The outputs change no earlier than
the early clock-to-output figures of section 4.3, for example 241.5 ps
after the clock edge at the block's pin for the grant outputs at FF. A
receiving register in the chip meets hold if its clock arrives no later
than that, less its hold time and plus the wire to it.

Inside the block the worst hold slack is +13.5 ps at FF and +37.4 ps at SS
in both modes, and the worst setup slack +58.3 ps in mode ``func`` and
+961.7 ps in mode ``shift`` at SS (sign-off, run r33). Flat timing of a chip
can read a block's internal hold a few picoseconds worse than the block
alone, so a chip's flat run should be read with that margin in mind.

5. Test
=======

Scan runs with ``test_mode`` and ``scan_en`` high and both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, and both resets are
held released while the chains shift. The chains were traced from the final
netlist of run r32 by ``scripts/trace_scan_chains.py``, and they are listed
below. An inverting chain gives the complement of its input at its output.

==============  ===========  ===========  ==============  =========
Chain           Clock        Flip-flops   Ports           Inverts
==============  ===========  ===========  ==============  =========
0, 2, 5         ``clk``      1,578 each   0, 2, 5         no
1, 3, 4, 6, 7   ``clk``      1,579 each   1, 3, 4, 6, 7   yes
8               ``reg_clk``  93           8               yes
==============  ===========  ===========  ==============  =========

The chains hold all 12,722 scan flip-flops. ``scan_out`` is held low while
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
of sections 3.1 and 8.6 that use it are estimates too.

The following were not checked:

* the views' geometry against the GDS, beyond the abstract's pins linking
  to every view pin in the wrapper;
* the reset inputs in the views, which the comparison leaves out;
* the views at other port drivers and loads than those of the block's
  constraints;
* the mean clock arrivals without the port driver, which no report of run
  r32 gives, so section 3.1 gives the views' arcs.

The hand-off set of run r32 was read as ``make handoff`` left it. Its
``SHA256SUMS`` lists 19 files, each matched its checksum, and the DEF,
netlist, parasitics and GDS are the files of ``final/`` byte for byte. Run
r33 rebuilt the same final DEF; its GDS differs from r32's in bytes that
were not examined further, and its hand-off set was not compared file by
file. The
root gate report of section 3.2 was made from run r32's final database and
parasitics with the project's func constraints, unchanged since release
1.2, and no layout stage was run for it.

8. Changes from release 2.0
===========================

Release 2.1 changes how the subscribers of a class share its grants and
lays the block out afresh on release 2.0's outline. The figures of release
2.0 below are from its runs r26 and r27, and those of release 2.1 from runs
r32 and r33. The ports, their widths, edges, layers and places, the supply
straps, the abstract's size, the resets, the budgets and the constraints
are unchanged.

8.1 Subscriber rounds and ``STATE``
-----------------------------------

Subscribers of one class share its grants in proportion to ``weight + 1``
in two cases where release 2.0 did not: when the subscriber with credit is
blocked by its own update at its class's next picks, and when a packet is
longer than the quantum (specification, section 2.3). A class may now let
a pick go unused while it waits for a subscriber with credit in its update,
but only while the block is not busy, so one grant every two cycles still
holds where the specification promises it. ``STATE[4]`` of a subscriber
reads its next-round bit, which release 2.0 read as 0. A deficit read from
``WEIGHT`` after a debt of more than one quantum already holds the quantum
of the round start that the subscriber sits out.

8.2 Clock arrivals
------------------

The views' clock tree arcs, without a driver, compare as follows.

===========  ======  ===================  ===================
Clock        Corner  Minimum / maximum,   Minimum / maximum,
                     2.1 (ps)             2.0 (ps)
===========  ======  ===================  ===================
``clk``      SS      171.1 / 260.2        181.4 / 261.7
``clk``      TT      131.1 / 194.8        135.9 / 196.2
``clk``      FF      106.0 / 158.3        108.2 / 159.7
``reg_clk``  SS      80.5 / 95.1          80.0 / 96.5
``reg_clk``  TT      61.5 / 72.7          61.1 / 74.2
``reg_clk``  FF      51.1 / 60.5          50.9 / 62.1
===========  ======  ===================  ===================

The budgets' reference registers at SS have early and late arrivals of
184.27 and 220.33 ps for ``clk`` and 81.09 and 94.31 ps for ``reg_clk``,
against 191.73 and 229.63 ps and 81.58 and 95.29 ps. The ``clk`` tree's
earliest pin comes 10.3 ps earlier at SS, so its spread grows from 80.3 to
89.1 ps. A chip that balanced its clocks to release 2.0's arrivals must take
the new ones.

8.3 Port timing
---------------

The table compares the views of the two releases at SS in mode ``func``.
Slack is against the port budgets of section 4.1, and the output times are
the latest and earliest change after the clock edge at the pin.

=================  =================  =================  ==================  ===================
Port group         Setup slack (ps)   Hold slack (ps)    Latest output (ps)  Earliest output (ps)
                   2.1 / 2.0          2.1 / 2.0          2.1 / 2.0           2.1 / 2.0
=================  =================  =================  ==================  ===================
``gnt_*``          167.5 / 208.8      188.7 / 140.0      676.8 / 643.0       417.0 / 377.6
``gnt_ready``      183.8 / 299.2      163.2 / 65.7       ..                  ..
``port_ready``     222.0 / 206.1      68.8 / 85.9        ..                  ..
``qm_ready``       184.0 / 429.6      333.6 / 113.9      660.2 / 422.2       561.9 / 351.5
``qm_*`` in        415.4 / 512.1      61.1 / 57.8        ..                  ..
``csr_*`` in       5322.6 / 5320.7    54.9 / 49.8        ..                  ..
``csr_*`` out      5215.8 / 5226.6    130.9 / 128.5      335.3 / 324.9       233.2 / 231.8
=================  =================  =================  ==================  ===================

Every group keeps positive slack, but ``qm_ready`` now changes up to
238.0 ps later at SS and keeps 184.0 ps of its 560 ps output budget, where
it kept 429.6 ps, and ``gnt_ready`` keeps 183.8 ps of its input budget,
where it kept 299.2 ps. The grant outputs change up to 33.8 ps later. A
chip path that met setup against release 2.0's views with less margin than
these differences must be timed again. The earliest arrivals at which the
inputs meet hold (section 4.4) are listed below for both releases.

===============  ========================  ========================
Inputs           Release 2.1, SS / TT /    Release 2.0, SS / TT /
                 FF (ps)                   FF (ps)
===============  ========================  ========================
``qm_*``         123.2 / 103.2 / 88.1      133.9 / 112.0 / 97.1
``gnt_ready``    21.1 / 35.8 / 44.2        126.0 / 104.7 / 90.7
``port_ready``   116.1 / 92.1 / 78.1       105.8 / 86.2 / 76.8
``csr_*``        26.2 / 32.1 / 32.6        31.9 / 35.5 / 35.1
===============  ========================  ========================

``port_ready`` needs its data up to 10.3 ps later than in release 2.0, and
every other input may arrive earlier. The functional outputs change no
earlier than before at any corner. In mode ``shift`` ``scan_out`` changes
as early as 297.4 ps after the clock edge at SS, against 440.2 ps, and
155.4 ps at FF, against 216.0 ps, so a chip or tester path that takes it
must be checked for hold again.

8.4 Scan chains
---------------

Every ``clk`` chain is 165 flip-flops longer, and chains 1, 3, 4, 6 and 7
now invert where chains 0, 2 and 5 did in release 2.0. The ``reg_clk`` chain
is unchanged.

==========  ===========  =====================  =====================
Chain       Clock        Release 2.1 (run r32)  Release 2.0 (run r26)
==========  ===========  =====================  =====================
0           ``clk``      1,578                  1,413, inverts
1           ``clk``      1,579, inverts         1,414
2           ``clk``      1,578                  1,413, inverts
3           ``clk``      1,579, inverts         1,414
4           ``clk``      1,579, inverts         1,414
5           ``clk``      1,578                  1,413, inverts
6           ``clk``      1,579, inverts         1,414
7           ``clk``      1,579, inverts         1,414
8           ``reg_clk``  93, inverts            93, inverts
==========  ===========  =====================  =====================

The chains hold 12,722 scan flip-flops, against 11,402. Test patterns made
for release 2.0 do not apply.

8.5 Supply
----------

The drop inside the block rises by 0.06 mV on ``VDD`` and 0.08 mV on
``VSS`` at the same register file (section 2.3), and the block draws
48.85 mW with the macros' assumed power, against 48.11 mW.
