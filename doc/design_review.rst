Esztergom-VOQ design review
===========================

The plan was reviewed before design work against the requirements, by
working concrete cases through it. Each fault below came with a failing case,
and the plan was changed for every one of them. The outline arithmetic, the
macros' fit in the slice, the pin counts and layers on every edge, the routing
room in the spine and channels, and the names, clocks, modes and port prefixes
were checked and held. The review of the later changes (rows R12 onward)
also found holding the ``in_hold`` round trip within the eight beats that
staging allows, freedom from deadlock, fairness at collisions, the gather's
merge in egress time and the receiver's minimum buffer.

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
     - Clock gates on each bank's registers and the slice input registers,
       and one at each slice's clock root, with enables from flops (R18).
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
     - bench run full_buffer with clustered free slots, with the slice's
       assertion that staging never overflows and the gather's check that
       every strobe's beat arrives in its cycle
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
       hold falls. The change and its follow-ups were then reviewed against
       the requirements and the plan by a review that took no part in the
       design, which found rows R12 onward.
     - bench run full_buffer with clustered free pages, with the slice's
       assertion that staging never overflows and the gather's check that
       every strobe's beat arrives in its cycle
   * - R12
     - Enqueues to different queues can be selected in consecutive cycles.
       Into empty queues, each one writes the head table, so a dequeue's head
       write held back for one cycle meets the next enqueue's write and is
       lost. Into non-empty queues, each one writes a link word, but the link
       macro takes a write only every other cycle, so link writes miss their
       slots.
     - high
     - Link writes wait in a four-entry queue that drains in the write
       cycles, a read of a page whose write still waits returns the waiting
       word, and an enqueue is selected only while at most two link writes
       wait. A dequeue's head write waits in a two-entry queue behind the
       enqueues' head writes, its queue is not selectable until the word is
       written, and no dequeue starts while that queue could overflow.
       The RTL's enqueue select in the tracker also takes at most one
       enqueue every other cycle (from the first full-size RTL on), so the
       consecutive enqueues of the failing case do not occur in it; the
       link write queue still serves, since page allocations push their
       link words into the same write cycles as enqueues.
     - pointer pipeline model (enqueue head write first), and bench runs
       random and same_queue with the slice's assertions that neither queue
       overflows
   * - R13
     - One request FIFO per slice served both ports. Its head request is for
       port 1, which has no credits, and a port-0 request behind it waits,
       so port 0 stops although it holds credits.
     - high
     - The top keeps a request FIFO of four entries for each slice and port,
       and the two ports serve their FIFOs independently. The slice has no
       output buffer to share between the ports. A strobe reads its row from
       the bank on demand, the beat is on the slice pins 3 cycles later, and
       a slice changes ports only at packet boundaries.
     - bench runs credit_starve, with one port starved while the other runs,
       and egress_alternate
   * - R14
     - With two requests outstanding, the loop from a request's first strobe
       to the next request reaching the arbiter is longer than two 64-byte
       packets take to leave, so a slice that sends only 64-byte packets fills
       half of a port.
     - medium
     - Up to four requests of each port are outstanding at a slice, and the
       first strobe of a request can reach the slice 3 cycles after the
       request.
     - bench runs egress_alternate with 64-byte packets, and workload on the
       figure egress_gbps
   * - R15
     - The credit counters were cleared whenever both resets were asserted
       together, and nothing kept a core reset and a ring reset apart. A ring
       reset during a core reset clears the credits while the receiver, which
       is not reset, holds none back, so egress stops for good.
     - high
     - Power-on is defined as both resets low together in one ``clk`` cycle
       after synchronization, and the specification forbids any other
       overlap, stating that it clears the credits. Credit pulses pass
       five registers without reset, so the receiver may return credits
       from the first cycle after both resets have risen (R23).
     - power-on at the start of every bench run, and the runs core_reset and
       ring_reset, each with one reset alone and the credits checked after it
   * - R16
     - A core reset kept the credit counters, but the credits of the beats
       that it discards between the slice and the pins were never given back,
       so each core reset in mid-traffic lowered a port's credits for good.
     - medium
     - ``credit_count``, outside the core reset, adds credit pulses and
       subtracts beats that leave the pins. ``in_flight``, inside the core
       reset, counts beats issued and not yet at the pins. The credits
       available are ``credit_count`` minus ``in_flight``, so the reset gives
       back the credits of the discarded beats.
     - bench run core_reset, with the credits available read back as the
       receiver's buffer size after it drains, and the arbiter's assertions on
       the credits
   * - R17
     - A 9,216-byte packet on one stream needs 72 free pages in its slice,
       while 64-byte packets of the other stream to the same slice take each
       page as it is returned. The free pages never reach 72, and the large
       packet waits indefinitely.
     - medium
     - A stream whose start beat waits only for its slice's slots or pages
       claims the slice, and the other stream launches no start beat to it
       until the claiming packet has launched.
     - bench run full_buffer, with a jumbo packet on one stream against
       64-byte packets of the other stream to the same slice
   * - R18
     - The gates of the slice input registers and of the slice's clock root
       needed their enables a cycle before a beat arrived, but nothing at the
       slice pins announces a beat. Either the first beat after an idle period
       is lost, or the gates stay open and idle power rises.
     - medium
     - The input registers' gate is enabled by the ``in_valid`` pin itself,
       which the top drives from the register beside the column's steer
       (R20). The root gate opens from the registered ``in_valid`` and
       ``send`` and the slice's busy flag, a cycle before the logic behind it
       takes the beat.
     - bench runs idle and workload, with every beat after an idle period
       checked by the scoreboard, and the idle-power figure
   * - R19
     - The slice pin plan had no pin for ``in_hold``.
     - low
     - The centre group holds 118 pins with ``in_hold`` and the two-bit
       ``send``, 680 signal pins in all.
     - the pin placement step, which fails when a port has no place, and the
       floorplan check in CI
   * - R20
     - The ``in_*`` budget allowed about 110 um of wire from a spine register
       to the slice pins, but the broadcast registers stand only at the west
       end and at x 423.90, so column 3's pins are 230 to 284 um from the
       nearest of them.
     - low
     - A register beside each column's steer drives the slice's ``in_*``
       pins.
     - setup on the ``in_*`` paths in the top's timing at SS, and the port
       budgets at sign-off

