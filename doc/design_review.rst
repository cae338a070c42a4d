.. ----------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and their tests
.. ----------------------------------------------------------------------------

=============================
Reelfoot-HQS design review
=============================

1. Findings
===========

The plan was reviewed against the requirements by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
taken into the specification (or the reason for none) and the bench run,
assertion or flow run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A port with a low peak rate empties its bucket and is skipped by the
       port stage, so it is never refreshed and never granted again. Class
       shapers freeze the same way and their timestamps wrap.
     - high
     - The parent pipeline refreshes non-conforming shapers with backlog in
       its free slots and walks all 72 within 2^15 ticks
       (specification 6.2).
     - ``shaping``: class and port peak rates well below the offered load,
       long-run rate of each shaper against its configuration.
   * - R2
     - Two classes alternating at full rate: the second grant of a class
       reads the level before the first grant's debit is written, so half
       the debits are lost.
     - high
     - Timestamp forwarding at G2 and level forwarding at G5 from every
       older operation on the class or port (specification 6.3).
     - ``classes``: two and three classes of one port alternating, class
       levels and rates checked against the model.
   * - R3
     - With one packet of credit per round, three subscribers still show
       credit from before their updates land, no round starts and three
       picks are lost.
     - high
     - A round starts when the serving class has candidates and none has
       credit; a round bit travels with each operation (specification 2.3).
     - ``weights`` and ``workload``: one packet of credit per round at
       400 M grants/s.
   * - R4
     - The port stage cannot see the previous pick's subscriber, takes a
       port whose only candidate is being granted and finds nothing.
     - high
     - Two-or-more summary bits and the previous-pick class mask
       (specification 3.2).
     - ``weights``: one committed against three excess subscribers, and
       single-subscriber classes under class weights of two or more, at
       400 M grants/s.
   * - R5
     - All grants in one bank use every edge of it, so background work for
       that bank waits as long as the traffic lasts.
     - high
     - A request that has waited 16 edges masks its bank for one pick
       (specification 5.3).
     - ``onebank``: a register access and a new-backlog subscriber served
       within the stated bounds, and every grant slot taken while
       sweeper-refreshed excess subscribers share the bank.
   * - R6
     - A registered ``gnt_ready`` shows a taken grant for one more cycle,
       which is taken twice.
     - high
     - ``gnt_ready`` drives the grant register's hold enable directly, with
       a skid register (specification 3.3).
     - ``handshake``: random, long-low and toggling ``gnt_ready``; bench
       assertion that a grant stays stable until taken and is counted once.
   * - R7
     - Synchronous reset does not reach flip-flops behind closed clock
       gates, so outputs are unknown after reset.
     - high
     - Every gate of a domain is open while its synchronized reset is
       asserted (specification 8.1).
     - Bench assertion of no unknown output after reset; gate-level runs
       from random and all-ones starts; four-state reset run of the final
       netlist (``make xprop``).
   * - R8
     - ``rst_n`` during a read completes it with read data of zero.
     - high
     - A ready flag in ``reg_clk`` stops ``csr_ack``; the pending access is
       held and completed after the walk (specification 8.2).
     - ``reset_clk``: ``rst_n`` in each cycle of a read and of a write.
       ``reset_reg``: ``reg_rst_n`` likewise.
   * - R9
     - A 12-bit elapsed clamp refills a slow subscriber at a fraction of its
       rate inside the walk period.
     - medium
     - 15-bit clamp and a walk within 2^15 ticks (specification 5.4).
     - ``shaping``: a slow subscriber idle longer than 4,096 ticks, level
       read back against elapsed time times rate.
   * - R10
     - Short rows in the channels between macro columns get no taps.
     - medium
     - The floorplan script places taps in every row segment and checks the
       tap distance (specification 11.2).
     - Floorplan check in CI and ``signoff run --early`` on the placed
       database.
   * - R11
     - The cell limit of 100,000 lets a netlist of 150,000 cells pass.
     - medium
     - None. The cell count is an estimate that synthesis settings move by
       half, so the limit is a ceiling and the estimate is tracked by the
       sizing parameter.
     - Placed cell count and sizing parameter recorded in the runs table
       at every synthesis.

2. Second review
================

A second reading of the plan gave the cases below. Each holds for the plan
as first written, and each fix is now in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Refreshes let the parent pipeline write every cycle, so a two-entry
       history misses a 9,000-byte debit that wrote three cycles before a
       64-byte grant's G5.
     - high
     - Level forwarding from the writes of the last five cycles and
       timestamp forwarding from the last two (specification 6.3).
     - ``classes``: 9,000-byte then 64-byte grant on one class with
       refreshes of other classes running.
   * - S2
     - A subscriber of weight 15 is blocked by its own update while the
       only other subscriber has no credit, a round starts, and the two
       alternate 1:1.
     - high
     - A round starts only when the subscriber stage serves the class and
       finds no candidate with credit (specification 2.3).
     - ``weights``: weights 15 and 1 with eight ports busy.
   * - S3
     - A grant held for an odd number of cycles lets the next grant load at
       an odd edge, so its read meets an earlier grant's write-back in one
       bank.
     - high
     - The grant register loads only at even edges, also from the skid
       register (specification 3.3).
     - ``handshake``: odd-length stalls with consecutive grants in one
       bank.
   * - S4
     - Clearing the ready flag asynchronously from ``rst_n`` can make
       ``csr_ack`` metastable or lose the access.
     - high
     - ``rst_n`` is synchronized into ``reg_clk``, and the ``clk`` domain's
       internal reset starts only after the cleared flag is confirmed back
       (specification 8.2).
     - ``reset_clk``: ``rst_n`` in each cycle of an access; crossing check
       of the sign-off command.
   * - S5
     - A subscriber waiting in the skid register is not in the in-flight
       list, so a register write to it is overwritten by the grant's
       write-back after its acknowledge.
     - high
     - A pick into the skid register enters the in-flight list
       (specification 4.3).
     - ``registers``: register writes to a subscriber while it is granted
       with ``gnt_ready`` low.
   * - S6
     - A block reaches the summaries one cycle too late for the port stage
       two picks on, so one subscriber on port 0 against sixteen on port 1
       gives 300 M grants/s.
     - high
     - Summaries are registered one cycle after the grant register load
       (specification 3.2).
     - ``ports``: one subscriber on port 0 against sixteen on port 1 at
       400 M grants/s.

