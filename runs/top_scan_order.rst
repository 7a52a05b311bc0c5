Scan order and reset bypass at the top
======================================

The first whole sign-off of the top (top-r6) left three items open that came
from the RTL and the scan stitching, not from the layout.

- crossings: synthesis built the reset synchronizer's test bypass
  ``test_mode ? reset_pin_n : held_n`` as an OA222 with a consensus term, so
  ``rst_n`` reached the region reset registers structurally, though
  ``test_mode = 0`` cuts it logically.
- equiv and rtl, item macros: the top's chains put top flops and lockup
  latches ahead of each slice chain, while the RTL tied every slice's scan
  inputs to the scan pins, so 16 of the 2,664 slice inputs differed.

Changes
-------

- The bypass is one kit cell, ``AO22x1`` in ``voq_reset_sync``, with
  ``test_mode`` and its inverse on the two AND terms.
- Each top chain starts with its slice chain: chain k enters ``u_slice_k`` at
  ``scan_in[k]``, and chain 8 runs through the ring chains of ``u_slice_0``
  to ``u_slice_7``, which the RTL now joins in that order. The top's flops
  follow.
- Every slice chain ends on its own lockup latch, so no latch is needed
  between a slice and what follows it. The latch opens at the falling edge,
  and in slice-r6 the flow's constraints still gave the scan outputs the
  functional ports' 70% budget::

      Startpoint: scan_lockup_1_0 (negative level-sensitive latch clocked by ring_clk)
      Endpoint: scan_out[1] (output port clocked by ring_clk)
      -903.87   slack (VIOLATED)

  The next chain element sits beside the slice edge, so the scan outputs now
  give the top 20% of the period, in the flow's constraints and at sign-off.
  slice-r7 met setup by +20.9 ps in the flow and +24.9 ps at sign-off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - top-r6
     - top-r7 and later
   * - crossings
     - open, other/rst_n
     - 6 of 6 items pass; the shift-mode entry for the reset pins matched
       nothing and was removed
   * - equiv, item macros
     - 16 of 2,664 slice inputs differ
     - pass
   * - rtl, item macros
     - 16 of 2,664 slice inputs differ
     - pass

The stitching logged, for top-r9::

    scan.tcl: chain 0 on clk: u_slice_0, then 1187 top flops, 8 lockup latches
    scan.tcl: chain 8 on ring_clk: the eight slices, then 138 top flops, 0 lockup latches

and for the slice::

    scan.tcl: chain 0 on clk: 10014 flops, 278 branches, 278 lockup latches, scan_in[0] to scan_out[0]
    scan.tcl: chain 1 on ring_clk: 233 flops, 1 branches, 1 lockup latches, scan_in[1] to scan_out[1]

The own scan shift check flushes all nine top chains through the routed top
with the routed slice under every instance (run record Own sign-off checks).
