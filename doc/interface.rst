Esztergom-VOQ interface
=======================

Esztergom-VOQ takes packets on two ingress streams, keeps them in 2,048 queues
and sends them on two egress streams, each stream 256 bits a beat on ``clk``.
A packet's queue ID picks its slice, its queue and its egress port. A register
ring on ``ring_clk`` sets thresholds and reads counters. This note gives what
is seen at the ports of ``voq_top`` and of ``voq_slice``. The derivations
behind the numbers are in the Esztergom-VOQ plan.

Conventions
-----------

- A cycle is a ``clk`` cycle unless a ring cycle is named. Signals are sampled
  at the rising edge that ends a cycle.
- "Asserted" means high for active-high signals and low for ``rst_n`` and
  ``ring_rst_n``.
- A queue ID is 11 bits. Bits 2:0 are the slice, bits 10:3 the local queue,
  and bit 10 the egress port.
- A packet of L bytes (64 to 9,216) has ceil(L/32) beats and ceil(L/128)
  pages.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - ring reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - low in operation, high makes both resets bypass their synchronizers
   * - ``scan_en``
     - in
     - 1
     - static in operation
     - scan shift enable, low in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - chain's clock
     - bits 0 to 7 are ``clk`` chains (chain k runs through ``u_slice_k``),
       bit 8 the ``ring_clk`` chain
   * - ``ingN_valid``
     - in
     - 1
     - ``clk``
     - a beat is offered
   * - ``ingN_ready``
     - out
     - 1
     - ``clk``
     - the block takes the beat offered in this cycle, from a flop
   * - ``ingN_data``
     - in
     - 256
     - ``clk``
     - beat data
   * - ``ingN_queue``
     - in
     - 11
     - ``clk``
     - queue ID, used on the start beat only
   * - ``ingN_sop``, ``ingN_eop``
     - in
     - 1, 1
     - ``clk``
     - first beat, last beat of a packet
   * - ``ingN_bytes``
     - in
     - 14
     - ``clk``
     - packet length in bytes, 64 to 9,216, used on the start beat only
   * - ``egrN_valid``
     - out
     - 1
     - ``clk``
     - a beat is on the port, with no ready
   * - ``egrN_data``
     - out
     - 256
     - ``clk``
     - beat data, exactly as received
   * - ``egrN_queue``
     - out
     - 11
     - ``clk``
     - queue ID, on every beat of the packet
   * - ``egrN_sop``, ``egrN_eop``
     - out
     - 1, 1
     - ``clk``
     - first beat, last beat of a packet
   * - ``egrN_bytes``
     - out
     - 14
     - ``clk``
     - packet length, on every beat of the packet
   * - ``egrN_credit``
     - in
     - 1
     - ``clk``
     - high for one cycle returns the space of one beat
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - a ring word is offered
   * - ``ring_in_data``
     - in
     - 42
     - ``ring_clk``
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - a ring word leaves the ring, from a flop
   * - ``ring_out_data``
     - out
     - 42
     - ``ring_clk``
     - ring word, from a flop

N is 0 or 1. Ingress pins are on the west edge, egress and credit pins on the
east edge, and clock, reset, ring and test pins on the south edge. The north
edge has none.

Ingress
-------

A beat transfers in a cycle in which ``ingN_valid`` and ``ingN_ready`` are both
high. The sender can change ``ingN_valid`` in any cycle. ``ingN_ready`` can
fall while a beat is offered, and the beat then waits for a later cycle.

The sender must keep these rules on each stream:

- A packet is a run of beats from a beat with ``ingN_sop`` high to a beat with
  ``ingN_eop`` high, at least two beats. Beats of two packets do not
  interleave on one stream.
- ``ingN_bytes`` on the start beat is between 64 and 9,216, and the packet has
  exactly ceil(bytes/32) beats.
- Every beat carries 32 bytes of the packet except the last, which can be
  partly used. The block keeps whole beats, so bytes past the length in the
  last beat leave as they arrived.

The block takes the queue ID and the length from the start beat only. A beat
that is not a start beat and arrives outside a packet is taken and dropped.
The block does not check the other rules. A packet that breaks them can
corrupt its queue.

