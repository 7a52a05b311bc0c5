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
     - c73dbca
     - 2026-12-21, run r12, 5 h 02 min; the slice PASS, both tops OPEN on
       the static drop's ``tool:`` rows (section Release 1.1)

Release 1.1
-----------

Release 1.1 is commit c73dbca, the commit that its release run, named r12,
built and checked. The commits after it add that run's record and change
the reasons of the coverage and levels rows in ``signoff/pending``, nothing
that a run builds. Its sign-off figures equal those of run r11 in every
figure that both runs measured, the simulation's run time aside: all of the
slice's, 121 of the base top's and 116 of revision B's, since r11's tops
were stopped in DRC and their remaining checks were run in parts. The names
slice-r8, top-r14 and rev-b-r3 therefore stand for its layouts.

Run r12
~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of commit c73dbca
with an empty build folder, started at 16:32 on 2026-12-21 on a machine
with 15 cores and 47 GB, the levels at ``-j 14`` and the two tops one
after the other. It ended after 5 h 02 min (18,144 s), with make reporting the failure of its last
step (``make: *** [...] Error 1``), as it must while a level is OPEN. Other work
shared the machine during part of it: replays of the simulator's build of
the bench at one thread (section The simulator's build of line 1316), and
the CI command (``.ci/run``) of commit 768932e at the lowest priority from
17:27 to 18:15, during the base top's level.

The summary (``build/signoff_summary.txt``), with its result column cut at
200 characters::

    make signoff from 2026-12-21 16:32:09 to 2026-12-21 21:34:33, wall time 5:02:24

    Kind  Step                          Status      Started              Wall      Result
    build slice-final                   PASS        2026-12-21 16:32:09  0:06:11   PASS: every constraint of voq_slice matches
    build slice-views                   PASS        2026-12-21 16:38:20  0:00:31   
    build top-gds                       PASS        2026-12-21 16:38:51  0:05:32   PASS: every constraint of voq_top matches
    build rev-b                         PASS        2026-12-21 16:44:23  0:01:39   
    level voq_slice                     PASS        2026-12-21 16:46:02  0:28:55   SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    level voq_top                       OPEN        2026-12-21 17:14:58  1:48:02   SIGNOFF OPEN voq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    level voq_top_rev_b                 OPEN        2026-12-21 19:03:00  1:45:58   SIGNOFF OPEN voq_top_rev_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record
    check check-own-scan-shift          PASS        2026-12-21 20:48:58  0:00:06   3 passed, the last: PASS: scan shift on /work/rel12/build/slice/results/asap7/voq_slice/base/6_final.v
    check check-own-scan-shift-top      PASS        2026-12-21 20:49:04  0:00:12   10 passed, the last: PASS: scan shift on /work/rel12/build/top/results/asap7/voq_top/base/6_final.v
    check check-own-reset-x             PASS        2026-12-21 20:49:16  0:00:04   20 passed, the last: PASS: reset X on netlist
    check check-own-flat-timing         PASS        2026-12-21 20:49:20  0:01:15   8 passed, the last: PASS: flat timing shift fast hold: WNS 9.1 ps, TNS 0.0 ps
    check check-floorplan               PASS        2026-12-21 20:50:35  0:00:03   13 passed, the last: PASS: scan chain 1 (ring_clk): scan_in[1] drives 1 scan inputs, scan_out[1] is driven by DLLx1_ASAP7
    check check-floorplan-top           PASS        2026-12-21 20:50:38  0:00:04   27 passed, the last: PASS: scan chain 8 (ring_clk): scan_in[8] drives 1 scan inputs, scan_out[8] is driven by SDFHx1_ASAP
    check check-own-slvt                PASS        2026-12-21 20:50:42  0:00:01   3 passed, the last: PASS: SLVT share of all levels together: 26506 of 299418 cells, 8.9%, limit 28%
    check check-own-idle-power          PASS        2026-12-21 20:50:43  0:11:59   PASS: idle power: standard cells idle 7.99 mW, full load 77.67 mW, 10.3% of full load, limit 15%
    check check-own-targets             PASS        2026-12-21 21:02:42  0:00:01   6 passed, the last: PASS: release targets: flat timing worst setup +22.4 ps, worst hold +9.1 ps, at least +15 and +5 ps
    check check-own-probes              PASS        2026-12-21 21:02:43  0:00:44   PASS: probes in 12 runs
    check check-own-top-ir              PASS        2026-12-21 21:03:27  0:06:18   2 passed, the last: PASS: top IR VSS: worst drop 3.46 mV, 0.49 % of 0.7 V, limit 1.2 %, slice pins in 5.4 um segments
    check check-bump-sources            PASS        2026-12-21 21:09:45  0:00:00   PASS: bump feed points equal the top's bump settings
    check check-own-slice-feed          PASS        2026-12-21 21:09:45  0:00:19   PASS: slice feed: /work/rel12/signoff/voq_slice.feed.toml is the feed of /work/rel12/build/top/results/asap7/voq_top/base
    check check-own-rev-b               PASS        2026-12-21 21:10:04  0:21:59   42 passed, the last: PASS: top IR VSS: worst drop 3.46 mV, 0.49 % of 0.7 V, limit 1.2 %, slice pins in 5.4 um segments
    check check-own-slice-coverage      PASS        2026-12-21 21:32:03  0:02:30   PASS: slice coverage alone: lines 97.9%, branches 98.0%, every run passed (/work/rel12/build/own_checks/slice_coverage.lo

    make signoff: FAIL, 2 of 22 steps not passed: voq_top (OPEN), voq_top_rev_b (OPEN)

Levels
~~~~~~

The slice passes every check. Its figures: setup +33.1 ps at SS, hold
+9.1 ps at FF, port skew 43.9 ps at SS (50 ps at most), clock skew
61.4 ps, static drop 0.67% fed where the top's vias land, 32,942 placed
cells (28,162 synthesized), 67.6 mW on the workload, die 201.96 x 192.24 um
(38,825 um²), DRC clean outside the rules that stock blocks break (84 of
420 windows), coverage of lines 97.9% (826 of 844) and of branches 98.0%
(341 of 348), mutants 29 of 30 in the all-module draw and 14 of 20 in the
control draw (26 and 14 needed). The coverage item's ``tool:`` row covered
nothing in this run, and the sign-off command noted so::

    PASS  coverage     3 of 3 items passed, 326 s
            note: nothing fails under the pending row voq_slice:coverage:run in signoff 1.6d: remove the row if its fault is mended
    PASS  mutants      2 of 2 items passed, 1408 s
    PASS  ir           2 of 2 items passed, 1727 s
    SIGNOFF PASS voq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The control draw's survivors are those of release 1.0, numbered one
higher, and one new one in the clock gates' enables (mutant 92). The
Esztergom-VOQ design review, section Surviving mutants, lists them.

The base top passes every check but the static drop, which is open under
its ``tool:`` row with release 1.0's figures. Its levels item passed, since
the slice did, and the sign-off command noted that the levels row covered
nothing. Its figures: setup +23.8 ps at SS, hold +10.1 ps at FF, port skew
12.6 ps, clock skew 47.9 ps, 35,882 placed cells (21,761 synthesized),
578.35 mW on the workload, die 847.80 x 483.84 um (410,201 um²), DRC clean
outside the 14 rules that stock blocks break (833 of 4,165 windows),
mutants 28 of 30 and 19 of 20 (survivors 6, 10 and 96)::

    OPEN  ir           0 of 2 items passed, 1891 s
            fail drop/VDD: 2.1164 % (at most 1.2), 14.8 mV at u_slice_3 (744.66, 98.124) [open: tool: ...]
            fail drop/VSS: 2.3019 % (at most 1.2), 16.1 mV at u_slice_0 (103.14, 97.74) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 6472 s
            note: the deck ran on 833 of the die's 4165 windows; --seed draws others
            note: 505494 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
            note: nothing fails under the pending row voq_top:levels in signoff 1.6d: remove the row if its fault is mended
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN voq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The rules that stock blocks break number 14 at the top, one more than at
release 1.0. Release 1.0's markers were not kept by rule, so which rule was
added is not known. The rule with the fewest markers in r12 is
GATE.ACTIVE.S.4, with one marker at (795.565, 266.112); the sign-off command
counts it among the stock rules and does not judge it, and its cause was
not looked into.

Revision B passes every check but the static drop, which is open under its
own ``tool:`` row with the base's figures, and its frozen check holds its
logic, pins and pin order to the routed base. Its levels item passed, and
the sign-off command noted that its levels row covered nothing. Its
figures are the base's where the netlist and parasitics are the same
(setup +23.8 ps, hold +10.1 ps, 578.35 mW, 35,882 placed cells, mutants
28 of 30 and 19 of 20), and its own die is 847.80 x 444.96 um (377,237
um²). DRC is clean outside the 14 rules that stock blocks break (765 of
3,825 windows)::

    PASS  frozen       3 of 3 items passed, 508 s
    OPEN  ir           0 of 2 items passed, 1993 s
            fail drop/VDD: 2.1164 % (at most 1.2), 14.8 mV at u_slice_3 (744.66, 98.124) [open: tool: ...]
            fail drop/VSS: 2.3019 % (at most 1.2), 16.1 mV at u_slice_0 (103.14, 97.74) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 2305 s
    PASS  drc          3 of 3 items passed, 6344 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN voq_top_rev_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Own checks
~~~~~~~~~~

Every own check passed on the layouts of r12:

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
       reference registers, read from the effective constraints of r12's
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

The simulator's build of line 1316
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four whole runs of the slice's level before r12 failed one item, run
``egress_alternate`` with seed 5 of the coverage check, which stops with
``%Error: tb/voq_tb.sv:1316: Null pointer dereferenced``: at commit ecca7b3
on another machine, twice at commit 51bbfd8 from two fresh clones, and in
r11. Line 1316 of the bench is the loop condition::

    while ((i >= 2 && sent[i - 2].state < PACKET_EGRESS) || (i >= 1 && sent[i - 1].state < PACKET_LANDED)) begin

At ``i = 0`` the queue ``sent`` is empty, and the guard ``i >= 1`` keeps the
read from being made, since ``&&`` evaluates its right operand only when the
left one is true (IEEE 1800-2017, section 11.4.7). In those runs the C++
that the simulator emitted for the coverage build joins the second pair
with a bitwise AND, which reads the handle at ``i = 0``::

    || (VL_LTES_III(32, 1U, ...__unnamedblk52__DOT__i)
        & VL_GTS_III(32, 2U, VL_NULL_CHECK(...__sent.at(... - (IData)(1U))), ".../tb/voq_tb.sv", 1316)

In r12 the same build emitted ``&& VL_GTS_III(...)`` at the same place,
the run passed, and the slice gave SIGNOFF PASS.

The build's outcome depends on the paths of its files, not on the sources,
the options or the environment. r11's build command (its ``build.log.cmd``
in the coverage check's folder) was replayed from a fresh clone of commit c73dbca,
whose RTL and bench are r11's, at r11's checkout path, with r11's generated models file
(``models.sv``) in its place, changing only the output folder (``--Mdir``)
or the models file's path:

.. list-table::
   :header-rows: 1

   * - Models file
     - Output folder
     - Replays
     - C++ at line 1316
   * - r11's, at r11's path
     - seven folders of 17 to 21 characters under ``/tmp``, with the
       environment that the sign-off command gave the simulator in r12
       (read from the running process) and an unlimited stack, or with the
       shell's
     - 15
     - ``&`` in all
   * - r11's, at r11's path
     - a folder beside r11's own output folder, two characters longer
     - 1
     - ``&&``
   * - the same file, copied to paths that differ from r11's by one
       character (``line1`` for ``line0``, ``r12_build`` for ``r11_build``)
       or by a deeper folder, or to ``/tmp``
     - a folder under ``/tmp``
     - 4
     - ``&&`` in all

The sources that the simulator read carry the same content hashes in each
(its ``Vbench__verFiles.dat``), and the two models files differ only in the
checkout path they include. The simulator's choice for this operator thus
turns on the path strings of the build, which the sign-off command sets
from its output folder and the project's checkout. Which paths give the
fault was not mapped further. Every run of the check alone so far, and r12's whole run,
had paths that give the ``&&``.

The bench is locked for this release and correct as written, and the RTL
plays no part in that line. The item stays in ``signoff/pending`` under its
``tool:`` row, since another checkout or output folder may meet the fault
again, and so do the levels items of both tops, which stay open when the
slice is. In r12 those rows covered nothing, and the sign-off command noted
so. The check run alone stands in (``check-own-slice-coverage``, run record
Own sign-off checks, section Slice coverage alone).

What r12 does not cover
~~~~~~~~~~~~~~~~~~~~~~~

- The sign-off's static drop at both tops stays open on its ``tool:`` row,
  with the same figures as at release 1.0 (2.1164% on VDD, 2.3019% on VSS).
  The project's own drop check, fed at the bumps, stands in (run record Top
  power grid).
- The coverage row of the slice and the levels rows of both tops covered
  nothing in r12. They stay, because the simulator's build fault that they
  cover turns on the paths of the run's folders, and another checkout may
  meet it.
- DRC ran on the windows that the sign-off command draws (84 of 420 in the
  slice, 833 of 4,165 at the top, 765 of 3,825 in revision B), not on the
  whole die.
- The memories' timing and power come from abstract, typical-only views, so
  slack through them, power and drop are estimates.

Starts that stopped
~~~~~~~~~~~~~~~~~~~

Four earlier starts of release 1.1's run did not give a release:

- At commit ecca7b3, on another machine, the slice's level gave SIGNOFF
  FAIL on the coverage item of the section below, and the machine was
  restarted during the top's level.
- At commit 51bbfd8, from two fresh clones on this machine, the slice's
  level failed on the same item. Both runs were stopped during the slice's
  level, because the tops' levels check reads the slice's verdict.
- Run r11, at commit 5b278b1 (the same RTL, bench, flow and settings as
  c73dbca), from a fresh clone with an empty build folder, with
  ``SIGNOFF_TOPS_TOGETHER=1``, from 11:58 on 2026-12-21. Its builds passed
  in 15 minutes, and the slice's level was OPEN on the same coverage item
  alone, then under its ``tool:`` row (27 passed). The two tops ran side by
  side on seven jobs each, and each one's DRC covered 3.5 and 4 windows a
  minute, half the rate of one top on fourteen jobs: DRC is bound by the
  cores, so running the tops together saves no time. Both were stopped at
  13:53 with every other check passed but the static drop (25 and 26
  passed). The base top's parasitics, slack, power, DRC and levels, revision
  B's but DRC, and every own check were then run alone on the same build
  folder, and gave the figures of r12. Revision B's DRC was not run on r11.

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
