Slice outline after the first placement
=======================================

The slice was first placed in the outline of the plan (section "Slice
outline"), 201.96 x 164.16 um, with the twelve memories where the plan puts
them and every signal pin on the north edge. The plan's cell area was an
estimate of 3,600 um² for 24,000 cells, a quarter of them scan flops.

Run slice-p1 measured far more. Synthesis gave 33,447 cells, 11,535 of them
registers, and placement 37,201 cells and 4,729 taps. The detailed placer
reported::

    [INFO DPL-0009] Utilization: 63.7%
    Design area 20546 um^2 63% utilization.

The registers sit mostly in the per-queue counts (2,618), the bank registers
(3,236) and the output buffer (2,356), so INFLIGHT alone cannot bring the
count back near the plan (see :doc:`slice_cell_count`).

We kept the width and every macro x position and raised the height in steps
of 2.16 um, as the plan provides, until the placed utilization came to 54%.
That took 13 steps, to 192.24 um. The middle band, the logic band and the pin
edge moved up with the height; the bank band stayed on the south edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Core (um²)
     - Utilization
   * - slice-p1
     - 201.96 x 164.16
     - 32,368
     - 63.7%
   * - slice-p2
     - 201.96 x 192.24
     - 37,978
     - 54.1%
   * - slice-p5
     - 201.96 x 192.24
     - 37,978
     - 53.8%

The top grows with the slices. With the 2.16 um margins, the 56.16 um spine
and a strip of 8% for revision B, the top die is 847.80 x 483.84 um, where the
plan has 423.36 um. The strip is 38.88 um (8.04% of the height).

The memories stand on a 2.16 um grid in y rather than at the plan's y of
1.08 um. Their M4 pins lie on a 0.048 um pitch from their origin, and the M4
tracks start at 0.012 um, so an origin at 1.08 um puts every pin exactly
between two tracks; at 2.16 um each pin is on a track. The banks start at
y = 2.16 um and the middle-band macros hang from the bottom of the logic band
on the same grid.

Not checked: utilization after the clock tree and routing, which adds
buffers; the plan's figure of 54% is for the routed slice.