Cases from a second review of the plan
--------------------------------------

A second reading of the plan against the requirements gave six more cases.
Each was run on the design as a directed phase of a bench run, or as a
sign-off setting. Three of them held and led to changes (rows R21 to R23).
The other three were already handled: a read and a write of one bank (R8,
R11), a large packet against small packets of the other stream (R17), and the
thresholds after a reset of one domain, which the ring sends to the core again
and again, so neither reset leaves the two copies apart.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The top's IR drop analysis saw only the top's cells. The eight slices
       draw their memories' and cells' power through the top's M8 and M9
       mesh, so a drop within the top's share did not show the real one.
     - high
     - The top's sign-off settings give each slice the full-load power of
       its own sign-off run, and the M8 and M9 straps widen to 1.8 um.
     - the project's own drop check with the slices' current along their
       pins (0.71% and 1.12% in top-r10); the sign-off's ir check, which
       feeds each slice pin at one point, stays open (run record Top power
       grid)
   * - R22
     - The plan gave the order within a queue as the order of arrival at the
       block. A start beat that waits behind a packet held for its slice is
       not yet taken, so a packet of the other stream to the same queue can
       launch and leave first.
     - medium
     - The specification gives the order of launch from the admission.
       Packets of one stream to one queue keep their order. The reference
       model now also checks the order across the streams where the pins
       decide it.
     - bench run race, with a packet of each stream to one queue behind a
       held slice, and the probe check of launch order in every run
   * - R23
     - The credit counters were cleared until power-on ended a few cycles
       after the pins rose, so credits that the receiver returned at once
       were lost for good and the port stayed slow.
     - high
     - Credit pulses pass five registers without reset, one more than
       power-on takes to end, and the minimum receiver buffer grows by four
       beats to 15.
     - bench run ring_reset, with power-on at five offsets between the two
       pins and credits returned from the first cycle

The drop measured from the bumps
--------------------------------

Until top-r10 both levels' drops were measured with a feed that the block
does not get: the top fed over the whole length of every M9 strap, the
slice over every M6 pin. Fed from the bumps at the top, and at the top's
via landings in the slice, two findings held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - With the VSS bump columns between the VDD ones, the last VSS column
       stood 50 um from the west end of the spine, whose ingress logic draws
       three times the block's mean density. Fed from the bumps, the top
       dropped 1.28% on VSS against its 1.2% (0.79% on VDD).
     - high
     - Both rails' bumps share the columns, with their rows half a pitch
       apart, and each column has two M9 straps of each net. The top's M5
       straps stand in pairs every 2.7 um.
     - the own drop check fed at the bumps, 0.52% and 0.62% on top-r12 (run
       record Top power grid)
   * - R25
     - The top's M8 straps meet only every second M6 pin of a slice, so the
       slice's own M5 carries half of its current between pins. Fed where
       the top's stacks land, the slice dropped 0.89% on VDD against its
       0.8%.
     - high
     - M7 straps over the slices, one of each net every 1.024 um, take M8's
       current to every slice pin.
     - the slice's sign-off ir check fed at the top's landings of top-r12,
       0.67% and 0.56%, and the own check that the feed file matches the
       routed top (run record Slice power feed)

