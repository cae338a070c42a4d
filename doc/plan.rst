.. ----------------------------------------------------------------------------
.. plan.rst : Reelfoot-HQS specification
.. ----------------------------------------------------------------------------

==============================
Reelfoot-HQS specification
==============================

1. Design
=========

Reelfoot-HQS is the egress hierarchical QoS shaper-scheduler behind one
200 Gb/s output of a buffered crossbar. One instance schedules 1,024
subscriber queues (8 ports, 8 classes per port, 16 subscribers per class) and
issues at most one grant every two cycles of ``clk`` at 800 MHz, which is
400 M grants/s. It is one flat hardened level, ``reelfoot_hqs``, on ASAP7
with the approved cell list, with 14 SRAM macros and about 119,000 standard
cells after synthesis (section 13.1).

Each subscriber, class and port has a committed and a peak token bucket.
Buckets are refreshed lazily: an operation reads a bucket's level and
timestamp, adds the elapsed time times the rate, caps the result at the
burst, debits the packet length and compares. A three-stage selection tree
(port, class, subscriber) picks the next subscriber with weighted round robin
at every level, committed traffic ahead of excess. Subscriber state lives in
twelve single-port SRAMs in four banks, class state in two two-port register
files, and port state in flip-flops.

The subscriber index is ``{port[2:0], class[2:0], index[3:0]}``. The class
number used below is ``{port, class}``. The bank of a subscriber is
``index[1:0]`` and its row in the bank is ``{port, class, index[3:2]}``.
The parameter ``SUBSCRIBERS_PER_CLASS`` (12 to 16) sets how many indexes of
each class exist. The block is built with 16, so every index is mapped.
Releases 1.0 to 1.2 were built with 12 (768 queues). At a smaller setting,
indexes at or above it have no bitmap bits, are never granted or walked, and
their register addresses are unmapped. The queue manager sends no event for
an index at or above it.

2. Fields and units
===================

Time is counted in ticks of 8 ``clk`` cycles (10 ns). A 16-bit tick counter
starts at 0 when the ``clk`` domain leaves reset and advances every eighth
cycle. The fields of every bucket and scheduler are listed below.

=============  =====  ===================  =======================================
Field          Bits   Unit                 Notes
=============  =====  ===================  =======================================
rate           16     1/256 byte per tick  1 = 3.125 Mb/s, 64,000 = 200 Gb/s
burst          16     64 bytes             bucket cap is ``burst * 64``
level          24     byte                 two's complement
timestamp      16     tick                 tick of the last refresh
elapsed        15     tick                 ``min(now - timestamp mod 2^16, 2^15 - 1)``
length         14     byte                 head-packet length, 0 to 16,383
weight         4      share                a share of ``weight + 1``
deficit        14     4 bytes              two's complement, -8,192 to 8,191
=============  =====  ===================  =======================================

2.1 Bucket arithmetic
---------------------

Every operation on a bucket performs these steps in order, with the tick
``now`` that the operation samples at stage G2.

1. Refresh: ``level = min(level + ((elapsed * rate) >> 8), burst * 64)``.
   The sum is formed in 25 bits, so it never wraps. A level above a lowered
   burst is cut to the burst.
2. Debit: a committed grant subtracts the length from the committed and the
   peak bucket. An excess grant subtracts it from the peak bucket only.
   Other operations subtract nothing. The result saturates at -2^23.
3. Compare: a bucket conforms when its level is greater than zero.
4. The timestamp becomes ``now``.

The truncation in step 1 loses less than one byte at each write-back. A
grant always writes its result back. A refresh without a debit writes back
only when the additions ((elapsed * rate) >> 8, before the cap) to both of
its buckets are at least 64 bytes each or
its elapsed time is at least 2^14 ticks, and otherwise updates only the
eligibility bits. The stored level and
timestamp then still describe the same bucket, so a slow shaper that is
refreshed often loses at most 1/64 of its rate instead of all of it. Over any
interval of ``T`` ticks a bucket with rate ``r`` and burst ``b`` passes at
most ``b * 64 + r * T / 256 + 16,383`` bytes. The last term is the one packet
that may take a level from just above zero to below it. For a class or port
bucket the last term is five packets, since the four picks already past
their port stage when its eligibility changes at G6 are not stopped.

2.2 Eligibility
---------------

A subscriber, class or port is committed-eligible when both its committed
and its peak bucket conform, and peak-eligible when its peak bucket conforms.
After reset every rate and burst is 0, so nothing is eligible until the
register port configures it.

2.3 Weighted round robin
------------------------

Ports within the block and classes within a port are served by pick
counters. Each port and each class has a counter that is loaded with
``weight + 1`` when a round starts at its level. A pick takes, in rotating
priority, a candidate whose counter is non-zero and decrements that counter.
Rotating priority takes the first candidate above the one last chosen at
that level, wrapping round.
When no candidate has a non-zero counter, a new round starts: every counter
of that level (all ports, or all classes of the port) is reloaded and the
pick proceeds among all candidates.

Subscribers within a class are served by deficit round robin. The deficit
is held in the weight memory, and bitmaps hold each subscriber's place in
the rounds of its class: its credit bit is set while it may be served in the
current round, its next-round bit while it may be served in the next, and its
two-bit park count is not zero while it sits out further round starts. The
quantum Q is ``(weight + 1) * 256``, which is ``(weight + 1)`` kilobytes. A
grant first adds the quantum when its deficit is not positive (the quantum
owed by the round start that set its credit bit), then subtracts ``(length +
3) >> 2``. The deficit saturates at -8,192 and 8,191.

A grant whose result d is not positive owes k whole quanta beyond the next
round start, ``k = min(min(-d >> 8, 31) / (weight + 1), 15)``. It sits out
k round starts of its class and takes credit at the start after them, which
owes it the next quantum. The class counts its round starts modulo eight, a
double start as two, and every operation carries the count from its read to
G6, where s starts since the read have already happened. With u = k - s
starts still to sit out, G6 writes the row below. A subscriber that sits out
a start while its class has no other candidate and no other grant in flight
takes credit at once instead, as in the second row, since those starts would
find nobody else to serve.

==============  ======  ==========  ==========  ====================
Result          Credit  Next round  Park count  Deficit stored
==============  ======  ==========  ==========  ====================
d > 0           1       1           0           d
s > k           1       1           0           d + (k + 1) * Q
u = 0           0       1           0           d + k * Q
u >= 1          0       0           c           d + (k - r) * Q
==============  ======  ==========  ==========  ====================

A subscriber with neither bit sits out the next round start. Its park count
steps down at each start that wraps the class's round count to zero, and
while the count is not zero it sits out every start. With w starts to the
next wrap (8 less the round count at G6), a park count c of 0, 1 or 2 sits
out 1, w + 1 or w + 9 starts. G6 takes the largest c whose starts do not
exceed u, and the quanta of the r starts that this leaves, at most 7, stay
owed in the deficit for the subscriber's next grant. A subscriber thus takes
one quantum for each round start of its class, whatever the length of its
packets, and is ahead of that share by less than eight quanta and one packet.
The deficit holds that only while r quanta and a packet fit in it, which
they always do at weights 0 and 1. At weight 2 and above with packets of
more than about 10 KB a debt can reach -8,192 and saturate, and the part
cut off is not charged: by a model of the G5 and G6 arithmetic, not a
simulation, weight 3 with packets of 16,351 bytes is served about 0.25%
ahead of its share.

A class starts a new subscriber round only when the subscriber stage is
serving that class, finds available candidates, and none of them has credit.
The start moves the next-round bit of each of its 16 subscribers into the
credit bit, sets the next-round bit of every subscriber whose park count is
zero, and the pick takes a candidate with the next-round bit in rotating
priority. When no candidate has that bit, the start counts as two, and the
pick takes a candidate that two starts give credit, one with neither bit and
a park count of zero. A class whose candidates are all parked, with no grant
of the class in flight, jumps at a grant edge without a pick: its round
count moves to the next wrap and two starts past it, the park counts step
down once, and the subscribers whose count reaches zero take credit. The
class summaries leave such a class out until it has jumped. A grant that
owes two quanta or more is not counted as returning in the summaries, unless
its class is otherwise empty, and one that G6 parks is not counted either.
When a pick still finds every candidate parked, two starts take place and
the pick loads nothing.

Before it starts a round, the subscriber stage waits, and the pick loads
nothing, while a subscriber of the class with credit is away for a moment:
the grant of one of the three picks before, in its update, unless G3 or G5
finds that the grant uses up its credit, or an eligible subscriber in a
masked bank. When no candidate has the next-round bit, it also waits for
every subscriber of the class that is away so. A subscriber blocked for
longer, by its answer or by a background operation, is not waited for.

