Esztergom-VOQ plan
==================

Esztergom-VOQ is the on-chip virtual output queue buffer of the deep-buffer
router. It holds 2,048 queues in 256 KB of SRAM, takes packets from two 256-bit
ingress streams and returns them on two 256-bit credit-based egress streams at
1.0 GHz in ASAP7. The block is eight identical hardened slices under a top level
that admits, steers, gathers and arbitrates.

Levels and names
----------------

The sign-off limits use these names, so they do not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top module and sign-off level
     - ``voq_top``
   * - Hardened partition, eight copies
     - ``voq_slice``, instances ``u_slice_0`` to ``u_slice_7``
   * - Late revision of the top
     - ``voq_top_rev_b`` (signoff/voq_top_rev_b.toml), with the ``voq_top``
       limits
   * - Clocks, at both levels
     - ``clk`` (core), ``ring_clk`` (register ring)
   * - Modes
     - ``func``, ``shift``
   * - Resets, active low
     - ``rst_n`` (core domain), ``ring_rst_n`` (ring domain)
   * - Top port prefixes
     - ``ing0_`` ``ing1_`` ingress, ``egr0_`` ``egr1_`` egress and credits,
       ``ring_in_`` ``ring_out_`` ring, ``scan_`` and ``test_mode`` test

``INFLIGHT``, the number of packets in flight per slice, is the only parameter
of ``voq_slice``, and its allowed range is 8 to 24. The top instantiates the
slices without a parameter override, because the slice is hardened once.
INFLIGHT is set after the first placement so that the placed slice comes
nearest 24,000 cells, provided the sustained workload still reaches 512 Gb/s
each way. The sustained workload has both streams send back to back at full
rate, each to random queues of its own egress port in four slices of its own,
with packets of one length (64 to 9,216 bytes) or of mixed lengths, and
receivers of B_min beats. The first placements put the slice above 24,000
cells at every setting, so INFLIGHT is 8, the lowest (run record Slice cell
count and INFLIGHT). At 8 the sustained workload misses 512 Gb/s by up to
1.78%, with 9,216-byte packets on seeds 1 to 200 of ``make sim-sustained``,
for a cause that INFLIGHT does not touch (section Dequeue scheduler and
reader).

Admission uses all eight slots, but the tracker never holds more than seven
packets, so its eighth slot (slot 7, 33 flops and their logic) is never busy.
The reason is the staging hold:

- The writer takes the lowest free slot, so slot 7 is busy only when eight
  packets are between their start beat at the slice and their enqueue.
- Rows land in order, and a packet leaves the tracker two cycles after its
  last row lands when nothing else is enqueued. The eighth start beat must
  therefore reach the slice's input register while the oldest packet's last
  row is still staged.
- With packets of at least two beats, the slice then holds 14 rows at once in
  staging, the writer's stage and the input register: the oldest packet's
  last row, two rows of each of the six packets between and the eighth
  packet's start beat.
- ``in_hold`` rises when six rows are held, and in column 3, the farthest
  from admission, seven more beats arrive before the hold stops admission. A
  slice never holds more than 13 rows, and the slices nearer the west end
  fewer.

The bench drives the worst case in slice 7 at four alignments and reaches 13
rows and seven busy slots in each. A high mark one row later lets 14 rows and
an eighth packet in (bench probes, run full_buffer). INFLIGHT stays at 8,
the lowest setting allowed, because admission's count and the tracker's size
are the one parameter.

Queues, packets and pages
-------------------------

- A queue ID is 11 bits. Bits 2:0 select the slice and bits 10:3 the slice's
  local queue, 256 per slice. Bit 10 (local bit 7) selects the egress port, so
  local queues 0 to 127 leave on egress 0 and 128 to 255 on egress 1.
- A packet is 64 to 9,216 bytes. It has ceil(bytes/32) beats (2 to 288) and
  ceil(bytes/128) pages (1 to 72). ``ingN_bytes`` carries the length on the
  start beat.
- A page is 128 bytes, four beats. A packet starts on a new page, so its last
  page can be partly used.
- A slice has four banks of 64 pages each. A page pointer is
  {bank[1:0], slot[5:0]} and a bank row is {slot[5:0], beat[1:0]}. A row holds
  one beat.
- Packets of one queue leave in the order in which their start beats left the
  ingress FIFOs. Two streams that send to one queue meet at one slice, so the
  admission's alternation between the streams sets their order. Across queues
  the order is free. A dropped packet never leaves.

Top level
---------

The top holds its logic in the spine between the two slice rows. It has
21,497 cells at synthesis and 44,480 in the routed layout of run top-r10,
against the 14,000 of the first estimate, most of the rise being repeaters
on the spine's long nets and hold buffers (section Cell counts).

- ``voq_ingress``, one per stream, registers the west pins, holds a skid FIFO
  whose registered ``ingN_ready`` covers the ready round trip at the pins, and
  decodes the slice from the queue ID. It takes the queue ID and the length
  from the start beat only, and drops a beat that is not a start beat and
  arrives outside a packet.
- ``voq_admit``, beside both FIFOs, makes every admission decision, so nothing
  behind it stalls. It keeps for each slice the free in-flight slots, the free
  unreserved pages and the stream lock. All three start at zero after a core
  reset and grow as the slice returns slots and pages. A start beat leaves its
  FIFO only when its slice is ready, not locked to the other stream and not
  still receiving a packet, has a free slot, and has at least ceil(bytes/128)
  free pages. One slot and those pages are charged at launch, and the lock is
  held until the packet's end beat has launched. When both streams want one
  slice in the same cycle, the stream that lost the previous collision wins.
- A stream whose head start beat waits only for its slice's slots or pages
  claims that slice. The other stream then launches no start beat to the slice
  until the claiming packet has launched. Without the claim, small packets of
  one stream could take every slot and page as the slice returns it, and a
  large packet on the other stream would wait indefinitely.
- While a slice's ``in_hold`` is high, ``voq_admit`` launches no beat of any
  kind to that slice. The packet pauses and its stream's FIFO fills.
- The slices return slots and pages over registered paths (``ret_slot``,
  ``ret_pages``). A slice takes every beat it is sent and has no ready.
- The ingress bus runs east along the spine and is registered every two
  columns. ``voq_steer``, one 2:1 select per slice, follows the lock set by
  ``voq_admit``. Its output is registered beside the column, and that register
  drives the slice's ``in_*`` pins.
- ``voq_port_arb`` keeps the credits and a beat scheduler for each egress
  port, and a request FIFO of four entries for each slice and port. A slice
  requests with the packet's port and length (``req_valid``, ``req_port``,
  ``req_beats``), and the request joins that slice's FIFO for the port. Each
  port serves its own FIFOs, each in order, and the two ports are independent,
  so a port that has no credits never holds up the other. The arbiter plans
  beats in egress time. In the cycle in which it spends a credit, it fixes the
  cycle in which that beat will be at the pins, and sends the slice in column c
  its strobe (``send[p]`` for port p) early by that column's distance, so every
  column has the same issue-to-pin latency. Several packets of one port can be
  in flight, and the first beat of the next packet follows the last beat of
  the one before without an idle cycle. A slice is strobed for one port at a
  time and changes ports only at packet boundaries, because each port's
  scheduler masks the slices held by the other.
