.. ----------------------------------------------------------------------------
.. interface.rst : ports, protocols and registers of Reelfoot-HQS
.. ----------------------------------------------------------------------------

=============================
Reelfoot-HQS interface
=============================

1. Ports
========

All ports are scalars or packed vectors. Inputs with a budget are registered
at the boundary with no logic between the pin and its flip-flop, except
``gnt_ready``, which drives the grant register's hold enable. Outputs come
straight from flip-flops. Budgets count from the mean clock arrival at the
registers. The ports are listed below.

===================  ===  =====  ===========  ============  ==================================
Port                 Dir  Width  Clock        Budget        Function
===================  ===  =====  ===========  ============  ==================================
``clk``              in   1      ..           ..            scheduler clock, 800 MHz
``rst_n``            in   1      async        1.25 ns max   ``clk`` domain reset, active low
``qm_valid``         in   1      ``clk``      500 ps        event valid
``qm_subscriber``    in   10     ``clk``      500 ps        event subscriber, 0 to 1,023
``qm_length``        in   14     ``clk``      500 ps        head-packet length in bytes
``qm_backlog``       in   1      ``clk``      500 ps        subscriber has a packet
``qm_ready``         out  1      ``clk``      560 ps        event accepted when high
``gnt_valid``        out  1      ``clk``      560 ps        grant valid
``gnt_subscriber``   out  10     ``clk``      560 ps        granted subscriber, 0 to 1,023
``gnt_port``         out  3      ``clk``      560 ps        its port (``gnt_subscriber[9:7]``)
``gnt_committed``    out  1      ``clk``      560 ps        1 committed, 0 excess
``gnt_ready``        in   1      ``clk``      500 ps        grant taken when high
``port_ready``       in   8      ``clk``      680 ps        MAC port may take grants
``reg_clk``          in   1      ..           ..            register clock, 100 MHz
``reg_rst_n``        in   1      async        1.25 ns max   ``reg_clk`` domain reset
``csr_req``          in   1      ``reg_clk``  4.5 ns        register request
``csr_write``        in   1      ``reg_clk``  4.5 ns        1 write, 0 read
``csr_addr``         in   16     ``reg_clk``  4.5 ns        word address
``csr_wdata``        in   32     ``reg_clk``  4.5 ns        write data
``csr_ack``          out  1      ``reg_clk``  4.5 ns        acknowledge
``csr_rdata``        out  32     ``reg_clk``  4.5 ns        read data, valid with ``csr_ack``
``scan_en``          in   1      both         4.5 ns        scan shift enable (shift mode)
``scan_in``          in   9      both         4.5 ns        chains 0 to 7 ``clk``, 8 ``reg_clk``
``scan_out``         out  9      both         4.5 ns        chain outputs, 0 until stitched
``test_mode``        in   1      static       ..            bypasses reset synchronizers
===================  ===  =====  ===========  ============  ==================================

In functional use ``scan_en`` and ``test_mode`` are held at 0 and
``scan_out`` carries no meaning.

2. Event interface
==================

An event is transferred at a rising edge of ``clk`` at which ``qm_valid``
and ``qm_ready`` are both high. ``qm_valid`` may wait for ``qm_ready``, and
the event's fields must be stable while ``qm_valid`` is high and not yet
accepted. ``qm_ready`` is low while the ``clk`` domain is in reset, during
the initialization walk and while four events wait in the event FIFO.
``qm_ready`` falls, and no grant is loaded, from the third ``clk`` edge after
``rst_n`` asserts.

The queue manager answers each grant that it takes with exactly one event
for the same subscriber: ``qm_backlog`` 1 with the new head length, or 0
when the queue is empty. An event accepted at the edge at which its
subscriber's grant is taken is that grant's answer. Until that answer is
accepted the subscriber gets no further grant. Any other event is a status
event, which sets the subscriber's backlog bit and, when ``qm_backlog`` is
1, its head length. A status event for a subscriber that is already
backlogged overwrites its head length. The sustained grant rate holds when
each answer is accepted within four cycles of its grant's handshake.

A status event is applied within 64 cycles of its acceptance when no grant
uses its bank or the bank of an event ahead of it in the FIFO. It is applied
when its backlog bit is set at the end of G6, and the first grant register
load that can carry its subscriber comes four cycles later. Each event ahead
of it for a bank that every grant uses adds at most 242 cycles. While
register accesses to subscribers of its bank run back to back, the event is
applied within 76 cycles.