3. Closure review
=================

A reading of the first full sign-off run (r09) against the requirements
gave the findings below. Each names the run or test that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The limits gave the north and east port budgets for mode ``func``
       alone, so the output delays of ``qm_ready`` and the grant outputs in
       mode ``shift`` had no budget, while the specification gives them with
       no mode.
     - medium
     - The revised limits hold these budgets in both modes and fix the die
       area found at RTL freeze.
     - Sign-off ``sdc`` and ``constrained`` checks, runs s04, r10 and r11.
   * - C2
     - Five mutants survived the default draw: two root or class clock-gate
       enables forced open, one clock gate's test pin forced high, the
       sweeper's drop of a picked subscriber, and a buffered background
       write held on a class's only candidate.
     - medium
     - Bench phases from the specification inside existing runs, and two
       more draws; no change to the design or the draw.
     - ``onebank`` catches 92 and 98. The gate mutants 7, 12 and 99 stay
       listed with their causes in run m01, which also gives the three
       draws' figures.
   * - C3
     - The DRC deck runs on 69 of the die's 345 windows, so a marker outside
       the draw goes unseen.
     - medium
     - Two more draws on the final GDS, with every marker class compared
       with the stock classes.
     - Run r11 record, section 4 (default draw and seeds 2 and 3).
   * - C4
     - The worst paths were not read, so what limits the margin and what
       to try next were not known.
     - low
     - ``make paths-report`` gives the five worst setup paths at SS and
       hold paths at FF in both modes.
     - Run r11 record, section 3.
   * - C5
     - No flow step placed the root clock gates, which stood 72 to 135 um
       from the root buffer with their enable flip-flops up to 42 um away.
     - medium
     - Each gate, its enable flip-flop and its inverter are fenced in a
       band under the ``clk`` pin before global placement (specification
       9.1).
     - ``make gate-report``, runs r10 and r11: gates within 8 um of the root
       buffer, enable slack at least +809 ps in ``func`` at SS.
   * - C6
     - The specification planned about 50,000 cells against 71,687 placed.
     - low
     - The cell budget is corrected by unit from measured synthesis at 12
       and 16 subscribers a class (specification 13.1).
     - ``make cell-units`` and ``make placed-growth``, run u01.
   * - C7
     - The placement picture shows voids inside the placed area, and the
       units do not stand where the specification put them.
     - low
     - The specification's section 11.3 describes the placement as built;
       the voids follow from the placer's density target.
     - ``make unit-picture`` and ``make density-map``, run r11 record,
       section 5.
   * - C8
     - The timing views gave the grant outputs' clock to output 28 ps early
       at SS, because the view writer leaves the derates off output and
       clock arcs.
     - medium
     - The view script scales those arcs by the derated-to-plain ratio, and
       views are written per mode and corner.
     - ``make views-check``: every view figure within 3 ps of the flat
       block (integration notes, section on timing views).

4. Floorplan review of release 1.1
==================================

The floorplan plan of release 1.1 (specification, sections 11.1 to 11.4)
was reviewed against the rest of the specification before its first recorded
run. The review read the plan and the scripts that build it, and measured a
placement of the planned outline that had been taken to detailed placement
and stopped. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The outer pin channel, 4 um of rows, may not hold the outer bank's
       read registers and the hold buffers at its inputs. The review's
       figure of 122% counted cell widths as areas. At cell areas the
       demand is about 56 um2 beside each 256x64 macro (64 scan flip-flops
       with their gates and five buffers for each of 74 inputs) on 165 um2
       of rows, about 34%.
     - low
     - None. The channel stays 6 um.
     - Density map and hold at FF after hold repair, run record of the
       chosen outline.
   * - F2
     - Nothing keeps the read registers beside the macros. In the stopped
       placement the bucket read registers of banks 2 and 3 stood 95 to
       120 um from their macros, so up to 128 unregistered SRAM outputs
       cross the logic at the bucket macros' height.
     - medium
     - None before the first run. The timing-driven placer decides between
       a long SRAM output path and a long bank-select path.
     - Worst setup paths at global route into and out of the read
       registers, and the congestion map at the bucket macros' height.
   * - F3
     - The placement density target of 0.72 is 0.1 above a row
       utilization that counts the nearly empty channel rows. The logic
       between the columns stood at 0.66 after detailed placement, before
       the clock tree, hold buffers and repair.
     - medium
     - Section 11.1 says that the logic is denser than the planned row
       utilization.
     - Global-route overflow per layer and the congestion map; density map
       after hold repair.
   * - F4
     - The pin placer put 92 of 105 south pins within 9 um of the register
       files' pin edges, whose rows already hold 64 write-mask ties and the
       hold buffers of each file.
     - medium
     - The south pins keep 5 um clear of the register files' span and all
       pins are spread evenly over their ranges (section 11.3).
     - Floorplan log and DEF; congestion map round the register files.
   * - F5
     - The pin placer runs before any cell is placed and put ``clk`` 27 um
       east of the centre, and the root gate bands follow it.
     - medium
     - ``clk`` stands on the track nearest the north centre (section 11.3).
     - Clock skew and ``make gate-report`` of the chosen outline, hold at
       SS and FF in both modes.
   * - F6
     - With the new column positions an M5 strap pair crossed the pin edges
       of the outer 256x64 macros, and the grid left 110 M4 to M5 vias out
       and removed 110 more (PDN-0110 and PDN-0195).
     - high
     - The M5 offset is derived from the macro edges (section 11.4). The
       grid stage then reports neither warning.
     - Grid stage log; sign-off IR-drop check.
   * - F7
     - The north channel came out 3.99 um, and ``port_ready``'s range was
       derived from the settings, not from the placed columns.
     - low
     - The range starts at the east columns' placed top plus the keep-out.
     - Floorplan check, pins and north channel.
   * - F8
     - Bank 3's read data crosses the inner east column as well as the
       logic, about 125 um, not the logic's width alone.
     - low
     - Section 11.2 corrected.
     - Worst setup paths at global route.
   * - F9
     - The 3:2 alternative was set aside partly for the south pins' room,
       which the review found sufficient, and the south pin count was
       given as 103 where the RTL has 105.
     - low
     - Section 11.2 keeps the split bank as the reason.
     - None needed.
   * - F10
     - Section 11.2 no longer stated the tap rule that the floorplan check
       holds.
     - low
     - Restated in section 11.2.
     - Floorplan check, taps.

