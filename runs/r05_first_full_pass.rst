.. ----------------------------------------------------------------------------
.. r05_first_full_pass.rst : first routed layout through the whole sign-off
.. ----------------------------------------------------------------------------

====================================
r05 to r07: first full passes
====================================

Run r05 took the trial netlist of commit 24477e4 from its placed database
through the clock tree, routing, fill and the GDS merge with the stage
scripts as first written, and ran ``signoff run`` on it in full (modes
``func`` and ``shift``, SS, TT and FF). Run r06 repeated it after the fixes
below (commit 51ab7e0). Run r07 is the frozen RTL (33aa503, with the fix
for the lost grant slot) on its fixed outline (commit 9c161d9), built from
synthesis. The runs used four threads for the layout and eight for the
sign-off, which took 22 to 25 minutes each.

1. Flow
=======

The first tree clocked the SRAMs from a branch of their own at 504 ps
against 220 to 256 ps at the registers. Hold repair then met 1,642 endpoints
and still left -131 ps at ``u_bucket_ram_3.u_macro/wd_in[33]``. With each
macro on a copy of its nearest register leaf buffer, 1,224 endpoints needed
hold buffers and hold was met with the 15 ps margin. The stage scripts' own
timing after routing first read -10.8 ps of hold, which was an estimate:
the layout tool keeps its estimates until the extraction is written and read
back. Read back, the same layout had +4.1 ps, and the repair stage then left
+13.8 ps.

2. Sign-off, r05
================

The run ended ``SIGNOFF FAIL`` with 24 checks passed. Its failing lines are
grouped by class below.

.. list-table::
   :header-rows: 1

   * - Class
     - Sign-off line
     - Cause
     - Fix in r06
   * - Timing, hold in mode shift
     - ``hold/shift/SS: -0.18459 ns, scan_en to
       u_parent_pipe.g4_burst[27]$_DFF_P_/SE; 11 of 31286 endpoints miss``
       (49 at TT, 66 at FF)
     - ``scan_en`` had an input delay against ``reg_clk`` as well as
       ``clk``, so the ``reg_clk`` tree, 83 ps at the registers against
       250 ps for ``clk``, launched it into every ``clk`` flip-flop. The
       flow timed mode ``func`` alone, so no shift path had been repaired.
     - ``scan_en`` constrained against ``clk`` alone. From the tree on,
       every stage times modes ``func`` and ``shift`` at both corners.
   * - Electrical
     - ``port_buffers: 20 ports meet logic with no buffer or pad between:
       gnt_ready, scan_en, scan_in[0] ...``
     - No stage buffered the ports.
     - Every port gets a buffer at detailed placement, by hand for the scan
       and test ports that the port buffering command passes over.
   * - Crossings
     - ``unlisted/func: 91 crossings with no [[crossing]] entry`` and
       ``unlisted/shift: 85``
     - The configuration listed no crossing.
     - Entries for the register port's synchronizers, its held words and
       the two reset synchronizers.
   * - Constraints (open)
     - ``output_delay/shift: gnt_committed, gnt_port[0] ... no
       [[timing.port]] gives output_ns``
     - The locked limits give these budgets for mode ``func`` only.
     - None; it stays in ``signoff/pending``.
   * - Record
     - ``runs/signoff.csv has no row for reelfoot_hqs``
     - No run had been recorded.
     - None in r06.

The other figures of r05 were: setup +50.1 ps at SS in mode ``func``, hold
+37.1 ps (SS), +23.2 ps (TT) and +1.3 ps (FF) in that mode, clock skew
40.8 ps, IR drop 1.56% (10.9 mV), no router or DRC violation, and power
47.7 mW in the workload, of which 38.8 mW is the macros' estimate.

3. Sign-off, r06 and r07
========================

In r06 the hold, port buffer and crossing checks passed, and only the
constraints item and the record were left. Run r07 was made with
``--record``, which wrote ``runs/signoff.csv``, and ended as below.

::

    PASS  slack        39 of 39 items passed, 281 s
    PASS  drc          3 of 3 items passed, 1143 s
    PASS  mutants      2 of 2 items passed, 1316 s
    OPEN  sdc          22 of 23 items passed, 706 s
    SIGNOFF OPEN reelfoot_hqs (not signed off): 27 passed; open: sdc;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the three runs.

=====================================  ========  ========  ========
Figure                                 r05       r06       r07
=====================================  ========  ========  ========
setup, func, SS (ps)                   +50.1     +48.4     +33.7
hold, func, FF (ps)                    +1.3      +11.8     +9.9
hold, shift, SS (ps)                   -184.6    +34.6     +38.4
clock skew (ps)                        40.8      37.7      44.3
IR drop (%)                            1.56      1.56      1.68
workload power (mW)                    47.7      47.7      47.6
placed cells                           69,266    70,122    72,864
router and DRC violations              0         0         0
failed checks                          4         1         0
=====================================  ========  ========  ========

In r07 setup is 15 ps lower than in r06. The fix for the lost grant slot
added 2,342 cells to synthesis, and its masking of held subscribers lies
on the subscriber stage's pick path. The project's own checks on r07's
final netlist and database all passed: 0 cells outside the approved list at
13 checkpoints with 3.3% SLVT, the floorplan and scan targets, the scan
shift through all nine chains (eight of 1,249 or 1,250 flip-flops and one
of 93), the four-state reset run, and idle power at 11.15% of full load
(1.722 mW against 15.441 mW).

4. Not checked
==============

The macros have abstract and typical-only views, so their timing, power and
IR-drop figures are estimates. The drop was computed with each supply fed
over its M9 pins, so the levels above the block add their own share. ASAP7
has no antenna rules and no LVS deck for devices, so the sign-off LVS
traced only metal and vias to the cells' pins. The DRC deck ran on 69 of the
die's 345 windows, as the command draws them. Eight mutants survived in
r07 (four of 30 and four of 20), within the bars, and are listed in the
sign-off log. The rtl check rested 266 of 31,399 compare points on random
simulation rather than proof.
