Slice vector clock gates
========================

The slice's sign-off power report of slice-r7 splits its 10,247 flops'
3.41 mW by register. Four 256-bit vectors, 10% of the flops, take 0.98 mW of
it, 29%, and draw nearly all of it in their clock pins:

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Power (mW)
     - Per flop (uW)
   * - ``u_pointers.available``
     - 256
     - 0.246
     - 0.96
   * - ``u_pointers.nonempty``
     - 256
     - 0.246
     - 0.96
   * - ``u_free_pages.bitmap``
     - 256
     - 0.246
     - 0.96
   * - ``u_counts.count_valid``
     - 256
     - 0.244
     - 0.95
   * - Every other flop
     - 9,223
     - 2.425
     - 0.26

Each of these vectors changes at most a bit or two a cycle, named by a
queue or a page, but sat behind the root gate alone, so every flop took the
clock whenever the core ran. The other registers of the slice already have
group gates (the per-queue counts have one a queue).

Each group of sixteen bits now has a clock gate of its own
(``voq_clock_gate``), enabled when a pick, a head write, the last pointer
stage, a count write, an allocation or a free names the group, and during
reset, since the resets are synchronous. The flops inside a group still
decode their own bit, so the function does not depend on the gates, and
scan shift opens every gate as before. ``voq_free_pages`` and
``voq_pointer_manager`` take ``scan_en`` for the gates' test enable. Each
slice has 64 more gates (341 in all) and 16 more synthesized cells.

The RTL was checked before layout:

- The bench passed all twelve runs of the probes check, and every probe bad
  case still failed on its own message. The bad cases that copy a changed
  module (``voq_pointer_manager`` and ``voq_slice``) take the same change.
- The sign-off's function checks at the top (``--only
  lock,design,bench,coverage,mutants``) passed: mutants 28 of 30 and 19 of
  20, with the survivors listed in the run record Slice mutants.
- The synthesized slice was proved equivalent to the RTL
  (``make equiv-slice``).

The layout and power results of the gated slice are in the run record
Slice power and area recovery, run slice-v4.
