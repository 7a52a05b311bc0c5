Protocol models
===============

We check the slice's queue protocol and its pointer pipeline with two Murphi
models before the slice RTL is written. Both are explicit-state models at the
smallest size at which requests collide. ``make -f model/model.mk model``
builds them with Rumur, compiles the verifier with ``cc -O2 -mcx16``, runs each
with a five-minute limit on four threads, and then runs every seeded bug
described below, each of which must end in an error trace. The target fails if
a model finds an error or does not finish. It needs the Debian package
``rumur`` and is not part of CI. Idle fields are undefined in every state, so
states that differ only in stale values are merged.

Queue model
-----------

``model/voq_queue.m`` follows one slice as a set of units that exchange
messages: admission at the top, the ingress spine, the page writer, the
deferred-enqueue tracker, the pointer manager, the scheduler and reader, and
the registered return path of slots and pages. A message that the receiving
unit does not expect in its state (a page beat without a start beat, a start
beat inside a packet, a landing for a slot that does not own the page, a free
of a page not held, a return beyond the slot or page total) is an error.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Page slots
     - 4, two banks of two
   * - Queues
     - 2
   * - Tracker slots (INFLIGHT)
     - 2
   * - Packet length
     - 1 or 2 pages
   * - Queue page limit, free-page reserve
     - 2 pages, 1 page
   * - Spine depth
     - 2 messages

Admission charges a slot and the packet's pages at launch. At the start beat
the slice charges the pages to the queue and drops the packet when the queue
page limit or the reserve is exceeded, returning its slot and pages at once.
The writer places each page in any bank with a free slot and queues the link
word of the previous page. Pages and link words land in any order. The tracker
enqueues a packet once all of it has landed and every older packet of its
queue has been enqueued. The reader reads each page's rows and its link word
in either order and frees the page.

The model checks:

- every slot and page is either free at the top, on the return path, charged
  to a packet on the spine or held in the slice, and each page has at most one
  owner (a double free or double return is an error);
- the pages charged to each queue equal the pages linked into it plus those of
  its packets still landing and the page the reader has not yet freed;
- no queue exceeds its page limit;
- packets leave each queue in arrival order, and every page read out carries
  the packet and page index that were written into it;
