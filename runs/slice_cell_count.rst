Slice cell count and INFLIGHT
=============================

The plan sets INFLIGHT, the number of packets in flight per slice, from the
cell count: 24,000 placed cells for a slice. We counted at the first
synthesis and the first placement of each run, with scan flops, clock gates,
lockup latches and the placer's buffers included, and taps left out.

.. list-table::
   :header-rows: 1

   * - Run
     - INFLIGHT
     - Synthesized cells
     - Registers
     - Placed cells
   * - slice-p1
     - 16
     - 33,447
     - 11,535
     - 37,201
   * - slice-p3
     - 16
     - 29,989
     - 11,668
     - 34,156
   * - slice-p5
     - 16
     - 32,053
     - 10,568
     - 36,559

On one netlist of the RTL in between, synthesis alone gave 26,007 cells at
INFLIGHT = 8, 27,340 at 16 and 29,342 at 24. Placement adds 11 to 14%. The
slot table is a small part of the slice: in slice-p5 the registers are in
the page staging (4,351), the per-queue counts (2,618), the reader (766), the
pointer manager (696), the tracker (549) and the ring node (479).

INFLIGHT = 8 is nearest to 24,000 cells, at about 29,500 placed on that
netlist, but no setting of INFLIGHT reaches it. The count is set by the
staging and the per-queue counts.

The setting also has to keep the sustained workload at 512 Gb/s. With the
slice of the workload throughput fix and INFLIGHT = 8, every bench run
passed and the workload measured 512.000 Gb/s in and 512.000 Gb/s out (bench
workload, seed 1), the same as at 16. INFLIGHT is therefore set to 8.