``ingN_ready`` falls when the stream's FIFO fills. A start beat is admitted
when its slice has a free in-flight slot and free pages for the whole packet,
and is neither receiving a packet from the other stream nor claimed by it. A
stream whose start beat waits only for its slice's slots or pages claims that
slice, and the other stream launches no start beat to the slice until the
claiming packet has launched. Once admitted, a packet pauses only while its
slice holds further beats because its staging buffer is at the high mark
(``in_hold``, section Slice ports). A stream therefore stalls at start beats,
during such a pause, and while its FIFO is full.

A packet is dropped, after it has been accepted at the pins, when its queue's
pages (counting packets still landing) plus its own would exceed the queue
page limit, or when its queue is not empty and the slice's uncharged pages
after charging it would fall below the free-page reserve. A dropped packet
never leaves and is counted in the slice's dropped counter.

Egress and credits
------------------

A beat is on port N in a cycle in which ``egrN_valid`` is high. The receiver
must take every beat. On one port, packets leave one after another without
interleaving, and a packet's beats leave in order. ``egrN_sop`` marks the first
beat and ``egrN_eop`` the last, and ``egrN_queue`` and ``egrN_bytes`` are valid
on every beat. Idle cycles appear between two beats of one packet only when
credits run short. Packets of one queue leave in the order in which their
start beats left the ingress FIFOs. Packets of one stream to one queue
therefore keep their order. When two streams send to one queue, launch from
the admission sets the order between them, which need not be the order of
arrival at the pins: a start beat that waits behind a packet held for its
slice leaves after a packet of the other stream taken meanwhile. Packets of
different queues leave in any order.

Credits:

- For each port the block keeps ``credit_count``, the credits that it holds,
  and ``in_flight``, the beats whose credit it has spent and which have not
  reached the pins yet. ``credit_count`` starts at zero at power-on, adds one
  in each cycle with ``egrN_credit`` high and subtracts one for each beat that
  leaves on the port. It is outside the core reset, and ``in_flight`` is
  inside it.
- The credits available are ``credit_count`` minus ``in_flight``. A beat is
  issued only while a credit is available, so the receiver's buffer never
  overflows.
- After power-on, the receiver returns its whole buffer (B beats) as B credit
  pulses, from the first cycle after both resets have risen at the pins. No
  credit limit is configured.
- The receiver must never have more than B credits outstanding, and B must be
  at most 4,095, the range of the 12-bit counts.
- A credit pulse and a credit spend in one cycle are both applied.

The receiver's buffer must be at least

    B_min = L_issue + L_credit + T_rx

beats for the block to send a beat every cycle, where T_rx is the receiver's
own time from taking a beat to pulsing ``egrN_credit`` for it, and L_issue and
L_credit are in the table of latencies below. A smaller buffer is safe but
slows the port.

Register ring
-------------

A ring word is 42 bits on ``ring_clk``. Every value that crosses between
``ring_clk`` and ``clk`` is held while a toggle crosses through two-flop
synchronizers, so the ring works whatever the ratio of the two clocks. The
testbench runs the ring at 4 ns, and in part of run ring_access at 1.75 ns.
That period is still longer than the ``clk`` period, but shorter than the two
``clk`` cycles that a toggle takes to cross, and the run checks that the
thresholds are taken only when the toggle has crossed.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 41
     - write
     - 1 for a write, 0 for a read
   * - 40
     - done
     - set by the node that served the word, sent as 0
   * - 39:36
     - hop
     - nodes to pass before the serving node
   * - 35:32
     - address
     - register within the node
   * - 31:0
     - data
     - write data, or read data filled in by the serving node

Nodes are in this order: the top node (hop 0), ``u_slice_0`` (hop 1) to
``u_slice_7`` (hop 8), then ``ring_out``. The top node registers the word for
one ring cycle and each slice for two, and one more register after
``u_slice_7`` drives ``ring_out``. At a node:

- A word with done = 1 passes unchanged.
- A word with done = 0 and hop = 0 is served: a write updates the register, a
  read replaces the data field with the register's value, zero-extended, and
  the node sets done.
- A word with done = 0 and hop not 0 passes with hop decreased by one.

Every word sent in leaves on ``ring_out`` after the fixed ring latency, in the
order sent, so words can be sent in every ring cycle. A word whose hop is
larger than 8 leaves with done = 0. A write to an address that a node does not
have, or to a read-only register that is not listed below as clearing, is
ignored and still marked done. A read of such an address returns 0.