A class that its shapers hold waits. A class becomes held when its class or
port bucket closes it, with backlog, that is when the class goes from
eligible in a mode to eligible in neither, and stays held for the rest of
that period of 512 cycles and the next. The periods are counted only while
the block has work. The class keeps which peak bucket closed it, its own or
its port's, and a grant that finds that bucket overflowing releases it until
the bucket closes it again. A bucket overflows at a grant when its level
with the refill since its last write reaches the cap, before the debit, and
the refill exceeds the grant's length: the class's grants then spend less
than the bucket gathers, the rest of the refill is lost, and a longer wait
would cost grants that its shaper passes. A released class is served as a
class that is not held. A held class thus waits only while the bucket that
closed it has room below its cap, so the wait defers grants that the bucket
keeps for later, and the class takes the rate that its shapers pass
wherever its subscribers can take it.

So that the wait costs no other class a pick, the class summaries (section
3.2) leave out a held class none of whose candidates has credit in either
mode while a grant of one of the two picks before the summary's
registration is of that class, whether or not that grant keeps its credit.
The port stage also masks a held class that the previous pick's class stage
chose unless it has two or more candidates with credit. A wait caused by a
grant whose credit the summaries do not foresee still costs a pick, as does
a committed pick of a held class whose only candidate with credit is
eligible in excess mode alone, or whose subscriber with credit is in a
masked bank.

A bucket whose burst is less than what it gathers while a closed class waits
for the refresh scan to reopen it (up to about 150 cycles, section 6) is at
its cap when the class reopens, and the class is released at its first
grant that finds the bucket overflowing. Its weights then hold only as far
as the picks give them: four subscribers of weights 15, 0, 0 and 0 with
packets of 64 bytes, alone under a class bucket of half the full rate and
1 KB of burst, got 669, 418, 418 and 418 grants in 8,000 cycles, 192.2 M
grants/s, which is also below the bucket's rate of about 199 M grants/s by
what the bucket loses at its cap while the class is closed.

A class that is not held, or is released, does not wait while the block is busy: four or
more of its subscribers have backlog, and either four of the class are
candidates or in their update, or another class is open to picks (its port
ready, its class and port eligible in a mode) and has a candidate or one
returning, or has a grant in its update. The block counts its subscribers
with backlog from the bitmap writes that set or clear a backlog bit. Where
its picks and not a shaper limit such a class, one grant every two cycles
comes first (section 3.4): a class picked again while its subscriber with
credit is in its update starts a round without it, and that subscriber keeps
its credit. Its weights then hold only as far as the picks that the port and
class counters give the class, each subscriber taking at most one in four
(section 4.1), allow: with one class of two subscribers beside another
port's class of two, all four always eligible, each subscriber gets a
quarter of the grants whatever its weight.

A class that waits serves its subscribers in proportion to ``weight + 1``,
whatever the length of their packets. The bench's weights run measures this
(run record "b05: held classes and committed work of release 2.3"): four
subscribers of weights 0, 1, 3 and 7 under a class bucket of 256 bytes a
tick, with packets of 64 to 1,000 bytes and nothing else backlogged, share
the class's bytes as 1 : 2 : 4 : 8; a subscriber of weight 15 against one of
weight 1, with packets of 1,024 bytes under a class bucket of 2 KB, gets 8
grants to 1 beside four subscribers of another port, at one grant every two
cycles; and two subscribers of weight 0 with packets of 4,096, 9,000 or
16,383 bytes against 64, with eight ports busy, get equal bytes. Where the
picks and not the bucket limit a held class, its weights hold as far as each
subscriber's one grant in four picks allows: weights 15, 0, 0 and 0 with
packets of 1 to 48 bytes under a class bucket of 49 bytes a tick and 4 KB
of burst take 50,509 bytes in 8,000 cycles, against the bucket's 49,000,
and weight 15 takes 798 of the 2,079 grants, where one grant in four picks
would give it 1,000. A subscriber that waits for its answer is away from
the rounds until the answer is applied: with answers 40 cycles after each
handshake, three subscribers of weights 15, 0 and 0 alone in a class take
one third of the grants each.

3. Scheduling
=============

3.1 Availability and modes
--------------------------

A subscriber is available to a pick when its backlog bit is set, it is not
blocked (section 4.3), and its bank is not masked for that pick (section
5.3). A pick is made either in committed mode or in excess mode.

=========  =====================================================================
Mode       The subscriber, its class and its port must be
=========  =====================================================================
committed  available and committed-eligible, class and port committed-eligible
excess     available and peak-eligible, class and port peak-eligible
=========  =====================================================================

A port also needs its ``port_ready`` bit, registered at the boundary. Every
level serves committed work ahead of excess work: a pick is made in excess
mode only when no ready port has committed work, and committed work is not
granted in excess mode. Where the port stage finds a class and its port
committed-eligible and the class stage finds an excess-only candidate of
that class, present or written back by G6 before the subscriber stage, an
excess pick leaves out the class's committed-eligible subscribers, which
only a committed pick takes.

Two cases remain, both decided on summaries that are two cycles old. A
pick that waits in a class (section 2.3) takes none of its candidates, but
the next pick's port stage, which runs beside it, still counts the class's
only committed candidate as taken, so that pick may be made in excess mode
in another class; the candidate is served at the pick after. And a
subscriber that becomes committed-eligible, or gets backlog, after the
class stage of an excess pick that finds no excess-only candidate in its
class can be granted by that pick in excess mode.

3.2 Pick stages
---------------

A pick starts every second cycle and runs in three one-cycle stages: port,
class and subscriber. The port stage of one pick runs in the same cycle as
the subscriber stage of the previous pick.

* The port stage chooses the mode, then a port by the port counters, among
  ready ports that are eligible in that mode and whose class summary shows an
  eligible class with a candidate.
* The class stage chooses a class of that port by the class counters.
* The subscriber stage takes the class's 16-bit group of each bitmap, masks
  blocked subscribers and masked banks, applies the round rules of section
  2.3 and runs a 16-way rotating-priority select. Its result loads the grant
  register or, when that is held, the skid register.

The class summaries hold, for each class and mode, one bit for one or more
candidates and one bit for two or more. They are registered one cycle after
a grant register load, so a subscriber that loads the grant register at edge
0 is counted as blocked by the port stage that starts at edge 1 and serves
the pick loading at edge 4. The port stage also masks the class that the
previous pick's class stage chose, in a mode, unless a candidate of that
mode is left once the previous pick has taken one: two or more candidates,
one beside the grant now in G6, whose bits are written before the previous
pick's subscriber stage, or the grant now in G4, which returns after that
pick and before this one. In committed mode the class is masked only where
the previous pick can take a committed candidate: a committed pick, or an
excess pick that does not leave committed candidates out (section 3.1).
The summaries count a blocked subscriber as available for the pick in which
it will be released, and as blocked for the picks before. They leave out a
held class that would wait for its subscriber with credit (section 2.3).

