Own sign-off checks
===================

The sign-off command leaves a few targets to the project: a four-state
simulation of reset, the SLVT share, the outline's channels and north strip,
idle power, flat timing across the hierarchy and a scan shift through every
chain. Each has a script under ``scripts/`` and a ``check-own-*`` target, and
each must fail on a bad case of its own (``make check-own-bad``). A check that
cannot run fails. This record gives the first runs of each, on the databases
that existed at the time.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Input
     - Figure
     - Result
   * - own-reset-rtl
     - ``check-own-reset-x``
     - RTL
     - ``egrN_queue``, ``egrN_bytes`` unknown in 400 of 400 cycles
     - fail
   * - own-reset-synth
     - ``check-own-reset-x``
     - synthesized top and slice netlists
     - the same two outputs unknown
     - fail
   * - own-reset-rtl2
     - ``check-own-reset-x``
     - RTL after the gather fix (queue and length cleared by reset)
     - every control output known from the first cycle after release
     - pass
   * - own-reset-synth2
     - ``check-own-reset-x``
     - synthesized top and slice netlists of slice-r5 and top-r6
     - every control output known from the first cycle after release
     - pass
   * - own-reset-bad
     - ``check-own-reset-x-bad``
     - RTL with the reset of ``pin_busy_q`` removed
     - ``ingN_ready`` unknown for 21 cycles as well
     - fails, as it must
   * - own-slvt
     - ``check-own-slvt``
     - placed top, routed slice (eight copies)
     - 2.2% top, 6.5% slice, 6.1% together
     - pass
   * - own-slvt-bad
     - ``check-own-slvt-bad``
     - four-cell netlist, two SLVT
     - 50.0%
     - fails, as it must
   * - own-floorplan-top
     - ``check-floorplan-top``
     - placed top
     - widest channel 11.88 um, strip 38.88 of 483.84 um, no cell, slice or
       pin in it
     - pass
   * - own-floorplan-top-bad
     - ``check-own-floorplan-top-bad``
     - 14 um channels, 2.6% strip, a slice, a cell and a pin in it
     - 9 items fail
     - fails, as it must
   * - own-scan-routed
     - ``check-own-scan-shift``
     - routed slice
     - ``clk`` chain 10,014 flops, ``ring_clk`` chain 233 flops, 96 bits
       each
     - pass
   * - own-scan-bad
     - ``check-own-scan-shift-bad``
     - routed slice with the link into stage 5,008 cut
     - 46 of 96 bits wrong
     - fails, as it must
   * - own-scan-slice-latch
     - ``check-own-scan-shift``
     - routed slice whose chains end on a lockup latch
     - the same lengths, with 278 and 1 latches, 96 bits each
     - pass
   * - own-scan-top
     - ``check-own-scan-shift-top``
     - routed top with the routed slice bound to its eight instances
     - nine chains of 2,002 to 11,246 flops, 96 bits each
     - pass
   * - own-scan-top-cut
     - ``check-own-scan-shift-top-bad``
     - the same, with the link into top flop 617 of chain 2 cut
     - 53 of 96 bits wrong on chain 2
     - fails, as it must
   * - own-scan-top-skip
     - ``check-own-scan-shift-top-bad``
     - the same, with ``u_slice_4``'s ring chain input taken from that of
       ``u_slice_3``
     - 49 of 96 bits wrong on chain 8
     - fails, as it must
   * - own-power-synth
     - ``check-own-idle-power``
     - synthesized netlists, no parasitics
     - idle 3.90 mW, full load 52.0 mW, 7.5% (estimate)
     - pass
   * - own-power-bad
     - ``check-own-idle-power-bad``
     - slice root clock gates held open
     - idle 39.9 mW, full load 58.2 mW, 68.6%
     - fails, as it must
   * - own-flat-placed
     - ``check-own-flat-timing-placed``
     - placed netlists, no parasitics, ideal clocks
     - setup met, hold -6.6 ps (slow) and -10.7 ps (fast) before hold repair
     - trial only
   * - own-flat-final
     - ``check-own-flat-timing``
     - routed netlists and parasitics of both levels
     - the top was not yet routed
     - fails: no input
   * - own-flat-final2
     - ``check-own-flat-timing``
     - routed netlists and parasitics of slice-r5 and top-r6, each slice's
       parasitics read under its instance (the link keeps the hierarchy,
       which reading a block's parasitics by path needs)
     - func setup +8.9 ps at slow (an ingress head register of the top),
       hold +9.6 ps at fast; shift setup +182.6 ps, hold +9.6 ps
     - pass
   * - own-reset-r9
     - ``check-own-reset-x``
     - RTL, and the synthesized netlists of slice-r7 and top-r9 with the
       kit-cell reset bypass
     - every control output known from the first cycle after release
     - pass
   * - own-slvt-r10
     - ``check-own-slvt``
     - routed top-r10, routed slice-r7 (eight copies)
     - 5.2% top, 6.5% slice, 6.3% together
     - pass
   * - own-floorplan-top-r10
     - ``check-floorplan-top``
     - placed top-r10
     - widest channel 11.88 um, strip 38.88 of 483.84 um, no cell, slice or
       pin in it
     - pass
   * - own-scan-top-r10
     - ``check-own-scan-shift-top``
     - routed top-r10 with the routed slice-r7 bound to its eight instances
     - nine chains of 2,002 to 11,268 flops, 96 bits each; the first try
       stopped on chain 4 at a clock inverter that timing repair had put in
       the chain, which the check now passes through
     - pass
   * - own-scan-top-r9-bad
     - ``check-own-scan-shift-top-bad``
     - top-r9 with a top link cut, and with ``u_slice_4`` skipped on chain 8
     - 53 and 49 of 96 bits wrong
     - fails, as it must
   * - own-power-final
     - ``check-own-idle-power`` with ``POWER_STAGE=final``
     - routed netlists and parasitics of slice-r7 and top-r9
     - idle 8.19 mW, full load 94.69 mW, 8.6%; the first two tries failed in
       the script (the two routed netlists share a file name, and the
       slices' parasitics need the hierarchy kept in the link)
     - pass
   * - own-power-final-bad
     - ``check-own-idle-power-bad``
     - the same, with the slices' root clock gates held open
     - idle 56.03 mW, full load 102.82 mW, 54.5%
     - fails, as it must
   * - own-flat-r10
     - ``check-own-flat-timing``
     - routed netlists and parasitics of slice-r7 and top-r10
     - func setup +21.5 ps at slow, hold +9.7 ps at fast; shift setup
       +138.9 ps, hold +9.7 ps (top-r9: func setup +9.3 ps)
     - pass
   * - own-probes
     - ``check-own-probes``
     - RTL, all twelve bench runs with a probe module bound inside the block
     - every start beat launched inside the window that the reference model
       infers at the pins, every queue in launch order, and full_buffer
       reaches its bank contention, hold and claim
     - pass
   * - own-probes-bad
     - ``check-own-probes-bad``
     - a page writer that ignores the reader's banks
     - the contention is never reached
     - fails, as it must
   * - own-top-ir-r9
     - ``check-own-top-ir``
     - routed top-r9, power of the sign-off's power check, slice pins cut
       into 5.4 um pieces
     - 0.72% on VDD, 1.17% on VSS (as drawn: 2.76% and 2.64%)
     - pass
   * - own-top-ir-r10
     - ``check-own-top-ir``
     - routed top-r10, the same way
     - 0.71% on VDD, 1.12% on VSS
     - pass
   * - own-top-ir-r10-bad
     - ``check-own-top-ir-bad``
     - routed top-r10 with the slice pins as drawn
     - 3.04% on VDD, 2.93% on VSS
     - fails, as it must
   * - own-slice-feed-r10
     - ``check-own-slice-feed``
     - committed slice feed against routed top-r10
     - 17 of 35 straps a rail, 629 points each, equal to the generator's
     - pass
   * - own-slice-feed-bad
     - ``check-own-slice-feed-bad``
     - two-slice test top: a feed one point short, and stacks that miss the
       pins
     - the feed differs from the generator's, and no stack lands
     - fails, as it must

Four-state reset
----------------

Both resets are held low for 64 ``clk`` cycles from an unknown start, and
every control output is sampled mid-cycle for 400 cycles from the first
``clk`` edge after release. The data buses (``egrN_data``, ``ring_out_data``)
are left out. Checking from release is safe because the interface's latency
table gives L_reset = 6 cycles from ``rst_n`` low to ``ingN_ready`` and
``egrN_valid`` low, and the ring needs 8 ring cycles. The window covers L_init
(42 cycles).

``egr0_queue``, ``egr1_queue``, ``egr0_bytes`` and ``egr1_bytes`` stay unknown
until the first beat on each port, in the RTL and in the netlists alike. They
come from the column-3 merge register in ``voq_gather``, which has no reset and
whose clock gate is closed throughout reset. With the gate's enable opened in
reset and those 25 bits of the register reset, the same bench passed on a
scratch copy of the RTL, so the fix is small. The RTL is not changed here.

Idle power
----------

The workload (seed 1) and idle (seed 11) runs of the testbench are first
simulated whole on the netlists, where both must pass and print their windows
(``workload_start_ns``, ``workload_end_ns``, ``idle_start_ns``,
``idle_end_ns``). Each is then run again up to the end of its window with the
design's activity dumped over the window, and power is reported at TT (0.7 V,
25 C) with the typical libraries. Standard-cell power is the report's total
less the macro group.

.. list-table::
   :header-rows: 1

   * - Window
     - Cells (mW)
     - Macros (mW)
   * - workload, 774.5 to 2774.5 ns
     - 52.0
     - 262.0
   * - idle, 898.0 to 2398.0 ns
     - 3.90
     - 12.4

These are estimates. The synthesized netlists have no wires and no clock
tree, so clock buffer power is missing from both windows, and more so from
the idle one, where the free-running clock is most of what remains.

On the routed levels with their parasitics (run own-power-final, slice-r7
and top-r9) the standard cells draw 94.69 mW over the workload window and
8.19 mW over the idle one, 8.6% of full load. The split of the rise between clock trees and wires
was not measured.

The timer matters here. The bare open timer read the 1.2 GB workload dump in
13 minutes and gave 14.7 mW for the registers and 28 mW for the macros,
against 35.7 mW and 262 mW from the router's timer on the same files. We
counted the edges in the dump directly: the clock of one page-bank macro of
``u_slice_0`` toggles 3,381 times in the 4,000 half-cycles of the window,
which gives the second figure (1.345 pJ an edge). On the idle dump both
timers agree within 9%.

Flat timing and scan
--------------------

Flat timing reads the top's netlist and the slice's netlist under each of the
eight instances, both modes' constraints in sessions of their own, and the
slow and fast corners, with the slice's parasitics read under each instance.
The routed run could not be made yet because the top was still being routed.
The trial on the placed netlists only shows that the script runs (10 s a
mode). The hold figures there mean nothing before the clock tree.

The scan check follows each chain from ``scan_in`` through buffers,
inverters and lockup latches to the scan inputs and counts its flops and
inversions. It fails when a chain misses a scan flop. It then shifts a
pseudo-random pattern with ``scan_en`` high and checks 96 bits at
``scan_out`` after exactly the chain's length. The ``clk`` chain of the
routed slice does not invert (an even count of inversions), the ``ring_clk``
chain does.

The top's check reads the top's netlist with the slice's netlist bound to
every slice instance, and the slices' memories as their models. A slice chain
is traced once in the slice and taken as one stage wherever an instance of it
lies on a top chain, so the order of slice and top segments on a chain does
not matter. Every top flop and lockup latch, and each of the sixteen slice
chains, must lie on exactly one chain. All nine chains shift at once, with
``clk`` and ``ring_clk`` on one 10 ns waveform and ``test_mode`` and
``scan_en`` high. Lockup latches add no cycle, because each opens on the
falling edge and is closed again when the next stage samples. The run
own-scan-top took 12 s, with four threads.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order
     - Top flops, latches
     - Slice flops, latches
     - Length (flops)
     - Inverting
   * - 0
     - ``clk``
     - ``u_slice_0``, top
     - 1,187, 8
     - 10,014, 278
     - 11,201
     - yes
   * - 1
     - ``clk``
     - ``u_slice_1``, top
     - 907, 11
     - 10,014, 278
     - 10,921
     - yes
   * - 2
     - ``clk``
     - ``u_slice_2``, top
     - 1,232, 7
     - 10,014, 278
     - 11,246
     - no
   * - 3
     - ``clk``
     - ``u_slice_3``, top
     - 552, 4
     - 10,014, 278
     - 10,566
     - no
   * - 4
     - ``clk``
     - ``u_slice_4``, top
     - 1,145, 8
     - 10,014, 278
     - 11,159
     - yes
   * - 5
     - ``clk``
     - ``u_slice_5``, top
     - 600, 8
     - 10,014, 278
     - 10,614
     - no
   * - 6
     - ``clk``
     - ``u_slice_6``, top
     - 853, 5
     - 10,014, 278
     - 10,867
     - yes
   * - 7
     - ``clk``
     - ``u_slice_7``, top
     - 554, 4
     - 10,014, 278
     - 10,568
     - no
   * - 8
     - ``ring_clk``
     - ``u_slice_0`` to ``u_slice_7``, top
     - 138, 0
     - 233, 1 in each slice
     - 2,002
     - no

The table is of run own-scan-top, on the first top with the slice-first
order. In top-r10 the shares of top flops moved with placement, and the
chains hold 11,194, 10,919, 11,268, 10,562, 11,165, 10,608, 10,854, 10,572
and 2,002 flops (run own-scan-top-r10). The longest chain (2, 11,268 flops in
top-r10) sets the shift time, 112.7 us a load at 10 ns.

On top-r13 and revision B
-------------------------

Every own check ran again on top-r13 (with slice-r7) and on rev-b-r2, from
their routed netlists, DEFs and parasitics, on one build. All passed, and
each bad case failed as it must.

.. list-table::
   :header-rows: 1

   * - Target
     - top-r13
     - rev-b-r2
   * - ``check-own-reset-x``
     - every control output known after reset, RTL and synthesized netlists
     - the same netlists
   * - ``check-own-scan-shift``, ``check-own-scan-shift-top``
     - slice chains of 10,014 and 233 stages; top chains of 10,565 to
       11,267 stages on ``clk`` and 2,002 on ``ring_clk``
     - the same nine chains
   * - ``check-own-flat-timing``
     - func setup +17.2 ps (slow), hold +9.7 ps (fast); shift setup
       +128.1 ps, hold +9.7 ps
     - the same
   * - ``check-own-idle-power`` (``POWER_STAGE=final``)
     - 8.20 of 94.13 mW, 8.7%
     - 8.7%
   * - ``check-own-slvt``
     - 6.8% top, 6.5% slice, 6.5% in all (21,155 of 323,126 cells)
     - the same
   * - ``check-floorplan-top``, ``check-own-floorplan-rev-b``
     - channels 11.88 um, strip 38.88 um, 1,250 pins on their edges, nine
       chains stitched
     - outline 847.80 x 444.96 um, slices and 1,250 pins as in the base
   * - ``check-own-top-ir`` (fed at the bumps)
     - 0.51% on VDD, 0.62% on VSS
     - 0.51%, 0.62%
   * - ``check-own-slice-feed``, ``check-bump-sources``
     - the committed feed files are those of top-r13 and of the bump
       settings
     - not run (revision B takes the same files)

Flat setup fell from +21.5 ps on top-r10 to +17.2 ps; the path report was
not examined. The slice's own check ran on slice-r7's routed netlist, which
did not change.

Release targets
---------------

Release 1.1 sets targets of its own beside the specification's limits:
at most 300,000 standard cells in all levels (eight slices and the top,
taps, fill and macros aside), at most 84.7 mW of standard-cell power at
full load, 10% below release 1.0, and at least +15 ps of setup and +5 ps of
hold at every level and in flat timing. ``check-own-targets`` counts the
cells in the routed netlists as the SLVT check does, reads the full-load
report that ``check-own-idle-power`` writes on the routed netlists with
their parasitics, takes the worst setup and hold figures of each level's
sign-off report (``report.json`` of the slice and both tops) and the worst
of the flat timing check's sessions. Its bad case is a block of 325,000
cells, release 1.0's full-load report (94.13 mW), a slice report with
+14.9 ps of setup and flat logs with +4.9 ps of hold, and it fails on all
four. On the layouts of the release 1.0 run it fails too, with 323,126
cells and 94.13 mW. In run r14, on slice-r8, top-r15 and rev-b-r4, it
failed on 300,893 cells and on +11.6 ps of setup at both tops and flat, and
passed on power (77.91 mW) and hold (run record Egress schedulers and the
top ring node, section Run r14). In run r15, on slice-r8, top-r16 and
rev-b-r5, it passes on all of them: 299,697 cells, 78.22 mW, setup +33.1 ps
at the slice, +38.2 ps at both tops and +38.3 ps flat, and hold +9.1, +11.8
and +9.1 ps (run record Top hold repair and port references, section Run
r15).

Slice coverage alone
--------------------

In four whole runs of the slice's sign-off made for release 1.1 before its
release run, the coverage check stopped one bench run, ``egress_alternate``
with seed 5, on a null dereference at the guarded read
``(i >= 1 && sent[i - 1].state < PACKET_LANDED)`` of the bench. The
simulator's C++ for that line read the handle through a bitwise AND, so the
read was made at ``i = 0`` as well. Whether the simulator emits the ``&&``
as written or the AND turns on the paths of the build's output folder and
of the models file that the sign-off command generates, not on the sources,
options or environment: replays of one failing build that change only those
paths give either. The run record Release runs, section Release 1.1, gives
the runs, the replays and the emitted lines. The item stays open in
``signoff/pending`` with a ``tool:`` reason, and ``check-own-slice-coverage``
stands in: it runs that check alone (``signoff run signoff/voq_slice.toml
--only coverage``) and passes only on its PASS line, with the line and
branch figures of its report. Its own output folder lies under the build
folder, so a checkout at another path could meet the same fault in it too;
no run of it has so far.

Its bad case (``check-own-slice-coverage-bad``) runs the check on a copy of
the sources whose bench lacks the guard ``i >= 1``, so that the run stops at
``i = 0`` for a real reason. It failed, as it must::

    FAIL: slice coverage alone: ERROR coverage     1 of 2 items passed, 76 s
            error run: run test=egress_alternate,seed=5 of voq_tb does not pass: %Error: tb/voq_tb.sv:1316: Null pointer dereferenced; ...
    PASS: the slice coverage alone check failed its bad case, as it must

Four runs of the check alone at commit 51bbfd8, before the own check was
written, from three checkouts and at 4, 8 and 14 jobs, all passed with
lines 97.9% (826 of 844) and branches 98.0% (341 of 348).
In run r11, at commit 5b278b1, and in the release run r12 of release 1.1,
at commit c73dbca, the own check passed with the same figures (run record
Release runs, section Release 1.1), and again in run r14 from the layouts
of commit 74aedbc (run record Egress schedulers and the top ring node,
section Run r14).