3. Grant interface
==================

A grant is transferred at a rising edge of ``clk`` at which ``gnt_valid``
and ``gnt_ready`` are both high. A grant, once shown, keeps ``gnt_valid``
and its fields unchanged until it is taken. New grants appear only at every
second edge, so after a grant is taken ``gnt_valid`` may be low for one
cycle even when more work is waiting. Each grant is for a subscriber whose
backlog bit was set, and at most one grant per subscriber is outstanding:
between a grant's handshake and the acceptance of its answer no other grant
for that subscriber is shown.

``gnt_subscriber`` is ``{port, class, index}``. The block is built with 16
subscribers a class, so a grant can carry every index from 0 to 15 and every
value from 0 to 1,023.

``gnt_committed`` is 1 for a grant made in committed mode, which debits the
committed and peak buckets of the subscriber, its class and its port, and 0
for a grant made in excess mode, which debits only the peak buckets.

4. Port-ready interface
=======================

``port_ready[p]`` is sampled at every rising edge of ``clk``. While it is
low, no new pick chooses port ``p``. Grants already in the pick stages, the
skid register and the grant register are still shown: after the first edge
at which ``port_ready[p]`` is sampled low, at most four grants for port
``p`` are loaded into the grant register. A change of ``port_ready`` takes
effect for the picks that start two cycles after it is sampled.

5. Register port
================

5.1 Protocol
------------

The register port uses a four-phase request and acknowledge in ``reg_clk``.
The requester raises ``csr_req`` with ``csr_write``, ``csr_addr`` and
``csr_wdata`` and keeps them stable until ``csr_ack`` is high. It then lowers
``csr_req``, and the block lowers ``csr_ack`` at the second ``reg_clk`` edge
after ``csr_req`` falls.
A new request may start once ``csr_ack`` is low. ``csr_rdata`` is valid while
``csr_ack`` is high after a read and is 0 after a write. Every access is
acknowledged, including those to unmapped addresses, which read 0 and ignore
writes. Writes to read-only fields are ignored.

While the ``clk`` domain is in reset or walking, accesses are held and not
acknowledged. An access completes within 200 ``reg_clk`` cycles of
``csr_req`` once the walk has ended, also when every grant falls in the
bank of the addressed subscriber. An access to a subscriber with a grant in
flight waits for that grant's write-back, which does not wait for the
grant's handshake, so the bound also holds while ``gnt_ready`` is low, also
for the subscriber in the skid register. An access to a subscriber whose
answer has been accepted and not yet applied waits for that answer. The
specification derives the worst case in section 5.6: 37 ``reg_clk`` cycles.

The register port needs ``clk`` faster than 4/3 of ``reg_clk``, above
133 MHz at a ``reg_clk`` of 100 MHz. The crossing's acknowledge falls at the
fourth ``clk`` edge after its request falls (two in the request's
synchronizer, one for the enable of the decode clock gate, one in the
decode), and it must be low at the third ``reg_clk`` edge after that, where
an access that follows at once raises its request. With a slower ``clk`` that
access takes the previous access's acknowledge and returns its read data.

5.2 Address map
---------------

Addresses are word addresses. The map is listed below. Each port, class and
subscriber has a block of eight words, whose layout is given in section 5.3.
Every subscriber block is mapped, those of indexes 12 to 15 included.
Releases 1.0 to 1.2 were built with 12 subscribers a class (768 queues), and
there those four indexes of every class were unmapped. Addresses that the
table does not list read 0 and ignore writes.

===================  ===================  =============================================
Address              Name                 Contents
===================  ===================  =============================================
0x0000               ``ID``               0x48515301, read-only
0x0001               ``TICK``             [15:0] tick counter, read-only
0x0100 + 8 * p       port ``p`` block     ``p`` from 0 to 7
0x0200 + 8 * c       class ``c`` block    ``c = {port, class}``, 0 to 63
0x2000 + 8 * s       subscriber block     ``s = {port, class, index}``, 0 to 1,023
===================  ===================  =============================================

5.3 Shaper block
----------------

