Top hold repair and port references
===================================

Top-r15 missed two of release 1.1's targets with a netlist that differs
little from release 1.1's: 37,357 cells at the top (300,893 in all levels,
against 300,000) and +11.6 ps of setup at SS against +15 ps. Its worst setup
path ran from ``ing0_bytes[7]`` through two hold buffers (96 ps at SS) into
``u_ingress_0.head_control[12]``. This record gives the cause, seven trial
layouts of the top from top-r15's placement (top-h1 to top-h7), and the
layout that keeps both targets, top-r16 with revision B's rev-b-r5, signed
off in run r15.

Cause
-----

The top's port delays count from the register nearest each clock's mean
arrival (``at_mean_arrival``). The sign-off times each corner in a session of
its own, so it takes a register for each corner. The layout's repairs after
the tree and at global routing run in one session with both corners loaded,
where ``at_mean_arrival`` takes the one register whose worst gap to the two
corners' means is least. On the routed database of the first trial layout
(top-h1, below), timed on the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register of ``clk``
     - Worst setup at SS (ps)
     - Worst hold at FF (ps)
   * - slow corner alone
     - ``g_gather[1].u_gather.g_port[1].label_q[11]``
     - +7.0
     - n/a
   * - fast corner alone
     - ``g_spine[3].u_spine.g_stream[1].payload_q[59]``
     - n/a
     - +7.6
   * - both corners, as in the layout's repairs
     - ``g_spine[3].u_spine.g_stream[0].payload_q[14]``
     - +18.1
     - +3.2

The clock arrivals of the registers read were equal to the picosecond in
all three sessions, so the reference alone moved the ports' slack. On
top-r15 the two corners' session read +18.4 ps of setup and +8.5 ps of hold
where the corners alone read +9.5 and +9.9 ps. The repairs therefore judged
the ingress setup paths up to 11 ps better than the sign-off does and their
hold paths 1 to 4 ps worse.

Two more effects add to this on the ports' hold paths, where the 5% derates
apply to the whole insertion on both sides (run record Top cell and power
recovery, section Where the hold buffers were):

- The estimates before routing disagree with the routed wires at FF by tens
  of picoseconds, in both directions. Global routes put the fast corner's
  clock insertion about 70 ps later than the extracted tree (348 against
  280 ps at ``g_gather[2].u_gather.g_port[0].data_q[101]`` in top-h1). Of
  top-r15's 1,935 hold buffers, 502 of the 589 put in at global routing sat
  on paths with 30 ps or more of hold slack at FF on the routed wires (221
  with 60 ps or more), and 1,222 of the 1,346 from the tree on paths with
  20 to 40 ps. The ingress ``packet_slice`` registers went the other way:
  +12.3 ps on global routes and -13.3 ps once routed in top-h5.
- The hold repair puts its cell at the driver that the short and the long
  path share, as long as the estimate leaves that driver's setup slack
  positive. In top-r15, top-h1, top-h3 and top-h4 the worst setup path
  carries such cells (HB1xp67 to HB4xp67, 32 to 104 ps at SS) at the input
  of its last gate or at the register's data pin.

Trial layouts
-------------

