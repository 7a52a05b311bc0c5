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
     - 5b278b1 (not made)
     - 2026-12-21, run r11, stopped in the tops' DRC after 1 h 55 min; the
       rest run alone on its build folder (section Release 1.1)

Release 1.1
-----------

Release 1.1 is not made yet. Its release run was started, and stopped in
the tops' DRC, as told below. The figures in this section are those of that
run (named r11) and of the checks that were then run alone on its build
folder. Its layouts are named slice-r8, top-r14 and rev-b-r3.

Run r11
~~~~~~~

``make signoff`` started from a fresh clone of commit 5b278b1 with an empty
build folder, with ``SIGNOFF_ARGS=--record`` and
``SIGNOFF_TOPS_TOGETHER=1``, at 11:58 on a machine with 15 cores and 47 GB.
The CI command (``.ci/run``) of the same commit shared the machine, at a
lower priority, from about 12:20 until it passed at 13:08. The steps:

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Wall
     - Result
   * - build slice-final
     - 11:58:24
     - 0:05:15
     - PASS: every constraint of voq_slice matches
   * - build slice-views
     - 12:03:39
     - 0:00:38
     - PASS
   * - build top-gds
     - 12:04:17
     - 0:07:08
     - PASS: every constraint of voq_top matches
   * - build rev-b
     - 12:11:25
     - 0:01:53
     - PASS
   * - level voq_slice
     - 12:13:18
     - 0:31:36
     - SIGNOFF OPEN voq_slice (not signed off): 27 passed; open: coverage;
       not applicable: frozen, antenna, rebuilt, levels, faults, record
   * - level voq_top
     - 12:44:54
     - stopped at 13:53
     - 25 checks passed, ir open on its ``tool:`` row; DRC at 89 of 833
       windows; levels and goals not reached
   * - level voq_top_rev_b
     - 12:44:54
     - stopped at 13:53
     - 26 checks passed, frozen among them, ir open on its ``tool:`` row;
       DRC at 84 of 765 windows; levels and goals not reached

With the two tops side by side on seven jobs each, each top's DRC covered
3.5 and 4 windows a minute, half the rate of release 1.0's top on fourteen
jobs (833 windows in 6,964 s, about 7 a minute). DRC is bound by the cores,
so running the tops together saves no time: at those rates both would have
ended after 17:15, and the own checks after 18:00. The run was stopped at 13:53, and the
rest was run on the same build folder:

- Base top: ``signoff run signoff/voq_top.toml --only
  parasitics,slack,power,drc,levels,goals -j 14 --record``, into the top's
  own sign-off folder, from 13:53 to 15:43.
- Revision B: ``signoff run signoff/voq_top_rev_b.toml --only
  parasitics,slack,power,levels,goals -j 4 --record``, from 13:53. Its DRC
  was not run.
- Both tops: ``--only bench,placement,levels,goals -j 2``, each into a
  folder of its own, since the goals need the bench's and the placement's
  figures.
- Base top: ``--only slack -j 2`` into a folder of its own, for the release
  targets check, and ``--only size`` for the synthesized cell count.
- The own checks, each by the same step command as ``make signoff`` gives
  it (``scripts/signoff_step.sh``, with the same needs and input files),
  from 13:53 to 15:05, at a lower priority than the tops' runs. The
  release targets check ran first by ``make check-own-targets`` with
  ``SIGNOFF_OUT`` at a folder that links the slice's report, revision B's
  and that of the top's slack run, because the top's rest run writes its
  report only at its end, and again by its step command once that report
  was written at 15:43, with the same figures.

Starts that stopped
~~~~~~~~~~~~~~~~~~~

Three earlier starts of the release run did not finish:

- At commit ecca7b3, on another machine, the slice's level gave SIGNOFF
  FAIL on one item, a coverage run that stopped on a null dereference in
  the bench (below), and the machine was restarted during the top's level.
- At commit 51bbfd8, from two fresh clones on this machine, the slice's
  level failed on the same item. Both runs were stopped during the slice's
  level, after that item had failed, because the tops' levels check reads
  the slice's verdict and would have failed with it.

The failing item is run ``egress_alternate`` with seed 5 of the slice's
coverage check, which stops with ``%Error: tb/voq_tb.sv:1316: Null pointer
dereferenced``. Line 1316 of the bench is the loop condition::

    while ((i >= 2 && sent[i - 2].state < PACKET_EGRESS) || (i >= 1 && sent[i - 1].state < PACKET_LANDED)) begin

