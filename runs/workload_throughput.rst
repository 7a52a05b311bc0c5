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

Sustained workload
------------------

The bench's run workload sends packets of equal length in lockstep to
opposite ports with a fixed rotation over the slices, which is narrower than
the sustained workload that the plan defines (section Levels and names). The
bench's run sustained sends that workload: both streams offer a beat in every
cycle, stream 0 to random port-0 queues of slices 0 to 3 and stream 1 to
random port-1 queues of slices 4 to 7, with receivers of 15 beats, and
checks every packet against the model. ``make sim-sustained`` ran it on
seeds 1 to 5 for each length, on the RTL of commit 22f4d8f, whose slice is
release 1.1's:

.. list-table::
   :header-rows: 1

   * - Packets
     - Window (cycles)
     - Ingress (Gb/s)
     - Egress (Gb/s)
   * - 1,500 bytes
     - 17,000
     - 506.7 to 508.5
     - 506.6 to 508.5
   * - 9,216 bytes
     - 17,000
     - 506.3 to 509.3
     - 505.9 to 509.4
   * - mixed, 64 to 9,216 bytes
     - 28,800
     - 508.9 to 509.8
     - 508.8 to 510.0
   * - mixed, 64 to 256 bytes
     - 17,000
     - 511.9 to 512.0
     - 511.9 to 512.0

Every run fails its 512 Gb/s check, and no other check. The cause is the
bank conflict of the section above, which the pages read ahead no longer
prevent once a stream never pauses: the reader's chain of link reads runs at
one page in four cycles, as fast as the strobes use pages up, so it seldom
knows a page ahead and the writer avoids only the current page's bank. In
one 1,500-byte run, slice 0 put a page in bank 1 at cycle 3,991 with only
bank 0 avoided, the reader read bank 1 from 3,994 to 3,997, and ``in_hold``
rose at 3,998; stream 1 lost 206 cycles in 20,000 that way, stream 0 59.

Two trials on a scratch copy, neither adopted:

- A staging buffer of 20 rows, with the high mark four rows later, gave
  510.7 to 511.6 Gb/s at 1,500 bytes.
- A write cycle of the link macro port with no write pending serving a read,
  the reader fetching the next packet's second page once the current chain
  is read, and that page's bank avoided, reached 512.000 in on all 20 runs.
  Egress stayed 1 to 4 beats short on 9 of them, each gap before a packet
  whose latency and length together exceed every earlier packet's. The
  change needs a new slice layout and moved the core_reset run's seed 8 into
  the snapshot race of the design review's weaknesses.

The miss stands in the README's targets table and open items and in the
plan (section Dequeue scheduler and reader).

Sustained workload on 200 seeds
-------------------------------

Seeds 1 to 5 give the spread of five draws and not the lowest figure that
the workload reaches, and other seeds went lower. We therefore ran seeds 1
to 200 of every length on the same RTL (commit 22f4d8f) and testbench
(commit 22c312a), on 22 December 2026 on a machine of 15 cores. The bench's
run sustained matches the plan's workload and was not changed.
``make sim-sustained`` now runs these 800 runs by default, one after
another, in about 3 h 20 min. Here they ran six at a time, one run to each
call of the form::

    make sim SIM_DIR=<scratch folder> SIM_RUNS=test=sustained,seed=58,length=1500

with ``length=9216``, ``length=0`` and ``length=0,shortest=64,longest=256``
for the other lengths. A seed gives the same figures either way. Seeds 1 to
5 repeat the table of the section above to the last digit, and
``make sim-sustained SUSTAINED_SEEDS=20`` repeats seed 20 of every length.

.. list-table::
   :header-rows: 1

   * - Packets
     - Window (cycles)
     - Ingress (Gb/s)
     - Egress (Gb/s)
     - Lowest at seed
   * - 1,500 bytes
     - 17,000
     - 504.139 to 510.615
     - 504.260 to 510.584
     - 58
   * - 9,216 bytes
     - 17,000
     - 502.889 to 511.593
     - 503.010 to 511.593
     - 25
   * - mixed, 64 to 9,216 bytes
     - 28,800
     - 505.333 to 510.764
     - 505.369 to 510.853
     - 71
   * - mixed, 64 to 256 bytes
     - 17,000
     - 511.744 to 512.000
     - 511.729 to 512.000
     - 73 in, 66 out

The lowest run, seed 25 with 9,216-byte packets, ends::

    FIGURE sustained_ingress_gbps 502.889
    FIGURE sustained_egress_gbps 503.010
    FIGURE sustained_stream0_stall_cycles 306
    FIGURE sustained_stream1_stall_cycles 299
    ERROR cycle 21351: ingress 502.889 Gb/s over the window, below 512
    ERROR cycle 21351: egress 503.010 Gb/s over the window, below 512
    BENCH FAIL sustained: 2 errors

Its 605 missing ingress beats are exactly the cycles in which the two
streams were held. Of the 800 runs, 797 fail on throughput and on nothing
else. Three runs of 64 to 256 bytes (seeds 20, 72 and 192) reach 512.0 each
way and pass. No packet was dropped, and every packet matched the model.

.. list-table::
   :header-rows: 1

   * - Packets
     - Lowest in / out, seeds 1 to 5 (Gb/s)
     - Lowest in / out, seeds 1 to 200 (Gb/s)
     - Largest shortfall, seeds 1 to 5 and 1 to 200
   * - 1,500 bytes
     - 506.7 / 506.6
     - 504.1 / 504.3
     - 1.06%, 1.54%
   * - 9,216 bytes
     - 506.3 / 505.9
     - 502.9 / 503.0
     - 1.20%, 1.78%
   * - mixed, 64 to 9,216 bytes
     - 508.9 / 508.8
     - 505.3 / 505.4
     - 0.62%, 1.30%
   * - mixed, 64 to 256 bytes
     - 511.9 / 511.9
     - 511.7 / 511.7
     - 0.03%, 0.05%

Over seeds 41 to 120 the lowest figure of every length but 9,216 bytes
fell further, at seeds 45 to 73, and over seeds 121 to 200 none fell. The
lowest of 200 draws is not a bound, and more seeds can still go lower.

Not run: seeds above 200, single lengths other than 1,500 and 9,216 bytes,
receivers deeper than 15 beats, longer windows, and the workload on a
netlist. The holds of these runs were not traced to their bank conflicts
again, since the RTL is the one diagnosed above.