Each block has the words below. Levels are sign-extended to 32 bits. A
level, timestamp or deficit read back is the value stored at the last
write-back of that shaper, not refreshed to the time of the read. A refresh
whose additions ((elapsed * rate) >> 8, before the cap) are less than 64
bytes in either bucket updates only the eligibility bits (specification,
section 2.1). ``STATE[1:0]`` gives the compare of the read's own refresh.
Bits outside the fields read 0. A subscriber's deficit, credit and
next-round bits are those of the specification, section 2.3: after a debt
that outlasts one quantum, the deficit already holds the quanta of the round
starts that the subscriber sits out. Its park count is not read.

======  ==============  ====  ====================================================
Offset  Name            Kind  Fields
======  ==============  ====  ====================================================
0       ``RATES``       RW    [15:0] committed rate, [31:16] peak rate
1       ``BURSTS``      RW    [15:0] committed burst, [31:16] peak burst
2       ``WEIGHT``      RW    [3:0] weight; subscribers only: [17:4] deficit and
                              [31:18] head length, read-only
3       ``STATE``       RO    [0] committed-eligible, [1] peak-eligible;
                              subscribers only: [2] backlog, [3] credit,
                              [4] next round
4       ``CLEVEL``      RO    committed level
5       ``PLEVEL``      RO    peak level
6       ``STAMP``       RO    [15:0] timestamp
7       ..              ..    reads 0
======  ==============  ====  ====================================================

A write to ``RATES``, ``BURSTS`` or ``WEIGHT`` takes effect for every
operation that reads the shaper's words after the write's acknowledge. The
new rate applies to the whole time elapsed since the shaper's last refresh.

6. Requests that meet
=====================

The outcomes below hold wherever two requests meet on one subscriber, class,
port or bank.

=======================================  ======================================================
Case                                     Outcome
=======================================  ======================================================
answer against the grant's write-back    merged if accepted before G6, else applied by an
                                         answer operation; the result is the same, and the
                                         subscriber is blocked until it is applied
register write against a grant           the two never overlap; whichever starts first
                                         completes first, and the written field holds the
                                         written value once the write is acknowledged
register read against a grant            free order; the read returns the words before or
                                         after the grant's update, never a mixture
register access against its              an answer accepted before the access starts is
subscriber's answer                      applied first, and a read returns the words after
                                         it; an answer accepted later is applied after the
                                         access
register access against a status event   free order; a read returns the words before or
on its subscriber                        after the event's update, never a mixture, and a
                                         written field and the event's backlog bit and head
                                         length both take effect
register access against a sweeper        the two never overlap; free order, and a read
refresh or the walk on its subscriber    returns the words before or after the refresh
register access against answers, status  the access starts at the bank's next free edge
events and refreshes of other            ahead of them, after a sweeper or walk request that
subscribers in its bank                  has waited 128 cycles; it completes within the
                                         bound of section 5.1
register accesses back to back           at most one register operation per 72 cycles;
                                         answers, status events and the sweeper keep at least
                                         one mask window in three of a bank that every grant
                                         uses, and status events keep their bound (section 2)
sweeper against a grant                  the two never overlap; a refresh that waits for a
                                         grant on the same subscriber runs after it
status event against a grant             the event waits until the grant's write-back; the
                                         subscriber's backlog and head length are the event's
two grants in one class or port          every grant's debit is applied in grant order
                                         (forwarding, section 6.3 of the specification)
event FIFO full                          ``qm_ready`` low; no event is lost or reordered
``gnt_ready`` low                        the grant is held; picks stop once the grant and skid
                                         registers are full; no grant is lost or repeated;
                                         both held grants' updates run at their picks
``port_ready`` falling                   at most four further grants for that port (section 4)
grants all in one bank                   background requests for that bank wait at most 16
                                         edges before the bank is masked for one pick
grants at full rate, answers held back   a request that waits 16 edges for a free in-flight
                                         entry holds off picks until it has started
walk request in a busy bank              kept until it starts, first at its bank's next free
                                         edge; the walk keeps its pace (specification, 5.4)
=======================================  ======================================================

7. Resets
=========

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Their effects
and minimum lengths (70 ns and 40 ns) are given in the specification,
section 8. Both clocks must run while either reset is asserted. After
``rst_n`` ends, ``qm_ready`` rises once the 256-cycle initialization walk
has ended, and ``gnt_valid`` stays low until configured, backlogged
subscribers exist. After ``reg_rst_n`` ends, a request raised in the first
``reg_clk`` cycle is held and served.
