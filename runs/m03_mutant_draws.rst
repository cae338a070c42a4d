.. ----------------------------------------------------------------------------
.. m03_mutant_draws.rst : mutants of five draws against the ECO's bench
.. ----------------------------------------------------------------------------

==========================================
m03: mutants of the register-port ECO
==========================================

The sign-off mutants check of ``reelfoot_hqs_eco`` was run with its default
draw and with ``--seed 2`` to ``--seed 5``, each with its own output folder
and three threads, on the patched RTL of eco/0001 and the bench of release
1.1 with eco/0002 and eco/0003 (commit 9f1f869, applied to a copy under the
build folder). The draws are made from the patched RTL, so they differ from
those of the mutant record m02 except where the drawn point lies in
unchanged code. Every draw clears both bars. The open survivors were then
traced in the RTL and in the draws' mutated netlists, and bench patch
eco/0004 adds one phase for seed 4 no. 18 (section 3).

1. Figures
==========

The table below gives the caught mutants of each draw, of 30 drawn over all
modules and of 20 in control logic, and the check's wall time. The bars are
26 of 30 (at least 85%) and 14 of 20 (at least 70%).

========  ============  ============  ==========
Draw      All           Control       Time (s)
========  ============  ============  ==========
default   28 of 30      19 of 20      608
seed 2    27 of 30      18 of 20      825
seed 3    29 of 30      20 of 20      855
seed 4    27 of 30      18 of 20      785
seed 5    29 of 30      18 of 20      692
========  ============  ============  ==========

Seeds 2, 4 and 5 were run again on commit 153ee50, whose bench adds eco/0004
to 0002 and 0003, with three threads each and at most two draws side by
side. The table below gives their figures. Every mutant got the same verdict
as before, and the survivors are the same.

========  ============  ============  ==========
Draw      All           Control       Time (s)
========  ============  ============  ==========
seed 2    27 of 30      18 of 20      726
seed 4    27 of 30      18 of 20      957
seed 5    29 of 30      18 of 20      710
========  ============  ============  ==========

The default draw and seed 3 were not run again. The new phase only adds
checks to the end of ``onebank``, so it cannot lose a caught mutant, and
their survivors keep a gate or enable open and change no output. The
coverage check was not run again either.

2. Survivors
============

Each survivor is listed below with the mutant as the check prints it and
its class. "Power only" means that the mutant keeps a clock gate or a memory
enable open for longer, which changes no value that the ports or registers
show. "Invisible" means that the RTL was read and an argument shows that no
legal input changes an output. "Free" means that the mutant changes an
output only where the specification leaves the value open. "Open" means
that no test fails with the mutant and no complete argument was found. The
arguments are given in section 3.

=======  ===  ==============================================  ====================
Draw     No.  Mutant                                          Class
=======  ===  ==============================================  ====================
default  7    ``csr_enable_q`` stuck at 1                     power only
default  12   class gate ``test_enable`` stuck at 1 (class    power only
              20)
default  99   class 40 ``enable_next`` stuck at 1             power only
seed 2   7    ``u_csr.cross_rdata[26]`` inverted at its       invisible
              flip-flop
seed 2   8    event FIFO gate ``test_enable`` inverted        power only
seed 2   10   class level file ``read_port_enable`` stuck at  power only
              1
seed 2   104  class 19 ``enable_next``: ``!grant_edge``       power only
              stuck at 1
seed 2   107  ``rate_enable`` stuck at 1 in the G7 write      power only: the
              branch                                          rate macros read
                                                              without writing
seed 3   9    register decode gate ``test_enable`` stuck at   power only
              1
seed 4   17   ``sweeper_expect_committed4 |                   open, as m02's seed
              sweeper_expect_committed6`` stuck at 0          4 no. 17 (the same
                                                              point)
seed 4   18   ``next_running`` of list entry 6 not set when   open: the new phase
              a start reuses it                               fails with the same
                                                              change on entry 0
                                                              only
