.. ----------------------------------------------------------------------------
.. b02_bench_16.rst : the testbench at 16 subscribers a class
.. ----------------------------------------------------------------------------

==============================================
b02: the testbench at 16 subscribers a class
==============================================

The bench finds the number of subscribers a class from the register map
and sizes its choices from it. Release 2.0 merged release 1.2's bench
patches and then extended the bench for 16 a class in four ways, with no
phase or assertion removed or loosened:

* every phase that chooses subscribers by index checks that it reached
  indexes 12 to 15 in each bank it covers;
* the share phase's window is sized from the count;
* a probe shows that the share check fails for a halved subscriber;
* a new run, ``linerate``, offers line rate from empty queues (design
  review, N1).

The sign-off command allows at most 12 runs, so the two reset runs became
one run, ``resets``, which holds both and the reset in test mode.

1. Indexes 12 to 15
===================

A subscriber's bank is its index modulo 4, so index 12 + b is the first
index above 11 in bank b. Each phase records the (bank, index) pairs that
it gave packets to or addressed, and ``workload``, the share phases and
``linerate`` also record those granted. A phase fails when an index from 12
up is missing in a bank that its choice covers. The check failed as
intended while the choices were extended, for example with
``status_event_behind_busy_bank chose no subscriber of index 12``.

=====================================================  ==========  ===========
Phases                                                 Banks       Reached
=====================================================  ==========  ===========
``workload``, ``linerate``, the share phases,           all         12 to 15,
``grant_every_subscriber``, ``excess_pair_starts``                  chosen and
                                                                    granted
``idle``, ``weights``, ``classes``, ``ports``,          all         12 to 15
``registers``, ``onebank`` and 10 more
``events``                                              0 to 2      12 to 14
``own_answer_accesses``                                 0 and 2     12, 14
``back_to_back_accesses``, ``answer_inside_own_access``  0 and 1     12, 13
eight one-bank phases                                  0           12
=====================================================  ==========  ===========

Eight phases choose fixed subscribers rather than by index and are marked
so in the bench: ``shaping``, ``handshake``, ``held_grant_accesses``,
``held_write_lone_class``, ``port_openings_class_zero`` and the three
reset phases.

2. Share windows and the probe
==============================

``every_subscriber_shares`` counted 12,000 cycles, so at 16 a class the
lightest port's subscribers expected about 3.9 grants each, against 5.2 at
12, with a band of plus or minus 2 (design review, N3). ``make
share-probe`` runs the ``shares`` run in the four-state simulator once for
each of the 64 classes with ``+halve_class``, which leaves every second
grant of one subscriber of that class uncounted, and fails unless every run
fails on its own class's share check.

============================================  ===================  =========
Window of every_subscriber_shares             Probe                Wall time
============================================  ===================  =========
1,000 cycles a subscriber (16,000 at 16)      62 of 64 classes     302 s
2,000 cycles a subscriber (32,000 at 16)      64 of 64 classes     404 s
============================================  ===================  =========

At 1,000 cycles a subscriber, as at 12, the probe missed classes 1 and 2
of the lightest port, whose subscribers expect about five grants, so the
phase counts 2,000 cycles a subscriber. The closest case is then class 1,
with 5 grants against 10 expected. ``deficit_rounds`` runs 16,000 cycles at
12 and proportionally more at 16 (21,333). The other windowed phases
measure rates or grant order, which do not depend on the count. The probe
runs outside CI.

3. Line rate from empty queues
==============================

``linerate`` offers 200 Gb/s of 64-byte frames, 297.62 M frames/s with
20 bytes of preamble and gap (125 frames every 336 cycles), to 64
subscribers, 16 in each bank, all below their shaped rates, from empty
queues, each packet to a subscriber drawn from the bench's seeded source.
After 6,000 cycles of warm-up it measures 60,000 cycles. It fails unless the
grant rate is within 1% of the offered rate, the queues at the end hold at
most 32 packets more than at the start, and fewer than 256 packets (four a
subscriber) are queued throughout. A block that applies each status event
within its 64 cycles and grants it soon after holds about 30.

The figures below are from the sign-off command's bench check on the RTL
before and after the quick status events (specification, section 7).

===================================  ==================  ==================
Figure                               Before              After
===================================  ==================  ==================
grants against 297.63 M offered      298.72 M/s          297.61 M/s
packets queued, start / end / most   314 / 232 / 334     9 / 9 / 11
status events accepted               4,563               19,675
answers accepted after G6            3,698               0
cycles with ``qm_ready`` low         17,648              1
status event to grant, mean / worst  83.9 / 447 cycles   17.7 / 67 cycles
verdict                              fails (334 queued)  passes
===================================  ==================  ==================

Before the change the rate held only once the queues had built to 2.5 to 5
packets a subscriber, so that most packets rode on answers. A status event
at the FIFO's head waited at 18,497 of 30,000 decisions and started at
4,516, held by the entry rule at 7,175 and by a busy bank at 6,085, and the
in-order FIFO held every event behind it. A copy of the bench with
``gnt_ready`` high in 55% of the cycles failed all three checks (275.05
against 297.63 M/s), which shows the phase can fail on the rate.

4. Time
=======

The sign-off bench check's simulations took 29.0 s of its 40 s limit in
all, against 21.9 s before these changes (``registers`` 9.6 s, ``onebank``
3.8 s, the others 0.9 to 2.4 s).