Surviving mutants
-----------------

Each level's sign-off draws 30 mutants over all its modules and 20 more in
control logic, and the bench runs must catch them. The slice's draws act on
every slice of the block, the top's on one named instance. The mutants below
survive the bench runs. Each is either equivalent under the inputs that the
interface notes allow, out of reach of any legal input, or a miss that a
directed phase reaches without making it visible (run record Slice mutants,
sections Slice mutants and Control-draw and top survivors). The bench probes
count each case in the runs named.

.. list-table::
   :header-rows: 1
   :widths: 10 26 36 28

   * - Mutant
     - Change
     - Why no run catches it
     - Bench phase and probe that reach its case
   * - slice 22 (all)
     - Slot 7's count of pages still to land is computed from slot 3's count
       (bit 2 of the slot number inverted in the read address).
     - Unreachable. The count is read only while slot 7 is busy. The writer
       takes the lowest free slot, so slot 7 is busy only with eight packets
       in the tracker, and the staging hold keeps a slice to seven
       (Esztergom-VOQ plan, section Levels and names).
     - full_buffer drives slice 7 to seven busy slots, and the probes fail
       any slice with more than seven
   * - slice 29 (all)
     - The tail table is written whenever the last pointer stage holds an
       enqueue, whether or not that stage is valid.
     - Equivalent. The two differ only in the first cycles of a core reset,
       which clears the stage's valid bit but not its enqueue bit. The extra
       write goes to a queue that the reset empties, and the queue's first
       enqueue after the reset writes the tail again before any read uses it.
     - core_reset resets slice 3 four times while one queue is enqueued every
       other cycle, and the probes require an enqueue cut in the last stage
   * - slice 94 (control)
     - Port 1's beat count in the reader keeps counting strobes in the
       first cycle of a core reset.
     - Equivalent. Only a strobe that was in the slice's edge register when
       the reset arrived is counted. The reset clears the port's cursor and
       packet queue, and the count is loaded again with the port's next
       packet before any logic reads it.
     - core_reset resets slice 6 in the middle of a port 1 packet, and the
       probes require a port 1 strobe in an edge register at a reset
   * - slice 96 (control)
     - When a dequeue joins the head fill queue in the cycle in which the
       fill ahead of it leaves, the new entry takes the word-present bit of
       the empty second entry instead of its own lookup result.
     - A miss. The bit differs only if the lookup of the new or of the last
       leaving fill found its link word still in the link write queue. The
       design then reads the word from the link macro instead, which returns
       the same word unless the write still waits behind another, and
       otherwise only delays the next packet of that queue. No run reached
       that combination.
     - same_queue's fills_meet phase makes fills cross in slice 4, and the
       probes count the crossings and those with a queued link word
   * - slice 98 (control)
     - The reader prefetch's compare against waiting link writes ignores the
       oldest entry while it is the only one.
     - Unreachable. The prefetch reads only pages inside the packet being
       read, whose link words were queued when the following page was
       allocated, before the packet's last row landed. A queued write waits
       at most 8 cycles, and the earliest prefetch of its page comes 13
       cycles after it was queued.
     - every run; the probes fail any prefetch that meets a waiting write of
       its page and report the closest approach
   * - slice 99 (control)
     - The second fill entry's hold on page release is qualified by the
       first entry's valid bit.
     - A miss. An empty second entry that still names the page at the head
       of the release queue holds that page while the first entry is busy.
       Pages then return to admission a cycle later. The interface notes
       leave that time free, so no check can fail on it.
     - full_buffer and egress_alternate, counted by the probes (full_buffer
       must reach it)
   * - slice 109 (control)
     - The slice's registered busy flag no longer includes the registered
       strobes.
     - Equivalent. A strobe is only sent for a packet that the reader
       holds, so the core is busy in every cycle with a registered strobe.
     - every run; the probes fail a strobe that finds its slice's core idle
   * - slice 92 (control), release 1.1's draw
     - The enable of the clock gate of free-page group 12 (pages 192 to 207
       of a slice) loses its reset term: the gate is open in every cycle
       out of reset, and shut during reset unless a free or an allocation
       names the group.
     - A miss, from a reading of the RTL; no run was made on the mutant.
       Out of reset the group is clocked every cycle, which changes power
       and not function. In reset, the group's bitmap keeps the value it
       had instead of marking its sixteen pages free, so pages of the
       group that were allocated when a core reset came are not returned,
       and after power-on the group holds its start value. No run counts
       the pages that admission can use after a reset.
     - none; the bench is locked for release 1.1, so the test waits for the
       next functional job
   * - top 6 (all)
     - Slice 3 compares the second fill entry's page with the release entry
       two places behind the head.
     - A miss. The change matters only while the second fill entry alone
       holds the page at the head of the release queue. A packet's last page
       reaches that head at least six cycles after the packet's fill joins
       the queue, and the fill ahead has left by then unless prefetch reads
       or an enqueue's head writes hold it back by two cycles or more. No run
       reached it.
     - the probes count the cycles held by the second entry alone (none in
       any run)
   * - top 10 (all)
     - Slice 2's link macro writes at every access, so a read also writes
       the last written word into the page read.
     - Equivalent. Every link word is read at most once after each write of
       it, so the word that a read spoils is written again before it is read.
     - every run; the probes fail a link read without a write of that word
       since its last read
   * - top 96 (control)
     - In slice 0, when a fill joins as another leaves while the second
       entry waits, its looked-up word goes into the first entry instead of
       the second.
     - Unreachable. A dequeue is taken only with fewer than two fills and
       dequeues ahead of it, so no fill joins while both entries are busy.
     - every run; the probes fail a fill pushed into a full fill queue