Slice registers (hop 1 to 8):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Width
     - Reset value
     - Meaning
   * - 0
     - queue page limit
     - RW
     - 9
     - 256
     - a packet is dropped when its queue's pages plus its own would exceed
       this
   * - 1
     - free-page reserve
     - RW
     - 9
     - 0
     - a packet to a non-empty queue is dropped when the slice's uncharged
       pages after charging it would fall below this
   * - 2
     - packets in
     - RO, write clears
     - 32
     - 0 at power-on
     - packets enqueued
   * - 3
     - packets out
     - RO, write clears
     - 32
     - 0 at power-on
     - packets whose last beat the slice has sent
   * - 4
     - packets dropped
     - RO, write clears
     - 32
     - 0 at power-on
     - packets dropped at their start beat
   * - 5
     - page high-water mark
     - RO, write clears
     - 9
     - 0 at power-on
     - the largest number of pages charged at once since the last clear
   * - 6 to 15
     -
     - none
     -
     -
     - reads return 0, writes are ignored

A threshold write keeps data bits 8:0. A write to any of addresses 2 to 5
clears all four counters of that slice, whatever the data. The counters wrap
at their width. The high-water mark follows the charged total from the cycle
after a clear. Thresholds (addresses 0 and 1) are in the ring domain and
return to their defaults on a ring reset. The counters are in the core domain
and are cleared only at power-on or by a clearing write. A clearing write
clears the counters at most three ``ring_clk`` cycles and six ``clk`` cycles
after it reaches its node, and events before then may be counted. Counter
reads served after the clearing write return the counts from the clear on.