A walk or sweeper refresh, which can wait without harm, does not start on a
subscriber that is the only candidate (in the pick's mode) of a class that
the class stage in progress may choose. When it starts, the summaries drop
the subscriber at once if it was its class's only candidate, and the chosen
class's two-or-more bit is cleared when fewer than two candidates remain.

A background operation restores its subscriber's candidate bits at G6, one
cycle before its write. When that write loses its edge (section 5.1), the
bits are masked in that cycle and in every later cycle in which the write
still waits, except the cycle that ends at the edge where it retires. The
summaries and the subscriber stage therefore do not count a subscriber whose
write is still in the buffer.

A pick that finds no candidate in its subscriber stage loads nothing. This
can happen when a summary's prediction fails (for example when a released
subscriber's update made it ineligible) and costs one grant slot. So does a
pick whose class waits for a subscriber with credit, or whose candidates are
all parked (section 2.3). Register
operations and status events are not kept off a class's only candidate.

3.3 Grant register and handshake
--------------------------------

The grant register drives ``gnt_valid``, ``gnt_subscriber``, ``gnt_port``
and ``gnt_committed`` from flip-flops. It loads only at the even edges of
the two-cycle pick phase, from the skid register when that is full and
otherwise from the subscriber stage, and only when it is empty or its grant
is taken at that edge. ``gnt_ready`` drives the register's hold enable
directly, so a grant is taken at the first edge at which ``gnt_valid`` and
``gnt_ready`` are both high, and a grant once shown stays unchanged until
taken. The pick stages stall from a registered copy of ``gnt_ready`` so that
no pick is started that the grant and skid registers could not hold.

Every pick starts its grant's update at its own pick edge, whether it loads
the grant register or the skid register. A pick goes into the skid register
only while the grant register holds or is loaded from the skid register, so
the G0 slot after its edge is free. The update of a held grant therefore
never waits for ``gnt_ready``.

3.4 Throughput
--------------

With four or more available and eligible subscribers in at least two banks,
all ports ready, ``gnt_ready`` high and answers accepted within four cycles
of each grant handshake, the block issues one grant every two cycles (400 M
grants/s), in any classes and ports.

4. Grant loop
=============

4.1 Stage budget
----------------

A grant's update runs in the stages below. Edge 0 is the pick edge, at which
the pick loads the grant register, or the skid register while the grant
register holds (section 3.3).

=====  ======================================================================
Stage  Work
=====  ======================================================================
G0     grant register and outputs valid, subscriber blocked, SRAM address
       driven for the bank's three macros (captured at edge 1)
G1     SRAM read, data registered at edge 2
G2     bank select, tick sampled, elapsed time from the timestamp, clamp to
       15 bits, class and port timestamps forwarded
G3     first multiplier stage (committed and peak, 15 x 16)
G4     second multiplier stage
G5     add to level, cap at burst, debit by length, compare, deficit debit,
       class and port levels forwarded
G6     deficit, round bits and park count settled against the class's
       round starts, bitmap and summary update (edge 7), write data staged
G7     SRAM write (edge 8)
=====  ======================================================================

The subscriber is available to the subscriber stage of the pick that loads
the grant register at edge 8. A blocked subscriber therefore returns on the
fourth pick after its own. Background operations run through the same
stages, one cycle out of phase with the grants.

4.2 Operations
--------------

Every update of a subscriber is an operation that enters the in-flight list
and runs through G0 to G7.

=========  ===================================================================
Kind       Effect
=========  ===================================================================
grant      refresh, debit, compare, deficit update, head length from a merged
           answer; writes bucket and weight words
refresh    refresh and compare (sweeper); writes the bucket word
event      refresh and compare, backlog bit and head length from a status
           event; writes bucket and weight words
answer     backlog bit and head length from an answer that arrived after its
           grant's merge point; refresh and compare
register   read of any word, or write of a writable field with the other
           fields kept (section 6)
=========  ===================================================================

A register operation refreshes and compares like a sweeper refresh, writes
no bucket word, and leaves the eligibility bits as its compare gives them,
except that a ``RATES`` or ``BURSTS`` write clears them for a subscriber
without backlog (section 7).

An operation on a subscriber whose head length is parked (section 7) takes
that length at G1 and writes it back with the weight word, whatever its
kind. A quick status event passes G0 to G7 in a background slot without an
entry or a memory access, and it does not block its subscriber.

4.3 Blocking and the in-flight list
-----------------------------------

A subscriber is blocked from the cycle its pick is decided (into the grant or
the skid register) until its grant's bucket write-back is done and its
answer event has been applied. It is also blocked while any other operation
on it is in flight. The in-flight list has 8 entries. An operation on a
subscriber that is already in the list waits until the older one has
written back, and a subscriber in the list is not picked, so two operations
on one subscriber never overlap. A subscriber picked into the skid register
enters the list at that pick and its update starts there (section 3.3), so a
background operation that starts later waits for the grant's write-back but
not for its handshake.

4.4 Answers
-----------

The queue manager answers each accepted grant with exactly one event for
that subscriber. An event accepted before its grant's G6 merges its backlog
bit and head length into the grant's write-back and needs no bank slot.
A later answer becomes an answer operation. Either way the backlog bit
afterwards equals the answer's, and the head length too when
``qm_backlog`` is 1, and the subscriber stays blocked until the answer is
applied.
A grant whose update started in the skid register has passed G6 before its
handshake, so its answer always becomes an answer operation.

5. Bank slot plan
=================

5.1 Edges
---------

Each subscriber memory has four banks, one macro each, and the three macros
of a bank are accessed together. Every macro is single-port, so a bank serves
one access per edge. Grant reads are captured at odd edges and grant
write-backs at even edges, because the grant register loads only at even
edges, so the two never meet. At each edge the banks that no grant uses
serve background operations in this priority: a buffered write, then a
background read. A background operation reads at an even edge and writes
at an odd edge. A background write that loses its edge to a grant read
waits in its bank's one-entry write buffer and retires at the bank's next
free edge. The arbiter starts no background read on a bank whose buffer is
full, and an operation in the buffer stays in the in-flight list until it
retires. A quick status event reads and writes no bank.

5.2 Background requests
-----------------------

Background requests come from four sources: register accesses, answers,
status events and the sweeper. The initialization walk owns every bank for
its 256 cycles (section 8.3). A decision is made in every cycle before an odd
edge, and starts at most one background operation. A request can start when
its bank is free at the coming even edge (no background operation in the
bank and no grant in G6 in it) and it has an entry: its subscriber's entry
when the subscriber is in the list, else a free one (section 5.5). Answers
use their grant's entry. A quick status event (section 7) needs neither a
free bank nor an entry. Of the requests that can start, the first in the
order below starts.

=====  ======================  ============================================
Order  Request                 Condition
=====  ======================  ============================================
1      aged sweeper request    a walk or refresh request that has waited
                               128 cycles
2      register access         to a subscriber word that needs an operation
3      aged status event       the event at the head of the FIFO, after 32
                               cycles there
4      answer                  in turn, from the entry after the last
                               answer started
5      status event            the event at the head of the FIFO
6      sweeper request         walk ahead of refresh
=====  ======================  ============================================

An aged refresh request goes ahead of a walk request that is not late,
because the age belongs to the request that the sweeper shows. A walk that
arrived as the refresh's age ripened would otherwise start aged, restart the
age and leave the refresh unaged again, once in every 128 cycles. A walk
request that is still waiting when its next slot falls due is late, and a
late walk is shown ahead of an aged refresh. A walk hidden behind an aged
refresh loses its age when the refresh starts, since the two share it.

A register access to a subscriber whose own answer waits in the list goes
after that answer, so that requests on one subscriber are served in the
order in which they reached the block. While the access waits, that answer
goes first among answers. The access lets its own answer go first once.
Events that reach its entry after that answer has started are applied by
the access's own operation at G6, so a stream of status events cannot hold
the access. Answers start in turn because a served subscriber is picked back
into the lowest free entry, and a fixed order would hold the answers of the
higher entries.

The sweeper's age counts the cycles since the waiting walk or refresh request
arrived. It starts again at each refresh start or drop, at each aged walk
start or drop, at a walk start or drop that leaves no refresh request
waiting, and whenever no sweeper request waits. A walk request that arrives
while a refresh request waits takes over its age, and a walk start that is
not aged leaves the refresh request its age. At 16 subscribers a class the
walk requests an operation at every slot, so a refresh request whose age
restarted at each walk start would never age, and in a bank that answers
and register accesses keep busy it would never start. The status event's
age counts the cycles since the event reached the head of the FIFO. A request
for a subscriber on which an operation
runs waits until that operation has written back (section 4.3). A walk or
refresh request is dropped when its subscriber has a grant in the list, and
is not started on a subscriber that is its class's only candidate (section
3.2), also when it is aged. Register accesses to port and class words are
served by the parent pipeline between its operations and take no bank slot
(section 6.3).

Release 1.1 served answers lowest entry first and ahead of register accesses,
and had neither the aged requests nor the entry wait of section 5.5. With every grant in
one bank and answers arriving after G6, answer operations took every edge
that the bank mask freed, and a register access to that bank waited as long
as the load lasted.

5.3 Bank masking
----------------

When every grant falls in one bank that bank has no free edge. A background
request or buffered write that has waited 16 edges for its bank therefore
masks that bank at the subscriber stage for one pick. The class stage tells
the bank arbiter in which banks the class it chose has a peak candidate; if
none is outside the waiting bank, the mask falls on the next pick instead,
whatever its class. A mask therefore costs a grant only when the classes of
two picks in a row have every available candidate in the masked bank.

The masked pick's G6 comes six cycles after its load, and the decision in
that cycle finds the bank free. A mask window, from the first waiting
decision to the free decision, therefore lasts at most 26 cycles: 16 for the
wait, 2 when the mask falls on the next pick, 2 to the masked pick's edge
and 6 to its G6. A buffered write retires
at the first free edge, ahead of any start. A background operation in a bank
that every grant uses reads in one window and, because its write meets a
grant read, retires its write in the next, so it holds the bank for two
windows.

5.4 Sweeper
-----------

The sweeper has two duties.