- Each scheduler holds a current and a next packet. A request leaves its
  FIFO only with the packet's first strobe, so a packet that has not started
  can be given up without changing the order of the slice's requests. A port
  claims a slice by a started packet, by a current packet while it has a
  credit, or by a next packet while it has a credit, in that order of
  strength. A port gives up an unstarted packet as soon as the other port's
  claim on its slice is stronger, and equal claims alternate. A port without
  credits claims nothing, so it never keeps the other port off a slice, and a
  port that has requests in other slices loses at most one cycle to a slice
  that the other port holds. When both ports pick one slice in the same
  cycle, port 1 picks again in the next.
- The credits of a port are two counts. ``credit_count`` is outside the core
  reset. It adds each credit pulse and subtracts each beat that leaves the
  pins. ``in_flight`` is inside the core reset and counts the beats whose
  credit has been spent and which have not reached the pins yet. The credits
  available are ``credit_count`` minus ``in_flight``, and a beat is issued only
  while one is available. A core reset clears ``in_flight``, which gives back
  the credits of the beats that it discards.
- ``voq_gather`` has one stage per column. Each stage merges the beats of its
  two slices into the bus of the port that the strobe was for, ORs it with the
  bus from the column to the west, and registers it. At most one slice drives
  a port in any cycle, because beats are planned in egress time, so the merge
  is an AND-OR. The last stage drives the egress registers beside the east
  pins.
- The top ring node, the reset synchronizers and the clock root sit at the
  spine's centre. The ring returns from ``u_slice_7`` through one more
  register, which drives ``ring_out_*``. The top node's registers give each
  port's credits available and a bitmap of the slices that are ready
  (Esztergom-VOQ interface, section Register ring).

Slice
-----

A slice holds twelve macros, 28,146 cells at synthesis and 35,184 in the
routed layout of run slice-r7, with INFLIGHT = 8 (section Cell counts). Every
input is registered at the slice edge and every output is a flop.
``in_valid`` also enables the clock gate of the input registers (section
Clocks, resets and test).

Start beat and drops
~~~~~~~~~~~~~~~~~~~~

A packet's pages (n = ceil(bytes/128)) are charged to its queue when its start
beat reaches the slice, so a queue's page count includes packets still
landing. The slice also keeps the total of charged pages. The start beat is
dropped when either of these holds:

- The queue's count plus n exceeds the queue page limit.
- The queue's count is not zero and 256 minus the charged total minus n is
  below the free-page reserve.

A dropped packet's beats are accepted and discarded. Its slot and its n pages
are returned to ``voq_admit`` at once, no page is written, and the dropped
counter counts it. Otherwise the packet takes a free tracker slot and is
charged. Slot returns are counted and sent one per cycle on ``ret_slot``, and
page returns in one cycle are summed on ``ret_pages``.

Page writer
~~~~~~~~~~~

The writer assembles beats into pages. It owns one free-page list per bank and
allocates a page on the first beat of every page. It takes the bank with the
most free slots among the banks that the reader is neither reading nor has
prefetched, and one other than the bank of the packet's previous page where it
can, so a packet's pages spread over the banks. A later page of a packet can
land before an earlier one.

Beats wait in a staging buffer and are written as rows. Each cycle the writer
can write two rows into two different banks. A bank does one access a cycle,
and the reader's row always goes first, so a read never slips and every
strobe finds its beat in time.

- In normal operation a staged row waits only when the reader enters its bank
  after the page was allocated there. At most one page (four rows) waits, plus
  the row arriving and the row in the write stage.
- When the staging buffer reaches its high mark, the slice raises
  ``in_hold`` from a register. While ``voq_admit`` sees it, no further beat is
  launched to that slice. The packet pauses, its stream's FIFO fills and
  ``ingN_ready`` falls. At most eight beats reach the slice after the first
  cycle in which ``in_hold`` is high at its pin (the hold path back to the
  west end plus the launch path out to the slice), so the staging buffer holds
  the high mark plus eight rows.
- The hold covers the case in which every free page of a slice lies in the
  bank being read. That bank can carry only one access a cycle, so the
  incoming packet waits for the reader instead of the reader waiting for the
  incoming packet. Letting writes win there instead would make the read slip
  for as long as the incoming packet lasts, and the beats of strobes already
  issued would miss their cycle at the pins.

When a page's pointer is known, the writer issues the link word of the
packet's previous page to the link write queue (section Link and head writes).
When the packet's last page is allocated, its descriptor is written to the
descriptor SRAM.

Deferred-enqueue tracker
~~~~~~~~~~~~~~~~~~~~~~~~

The tracker has INFLIGHT slots, one per packet from its start beat to its
enqueue. Each slot keeps in flops its local queue, length, first and last page
and the count of pages still to land. A packet is complete when its last page
has been allocated and all its pages have landed. Link words between its pages
can still wait in the link write queue, which every link read checks (section
Link and head writes). A complete packet is enqueued only when no older packet
of its queue (by start beat order at the slice) is still in the tracker. The
enqueue select takes the ready packet in the lowest-numbered slot, at most one
every other cycle, so two enqueues are at least two cycles apart. It also waits
for a descriptor write in the same cycle, and while the link writes that wait
in the link write queue, together with those of the enqueues already in the
pipeline, number more than two.

Eligibility pipeline
~~~~~~~~~~~~~~~~~~~~

A packet whose last row is written in cycle 0 can be selected for dequeue in
cycle 5 at the latest when there is no contention.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - the tracker sees the slot complete
   * - 2
     - the enqueue is selected and the tail table is read at the slot's queue,
       which is in flops
   * - 3
     - tail forward, new packet and page counts
   * - 4
     - tail table, head table (queue was empty) and non-empty bit are
       written, and the link word of the old tail (queue was not empty) joins
       the link write queue
   * - 5
     - the dequeue scheduler can select the queue

An assertion in the slice checks the bound on every enqueue.

The link write of cycle 4 joins the link write queue and is made in a later
write cycle. It is not on the eligibility path, because the pointer manager
forwards an enqueue in flight to a dequeue of the same queue (below).

Tail forward
~~~~~~~~~~~~

Two enqueues to one queue can be two cycles apart, so the second reads the tail
table in cycle 2 while the first writes it in its cycle 4. The register file
returns the old word for a read and a write of one address in one cycle, so
the tail written in cycle 4 is forwarded to the enqueue of the same queue in
its cycle 3. The queue IDs of the two stages are compared in cycle 2, from
flops, and the match is registered. In cycle 3 only a 2:1 select, between the
register file's read data and the first enqueue's registered write data,
follows the read. The read takes 218 ps (240 ps with the 10% derate of a
typical-only view), so the select and the count update fit in the rest of the
period. The forward logic lies in the pointer channel, within 20 um of both
tables' pins.

Pointer manager
~~~~~~~~~~~~~~~

The pointer manager keeps the head and tail tables, the per-queue page and
packet counts, and a 256-bit non-empty vector for the scheduler. It is the
one place that decides whether a queue is empty. A dequeue selects a
non-empty queue and reads the head table, and the head data arrive in the next
cycle. A queue's packet count changes in cycle 3 of an enqueue and in the
head data cycle of a dequeue. When both fall in one cycle for one queue, the
dequeue is counted first.

- A dequeue that leaves the queue empty writes no head. An enqueue that then
  finds the count at zero writes the head.
- A dequeue advances the head to the next packet with the first page and length
  from the link word of its packet's last page.
- When the count is 1 in a dequeue's head data cycle and an enqueue of the
  same queue is in its cycle 3, the link word may not have been written yet.
  The enqueue's first page and length are then forwarded to the reader, the
  queue stays non-empty, and the reader writes them to the head table. An
  enqueue of the queue still in cycle 2 finds the count at zero and writes the
  head itself.
