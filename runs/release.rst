Release runs
============

A release is the commit that its release run built and checked. The run is
``make signoff`` from a fresh clone of that commit with an empty build
folder, and its record below names the commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
   * - 1.0
     - f94af29
     - 2026-12-20, 5 h 10 min, exit code 2 (both tops OPEN on the static
       drop's ``tool:`` rows)
   * - 1.1
     - not yet chosen
     - not yet made; the candidate's own runs (slice-v6, top-v14) are in
       the README, section Release 1.1

Release 1.0
-----------

The release run of release 1.0 is ``make signoff`` from a fresh clone of commit f94af29
with an empty build folder, run with ``SIGNOFF_ARGS=--record`` so that each
level's figures went to ``runs/signoff.csv``. It started at 17:29 on a
machine with 15 cores and 47 GB, with the levels at ``-j 14`` and the two tops
one after the other, and ended after 5 h 10 min (18,630 s) with exit code
2, as it must while a level is OPEN. It rebuilt the slice, its views, the top and revision B from the RTL to GDS,
ran the sign-off command whole on the three levels and then the project's
own checks. The sign-off figures of the three levels equal those of their
last whole runs (slice-r7, top-r13 and rev-b-r2) to the last digit, so those
names stand for the layouts of this run. The builds were not compared with
the earlier ones file by file, because those were made on another machine.

Other work shared the machine during parts of the run: a mutant draw at two
threads during the slice's level and the top's, and the CI command
(``.ci/run``, 26 minutes) during revision B's level. Wall times are
therefore longer than on an idle machine, most of all the DRC of the top,
6,964 s against 3,600 s in top-r13's own run.

Summary
~~~~~~~

The summary (``build/signoff_summary.txt``), with its result column cut at
200 characters::

    make signoff from 2026-12-20 17:29:49 to 2026-12-20 22:40:18, wall time 5:10:29

    Kind  Step                          Status      Started              Wall      Result
    build slice-final                   PASS        2026-12-20 17:29:49  0:05:21   PASS: every constraint of voq_slice matches
    build slice-views                   PASS        2026-12-20 17:35:10  0:00:30
    build top-gds                       PASS        2026-12-20 17:35:40  0:05:32   PASS: every constraint of voq_top matches
    build rev-b                         PASS        2026-12-20 17:41:12  0:01:58
    level voq_slice                     PASS        2026-12-20 17:43:10  0:29:20   SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    level voq_top                       OPEN        2026-12-20 18:12:30  1:56:14   SIGNOFF OPEN voq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    level voq_top_rev_b                 OPEN        2026-12-20 20:08:44  1:49:15   SIGNOFF OPEN voq_top_rev_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    check check-own-scan-shift          PASS        2026-12-20 21:57:59  0:00:04   3 passed, the last: PASS: scan shift on /work/rel/build/slice/results/asap7/voq_slice/base/6_final.v
    check check-own-scan-shift-top      PASS        2026-12-20 21:58:03  0:00:11   10 passed, the last: PASS: scan shift on /work/rel/build/top/results/asap7/voq_top/base/6_final.v
    check check-own-reset-x             PASS        2026-12-20 21:58:14  0:00:04   20 passed, the last: PASS: reset X on netlist
    check check-own-flat-timing         PASS        2026-12-20 21:58:18  0:01:29   8 passed, the last: PASS: flat timing shift fast hold: WNS 9.7 ps, TNS 0.0 ps
    check check-floorplan               PASS        2026-12-20 21:59:47  0:00:03   13 passed, the last: PASS: scan chain 1 (ring_clk): scan_in[1] drives 1 scan inputs, scan_out[1] is driven by DLLx1_ASAP7
    check check-floorplan-top           PASS        2026-12-20 21:59:50  0:00:05   27 passed, the last: PASS: scan chain 8 (ring_clk): scan_in[8] drives 1 scan inputs, scan_out[8] is driven by SDFHx1_ASAP
    check check-own-slvt                PASS        2026-12-20 21:59:55  0:00:01   3 passed, the last: PASS: SLVT share of all levels together: 21155 of 323126 cells, 6.5%, limit 28%
    check check-own-idle-power          PASS        2026-12-20 21:59:56  0:12:05   PASS: idle power: standard cells idle 8.20 mW, full load 94.13 mW, 8.7% of full load, limit 15%
    check check-own-probes              PASS        2026-12-20 22:12:01  0:00:34   PASS: probes in 12 runs
    check check-own-top-ir              PASS        2026-12-20 22:12:35  0:06:21   2 passed, the last: PASS: top IR VSS: worst drop 4.31 mV, 0.62 % of 0.7 V, limit 1.2 %, slice pins in 5.4 um segments
    check check-bump-sources            PASS        2026-12-20 22:18:56  0:00:00   PASS: bump feed points equal the top's bump settings
    check check-own-slice-feed          PASS        2026-12-20 22:18:56  0:00:14   PASS: slice feed: /work/rel/signoff/voq_slice.feed.toml is the feed of /work/rel/build/top/results/asap7/voq_top/base/6_f
    check check-own-rev-b               PASS        2026-12-20 22:19:10  0:21:08   42 passed, the last: PASS: top IR VSS: worst drop 4.31 mV, 0.62 % of 0.7 V, limit 1.2 %, slice pins in 5.4 um segments

    make signoff: FAIL, 2 of 20 steps not passed: voq_top (OPEN), voq_top_rev_b (OPEN)

Levels
~~~~~~

The slice passes every check. Its figures: setup +24.9 ps at SS, hold
+9.4 ps at FF, port skew 15.8 ps, static drop 0.67% on VDD and 0.56% on VSS
fed where the top's vias land, 35,184 placed cells
(28,146 synthesized), 69.4 mW on the workload, die 201.96 x 192.24 um
(38,825 um², goal 38,830), DRC clean outside the 11 rules that stock blocks
break (84 of 420 windows), mutants 28 of 30 in the all-module draw and 15 of
20 in the control draw (one more proved equivalent)::

    PASS  drc          3 of 3 items passed, 1356 s
    PASS  ir           2 of 2 items passed, 1752 s
    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The base top passes every check but the static drop, which is open under
its ``tool:`` row in ``signoff/pending``. Its figures: setup +33.2 ps at SS,
hold +10.2 ps at FF, 41,654 placed cells (21,497 synthesized), 580.2 mW on
the workload, die 847.80 x 483.84 um (410,201 um², goal 410,300), DRC clean
outside the 13 rules that stock blocks break (833 of 4,165 windows), mutants
28 of 30 and 17 of 20, port skew 16.5 ps::

    OPEN  ir           0 of 2 items passed, 1833 s
            fail drop/VDD: 2.1164 % (at most 1.2), 14.8 mV at u_slice_3 (744.66, 98.124) [open: tool: ...]
            fail drop/VSS: 2.3019 % (at most 1.2), 16.1 mV at u_slice_0 (103.14, 97.74) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 6964 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN voq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The drop figures are those of top-r12 and top-r13 to the last digit, and of
a run of the ir check alone on top-r13 earlier the same day
(``signoff run signoff/voq_top.toml --only ir``, 900 s), made to try the
``tool:`` row again with sign-off 1.6d.

Revision B passes every check but the static drop, which is open under its
own ``tool:`` row, and its frozen check holds its logic, pins and pin order
to the routed base. This is the first of its whole runs to finish DRC. Its
figures are the base's where the netlist and parasitics are the same (setup
+33.2 ps, hold +10.2 ps, 580.2 mW, mutants 28 of 30 and 17 of 20), and its
own die is 847.80 x 444.96 um (377,237 um², goal 377,300). DRC is clean
outside the 13 rules that stock blocks break (765 of 3,825 windows)::

    PASS  frozen       3 of 3 items passed, 570 s
    OPEN  ir           0 of 2 items passed, 1883 s
            fail drop/VDD: 2.1164 % (at most 1.2), 14.8 mV at u_slice_3 (744.66, 98.124) [open: tool: ...]
            fail drop/VSS: 2.3019 % (at most 1.2), 16.1 mV at u_slice_0 (103.14, 97.74) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 2181 s
    PASS  drc          3 of 3 items passed, 6542 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN voq_top_rev_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Revision B keeps the base's grid below the strip, its bumps and its slice
