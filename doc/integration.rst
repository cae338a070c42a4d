.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing the block in a chip
.. ----------------------------------------------------------------------------

==============================
Reelfoot-HQS integration notes
==============================

``reelfoot_hqs`` is delivered as one hardened block on ASAP7, with its own
clock trees for ``clk`` and ``reg_clk``, its scan chains and its M9 supply
straps. These notes give what a chip needs to place, supply, clock, time and
test it. The figures are from run r11, the closure run, which passed the
sign-off command and the project's own checks on commit 444b895. The
layout figures were read from its final database, and the timing views and
their comparison with the flat block were made from that same database.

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
read from the final database of run r11, and every pin stands where it stood
in run r09.

The input pin loads in the SS func view of run r11 are 0.6 to 1.0 fF for
the data inputs and ``reg_rst_n``, with the exceptions listed below, and the
outputs accept up to 92.2 fF and 320 ps of transition.

==============================  ============
Pin                             Load (fF)
==============================  ============
``port_ready[7:0]``             0.6 to 6.3
``test_mode``                   10.3
``clk``                         3.1
``reg_clk``                     3.1
``rst_n``                       2.5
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
``VSS``  M9     21       1.6         2.28 to 218.28              10.8
=======  =====  =======  ==========  ==========================  ============

Every strap runs from y = 1.071 to 146.889 um. The straps were read from the
final database of run r11 and are the same as in run r09.

2.3 Static IR drop
------------------

The static IR-drop limit is 2.5% per rail (17.5 mV at 0.7 V) at the cells,
and it covers the chip's grid down to the block's pins as well as the
block's own drop. The drop inside the block, with each rail fed over all
its M9 pins, was measured by the sign-off command in run r11 and is given
below with the share left to the chip grid. Both rails drop most at the
register file ``u_class_level_rf``. The analysis drew 47.7 mW in all. Its
SRAM currents rest on the macro power that the specification assumes
(1.5 mW per 256x64, 1.0 mW per 256x32 and 0.9 mW per 64x64 macro), so the
figures are estimates.

=======  ================  =============================  =========
Rail     Block drop        Left to the chip grid          Run
=======  ================  =============================  =========
``VDD``  1.68% (11.8 mV)   0.82% (5.7 mV)                 r11
``VSS``  1.57% (11.0 mV)   0.93% (6.5 mV)                 r11
=======  ================  =============================  =========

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
``clk``      SS      202.8 ps  172.3    269.4    186.93 / 218.68    r11
``clk``      TT      154.3 ps  132.1    206.1    142.24 / 166.45    r11
``clk``      FF      127.0 ps  109.6    169.6    117.17 / 136.75    r11
``reg_clk``  SS      63.0 ps   56.5     68.9     58.68 / 67.30      r11
``reg_clk``  TT      48.1 ps   43.8     52.5     44.64 / 51.44      r11
``reg_clk``  FF      39.6 ps   35.5     43.2     36.92 / 42.40      r11
===========  ======  ========  =======  =======  =================  =====

The maximum of ``clk`` is the latest macro clock pin at every corner. The
block's own constraints drive the clock pins from a BUFx2 cell, which adds
its delay to every arrival. With it the sign-off command measured mean
arrivals of 221.1, 166.6 and 135.7 ps for ``clk`` and 80.7, 59.7 and
47.6 ps for ``reg_clk`` at SS, TT and FF in run r11. The views and the
other figures in this document leave that driver out.

3.2 Root clock gates
--------------------

The ``clk`` pin drives one cell, the BUFx24 root buffer of the tree, whose
centre is 8.3 um from the pin. The six root clock gates stand beside it
under the pin, every gate within 8 um of the root buffer and every enable
flip-flop within 0.7 um of its gate. The table gives their places from the
gate report of run r11. Depth counts the tree buffers between the root
buffer and the gate, and distances are Manhattan distances between cell
centres.

=========================  ===============  ===========  =====  ============
Gate                       Gated logic      From root    Depth  Enable
                                            buffer (um)         flip-flop to
                                                                gate (um)