- The head table has two writers, the head advance of a dequeue and an enqueue
  into an empty queue, always for two different queues in one cycle by the
  rules above. The enqueue writes the head table and the non-empty bit first.
  The dequeue's word waits, and its queue is not selectable until the word has
  been written.

Link and head writes
~~~~~~~~~~~~~~~~~~~~

An enqueue can be selected in every other cycle, a dequeue in the cycles
between, and the writer issues link words of its own, so neither the link
macro nor the head table's write port can take every write in the cycle in
which it is made.

- Link writes (the writer's link of a packet's previous page, and the
  enqueue's link of the old tail) wait in a four-entry link write queue. The
  queue drains one word in each write cycle of the link macro, in the order of
  issue. A read of a page whose link write still waits returns the waiting
  word. The enqueue select's limit on waiting link writes keeps the queue from
  overflowing.
- A dequeue's head write waits in a two-entry queue behind the enqueues' head
  writes, which go first. The scheduler starts a dequeue only while the words
  waiting in that queue and the dequeues in the pipeline number fewer than
  two.

Slice assertions check that neither queue overflows.

Dequeue scheduler and reader
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each port, the scheduler chooses round-robin among the non-empty queues of
that port, dequeues a packet and sends a request with its port and length to
the top. At most four requests of each port are outstanding (requested, and
the first strobe not yet received), and the two ports are independent. The
first strobe of a request reaches the slice no earlier than 3 cycles after its
request pulse.

The slice has no output buffer. A strobe ``send[p]`` makes the reader read the
next row of port p's current packet from its bank, and a strobe in cycle t
puts its beat on ``out_*`` in cycle t+3. Reads always win the bank, so a
strobe always finds its beat. A packet's strobes can have gaps, and because a
slice changes ports only at packet boundaries, the reader follows one packet
at a time. The reader reads the first page's link word no earlier than the
cycle after the head data arrive, and then reads the link words of later
pages as soon as each pointer is known, one read in flight, so that it knows
up to three pages past the current one. It frees a page only after both its
last row and its link word have been read.

The writer avoids, where it can, the banks of the reader's current page, of
its next two pages and, when the packet ends within the next page, of the
first page of the port's next packet. Without the pages ahead the writer
chose blind for half of every page, its rows then waited behind the reads,
and the staging hold cost about 4% of the bench's lockstep workload (run
record Workload throughput).

The pages ahead are still too few for a stream that never pauses. A link
read is granted only every other cycle and the reader waits for each to
return, so its chain of link reads runs at one page in four cycles, the rate
at which a packet's strobes use up pages. Once a packet has started, the
reader rarely knows a page ahead, and the writer then avoids only the bank of
the current page. A page that goes to the bank that the reader enters next
waits four cycles behind the reads, its four rows with the arriving row and
the row in the write stage reach the staging high mark, and ``in_hold``
pauses the stream for four to seven cycles. The target of 512 Gb/s each way
is therefore missed. The table gives the lowest figures of the sustained
workload over seeds 1 to 200 of each length (``make sim-sustained``). Beats
are counted after 3,000 cycles of warm-up, over 17,000 cycles or over a
hundred packets of the longest length where that is longer.

.. list-table::
   :header-rows: 1

   * - Packets
     - Window (cycles)
     - Lowest ingress (Gb/s)
     - Lowest egress (Gb/s)
     - Largest shortfall
   * - 1,500 bytes
     - 17,000
     - 504.1
     - 504.3
     - 1.54%
   * - 9,216 bytes
     - 17,000
     - 502.9
     - 503.0
     - 1.78%
   * - mixed, 64 to 9,216 bytes
     - 28,800
     - 505.3
     - 505.4
     - 1.30%
   * - mixed, 64 to 256 bytes
     - 17,000
     - 511.7
     - 511.7
     - 0.05%

Ring node
~~~~~~~~~

Each slice has a ring node with its two thresholds (ring domain) and four
counters (core domain). Thresholds cross to the core domain, and counter
snapshots to the ring domain, as qualified data with a two-flop synchronized
handshake.

The top node's snapshot of the credits and the ready bitmap crosses the same
way. A toggle is taken by the other side within three cycles of its clock,
one at most until the first synchronizer flop holds it, one for the second
and one for the capture. A round of a handshake therefore takes at most three
``clk`` and three ``ring_clk`` cycles. A snapshot is read until the round
after the one that carried it ends, so it is at most six ``ring_clk`` and
three ``clk`` cycles old. A clearing write waits at most for the round in
flight and then crosses once, at most three ``ring_clk`` and six ``clk``
cycles in all. After a ring reset a slice's node starts a round with the
defaults at the sixth ``ring_clk`` edge after the pin rises, and the top node
at the fifth. Their first copies after the reset carry snapshots from about
when it began, and the next ones, at most nine ``ring_clk`` and three ``clk``
cycles after the rise, are current again.

Memories
--------

Every macro sits behind a wrapper module, which is the only place that names
the macro. Every macro also has a behavioural model of our own, because the
kit's models for ``fakeregfile_128x64`` and ``fakeram7_64x256`` are missing or
have the wrong ports. The models register read data on the clock edge, replace
the whole word on a write, hold the last read data while the macro is not
enabled, and return the old word when the register file reads and writes one
address in one cycle. Figures that depend on macro timing rest on these models
and the kit's abstract views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Role
     - Macro (wrapper)
     - Per slice
     - Organisation
     - Access schedule
   * - Page banks
     - ``fakeram_256x128`` (``voq_bank_ram``)
     - 8
     - four banks of two macros side by side, 256 rows of 256 bits
     - one access a bank a cycle, reader always first, up to two writes a
       cycle in two banks
   * - Page links
     - ``fakeram7_256x32`` (``voq_link_ram``)
     - 1
     - one word per page: next page, end flag, length of the next packet
     - write and read cycles alternate on a fixed schedule from reset, writes
       from the link write queue in order of issue, the reader's prefetch
       before the dequeue's head fill read in the read cycles
   * - Queue pointers
     - ``fakeregfile_128x64`` (``voq_pointer_ram``)
     - 2
     - tail table and head table, two queues a word, written through the bit
       mask
     - one read and one write a cycle each, enqueue writes before dequeue
       writes on the head table
   * - Packet descriptors
     - ``fakeram7_64x256`` (``voq_descriptor_ram``)
     - 1
     - one word per slot for packets still landing
     - written once and read once a packet, the enqueue's read first and the
       write one cycle later on a collision

A slice has 1,698 macro data, address and control inputs, each with a 50 ps
hold check.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
   * - ``clk``
     - 1.000 ns
     - 10 ns
   * - ``ring_clk``
     - 4.000 ns, asynchronous to ``clk``
     - 10 ns

Timing is checked at SS 0.63 V 100 C and at FF, with 5% OCV and an
uncertainty of 30 ps for setup and 8 ps for hold on every clock. Crossings
between ``clk`` and ``ring_clk`` use two-flop synchronizers (``voq_sync``) for
handshakes and qualified data for thresholds and counter snapshots. Each is
bounded by a maximum delay of one core period.

Resets:

- ``rst_n`` and ``ring_rst_n`` are synchronized in the top beside their pins
  (``voq_reset_sync``) and reach the slices as synchronous resets through
  pipeline flops, one register per region and per slice so that every user
  sees the reset in the same cycle. Every other flop has a synchronous reset
  or none, because the kit's scan flops have no asynchronous reset. In test
  (``test_mode`` high) the reset synchronizers pass the pin straight through,
  so resets are controllable.
