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
unchanged code. Every draw clears both bars. No phase was added after these
draws, and the survivors below have no new test yet.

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

2. Survivors
============

Each survivor is listed below with the mutant as the check prints it and
its class. "Power only" means that the mutant keeps a clock gate or a memory
enable open for longer, which changes no value that the ports or registers
show. "Open" means that no test or complete argument was written in this
run.

=======  ===  ==============================================  ====================
Draw     No.  Mutant                                          Class
=======  ===  ==============================================  ====================
default  7    ``csr_enable_q`` stuck at 1                     power only
default  12   class gate ``test_enable`` stuck at 1 (class    power only
              20)
default  99   class 40 ``enable_next`` stuck at 1             power only
seed 2   7    ``u_csr.cross_rdata[26]`` inverted at its       open: every read of
              flip-flop                                       ``ID`` compares all
                                                              32 bits, so the
                                                              survival is not
                                                              understood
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
seed 4   18   ``next_running`` of a reused entry stuck at 0   open: a register
                                                              access or refresh
                                                              on a subscriber in
                                                              the list
seed 4   25   ``g7_valid`` stuck at 1 in ``bank_g7_write``    open: the G7 write
                                                              flags appear to be
                                                              0 without a valid
                                                              operation, not
                                                              proved
seed 4   90   bank mask ``wait_count[1]`` inverted            open: changes the
                                                              window's length
                                                              within the bounds
seed 4   105  register port ``cross_ack_reg & ready``         open
              stuck at 1
seed 5   5    class rate file write clock inverted            open
seed 5   93   ``~walking`` stuck at 1 in ``active``           invisible: during
                                                              the walk no
                                                              request can be
                                                              ready (section 3)
seed 5   99   ``reset_n`` stuck at 1 for                      open
              ``g5_class_valid``
=======  ===  ==============================================  ====================

3. Arguments
============

Seed 5 no. 93 lets background starts happen during the initialization walk.
None can: ``reg_state`` leaves idle only once the walk has ended, no status
event is accepted while ``qm_ready`` is low, the walk and sweeper requests
are raised only after ``init_done``, and no entry, so no answer, exists
before the first grant.

Seed 4 no. 17 is m02's seed 4 no. 17 again, whose walk-timing condition a
probe never saw arise. Seed 4 no. 18 touches the own-answer and reuse paths
that the ECO changed, and wants a phase in which a register access reuses an
entry whose grant is still unanswered while a pick could take the subscriber.
Seed 2 no. 7 and seed 4 no. 105 lie in the register port, which the ECO did
not change, and were not drawn in m02. They were not traced in this run.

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