seed 4   25   ``g7_valid`` stuck at 1 in ``bank_g7_write``    invisible
seed 4   90   bank mask ``wait_count[1]`` inverted            invisible
seed 4   105  register port ``cross_ack_reg & ready``         invisible
              stuck at 1
seed 5   5    class rate file write clock inverted            free (interface 5.3
                                                              and 6)
seed 5   93   ``~walking`` stuck at 1 in ``active``           invisible
seed 5   99   ``reset_n`` stuck at 1 for                      invisible
              ``g5_class_valid``
=======  ===  ==============================================  ====================

3. Arguments
============

The mutated netlist of each draw (``mutated.v`` in its output folder) was
read to find the exact change. A mutant is selected there by the plusarg
``+signoff_mutant=N``, so a draw's netlist was also built by hand with a
changed bench and run for single mutants.

3.1 Register port
-----------------

Seed 2 no. 7 inverts bit 26 of ``cross_rdata`` at its flip-flop's output,
and the hold path feeds the inverted bit back, so the bit reads inverted
after each load and toggles at every later ``decode_clk`` edge. The decode
loads ``cross_rdata`` only at the edge where it enters its acknowledge or
idle state. The register decode's gate enable ``csr_enable_q`` is
registered from the decode's wake and ``cfg_valid``, which are high in the
cycle before that edge and low after it while the request stays high, so
the gate passes exactly one more edge. That edge restores the loaded value,
and the gate then holds it. The ``reg_clk`` side samples ``cross_rdata``
once, when the acknowledge has crossed its synchronizer, at least one
``reg_clk`` cycle after the load, and lowers the request at that sample, so
the decode cannot leave its acknowledge state before the sample. A reset of
either domain ends the access without a sample, and every access loads
``cross_rdata`` again before it is sampled. ``csr_rdata`` therefore never
shows the inverted bit, which is why the reads of ``ID`` pass.

Seed 4 no. 105 is m02's seed 4 no. 103 again: ``csr_rdata`` is loaded from
``cross_rdata`` at every ``cross_ack_reg & ready``, in every state of the
port, not only in the wait state. Outside the wait state ``cross_rdata``
still holds the value loaded at the wait state's sample. It changes only
when the decode finishes an access, which needs a request that the port
raises on entering the wait state, or when the ``clk`` domain's reset
clears it, which clears ``ready`` first (specification 8.2). An access cut
off by ``reg_rst_n`` finishes without an acknowledge, and ``cross_ack`` has
fallen long before the 40 ns minimum of ``reg_rst_n`` ends. The loaded value
is therefore always the one held. The register port is unchanged by
eco/0001, and m02's shadow copy of the mutant's ``csr_rdata``, on release
1.1's RTL, matched the real one at every ``reg_clk`` edge of all twelve
runs.

3.2 List and banks
------------------

Seed 4 no. 18 leaves out the ``running`` set of list entry 6 when a
register access reuses it. A register access reuses the entry of a grant
whose answer has not arrived. If the answer arrives before the access's G6,
the access applies it there, and entry 6 then leaves the list at G6 instead
of when the access's write is done. When that write loses its edge to a
grant read and waits in the bank's buffer, the entry can be given to a new
grant first, and the write's retire then clears that grant's ``running``
bit. An answer accepted for that grant before its own G6 can then start an
answer operation beside the grant, so two operations on one subscriber
overlap (specification 4.3) and the grant's deficit update is lost. Bench
patch 0004 adds the ``onebank`` phase ``answer_inside_own_access`` for this
sequence (the bench record b01, section 6). In a copy of the RTL with the
change made on one entry at a time, the phase failed with entry 0, where
subscriber 537 read deficit 198 against the model's 188, and passed with
entries 1 to 7 and with no change. It also passed with the drawn mutant in
the seed 4 netlist. The sequence needs entry 6 to be the lowest free entry
when a grant is picked, so six entries must be busy, while the bank's
grants come often enough that the access's write is buffered and its
retire waits. A variant with three answers held in entries 0 to 2 put the
access on entry 6 in 23 of 96 reuses in 128 trials and still passed with
the change on entry 6. The mutant stays open.