* It refreshes backlogged subscribers that are neither blocked nor
  committed-eligible, so that they regain eligibility as their buckets
  refill. It examines one class every second cycle in rotation, sharing the
  group read of the subscriber stage, and requests at most one such refresh
  per class examined. It pauses while a walk or sweeper request waits, since
  the group read then serves the waiting request's class. The refresh is
  chosen among the class's 16 subscribers in rotating priority from an
  offset that advances once in each rotation of the 64 classes. A rotation
  takes 128 cycles plus its pauses. Each offset chooses the first waiting
  subscriber above it, so a subscriber that keeps waiting is requested
  within 16 rotations (2,048 cycles and the pauses), and in a class whose 16
  subscribers all wait each offset chooses a different one. With every
  grant in one bank, the walk's request for that bank, one slot in four, can
  pause the examination for up to 230 cycles (section 5.6).
* It walks the 1,024 subscribers in index order, one every 128 cycles, and
  every walk slot requests an operation, in idle too. At 12 subscribers a
  class the slots of indexes 12 to 15 requested nothing, so the walk now
  does a third more work (1,024 operations a pass against 768). A walk
  request that has not started when the next is due is kept and marked
  late (section 5.2). The next request is issued in the cycle after the
  kept one starts, and the count of 128 cycles goes on. A slot that falls
  due while a late request still waits is not issued, and the rest of the
  pass then runs 128 cycles behind. By the derivation of section 5.6 a walk
  request waits at most 460 cycles, under the 512 cycles that this section
  allows, though one bench run exceeded it (section 5.6). A slot is lost
  only when a request waits over 128 cycles, which was seen at most 3 times
  in a run. If every slot
  of one bank were lost, a pass would take 131,072 + 256 x 128 = 163,840
  cycles and each subscriber would be refreshed within that plus 448
  cycles. No elapsed time then reaches the 15-bit clamp (262,144 cycles) and
  no 16-bit timestamp is ambiguous, so the clamp never stops a bucket short
  of its burst.

5.5 Entry wait
--------------

A pick in its class stage at a decision keeps two free entries for itself and
the next pick, so a background operation on a new entry then needs three,
and otherwise one. A quick status event needs none. When grants run at full
rate and the queue manager holds back some answers, two free entries can be
all there is at every decision. A request that needs a new entry therefore
counts the decisions at which none is available. When it has counted 8 (16
edges) with no background operation started on a new entry meanwhile, the
arbiter holds off pick starts until such an operation has started or no
request needs an entry. This costs one grant slot when the request's bank is
free. When every grant is in that bank,
the picks stay held until the grants in flight have written back, at most
four grant slots.

5.6 Waits and bounds
--------------------

The waits of this section are counted in mask windows, operations and
ages, and none of them depends on the number of subscribers a class. Every
aged start restarts the age (section 5.2), so aged sweeper requests, walk
requests included, start at most once in 128 cycles at either size. Every
bound below is therefore the same at 16 as at 12.

The register port's bound of 200 ``reg_clk`` cycles (interface, section 5.1)
is derived below for an access to a subscriber word with every grant in its
bank, answers after G6 and every other wait at its worst. A window is a mask
window of section 5.3, at most 26 ``clk`` cycles, and one ``reg_clk`` cycle
is 8 ``clk`` cycles. The waits add up as follows.

=====  ==============================================  =======  ===========
Step   Wait                                            clk      reg_clk
=====  ==============================================  =======  ===========
1      ``csr_req`` sampled, crossing request raised    ..       2
2      request synchronizer, decode, arbiter request   6        ..
3      an earlier background write in the bank         26       ..
       retires (one window)
4      an aged sweeper request reads and retires       52       ..
       (two windows)
5      the subscriber's own answer reads and retires   52       ..
       (two windows)
6      a second aged sweeper request, possible only    52       ..
       when steps 3 to 5 pass 128 cycles
7      entry wait (section 5.5)                        24       ..
8      the access reads (one window)                   26       ..
9      G0 to G7 and the acknowledge register           9        ..
10     acknowledge synchronizer and ``csr_ack``        ..       4
..     total                                           247      37
=====  ==============================================  =======  ===========

The access lets its own answer go first once (step 5), and no status event
goes ahead of it. A quick status event takes no bank, so it adds no step.
The worst access therefore completes within 37 ``reg_clk`` cycles. Accesses to indexes 12 to 15, which at 12 subscribers a class were
acknowledged without a bank operation, now take these steps too. An access
to a port or class word takes no bank slot and completes in steps 1, 2, 9
and 10 and the parent pipeline's next free cycle. An access to a subscriber whose
grant is in the grant or the skid register while ``gnt_ready`` is low waits
only for that grant's write-back (section 3.3).

An aged sweeper request waits for at most one window for its bank's earlier
write, two for an operation running on its subscriber and one entry wait,
102 cycles in all. A walk request hidden behind an aged refresh ages again
after the refresh starts, so it waits at most 127 cycles to age, 102 for the
refresh, 129 to age again and 102 of its own, 460 cycles in all, inside the
512 cycles that section 5.4 allows. Consecutive walk requests fall in
consecutive banks, so a request that waits for a bank that every grant uses
is followed by one in another bank, and the lateness does not add up from
slot to slot. In one bench run (``onebank`` with another seed of its start
values) a walk request for a bank that no grant used waited 641 cycles, at a
bank that was free only at decisions with no free entry. Its cause is not
found, and the entry wait of section 5.5 did not end it.

Register traffic cannot shut other requests out. An access starts only after
the previous one's acknowledge has fallen, so at most one register operation
starts in every 72 ``clk`` cycles (9 ``reg_clk`` cycles). In a bank that
every grant uses it holds two windows, so register accesses back to back
leave answers, status events and the sweeper at least one window in every
three, and aged sweeper requests still go first. An answer then waits for at
most the other seven entries' answers, one each in turn in the 72 cycles
that each register access leaves, and for the aged sweeper operations of 52
cycles between them. Aged sweeper operations start at most once in 128
cycles, and in a bank that every grant uses they can come that often, so in
a wait of T cycles at most floor(T / 128) + 1 of them fall. The wait is then
T = 8 x 72 + 32 + 52 x (floor(T / 128) + 1), and its answer is applied
within 1,076 cycles of its acceptance (nine aged operations). The bound
counts no status event for the answer's bank. An aged status event for that
bank goes ahead of the answer (section 5.2) and holds the bank for two
windows, so each one that ages during the wait adds up to 52 cycles, and the
bound holds only while none does. A quick status event takes no bank and
adds nothing. The bench's phase of answers beside back-to-back accesses, in
run ``events``, holds this wait to a tighter 800 cycles. In a bank that no
grant uses an operation holds the bank for 10 cycles from its decision, and
an answer is applied within 11 operations (110 cycles): the seven other
answers, one register operation, one aged sweeper operation, one aged status
event and its own. An aged quick event takes one decision and no bank, so it
adds 2 cycles instead of 10.

A quick event waits for no bank. It reaches the head of the FIFO two edges
after its acceptance and is decided at most three cycles later, after the
look-up of section 7. Each event ahead of it that is quick takes one
decision of 2 cycles, and an aged sweeper request and a register access can
each take one decision before it. Behind four quick events it therefore
starts within 5 + 4 x 2 + 2 + 2 = 17 cycles of its acceptance and sets the
backlog bit 7 cycles later, at 24 cycles. Waiting answer operations go ahead
of an event at the head until it has waited 32 cycles there, and it then
starts within 6 more cycles, so each of the four events ahead of it can add
32 cycles when answers wait. The look-up adds 2 cycles to each bound below
when the event reaches the head as a decision cycle starts, and the figures
count them.

A status event that needs an event operation, for a bank that no grant uses,
waits at the head of the FIFO for at most one aged sweeper operation, and
behind at most four events ahead of it, so it is applied within 62 cycles of
its acceptance, inside the 64 of the interface specification, section 2.
Register accesses back to back add one register operation, so the event is
then applied within 76 cycles. An event operation ahead of it for a bank
that every grant uses holds the FIFO's head until it starts. It is aged
after 32 cycles and then waits for at most one window for a buffered write,
two for an aged sweeper request, two for a register access and one entry
wait (section 5.5). A second aged sweeper operation can start 128 cycles
after the first inside that wait and hold two more windows, so it starts
within 2 + 32 + 8 x 26 = 242 cycles of reaching
the head, and each such event ahead adds that much.

5.7 Service rates
-----------------

The table below gives the most work of each kind that the block serves in a
steady state beside the sustained rate of section 3.4. Grants and
background work run in alternate pipeline slots, and a quick event needs no
bank, so quick events and grants do not limit each other.

===========================  ==========  ========================================
Work                         Most        Limit
===========================  ==========  ========================================
grants                       400 M/s     one pick every two cycles
quick status events          400 M/s     one decision every two cycles, shared
                                         with all background operations
