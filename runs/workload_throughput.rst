Workload throughput
===================

The first integrated bench run of the sustained workload measured 492.8 Gb/s
in and 492.5 Gb/s out, against 512. Both ingress streams were held off in
mid-packet for runs of 2 to 9 cycles, 150 stream-cycles in the 2,000-cycle
window, and a 96-beat receiver gave the same figures, so credits were not the
cause.

Diagnosis
---------

A probe bound into a scratch copy of the slice counted, for seed 1 between
800 and 2,800 ns, 163 cycles in which the staging head was blocked by a read
and 137 cycles of ``in_hold``. Free pages never ran out and admission was
never short of slots or pages.

The writer picks a bank for each new page away from the banks that the reader
will use. The reader reported only its current page and, once its link word
had come back about two cycles into a four-cycle page, the next one. For half
of every page the writer chose blind and often picked the bank that the reader
entered next. Reads always win, so the page's rows waited, the staging buffer
drained at about 1.25 rows a cycle against one arriving, and a single conflict
reached the high mark. A trace of slice 7 shows a page put in bank 0 at cycle
953 while only bank 3 was avoided; the reader moved into bank 0 at 955, read
it in cycles 956 to 959, and the hold rose at 960.

Fix
---

The reader now reads link words ahead as soon as each pointer is known, keeps
up to three pages past the current one, and reports the banks of the current
page, the next two and, at a packet's end, the first page of the port's next
packet. Link RAM traffic is unchanged: one read a page, one in flight.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - workload seed 1, ingress / egress (Gb/s)
     - 492.8 / 492.5
     - 512.0 / 512.0
   * - hold / blocked cycles in the window
     - 137 / 163
     - 0 / 0
   * - slice cells at synthesis (scratch script)
     - 30,048
     - 30,309

Seeds 2 to 10 of the workload were run once as a scratch check, outside the
bench's run list: all reached 512.0 but seed 3, whose egress was 511.5 with no
holds; that seed was not looked into. One queue of 64-byte packets still
drains at about one packet in 10 cycles, because each dequeue waits for the
successor's link word; no limit is stated for it, and it is listed as a
weakness in the design review notes.