- ``rst_n`` must be low for at least six ``clk`` cycles (L_reset). Inside the
  block the core reset is held for 16 more cycles after its synchronized
  rise, so that slot and page returns and requests still on their way from
  the slices are flushed before the top leaves reset.
- A core reset alone empties every queue, frees every page and drops every
  packet in flight. ``credit_count`` and the ring registers keep their values.
- A ring reset alone returns the ring nodes and thresholds to their defaults,
  and traffic goes on.
- Power-on is both pins low together, and it is the only event that clears
  ``credit_count``. At any other time they must not be low together, and
  neither pin may fall until 24 ``clk`` cycles and eight ``ring_clk`` cycles
  after the other has risen. The top and each slice take power-on as a
  ``clk`` cycle in which their own copies of the two resets are both low.
  A slice's copies arrive later than the top's. Its core reset falls five
  ``clk`` edges after ``rst_n`` and rises 21 edges after it, and its
  ``clk``-domain copy of the ring reset follows ``ring_rst_n`` by five
  ``ring_clk`` edges and two ``clk`` edges. The rule covers both with margin,
  whatever the ratio of the clocks. Closer resets can be taken as power-on by
  the top, which clears the credits while the receiver, which is not reset,
  holds none back, or by a slice, which clears its counters.
- After power-on the receiver may start returning credits in the first cycle
  after both resets have risen. Credit pulses pass five registers without
  reset at the east edge, one more than power-on takes to end after a reset
  pin rises, so no such pulse meets the clear.

The interface specification (Esztergom-VOQ interface, section Resets) gives
what is seen at the ports during and after each reset.

Clock gates (``voq_clock_gate`` around ``ICGx1``) sit at the roots of the large
register groups: the ingress FIFOs, the spine and gather stages, the slice
input registers, each bank's write and read registers, page staging and the
tracker table. Each slice also has a gate at its clock root, so that when the
slice is idle only the ring node, the input registers' gate and the enable
flops run. Every enable comes from a flop. Nothing at the slice pins
announces a beat a cycle ahead, so the gate of the slice input registers is
enabled by the ``in_valid`` pin itself, which the top drives from the
register beside the column's steer. The slice's root gate opens from the
registered ``in_valid`` and ``send`` and the slice's own busy flag, a cycle
before the logic behind it takes the beat or the strobe. The other enables
come from flops one cycle ahead. The gates' test enable is ``scan_en``, so
every gated clock pulses during shift.

Scan uses mux-D flops, with separate chains for each clock. The top has nine
chains. Chain k (``scan_in[k]`` to ``scan_out[k]``, k = 0 to 7) holds the
``clk`` chain of ``u_slice_k`` and then a share of the top's ``clk`` flops.
Chain 8 holds the ``ring_clk`` chains of ``u_slice_0`` to ``u_slice_7`` in
order, joined in the RTL, and then the top's ``ring_clk`` flops. Each slice has
two chains (``scan_in[0]`` for ``clk``, ``scan_in[1]`` for ``ring_clk``), and
each ends on a lockup latch inside the slice. The slices' scan inputs are
therefore the same in the RTL and the layout. The top's flops are stitched
after synthesis, with a lockup latch where a chain leaves one branch of the
top's tree for another. The slice's scan outputs leave their latch at the
falling edge, so their port budget gives the top a fifth of the period.

The reset synchronizer's test bypass is one kit cell (``AO22x1``), so that
synthesis cannot merge the reset pin into the mission-mode path, where the
case analysis on ``test_mode`` must cut it.

Cell counts
-----------

The specification estimates a slice at 24,000 cells and twelve macros,
placed eight times, and the top at 14,000 cells, about 206,000 cells and 96
macros in all. The routed layouts are larger, and the plan now takes their
counts as the sizes of both levels. Counts are of standard cells without
taps, fill and macros, and no logic was added or removed to come nearer the
estimate. The synthesized counts are those of the sign-off's size check,
which leaves out the memories and the slices.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesized
     - Routed layout
     - Run
   * - Slice
     - 24,000
     - 28,146
     - 35,184
     - slice-r7
   * - Top, without the slices
     - 14,000
     - 21,497
     - 44,480
     - top-r10
   * - Block, eight slices and the top
     - 206,000
     - 246,665
     - 325,952
     - slice-r7, top-r10

The routed block is 1.58 times the estimate. The sign-off's count over all
levels in run top-r10, 246,607 cells, is a count of the synthesized
netlists without their buffers and ties (8 x 28,140 + 21,487), so it leaves
out everything that placement, the clock trees and the repairs add.

The table sorts the layouts' cells by the instance names that the flow
gives the cells it adds: ``rebuffer`` and ``load_slew`` for the repairs'
repeaters, ``input`` and ``output`` for port buffers, ``hold``, ``clkbuf``
and ``macro_clock`` for the trees, and ``scan_lockup``. They were counted in
the DEF of each level rebuilt from the frozen RTL, whose totals equal those
of slice-r7 and top-r10.

.. list-table::
   :header-rows: 1

   * - Cells
     - Slice, slice-r7
     - Top, top-r10
   * - Synthesized cells that remain
     - 28,091
     - 21,406
   * - Repeaters of the repairs
     - 3,528
     - 12,778
   * - Port buffers
     - 670
     - 1,127
   * - Hold buffers
     - 1,342
     - 8,490
   * - Clock tree buffers
     - 1,006
     - 624
   * - Lockup latches
     - 279
     - 55
   * - Tie cells split by the flow
     - 268
     - 0
   * - Total
     - 35,184
     - 44,480

The causes are known:

- The slice's logic. INFLIGHT is 8, the lowest setting allowed, and the
  slice still synthesizes to 28,146 cells, because its size is set by the
  page staging and the per-queue counts rather than by the slot table (run
  record Slice cell count and INFLIGHT).
- Repeaters on the spine. The gather stages, the ingress broadcast and the
  slices' outputs run on point-to-point nets of 150 to 300 um, and the
  repairs put about two repeaters on each to meet the 320 ps slew limit of
  the slow corner (run records Repeaters on the spine's nets and Top
  routing). They are 29% of the top's cells.
- Hold buffers at the top. The top's tree delays its own registers by about
  200 ps to match the slices' insertion, and the 5% derates on that
  unshared part of the tree are paid for with hold buffers (run record Top
  clock tree). They are 19% of the top's cells.

Floorplan
---------

All coordinates are in um, measured from the lower-left corner of the die of the
level concerned. A macro or slice position is the lower-left corner of its
placed outline. Macro x positions lie on the 0.054 um site grid and macro y
positions on a 2.16 um grid (eight rows of 0.270 um). The memories' M4 pins
lie on a 0.048 um pitch from their origin and the M4 tracks start at 0.012 um,
so at the plan's y of 1.08 um every pin fell between two tracks, and on the
2.16 um grid each pin is on a track (run record Slice outline after the first
placement). Slice origins in the top lie on a 0.432 um grid, a common multiple
of the site and the M5 track pitch.

Macro sizes
~~~~~~~~~~~

The sizes come from the kit's LEF files. Every signal pin of every macro is on
the macro's left edge (x = 0 in its own frame) on M4, and the clock and enable
pins are at the top of that edge.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (w x h)
     - Area
     - Per slice
     - Area per slice
   * - ``fakeram_256x128``
     - 16.72 x 84.00
     - 1,404.48
     - 8
     - 11,235.84
   * - ``fakeram7_64x256``
     - 33.25 x 46.80
     - 1,556.10
     - 1
     - 1,556.10
   * - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 351.12
     - 1
     - 351.12
   * - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 280.90
     - 2
     - 561.79
   * - Total
     -
     -
     - 12
     - 13,704.85