event and answer operations  80 M/s a    one every 10 cycles in a bank that no
                             bank        grant uses, 320 M/s in four banks
event and answer operations  15.4 M/s    one every two windows (52 cycles) in a
in a bank of every grant                 bank that every grant uses
answers before G6            400 M/s     merged into their grant, no slot
===========================  ==========  ========================================

With 64-byte frames at 200 Gb/s from empty queues (297.6 M frames/s), each
frame brings a grant, an answer and a status event. The answers merge and
the status events are quick, so the banks see only the grants, and the
status events use three quarters of the decisions.

6. Parent pipeline
==================

6.1 Work
--------

The parent pipeline updates the class and port buckets of every grant in
step with G2 to G5, with four 15 x 16 multipliers (class committed and peak,
port committed and peak). Class levels and timestamps sit in one two-port
register file and class rates and bursts in the other. Both are addressed in
G1 and read at edge 2, and the level file is written at G7. The eight port
shapers are flip-flops, written at G7 too, and each field is read where it is
first needed (timestamp and rates at G2, bursts and levels at G4). The class
and port eligibility bits are flip-flops, updated at G6, and so are the
flags that tell the selection that a grant found a class or port peak bucket
overflowing (section 2.3), which G5 takes from its cap test and the refill
less the debit.

6.2 Refresh of non-conforming shapers
-------------------------------------

A shaper that does not conform gets no grants and so no lazy refresh from
them. In every cycle in which no grant enters the parent pipeline, it
refreshes the next class or port, round robin over the 72, that is not
committed-eligible and has a backlogged subscriber, so each is refreshed
within about 150 cycles. It also walks all 72 shapers, one every 128 cycles,
for the same reason as the sweeper.

6.3 Forwarding
--------------

Because the pipeline can start an operation in every cycle, up to six older
operations on the same class or port may not yet have written when a
younger one reads at edge 2. The younger operation therefore takes:

* at G2 the timestamp of the youngest older operation on its class or port,
  from the operations in G3 to G7 and the word written at the edge of its
  read;
* at G5 the levels of the youngest older operation on its class or port,
  from the operation in G6, and from the operation in G7 and the words
  written in the last three cycles, which are selected one cycle ahead in
  G4.

The youngest match takes priority. Operations that do not write back
(section 2.1) are not forwarded, and a refresh still in G3 or G4 has not yet
decided, so it is passed over. The younger operation then refreshes from the
state before that refresh, which gives the same level because a refresh has
no debit. Taken together these cover every older
operation whose write falls after the younger one's read, also when
refreshes fill the cycles between grants and the pipeline writes in every
cycle. Register writes of class and port rates
and bursts go to the rate file and port flip-flops between operations and
are seen by operations that read after the write's acknowledge.

7. Events
=========

Events enter a FIFO of four entries with one more for the event that is in
the boundary register while the registered ``qm_ready`` falls, so that
``qm_ready`` stays high until four events wait. ``qm_ready`` is high when
the FIFO has room, the ``clk`` domain is out of reset and the initialization
walk has ended. An event for a subscriber whose answer is outstanding (a
grant for it was taken and no event for it accepted since) is that grant's
answer, and so is an event accepted at the edge at which its subscriber's
grant is taken. Any other event is a status event: it sets the backlog bit
to ``qm_backlog`` and, when that is 1, the head length to ``qm_length``. The
FIFO splits answers from status events, so that an answer never waits behind
a status event that is waiting for a bank slot.

A status event for a subscriber in the in-flight list merges into its entry
and is applied at the entry's next G6. Any other status event at the head of
the FIFO is applied in one of the two ways below, chosen at its decision.

===============  ==============================================================
Way              Used when
===============  ==============================================================
quick event      ``qm_backlog`` is 1, the subscriber's bitmap shows it
                 committed-eligible, and a parked slot is free or already holds
                 that subscriber
event operation  in every other case
===============  ==============================================================

A quick event takes a decision but no bank and no entry. It passes G0 to G7
without a memory access, sets the backlog bit at G6 and leaves the
eligibility bits as they are, and its head length is parked in one of eight
slots at its decision. An event operation refreshes the buckets, holds its
bank from its decision to its write-back and writes the head length with the
weight word.

A quick event needs no refresh, because a bucket's level does not fall
between grants. The bitmap therefore keeps a subscriber's eligibility bits
when its backlog bit clears, as its last operation left them, and a
subscriber is a candidate only while its backlog bit is set as well. A write
of ``RATES`` or ``BURSTS`` to a subscriber without backlog clears its kept
bits, because that operation compares with the words read before the write.
A ``RATES`` or ``BURSTS`` write to a subscriber with backlog sets its
eligibility from the words before the write, so one more grant can follow on
the old rates.
The grant after a quick event refreshes over the whole time since the last
write-back. Its level is that of the skipped refresh followed by the grant's
own, or at most one byte more, because one truncation fewer is made
(section 2.1).

The next operation on a subscriber with a parked length, of any kind, takes
the length from its slot at G1 and frees the slot, uses it at G2 in place of
the head length read from the weight word, and writes it at G7 with the
weight word. A register read of ``WEIGHT`` therefore returns the parked
length. A quick event for a subscriber that already has a slot replaces the
length in it. While all eight slots are full, status events are event
operations.

Two cases keep the event operations. A subscriber that is served from its
peak or excess budget has its committed bit clear after each grant, so its
next status event is an event operation, and a card whose shallow queues all
run above their committed rates is served at the event-operation rates of
section 5.7. A slot is freed only by its subscriber's next operation, and
the sweeper does not refresh a subscriber whose kept committed bit is set,
so a subscriber parked in a class or port that is closed keeps its slot
until the walk reaches it, up to 131,072 cycles later. With eight such
subscribers every status event is an event operation until then.

The eligibility bits and the slots are looked up for the event at the head
in the cycle before each decision, to keep the bitmap read off the
decision's path. Between the two cycles the bits of a subscriber outside the
list do not change and no slot fills. An event that reaches the head at the
edge that ends the look-up cycle is decided two cycles later.

8. Resets and initialization
============================

8.1 Reset structure
-------------------

Each reset is synchronized into its own domain by a two-stage synchronizer
with asynchronous assertion. Flip-flops use a synchronous reset from the
synchronizer, because the scan flip-flops have no asynchronous reset, so only
the synchronizer stages use the asynchronous-reset cell. The boundary
registers of inputs have no reset, so that no logic stands between a pin and
its flip-flop. They load their pins at every edge, and the logic behind them
ignores them until the domain is out of reset. While a domain's
synchronized reset is asserted every clock gate of that domain is open, so
that the synchronous reset reaches every flip-flop. Both clocks must run
while either reset is asserted.

8.2 What each reset does
------------------------

``reg_rst_n`` alone clears the ``reg_clk`` domain: ``csr_ack`` falls, the
register port returns to idle and its ready flag clears. The ``clk`` domain
keeps its state. A register write whose request had already crossed into
``clk`` may or may not take effect, and no acknowledge is given for it.

``rst_n`` alone clears the ``clk`` domain and the handshake state it owns.
The ``reg_clk`` domain first sees ``rst_n`` through a two-stage synchronizer
and clears its ready flag, which stops ``csr_ack`` from rising. The ``clk``
domain starts its internal reset only when the cleared flag has been
synchronized back into ``clk``. Until then it stops accepting events and
loading grants but keeps its state: ``qm_ready`` falls, and no grant is
loaded, from the third ``clk`` edge after ``rst_n`` asserts. This order keeps
``csr_ack`` and the read data of an access in progress free of any change
caused by the reset. An access acknowledged up to the third ``reg_clk`` edge
after ``rst_n`` asserts completed before the reset, which clears what it
wrote. An access not acknowledged by then is held and completed after the
initialization walk: a write is applied to the reset state and a read
returns the value after the walk.

8.3 Initialization walk
-----------------------

When the ``clk`` domain leaves reset, an initialization walk writes every
word of every memory with zero in 256 cycles. ``qm_ready`` stays low and
register accesses wait until it ends, and the register port's ready flag is
then set through a synchronizer.

8.4 Minimum lengths
-------------------

The minimum reset lengths cover the synchronizers of both domains plus two
edges of the domain's clock with the synchronized reset asserted.

=============  ==============================================  ============
Reset          Path                                            Minimum
=============  ==============================================  ============
``rst_n``      3 ``reg_clk`` edges to clear the flag, 1 to     70 ns
               register it, 3 ``clk`` edges back, 2 ``clk``
               edges asserted, rounded up