=========================  ===============  ===========  =====  ============
``u_gate_sub_pipe``        subscriber       4.0          0      0.7
                           pipeline
``u_gate_parent_pipe``     parent pipeline  4.9          1      0.5
``u_gate_port_shapers``    port shapers     3.8          1      0.5
``u_gate_pick``            pick stages      6.4          1      0.5
``u_gate_csr``             register decode  7.7          2      0.5
``u_gate_event``           event FIFO       5.5          4      0.3
=========================  ===============  ===========  =====  ============

A chip that drives ``clk`` therefore loads only the root buffer and its
short wire (3.1 fF in the SS func view), and every gated branch and every
enable flip-flop takes its clock from that one buffer beside the pin. The
chip's clock arrival at the pin adds equally to the whole tree. The gates'
enable paths are launched and captured below the root buffer, so the chip's
clock does not time them. With the BUFx2 driver of the block's constraints,
the gates' clock pins see the edge 49.5 to 168.1 ps after it reaches the pin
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

The table gives the figures of mode ``func`` in ps from run r11, view
first and flat block second. Slack is the worst over the group, and clock
to output is the latest and earliest change at an output after the clock
edge at the block's pin. CRPR is the flat block's credit on setup and hold
slack, in that order.

===================  ======  ===============  =============  =========  ==============  ==============
Group                Corner  Setup slack      Hold slack     CRPR       Clock to        Clock to
                                                                        output, late    output, early
===================  ======  ===============  =============  =========  ==============  ==============
``qm_*`` in          SS      496.6 / 496.7    77.3 / 77.1    ..         ..              ..
``gnt_ready``        SS      292.8 / 292.8    91.5 / 91.3    ..         ..              ..
``port_ready``       SS      284.2 / 284.2    58.9 / 57.6    ..         ..              ..
``csr_*`` in         SS      5301.6 / 5301.6  53.3 / 53.0    ..         ..              ..
``qm_ready``         SS      413.0 / 416.8    135.0 / 138.6  3.6 / 3.7  434.0 / 433.6   361.7 / 361.7
``gnt_*`` out        SS      338.7 / 342.5    125.0 / 128.5  3.6 / 3.6  508.2 / 507.9   351.7 / 351.7
``csr_*`` out        SS      5177.1 / 5180.4  121.9 / 130.7  3.1 / 8.9  351.5 / 351.2   197.2 / 197.2
``qm_*`` in          TT      571.2 / 571.4    44.2 / 44.2    ..         ..              ..
``gnt_ready``        TT      433.7 / 433.9    54.5 / 54.6    ..         ..              ..
``port_ready``       TT      362.0 / 362.2    39.5 / 38.3    ..         ..              ..
``csr_*`` in         TT      5359.7 / 5359.7  29.8 / 29.7    ..         ..              ..
``qm_ready``         TT      498.3 / 501.3    81.5 / 84.4    2.7 / 2.7  303.9 / 303.8   255.9 / 256.1
``gnt_*`` out        TT      451.0 / 454.0    81.6 / 84.4    2.7 / 2.7  351.2 / 351.1   256.0 / 256.0
``csr_*`` out        TT      5281.9 / 5284.3  77.6 / 79.9    2.3 / 2.3  232.8 / 232.7   137.0 / 137.0
``qm_*`` in          FF      606.0 / 606.0    28.4 / 28.4    ..         ..              ..
``gnt_ready``        FF      505.8 / 505.8    33.9 / 33.9    ..         ..              ..
``port_ready``       FF      406.5 / 406.6    28.3 / 27.0    ..         ..              ..
``csr_*`` in         FF      5391.7 / 5391.7  18.9 / 18.9    ..         ..              ..
``qm_ready``         FF      546.5 / 548.9    51.3 / 53.6    2.3 / 2.3  230.7 / 230.5   196.1 / 196.1
``gnt_*`` out        FF      513.8 / 516.2    54.2 / 56.5    2.2 / 2.2  263.4 / 263.2   199.0 / 199.0
``csr_*`` out        FF      5340.8 / 5342.8  52.4 / 54.3    1.8 / 1.9  166.1 / 166.0   102.8 / 102.8
===================  ======  ===============  =============  =========  ==============  ==============