Slice outline
~~~~~~~~~~~~~

The plan's outline (201.96 x 164.16 um) rested on an estimate of 3,600 um² of
standard cells for 24,000 cells. The first placement, run slice-p1, measured
far more. Synthesis gave 33,447 cells, and placement 37,201 cells and 4,729
taps in a design area of 20,546 um² (the placer reported 63.7% utilization),
so we size the slice from that area (run record Slice outline after the first
placement).

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um²)
   * - Macros
     - 13,704.85
   * - Standard cells, 37,201 placed in slice-p1 (0.180 um² a cell)
     - 6,703
   * - Taps, 4,729 of 0.108 x 0.270
     - 138
   * - Sum, the placer's design area in slice-p1
     - 20,546
   * - Core, 199.80 x 190.08
     - 37,978
   * - Utilization
     - 54.1%

The slice die is 201.96 x 192.24 um and the core is inset by 1.08 um on every
side (core 199.80 x 190.08 um, 704 rows). We kept the plan's width and every
macro x position and raised the height in steps of 2.16 um (eight rows). A
step adds 431.57 um² of core and moves utilization by about 0.6 points. At
12 steps the slice came to 54.7% and at 13 steps (28.08 um) to 54.1%, so the
height is 164.16 + 28.08 = 192.24 um. Run slice-p5, on a later netlist, placed
at 53.8%. The bank band stays on the south edge, and the middle band, the logic
band and the pin edge move up with the height. The top takes the slice height
from the slice's settings, so its rows, strip and straps follow a change.

The placed slice must come to 54% ± 3 points (cells, taps and macros over the
core). Utilization after the clock tree and routing, which add buffers, is not
yet recorded.

Slice placement
~~~~~~~~~~~~~~~

The slice is drawn in its own frame (orientation R0). Every signal pin is on
the north edge, which faces the spine. The page banks stand along the south
edge, the descriptor, link and pointer macros in a middle band, and the logic
fills the band under the pin edge. No macro is rotated by 90 degrees, so every
macro pin stays on a vertical edge on M4, and each macro is mirrored (MY) where
its pins must face east. The positions below are those of slice-r4.

.. list-table::
   :header-rows: 1

   * - Macro
     - Master
     - x
     - y
     - Orientation
     - Pin edge faces
   * - bank 0, bits 127:0 (``u_ram_low``)
     - ``fakeram_256x128``
     - 3.240
     - 2.16
     - MY
     - east, channel of bank 0
   * - bank 0, bits 255:128 (``u_ram_high``)
     - ``fakeram_256x128``
     - 31.968
     - 2.16
     - R0
     - west, channel of bank 0
   * - bank 1, low
     - ``fakeram_256x128``
     - 52.920
     - 2.16
     - MY
     - east, channel of bank 1
   * - bank 1, high
     - ``fakeram_256x128``
     - 81.648
     - 2.16
     - R0
     - west, channel of bank 1
   * - bank 2, low
     - ``fakeram_256x128``
     - 102.600
     - 2.16
     - MY
     - east, channel of bank 2
   * - bank 2, high
     - ``fakeram_256x128``
     - 131.328
     - 2.16
     - R0
     - west, channel of bank 2
   * - bank 3, low
     - ``fakeram_256x128``
     - 152.280
     - 2.16
     - MY
     - east, channel of bank 3
   * - bank 3, high
     - ``fakeram_256x128``
     - 181.008
     - 2.16
     - R0
     - west, channel of bank 3
   * - packet descriptors
     - ``fakeram7_64x256``
     - 3.240
     - 118.80
     - MY
     - east, deferred-enqueue tracker
   * - tail table
     - ``fakeregfile_128x64``
     - 80.352
     - 131.76
     - MY
     - east, pointer channel
   * - head table
     - ``fakeregfile_128x64``
     - 104.706
     - 131.76
     - R0
     - west, pointer channel
   * - page links
     - ``fakeram7_256x32``
     - 150.120
     - 123.12
     - R0
     - west, page reader

The bands are as follows:

- Bank band, y 2.16 to 86.16. The two macros of a bank face each other across a
  12.0 um channel (x 19.96 to 31.97 for bank 0, and 49.68 um further east for
  each next bank). The bank's clock pins sit at the north end of the channel,
  nearest the clock root. The 4.23 um strips between pairs and the strips at
  the core's west (2.16 um) and east (3.15 um) edges are hard placement
  blockages, and their row pieces, narrower than 8 um, are dropped, so no
  cell is stranded there without a tap.
- Each bank channel is a soft placement blockage. The memories' read data pins
  fill the lower 37 um of each macro's edge, and without the blockages the
  placer gathered the read select of all four banks at the foot of one
  channel, where global routing overflowed by 617 tracks (slice-g1). With them
  the select stands above the banks, the read data rises in the channels and
  crosses the banks on M6, and the overflow fell to 13 tracks (slice-g2, run
  record Slice routing). The legalizer can still put single cells into a
  channel.
- Passage, y 86.16 to 118.80. A placement and routing band, 32.64 um tall
  since the outline grew, that joins the four bank channels to the middle band
  and holds the banks' read select.
- Middle band, y 118.80 to 166.14. From west to east: the descriptor macro with
  the deferred-enqueue tracker to its east (x 36.49 to 80.35), the tail table,
  a 16.0 um pointer channel (x 88.71 to 104.71) that holds the tail forward and
  the table write stage, the head table, the dequeue scheduler and page reader
  (x 113.07 to 150.12), the link macro, and logic east of it. The macros hang
  from the bottom of the logic band on the 2.16 um grid, so their tops lie
  0.54 um (descriptor), 0.78 um (pointer tables) and 1.02 um (links) below it,
  and their clock and enable pins face the logic band.