``reg_rst_n``  2 ``reg_clk`` synchronizer edges and 2 edges    40 ns
               asserted
=============  ==============================================  ============

9. Clocking and clock gating
============================

``clk`` (1.25 ns) clocks everything but the register port's boundary and
crossing, which ``reg_clk`` (10 ns, asynchronous) clocks. The four-phase
request and acknowledge of the register port cross through two-stage
synchronizers, and the address, data and read data are held stable while
the synchronized level that qualifies them is asserted.

The idle target is met by gating whole pipelines near the clock root. Root
gates serve the subscriber pipeline, the parent pipeline, the pick stages,
the event FIFO, the register decode and the port shapers, and one gate per
class serves its 64 bitmap bits. Each root gate's enable comes straight from
a flip-flop placed beside the gate that predicts activity one cycle ahead.
In idle (configured subscribers, no events, no grants) only the tick
counter, the sweeper's slow walk, the synchronizers and the enable
flip-flops toggle, and the pipelines run only for the walk's operations,
one every 128 cycles.

9.1 Clock trees
---------------

The ``clk`` tree is built below the root gates from LVT buffers, a BUFx24
at the root and BUFx4 to BUFx16f below it, with at most 24 sinks within
40 um per leaf and a 40 ps skew limit. Clock wires are estimated on M5. The
tree builder puts macros on a branch of their own, which clocked the SRAMs
about 250 ps after the registers beside them and failed hold into their
inputs by 131 ps. The macros' clock pins are therefore taken off the clock
nets before the tree is built. Afterwards each macro gets a copy of the
register leaf buffer nearest its clock pin, fed from that buffer's input and
placed beside the pin, so that it is clocked at the latency of its
neighbours. ``reg_clk`` has a two-level tree of its own.

The root gates are placed before global placement. Each gate, its enable
flip-flop and the inverter between them are fenced in a band of their own,
4.32 um wide and two rows high, and the six bands are stacked down from the
core's north edge under the ``clk`` pin, where the tree builder places the
root buffer. The cells stay free to be sized, and the repair takes every
root gate to ICGx8DC. A root gate counts as near the clock root within
10 um of the root buffer, a quarter of a leaf's 40 um span, and its enable
flip-flop must lie within 2 um of the gate.

The tree builder connects each root gate at the depth that balances its
branch against the rest of the tree. The table below gives these figures
for the routed layout of run r10 at SS, with late arrivals. Depth counts
the tree buffers between the root buffer and the gate.

===================  ==========  ===========  =====  ============  ============
Gate                 Flip-flops  From root    Depth  Gate arrival  Mean arrival
                                 buffer (um)         (ps)          (ps)
===================  ==========  ===========  =====  ============  ============
subscriber pipeline  2,587       4.0          0      49.5          229.9
parent pipeline      1,852       4.9          1      75.4          234.6
port shapers         1,072       3.8          1      84.9          233.6
pick stages          650         6.4          1      82.2          238.8
event FIFO           139         5.5          4      168.1         246.7
register decode      87          7.7          2      116.2         238.5
===================  ==========  ===========  =====  ============  ============

The branches of the event FIFO and the register decode are short, so the
builder delays their gates by four and two buffers, which also drive
ungated branches and lie within 10 um of the root buffer. Every enable
flip-flop lies within 0.7 um of its gate. The flip-flops of ``clk`` arrive
within 37.2 ps of each other, under the 40 ps skew limit.

Once the tree stands, the constraints are read again, so that the port
budgets count from the registers' mean clock arrival. From then on every
stage times mode ``func`` and mode ``shift`` at the slow and fast corners
together, and hold is repaired in both modes with a 15 ps margin.

10. Scan
========

Every flip-flop except the reset synchronizers is a scan flip-flop. Chains 0
to 7 are in the ``clk`` domain and balanced to within one flip-flop, and
chain 8 holds the ``reg_clk`` domain. The clock gates take ``scan_en`` on
their test-enable pin. ``test_mode`` bypasses the reset synchronizers. The
SRAM enables are held low while ``scan_en`` is high. Scan ports are declared
in the RTL with outputs tied low until stitching. Flip-flops are swapped for
scan flip-flops after the floorplan, and the chains are stitched by location
after the first global placement. No chain ends on a synchronizer's first
stage.

11. Floorplan and power grid
============================

11.1 Outline
------------

The die is at most 31,000 um2 and no wider than 220 um, a rectangle of
width to height between 1.3 and 1.7, with every interface on the edge it had
in release 1.0. The chip places one instance per crossbar output, 32 in all,
so each square micrometre of the block counts 32 times.

Release 1.0 was sized at 52% starting utilization, counting the macros, on a
3:2 core of 218.592 x 145.800 um (die 220.752 x 147.960 um, 32,662 um2).
Release 1.1 derived a smaller outline from its netlist at 12 subscribers a
class (die 177.768 x 134.190 um, 23,855 um2, run r15). Release 2.0 repeats
that derivation for the netlist at 16 a class, in three steps that the
floorplan script prints in its log:

1. The height follows the bank columns. A column of three macros, 42 um each
   with two 1 um gaps, is 128 um high, and the north channel above it adds
   4 um (12 um from release 2.2). The core is the next whole number of rows
   above 132 um, so the height was release 1.1's until release 2.2.
2. The cells' area at the routed layout is the netlist's, measured at the
   floorplan with every flip-flop at the scan cell's area, times the growth
   that release 1.1 measured from that point to its routed layout
   (9,084.1 um2 to 9,771.1 um2, 1.076, run r15).
3. The width gives that area rows at the planned row utilization, added to
   the area that the macros and their keep-outs take from the rows. The rows
   in the outer pin channels and the north channel count in it but hold few
   cells, so the logic between the columns is denser than that.

Release 1.1 chose 0.67 over 0.62 because the denser outline placed the
units closer together and timed better at every stage (runs r13 and r14).
At 16 subscribers a class 0.67 would give a die 196.6 um wide. The outline
was first derived at 0.68 from the merged RTL of run r22 (10,207.7 um2 of
cells, a die of 189.108 x 134.190 um), which placed, routed and timed with
margin (run r23). The quick status events (section 7) and the sweeper's age
rules (section 5.2) then added 464 um2 of cells, and at 0.68 the die would
have been 194.7 um wide and 26,128 um2. The width is held instead, and the
row utilization rises to 0.71. Run r24 placed the netlist with quick status
events on the outline of r23, at a row utilization of 0.714, with +17.3 ps
of setup slack at detailed placement, +25.1 ps at global route and 5 gcell
edges over the router's adjusted capacity, each with free tracks.

The subscriber rounds of section 2.3 added 1,320 flip-flops and their
logic in release 2.1, and the outline was held at a planned row utilization
of 0.77. Their park counts and held classes in release 2.2 add 2,260 more
flip-flops and their logic, 3,751 um2 of cells at the floorplan, which the
outline of release 2.1 cannot hold. At 0.77 and release 2.1's height the die
would be about 1.7 times as wide as high; run r34 placed an earlier form of
the change so, at 224.262 um wide, with -18.6 ps of setup slack and a global
placement overflow of 0.133, and 211 gcell edges were over the adjusted
capacity at global route. A north channel of 12 um instead of 4 um makes
the core 519 rows high, and the width at 0.77 then gives a die near 3:2.
Run r35 placed the same netlist so, 211.464 um wide, with +27.6 ps and an
overflow of 0.080, and 38 gcell edges over the adjusted capacity, each with
free tracks. The netlist of release 2.2 gives the outline below. The die
target grows from 25,500 um2 and 190 um of width to the figures above,
within the sign-off limit of 32,663 um2.

==============================  ==========================================
Item                            Value
==============================  ==========================================
standard cells at floorplan     15,386.9 um2 (14,982 flip-flops as scan cells)
routed estimate                 16,556.3 um2 (growth 1.076)
macros                          7,490.6 um2
macros and keep-outs            8,535.5 um2 out of the rows (estimate)
planned row utilization         0.77
core                            214.380 x 140.130 um, 30,041.1 um2
rows and sites                  519 rows of 3,970 sites
rows after the keep-outs        21,505.6 um2, row utilization 0.770
die (1.08 um margin)            216.540 x 142.290 um, 30,811.5 um2
width to height                 1.522 (die), 1.530 (core)
==============================  ==========================================

The outline is then fixed in the flow settings, and the floorplan script
prints the derivation beside it, so that a later netlist's distance from it
can be read in the log.