At ``i = 0`` the queue ``sent`` is empty, and the guard ``i >= 1`` keeps the
read from being made, since ``&&`` evaluates its right operand only when the
left one is true (IEEE 1800-2017, section 11.4.7). In the whole runs of the
slice's level, r11 among them, the C++ that the simulator emitted joins the
second pair with a bitwise AND, which reads the handle at ``i = 0``::

    || (VL_LTES_III(32, 1U, ...__unnamedblk52__DOT__i)
        & VL_GTS_III(32, 2U, VL_NULL_CHECK(...__sent.at(... - (IData)(1U))), ".../tb/voq_tb.sv", 1316)

The coverage check run alone (``--only coverage``) from the same sources,
with the same simulator command line but for the folders, emits
``&& VL_GTS_III(...)`` at the same place, and its run passes. Five such runs
passed: four from three checkouts at 4, 8 and 14 jobs, and the stand-in own
check of r11. Replays of the whole run's simulator command, in the same
folders and with the environment that the sign-off command was started
with, with the stack limit at 8 MB, 1 GB and unlimited, also kept the
``&&``. The cause of the difference was not found. The bench is locked for
this release and correct as written, and the RTL plays no part in that
line, so the item stands in ``signoff/pending`` under a ``tool:`` row, as do
the levels items of both tops, which stay open while the slice is. The
check run alone stands in (``check-own-slice-coverage``, run record Own
sign-off checks, section Slice coverage alone). In the tops' whole runs the
coverage check passed.

Levels
~~~~~~

The slice passes every check but coverage. Its figures: setup +33.1 ps at
SS, hold +9.1 ps at FF, port skew 43.9 ps at SS (50 ps at most), clock
skew 61.4 ps, static drop 0.67% fed where the top's vias land, 32,942
placed cells (28,162 synthesized), 67.6 mW on the workload, die 201.96 x
192.24 um (38,825 um²), DRC clean outside the rules that stock blocks break
(84 of 420 windows), mutants 29 of 30 in the all-module draw and 14 of 20
in the control draw (26 and 14 needed)::

    OPEN  coverage     1 of 2 items passed, 277 s
            error run: run test=egress_alternate,seed=5 of voq_tb does not pass: %Error: tb/voq_tb.sv:1316: Null pointer dereferenced; ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 1456 s
    PASS  ir           2 of 2 items passed, 1887 s
    SIGNOFF OPEN voq_slice (not signed off): 27 passed; open: coverage; not applicable: frozen, antenna, rebuilt, levels, faults, record

The control draw's survivors are those of release 1.0, numbered one
higher, and one new one in the clock gates' enables (mutant 92). The
Esztergom-VOQ design review, section Surviving mutants, lists them.

The base top's whole run passed 25 checks before it was stopped, and its
static drop was open under its ``tool:`` row with release 1.0's figures::

    OPEN  ir           0 of 2 items passed, 2564 s
            fail drop/VDD: 2.1164 % (at most 1.2), 14.8 mV at u_slice_3 (744.66, 98.124) [open: tool: ...]
            fail drop/VSS: 2.3019 % (at most 1.2), 16.1 mV at u_slice_0 (103.14, 97.74) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2640 s

The checks it had not reached ran alone on the same files. In that run
parasitics, slack, power and DRC passed. DRC ran on the 833 of 4,165 windows that the sign-off command
draws and found no marker outside the rules that stock blocks break; those
held 505,494 markers in 14 rules, one rule more than at release 1.0; which
rule was added was not looked into. Levels was open on its ``tool:`` row, and goals could
not be judged, since that run measured no bench or placement figures, so
it ended SIGNOFF FAIL on goals alone::

    PASS  drc          3 of 3 items passed, 6370 s
            note: the deck ran on 833 of the die's 4165 windows; --seed draws others
            note: 505494 markers lie in 14 rules that stock blocks break too, and are not judged
    OPEN  levels       0 of 1 items passed, 0 s
    ERROR goals        0 of 3 items passed, 0 s
            error bench_ingress_gbps: this run measured no figure bench_ingress_gbps; ...
    SIGNOFF FAIL voq_top (not signed off): 4 passed; failed: goals; open: levels; ...

Goals need the bench's and the placement's figures, so they passed in a
run of their own with bench and placement (3 of 3), where levels was open
on its ``tool:`` row::

    OPEN  levels       0 of 1 items passed, 0 s
            fail voq_slice: build/signoff/voq_slice/report.json says OPEN [open: tool: ...]
    PASS  goals        3 of 3 items passed, 0 s

Its figures: setup +23.8 ps at SS, hold +10.1 ps at FF, 35,882 placed
cells (21,761 synthesized), 578.35 mW on the workload, die 847.80 x 483.84
um (410,201 um²), mutants as at release 1.0 (survivors top 6, 10 and 96).

Revision B's whole run passed 26 checks before it was stopped, the frozen
check among them, which holds its logic, pins and pin order to the routed
base, and its static drop was open under its own ``tool:`` row with the
base's figures. Parasitics, slack and power then passed alone (setup
+23.8 ps, hold +10.1 ps, 578.35 mW, as the base), and goals passed with
bench and placement (4 of 4), with levels open on its ``tool:`` row. Its
DRC was not run.