Each trial ran the top's stages from the tree to the final database on
top-r15's placement, in a copy of the build, and was timed in one session a
corner on the flow's final extraction with the constraints read as the
sign-off reads them (each corner's own reference). Top-r15 read +9.5 ps of
setup that way where its sign-off read +11.6 ps. Cells are the top's
standard cells; the target for the top is 36,464 (300,000 less eight slices
of 32,942).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change from top-r15
     - Cells
     - Hold cells
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - top-r15
     - none
     - 37,357
     - 1,935
     - +9.5
     - +9.9
   * - top-h1
     - hold margin 0 ps at the tree and at global routing
     - 36,000
     - 1,418
     - +7.0
     - +7.6
   * - top-h2
     - hold margin 0 ps at global routing only
     - 36,904
     - 1,490
     - +10.0
     - +8.5
   * - top-h3
     - hold repair in a call of its own that keeps 25 ps of setup
     - 37,294
     - 1,844
     - +11.6
     - +11.5
   * - top-h4
     - top-h3 with hold margin 0 ps
     - 36,844
     - 1,441
     - -4.4
     - +10.1
   * - top-h5
     - each corner's own reference register, hold margin 10 ps
     - 37,342
     - 1,767
     - +47.0
     - -13.3
   * - top-h6
     - each corner's own reference register, hold margin 5 ps
     - 35,982
     - 1,413
     - +42.0
     - -7.2
   * - top-h7
     - each corner's own reference register, hold margin 0 ps
     - 36,057
     - 1,471
     - +41.8
     - -8.0
   * - top-r16
     - top-h6 and the routed top's hold ECO
     - 35,992
     - 1,423
     - +30.4
     - +8.4

Top-h1 and top-h2 took cells out but left the worst setup path short, now
at ``u_ingress_0.packet_slice[2]`` behind an HB4xp67 at its data pin.
Top-h3 moved the hold cells off that pin but not off the paths that were
short in the estimates only, and top-h4 shows how far the setup paths
swing between layouts whose hold repair differs a little. With each
corner's own reference (top-h5 to top-h7) the ingress setup paths came out
with 42 to 47 ps of slack, and the cells fell below the target at 5 ps of
margin. In each of these three the worst hold ends were the six ingress
``packet_slice`` registers (-2.7 to -13.3 ps), whatever the margin, because
their short paths from ``ing*_queue`` were slower in the estimates than once
routed (25 ps in top-h5).

The hold ECO
------------

``flow/scripts/top_eco.tcl`` (``make top-eco``, between routing and the
final database) reads the routed and filled top, extracts it, and reads the
constraints again with each corner's own reference. Each end under
``TOP_ECO_HOLD_FLOOR`` gets one hold cell before an input pin of its
worst hold path. Of the path's three input pins with the most setup slack,
each takes HB1xp67 to HB4xp67 on trial, and the trial that lifts the end
most while every path through the new cell keeps ``TOP_ECO_SETUP_FLOOR``
(25 ps) is made. The input nets stay held, so no cell goes onto a port's
net. Only the new cells are legalized, the nets that they cut lose their
wires, and the router joins them again from the wires that are left. At
a floor of 8 ps it added 10 cells to top-h6 in 11 s, and the router ended
with no violations::

    [INFO FLW-1300] top_eco.tcl: routed, worst setup slack 42.0 ps, hold slack -7.2 ps
    [INFO FLW-1302] top_eco.tcl: HB2xp67_ASAP7_75t_R before u_ingress_0.packet_slice[2]$_DFFE_PP_/D, u_ingress_0.packet_slice[2]$_DFFE_PP_/D hold 15.1 ps, setup through it 106.9 ps
    [INFO FLW-1302] top_eco.tcl: HB1xp67_ASAP7_75t_R before rebuffer11684/A, u_ingress_0.g_entry[1].entry[278]$_DFF_P_/D hold 22.9 ps, setup through it 30.4 ps
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1303] top_eco.tcl: 10 hold cells added
    [INFO FLW-1300] top_eco.tcl: after the hold cells, worst setup slack 30.4 ps, hold slack 8.4 ps

A first whole sign-off of that layout was stopped once its slack check had
run: it read +39.3 ps of setup but +4.6 ps of hold at FF, on
``u_ingress_1.open_q`` from ``ing1_eop``, against the +5 ps target. The
sign-off's own extraction had chosen another reference register at FF
(``g_spine[2].u_spine.g_stream[1].payload_q[112]``), whose early arrival
lay about 8 ps later than that of the register the flow's extraction
chose, and the ports' hold paths lost that much. The floor went to 15 ps
(commit fed4ec2), which took 179 cells, and the setup through them stayed
at +30.4 ps in the flow's reading::

    [INFO FLW-1300] top_eco.tcl: routed, worst setup slack 42.0 ps, hold slack -7.2 ps
    [INFO FLW-1303] top_eco.tcl: 179 hold cells added
    [INFO FLW-1300] top_eco.tcl: after the hold cells, worst setup slack 30.4 ps, hold slack 15.0 ps

Top-r16 is top-h6 with this stage at the 15 ps floor, and rev-b-r5 is cut
from it. Both were built by ``make top-gds rev-b`` from commit fed4ec2,
which placed the top again with the new constraints. That placement gave
the same components and places as top-r15's, and the stages after it the
same figures as top-h6, so a clean build starts the tree from the same
database.

Run r15
-------