Top node registers (hop 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Width
     - Reset value
     - Meaning
   * - 0
     - egress 0 credits available
     - RO
     - 12
     - 0 at power-on
     - ``credit_count`` minus ``in_flight`` for port 0
   * - 1
     - egress 1 credits available
     - RO
     - 12
     - 0 at power-on
     - ``credit_count`` minus ``in_flight`` for port 1
   * - 2
     - slices ready
     - RO
     - 8
     - 0
     - bit s is high when ``u_slice_s`` has finished initialising
   * - 3 to 15
     -
     - none
     -
     -
     - reads return 0, writes are ignored

A counter or top-node read returns a snapshot taken at most six ``ring_clk``
cycles and three ``clk`` cycles before the word reached its node. A word that
reaches its node less than nine ``ring_clk`` cycles and three ``clk`` cycles
after ``ring_rst_n`` rises can read an older snapshot, taken before the rise.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - one slice
     - start beats of both streams at the heads of their FIFOs in one cycle
       (two start beats taken at the pins in one cycle with both FIFOs empty
       meet so)
     - the stream that lost the previous collision for any slice goes first,
       the other waits at the head of its FIFO
   * - one slice
     - a start beat while the slice receives a packet
     - the start beat waits until the packet's end beat has been launched
   * - one slice
     - a start beat that waits for slots or pages, and start beats of the
       other stream
     - the waiting stream claims the slice, and the other stream's start beats
       to it wait until the claiming packet has launched
   * - one slice
     - beats of an admitted packet while ``in_hold`` is high
     - they wait at the head of their FIFO until the hold falls
   * - one stream
     - a start beat that cannot be admitted
     - every later beat of that stream waits behind it, and the other stream
       goes on
   * - one queue
     - packets from the two streams
     - they leave in the order in which their start beats left the ingress
       FIFOs, which the admission's alternation sets
   * - one queue
     - an enqueue and a dequeue in one cycle
     - no packet is lost or repeated and the queue's order holds, with the
       dequeue counted first
   * - one queue
     - two packets landing out of order
     - the younger is enqueued only after the older, so the queue's order
       holds
   * - one queue
     - a drop and packets of the queue in flight
     - the dropped packet is removed without changing the order of the rest
   * - one page
     - the writer and the reader
     - never meet: a page is read only after its packet is enqueued, which is
       after every row has landed
   * - one page
     - freeing and allocating
     - a page freed by the reader can be allocated from the next cycle on
   * - one bank
     - a read and a write
     - the read always goes first and the write waits in the staging buffer.
       From the staging high mark the slice raises ``in_hold``, and the
       packet being written pauses at ingress while reads hold the bank.
       Egress is never delayed by writes.
   * - one bank
     - two writes
     - never in one cycle, the second waits
   * - one tracker slot
     - release and reuse
     - a slot is returned to admission one cycle at a time after its enqueue
       or drop, and admission reuses it only after the return
   * - link macro port
     - enqueue link write, writer link write, head fill read, reader prefetch
     - write and read cycles alternate on a fixed schedule. Writes wait in a
       four-entry queue and are made in order of issue, and a read of a page
       whose write still waits returns the waiting word. The reader's
       prefetch goes before the head fill read, unless its page still has a
       link write waiting; the head fill read takes a read cycle only when no
       prefetch is granted in it
   * - descriptor macro port
     - a write and the enqueue's read
     - the read goes first and the write follows one cycle later
   * - tail table
     - a read and a write of one queue in one cycle
     - the read returns the old word and the new tail is forwarded
   * - head table
     - a dequeue's head advance and an enqueue into an empty queue
     - the enqueue writes the head and the non-empty bit first. The dequeue's
       word waits in a two-entry queue, and its queue is not selectable until
       the word has been written
   * - one egress port
     - packets of several slices
     - the slices are served round-robin, and across queues the order is free
   * - one slice
     - packets for both egress ports
     - each port serves the slice's requests for it in order, independently of
       the other port. The slice is strobed for one port at a time and changes
       ports only at packet boundaries. A port that has a request in another
       slice waits at most one cycle for a slice that the other port holds,
       and which port starts first on a slice that both can take is free
   * - credits of one port
     - a credit pulse and a spend in one cycle
     - both are applied
   * - one ring register
     - two ring words
     - served in the order sent
   * - one threshold
     - a ring write and a start-beat decision
     - a start beat that reaches the slice's ``in_*`` pins less than
       L_threshold after the write reaches its node can be decided with
       either value, and every later start beat is decided with the new value
   * - one counter
     - a clearing write and an increment in one core cycle
     - the increment is lost, and counting resumes in the next cycle
   * - one counter
     - a read and an increment
     - the order is free within the snapshot age

Resets
------

``rst_n`` must be held low for at least six ``clk`` cycles (L_reset), and
``ring_rst_n`` for at least eight ``ring_clk`` cycles. No port takes a
transfer while the logic behind it is in reset: ``ingN_ready`` is low, egress
credits are counted by logic outside the core reset, and ring words are
dropped while the ring is in reset.

Power-on is both pins low together, held for at least eight ``ring_clk``
cycles. At any other time they must not be low together, and neither pin may
fall until 24 ``clk`` cycles and eight ``ring_clk`` cycles after the other has
risen. Resets closer than that can be taken as power-on. The top then clears
the credits while the receiver, which is not reset, holds none back, so the
egress ports stop, and a slice clears its counters.

Power-on:

- Everything returns to its reset value: queues empty, every page free,
  thresholds at their defaults, counters and ``credit_count`` at zero.
- The receiver must not pulse ``egrN_credit`` during power-on. Pulses during
  a core reset alone or a ring reset alone are counted. Pulses up to two
  cycles before the first pin rises are lost, a pulse in the last cycle before
  it may be counted or lost, and a pulse in the first cycle after both pins
  have risen is counted.
- In the first cycle after both resets end, ``ingN_ready`` and ``egrN_valid``
  are low, both credits-available registers read 0, and the ring behaves as
  after a ring reset alone.

Core reset alone (``rst_n``):

- Inside the block the core reset lasts until 16 cycles after the synchronized
  rise of ``rst_n``, which is part of L_init.
- Every queue is emptied, every page freed and every packet in flight dropped.
  Packets discarded by the reset are not counted.
- ``ingN_ready`` falls within L_reset and stays low until every slice has
  finished initialising. A beat offered meanwhile is not taken.
- After ``ingN_ready`` rises, a beat that is not a start beat and arrives
  outside a packet is taken and dropped, so a packet cut by the reset is lost
  whole.
- ``egrN_valid``, ``egrN_sop`` and ``egrN_eop`` are low from the same point
  until initialisation ends. A packet cut off by the reset is left without its
  end beat. The receiver drops a packet that is followed by a start beat.
- ``credit_count`` keeps counting pulses and beats in every cycle. The reset
  clears ``in_flight``, so the credits of the beats that it discards are
  available again. When the receiver has drained, the credits available equal
  B.
- Ring registers keep their values, and the ring serves words throughout. The
  slices-ready register reads 0 for a slice during its reset and
  initialisation.
- The core's copy of the thresholds is kept through the core reset, so the
  first start beat after the reset follows the values held in the ring
  registers.
- In the first cycle after ``rst_n`` rises, ``ingN_ready`` is still low, so a
  beat offered in that cycle waits, and it is taken in the first cycle in
  which ``ingN_ready`` is high.

Ring reset alone (``ring_rst_n``):

- The ring nodes and thresholds return to their defaults. Counters and traffic
  are not affected. The thresholds are sent to the core domain again and
  again over a handshake. The defaults reach the core at some time from the
  fall of ``ring_rst_n`` to six ``ring_clk`` cycles and three ``clk`` cycles
  after its rise, and until then a start beat can follow the old values.
- ``ring_out_valid`` is low from the fifth ``ring_clk`` edge after
  ``ring_rst_n`` falls. A word that leaves before then was served normally,
  and a word that is dropped may still have been served at its node.
- A word offered on ``ring_in`` is served only from the fifth ``ring_clk``
  edge after ``ring_rst_n`` rises at the pin. Words offered from its fall
  until then are dropped.

Slice ports
-----------

Every input is registered at the slice edge and every output is a flop. The
slice is instantiated without a parameter override.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     -
     - core and ring clocks
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous core reset, active low, synchronized in the top
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - synchronous ring reset, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - bit 0 ``clk``, bit 1 ``ring_clk``
     - scan chains
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a beat arrives
   * - ``in_data``
     - in
     - 256
     - ``clk``
     - beat data
   * - ``in_queue``
     - in
     - 8
     - ``clk``
     - local queue, used with ``in_sop``
   * - ``in_sop``, ``in_eop``
     - in
     - 1, 1
     - ``clk``
     - first, last beat
   * - ``in_bytes``
     - in
     - 14
     - ``clk``
     - packet length, used with ``in_sop``
   * - ``ret_slot``
     - out
     - 1
     - ``clk``
     - one in-flight slot returned this cycle
   * - ``ret_pages``
     - out
     - 7
     - ``clk``
     - pages returned this cycle, 0 to 127
   * - ``ready``
     - out
     - 1
     - ``clk``
     - initialisation is done
   * - ``in_hold``
     - out
     - 1
     - ``clk``
     - the staging buffer is at its high mark, and the top launches no
       further beat to this slice
   * - ``req_valid``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, a new packet request for port ``req_port``
   * - ``req_port``
     - out
     - 1
     - ``clk``
     - the request's egress port (local queue bit 7)
   * - ``req_beats``
     - out
     - 9
     - ``clk``
     - the request's length in beats, 2 to 288
   * - ``send``
     - in
     - 2
     - ``clk``
     - strobe for one beat, bit p for egress port p, never both bits in one
       cycle
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a beat leaves
   * - ``out_data``
     - out
     - 256
     - ``clk``
     - beat data
   * - ``out_queue``
     - out
     - 8
     - ``clk``
     - local queue
   * - ``out_sop``, ``out_eop``
     - out
     - 1, 1
     - ``clk``
     - first, last beat
   * - ``out_bytes``
     - out
     - 14
     - ``clk``
     - packet length, on every beat
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 42
     - ``ring_clk``
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 42
     - ``ring_clk``
     - ring word to the next node

Rules at the slice edge:

- Ingress. The top sends at most one beat a cycle and the beats of one packet
  at a time, in order, possibly with idle cycles between them. A start beat
  never arrives before the previous packet's end beat. The slice takes every
  beat.
- Hold. Reads always win the banks. When the staging buffer reaches its high
  mark, the slice raises ``in_hold`` from a flop, and while the top sees it,
  the top launches no beat to the slice. At most N_hold beats reach the
  ``in_*`` pins after the first cycle in which ``in_hold`` is high at the
  slice's pin, and the staging buffer is sized for them.
- Admission. After reset the slice returns INFLIGHT slots (``ret_slot``
  pulses) and 256 pages (``ret_pages``, over several cycles), then raises
  ``ready``. The top's counters for the slice start at zero. The top launches
  a packet only when the slice has a free slot and at least ceil(bytes/128)
  free pages, and charges them at launch. The slice returns a slot when the
  packet is enqueued or dropped, and pages one by one as the reader frees them,
  or all of a dropped packet's pages at once. A page is uncharged from its
  queue and the slice, and returned on ``ret_pages``, at most eight cycles
  after the strobe of its last row. The reader frees pages in that order, but
  holds the last page of a packet until the head fill has read its link word.
  That read shares the link macro's read cycles with the reader's prefetches
  and waits behind at most one older fill, but it never waits for strobes or
  credits. A held page, and every page behind it, is therefore uncharged and
  returned on ``ret_pages`` at most 49 cycles after the strobe of its own last
  row, provided the top keeps L_request.
- Packets in flight. INFLIGHT is 8, but at most seven packets of a slice are
  in its enqueue tracker at once, from the start beat at the slice to the
  enqueue. The staging hold, not the slots, sets this bound (Esztergom-VOQ
  plan, section Levels and names). A slice in column 3, with every free page
  in the bank being read, reaches seven (bench run full_buffer).
- Requests. ``req_valid`` is a one-cycle pulse that carries ``req_port`` and
  ``req_beats`` of a packet that the slice has dequeued. Requests of one port
  are served in the order in which they were made, and the two ports are
  independent. At most N_request requests of each port are outstanding (from
  the ``req_valid`` pulse up to and including the cycle in which its first
  strobe reaches the slice). The top keeps a FIFO of N_request entries for
  each slice and port.
- Strobes. The slice has no output buffer, and a strobe reads its beat's row
  from the bank on demand. ``send[p]`` high in cycle t puts the next beat of
  port p's current packet on ``out_*`` in cycle t + L_strobe exactly. The first
  strobe of a request reaches the slice no earlier than L_request cycles after
  the ``req_valid`` pulse. The top never strobes a slice for both ports in one
  cycle, and switches a slice between ports only at packet boundaries. A
  packet's strobes come in order and can have gaps. ``out_valid`` is low in
  every cycle without a beat.
- Reset. While ``rst_n`` is low and until ``ready`` rises, the top sends no
  beat and no strobe to the slice.
- Ring reset. A word on ``ring_in_*`` is served from the second ``ring_clk``
  edge that samples ``ring_rst_n`` high. Earlier words are dropped.
- Eligibility. A packet whose last row is written in cycle t can be selected
  for dequeue in cycle t+5 at the latest when there is no contention.

Latencies
---------

The values at the slice edge are fixed. The others are set by the RTL and
measured on the integrated design, except L_threshold, which is a bound
derived from the slice's ring node and page writer. Cycles are ``clk`` cycles unless ring
cycles are named. No latency depends on how long the block was idle before,
because a slice's clock stops while it is idle and its registers keep their
values (bench run idle).

.. list-table::
   :header-rows: 1

   * - Symbol
     - From
     - To
     - Value
   * - L_in0, L_in1, L_in2, L_in3
     - beat taken at the ``ingN_*`` pins
     - same beat on the ``in_*`` pins of a slice in column 0, 1, 2, 3
     - 2, 3, 4 and 5, without a wait at admission
   * - L_issue
     - strobe issued, credit spent
     - beat valid on ``egrN_*``
     - 8, for every column
   * - L_credit
     - ``egrN_credit`` high at the pin
     - first cycle in which that credit can be spent
     - 6
   * - B_min at T_rx = 1
     - a receiver that pulses ``egrN_credit`` in the cycle after it takes a
       beat
     - smallest buffer, in beats, for a beat every cycle
     - 15 (8 + 6 + 1)
   * - L_strobe
     - ``send[p]`` high at the slice pin
     - beat on ``out_*``
     - 3
   * - L_request
     - ``req_valid`` pulse at the slice pin
     - earliest first strobe of that request at the slice pin
     - 3
   * - N_request
     - requests of one port outstanding at a slice
     - at most
     - 4
   * - N_hold
     - first cycle with ``in_hold`` high at the slice pin
     - beats that can still reach the ``in_*`` pins
     - 8
   * - L_reset
     - ``rst_n`` low at the pin
     - ``ingN_ready`` and ``egrN_valid`` low
     - 6 at most (bench run core_reset)
   * - L_init
     - ``rst_n`` high at the pin
     - ``ingN_ready`` can first be high
     - 34 exactly, after a core reset alone (bench run core_reset); after power-on also the ring's first threshold copy
   * - L_ring
     - word on ``ring_in``
     - same word on ``ring_out`` (ring cycles)
     - 18 (bench run ring_access)
   * - L_threshold
     - threshold write reaches its slice's node
     - first start beat at the slice's ``in_*`` pins that is decided with the
       new value
     - at most 4 ``ring_clk`` cycles and 6 ``clk`` cycles after the write
       reaches its node