In mode ``shift`` the shift views give the same figures for the register
port, for ``qm_ready`` and for the ``gnt_*`` outputs, whose setup slack
grows by the 8.75 ns of the longer period. The functional inputs are held
low and untimed. The scan ports are given below in the same form.

===============================  ======  ===============  =============  =========  ==============  ==============
Group                            Corner  Setup slack      Hold slack     CRPR       Clock to        Clock to
                                                                                    output, late    output, early
===============================  ======  ===============  =============  =========  ==============  ==============
``scan_in``, ``scan_en``         SS      4260.4 / 4260.4  55.3 / 55.1    ..         ..              ..
``scan_out``                     SS      4989.1 / 4993.0  289.1 / 292.8  3.7 / 3.6  667.8 / 667.5   375.3 / 375.5
``scan_in``, ``scan_en``         TT      4643.9 / 4644.1  36.2 / 36.2    ..         ..              ..
``scan_out``                     TT      5153.3 / 5156.4  184.0 / 187.0  2.8 / 2.8  458.9 / 458.7   253.3 / 253.4
``scan_in``, ``scan_en``         FF      4852.9 / 4853.0  25.1 / 25.1    ..         ..              ..
``scan_out``                     FF      5246.1 / 5248.5  124.4 / 126.8  2.2 / 2.2  341.1 / 340.9   184.3 / 184.4
===============================  ======  ===============  =============  =========  ==============  ==============

Every figure of the six views is within 3 ps of the flat block once the
CRPR credit is taken off. The largest difference is the hold slack of
``port_ready`` at SS and FF, 1.3 ps better in the view. Four of those pins
load 4.7 to 6.3 fF, mostly wire before their first cell, which the view
gives as pin capacitance. The driver's delay into it is a little larger
than into the real wire, so the view is that much optimistic on hold.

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

Hold inside the block had at least 14.2 ps of slack at FF in both modes in
run r11. At the boundary a chip timed flat sees the figures of section 4.3.
With the minimum delays of 0, an input meets hold if its data reaches the
driver of the pin no earlier than the reference's early arrival less the
group's hold slack, after the clock edge at the block's clock pin. The
earliest such arrivals of run r11 are listed below for mode ``func``, each
from the smaller of the view's and the flat block's hold slack.

===============  ========  ========  ========
Inputs           SS        TT        FF
===============  ========  ========  ========
``qm_*``         109.8 ps  98.0 ps   88.8 ps
``gnt_ready``    95.6 ps   87.7 ps   83.3 ps
``port_ready``   129.3 ps  103.9 ps  90.2 ps
``csr_*``        5.7 ps    14.9 ps   18.0 ps
===============  ========  ========  ========

A chip path into an input meets hold when its launching register's clock
arrival, counted from the clock edge at the block's pin, plus its delay to
the pin is at least the figure above. The outputs change no earlier than
the early clock-to-output figures of section 4.3, for example 199.0 ps
after the clock edge at the block's pin for the grant outputs at FF. A
receiving register in the chip meets hold if its clock arrives no later
than that, less its hold time and plus the wire to it.

5. Test
=======

Scan runs with ``test_mode`` and ``scan_en`` high and both clocks at
100 MHz. ``test_mode`` bypasses the reset synchronizers, and both resets are
held released while the chains shift. The chains were traced from the final
netlist of run r11 by ``scripts/trace_scan_chains.py``, and they are listed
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
  (the worst setup path at SS, +52.7 ps in run r11, is between two
  registers of the subscriber pipeline and does not involve them);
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

``make handoff views-check`` at three threads, on a copy of run r11's build
in which the layout stages were not run again, took 2 min 16 s and passed.
A second build of the same sources from synthesis on (commit 06b698f,
which differs from 444b895 only in a run record) gave every file of the set
byte for byte, and the same comparison table, except the GDS. Compared
record by record, the GDS files of the three merges differ only in the time
stamps of their library and structure headers, so the GDS checksum changes
from one build to the next.