In release 1.1's run (slice-r8) the slice's control draw left the five
survivors above, numbered one higher (95, 97, 99, 100 and 110), and
mutant 92, a new one in the clock gates' enables; the all-module draw left
slice 22 alone. The top's draws
left top 6, top 10 and top 96, as at release 1.0.

Two survivors of the top's control draw in run mut_top_before, mutants 98 (the
page of slice 4's second fill entry reloaded while the entry waits) and 109 (slot 5 of
slice 3 left out of the enqueue select), are now caught: the first by
same_queue's fills_meet phase in slice 4, the second by full_buffer, which
now also sends slice 3 bursts of six short packets while its reader holds
the only bank with free pages. The youngest packet of each burst takes slot 5
and is the last to land.

A fault outside the draws, a fill that joins an empty head fill queue keeping
the word-present bit that the queue's last entry left instead of its own
lookup result, is caught by same_queue's ``fill_after_queued_word`` phase in
slice 5. There a fill that joined as the second entry with its link word in
hand leaves the bit high, and the next fill's link word is not queued, so
the faulty design writes the head table with a word that no link read
returned. The probes require same_queue to reach that case (run record
Slice mutants, section A fill's word-present bit on a join into an empty
fill queue).

Weaknesses that remain
----------------------

These were found by reasoning or by the bench and are not fixed. No limit of
the specification is broken by them, so they are listed here and not in the
table.

- One queue of 64-byte packets drains at about one packet in 10 cycles,
  because each dequeue waits for the successor's link word before the head
  table is written. A queue that receives at the full stream rate therefore
  fills and drops. A one- or two-entry successor cache in the pointer
  manager, tagged by queue and checked against the pending link writes,
  would bring it to about one packet in 4 cycles.
- A port that is starved of credits in the middle of a packet keeps its
  slice, because a slice changes ports only at packet boundaries. Traffic of
  the other port to that slice waits, and the slice can fill behind it.
- The tracker's eighth slot is never busy at INFLIGHT = 8, because the
  staging hold keeps a slice to seven packets between start beat and
  enqueue. Its 33 flops and their logic serve no function, and INFLIGHT
  cannot go below 8.
- The slice synthesizes to about 30,000 cells and the top to about 21,000,
  against the planned 24,000 and 14,000. Both are inside the specification's
  ceilings of 48,000 and 28,000.
- The bench's core_reset run reads both credits-available registers 20
  cycles after the receiver's last credit during the reset, sooner than the
  snapshot age of the Esztergom-VOQ interface (section Register ring)
  allows, and compares them with the credits held at that moment. On 10 of
  the 20 seeds 32 to 51 the read returned 14 for egress 0 where 15 were
  held, and every later check of the run passed. The listed seed 8 passes.
- When both ports have a credit and pick one slice whose claims are equal,
  the port that loses the turn gives up its packet and loses one cycle
  before it starts another.

The sustained workload misses 512 Gb/s by up to 1.78%, at 502.9 Gb/s in
and 503.0 out with 9,216-byte packets on seeds 1 to 200 of
``make sim-sustained``. This breaks the specification's throughput and is
stated in the plan (section Dequeue scheduler and reader) and among the
README's open items.