- The tail-forward cells (the registers ``u_pointers.s4_*`` and
  ``u_pointers.s5_*`` and the logic that feeds them) are kept in the pointer
  channel by an inclusive placement region (x 89.79 to 103.63, y 131.76 to
  166.14, the channel less the macros' halos), so they lie within 20 um of the
  pins of both tables.
- The tables stand 0.108 um west of the plan's x of 80.460 and 104.814. Their
  M4 pins are 0.144 um apart, and at the plan's x an M5 track crossed every pin
  of the tail table, so the router put its vias inside the pins and left 330
  violations (slice-r1). At x 80.352 no M5 track crosses a pin of either table
  (run record Slice routing).
- Logic band, y 166.14 to 191.16 (25.02 um), under the pin edge. Input
  registers sit under the ``in_*`` pins, the page writer's staging in the west
  half, the ring node, the clock root and the slice's root clock gate at the
  centre, and the output registers under the ``out_*`` pins.
- The placer leaves some port registers far inside, pulled by their other end
  (the output registers by the banks' read data). Before the tree is built,
  every port register more than 20 um from its pin is moved to the pin with the
  buffers between them, and the gate that ``in_valid`` enables goes with its
  register (80 ports in slice-r4, run record Slice clock tree and memory
  clocks). Every output that has no buffer of its own gets a ``BUFx4`` at its
  pin.

Every macro has a placement halo of 1.08 um. The slice routes on M2 to M6, and
signals cross the macros on M5 and M6. The cells take about 28% of the core
area left by the macros (6,841 of 24,273 um² at slice-p1's cell area), so the
utilization figure is set by the macros, and routing rather than placement
decides whether the slice closes. Global placement aims at a density of 0.62.

Slice pins
~~~~~~~~~~

All 680 signal pins of the slice are on its north edge (y = 192.24) on M5, one
pin every fourth track (0.192 um). Groups run west to east, and the x positions
are pin centres in the routed slice's abstract:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - x from
     - x to
   * - ``in_*``
     - 281
     - 10.092
     - 63.852
   * - ``clk``, ``ring_clk``, resets, ``scan_*``, ``ret_*``, ``ready``,
       ``in_hold``, ``req_*``, ``send[1:0]``, ``ring_*``
     - 118
     - 89.772
     - 112.236
   * - ``out_*``
     - 281
     - 138.252
     - 192.012

The groups start at x 10.080, 89.760 and 138.240, and each pin centre lies on
the M5 track 0.012 um east of its nominal position. The centre group holds the
clock, reset and scan pins (9), the ring (86), the admission returns and
``ready`` (9), ``in_hold`` (1), the requests (11) and ``send`` (2). ``clk`` is
at x 101.100 (nominal 101.088), with 59 pins of the group to its west and 58
to its east, so the group stays centred on the edge. The pins use 130 um of
the 202 um edge. The supply pins are the slice's M6 straps (section Power
grid).

Top outline
~~~~~~~~~~~

The top is sized from the slice. Its figures are those of run top-r3 and of
the top's flow settings as they stand. The top die is 847.80 x 483.84 um, with
the core inset by 1.08 um. Slices stand in two rows of four. Slice
``u_slice_s`` is in column ``s % 4`` and in the south row for s = 0 to 3, the
north row for s = 4 to 7. The south row is placed R0 and the north row MX, so
every slice's pin edge faces the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - x
     - y
     - Size or note
   * - Column 0, 1, 2, 3 slices
     - 2.16, 216.00, 429.84, 643.68
     -
     - 201.96 x 192.24 each, pitch 213.84
   * - South row (``u_slice_0`` to ``u_slice_3``), R0
     -
     - 2.16
     - pin edge at y 194.40
   * - Spine
     - 1.08 to 846.72
     - 194.40 to 250.56
     - 56.16 um tall, the only rows of the top (206, y 194.67 to 250.29)
   * - North row (``u_slice_4`` to ``u_slice_7``), MX
     -
     - 250.56
     - pin edge at y 250.56, top at 442.80
   * - Channels between slices in a row
     - 204.12, 417.96, 631.80 (west side)
     -
     - 11.88 um wide, hard placement blockages, routing only
   * - Reserved strip for revision B
     - full width
     - 444.96 to 483.84
     - 38.88 um, 8.04% of the height
   * - Revision B die
     -
     -
     - 847.80 x 444.96

The width is four slices, three channels and two margins of 2.16 um
(4 x 201.96 + 3 x 11.88 + 2 x 2.16 = 847.80). The channel is 11.88 um rather
than 12 so that every slice origin stays on a common 0.432 um grid of sites and
M5 tracks, and no channel can exceed the 12 um limit after snapping. The
height is the south margin, two slices, the spine, a 2.16 um margin and the
strip (2.16 + 2 x 192.24 + 56.16 + 2.16 + 38.88 = 483.84). The strip is the
least multiple of 2.16 um that is at least 8% of the whole height. Over a base
of 444.96 um it must be at least 0.08 x 444.96 / 0.92 = 38.69 um, and 18 steps
give 38.88 um (run record Slice outline after the first placement).

The floorplan makes rows over the whole core, and all but the spine's are
removed. The spine's first and last rows go too, because their outer rails lay
on the slices' edges and touched the slices' corners where they crossed the
channels (24 shorts on M1 and M2 in top-r1, run record Top routing). Every rail
of the spine therefore lies a row inside it.

The spine holds, from west to east: the two ``voq_ingress`` units with their
input registers within 40 um of the west pins, ``voq_admit`` beside both skid
FIFOs, the ingress broadcast registers at the west end and at x 423.90 (every
two columns), one ``voq_steer`` with its output register under each slice,
one ``voq_gather`` stage under each column, and ``voq_port_arb`` with the
egress registers beside the east pins. The reset synchronizers, the top ring
node and the clock root sit at the spine's centre above the channel between
columns 1 and 2. The south half of the spine serves the south row and the
north half the north row.

The channel between columns 1 and 2 of the south row (x 417.96 to 429.84)
carries the clocks, resets, ring and test nets from the south pins to the
spine. The M6 to M8 via stacks of the supply are split into single stacks every
0.512 um there and everywhere else, which leaves seven M7 tracks in eight to
these nets. As one array, each stack was an M7 bar across every vertical
track, and global routing overflowed by 88 tracks (top-g1, none in top-g3,
run record Top routing). No channel holds a top cell, so the other channels
carry only wires and supply straps. The 86 ring port nets climb the channel
for 195 um with no row for a repeater, so they route at double spacing: side
by side at single spacing, one of them reached 53 fF, 44 fF of it coupling,
and a slew of 392 ps at the slow corner against the 320 ps limit (top-r12,
run record Whole sign-off).

The strip holds no row, standard cell, signal pin or signal wire in the base,
and is a placement blockage. The top's supply straps (M5, M6, M8 and the M9
supply pins) run through it as over the rest of the die (top-r3).

Top pins
~~~~~~~~

Positions are pin centres as placed in top-r3.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
     - Spacing
     - Span
     - Position
   * - West
     - ``ing0_*``
     - M4
     - 285
     - 0.144 (3 tracks)
     - 40.90
     - y 202.044 to 242.940
   * - West
     - ``ing1_*``
     - M6
     - 285
     - 0.128 (2 tracks)
     - 36.35
     - y 204.304 to 240.656
   * - East
     - ``egr0_*``
     - M4
     - 285
     - 0.144
     - 40.90
     - y 202.044 to 242.940
   * - East
     - ``egr1_*``
     - M6
     - 285
     - 0.128
     - 36.35
     - y 204.304 to 240.656
   * - South
     - ``ring_in_*``, ``ring_out_*``
     - M5
     - 86
     - 0.096 (2 tracks)
     - 8.16
     - x 419.820 to 427.980
   * - South
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - M7
     - 24
     - 0.192 (3 tracks)
     - 4.42
     - x 421.712 to 426.128
   * - North
     - none
     -
     - 0
     -
     -
     -

Every group is centred, on the spine's centre line (y 222.48) on the west and
east edges, and on the centre of the channel (x 423.90) on the south edge. Pin
centres snap to the nearest track of their layer, which moves the M4 groups
0.012 um and the M7 group 0.020 um from their nominal positions. The spine is
56.16 um tall and holds 1,170 M4 and 877 M6 tracks, so the densest group uses
a third of the tracks of its layer. The south groups fit inside the 11.88 um
channel, which has 247 M5 and 185 M7 tracks. Within a west or east group the
order from south to north is valid, ready or credit, sop, eop, queue, bytes,
then data bit 0 to 255. ``clk`` (x 423.824) and ``ring_clk`` (x 424.016) take
the middle of the M7 group. The base places every pin outside the strip, so
revision B keeps all of them in place.

The spine carries about 1,230 horizontal wires at its busiest point (two
ingress broadcasts of about 283 bits, two gather buses of about 282 bits, and
control), which is 60% of its M4 and M6 tracks. Vertical connections to the
slice pins use M5 and M7, and the top routes on M2 to M7.

Port budgets
------------

Every slice port is registered at the slice edge, and the register sits within
20 um of its pin. The slice's side of a port path is therefore one wire and at
most one buffer before a flop's setup, or a flop's clock-to-output and one wire
to the pin, about 100 to 150 ps at SS. The top's side holds a gather merge, or
a register's clock-to-output, and up to about 110 um of wire between a top
register and the pin (the spine is 56 um tall, and a slice's pin group spans
54 um). We give the slice 30% of the period on every port and the top 70%.

The ``in_*`` pins are driven from the register beside each column's steer.
The spine's broadcast registers stand only at the west end and at x 423.90,
so column 3's pins are 230 to 284 um from the nearest of them, well beyond
the 110 um that the top's share assumes. ``in_valid`` also enables the gate of
the slice input registers, whose clock arrives early by the insertion below
it, so the gate is placed beside the ``in_valid`` pin.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Clock
     - Slice share
     - Input or output delay in the slice's constraints
   * - ``in_*``, ``send``, ``rst_n``
     - ``clk``
     - 300 ps
     - input 700 ps
   * - ``out_*``, ``ret_*``, ``ready``, ``in_hold``, ``req_*``
     - ``clk``
     - 300 ps
     - output 700 ps
   * - ``ring_in_*``, ``ring_rst_n``
     - ``ring_clk``
     - 1.2 ns
     - input 2.8 ns
   * - ``ring_out_*``
     - ``ring_clk``
     - 1.2 ns
     - output 2.8 ns
   * - ``scan_in``, ``scan_out``, ``scan_en`` (shift)
     - both
     - 3 ns
     - 7 ns

Minimum delays are zero on every slice port, and hold across the boundary is
checked on the flat design. The 30 ps setup uncertainty applies inside each
share.

In the top, every path is flop to flop within one column (213.84 um) or one
two-column hop of the spine. The input and output registers of the top sit
within 40 um of their pins, which leaves 470 ps of the ingress budget
(500 ps input delay and 30 ps uncertainty) and 570 ps of the egress and credit
budgets for the pin-to-register wire.

Clock tree
----------

``clk`` enters at its south pin in the channel between columns 1 and 2 and
runs up the channel on M7 to a root buffer in the spine's bottom rows. The
top's tree drives the spine registers, the top's clock gates and the eight
slices' ``clk`` pins, which are sinks of the tree like the registers. Each
slice has its own tree from its ``clk`` pin at the centre of its pin edge,
through the slice's root gate and the group gates below it. Both levels build
their trees from strong buffers of the lowest threshold (``BUFx12f`` to
``BUFx4f``), estimated on M5, with a skew limit of 40 ps. ``ring_clk`` takes
the same channel to a tree of its own.

.. list-table::
   :header-rows: 1

   * - Figure, SS corner
     - ``clk`` target
     - ``clk`` measured
     - ``ring_clk`` target
     - ``ring_clk`` measured
   * - Insertion inside a slice, pin to register
     - about 250 ps
     - 237.8 to 264.2, mean 251.9 (slice-r4)
     - 400 ps at most
     - 56.3 to 58.8 (slice-r4)
   * - Skew inside a slice
     - 30 ps
     - 26.4 (slice-r4)
     - 100 ps
     - 2.5 (slice-r4)
   * - Insertion from the top pin to a top register
     - about 460 ps
     - 441.4 to 482.8, mean 457.4 (top-r3)
     - 800 ps at most
     - 286.4 to 302.2 (top-r3)
   * - Skew between the two registers of a port path across a slice edge
     - 40 ps
     - slice offsets -25 to -1 (top-r3, from the slice views)
     - 100 ps
     - slice offsets -3.8 to +4.0 (top-r3, from the slice views)

Latencies are midway between the early and late arrival, on the extracted
routed layout, one corner a session. At the fast corner the slice's ``clk``
insertion is 141.0 to 156.5 ps (slice-r4) and the top's 283.0 to 314.0 ps
(top-r3). The shift mode uses the same trees.

The slice's insertion is about 50 ps above the plan's 200 ps. The root gate
and the group gates take about 90 ps of it, and the lowest-threshold buffers
already took 45 ps off a tree of low-threshold ones (run record Slice clock
tree and memory clocks). The top's tree delays its own registers to match each
slice's insertion, which it reads from the clock tree paths of the slice's
timing view, so the slice's delay becomes levels in every branch of the top's
tree (17 levels and 512 buffers for ``clk`` in top-r3). The top's insertion
therefore comes to about 460 ps, above the plan's 450 ps. Hanging the slices
on taps of a buffered trunk kept that delay out of the register-to-register
checks, but the outer slices came 84 ps late at the fast corner (top-c6, run
record Top clock tree).

The port skew above is the slice's pin arrival plus the view's insertion, less
the mean of the top's registers. In top-r3 the view's insertion, the mean of
its early and late clock tree paths at 20 ps of clock slew, was 201.7 ps at the
slow corner and 128.0 ps at the fast one. The slice's registers see 251.9 ps
and 149.3 ps on average (slice-r4). The port skew therefore rests on the
views and has not been checked on the flat design.

The memories' clock pins are not balanced with the registers. They are taken
off the slice's tree before it is built and hung on it afterwards, each
through two ``BUFx12f`` buffers, one beside the driver of a buffered net of
the register tree and one halfway from there to the memory. Gate outputs are
never taps. The net is chosen so that the memory's clock arrives 50 ps before
the mean of the registers on its branch at the slow corner, with the delay
from tap to memory fitted over all memories in up to four rounds. The 50 ps
hold check on each macro input is then met by that offset and the flop's
clock-to-output, without rows of hold buffers. Setup into the macros loses
the same time, and the paths from the registers to the macro pins are short.
The read path gains it. One buffer per memory fed straight from the best tree
net loaded the root gate's net and took 6,001 hold buffers (slice-c1). In
slice-r4 the memories are clocked 50 to 76 ps ahead of the register mean at
the slow corner and 25 to 38 ps ahead at the fast one, and 7 of the slice's
1,143 hold buffers sit on paths into macro inputs (run record Slice clock tree
and memory clocks). These offsets are estimates, because the memories have
typical-only timing models. The taps are chosen on placement estimates, which
price the memory wires higher than extraction does, so the memories come
somewhat earlier than the 50 ps aimed at.

Clock gates sit near the root of their groups. Their clock arrives early by
the insertion below them, so their enables must settle early, and each enable
comes straight from a flop. In top-r3 the top's 20 gates see the clock 80 to
130 ps ahead of their registers, and the worst enable has 223.3 ps of setup
slack at the slow corner.

Power grid
----------

The static drop is at most 2% per rail for the block, shared out because the
drops of the two levels add. Each slice may drop 0.8% from its M6 supply pins
to its cells and macros, and the top 1.2% from the bumps to the slices' M6 pins
and the top's cells. The top's share is the larger one because its mesh
carries the current of all eight slices and the spine.

.. list-table::
   :header-rows: 1

   * - Level
     - Layers
     - Use
   * - Slice
     - M1, M2
     - rails along the cell rows, 0.018 um wide
   * - Slice
     - M5
     - vertical straps, 0.12 um wide and 0.072 um apart, a VDD and VSS pair
       every 5.4 um, which also take down the macros' M4 supply pins (halo
       1.08 um)
   * - Slice
     - M6
     - horizontal straps, 0.288 um wide and 0.096 um apart, a pair every
       5.4 um, which are the slice's supply pins: 35 pairs across the core
       width, the lowest with its lower edges at y 3.636 (VSS) and 4.020
       (VDD)
   * - Top
     - M1, M2
     - rails along the spine's rows
   * - Top
     - M5
     - vertical straps as in the slice but a pair every 2.7 um, outside the
       slices
   * - Top
     - M6
     - straps as in the slice, outside the slices, in the phase of the
       slices' M6 pins
   * - Top
     - M7
     - over the slices, vertical straps 0.032 um wide, one of each net every
       1.024 um, with vias to every slice M6 pin and M8 strap of their net;
       elsewhere via stacks from M8 down to the top's M6 straps, split into
       single stacks every 0.512 um, with square V6 cuts so that each M7
       landing is 54 nm tall
   * - Top
     - M8
     - horizontal straps, 1.8 um wide, VDD and VSS in turn every 5.4 um,
       each over the slices' M6 pins of its own net (VDD centred at
       y 11.88 + 10.8k and VSS at y 17.28 + 10.8k in top-r3)
   * - Top
     - M9
     - vertical straps, 1.8 um wide, four under each bump column at
       x = 25 + 50k, 4.0 um apart and VDD and VSS in turn (VDD centred at
       x - 6 and x + 2, VSS at x - 2 and x + 6), over the whole height,
       which are the top's supply pins

