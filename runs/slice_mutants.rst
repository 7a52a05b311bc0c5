Slice mutants
=============

The slice's own mutant draw caught 27 of its 30 mutants at RTL freeze, against
26 needed. The three survivors had been judged equivalent or unreachable by
reasoning alone. We ran the draw again on the frozen RTL and bench (run
mut0, ``signoff run signoff/voq_slice.toml --only bench,mutants``) to name
them::

    PASS  mutants      2 of 2 items passed, 500 s
            note: survivor 20 (all): rtl/voq_page_reader.sv:352: u_reader.busy inverted
            note: survivor 22 (all): rtl/voq_enqueue_tracker.sv:103: bit 2 of a constant inverted in 'slot_pending[s]', in the logic of u_tracker.slot_pending (Yosys's $memrd_v2, pin ADDR, bit 2 of 3)
            note: survivor 29 (all): rtl/voq_pointer_manager.sv:128: u_pointers.s4_valid stuck at 1 in 's4_valid && s4_enqueue', in the logic of u_pointers.u_tail_table.write_enable

Each was then run against a directed phase of an existing bench run, on a
copy of the draw's mutated slice, before the draw was repeated.

Mutant 20
---------

The reader's busy flag inverted keeps the slice's root clock gate open while
the slice is idle. It never closes the gate too early, because the pages
that the writer has charged keep the slice busy for as long as the reader
holds anything. The only effect at the pins is the link macro's phase: it
alternates write and read cycles on the gated clock, so with the gate open
the phase after a pause follows the pause's length. A queue of 64-byte
packets drains at the pace of its head fills, which are link reads, so the
phase moves the first packets of such a queue by a cycle.

The idle run now sends six 64-byte packets to one queue five times from an
idle block, on a 200-cycle grid with the last two one cycle late, and
requires the second and fourth and the third and fifth to leave with equal
timing. In every sequence after the first, the design sends the six packets
out 30, 40, 50, 60, 70 and 80 cycles after the first start beat. The mutant
gives 30, 41, 51, 61, 71 and 81 in the fourth and fifth, and the run fails.
The interface notes now state that no latency depends on the length of an
idle period.

Mutant 22
---------

Slot 7's count of pages still to land is computed from slot 3's. The count
is read only while slot 7 is busy, and the writer takes the lowest free slot,
so slot 7 is busy only with eight packets in the tracker. The most seen in
any earlier run was five.

full_buffer now fills three banks of slice 7 (column 3) with held port 1
packets, so that every free page lies in the bank that port 0 reads next,
and sends 24 packets of 64 bytes from both streams while port 0 reads 32
beats from that bank. The rows wait in staging and the hold stops
admission. The phase runs four times, with the short packets one cycle later
each time. All four reach seven busy slots and 13 rows held in staging and
the writer's input stages, and none reaches eight. With the staging high mark
one row later, 14 rows and eight busy slots are reached in the third round.
The plan derives the bound: an eighth packet needs 14 rows held at once. The
mutant therefore cannot act, and it is listed as unreachable in the design
review notes. The bench probes now fail any run in which a slice has more
than seven busy slots, and fail full_buffer if slice 7 stays below seven.

Mutant 29
---------

The tail table is written whenever the last pointer stage holds an enqueue,
valid or not. The two differ only in the first cycles of a core reset, which
clears the stage's valid bit but not its enqueue bit. The extra write goes to
a queue that the reset empties, and that queue's first enqueue after the
reset writes the tail again before any read uses it.

core_reset now asserts four further core resets, at four offsets, while
slice 3 enqueues one queue every other cycle, and sends two packets to that
queue that wait at the pins for ``ready``. The probes count four cycles in
which the last stage holds an enqueue that the reset has made invalid, so the
mutant's case is reached, and the mutant survives it as expected. It is
listed as equivalent in the design review notes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - mut0 (before)
     - mut1 (after)
   * - all-module draw, caught
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - control draw, caught
     - 15 of 20 (75%), 1 proved equivalent
     - 15 of 20 (75%), 1 proved equivalent
   * - line and branch coverage
     - 97.855%, 98.551%
     - 97.855%, 98.551%
   * - simulated cycles, twelve runs
     - 92,408
     - 97,900
   * - bench time in the sign-off, twelve runs
     - 16.1 s
     - 14.6 s
   * - ``make sim``, twelve runs, back to back
     - 56.7 s
     - 59.1 s
   * - most tracker slots busy in one slice
     - 5
     - 7 (slice 7, full_buffer)

The bench times were taken on a shared machine and vary by about a fifth
from run to run, so the two ``make sim`` runs were made one after the other
on the same four cores. full_buffer grew from 20,776 to 24,049 cycles, idle from
2,768 to 3,787 and core_reset from 7,188 to 8,388. The before figures of
coverage come from the same command on the frozen checkout. The run after
was ``signoff run signoff/voq_slice.toml --only bench,coverage,mutants``::

    PASS  mutants      2 of 2 items passed, 471 s
            note: survivor 22 (all): rtl/voq_enqueue_tracker.sv:103: ...
            note: survivor 29 (all): rtl/voq_pointer_manager.sv:128: ...

The top's draw, which CI runs, was repeated with the same groups
(``signoff run signoff/voq_top.toml --only bench,coverage,mutants``). It
passes, catching 28 of 30 in the all-module draw and 17 of 20 in the control
draw, with line and branch coverage of 98.413% and 98.904%. Its survivors are
other mutants than the slice's (the reader's page release index and the link
macro's write enable in the all-module draw), and were not examined here::

    PASS  mutants      2 of 2 items passed, 1227 s
            note: survivor 6 (all): rtl/voq_page_reader.sv:282: u_slice_3.u_reader.release_head[1] inverted in 'release_page[release_head]', ...
            note: survivor 10 (all): rtl/voq_link_ram.sv:11: u_slice_2.u_links.port_write stuck at 1 at pin we_in of u_slice_2.u_links.u_ram.u_ram

The bench probes (``make check-own-probes``) pass on all twelve runs under
the four-state simulator, and ``make check-own-probes-bad`` fails both bad
cases as it must: the first on slice 7 stopping at five busy slots among its
other items, the second on eight busy slots and 14 held rows.

Not done
--------

- The control draw's five survivors were not part of this work. The section
  Control-draw and top survivors below takes them up.
- The slice's gate-level runs (``--only gatesim``) pass, 24 of 24, on the
  synthesized slice and the routed slice-r7, both copied from the routed
  base. The top's gate-level runs and the whole sign-off of either level were
  not run.

Control-draw and top survivors
------------------------------

The slice's control draw left five survivors, and the top's draws left two in
the all-module draw and three in the control draw. We ran both draws again on
the RTL frozen at 2f55633 and the bench at f94af29 to confirm the numbers
(runs mut_slice_before and mut_top_before)::

    signoff run signoff/voq_slice.toml --only bench,mutants -j 2 --out build/mut_slice_before
    PASS  mutants      2 of 2 items passed, 913 s
            note: survivor 94 (control): rtl/voq_page_reader.sv:185: reset_n stuck at 1 in 'if (!reset_n) begin', in the logic of u_reader.cursor_left
            note: survivor 96 (control): rtl/voq_pointer_manager.sv:268: 'push_fill && fill_valid[1]' inverted in 'if (fill_write) begin', in the logic of u_pointers.fill_have
            note: survivor 98 (control): rtl/voq_page_links.sv:135: bit 0 of a constant inverted in '3'(i) < fifo_count', in the logic of u_links.prefetch_pending
            note: survivor 99 (control): rtl/voq_pointer_manager.sv:307: bit 0 of a constant inverted in 'fill_valid[1]', in the logic of u_pointers.fill_held
            note: survivor 109 (control): rtl/voq_slice.sv:73: 'send_strobe != 2'b00' stuck at 0, in the logic of busy

    signoff run signoff/voq_top.toml --only bench,mutants -j 1 --out build/mut_top_before
    PASS  mutants      2 of 2 items passed, 3522 s
            note: survivor 6 (all): rtl/voq_page_reader.sv:282: u_slice_3.u_reader.release_head[1] inverted in 'release_page[release_head]', ...
            note: survivor 10 (all): rtl/voq_link_ram.sv:11: u_slice_2.u_links.port_write stuck at 1 at pin we_in of u_slice_2.u_links.u_ram.u_ram
            note: survivor 96 (control): rtl/voq_pointer_manager.sv:268: 'push_fill && fill_valid[1]' stuck at 0 in 'if (fill_write) begin', in the logic of u_slice_0.u_pointers.fill_word
            note: survivor 98 (control): rtl/voq_pointer_manager.sv:289: the value after 'if (fill_valid[0]) begin' inverted, in the logic of u_slice_4.u_pointers.fill_last
            note: survivor 109 (control): rtl/voq_enqueue_tracker.sv:143: 'ready[s] && !taken' stuck at 0 in 'if (ready[s] && !taken) begin', in the logic of u_slice_3.u_pointers.enqueue_valid

The slice's draw acts on every slice of the block, the top's on the instance
that it names. Mutant numbers below are those of each configuration's draw.
The top's mutant 109 leaves slot 5 out of the select, as the draw's netlist
shows. For each survivor we followed the change through the RTL and counted
its case in all twelve runs with a probe. Where a legal input sequence could
make it visible at the pins, a directed phase was added and run on the
draw's own mutated design: the draw's build command
(``mutants/bench0/build.log.cmd``) was run again with the new bench into
another object folder, and the bench was started with the draw's arguments
and ``+signoff_mutant=N``. The ``mutants/runs/N.log.cmd`` files repeat a
mutant against the bench that the draw compiled, so they give the result
before the change. The probes named below now stand in ``tests/probes``.

Slice 94: the reader's beat count in the first reset cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, port 1's count of beats left (``cursor_left``) goes on
counting a strobe in a cycle in which the slice's reset is low. The slice's
edge register clears the strobes in the first reset cycle, so only a port 1
strobe that was registered in the cycle before the reset arrived is counted.
The reset also clears the port's cursor valid bit and packet queue, and the
count is loaded again with the port's next packet before any logic reads it
(the bank avoidance reads it only for the port strobed last, which the reset
sets to port 0). The mutant is therefore equivalent.

No run had reset a slice while it was strobed for port 1. core_reset now ends
with ``reset_in_strobes``: a 2,048-byte packet for a port 1 queue of slice 6
starts to leave, and 8 cycles later the block is reset for 20 cycles. The
probes count one such cycle and fail core_reset without it::

    test=core_reset,seed=8: PROBE strobes: 3173 registered at the slice edges, 0 into an idle core; 1 cut by a core reset on port 1

On the mutated slice core_reset passes with the new phase, as it must.

Slice 96: the word-present bit of a fill that joins as another leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a dequeue joins the head fill queue in the cycle in which the only
waiting fill writes the head table and leaves, the mutant gives the new entry
the word-present bit of the empty second entry, which the mutant also loads
with the lookup result of every cycle in which a fill leaves. The design
gives it its own lookup result, which is high only when the link word that
it needs still waits in the link write queue. The two differ only if one of
these lookups found its word queued. A fill that then wrongly has no word
reads the link macro, which returns the same word unless the write still
waits behind another, and only delays the queue's next packet. A fill that
wrongly has its word writes the head table with a wrong word, which the
reference model would see.

Lookups that find their word queued are rare, because the write queue
drains one word every other cycle and a dequeue follows an enqueue into an
empty queue by about six cycles. same_queue now ends with ``fills_meet`` in
slice 4: stream 0 keeps a backlog of 64-byte packets in two queues, and
stream 1 sends 24 pairs of 64-byte packets to a third queue, with the gap
before each pair moving from 12 to 19 cycles. In the simulator that sign-off
uses, slice 4 then has six fills join as another leaves, none with its word
queued. A trial of the same phase in slice 1 gave 37 such crossings and one
with its word queued, which the mutant turned into a link read that returned
the right word and a delay of the queue's next packet, so the mutant survived
that too. Under the four-state simulator the probes count::

    test=same_queue,seed=3: PROBE fills: 272 pushed, 0 into a full queue, 9 as another left (0 of them with the link word still queued); entry 1 passed by another page 4 cycles

The mutant stays a miss: no run reaches a crossing whose lookup found a
queued word behind another queued write.

Slice 98: the prefetch's compare against waiting link writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant ignores the oldest waiting link write while it is the only one,
so a prefetch of that page would read the macro before the write. The reader
prefetches only pages inside the packet that it reads. Their link words were
queued when the following page was allocated, before the packet's last row
landed, and a queued write waits at most 8 cycles (four entries, one written
every other cycle). The earliest prefetch of such a page in any run came 13
cycles after its write was queued, and no prefetch met a waiting write of its
page. The mutant is out of reach, and the probes fail any run in which a
prefetch meets a waiting write::

    test=core_reset,seed=8: PROBE links: 731 reads, 0 without a write since the last read; 0 prefetch requests met a waiting write, the closest prefetch came 13 cycles after its page's write was queued

Slice 99: the second fill entry's hold on page release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant qualifies the second fill entry's hold with the first entry's
valid bit. An empty second entry keeps the page and the cleared word bit of
the last fill that passed through it, so while the first entry is busy it
holds that page at the head of the release queue. The second entry's fill has
left by then, so the page is returned to admission later but never too early.
The probes count 18 such cycles in full_buffer (which must reach one), 3 in
egress_alternate and 7 in same_queue. In the simulator that sign-off uses
each hold lasts one cycle::

    test=same_queue,seed=3: PROBE release: 0 cycles held by fill entry 1 alone, 7 cycles released past an empty entry 1 that names the page

The interface notes return pages "one by one as the reader frees them" and
fix no latency for it, so a check that failed on a page returned a cycle
later would test the RTL rather than the specification. The mutant is listed
as a miss.

Slice 109: the strobes in the slice's registered busy flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registered busy flag only opens the slice's root clock gate, whose enable
also takes the edge registers directly. Without the strobe term the flag
differs only in a cycle after a strobe that found the core idle. A strobe is
sent only for a packet that the reader holds from its dequeue to its last
strobe, so the reader keeps the core busy in every such cycle. The mutant is
equivalent, and the probes fail any strobe that finds its slice's core idle.
The twelve runs register 47,494 strobes at the slice edges, none into an idle
core.

Top 6: the release compare of the second fill entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In slice 3, the mutant compares the second fill entry's page with the release
entry two places behind the head. It would free a page early only while the
second entry alone holds the page at the head, and the link word that the
fill still needs could then be overwritten. A packet's last page reaches the
head of the release queue at least six cycles after its fill joins the fill
queue, and the fill ahead of it has left by then unless prefetch reads or an
enqueue's head writes hold it back by two cycles or more. The probes count
the cycles held by the second entry alone, and no run has one. The other
effect, a hold on an unrelated page, delays a release like slice mutant 99.
The mutant is listed as a miss.

Top 10: the link macro's write enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In slice 2 the link macro writes at every access, so each read also writes
the last written word into the page read. The macro's model returns the old
word on a write, so the read itself is right. Every link word is read once
after each write of it (a prefetch reads a page inside the packet, a fill
reads the packet's last page), so the word that a read spoils is written
again before it is read. The mutant is equivalent in every run, and the
probes fail a link read without a write of that word since its last read.

Top 96: a fill joining a full fill queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In slice 0 the mutant writes a joining fill's looked-up word into the first
entry instead of the second, in the one case in which a dequeue joins while
both fill entries wait and the first one leaves. A dequeue is taken only with
fewer than two fills and dequeues ahead of it, so at most one entry is busy
when it reaches the last pointer stage, and the case cannot occur. The probes
fail any fill pushed into a full fill queue.

Top 98 and 109: now caught
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 98 loads the page of slice 4's second fill entry from the last
pointer stage in every cycle without a leaving fill, except the one in which
a fill joins that entry. While the pipeline is idle the stage still holds the
page of the last dequeue, which is the entry's own, so the mutant shows only
when the second entry waits for its word while another operation passes the
last stage. No run reached that in slice 4. fills_meet reaches it in four
cycles, and same_queue fails on the mutated design::

    ERROR cycle 5283: egress 0: start beat of queue 0x0b4, 16383 bytes, matches no packet sent (word 0 is 0xffffffff)
    BENCH FAIL same_queue: 1 errors

Mutant 109 leaves slot 5 of slice 3's tracker out of the enqueue select. Slot
5 is busy only with six packets in flight, which only slice 7 reached.
full_buffer now runs ``in_flight_most`` for slice 3 as well, with bursts of
six 64-byte packets instead of 24, so the youngest packet takes slot 5, lands
last and is then the only slot ready. The probes count two such cycles under
the four-state simulator (ten in the simulator that sign-off uses) and fail
full_buffer without one. On the mutated design that packet is never
enqueued::

    ERROR cycle 16450: packet 1397 (stream 1, queue 0x06b, slice 3, 64 bytes) did not leave within 2000 cycles
    BENCH FAIL full_buffer: 1 errors

Results of the repeated draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both draws were repeated with the new bench at the same seeds (runs
mut_slice_after and mut_top_after)::

    signoff run signoff/voq_slice.toml --only design,bench,coverage,mutants -j 2 --out build/mut_slice_after
    PASS  bench        16 of 16 items passed, 399 s
    PASS  coverage     3 of 3 items passed, 407 s
    PASS  mutants      2 of 2 items passed, 1092 s
            note: survivor 22 (all): rtl/voq_enqueue_tracker.sv:103: ...
            note: survivor 29 (all): rtl/voq_pointer_manager.sv:128: ...
            note: survivor 94 (control): rtl/voq_page_reader.sv:185: ...
            note: survivor 96 (control): rtl/voq_pointer_manager.sv:268: ...
            note: survivor 98 (control): rtl/voq_page_links.sv:135: ...
            note: survivor 99 (control): rtl/voq_pointer_manager.sv:307: ...
            note: survivor 109 (control): rtl/voq_slice.sv:73: ...

    signoff run signoff/voq_top.toml --only design,bench,coverage,mutants -j 2 --out build/mut_top_after
    PASS  bench        16 of 16 items passed, 406 s
    PASS  coverage     3 of 3 items passed, 422 s
    PASS  mutants      2 of 2 items passed, 1815 s
            note: all: set aside by rule, without proof, and redrawn: 22. ...
            note: survivor 6 (all): rtl/voq_page_reader.sv:282: ...
            note: survivor 10 (all): rtl/voq_link_ram.sv:11: ...
            note: survivor 96 (control): rtl/voq_pointer_manager.sv:268: ...

In the top's ``mutants/mutants.csv``, mutant 98 is caught by
``test=same_queue,seed=3`` and mutant 109 by ``test=full_buffer,seed=4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - slice, all-module draw, caught
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - slice, control draw, caught
     - 15 of 20 (75%), 1 proved equivalent
     - 15 of 20 (75%), 1 proved equivalent
   * - top, all-module draw, caught
     - 28 of 30 (93.3%), 1 set aside and redrawn
     - 28 of 30 (93.3%), 1 set aside and redrawn
   * - top, control draw, caught
     - 17 of 20 (85%)
     - 19 of 20 (95%)
   * - slice line and branch coverage
     - 97.855%, 98.551%
     - 97.855%, 98.551%
   * - top line and branch coverage
     - 98.413%, 98.904%
     - 98.413%, 98.904%
   * - simulated cycles, twelve runs
     - 97,900
     - 102,136
   * - bench wall time in the slice's sign-off, twelve runs
     - 19.1 s
     - 19.3 s

The before figures of coverage are those of run mut1 above, on the same
bench, which these runs did not measure again. core_reset grew from 8,388 to
9,008 cycles, same_queue from 5,233 to 5,894 and full_buffer from 24,049 to
27,004. The wall times are the simulator's own figures summed over the
twelve runs of each sign-off. The machine ran another sign-off meanwhile, and
the after runs shared it with the coverage build, so the times vary by about
a fifth.

The bench probes pass on all twelve runs under the four-state simulator
(``make check-own-probes``, with the simulator held to two threads), and
``make check-own-probes-bad`` fails both bad cases as it must. In its first
bad case full_buffer now also misses the lone slot 5 of slice 3::

    test=core_reset,seed=8: PROBE strobes: 3173 registered at the slice edges, 0 into an idle core; 1 cut by a core reset on port 1
    test=full_buffer,seed=4: PROBE release: 0 cycles held by fill entry 1 alone, 18 cycles released past an empty entry 1 that names the page
    test=full_buffer,seed=4: PROBE fills: 1130 pushed, 0 into a full queue, 152 as another left (0 of them with the link word still queued); entry 1 passed by another page 5 cycles
    test=full_buffer,seed=4: PROBE slice 3: slot 5 alone ready to enqueue in 2 cycles
    PASS: probes in 12 runs
    test=full_buffer,seed=4: PROBE FAIL slot 5 of slice 3 was never the only slot ready to enqueue
    PASS: the probes check failed its bad case, as it must
    PASS: the probes check failed its tracker bad case on eight busy slots, as it must

Across the twelve runs the probes count 8,701 link reads, none of a word
without a write since its last read, and no prefetch that met a waiting
write. The closest prefetch came 13 cycles after its page's write was queued.

Bad cases for the probe items
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four probe items that fail a run on a case that must never occur, and
the item that requires core_reset to cut a port 1 strobe at a slice edge,
each have a bad case in ``tests/cases`` now. A bad case is a copy of one RTL
module with one fault, and ``make check-own-probes-bad`` runs it in one test
at one seed. The check passes only if the run fails on the item's own probe
message and on no other, and the tracker case is now held to the same rule.
The figures below come from one run of ``make check-own-probes-bad`` and one
of ``make check-own-probes`` at 2869a84, with the simulator held to two
threads (runs probes_bad and probes_good).

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Run
     - Good RTL
     - With the fault
     - Bench with the fault
   * - probes_idle_strobe_bad
     - the slice's idle detect leaves out the reader and its charged pages
     - egress_alternate, seed 5
     - 0 of 1,928 strobes into an idle core
     - 209 of 1,928
     - passes
   * - probes_link_reread_bad
     - the link macro is enabled on a fill's request rather than its grant
     - same_queue, seed 3
     - 0 of 500 link reads without a write since the last read
     - 9 of 509
     - passes
   * - probes_prefetch_wait_bad
     - the link write queue pops only while two or more writes wait
     - workload, seed 1
     - no prefetch request met a waiting write
     - 132 requests
     - fails, 11 errors
   * - probes_full_fill_bad
     - the pointer manager takes a dequeue with two fills and dequeues ahead
     - same_queue, seed 3
     - 0 of 272 fills pushed into a full fill queue
     - 7 of 195
     - fails, 1 error
   * - probes_reset_cut_bad
     - the slice's edge registers are cleared from ``rst_n``, a cycle before
       the core's ``reset_n``
     - core_reset, seed 8
     - 1 strobe cut by a core reset
     - none
     - passes

Three of the faults leave the pins as they are in their runs, so only the
probes see them. The full fill queue is also caught by the pointer
manager's own assertion, and the bench then misses nine packets at the
drain. The prefetch item needs a harsher fault than the others. A link write
waits at most 8 cycles and the closest prefetch comes 13 cycles after its
page's write was queued, so a write must be held far longer than the design
ever holds it. This case holds the last waiting write until the next one
joins. The reader then ends pages before their link words are read and the
bench fails on the data. From the run probes_bad::

    test=egress_alternate,seed=5: PROBE FAIL slice 4 strobed in cycle 883 while its core was idle
    test=same_queue,seed=3: PROBE FAIL slice 2 read link word 40 in cycle 955 without a write since its last read
    test=workload,seed=1: PROBE FAIL 132 prefetch requests met a waiting write of their page
    test=same_queue,seed=3: PROBE FAIL slice 2 pushed a fill in cycle 3674 while both fill entries were busy
    test=core_reset,seed=8: PROBE FAIL no core reset reached a slice with a port 1 strobe in its edge register
    PASS: the probes check failed its bad case probes_reset_cut_bad on its own message, as it must

Every case passed the check, and ``make check-own-probes`` passed the good
RTL on all twelve runs in 40 s.

The idle detect fault trips the link item as well in the other runs that we
tried (workload, idle, credit_starve and queue_sweep), so its case runs in
egress_alternate. In those runs the root clock gate closes while the link macro's
registered enable is still high, and the probes, which sample on the free
clock, count the held enable as a second read of the same word. The design
never closes the gate there, because a read is granted only to a busy reader
or pointer manager, and the link block's busy flag covers the enable after
the grant.

Not done
~~~~~~~~

- Slice mutants 96 and 99 and top mutant 6 survive and are listed as misses
  in the design review notes. Mutant 96 needs a crossing whose link word
  still waits behind another write. Mutants 99 and 6 change when a page
  returns to admission, which the interface notes leave free, and mutant 6
  changes more only in a case that no run reaches.
- The gate-level runs, ``make sim`` and the whole sign-off of either level
  were not run. The bench passed with no mutant on inside each repeated draw
  (the bench item of both runs).
- Each bad case of the probe items was run at one seed, under the four-state
  simulator only. The sign-off's bench does not run them.

A fill's word-present bit on a join into an empty fill queue
------------------------------------------------------------

One fault outside the draws passed every bench run: in the pointer manager,
the assignment of ``fill_have[0]`` from ``lookup_hit`` where a dequeue joins
an empty head fill queue with no fill leaving, removed. Entry 0 then keeps
the word-present bit that its last occupant left. When entry 0 empties, it
takes the bit of the second entry, which holds the lookup result of the last
fill that joined as the second entry. The bit differs from the joining
fill's own lookup result in two cases:

- Left low while the fill's own link word still waits in the link write
  queue: the fill reads the link macro, which returns the same word unless
  the write still waits behind another, so that case alone only delays the
  queue's next packet, as slice mutant 96 does.
- Left high while the fill's own word is not queued: the fill writes the
  head table at once with the word at the head of the link write queue,
  which no link read returned, and the queue's next head is wrong at the
  pins.

The second case needs a fill that joined as the second entry with its word
in hand. A scratch monitor bound into the pointer manager (not committed),
run with the simulator that sign-off uses and the bench of 9a2618f, found that
case four times in slice 7 of same_queue on the unchanged RTL, in the
``deep_queues`` phase. On the faulty RTL the first fill of the first case,
in slice 1 at 3,435 ns, read the link macro and came later, and slice 7's
fills then no longer met that way. Every run passed on the faulty RTL with
that bench (run join_before, ``make sim`` with ``SIM_RTL`` naming the faulty
copy).

same_queue now ends with ``fill_after_queued_word`` in slice 5. Stream 0
sends six 64-byte packets in turn to two queues of port 0, so that a dequeue
of one meets the link write to its own next packet while the other's fill
waits. Stream 1 sends two 64-byte packets to an empty queue of port 1, the
second after a gap of 0 to 7 cycles, so that the first is dequeued with the
second already linked, just after the fill queue has emptied. Each of the
eight rounds ends with a drain. The scratch monitor counted the second case
in six of the eight rounds on the unchanged RTL. On the faulty RTL
same_queue fails in the first of them, at the pins, and the other eleven
runs pass (run join_after)::

    ERROR cycle 5947: packet 558 (stream 0, queue 0x0fd, slice 5, 64 bytes) left on egress 1
    ERROR cycle 5947: packet 558 (stream 0, queue 0x0fd, slice 5, 64 bytes) left with queue 0x505

The free-page list's assertion then fails on a page freed twice. same_queue
grew from 5,915 to 7,057 cycles, and the sign-off's bench item passes all
twelve runs in 15.9 s of simulation (run bench_join, ``signoff run
signoff/voq_top.toml --only lock,design,bench``).

The probes now count the fills that join an empty fill queue, and those of
them over a bit left high with their own word not queued or over a bit left
low with their word queued. same_queue fails without one of the first kind,
unless the bench stopped on an error first, as it does with the bad case
probes_full_fill_bad. Under the four-state simulator (run probes_join,
``make check-own-probes``, all twelve runs pass)::

    test=same_queue,seed=3: PROBE fills into an empty queue: 191, 10 over a word-present bit left high with their word not queued, 6 over a bit left low with their word queued

The bad case ``probes_fill_leftover_bad`` clears the bit as entry 0 empties,
which changes no output, since a joining fill always sets the bit. Its
bench passes and the probes fail on their own message alone (run
probes_join_bad, ``make check-own-probes-bad``, every case passes)::

    PROBE fills into an empty queue: 191, 0 over a word-present bit left high with their word not queued, 7 over a bit left low with their word queued
    PROBE FAIL no fill joined an empty fill queue over a word-present bit left high

Not done, and weaknesses:

- The probe item holds the unchanged RTL to reaching the case. It does not
  show that a faulty design reaches it, as the four cases of slice 7 show.
  The new phase was run on the faulty RTL at seed 3 only.
- ``.ci/run`` in a clean clone with an empty HOME ran ``make check`` on this
  bench: the top's bench, coverage and mutant draw pass, and the draw's
  survivors are top 6, 10 and 96, as before. The fault is not among the
  draw's mutants. The slice's own draws, the gate-level runs and the whole
  sign-off were not run for this change.
