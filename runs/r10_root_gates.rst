.. ----------------------------------------------------------------------------
.. r10_root_gates.rst : root clock gates placed under the clk pin
.. ----------------------------------------------------------------------------

==================================
r10: root gates at the clock root
==================================

Up to r09 no flow step placed the six root clock gates, and the placer put
each one near the logic of its branch. The gate report of the routed r09
layout (``make gate-report``, SS, extracted) shows them 72 to 135 um from
the root buffer, one to three tree buffers below it, with their enable
flip-flops 16 to 42 um away::

    Gate                 Cell                            x        y to root  Level  Enable register                       x        y to gate
    u_gate_csr           ICGx3_ASAP7_75t_SL          96.07    27.14   132.9      3  csr_enable_q$_DFF_P_              84.21    50.90    35.6
    u_gate_event         ICGx6p67DC_ASAP7_75t_L      63.61   121.09    71.4      3  event_enable_q$_DFF_P_            70.12   111.64    16.0
    u_gate_sub_pipe      ICGx8DC_ASAP7_75t_SL        85.16    67.64   103.3      1  sub_pipe_enable_q$_DFF_P_         79.35    84.92    23.1

1. Change
=========

Commit 5976f93 fences each root gate, its enable flip-flop and the inverter
between them in a band of two rows under the ``clk`` pin before global
placement, as section 9.1 of the specification describes. The gates are
found by name and the flip-flops through the cells that drive the gates'
enables. Run r10 is ``make THREADS=4 final`` on 5976f93, followed by the
sign-off command's timing groups, its layout groups and five of the
project's checks. The flow had also run once before the commit's comments
were written, and both runs wrote the same DEF, netlist and parasitics byte
for byte. In the routed layout every gate
lies within 7.7 um of the root buffer and every flip-flop within 0.7 um of
its gate::

    u_gate_csr           ICGx8DC_ASAP7_75t_SL       108.11   146.47     7.7      2  csr_enable_q$_DFF_P_             108.30   146.75     0.5
    u_gate_event         ICGx8DC_ASAP7_75t_SL       109.84   145.94     5.5      4  event_enable_q$_DFF_P_           109.78   146.21     0.3
    u_gate_sub_pipe      ICGx8DC_ASAP7_75t_SL       109.35   144.04     4.0      0  sub_pipe_enable_q$_DFF_P_        109.81   143.78     0.7

2. Figures
==========

The table compares r09 with r10. The stage figures are those that the
stage logs print (setup and hold at SS in mode ``func``), the sign-off
figures are the worst over both modes and all three corners, and the power
figures are those of ``make power-ratio`` on each final netlist. A run of
the unchanged flow at four threads repeated r09's checkpoints up to global
routing exactly, and the power run on r09's netlist repeated its 11.31%.

=======================================  ==========  ==========
Figure                                   r09         r10
=======================================  ==========  ==========
setup after the clock tree (ps)          +45.0       +46.5
hold after the clock tree (ps)           +15.0       +14.8
hold buffers of the clock tree stage     1,391       1,820
setup after global routing (ps)          +13.6       +32.5
hold after global routing (ps)           +15.0       +15.0
hold buffers of global routing           821         1,249
gcell edges over the adjusted capacity   3           7
setup, sign-off, func, SS (ps)           +28.2       +52.7
setup, sign-off, shift, SS (ps)          +843        +935
hold, sign-off, FF (ps)                  +13.8       +14.2
placed cells                             71,687      73,097
standard-cell area (um2)                 9,696.2     9,795.2
hold buffers in the final layout         2,106       3,256
clock tree buffers, both clocks          575         600
``clk`` arrival spread, SS (ps)          31.4        37.2
idle power (mW, TT)                      1.724       1.836
full-load power (mW, TT)                 15.234      15.584
idle to full-load power (%)              11.31       11.78
=======================================  ==========  ==========

Every edge over the adjusted capacity still had free tracks, so global
routing left no overflow. The sign-off timing groups all passed on r10::

    PASS  electrical   13 of 13 items passed, 391 s
    PASS  parasitics   3 of 3 items passed, 391 s
    PASS  slack        39 of 39 items passed, 393 s
    PASS  corners      11 of 11 items passed, 393 s
    PASS  constrained  19 of 19 items passed, 776 s
    PASS  exceptions   3 of 3 items passed, 776 s
    PASS  clocks       16 of 16 items passed, 776 s
    PASS  sdc          23 of 23 items passed, 776 s

Its layout groups passed too, and gave the standard-cell area of the table::

    PASS  structure    6 of 6 items passed, 55 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  grid         7 of 7 items passed, 99 s
    PASS  routing      6 of 6 items passed, 320 s
    PASS  macros       15 of 15 items passed, 324 s
    figures: die_area_um2=32662 core_area_um2=31871 cell_area_um2=9795.2 wire_length_um=5.1843e+05

3. Costs
========

Placing the gates costs about 1,150 hold buffers. Once every gated branch
starts at the root, scan hops between two branches share only the root
buffer, and less of their clock path can be credited at hold. Among the
10,092 scan hops at SS in mode ``shift``, 1,057 have a reconvergence credit
under 10 ps in r10, against 33 in r09.

Idle power rises by 0.112 mW and does not fall as the plan expected. In
idle the ungated part of the ``clk`` tree takes 0.587 mW in r10 against
0.523 mW in r09, with 72 buffers against 46, because it still reaches the
64 class gates and the ungated flip-flops all over the core, and now
carries the delay of the two short branches as well. Leakage doubled
(0.061 against 0.030 mW in idle), because the repair in r10 left 2,394 SL
and 6,857 L cells, against 742 and 3,370 in r09.

The tree builder connects the gates of the event FIFO and the register
decode four and two buffers below the root buffer, because their branches
are short. The other four gates hang on the root buffer's net or one
buffer below it.

4. Not run
==========

The sign-off command ran its timing groups and its structure, placement,
routing, macros and grid groups, and found antenna not applicable, since
the kit has no antenna rules. The DRC and LVS decks, IR drop,
power, the gate-level bench and the other groups were not run on r10. Of
the project's checks, ``check-cells-routed``, ``check-floorplan-routed``,
``equivalence``, ``scan-shift`` and ``power-ratio`` passed. ``xprop``,
``check-cases``, ``gate-sim-cases`` and ``power-cases`` were not run. The
RTL is unchanged, so the bench, its coverage and its mutants were not run
again.

Afterwards ``make signoff THREADS=8`` on a clean clone of 06b698f, which
merged this flow, ran every group and every project check on the same
layout and ended ``SIGNOFF PASS`` (28 passed). Its DRC default draw found
no marker beyond the stock classes, and its figures equal those above. Run
r11 repeated that layout with ``--record`` (``r11_closure.rst``).