Release 2.3 keeps this outline and its pins. Its held classes, committed
exclusion and bank masks (sections 2.3, 3.1 and 5.3) take the netlist to
15,518.4 um2 of cells at the floorplan (15,133 flip-flops as scan cells),
16,697.8 um2 at the routed estimate, a row utilization of 0.779 on the
21,439.0 um2 of rows after the keep-outs, within the floorplan check's
0.77 +- 0.01. At 0.77 the width would be derived as 3,994 sites, a die of
217.836 x 142.290 um (30,996 um2), and the outline of release 2.2 is kept
instead. A first form of the change, at 0.781, was made smaller to fit
(design review, section 12, F10).

11.2 Macros
-----------

The arrangement follows the data flow of the grant loop (section 4.1). The
grant register's subscriber selects one bank, and G0 drives the address of
that bank's three macros, which capture it at edge 1. G1 reads them, and the
read data is registered at edge 2. G2 selects the bank's
word in the subscriber pipeline, and G7 writes the bucket and weight words
back into the same bank. Background operations use the banks that no grant
uses in the same way. So all twelve bank macros talk to the subscriber
pipeline and the bank arbiter alone, and a bank's three macros always move
together. The selection tree and the port shapers never reach a bank macro.
The parent pipeline reads the two register files at edge 2 and writes the
level file at G7; nothing else reaches them.

The arrangement of release 1.0 is kept, with the stacking and channels made
tighter:

* The bank macros stand in four columns, banks 0 and 1 at the west edge and
  banks 2 and 3 at the east edge, each holding the bucket, rate and weight
  macros of one bank north to south. The outer columns are flush with the
  core edge. A column aligns its macros on its back edge.
* The macros of a column are stacked with 1 um gaps. Every macro has a 1 um
  keep-out, so the keep-outs of two stacked macros meet in the gap and no
  row is lost. Release 1.0's 2 um gaps held no row either.
* Every column's pin edge faces the core centre, so the west columns are
  mirrored. The outer column's pins face a 6 um channel between it and the
  inner column, 4 um of rows after the keep-outs. It holds the outer bank's
  G1 registers and the hold buffers at its inputs. The inner columns' pins
  face the logic. The outer bank's 353 signal nets cross the inner column on
  M6, the only horizontal signal layer above the macros, whose M1 to M4 are
  obstructed. Over the 128 um column M6 has about 2,000 tracks, and about
  1,380 after the straps and the 20% routing adjustment.
* A 12 um north channel, 11 um of rows, runs above every column.
  ``port_ready`` enters the east edge there, and wires reach the rows above
  the columns.
* Taps are placed in every row piece, including the short rows in the
  channels, and every piece is held to the 30 um tap distance.
* The register files stand side by side at the south centre, backs 1 um
  apart and pins facing away from each other, so that the parent pipeline
  can sit on both sides of them.

Between the inner columns' pin edges the logic has 135.5 um of width,
against 108.1 um in release 2.1, 96.7 um in release 1.1 and 135.7 um in
release 1.0.

The registers that capture each bank macro's read data at edge 2 (stage G1)
stand beside the macro's pin edge, so that no SRAM output crosses the block
unregistered. Release 1.1 left them to the placer, which put those of banks
2 and 3 up to 121 um from their macros, beside the subscriber pipeline, so
the macros' clock-to-output and the whole crossing fell in one cycle. The
placement script finds them by query, from each macro's ``rd_out`` pins
through at most three cells to a flip-flop's D pin, and holds each in the
row of its pin, in the first free site beyond the keep-out, through global
placement. Macros that face an outer pin channel get one column of them,
since the channel's 4 um of rows also hold the hold buffers of the macro's
inputs, and the inner macros up to three. The legalizer then places them
with the rest. The read data crosses the block from the register, with the
whole G2 cycle for the wire, the bank select and the elapsed time. The plan
holds each bank's worst read register within 20 um of its macro's pin edge,
measured to the nearest side of the cell, and ``make read-registers``
reports it for any checkpoint.

Four other arrangements were set aside:

* A 3:2 outline at release 2.1's 25,500 um2. A 3:2 core is then 128 um
  high, so a column of three holds only with no north channel, and the east
  column, flush with the core edge, then leaves ``port_ready`` no entry on
  the east edge. Cutting the columns to two macros and moving the four
  weight macros elsewhere, such as a row at the south centre, parts a bank's
  three macros: one bank's G0 address and G7 write data go to two places,
  and the weight word reaches the bank select from a second site. At
  release 2.2's area a 3:2 core 140 um high holds the columns with a north
  channel of 12 um, which release 2.2 takes.
* All four banks at the west edge. The subscriber pipeline would face every
  bank, but every column's pins face east, so the nets of three banks cross
  the easternmost column on M6: 1,059 nets on its 1,380 tracks before any
  other wire. With two pairs of columns facing each other across a shared
  channel, 1,412 cross it.
* Two banks back to back at the core centre, pins facing west and east.
  The logic splits into two parts with a 36 um wall of macros between them,
  and the traffic between the selection tree, the subscriber pipeline and
  the parent pipeline crosses the wall on M6.
* Macros turned by 90 degrees, pins north or south. Their M4 supply pins
  would then run upright, parallel to the M5 straps that reach them, and
  their signal pins would be met across the M4 direction.

The project's floorplan check (section 14) holds the built floorplan to
this plan: the die area, width and ratio, the macros' sides, orientations, stacking
gaps and channels, the pin edges and the layers.

11.3 Logic and pins
-------------------

The queue-manager and grant ports, ``clk`` and ``rst_n`` are on the north
edge, ``port_ready`` on the east edge in the north channel above the east
columns, and the register port, scan, ``test_mode``, ``reg_clk`` and
``reg_rst_n`` on the south edge. The north and south pins lie between two
points 6 um inside the inner columns' pin edges, and the south pins leave
out the span of the register files and 5 um on each side of it, whose rows
hold the files' write-mask ties and the hold buffers of their inputs. The
pins of each edge are spread evenly over their ranges in port order, on the
nearest track, and ``clk`` stands on the track nearest the north centre. Pins are on M4 on
the east edge and on M5 on the north and south edges. The six root clock
gates stand under the ``clk`` pin (section 9.1).

No region is set for any unit. The global placer arranges the units by
their connections at a target density of 0.82, 0.05 above the planned row
utilization, so that every bin keeps room for its wires. The plan expects
the selection tree under the north pins, the subscriber pipeline and the
bank arbiter between the bank columns, and the parent pipeline and port
shapers around the register files at the south, with the register port
between them and the south pins.

In the placement of run r32 the selection tree takes the north half and
the centre between the columns, under the north pins. The subscriber
pipeline lies in the south-east against the east columns, with the bank
arbiter and the event FIFO north of it, and the parent pipeline and port
shapers fill the south-west and the west between the columns, around the
register files. The read registers of every bank form narrow strips along
its column's pin edge, so the read data of the west banks crosses the core
from a register. The placement of run r32 is shown below beside its final
layout coloured by unit, in which cells that synthesis left without a
unit's name take the unit of the cells they connect to.

.. list-table::
   :widths: 50 50

   * - .. image:: images/placement.png
          :width: 100%
          :alt: Placed standard cells of run r32 between the four bank columns
     - .. image:: images/units.png
          :width: 100%
          :alt: Final placement of run r32 with each unit in its own colour

