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

- The control draw's five survivors were not part of this work. Mutants 94
  (the reader's cursor length without reset) and 109 (the strobes dropped
  from the slice's registered busy flag) look equivalent: the length is
  loaded before it is used, and the gate's enable takes the strobes directly.
  Mutant 99 (a head fill's hold on page release read from the wrong entry)
  can only hold a page back for longer. Mutants 96 (the fill queue's
  word-present bit when one fill enters as another leaves) and 98 (one entry
  of the prefetch's compare against waiting link writes) sit in the head fill
  and prefetch paths and may be reachable. None has a test yet.
- The slice's gate-level runs (``--only gatesim``) pass, 24 of 24, on the
  synthesized slice and the routed slice-r7, both copied from the routed
  base. The top's gate-level runs and the whole sign-off of either level were
  not run.
