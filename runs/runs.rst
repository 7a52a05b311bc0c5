Runs
====

Each row is one run of the layout flow from a synthesized netlist. Slack is
for setup at the slow corner with the constraints' 5% derates and 30 ps
uncertainty, at the last stage that the run reached. Up to placement the
clocks are ideal, so hold has no meaning there. From the clock tree on,
hold is the worst hold slack at the fast corner, with the count of hold
buffers. Overflow is that of global routing in tracks, and DRC the router's
count of violations. Cells are placed cells without taps, fill and macros.
The RTL changed between most runs, so each row gives the synthesized count
of its own netlist.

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
   * - slice-c1
     - slice
     - clock tree, stopped
     - -279.9
     -
     - -262.9 before repair, 6,001 buffers
     - n/a
     - n/a
     - 38,825
     - 32,053, not counted
     - :doc:`slice_clock_tree`
   * - slice-c2
     - slice
     - clock tree
     - -17.5
     - -37.7
     - +9.2, 844 buffers
     - n/a
     - n/a
     - 38,825
     - 32,053, not counted
     - :doc:`slice_clock_tree`
   * - slice-c3
     - slice
     - clock tree
     - +30.2
     - 0
     - +10.0, 1,078 buffers
     - n/a
     - n/a
     - 38,825
     - 32,053, not counted
     - :doc:`slice_clock_tree`
   * - slice-g1
     - slice
     - global route
     - +14.1
     - 0
     - 1,146 buffers
     - 617
     - n/a
     - 38,825
     - 28,158, not counted
     - :doc:`slice_routing`
   * - slice-g2
     - slice
     - global route
     - +2.7
     - 0
     - 939 buffers
     - 13
     - n/a
     - 38,825
     - 28,158, not counted
     - :doc:`slice_routing`
   * - slice-r1
     - slice
     - detailed route
     - +2.1
     - 0
     - not reported
     - 0
     - 330
     - 38,825
     - 28,158, not counted
     - :doc:`slice_routing`
   * - slice-r2
     - slice
     - GDS
     - +27.2
     - 0
     - +9.6, 1,163 buffers
     - 0
     - 0
     - 38,825
     - 28,158, 33,151
     - :doc:`slice_routing`
   * - slice-r3
     - slice
     - GDS
     - +25.0
     - 0
     - +9.7, 1,143 buffers
     - 0
     - 0
     - 38,825
     - 28,158, 33,151
     - :doc:`slice_routing`
   * - slice-r4
     - slice
     - GDS
     - +24.4
     - 0
     - +9.6, 1,143 buffers
     - 0
     - 0
     - 38,825
     - 28,158, 33,151
     - :doc:`slice_routing`
   * - slice-r5
     - slice
     - GDS, whole sign-off
     - +28.3
     - 0
     - +9.5
     - 0
     - 0
     - 38,825
     - 28,146, 34,809
     - :doc:`signoff`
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
   * - top-p4
     - top
     - detailed placement
     - -16.1
     - -88.0
     - n/a
     - n/a
     - n/a
     - 410,201
     - 21,084, 33,755
     - :doc:`top_spine_buffers`
   * - top-p5
     - top
     - detailed placement
     - -18.9
     - -35.1
     - n/a
     - n/a
     - n/a
     - 410,201
     - 21,084, 34,017
     - :doc:`top_spine_buffers`
   * - top-p6
     - top
     - detailed placement
     - -64.8
     - -437.2
     - n/a
     - n/a
     - n/a
     - 410,201
     - 21,084, 32,814
     - :doc:`top_spine_buffers`
   * - top-p7
     - top
     - detailed placement
     - -230.8
     - -9,327
     - n/a
     - n/a
     - n/a
     - 410,201
     - 21,084, not counted
     - :doc:`top_spine_buffers`
   * - top-c2
     - top
     - clock tree
     - +32.0
     - 0
     - +10.4, 2,212 buffers
     - n/a
     - n/a
     - 410,201
     - 21,084, not counted
     - :doc:`top_clock_tree`
   * - top-c6
     - top
     - clock tree
     - +8.0
     - 0
     - +5.8, 4,201 buffers
     - n/a
     - n/a
     - 410,201
     - 21,084, not counted
     - :doc:`top_clock_tree`
   * - top-c8
     - top
     - clock tree
     - +30.9
     - 0
     - +10.0, 2,593 buffers
     - n/a
     - n/a
     - 410,201
     - 21,084, not counted
     - :doc:`top_clock_tree`
   * - top-g1
     - top
     - global route, stopped
     - not reported
     - 
     - 
     - 88
     - n/a
     - 410,201
     - 21,084, not counted
     - :doc:`top_routing`
   * - top-g2
     - top
     - global route, stopped
     - not reported
     - 
     - 
     - 262
     - n/a
     - 410,201
     - 21,084, not counted
     - :doc:`top_routing`
   * - top-g3
     - top
     - global route
     - not reported
     - 
     - 
     - 0
     - n/a
     - 410,201
     - 21,084, not counted
     - :doc:`top_routing`
   * - top-r1
     - top
     - detailed route
     - not reported
     - 
     - 
     - 0
     - 24
     - 410,201
     - 21,084, not counted
     - :doc:`top_routing`
   * - top-r2
     - top
     - detailed route
     - not reported
     - 
     - 
     - 0
     - 0
     - 410,201
     - 21,084, not counted
     - :doc:`top_routing`
   * - top-r3
     - top
     - GDS
     - +28.1
     - 0
     - +9.6, 5,474 buffers
     - 0
     - 0
     - 410,201
     - 21,084, 41,310
     - :doc:`top_routing`
   * - top-r4
     - top
     - GDS
     - +28.0
     - 0
     - +9.6, 5,474 buffers
     - 0
     - 0
     - 410,201
     - 21,084, 41,325
     - :doc:`top_clock_tree`
   * - top-r5
     - top
     - GDS
     - +28.0
     - 0
     - +9.6, 5,474 buffers
     - 0
     - 0
     - 410,201
     - 21,084, 41,323
     - :doc:`top_routing`
   * - top-r6
     - top
     - GDS, whole sign-off
     - +34.8
     - 0
     - +9.4
     - 0
     - 0
     - 410,201
     - about 21,100, about 41,300
     - :doc:`signoff`
   * - slice-r6
     - slice
     - GDS
     - -903.9 (scan outputs from their new lockup latches; every functional path met)
     - -1,245.4
     -
     - 0
     - 0
     - 38,825
     - 28,146, not counted
     - :doc:`top_scan_order`
   * - slice-r7
     - slice
     - GDS, whole sign-off (SIGNOFF PASS, again in the release run)
     - +24.9
     - 0
     - +9.4
     - 0
     - 0
     - 38,825
     - 28,146, 35,184
     - :doc:`signoff`, :doc:`release`
   * - top-r7
     - top
     - GDS
     - +31.5 (flow)
     - 0
     -
     - 0
     - 0
     - 410,201
     - not counted
     - :doc:`top_power_grid`
   * - top-r8
     - top
     - global route, failed; then GDS
     - not reported
     -
     -
     - 363 M7 edges with stacks every 0.256 um
     - 143,611 minimum-cut markers with 2.0 um straps
     - 410,201
     - not counted
     - :doc:`top_power_grid`
   * - top-r9
     - top
     - GDS, whole sign-off
     - +30.0
     - 0
     - +10.8
     - 0
     - 0 (router); 58,866 M7.W.5 at sign-off
     - 410,201
     - 21,497, 44,993
     - :doc:`signoff`
   * - top-r10
     - top
     - GDS, whole sign-off
     - +32.0
     - 0
     - +10.7
     - 0
     - 0 (router)
     - 410,201
     - 21,497, 44,480
     - :doc:`signoff`
   * - rev-b-r1
     - top, revision B
     - GDS, sign-off of layout and timing
     - +32.0
     - 0
     - +10.7
     - n/a
     - 0 (router)
     - 377,237
     - 21,497, 44,480
     - :doc:`rev_b`
   * - top-r11
     - top
     - GDS; drop fed at the bumps (sign-off power and ir only)
     - +29.2 (flow)
     - 0
     - met (flow)
     - 0
     - 0 (router)
     - 410,201
     - 21,497, n/a
     - :doc:`top_power_grid`
   * - top-r12
     - top
     - GDS; whole sign-off stopped in DRC, electrical failed (one ring port
       net, 392 ps slew)
     - +37.5 (flow)
     - 0
     - met (flow)
     - 0
     - 0 (router)
     - 410,201
     - 21,497, n/a
     - :doc:`top_power_grid`, :doc:`slice_power_feed`
   * - top-r13
     - top
     - GDS, whole sign-off (OPEN on ir alone, 28 passed, again in the
       release run)
     - +33.2
     - 0
     - +10.2
     - 0
     - 0 (router), 0 (sign-off)
     - 410,201
     - 21,497, 41,654
     - :doc:`signoff`, :doc:`release`
   * - rev-b-r2
     - top, revision B
     - GDS, whole sign-off in the release run (OPEN on ir alone, 29
       passed); two earlier runs stopped in DRC
     - as top-r13
     - 0
     - as top-r13
     - n/a
     - 0 (router), 0 (sign-off)
     - 377,237
     - 21,497, 41,654
     - :doc:`rev_b`, :doc:`release`
   * - slice-r8
     - slice
     - GDS, whole sign-off in the release run r12 of release 1.1 (PASS,
       28 passed) and again in runs r13 and r14 with the same figures; in run r11
       OPEN on one coverage item alone
     - +33.1
     - 0
     - +9.1
     - 0
     - 0
     - 38,825
     - 28,162, 32,942
     - :doc:`release`
   * - top-r14
     - top
     - GDS, whole sign-off in the release run r12 of release 1.1 (OPEN on
       ir alone, 28 passed); in run r11 stopped in DRC
     - +23.8
     - 0
     - +10.1
     - 0
     - 0 (router), 0 (sign-off)
     - 410,201
     - 21,761, 35,882
     - :doc:`release`
   * - rev-b-r3
     - top, revision B
     - GDS, whole sign-off in the release run r12 of release 1.1 (OPEN on
       ir alone, 29 passed); in run r11 stopped in DRC
     - as top-r14
     - 0
     - as top-r14
     - n/a
     - 0 (router), 0 (sign-off)
     - 377,237
     - 21,761, 35,882
     - :doc:`release`
   * - top-r15
     - top
     - GDS, whole sign-off in run r14 (OPEN on ir alone, 28 passed); the
       schedulers and ring node of commit 22f4d8f
     - +11.6
     - 0
     - +9.7
     - 0
     - 0 (router), 0 (sign-off)
     - 410,201
     - 21,519, 37,357
     - :doc:`egress_schedulers`
   * - rev-b-r4
     - top, revision B
     - GDS, whole sign-off in run r14 (OPEN on ir alone, 29 passed)
     - as top-r15
     - 0
     - as top-r15
     - n/a
     - 0 (router), 0 (sign-off)
     - 377,237
     - 21,519, 37,357
     - :doc:`egress_schedulers`
   * - top-h1
     - top
     - final database from top-r15's placement; hold margin 0 ps; timed one corner
       a session on the flow's extraction
     - +7.0
     - not read
     - +7.6, 1,418 hold buffers
     - not read
     - not read
     - 410,201
     - 21,519, 36,000
     - :doc:`top_hold_repair`
   * - top-h2
     - top
     - final database from top-r15's placement; hold margin 0 ps at global routing; timed one corner
       a session on the flow's extraction
     - +10.0
     - not read
     - +8.5, 1,490 hold buffers
     - not read
     - not read
     - 410,201
     - 21,519, 36,904
     - :doc:`top_hold_repair`
   * - top-h3
     - top
     - final database from top-r15's placement; hold repair keeps 25 ps of setup; timed one corner
       a session on the flow's extraction
     - +11.6
     - not read
     - +11.5, 1,844 hold buffers
     - not read
     - not read
     - 410,201
     - 21,519, 37,294
     - :doc:`top_hold_repair`
   * - top-h4
     - top
     - final database from top-r15's placement; as top-h3, hold margin 0 ps; timed one corner
       a session on the flow's extraction
     - -4.4
     - not read
     - +10.1, 1,441 hold buffers
     - not read
     - not read
     - 410,201
     - 21,519, 36,844
     - :doc:`top_hold_repair`
   * - top-h5
     - top
     - final database from top-r15's placement; each corner's own port reference, hold margin 10 ps; timed one corner
       a session on the flow's extraction
     - +47.0
     - not read
     - -13.3, 1,767 hold buffers
     - not read
     - not read
     - 410,201
     - 21,519, 37,342
     - :doc:`top_hold_repair`
   * - top-h6
     - top
     - final database from top-r15's placement; each corner's own port reference, hold margin 5 ps; timed one corner
       a session on the flow's extraction
     - +42.0
     - not read
     - -7.2, 1,413 hold buffers
     - not read
     - not read
     - 410,201
     - 21,519, 35,982
     - :doc:`top_hold_repair`
   * - top-h7
     - top
     - final database from top-r15's placement; each corner's own port reference, hold margin 0 ps; timed one corner
       a session on the flow's extraction
     - +41.8
     - not read
     - -8.0, 1,471 hold buffers
     - not read
     - not read
     - 410,201
     - 21,519, 36,057
     - :doc:`top_hold_repair`
   * - top-r16
     - top
     - GDS, whole sign-off in run r15 (OPEN on ir alone, 28 passed);
       top-h6 with the routed top's hold ECO (179 hold cells)
     - +38.2
     - 0
     - +11.8, 1,592 hold buffers
     - 2 gcell edges (global routing)
     - 0 (router), 0 (sign-off)
     - 410,201
     - 21,519, 36,161
     - :doc:`top_hold_repair`
   * - rev-b-r5
     - top, revision B
     - GDS, whole sign-off in run r15 (OPEN on ir alone, 29 passed)
     - as top-r16
     - 0
     - as top-r16
     - n/a
     - 0 (router), 0 (sign-off)
     - 377,237
     - 21,519, 36,161
     - :doc:`top_hold_repair`
   * - top-v1
     - top
     - final database; hold cells from the tree on, leaves at 60 ps of
       clock slew
     - not measured
     - not measured
     - 5,968 hold buffers
     - 0
     - 0 (router)
     - 410,201
     - 21,497, 41,627
     - :doc:`top_recovery`
   * - top-v2
     - top
     - GDS; sign-off's slack, electrical and clock checks pass
     - +38.0
     - 0
     - +10.1, 1,506 hold buffers
     - 0
     - 0 (router)
     - 410,201
     - 21,497, 37,333
     - :doc:`top_recovery`
   * - top-v3
     - top
     - final database; register tree without the slices, slices hung on
       taps
     - -4.2 (flow)
     - -4.9
     - +10.0 (flow), 1,232 hold buffers
     - 0
     - 0 (router)
     - 410,201
     - 21,497, 36,765
     - :doc:`top_recovery`
   * - top-v4
     - top
     - final database; placement without inverters in its repairs
     - +12.8 (flow)
     - 0
     - -1.3 (flow), 1,648 hold buffers
     - 0
     - 0 (router)
     - 410,201
     - 21,497, 35,193
     - :doc:`top_recovery`
   * - top-v7
     - top
     - GDS; sign-off's slack, electrical and clock checks pass; placement
       without INVx1 and INVx2 in its repairs
     - +33.2
     - 0
     - +9.0, 1,628 hold buffers
     - 0
     - 0 (router)
     - 410,201
     - 21,497, 36,081
     - :doc:`top_recovery`
   * - slice-v1
     - slice
     - GDS, sign-off of slack, electrical and clocks (clock slew fails)
     - +20.9
     - 0
     - +9.5, 665 hold buffers
     - 0
     - 0
     - 38,825
     - 28,146, 33,322
     - :doc:`slice_recovery`
   * - slice-v2
     - slice
     - GDS, sign-off of slack, electrical and clocks
     - +38.4
     - 0
     - +7.7, 597 hold buffers
     - 0
     - 0
     - 38,825
     - 28,146, 32,938
     - :doc:`slice_recovery`
   * - slice-v3
     - slice
     - GDS, whole sign-off (FAIL on the static drop)
     - +38.7
     - 0
     - +7.3, 536 hold buffers
     - 0
     - 0
     - 38,825
     - 28,146, 32,651
     - :doc:`slice_recovery`