- from every state, all started packets can be enqueued and read out
  (a liveness property, and Rumur's deadlock check).

The model leaves out beat timing, bank conflicts with the reader, the staging
buffer, the descriptor SRAM and the two egress ports. The pointer manager's
updates are atomic here, and the pointer model covers their timing.

Pointer model
-------------

``model/voq_pointer.m`` steps the pointer manager and the reader one clock
cycle per rule. The inputs of each cycle (a start beat, a slot seeing its
last page land, a scheduler select, and the reader's row and link progress)
are chosen freely, so every relative timing is covered, including reader
stalls for credits. The tables are the tail and head tables as one-read
one-write register files that return the old word on a same-cycle read and
write, the link words, the non-empty bits and the per-queue packet counts.
The head table has one write port for both queues.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Queues
     - 2 (symmetric)
   * - Pages
     - 3
   * - Tracker slots
     - 2
   * - Packet length
     - 1 or 2 pages

The enqueue takes the planned cycles: the tracker sees the slot complete
(cycle 1), selects it and reads the tail table (cycle 2), applies the tail
forward and the new count (cycle 3), writes the tables and the non-empty bit
(cycle 4), and the scheduler can select the queue in cycle 5. A dequeue
selects a non-empty queue and reads the head table. The next cycle brings the
head data, and the pointer manager decides emptiness. The reader then reads
the packet's pages, prefetching each page's link word, and at the end of the
packet writes the next head unless the queue was left empty.

The model checks that every packet is counted exactly once, that a selectable
queue has its oldest packet at the head, that a queue holding packets is
selectable or being served, arrival order and page contents at the reader,
that a packet not delayed by another enqueue is selectable in cycle 5 after
its last page, and, as liveness, that the tracker and reader can always drain.

The model leaves out the link macro's alternating schedule (the link is read
and written in any cycle, and the free choice of prefetch cycle covers the
schedule's delay), the page writer's own link writes (done at the start beat),
the page counts and limit, the ring, and the request and strobe interface.

Runs
----

Run on 2026-12-19 at 23:06 UTC with ``make -f model/model.mk model``,
Rumur v2025.02.02, gcc 12.4, four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - voq_queue
     - 2,625,638
     - 9,482,325
     - 40 s
     - no error
   * - voq_pointer
     - 341,010
     - 4,124,216
     - 116 s
     - no error

Most of the pointer model's time goes to the liveness proof, which runs after
the 22 s search. Its liveness target is an idle tracker and reader, not empty
queues, because the two invariants on selectable queues already guarantee that
a queued packet can be dequeued.

Findings and decisions
----------------------

Each design rule below is a constant in its model. Setting it false seeds the
bug, and ``make model`` checks that each seeded run fails. The traces are
written out as bench cases in ``tests/cases/model_*.txt``.

.. list-table::
   :header-rows: 1

   * - Constant
     - Failing case with the rule off
     - Rule the specification carries
   * - ``ORDERED_ENQUEUE``
     - two packets of one queue both land, the younger is enqueued first and
       leaves first
     - a complete packet is enqueued only when no older packet of its queue
       (by start beat order at the slice) is still in the tracker
   * - ``LIMIT_COUNTS_LANDING``
     - a one-page packet still landing and a two-page packet to the same queue
       both pass a limit of 2
     - the limit compares the queue's charged pages, including packets still
       landing, plus the new packet's pages
   * - ``LINKS_BEFORE_ENQUEUE``
     - every page of a packet has landed while the link word between its pages
       waits for a write slot, and the packet is enqueued with a broken chain
     - a packet is complete only when all its pages have landed and all link
       words between its pages have been written
   * - ``FREE_AFTER_LINK_READ``
     - the reader frees a page after its rows and then reads its link word,
       which the writer may already have rewritten
     - the reader frees a page only after both its last row and its link word
       have been read
   * - ``TAIL_FORWARD``
     - the second of two enqueues to one queue two cycles apart reads the tail
       table in the cycle the first writes it and gets the old word
     - the tail written in cycle 4 is forwarded to the enqueue in cycle 3 of
       the same queue, with the queue compare made in cycle 2 and registered
   * - ``SAME_QUEUE_GAP``
     - two packets of one queue complete one cycle apart (out-of-order
       landing), are selected in consecutive cycles, and the second misses
       the first's tail
     - the tracker does not select a packet of the queue whose enqueue it
       selected in the previous cycle, so two enqueues to one queue are at
       least two cycles apart
   * - ``SUCCESSOR_FORWARD``
     - a dequeue of a one-packet queue meets an enqueue of that queue in
       cycle 3; both read count 1, the dequeue empties the queue, the enqueue
       links behind it, and the packet is lost
     - when the count is 1 in the head data cycle and an enqueue of the same
       queue is in cycle 3, its first page and length are forwarded to the
       reader, the queue stays non-empty and the reader writes them to the
       head table; an enqueue still in cycle 2 then finds the count at zero
       and writes the head itself
   * - ``LATE_PREFETCH``
     - the reader reads the link word of a one-page packet in the head data
       cycle, in which the next packet's cycle 4 writes that word, and sets
       the head from the old word
     - the reader reads the first page's link word no earlier than the cycle
       after the head data arrives
   * - ``ENQUEUE_HEAD_FIRST``
     - a dequeue head write and an enqueue into another, empty queue meet on
       the head table's write port; with the dequeue first the packet is
       selectable only in cycle 6
     - an enqueue into an empty queue and a dequeue head write in the same
       cycle: the enqueue writes the head table and the non-empty bit, the
       dequeue waits one cycle and its queue stays unselectable until it has
       written

We also checked a second way of ordering the counts, set by
``COUNT_AT_SELECT``: the dequeue is counted in the scheduler's select cycle,
ahead of an enqueue in cycle 3 of the same cycle. With it, and with the
prefetch allowed in the head data cycle, the model finds no error (310,089
states, 108 s, same date). The successor forward and the late prefetch are
then not needed, because an enqueue in cycle 3 already sees the queue empty
and writes the head. The default keeps the count in the head data cycle with
the forward, as planned.