The plan reviewed had a row utilization of 0.62. Runs r13 and r14 then set
it to 0.67 (specification, section 11.1), with the arrangement, channels and
pins as reviewed.

Power density rises with the smaller outline, since the same power sits on
23% less area, and the plan gives no IR estimate for release 1.1. The
sign-off IR-drop check of the chosen outline covers it.

5. Bench review of release 1.2
==============================

The phases added to the testbench for the mutant survivors and the coverage
holes were reviewed against the specification and the interface apart
from their writing. Every phase was read in full and each was run once. The six serious findings are listed below with the fix
taken into the bench and the check that shows the fix. Minor findings (a
sampling race in the register-port phase, checks that name an assumption
about the walk's starting index, pointer moves that the specification calls
only rotating priority) are given in the mutant record m02.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - B1
     - The lone subscriber under sweeper refresh in ``onebank`` has a
       one-packet peak burst, so each of its grants can leave it
       ineligible. Specification 3.2 then allows the pick 8 cycles later to
       load nothing, but the phase required every slot to load. It passed
       only because the port weights never offered port 3 at that pick;
       with port 1 or port 2 at weight 1 it lost 29 and 30 slots.
     - high
     - The phase uses the slot monitor of the lone-candidate phases, which
       excuses exactly the pick 8 cycles after each of that subscriber's
       grants and fails any other empty slot.
     - ``onebank`` passes on the RTL; the write-buffer mask mutant of
       class 28 (seed 5 no. 17) still loses two other slots.
   * - B2
     - The subscriber shares of ``every_subscriber_shares`` were counted
       over 3,000 cycles, 1 to 3 grants a subscriber, with a tolerance of
       two grants. A subscriber starved in its class passed in 32 of 64
       classes.
     - high
     - The shares are counted over 12,000 cycles, over five grants a
       subscriber in the lightest port.
     - The same probe fails in all 64 classes; the credit-bit mutant of
       seed 4 (no. 22) fails.
   * - B3
     - The paired and neighbouring status events of ``held_answer_events``
       were read back by head length only, which a backlog-0 event does not
       change. Withholding all 64 second events passed.
     - high
     - Backlog bit, head length and weight are read back, and each held
       subscriber must be granted.
     - The probe fails 64 times; seed 4 nos. 0 and 7 fail.
   * - B4
     - A late second grant of an excess pair was tried again in the port
       four away, a different class, so a fault confined to one port or
       class position passed on the retry.
     - high
     - The retry is made in the same port and class three walk steps
       (384 cycles) later and fails if it is late again.
     - A forced late result in port 0 fails six times; seed 3 nos. 15, 24
       and 25 fail on the retry.
   * - B5
     - Two ``reset_reg`` phases changed ``test_mode`` while the block ran
       and held state across the change. The interface gives
       ``test_mode`` as static and held at 0 in functional use, and says
       nothing of state across a change.
     - high
     - ``test_mode`` changes only while both resets are asserted, and the
       state checks across the change are gone. The timing comparisons
       (walk end 2 ``clk`` edges sooner, first register access 1 to 3
       ``reg_clk`` cycles sooner) stay.
     - ``reset_reg`` passes; seed 4 no. 14 and seed 5 no. 14 fail.
   * - B6
     - The refreshed lone candidates' check that each was granted read the
       run's cumulative grant count, which an earlier phase had already
       raised, so it could not fail.
     - medium
     - The count is taken at the start of each pass.
     - ``registers`` passes on the RTL.

The review also found every input of the busy-bank register write phase
legal and its bound the one that interface section 5.1 states. That phase
fails on the RTL (section 6.2 of the mutant record m02).

6. Register-port ECO of release 1.2
===================================