Seed 4 no. 25 forces ``g7_valid`` high in ``g7_valid & g7_writes``. Each of
the three write strobes is registered from ``g6_op_q.valid`` in the same
process and clock as ``g7_valid``, which is registered from
``g6_op_q.valid`` itself, and all four reset to 0. A strobe is therefore
never high while ``g7_valid`` is low, and the term is redundant.

Seed 4 no. 90 inverts bit 1 of ``wait_count`` on the hold path that the
count takes at an edge with the walk running and ``grant_edge`` low, the
only path that holds it. The count is 0 at reset. ``grant_edge`` is bit 0
of the tick prescaler, which leaves reset with the walk and alternates at
every edge, and the list's clock gate is open through the walk, because its
enable is reset open and ``walking`` is part of the arbiter's wake. The
walk's 256 edges therefore take that path 128 times, bit 1 returns to 0,
and after the walk the path is not taken. The bank masking code is
unchanged by eco/0001, and m02's copy of release 1.1's RTL with this change
ended all 133 walks of ``reset_clk`` with the count at 0.

Seed 5 no. 93 lets background starts happen during the initialization walk.
None can: ``reg_state`` leaves idle only once the walk has ended, no status
event is accepted while ``qm_ready`` is low, the walk and sweeper requests
are raised only after ``init_done``, and no entry, so no answer, exists
before the first grant.

3.3 Parent pipeline
-------------------

Seed 5 no. 5 clocks the class rate file's write port at the falling edge of
the parent pipeline's gated clock. The write enable, address and data come
from flip-flops of the rising edge, so the same words are written, half a
cycle sooner. The walk writes the same rows, and a register write merges
the read word held through its capture cycle. The one difference is a read
of the written class at the rising edge that ends the write's cycle, which
returns the new word where the RTL returns the old one. Only a grant's or
refresh's G1 read can meet the write there, since the port's own read of
the word comes in an earlier state. Interface section 5.3 fixes the rate
only for operations that read after the write's acknowledge, which comes
later, and section 6 lets a register write and a grant go in either order.
m02 saw a class level differ by 180 bytes after such a meeting, which both
orders allow.

Seed 5 no. 99 drops the reset of ``g5_class_valid``, which then copies
``g4_class_valid`` also in reset. The parent pipeline's gate enable is
reset open, so its clock runs from the second reset edge, ``g4_class_valid``
is 0 from that edge and ``g5_class_valid`` from the third. At the 70 ns
minimum of ``rst_n`` the internal reset lasts at least about 20 ``clk``
edges, because the flag path of specification 8.4 takes about 44 ns, and
longer in test mode, where ``rst_n`` reaches the flip-flops directly. The
state after reset is therefore the same.

3.4 Selection
-------------

Seed 4 no. 17 is m02's seed 4 no. 17 again, whose walk-timing condition a
probe never saw arise. It changes the ports only when a walk refresh starts
on a visible committed candidate of the class that the class stage is
choosing, with exactly one other candidate visible and exactly one grant of
the class at G4 or G6, and then costs the next port stage that class. No
test was written in this run.

4. Coverage
===========

The coverage check of ``reelfoot_hqs_eco`` on the same bench gave lines
1,454 of 1,457 and branches 486 of 491, with no exclusion. Every line and
branch of the ECO's patch is reached. The holes are those of the mutant
record m02, at new line numbers:

============================  ==========  ======================================
Place                         Kind        Reason
============================  ==========  ======================================
``hqs_bank_arb.sv`` 535, 536  branch      a sweeper start that reuses an entry
                                          while a register start does not,
                                          unreachable by m02's argument
``hqs_parent_pipe.sv`` 526    branch      unreachable by m02's argument
``hqs_parent_pipe.sv`` 717    branch      m02's argument, which rests on
                                          unproved forwarding
``hqs_sub_pipe.sv`` 448, 451  line        reachable only after about 8.3 M
                                          ticks, too long for the bench
============================  ==========  ======================================