currents, so its drop figures are the base's to the last digit.

Own checks
~~~~~~~~~~

Every own check passed on the layouts of the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice (``check-own-scan-shift``)
     - both chains of the routed slice shift
   * - Scan shift, top (``check-own-scan-shift-top``)
     - all nine chains through the routed slices, 2,002 to 11,267 stages
   * - Four-state reset (``check-own-reset-x``)
     - every control output known from release, on the RTL and the netlist
   * - Flat timing (``check-own-flat-timing``)
     - setup +17.2 ps at SS, hold +9.7 ps at FF in mission mode; shift setup
       +128.1 ps, hold +9.7 ps
   * - Floorplan, slice and top (``check-floorplan``, ``check-floorplan-top``)
     - 13 and 27 items passed (utilization, keep-outs, pin sides, macro
       orientation, chains, routing layers, channels); the placed slice's
       utilization is 52.6% of its core (cells, taps and macros, 54% within
       3 points)
   * - SLVT share (``check-own-slvt``)
     - 21,155 of 323,126 cells, 6.5% (28% at most)
   * - Idle power (``check-own-idle-power``)
     - 8.20 mW idle against 94.13 mW at full load, 8.7% (15% at most)
   * - Bench probes (``check-own-probes``)
     - all twelve runs
   * - Top's drop from the bumps (``check-own-top-ir``)
     - 3.59 mV (0.51%) on VDD, 4.31 mV (0.62%) on VSS, 1.2% at most
   * - Feed files (``check-bump-sources``, ``check-own-slice-feed``)
     - the committed bump feed and the slice's landing feed equal those
       made from the settings and the routed top
   * - Revision B (``check-own-rev-b``)
     - 42 items on rev-b-r2: its floorplan (outline 847.80 x 444.96 um, 1,250
       signal pins as in the base, channels) and that check's bad case,
       flat timing (+17.2 ps setup, +9.7 ps hold), scan shift through the
       nine chains, idle power 8.7%, SLVT share 6.8% at the top, and the
       drop from the bumps, 0.51% on VDD and 0.62% on VSS

What this run does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off's static drop at both tops stays open on its ``tool:`` row.
  The project's own drop check, fed at the bumps, stands in (run record Top
  power grid).
- DRC ran on the windows that the sign-off command draws (84 of 420 in the
  slice, 833 of 4,165 at the top), not on the whole die.
- The memories' timing and power come from abstract, typical-only views, so
  slack through them, power and drop are estimates.
