.. ----------------------------------------------------------------------------
.. runs.rst : table of the layout runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each row is one run of the flow at four threads,
by commit. Setup and hold are the worst slacks in mode ``func`` at SS, by
ideal clocks at placement, with 5% derates, 30 ps setup and 8 ps hold
uncertainty. Overflow is the global placer's final overflow. Runs that
decided something have a record of their own.

=====  =======  ===  ============  ========  ===  =====  ========  ===  ======  ======
Run    Commit   SPC  Stage         WNS (ps)  TNS  Hold   Overflow  DRC  Area    Cells
=====  =======  ===  ============  ========  ===  =====  ========  ===  ======  ======
r01    12bf425  16   detail place  +40.8     0    -5.5   0.100     ..   10,146  74,692
r02    623dc74  12   detail place  +46.8     0    -5.4   0.099     ..   9,169   66,432
r03    dbcdc8e  12   detail place  +46.8     0    -5.4   0.099     ..   9,169   66,432
r04    24477e4  12   detail place  +46.8     0    -5.4   0.099     ..   9,169   66,432
=====  =======  ===  ============  ========  ===  =====  ========  ===  ======  ======

SPC is ``SUBSCRIBERS_PER_CLASS``, area the standard-cell area in um2 and
cells the logic cells at the last stage, taps left out. DRC is not counted
before routing. Runs r03 and r04 repeated r02 after the scan stitch and the
floorplan check came to share their synchronizer procedures, and gave the
same placement. The failed equivalence run of the first clean CI is recorded
in ``e01_equivalence_no_answer.rst``.