The slice flow takes about 90 s from netlist to detailed placement on four
threads (global placement 23 s, repair 8 s, detailed placement 10 s, the
rest in the floorplan steps and in loading). From there to GDS slice-r4 took
another 142 s: the tree 42 s, global route 27 s, detailed route and fill 41 s
on eight threads, and the final report and GDS 32 s. The top takes about 80 s on eight
threads to placement and peaks at 1.4 GB. Top-r5 went on from there to GDS
in 180 s: the tree 37 s, global route 37 s, detailed route and fill 35 s,
the final report 28 s and the GDS merge 43 s, at a peak of 2.5 GB.

Run top-c2 was timed against the placed slice's views, whose clock
insertion is 0; every later top run has the routed slice's views and
balances the slices against their insertion.

In slice-p5 the bank channels hold few cells. Its RTL keeps the page data in
the staging registers (4,351 flops) rather than in per-bank write and read
registers, so the placer gathers them in the middle band and under the pins.

.. image:: slice_placed.png
   :alt: Placed slice of run slice-p5, page banks along the south edge

.. image:: slice_routed.png
   :alt: Routed slice of run slice-r8, signal wires without supply straps

.. image:: top_placed.png
   :alt: Placed top of runs top-r15 and top-r16, eight slices about the spine

.. image:: top_routed.png
   :alt: Routed top of run top-r16, signal wires without supply straps