Own checks
~~~~~~~~~~

Every own check passed on the layouts of r11:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice (``check-own-scan-shift``)
     - both chains of the routed slice shift (10,014 and 233 stages)
   * - Scan shift, top (``check-own-scan-shift-top``)
     - all nine chains through the routed slices, 2,002 to 11,261 stages
   * - Four-state reset (``check-own-reset-x``)
     - every control output known from release, on the RTL and the netlist
   * - Flat timing (``check-own-flat-timing``)
     - setup +22.4 ps at SS, hold +9.1 ps at FF in mission mode; shift setup
       +124.2 ps, hold +9.1 ps; ports counted from the top sign-off's
       reference registers, read from the effective constraints of r11's
       slack check at the top
   * - Floorplan, slice and top (``check-floorplan``, ``check-floorplan-top``)
     - 13 and 27 items passed; the placed slice's utilization is 52.3% of
       its core (54% within 3 points), the widest channel 11.88 um, the
       north strip 38.88 um and empty
   * - SLVT share (``check-own-slvt``)
     - 26,506 of 299,418 cells, 8.9% (28% at most); 9.4% in the slice, 4.9%
       at the top
   * - Idle power (``check-own-idle-power``)
     - 7.99 mW idle against 77.67 mW at full load, 10.3% (15% at most)
   * - Release targets (``check-own-targets``)
     - 299,418 cells (300,000 at most), 77.67 mW at full load (84.7 mW at
       most), setup and hold slice +33.1 and +9.1 ps, top and revision B
       +23.8 and +10.1 ps, flat +22.4 and +9.1 ps (+15 and +5 ps at least)
   * - Bench probes (``check-own-probes``)
     - all twelve runs
   * - Top's drop from the bumps (``check-own-top-ir``)
     - 2.77 mV (0.40%) on VDD, 3.46 mV (0.49%) on VSS, 1.2% at most
   * - Feed files (``check-bump-sources``, ``check-own-slice-feed``)
     - the committed bump feed and the slice's landing feed equal those
       made from the settings and the routed top
   * - Revision B (``check-own-rev-b``)
     - 42 items on rev-b-r3: its floorplan (outline 847.80 x 444.96 um,
       1,250 signal pins as in the base) and that check's bad case, flat
       timing (+22.4 ps setup, +9.1 ps hold), scan shift through the nine
       chains, idle power 10.3%, SLVT share 4.9% at the top, and the drop
       from the bumps, 0.40% on VDD and 0.49% on VSS
   * - Slice coverage alone (``check-own-slice-coverage``)
     - lines 97.9%, branches 98.0%, every run passed

What r11 does not cover
~~~~~~~~~~~~~~~~~~~~~~~

- Release 1.1 is not made: no single ``make signoff`` ran to its end. The
  tops' whole runs stopped in DRC, and the checks that they had not reached
  ran alone on the same build folder, as listed above.
- Revision B's DRC was not run on rev-b-r3.
- The runs with ``--record`` wrote their figures into the clone's
  ``runs/signoff.csv``. The repository's copy keeps release 1.0's, since
  no whole run of the tops ended.
- The slice's coverage item is open on its ``tool:`` row; its figures come
  from the check run alone. The levels items of both tops are open while
  the slice is.
- The sign-off's static drop at both tops stays open on its ``tool:`` row,
  with the same figures as at release 1.0 (2.1164% on VDD, 2.3019% on VSS).
  The project's own drop check, fed at the bumps, stands in (run record Top
  power grid).
- DRC ran on the windows that the sign-off command draws, not on the whole
  die.
- The memories' timing and power come from abstract, typical-only views, so
  slack through them, power and drop are estimates.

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