The ECO's plan was reviewed against the requirements, the specification,
the fault record of the ``onebank`` run and the bank arbiter's RTL, by
working cases through them. Four serious faults were found, all present in
release 1.1 too, and the fix of each went into the ECO's RTL patch. The
patch itself was then read twice, each time apart from its writing, and run
under probes that monitor overlapping operations, one grant operation per
pick and the walk's pace. The findings of all three are listed below. Bench
runs are named by their ``+test`` argument and phases by their task.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - Eight subscribers of banks 1 to 3 take every grant while the answers
       of two earlier grants are held back. A pick in its class stage
       keeps two entries, so a background start needs three and finds two
       at every decision. A write to idle bank-0 subscriber 616 waits as
       long as the answers are held, and a bank-0 status event and the
       walk wait too.
     - high
     - A request that has waited 16 edges for an entry holds off pick
       starts until an operation has started on a new entry
       (specification 5.5).
     - ``events``, phase ``withheld_answer_entries``: the access within
       200 ``reg_clk`` cycles, the status event granted within 72 cycles
       and the walk slot; on release 1.1 the event took 2,434 cycles and
       the write 305 ``reg_clk`` cycles.
   * - E2
     - Seven bank-0 subscribers answered 12 cycles after each handshake.
       Answers started lowest entry first, and a served subscriber returns
       to the lowest free entry, so 616's answer in entry 6 never started
       and a write to 616, which waits for it, was never acknowledged.
     - high
     - Register accesses rank ahead of answers, and an access waiting for
       its own answer lets that answer go first, once (specification
       5.2).
     - ``onebank``, phases ``late_answer_bank_accesses`` (each bank in
       turn) and ``late_answer_own_access``; ``events``, phase
       ``own_answer_accesses``; fail on release 1.1.
   * - E3
     - ``gnt_ready`` low for 2,000 cycles with 616 picked into the skid
       register: its update started only at its load, so a write to 616
       was acknowledged about 258 ``reg_clk`` cycles after ``csr_req``.
     - high
     - Every pick starts its update at its own pick edge (specification
       3.3 and 4.1).
     - ``handshake``, phase ``held_grant_accesses``: accesses to the
       subscribers in the grant and the skid register with ``gnt_ready``
       low; fails on release 1.1.
   * - E4
     - Under the loads of E2 or of the ``onebank`` fault an answer waits at
       every masked bank-0 edge, so no bank-0 sweeper operation starts,
       the sweeper's examination stops and bank-0 walk requests are
       replaced unstarted.
     - high
     - A walk or refresh request that has waited 128 cycles goes first,
       and a late walk request is kept rather than replaced
       (specification 5.2 and 5.4).
     - ``onebank``, phase ``sweeper_beside_answers``: walk slots within
       the bound of specification 5.4 and the slow subscribers' levels
       against their rates.
   * - E5
     - A register access takes a whole mask window of about 24 cycles,
       not one edge; the class chosen at a start drives the selection
       tree's per-class clock-gate enables; ``reelfoot_hqs`` stays open by
       design.
     - low
     - The derivation counts windows (specification 5.3 and 5.6); the
       ECO's estimate counts the selection tree's cones; release 1.2's
       one level is ``reelfoot_hqs_eco``.
     - Specification 5.6; the ECO estimate and its run record; the
       release run.
   * - F1
     - A status event for subscriber 309 every 1, 2 or 5 cycles while a
       read of its ``WEIGHT`` waits: each event merged into the entry's
       pending field and became the next own answer, so the read waited
       2,467 ``reg_clk`` cycles. Release 1.1 behaves the same.
     - high
     - The access yields to its own answer once; later events are applied
       by its own operation at G6.
     - ``events``, phase ``own_answer_accesses``.
   * - F2
     - Every grant in bank 0 with answers 4 to 8 cycles late: a bank-0
       status event at the FIFO head waited 389 to 1,165 cycles, and the
       bank-1 events behind it up to 243.
     - high
     - A status event that has waited 32 cycles at the head goes ahead of
       answers (specification 5.2); the interface states the bound behind
       an event for a busy bank (section 2).
     - ``events``, phase ``status_event_behind_busy_bank``.
   * - F3
     - ``gnt_ready`` stalls of 1 to 9 cycles with four subscribers in bank
       0: a skid pick passes G6 before its handshake, so its answer
       always needs an answer operation. The probe's grant rate fell from
       138.6 to 111.1 M/s.
     - medium
     - None. The specification fixes the update at the pick edge (E3), and
       the sustained rate is claimed with ``gnt_ready`` high. The cost is
       stated in specification 4.4 and the release note.
     - ``handshake`` passes at its rates; the probe's figures are in the
       release note.
   * - F4
     - The bench's model counted a grant's debit window from its load, so
       ``handshake`` failed with ``+seed=7``, 15 and 17 once the skid pick
       started at its pick edge.
     - medium
     - The model counts from the pick edge, as specification 4.1 states.
     - ``handshake`` with ``+seed=7``, 15 and 17 (run record b01) and with
       the default seed in every sign-off run.
   * - F5
     - All grants in bank 0 with answers 4 to 8 cycles late: the entry
       hold stopped picks for up to 62 cycles while the waiting event had
       an entry but lost on order, 5.6% fewer grants than release 1.1.
     - medium
     - None in the hold. The aged status event (F2) and answers in turn
       (R1) shorten it. The load is outside the sustained-rate conditions
       (answers within four cycles).
     - ``workload`` at 400 M grants/s and ``onebank`` at its rate.
   * - R1
     - An own answer that started out of turn moved the answers' turn past
       waiting entries: in the ``events`` run one answer waited for eleven
       operations.
     - medium
     - The turn moves only for answers started in turn.
     - ``events``, phase ``answers_beside_accesses``, and ``onebank``,
       phase ``back_to_back_accesses``.
   * - R2
     - An aged status event could go ahead of a register access's own
       answer, and so ahead of the access.
     - medium
     - The own answer takes the access's rank.
     - ``events``, phase ``own_answer_accesses``.
   * - R3
     - The bound of a status event behind an event for a busy bank left
       out the entry wait.
     - low
     - The bound is 176 cycles for each such event ahead (interface
       section 2, specification 5.6).
     - ``events``, phase ``status_event_behind_busy_bank``.

Minor findings: the walk and the sweeper's refresh share one age, so a walk
request can arrive already aged; the entry wait's condition repeats the
ready terms by hand; a walk request still waiting at a second due loses that
due, which the bound of 5.6 keeps from happening. Each is stated in the
specification or left as it is.

7. Layout of the register-port ECO
==================================

The ECO's layout steps were run on the first and on the final RTL patch,
and their results read against the estimate, the sign-off command's
figures and the frozen start. The findings are listed below with the run
that covers each. The runs are described in the ECO's run record (e02).

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Cover
   * - L1
     - Routing only the nets whose pins changed, around the kept wires,
       left 2,147 to 3,188 router violations in the middle of the core,
       where the selection tree's new bitmap logic lies, and the
       extraction refused the layout.
     - high
     - Every signal wire is routed afresh on the patched database; the
       clock tree's cells and places stay.
     - ECO route step, 0 router and antenna violations; sign-off
       ``routing``, ``drc`` and ``frozen`` (``clock_tree``) in run s07.
   * - L2
     - The estimate counted removed nets apart, while the sign-off
       command's ``nets_rerouted`` counts new, rewired and removed nets
       (72,898 on the first patch against an estimate of 41,500).
     - medium
     - The goal was restated in the command's terms before the final
       patch's layout run (75,996).
     - ``goals`` in runs s06 (72,159) and s07 (60,452).
   * - L3
     - The estimate allowed 10% on the patch for placement and repair,
       under the 11.9% that release 1.1's flow grew from synthesis to
       routing. The final patch's layout added 12.1%.
     - medium
     - None at the estimate, which stays as written. Three more layouts
       of the same patch missed it too. The netlist patch now uses dead
       cells of the same function again, which the fresh route of L1
       allows, and adds 6,247 fewer cells.
     - ``goals`` ``cells_added``: 22,797 in run s06, 16,705 in the
       release run r21.
   * - L4
     - The sign-off command matches frozen exceptions by name, so bus
       bits written as bracket classes matched none of the 18 new
       bus-bit flip-flops.
     - low
     - The list is generated from the netlist patch with the names as
       printed, and compared with the patch in every sign-off run.
     - ``make eco-except-check``, with its case of a list that leaves out
       one name; ``frozen`` in run s07.
   * - L5
     - The timing repair moved a start cell on the first patch, although
       start cells were ``dont_touch``.
     - high
     - Start cells are LOCKED around every placement and repair, and
       PLACED again after it.
     - ``frozen`` ``placement`` and ``cells_moved`` 0 in run s07.
   * - L6
     - Hold at FF is +13.7 ps in the ECO against +13.8 ps in release 1.1,
       but was +4.0 ps in run s06, since the new cones are repaired with
       the ECO's 5 ps margin instead of the flow's 15 ps.
     - low
     - None. Hold is met at every corner.
     - ``slack`` in the release run r21; integration notes, section 8.
   * - L7
     - The netlist patch's proofs ran in one solver process, 45 min on
       the final patch, which made a clean ``make signoff`` long.
     - low
     - The checks are dealt to eight solver runs (10 min), pinned so that
       the patch repeats.
     - ``make eco-patch`` in run s05's build and in the release run.
   * - L8
     - The netlist patch of a clean build differed from the build's own:
       an earlier run's proofs were taken up whatever the options, and
       Python's random hash seed ordered sets that the passes walk. The
       first release run's patch was 6 cells off, and its layout missed
       setup by 6.1 ps in the layout tool's extraction.
     - high
     - Earlier proofs are taken up only with ``--resume``, which make never
       passes, and the hash seed is fixed.
     - Two fresh runs gave the same patch byte for byte; the release run
       r21 repeated the build's patch and final DEF (e02, section 10).


