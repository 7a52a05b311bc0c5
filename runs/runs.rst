Runs
====

Each row is one run of the layout flow from a synthesized netlist. Slack is
for setup at the slow corner with the constraints' 5% derates and 30 ps
uncertainty, after placement with ideal clocks, so hold has no meaning yet.
No run has been routed, so overflow and DRC counts are not known. Cells are
placed cells without taps, fill and macros. The RTL changed between most
runs, so each row gives the synthesized count of its own netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Die (um²)
     - Cells (synthesis, placed)
     - Record
   * - slice-p1
     - slice
     - detailed placement
     - +64
     - 0
     - n/a
     - n/a
     - n/a
     - 33,154 (201.96 x 164.16)
     - 33,447, 37,201
     - :doc:`slice_outline`
   * - slice-p2
     - slice
     - detailed placement
     - not reported
     -
     - n/a
     - n/a
     - n/a
     - 38,825 (201.96 x 192.24)
     - 32,523, not counted
     - :doc:`slice_outline`
   * - slice-p3
     - slice
     - detailed placement
     - -16.6
     - -18.5
     - n/a
     - n/a
     - n/a
     - 38,825
     - 29,989, 34,156
     -
   * - slice-p4
     - slice
     - global placement, stopped
     -
     -
     - n/a
     - n/a
     - n/a
     - 38,825
     - 32,272, not counted
     - :doc:`constraint_gaps`
   * - slice-p5
     - slice
     - detailed placement
     - +0.9
     - 0
     - n/a
     - n/a
     - n/a
     - 38,825
     - 32,053, 36,559
     - :doc:`constraint_gaps`
   * - top-p1
     - top
     - global placement, stopped
     -
     -
     - n/a
     - n/a
     - n/a
     - 410,201 (847.80 x 483.84)
     - 20,333, not counted
     - :doc:`constraint_gaps`
   * - top-p2
     - top
     - detailed placement
     - -37.2
     - -88.2
     - n/a
     - n/a
     - n/a
     - 410,201
     - 20,337, 32,929
     - :doc:`top_placement`
   * - top-p3
     - top
     - detailed placement
     - -8.6
     - -28.5
     - n/a
     - n/a
     - n/a
     - 410,201
     - 21,027, 33,085
     - :doc:`top_placement`

The slice flow takes about 90 s from netlist to detailed placement on four
threads (global placement 23 s, repair 8 s, detailed placement 10 s, the
rest in the floorplan steps and in loading). The top takes about 80 s on eight
threads and peaks at 1.4 GB.

In slice-p5 the bank channels hold few cells. Its RTL keeps the page data in
the staging registers (4,351 flops) rather than in per-bank write and read
registers, so the placer gathers them in the middle band and under the pins.

.. image:: slice_placed.png
   :alt: Placed slice of run slice-p5, page banks along the south edge

.. image:: top_placed.png
   :alt: Placed top of run top-p3, eight slices about the spine