The slices' M6 pins repeat every 5.4 um, and the mirrored north row has them
the other way round, so the pins of one net in the two rows lie at most 1.08 um
apart, about a common centre. An M8 strap of each net every 10.8 um on that
centre lies over a pin of its net under every slice. The flow measures the
centres from the placed slices, so the straps follow a change of slice height.
At the plan's 25 um pitch the M8 straps met the slices' pins only by chance
(under 100 via stacks in top-p2, 640 at 10.8 um in top-p3, run record Top
placement with the slice abstracts). An M8 strap meets only every second M6
pin of its net, because a slice's VDD and VSS pins stand in pairs 0.384 um
apart. With stacks only there, the slice's own M5 carried half of its current
between pins, and the slice, fed where the stacks land, dropped 0.89% against
its 0.8% (run record Slice power feed). The M7 straps over the slices take
M8's current down to every pin of their net, on the tracks that the stacks
took before, so a vertical signal wire still finds seven tracks in eight.

The supply is fed on M9 at the bumps. Each rail's bumps lie on a 50 um grid,
and both rails share the columns at x = 25, 75, ..., 825, with VDD rows at
y = 25, 75, ..., 425 and VSS rows at y = 50, 100, ..., 400. Each pad is
16 um square and covers the four M9 straps of its column, of which it joins
the two of its own net. Sharing the columns brings each rail within 25 um of
both ends of the spine, where the ingress and egress logic draws three times
the block's mean power density. With the VSS columns between the VDD ones,
as first planned, the last VSS column stood 50 um from the west end and VSS
dropped 1.28% against 0.79% on VDD (run record Top power grid). No bump lies
in the revision B strip, so the bump pattern is the same for both revisions.
The flow places no bumps or pads.

