Esztergom-VOQ design review
===========================

The plan was reviewed before design work against the requirements, by
working concrete cases through it. Each fault below came with a failing case,
and the plan was changed for every one of them. The outline arithmetic, the
macros' fit in the slice, the pin counts and layers on every edge, the routing
room in the spine and channels, and the names, clocks, modes and port prefixes
were checked and held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Admission and the stream lock were decided at the slice, behind spine
       registers that cannot stall. A slice in column 3 with one free slot
       receives back-to-back 64-byte packets, and two more start beats are
       already on the spine when its ready returns about 6 cycles later. A
       stream that loses a collision at the steer stage is stranded the same
       way.
     - high
     - ``voq_admit`` at the west end keeps each slice's free slots, free
       pages and stream lock and charges them at launch. Slices return slots
       and pages over a registered path and have no ready.
     - bench run full_buffer, with collisions on the farthest column and the
       scoreboard checking that no beat is lost or repeated
   * - R2
     - Gather latency differed by column, so the AND-OR merge could combine
       two packets. Port 0 ends a packet from column 0 and starts one from
       column 3 in the next cycle, and three beats of each meet at stage 3.
       The reverse order idles the port 3 cycles (about 290 Gb/s with 64-byte
       packets), and a credit pause reaches column 0 about 3 cycles late, so
       about 10 beats leave without credit.
     - high
     - The arbiter plans beats in egress time, sends each strobe early by its
       column's distance and spends a credit per strobe. Several packets per
       port are in flight, the ports are masked against each other, and the
       receiver's minimum buffer is specified.
     - bench runs egress_alternate and credit_starve, with every beat checked
       and credits never below zero
   * - R3
     - An enqueue and a dequeue raced on one queue. Queue Q holds only P1,
       which ends in page p. The reader prefetches the link of p, P2 for Q
       reads tail p and writes that link two cycles later, and the dequeue
       sets the head from the stale link, so P2 is lost.
     - high
     - The pointer manager alone decides emptiness. A dequeue of a queue's
       last packet is compared with the enqueues in flight for that queue,
       and their first page and length are forwarded.
     - pointer pipeline model, and bench run race sweeping the dequeue from 3
       cycles before to 3 cycles after the enqueue
   * - R4
     - A core reset alone lost egress credits. An idle block holds all B
       credits, ``rst_n`` clears the counters, and the receiver, empty and not
       reset, returns nothing, so egress deadlocks. Credits of beats in flight
       and pulses during the reset were lost as well.
     - high
     - The credit counters are outside the core reset, count in every cycle
       and are cleared only at power-on. Credits of discarded beats are
       returned, and cut-off egress packets and ingress after the reset are
       specified.
     - bench run core_reset in mid-traffic with an access in the first cycle
       after the reset, followed by full traffic
   * - R5
     - The 5-cycle eligibility bound came out at 6. The tail table is
       addressed by the packet's queue, which was kept only in the descriptor
       SRAM, and reading it first costs a cycle.
     - high
     - Each tracker slot keeps its queue, length, first and last page in
       flops.
     - eligibility assertion on every enqueue in the bench runs same_queue
       and random
   * - R6
     - Idle power could not reach 15% of full load. The bank write and read
       registers (about 2,090 flops) and the slice input registers (about 285)
       ran free, about 3.5 mW a slice idle against about 6 mW under the
       workload.
     - high
     - Clock gates on each bank's registers, the slice input registers and
       the output buffer, and one at each slice's clock root, with enables
       from flops a cycle ahead.
     - idle-power figure from the bench runs idle and workload
   * - R7
     - The one-port descriptor and link macros saturated with 64-byte
       packets, 1.5 descriptor accesses a cycle and 2 link accesses in 2
       cycles. The writer took one row a cycle in and out, so a delayed row
       never drained. Exactly 512 Gb/s left no slack.
     - medium
     - The descriptor is written once and read once a packet, the link macro
       runs on a fixed alternating schedule, and the writer drains up to two
       rows a cycle into two banks. Throughput is counted over a steady-state
       window.
     - bench run workload reaching 512 Gb/s each way, and same_queue with
       back-to-back 64-byte packets
   * - R8
     - Read priority could starve the writer at a full buffer. The only free
       slots lie in the bank being read for k pages in a row, and the writer
       waits 4k cycles while the admitted packet keeps arriving.
     - medium
     - The writer spreads a packet's pages over banks, reads always go
       first, and from the staging high mark the slice holds further beats
       at admission (``in_hold``). The staging depth covers the high mark and
       the eight beats that can arrive after the hold rises.
     - bench run full_buffer with clustered free slots, asserting that
       staging never overflows and that no strobe finds the output buffer
       empty
   * - R9
     - The queue page limit missed packets still landing. With a limit of 100
       pages and an empty queue, two 9,216-byte packets back to back both
       pass at their start beats, and the queue holds 144 pages.
     - medium
     - A packet's pages are charged to its queue at its start beat, and the
       drop is decided then, before any page is written.
     - bench run full_buffer with two jumbo packets to one queue against a
       low limit
   * - R10
     - Hold buffers on the macro inputs would push the placed slice 20 to 35%
       over 24,000 cells. 1,698 macro inputs a slice with a 50 ps hold check
       take about five buffers each, 5,000 to 8,500 cells.
     - medium
     - The macros' clock pins hang on the register tree about 50 ps early,
       and INFLIGHT is set from a placed cell count.
     - placed cell count and hold buffer count per slice in the run records
   * - R11
     - Found while writing the specification, after the plan's review. With
       writes winning from the staging high mark (the first fix for R8), a
       slice whose free pages all lie in the bank being read needs one write
       and one read of that bank every cycle. The read then slips for as long
       as the incoming packet lasts (up to 288 cycles), and the output buffer
       runs dry behind strobes that are already in flight.
     - high
     - Reads always go first. From the staging high mark the slice raises
       ``in_hold``, and ``voq_admit`` launches no further beat to it until the
       hold falls. The change was reviewed against the requirements and the
       plan in the same way as the other findings.
     - bench run full_buffer with clustered free pages, with the slice's
       assertions that staging never overflows and that no strobe finds the
       output buffer empty