Run r15 is the sign-off of record of top-r16 and rev-b-r5, on 2026-12-22 on
a machine with 15 cores and 47 GB. The slice's layout, views and GDS were
not rebuilt (the GDS has the checksum of run r14's), so its sign-off of run
r14 stands, and the tops' levels checks found it. The two tops ran the
sign-off command whole with ``--record``, side by side at ``-j 7``, with the
project's own checks that need no top sign-off beside them, and then the
checks that read the tops' reports (``build/signoff_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Wall
     - Result
   * - voq_top
     - 21:16
     - 1:21:34
     - SIGNOFF OPEN voq_top (not signed off): 28 passed; open: ir
   * - voq_top_rev_b
     - 21:16
     - 1:20:10
     - SIGNOFF OPEN voq_top_rev_b (not signed off): 29 passed; open: ir
   * - own checks but three
     - 21:16 to 21:24
     - 0:00:00 to 0:06:41
     - PASS: scan shift at both levels, four-state reset, floorplans of both
       levels, SLVT 9.2%, idle power 10.0% (78.22 mW at full load), probes
       in 12 runs, bump and slice feed points, slice coverage alone (lines
       97.9%, branches 98.0%)
   * - check-own-rev-b, check-own-flat-timing, check-own-targets,
       check-own-top-ir
     - 22:38 to 22:49
     - 0:00:00 to 0:10:37
     - PASS: revision B (42 passed), flat timing (setup +38.3 ps, hold
       +9.1 ps), release targets (all six), the top's drop 0.37% on VDD and
       0.52% on VSS against 1.2%

The tops' DRC was again the last check to end, 81 minutes into each run.
The static drop under its ``tool:`` rows read 2.12% on VDD and 2.30% on VSS,
as in runs r13 and r14. CI (``.ci/run`` in a clean clone of commit fed4ec2,
with an empty HOME) passed beside the sign-off.

Excerpt of the base top's report (``signoff run signoff/voq_top.toml -j 7
--record``, run r15)::

    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        36 of 36 items passed, 200 s
    PASS  clocks       16 of 16 items passed, 710 s
    PASS  lvs          7 of 7 items passed, 911 s
    OPEN  ir           0 of 2 items passed, 1029 s
            fail drop/VDD: 2.1164 % (at most 1.2), 14.8 mV at u_slice_3 (744.66, 98.124) [open: tool: ...]
            fail drop/VSS: 2.3019 % (at most 1.2), 16.1 mV at u_slice_0 (103.14, 97.74) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 4885 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN voq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS in mission mode (``timing/func/SS/setup.rpt``,
lines cut) now carries one of the ECO's cells, with room to spare::

    Startpoint: ing0_bytes[4] (input port clocked by clk)
    Endpoint: u_ingress_0.head_control[10]$_DFF_P_
       1.0071 ^ input external delay
       1.2014 v eco_hold20851/Y (HB1xp67_ASAP7_75t_R)
       0.0382   slack (MET)

Release targets (``make check-own-targets``), before and after:

.. list-table::
   :header-rows: 1

   * - Target
     - Run r14 (top-r15, rev-b-r4)
     - Run r15 (top-r16, rev-b-r5)
   * - Standard cells, at most 300,000
     - 300,893 (8 x 32,942 + 37,357), FAIL
     - 299,697 (8 x 32,942 + 36,161), PASS
   * - Full-load power, at most 84.7 mW
     - 77.91 mW, PASS
     - 78.22 mW, PASS
   * - Setup at SS, +15 ps at least
     - top and revision B +11.6, flat +11.6 ps, FAIL
     - top and revision B +38.2, flat +38.3 ps, PASS
   * - Hold at FF, +5 ps at least
     - top +9.7, flat +9.1 ps, PASS
     - top +11.8, flat +9.1 ps, PASS
   * - Hold buffers at the top
     - 1,935
     - 1,592 (1,413 from the repairs, 179 from the ECO)

Not checked: the trial layouts were not signed off, and their figures are
the flow's own extraction read one corner a session. The ECO's floors were
set from top-r16's first sign-off alone; how far the sign-off's choice of
reference register can move on another layout was not measured. Hold at SS
is met with +28.9 ps at the top. The ECO keeps its new cells off the
ports' own nets, which are held, so a port path whose only short branch is
that net gets its cell further on.