Both levels' drops are measured as the specification shares them. The top's
analysis feeds each rail at its bumps, as points every 2 um along each M9
strap of its net under each pad (``signoff/voq_top.bumps.toml``, written
from the flow's bump settings), and draws each slice's measured full-load
power into its M6 pins. The slice's analysis feeds its M6 pins only where
the routed top's via stacks land on them, one point for the stacks on each
5.4 um of a reached strap, taken from the slice with the fewest stacks
(``signoff/voq_slice.feed.toml``, ``make slice-feed``), and an own check
fails when these points differ from those of the current routed top. The
platform gives M8 and M9 no resistance, so the flow's own drop analysis stops
short of the top's mesh, and the project's own check and the sign-off take
the kit's resistance of M7 for both.

The macro power used in the static analysis is 3 mW for each page-bank macro
and 1.5 mW for every other macro, 30 mW a slice and 240 mW for the block. The
standard-cell power comes from the sustained workload's activity.

Egress receiver buffer
----------------------

The receiver returns its whole buffer as credit pulses after power-on, so it
never overflows whatever its size. Its size sets the egress rate instead. A
credit taken by the arbiter in cycle t is for a beat that is at the pins in
cycle t + L_issue. A receiver that passes the beat on at once pulses
``egrN_credit`` T_rx cycles later, and the arbiter can take that credit again
L_credit cycles after the pulse. A credit therefore returns after
L_issue + T_rx + L_credit cycles. To send a beat every cycle, that many
credits must be in the loop:

    B_min = L_issue + L_credit + T_rx

where B_min is in beats and T_rx is the receiver's own credit return time.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
     - Value (cycles)
   * - L_issue
     - credit taken to beat valid on ``egrN_*``
     - 8
   * - L_credit
     - ``egrN_credit`` high at the pin to the first cycle in which that
       credit can be taken
     - 6

RTL freeze
----------

The RTL is frozen at commit 2f55633. From there on an RTL change needs a
reason from a report, a review finding or a failing test, recorded in the
run records, and the bench's coverage (90% of lines and branches) is part of
the test command.

Release 1.1 changed the RTL once, for power. The slice's power report of
slice-r7 gave 0.98 mW a slice to four 256-bit vectors that change a bit at a
time and took the clock every cycle: the queues' available and non-empty
flags, the count-valid flags and the free-page bitmaps. Each group of
sixteen bits now has its own clock gate, enabled by a write that names the
group or by reset (run record Slice vector clock gates).

After release 1.1 the top's RTL changed for two failing tests at the ports.
Each egress scheduler now gives up a packet that has not started on a slice
that the other port claims, and the top ring node keeps its snapshot through
a ring reset alone (run record Egress schedulers and the top ring node).

Revision B
----------

The egress traffic manager takes the north 8% of the height in the next
stepping, and both revisions ship. Revision B is a stage on the routed base
(``make rev-b``). It reads the base's final database and writes its own
results in ``build/rev_b/results`` under the base's file names. The base's RTL
and scripts are not changed by it, so the base still builds as before.

The stage does the following:

- It moves the die's north edge from y = 483.84 down to y = 444.96 (die
  847.80 x 444.96 um) and the core's from 482.76 to 443.88, and makes the
  routing tracks again for the new outline.
- It removes the rows, blockages, fill and routing obstructions in the strip,
  moves any top cell out of it into the highest row, and reroutes every net
  that had wire in it. The base keeps the strip free of rows, cells, fill,
  signal pins and signal wires, so in practice only the strip's placement
  blockage goes.
- It removes the whole supply grid with its pins and lays it again with the
  top's grid script on the new outline. The straps are placed from the core's
  south-west corner and from the slices' pins, so below the strip they stay
  where they were, and the bumps meet the same M9 straps. Only the M6 pair
  over the 2.16 um margin above the north row falls outside the new core and
  goes.
- It extracts the routed design and repairs setup or hold only if a corner
  fails, by sizing and buffering alone. The flow's own final step and GDS
  merge then write the results.

The slices, their placement and every pin on the west, east and south edges
stay exactly where they are, and the top netlist changes only by buffering
and sizing. The sign-off configuration ``signoff/voq_top_rev_b.toml`` includes
the same locked limits as the base and otherwise mirrors
``signoff/voq_top.toml``. Its frozen table compares the result with the base's
routed DEF and keeps the logic, the pins and their order. The outline is not
kept, because the north edge moves. The die area has a goal of its own,
377,300 um² at most (847.80 x 444.96 = 377,237 um²). ``make check-own-rev-b``
runs the project's own checks on the revision. Its floorplan check compares
the outline, the slices and every signal pin with the base. Both revisions
hand over GDS, LEF, Liberty, netlist, SPEF, SDC and pin placements.