11.4 Power grid
---------------

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1 rails
with M2 followpins, M5 and M6 straps over the whole core and the macros
(reaching the macros' M4 supply pins), sparse M7 straps and a dense M8 and
M9 mesh. Each layer's straps keep release 1.0's width, spacing and pitch,
counted from the core's south-west corner: M5 and M6 at a 5.4 um pitch, M7
at 21.6 um, M8 and M9 at 10.8 um, so the smaller outline has fewer straps
and the same density of metal. An M5 strap pair across a macro's side edge
loses its vias to the macro's M4 supply pins, so the M5 offset is put in the
middle of the widest span, within one pitch, that no macro edge crosses. The block's supply pins are its M9 straps.
The static IR-drop limit is 2.5% per rail (17.5 mV at 0.7 V), with SRAM
power of 1.5 mW per 256x64, 1.0 mW per 256x32 and 0.9 mW per 64x64 macro.
In a chip the drop of the levels above adds to this, so the block's share
is the whole 2.5% only at its own pins.

11.5 Routing
------------

Signals are routed on M2 to M7, with M1 used only inside the cells' pins.
Global routing reduces every layer's capacity by 20%. After detailed
routing, the design is extracted and a scripted repair stage fixes what the
extracted timing still misses. It routes only the nets that its new or
moved cells touch, and every other wire stays. Filler cells of each
threshold flavour then fill the rows.

12. Approved cell list
======================

A script derives the don't-use list from the installed kit's R, L and SL
Liberty files. It bars every logic cell below x1 drive (``xp`` in the drive
suffix), every AND-OR compound cell (AO, AOI, OA, OAI and the A2O1A1I,
A2O1A1O1I and O2A1O1I forms) with three or more transistors in series in any
stack, counted from its Liberty function, and every full adder, half adder
and majority cell. The non-inverting AND-OR cells are judged like the
inverting ones, because they are built on the same inverting stage. Tap,
filler and decap cells have no drive strength and stay on the list. The SRAM
threshold flavour and the multi-bit flip-flops with placeholder timing are
not used. SLVT is at most 28% of logic instances, counted without tap, filler
and decap cells. Every checkpoint, clock tree, hold and tie cells included,
holds zero instances outside the list.

13. Sizes and margins
=====================

13.1 Cell budget
----------------

The block is built with ``SUBSCRIBERS_PER_CLASS`` at 16, the top of its
range. The first estimate of about 50,000 cells was exceeded at either end of
the range (runs r01 and r02). The planned size is the measured count of
release 2.3's RTL at 16: about 119,000 cells after synthesis and about
132,700 placed (run r43).

The table below gives the first estimate of each unit and its count in run
r22, which synthesized the RTL with the six units' borders kept, at 12 and 16
subscribers a class. At 12 the RTL is that of release 1.2. The bitmaps,
multipliers and port shapers are counted as their flip-flops and the logic
that feeds those flip-flops alone. The reasons give the figures at 16.

============================  ========  ======  ======  =======================================
Unit                          Estimate  At 12   At 16   Reason for the difference
============================  ========  ======  ======  =======================================
selection tree                20,000    35,330  44,359  The class bitmaps with their round
                                                        bits, pointers and clock gates take
                                                        27,163 cells, 6.6 for each of the 4,096
                                                        bitmap bits (20,378 for 3,072 bits at
                                                        12). The rest takes 17,196, of which
                                                        the class round-robin counters take
                                                        2,667, the class summaries 3,144, and
                                                        logic that feeds several registers,
                                                        such as the class and subscriber picks,
                                                        9,553.
six multipliers               10,000    5,565   5,604   Below the estimate. Each 15 x 16
                                                        product is built as two 15 x 8 products
                                                        with 38 product flip-flops, about 930
                                                        cells, and the sum of the two is
                                                        counted in the pipelines.
rest of the bucket pipelines  8,000     16,917  16,724  The 3,444 flip-flops (1,744 in the
                                                        subscriber pipeline, 1,700 in the
                                                        parent pipeline) are 43% of the
                                                        estimate before any logic. In the
                                                        parent pipeline the level forwarding
                                                        into G5 and the level history behind it
                                                        take 1,351 cells, the G5 refill and cap
                                                        registers 1,374, the register read
                                                        multiplexer 1,428 and the class weights
                                                        899.
bank arbiter and sweeper      6,000     5,386   5,431   Within the estimate.
register port                 3,000     693     717     Below the estimate. The read
                                                        multiplexers of the registers are
                                                        counted in the pipelines that hold
                                                        them.
port shapers, FIFO and glue   4,000     3,704   3,877   Near the estimate. The port shapers
                                                        take 2,861 cells (1,072 flip-flops),
                                                        the event FIFO 751 and the top 265.
total                         51,000    67,595  76,712  Borders kept.
flat netlist                            65,415  75,435  The flow's netlist without the 14
                                                        macros. Logic is shared across the
                                                        units, so it is 3.2% (12) and 1.7% (16)
                                                        smaller.
============================  ========  ======  ======  =======================================

Going from 12 to 16 adds 10,020 cells to the flat netlist and 9,117 to the
one with the borders kept, 9,029 of them in the selection tree.

The quick status events and the sweeper's age rules (sections 5.2 and 7)
then added 3,267 cells to the flat netlist, which has 78,702 in release 2.0
(run r26). With the borders kept the bank arbiter takes 6,360 cells, 929
more, with 233 more flip-flops for the eight parked head lengths and their
subscribers, and the selection tree 45,062, 703 more, for the kept
eligibility bits and the look-up of the event at the head.

The subscriber rounds of section 2.3 then added 5,369 cells to the flat
netlist, which has 84,071 in release 2.1 (run r32), and 12,726 flip-flops
against 11,406. With the borders kept the selection tree takes 51,955
cells, 6,893 more, for the 1,024 next-round bits, the credit side bit and
three-bit round count of each class, the group read of the second side, the
block's count of subscribers with backlog and the wait.

The park counts and held classes of release 2.2 then added 35,089 cells to
the flat netlist, which has 119,160 (d6dac81), and 14,986 flip-flops
against 12,726: 2,048 park bits, 192 flip-flops of the held classes, and
their logic, the class summaries' wait prediction and the group read of the
parked bits (run record b04 lists the variants on the way).

Release 1.1's flow placed its 65,526 synthesized cells as 73,312 (run r15),
counted without taps, fill and macros, which is 11.9% more, and release
2.0's placed its 78,702 as 87,395, 11.0% more (run r27). Release 2.2's
record run r40 placed its 119,160 as 131,880, 10.7% more. The sign-off's
setting of 100,000 cells stays. Its check passes a synthesized netlist of up
to 1.5 times the setting (150,000 cells), and the count at 16 is inside
that at 79% of the bound. The placed count is 132% of the setting itself,
which the sign-off command does not judge.

Run r09, on release 1.0's outline, placed the same 65,526 cells as 71,687,
9.4% more. Its growth is listed below by source.

==========================================  ======
Source                                      Cells
==========================================  ======
timing repair buffers and remapped gates    3,191
hold buffers                                2,106
clock tree buffers                          575
port buffers                                151
tie cells, one for each load                138
total                                       6,161
==========================================  ======

The repair figure is net of the 1,913 synthesized gates that the repair
removed or remapped, and timing-driven global placement adds 3,132 of it. The scan
swap replaces 10,092 flip-flops one for one, and the nine scan output gates
replace nine buffers, so neither changes the count. The 3,240 taps are not
counted.

13.2 Timing budget
------------------

The deepest logic is the multiplier (two stages), the G5
add-cap-debit-compare with its forwarding, the subscriber stage's group
select plus 16-way pick, and ``gnt_ready`` into the grant register's hold
enable. Each is planned within one cycle at SS with 5% OCV, 30 ps
uncertainty and scan flip-flops. ``gnt_ready`` has about 650 ps after its
500 ps input budget. The SRAMs' clock-to-output is 218 ps in their typical
view, derated by 10%, and their read data is registered at G1 by
registers that stand within 20 um of the macro's pin edge (section 11.2),
so the SRAM's cycle holds its clock-to-output and a short wire, and the
crossing to the bank select falls in G2.

14. Sign-off
============

The installed sign-off command judges the routed block in modes ``func`` and
``shift`` at SS, TT and FF. The project's own scripts cover what it does not
measure. They are listed below, and each one has been seen to fail on a bad
input kept in ``tests/cases``.

==========================  ================================================
Check                       Method
==========================  ================================================
approved cells and SLVT     every checkpoint from synthesis to the final
                            DEF and netlist, tie, clock and hold cells
                            included, against the derived list, with SLVT
                            at most 28% of logic instances
floorplan and scan targets  the final database against the outline (die
                            at most 31,000 um2 and 220 um wide, width to
                            height 1.3 to 1.7, row utilization 0.77),
                            macro, pin, tap, layer and chain targets
read registers              the placed and the final DEF, each bank's worst
                            read register at most 20 um from its macro's
                            pin edge
scan shift                  the final netlist in the four-state simulator,
                            a random pattern shifted through all nine
                            chains at once, each chain's length and
                            inversion traced from the netlist and measured
reset to known outputs      the final netlist in the four-state simulator
                            from an unknown start, both resets at their
                            minimum lengths, ``qm_ready``, ``gnt_valid``
                            and ``csr_ack`` known from reset onward
idle power                  standard-cell power of the bench's idle run over
                            that of its workload run, final netlist, TT
                            libraries and extracted parasitics, at most 15%
==========================  ================================================

In the scan shift check, ``test_mode`` and ``scan_en`` are high and both
clocks run at 100 MHz for twice the longest chain plus 64 cycles. Every
output bit must equal the input bit from one chain length earlier, with the
chain's parity, and may not be unknown once the chain is full. The length
at which the pattern first appears must equal the traced length. Cells have
no delays in either simulation, so shift timing rests on static timing.

The power check simulates each run once on the final netlist with zero
delay and records the design's switching in the window that the run's
``FIGURE`` lines give. The layout tool then reads the TT libraries, the
extracted parasitics and that activity, and the 14 macros are left out of
both figures. The check fails if fewer than 95% of the pins have activity.
Glitch power is not counted.