8. Review of the release 2.0 plan
=================================

The plan for the block at 16 subscribers a class was reviewed before the
first layout run by working cases through it: the bank service of status
events at line rate, the outline against the specification's die target,
the windows of the share phases, and the lock and record rules. The
findings are listed below with what covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Cover
   * - N1
     - 64 subscribers over the four banks, below their shaped rates, receive
       298 Mpps of 64-byte frames from empty queues. Each packet arrives as
       a status event, a full bank operation, and with one in-order FIFO
       head the banks serve about 240 M events/s, so ``qm_ready`` falls and
       answers turn into answer operations.
     - medium
     - A status event with backlog 1 for an idle, committed-eligible
       subscriber outside the in-flight list is applied without a bank
       operation, its head length parked until the subscriber's next
       operation (specification, sections 5.2, 5.7 and 7). The
       specification states the banks' service rates beside the sustained
       rate (section 5.7).
     - Bench run ``linerate`` on the RTL and both netlists: 297.61 M
       grants/s against 297.63 M packets/s offered, 9 to 11 packets queued
       (before the change 334, over the phase's limit of 256).
   * - N2
     - The planned outline of about 26,000 um2 (193 x 134.19 um) breaks
       the specification's die target of 25,500 um2, which the floorplan
       check holds in CI.
     - medium
     - The outline is derived in release 1.1's steps. At 0.68 the merged
       RTL gave 189.108 um. With the quick status events the width is held
       at 189.324 um, 25,405 um2, and the row utilization is 0.71
       (specification, section 11.1).
     - The floorplan check on the placed and final databases (die area,
       width, ratio and row utilization), with its failing case; runs r23
       to r25.
   * - N3
     - ``every_subscriber_shares`` counts a fixed 12,000 cycles, so at 16 a
       subscriber expected to get 3 or 4 grants passes the band of plus or
       minus 2 with 1 or 2.
     - medium
     - Windowed share phases are sized from the count that the bench finds.
       At 1,000 cycles a subscriber (16,000 at 16) the probe missed the
       halved subscriber of classes 1 and 2, so the phase counts 2,000
       cycles a subscriber (32,000 at 16).
     - ``make share-probe``: the halved subscriber fails the share check in
       each of the 64 classes.
   * - N4
     - The lock held release 1.1's ``rtl/`` and ``tb/`` and the ECO's limits;
       the record check needs a recorded run of the closed layout; the walk
       requests at all 1,024 slots; the read-register report measured from
       the macro's origin.
     - low
     - The lock holds only the block's limits. A ``--record`` run of the
       closed layout comes before the release run. The specification states
       the walk work at 16 (sections 5.4 and 9). ``make read-registers``
       measures from the pin edge and fails beyond 20 um.
     - ``signoff lock``; the record run; the read-register check on the
       placed DEF in CI and on the final DEF at sign-off, with its failing
       case.

9. Changes at 16 subscribers a class
====================================

Three RTL changes of release 2.0 were each read by a reviewer who did not
write them, against the specification, with cases worked cycle by cycle
and scratch simulations: the quick status events (Q1 to Q3), the sweeper's
age across walk starts (S1, S2) and the aged refresh ahead of a walk (W1 to
W4). The bench runs that first failed at 16 are listed as T1 and T2. The
findings and what covers each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Cover
   * - T1
     - ``classes`` lost one grant slot at 16: a blocked subscriber left with
       its last packet was picked once its class refilled and emptied its
       group under the next pick, which the specification allows.
     - medium
     - The bench takes the blocked subscribers off backlog before the
       lone-class passes.
     - Bench run ``classes`` on the RTL and both netlists.
   * - T2
     - ``onebank``: a refresh in a bank kept busy by answers and register
       accesses never aged, since every walk start restarted the age and at
       16 the walk requests at every slot. Subscriber 548 got no committed
       service.
     - high
     - A walk start that is not aged leaves a waiting refresh its age
       (specification, section 5.2).
     - Bench run ``onebank``; subscriber 548 at 2,074.8 of 2,048.
   * - Q1
     - A subscriber served from its peak or excess budget has its committed
       bit clear after each grant, so its status events stay event
       operations. With the line-rate case at a committed rate of 0 the
       RTL queued up to 370 packets (scratch run).
     - medium
     - None in release 2.0. The specification states the condition
       (section 7).
     - Open. Shown by a scratch copy of the ``linerate`` run with the
       committed rate at 0 and at 256 (not kept). No bench run offers line
       rate to subscribers above their committed rates.
   * - Q2
     - A slot is freed only by its subscriber's next operation, and the
       sweeper does not refresh a subscriber whose kept committed bit is
       set, so eight subscribers parked in closed classes or ports shut the
       quick path until the walk reaches them (scratch run: 0 quick events,
       367 packets queued).
     - medium
     - None in release 2.0. The specification states it (section 7).
     - Open. Shown by a scratch copy of the ``linerate`` run with 15
       subscribers parked in a closed class (not kept).
   * - Q3
     - The quick-event bound counted one of the aged sweeper and register
       decisions ahead, and the event-operation bounds left out the
       look-up cycle.
     - low
     - Bounds derived again: 24, 62, 76 and 178 cycles (section 5.6).
     - Bench runs ``events`` and ``onebank`` measure within the older,
       tighter limits.
   * - S1
     - An aged walk start still took a waiting refresh's age, and the loss
       could repeat every 128 cycles (a refresh waited 813 cycles).
     - medium
     - An aged refresh goes ahead of a walk that is not late (W1 follows
       from it).
     - Worst refresh wait 271 to 393 cycles in the reviewer's runs.
   * - S2
     - With the refresh keeping its age, aged sweeper operations can come
       once in 128 cycles in a busy bank, so the answer and busy-bank event
       bounds counted too few.
     - medium
     - Bounds derived again: 1,040 and 226 cycles (section 5.6; interface,
       section 2).
     - The bench holds the answer wait to 800 cycles in run ``events``.
   * - W1
     - A walk hidden behind an aged refresh loses its age when the refresh
       starts, so it can wait past the 224 cycles first derived, and a slot
       that falls due meanwhile is not issued (0 to 3 slots lost a run,
       worst lateness 323 cycles).
     - medium
     - None in the RTL. The specification derives 448 cycles and shows
       that a pass stays inside the elapsed-time clamp (sections 5.4 and
       5.6).
     - Open. Shown by a scratch monitor of the walk in ``onebank`` with seeds
       1 to 9 of its start values and in ``events`` (not kept). The bench
       has no check of walk lateness or lost slots.
   * - W2
     - The bench's limits for the answer wait (800) and the busy-bank event
       (64 + 176 + 8) are tighter than the re-derived bounds.
     - low
     - None. A tighter limit that passes loosens nothing.
     - Runs ``events`` and ``onebank``.
   * - W3
     - The answer bound's equation needs the whole part of T / 128.
     - low
     - Written with its floor.
     - Specification, section 5.6.
   * - W4
     - In ``onebank`` with another seed of its start values, a walk request
       for a bank that no grant used waited 641 cycles, at a bank that was
       free only at decisions with no free entry. Release 1.2's arbiter
       does the same.
     - medium
     - None. Its cause was not found.
     - Open. Shown by the same monitor in ``onebank`` with seed 11
       (specification, section 5.6).

10. Subscriber rounds by weight
===============================

Two faults of the subscriber rounds of release 2.0 were reported with
their failing cases (D1, D2). The change that answers them (specification,
section 2.3) was then read by a reviewer who did not write it, against the
specification and the RTL, with cases worked through and scratch
simulations of the weights run and of probe runs (D3 to D8). R3's fix above
is changed by it: a round still starts without a blocked subscriber with
credit whenever the block is busy, and the class waits otherwise. The
findings and what covers each are listed below; the figures are those of
"b03: the subscriber rounds against the weights" unless a finding names
another run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Cover
   * - D1
     - A class started a round while its subscriber with credit was blocked
       by its own update, and that update added its quantum again: weights
       15 and 1 alone in a class with packets of 1,024 bytes got 1,551
       grants to 1,538.
     - high
     - The class waits for a grant in its update that keeps credit, unless
       the block is busy, and a round start during an update adds a
       quantum only where the start owes it.
     - Phase ``credit_held_in_flight`` in run ``weights``: 1,998 to 250.
   * - D2
     - A round start gave credit to every subscriber, so one whose debt
       outlasted a quantum was granted in every round: weight 0 with
       packets of 2,048 bytes took 90,112 bytes to 45,184 for 64-byte
       packets.
     - high
     - Next-round bits: a debt beyond one quantum sits out a round start
       and gets its quantum at once.
     - Phase ``debt_beyond_a_quantum``: 47,104 and 46,528 bytes, and
       66,000 and 65,600 for frames of 1,500 and 64 bytes.
   * - D3
     - Packets longer than two quanta leave a debt that the one round start
       sat out does not clear. Weight 0 with packets of 4,096 and 9,000
       bytes against 64 took 311,296 and 684,000 bytes to 155,136 in
       40,000 cycles with eight ports busy (reviewer's probe).
     - high
     - None. Exact service would need a count of the round starts to sit
       out, about four more bits for each of the 1,024 subscribers, on top
       of the 1,024 next-round bits that already raised the row utilization
       to 0.77. The specification states the limit (section 2.3).
     - Closed in release 2.2 by park counts (E2, section 11). Phase
       ``debt_beyond_two_quanta`` in run ``weights``.
   * - D4
     - The wait was gated by the class alone, so any other backlog in the
       block stopped it: weights 15 and 1 beside one subscriber of another
       port got 1,000 grants to 1,001, and beside two subscribers of its
       class held back by their own buckets 652 to 606 (reviewer's probe).
     - high
     - The block counts its subscribers with backlog and is busy only when
       four have backlog and another class open to picks has a candidate
       or a grant in its update, or four of the class are in play.
     - ``credit_held_in_flight``: 750 to 94 beside a subscriber of another
       port, 403 to 50 beside a held one, 164 to 21 beside two held ones
       in the class.
   * - D5
     - The class waited for a subscriber blocked for its answer, so the
       answer latency bounded the idle time: weights 15 and 1 alone with
       packets of 64 bytes and answers 40 cycles after each handshake took
       15.0 M grants/s, 142 and 8 grants (reviewer's probe).
     - medium
     - The class waits only for the grants of the three picks before, in
       their update, and for eligible subscribers in a masked bank. A
       subscriber waiting for its answer is left out of the rounds.
     - Probe ``probe_busy`` (not kept): 142, 141 and 142 grants at 42.5 M
       grants/s with answers after 40 cycles, 1,000, 64 and 64 at 112.8 M
       grants/s with answers within three cycles.
   * - D6
     - The two-bit count of round starts wraps when three picks of a
       flight are double starts (six), so a grant read four as none.
     - medium
     - The count is three bits, modulo eight.
     - None by simulation. The width follows from at most three picks,
       each a double start, between a grant's read and its G6.
   * - D7
     - In a busy block, a class picked again while its subscriber with
       credit is in its update starts a round without it. With every
       class held by its bucket, weights 15 and 1 beside three or four
       subscribers of another port got 144 to 106 and 139 to 110.
     - medium
     - None. Where the picks that the port and class counters give a class
       exceed what its subscriber with credit can take (one in four), one
       grant every two cycles needs the others of the class. The
       specification states it (section 2.3).
     - Closed in release 2.2 for classes that their shapers hold, which
       wait whatever else has backlog (E1, section 11); a class that is
       not held still starts a round without its holder in a busy block,
       as section 2.3 states. Phase ``one_class_rate_under_weights`` keeps
       400.0 M grants/s with a quarter of the grants each.
   * - D8
     - The specification, the interface and the bench had not followed the
       change at the time of the review: section 2.3 still gave the round
       bit, section 3.2 and the stage budget did not show the wait or the
       settling at G6, ``STATE[4]`` was not listed, and the weights phases
       ran every class alone.
     - medium
     - Sections 2.3, 3.2, 4.1, 11.1, 13.1 and 14 and interface section 5.3
       rewritten; phases with other backlog added.
     - Reading of the documents; run ``weights``.

11. Subscriber rounds of release 2.2
====================================

Release 2.1 left two limits of the subscriber rounds open (D3, D7). They
were reported again with their failing cases (E1, E2), and the change that
answers them (specification, section 2.3) was read by a reviewer who did not
write it, against the requirements, the specification and the RTL, with
cases worked through, scratch simulations and a model of the deficit
arithmetic (E3 to E8). The findings and what covers each are listed below;
the figures are those of "b04: subscriber rounds of release 2.2" unless a
finding names another run.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Cover
   * - E1
     - In a busy block a class held by its bucket started a round while its
       subscriber with credit was in its update. Weights 0, 1, 3 and 7
       under a class bucket of 256 bytes a tick, nothing else backlogged,
       got 457,238, 482,632, 487,204 and 495,695 bytes; weights 15 and 1
       under a class burst of 2 KB beside four subscribers of another port
       got 417 and 418 grants.
     - high
     - A class that its class or port bucket closed is held and always
       waits; the summaries leave it out while it would wait, so the pick
       goes to another class.
     - Phases ``held_class_byte_shares`` and ``weights_beside_busy_port``
       in run ``weights``.
   * - E2
     - A debt of more than two quanta sat out one round start only: weight
       0 with packets of 4,096, 9,000 and 16,383 bytes against 64 took
       466,944, 1,017,000 and 1,867,662 bytes against about 232,700.
     - high
     - A two-bit park count for each subscriber, stepping at each wrap of
       the class's round count, sits out the whole debt but for at most
       seven quanta, which stay owed in the deficit.
     - Phase ``debt_beyond_two_quanta``.
   * - E3
     - A class whose candidates were all parked loaded nothing at each pick
       until one returned, up to nine picks: a subscriber of weight 0 with
       packets of 16,383 bytes alone in its class, beside three of 64 bytes
       alone in theirs, all eligible, took 312.7 M grants/s (reviewer's
       probe).
     - high
     - A subscriber alone in its class takes credit at once instead of
       sitting out starts that would serve nobody. A class whose
       candidates are all parked, with no grant in flight, jumps to the
       next wrap and two starts past it without a pick, and the summaries
       leave it out until then; a grant that owes two quanta or more, or
       that G6 parks, is not counted as returning.
     - Phase ``lone_long_packets_rate``: 400.0 M grants/s. Probe (not
       kept): 400.0 M grants/s with the reviewer's case while the bucket
       lasts, and two subscribers of weight 0 with packets of 16,383 and
       9,000 bytes alone in a class, eight ports busy, 1,884,045 and
       1,881,000 bytes at 400.0 M grants/s.
   * - E4
     - The held flag lapsed because of the wait it caused: weights 15, 0, 0
       and 0 with packets of 64 bytes under a class bucket of half the full
       rate fell below the bucket once only the subscriber of weight 15
       held credit, stopped being held and started rounds without it, 876
       to 162 grants, 5.4 to 1 (reviewer's probe).
     - high
     - A held class that waits, or that the summaries leave out for its
       wait, stays held.
     - Phase ``held_class_single_holder``: 960, 64, 64 and 64 grants.
   * - E5
     - A held class that waits breaks section 3.4: the same class stood at
       131 M grants/s with four eligible subscribers in four banks, and
       beside four subscribers of another port, with the class's port at
       weight 7 so that it was picked twice running, the block took
       326.1 M grants/s (reviewer's probe). Section 2.3 claimed that a pick
       lost to the wait cost the class nothing.
     - medium
     - Release 2.3 (section 12, F1): a held class is released once a grant
       finds the bucket that closed it overflowing, and is no longer held by
       its own waits, so section 3.4 holds as release 2.1 stated it. The
       port stage still masks a held class chosen by the previous pick
       unless it has two candidates with credit.
     - ``held_class_single_holder``, restated: 192.2 M grants/s alone and
       400.0 beside four of another port; ``held_class_bucket_rate``.
   * - E6
     - At weights 2 and above with packets of more than about 10 KB the
       owed quanta and the next packet can take the deficit below -8,192,
       and the part cut off is not charged. By a model of the G5 and G6
       arithmetic, not simulated, weight 3 with packets of 16,351 bytes
       gains about 800 KB in 80,000 grants, about 0.25%, against the
       specification's bound of eight quanta and a packet.
     - low
     - None. The weight word has no room for a wider deficit, and taking a
       longer park instead leaves a credit that overflows at the same
       weights. The specification states the limit (section 2.3).
     - Open. Reviewer's model (not kept).
   * - E7
     - Section 3.2 and the RTL said that the summaries leave out a held
       class that would wait; the RTL leaves it out while a grant of the
       last two picks is in its update, whether or not that grant keeps its
       credit.
     - low
     - Sections 2.3 and 3.2 and the comment give the rule as built.
     - Reading of the documents.
   * - E8
     - The held flags count periods of 512 cycles on the gated pick clock,
       so periods while the block is idle are not counted, which section
       2.3 did not say.
     - low
     - Section 2.3 says so.
     - Reading of the documents.

12. Held classes and committed work of release 2.3
==================================================

Release 2.2 left two faults, reported with their failing cases (F1, F2):
a held class stayed held by its own waits and kept a quarter of the picks
whatever its shaper passed, and a committed subscriber beside excess-only
class mates was granted in excess mode. The change that answers them
(specification, sections 2.3, 3.1, 3.2 and 5.3) was checked with the
bench in both simulators while it was written, which found F3, F7, F8 and
F9, and the cases below were worked through and measured; it was not read
by a second reviewer. The figures are those of "b05: held classes and
committed work of release 2.3".

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 30 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Cover
   * - F1
     - Every wait of a held class, and every summary that left it out for a
       wait, renewed its hold, and a held class waits for its subscriber
       with credit. Four subscribers at weights 15, 0, 0 and 0 with packets
       of 1 to 48 bytes took 120 M grants/s after their class bucket was
       written to full rate, and 31,276 bytes in 8,000 cycles under a class
       bucket of 49 bytes a tick and 4 KB of burst, against 49,000.
     - high
     - The renewal is gone. The class keeps which peak bucket closed it, and
       a grant that finds that bucket overflowing, at its cap with a refill
       above the grant's length, releases it until it closes again
       (section 2.3).
     - Phases ``held_class_released`` (400.0 M grants/s in all six
       windows) and ``held_class_bucket_rate`` (50,509 bytes) of run
       ``weights``.
   * - F2
     - The port stage masked the previous pick's class in committed mode
       while one committed candidate was counted, even when that candidate
       was the grant in G4, which the previous pick cannot take, and the
       class stayed open in excess mode. A subscriber at committed and peak
       rates of 65,535 beside one to five excess-only class mates took 262
       of 481 grants in excess mode with one mate and all of them with
       three to five.
     - high
     - The two-or-more bits count a return at G4 as left for the next pick,
       an excess pick leaves committed-eligible subscribers out where the
       class and port are committed-eligible and the class has an
       excess-only candidate, and the committed mask follows only a pick
       that can take a committed candidate (sections 3.1 and 3.2).
     - Phase ``committed_beside_excess_mates``: every grant committed, 500
       in 4,000 cycles with three mates or more.
   * - F3
     - With the exclusion of F2 taken from the class and port eligibility
       bits at the class stage, a port whose committed bucket began to
       conform between the port stage and the class stage had its excess
       pick leave out the class's only candidate, and the slot was lost
       (``lone_candidate_spread`` of run ``registers``, class 8).
     - medium
     - The port stage keeps the eligibility bits that it decided on for the
       chosen port, and the class stage excludes only where the class has
       an excess-only candidate.
     - ``lone_candidate_spread``: 64 passes, none below one grant every two
       cycles.
   * - F4
     - A class bucket whose burst is less than what it gathers while the
       refresh scan reopens the closed class is at its cap when the class
       reopens, so the class is released at once and its weights hold only
       as the picks give them: weights 15, 0, 0 and 0 under a bucket of half
       the full rate and 1 KB got 669, 418, 418 and 418 grants alone, and
       the bucket loses at its cap what it gathers beyond 1 KB while the
       class is closed (192.2 M grants/s against about 199). Release 2.1
       gives 466 each alone and 186.3 M grants/s.
     - low
     - None; the refresh scan's interval is that of release 2.1. Section 2.3
       states it.
     - ``held_class_single_holder`` prints it and asks only for weight 15
       ahead and the rate of a released class.
   * - F5
     - Where the picks limit a held class, its subscriber of weight 15 is
       due more than one grant in four picks but takes fewer: 798 of 2,079
       grants under a bucket of 49 bytes a tick, where 1,000 would be one
       in four. The rest goes while the class is closed and to round starts
       of its released phases, which give the others their quanta.
     - low
     - None. Section 2.3 gives the figure.
     - ``held_class_bucket_rate`` asks for a third of the grants.
   * - F6
     - Section 3.1 holds at every pick but two: the pick after one that
       waited in a class whose only committed candidate it counts as taken
       may be made in excess mode elsewhere, and a subscriber that becomes
       committed-eligible after the class stage of an excess pick that
       found no excess-only candidate can be granted by it in excess mode.
       Neither was measured.
     - low
     - None; both rest on summaries that are two cycles old. Section 3.1
       states them.
     - Open, by reasoning.
   * - F7
     - The bench's bucket model bounded a refill from above by the sum of
       truncated parts split at the debits, while the block splits at its
       own operations; subscribers at rate 65,535 with packets of 1 to 48
       bytes read one byte above the bound in releases 2.2 and 2.3.
     - low
     - The upper bound rounds each part up where the rate has a fraction.
     - Every run of the bench.
   * - F8
     - In Verilator, the sign-off's simulator, the committed subscriber with
       two excess-only mates took 74 of 471 grants in excess mode: the
       class stage looked for an excess-only candidate in the bitmaps only,
       missed the one that G6 writes back before the subscriber stage, and
       the pick took the committed subscriber in excess mode while the next
       port stage masked its class in committed mode.
     - medium
     - The class stage counts an excess-only return at G6 too.
     - ``committed_beside_excess_mates`` in Verilator with seed 1 and in the
       four-state simulator.
   * - F9
     - In Verilator the ``onebank`` run lost one grant slot: a background
       request masked its bank for a pick whose class had every available
       candidate in that bank, while another port had candidates elsewhere.
       Section 5.3 allowed the loss only when every available subscriber
       is in the bank. It was the slot loss seen in b04 and left open; the
       change of pick order made the run meet it.
     - medium
     - The class stage tells the bank arbiter in which banks its class has
       a peak candidate, and where it has none outside the waiting bank the
       mask falls on the next pick. A mask window grows to 26 cycles and
       the bounds of section 5.6 follow it (37 ``reg_clk`` cycles for a
       register access).
     - ``onebank`` in Verilator with seed 1 loses the slot without the
       change and keeps every slot with it; the bound checks of runs
       ``onebank``, ``events`` and ``registers``.
   * - F10
     - The netlist with the flag at half the cap and the exclusion and bank
       tests made over all 64 classes took 122,473 cells, 0.794 of the
       outline's rows at the routed estimate, against 0.77 +- 0.01.
     - medium
     - The release flag is G5's cap test, and the exclusion and bank tests
       are made on the chosen port's eight classes: 120,228 cells, still
       0.781 of the rows (run r42). The flag that a grant in G4 returns with
       credit, which let a held class's subscriber with credit be picked at
       its return rather than a pick later and which no fault needs, was
       then dropped: 118,996 cells, 0.779.
     - The floorplan check, routed and placed (run r43).
