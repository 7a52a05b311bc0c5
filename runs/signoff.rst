Whole sign-off of both levels
=============================

Third round: slice-r7 fed at the top's landings, top-r13 and revision B
-----------------------------------------------------------------------

The top's grid changed for the drop fed at the bumps (shared bump columns,
M5 pairs every 2.7 um, M7 straps over the slices; run records Top power
grid and Slice power feed), and the ring's port nets now route at double
spacing. The slice's layout did not change, but its drop check is now fed
where the top's vias land.

The slice's whole run, with the feed file of top-r12 (identical over the
slices to top-r13's, as ``check-own-slice-feed`` shows), at commit 0a2e874::

    SIGNOFF PASS voq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its drop reads 0.67% on VDD and 0.56% on VSS (0.59% and 0.56% fed over whole
pins before), and its other figures are those of the second round. This run
took the bench as it stood before the directed phases of run record Slice
mutants, so its draw caught 27 of 30; the later bench catches 28 (run record
Slice mutants).

top-r12 failed one item of electrical in a whole run that was then stopped::

    fail slew/func/SS: 1 pins over; worst input582/A 0.3918 ns (at most 0.32)

``ring_in_data[14]`` climbs the south channel for 195 um on M7 (2.6 kohm)
between two other ring nets, and its 53 fF were 44 fF of coupling; the
channel has no rows for a repeater. top-r13 routes the 86 ring port nets at
double spacing, and its whole run, at commit 46b09c0 with ``-j 14`` in about
70 minutes, reads::

    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed, 3600 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN voq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +33.2 ps at SS and hold +10.2 ps at FF, port skew
16.5 ps, 41,654 placed cells (21,497 synthesized; 246,607 logic cells over
all levels), 580.2 mW on the workload, mutants 28 of 30 and 17 of 20 in
control logic, DRC 0 markers outside the 13 rules that stock blocks break
(833 of 4,165 windows). The drop item reads 2.12% and 2.30% under its
``tool:`` row (run record Top power grid).

Revision B's whole run on rev-b-r2 was stopped in DRC after 25 passing
checks, frozen among them, so that the base's run could have the machine
(run record Revision B from the routed base).

Second round: slice-r7, top-r9 and top-r10
------------------------------------------

The slice was rebuilt with each scan chain ending on its own lockup latch
(slice-r7), and the top with the chains in slice-first order, the kit-cell
reset bypass, the credit input delay and the slices' power in its drop
analysis (top-r9), then with square V6 cuts under its M8 straps (top-r10).
The whole runs went with ``--record``; ``runs/signoff.csv`` holds slice-r7
and top-r10.

Slice-r7 is signed off::

    SIGNOFF PASS voq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its own mutant draw caught 27 of 30 (85% needed). Figures: setup +24.9 ps at
SS and hold +9.4 ps at FF in mission mode, shift setup +523 ps at SS, clock
latency 248 ps and skew 26.8 ps, port skew 15.8 ps, utilization 53.3%,
28,146 synthesized and 35,184 placed cells, power 69.4 mW (61.6 mW in the
memories), static IR drop 0.59%. The run took 62 minutes beside the top's.

Top-r9 passed 26 checks, crossings, equiv and rtl among them, and failed
DRC::

    FAIL  drc          3 of 4 items passed, 8726 s
            fail rule/M7.W.5: 58866 of 'Min. vertical width of M7 : 44nm' at (476.64, 212.05) in voq_top, ...
    OPEN  ir           0 of 2 items passed, 2397 s
            fail drop/VDD: 2.7589 % (at most 1.2), 19.3 mV at u_slice_4 (103.14, 346.836)
            fail drop/VSS: 2.6456 % (at most 1.2), 18.5 mV at u_slice_2 (530.82, 97.74)
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL voq_top (not signed off): 26 passed; failed: drc; open: ir, levels; ...

The markers are the M7 landings of the M6 to M8 via stacks. The kit's
wide-power via rule for 0.288 um M6 cuts V6 as a 288 x 32 nm bar with no M7
enclosure, so each landing is 32 nm tall where the deck wants 44 nm. Top-r10
uses the default rule's square cuts, whose M7 landing is 54 nm tall. The
levels item was open because the slice's run had not ended when the top's
began. Top-r9's figures: setup +30.0 ps at SS and hold +10.8 ps at FF,
21,497 synthesized cells, power 580.8 mW with the slices. The run took
146 minutes, 145 of them in DRC's 833 windows on eight cores.

Top-r10 passes 28 checks, DRC and levels among them, and is open on the
drop item alone::

    PASS  lvs          7 of 7 items passed, 2350 s
    PASS  drc          3 of 3 items passed, 6708 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  ir           0 of 2 items passed, 2330 s
            fail drop/VDD: 3.0391 % (at most 1.2), 21.3 mV at u_slice_4 (103.14, 346.836)
            fail drop/VSS: 2.926 % (at most 1.2), 20.5 mV at u_slice_2 (530.82, 97.74)
    SIGNOFF OPEN voq_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +32.0 ps at SS and hold +10.7 ps at FF, clock latency
471 ps and skew 59.5 ps at the top's registers, 21,497 synthesized and 44,480
placed cells (246,607 with the eight slices), power 580.9 mW. The run took
112 minutes on 14 cores, 92 of them in DRC. The square V6 cuts raise the
sign-off's point-fed drop from 2.76% to 3.04% on VDD, and lower the own
check's from 0.72% to 0.71% on VDD and from 1.17% to 1.12% on VSS.

The drop item is discussed in :doc:`top_power_grid`.

First round: slice-r5 and top-r6
--------------------------------

The first whole runs of the sign-off command on both levels, on the layouts
slice-r5 and top-r6. Slice-r5 is the slice of slice-r4 with the scan output's
tie net renamed (see below); top-r6 is top-r5 rebuilt from the committed
constraints, after the placement check learned to time the asynchronous
reset pins on their own clocks. The slice run took 39 minutes and the top
run about an hour, side by side on the machine.

Slice
~~~~~

The slice passes 26 checks. Two fail:

- mutants: 24 of 30 caught in the slice's own draw, 26 needed. The control
  draw passes. Survivors sit in the scheduler's port turn and the free-page
  two-free flag.
- record: ``runs/signoff.csv`` has no row yet.

Figures: setup +28.3 ps at SS and hold +9.5 ps at FF in mission mode, shift
setup +457 ps at SS, clock latency 249 ps and skew 26.1 ps, port skew
13.4 ps, utilization 53.3%, 34,809 placed cells, power 69.4 mW (61.7 mW of it
the macros' stated power), static IR drop 0.59%, no router or DRC violation.

An earlier whole run on slice-r4 had failed structure, equiv and rtl as
well. The scan stitch had moved the scan output off a tie net that also fed
a descriptor address bit, but left that net with the port's name, so the
netlist written from the database tied ``scan_out[0]`` and drove it from the
chain at once (drivers that can fight), and the checkers saw the address bit
change. The stitch now renames such a net. The same run also showed the lockup
latches, which are now listed as allowed.

Top
~~~

The top passes its bench, gate-level runs, coverage, mutants, timing,
electrical, placement, grid, routing, LVS and IR drop. Open:

- crossings: synthesis built the reset synchronizer's test bypass as an
  OA222 with a consensus term, so the raw reset pin reaches the region reset
  registers structurally, although ``test_mode`` = 0 cuts it logically. A
  bypass built from one kit cell would keep the pin off the mission path.
- equiv and rtl, item macros: the sixteen scan inputs of the slices differ,
  because the top's chains put top flops and lockup latches ahead of each
  slice's chain while the RTL wires the slices' scan inputs to the scan pins.
- levels: the slice's run is not a PASS.
- record, as at the slice.

Figures: setup +34.8 ps at SS and hold +9.4 ps at FF in mission mode, static
IR drop 0.69% on VDD and 1.15% on VSS against the top's share of 1.2%.

Excerpts
~~~~~~~~

The slice's verdict lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  crossings    6 of 6 items passed, 246 s
    PASS  coverage     3 of 3 items passed, 269 s
    PASS  bench        16 of 16 items passed, 273 s
    PASS  equiv        6 of 6 items passed, 412 s
    PASS  macros       19 of 19 items passed, 423 s
    PASS  rtl          6 of 6 items passed, 454 s
    PASS  parasitics   3 of 3 items passed, 498 s
    PASS  electrical   13 of 13 items passed, 500 s
    PASS  corners      11 of 11 items passed, 511 s
    PASS  slack        36 of 36 items passed, 511 s
    PASS  lvs          7 of 7 items passed, 569 s
    PASS  routing      6 of 6 items passed, 1304 s
    PASS  exceptions   3 of 3 items passed, 1680 s
    PASS  constrained  19 of 19 items passed, 1682 s
    PASS  clocks       16 of 16 items passed, 1682 s
    PASS  sdc          23 of 23 items passed, 1684 s
    PASS  gatesim      24 of 24 items passed, 1709 s
    PASS  drc          3 of 3 items passed, 1964 s
    FAIL  mutants      1 of 2 items passed, 2086 s
    PASS  power        4 of 4 items passed, 2097 s
    PASS  ir           2 of 2 items passed, 2305 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL voq_slice (not signed off): 26 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see /var/cache/voq/build/signoff/voq_slice/mutants/mutants.csv
            error run: runs/signoff.csv has no row for voq_slice: run once with --record, and commit it

The top's verdict lines. The top's DRC splits the die into 833 windows; it
had finished 209 of them, in about 50 minutes, when this record was written
and cannot finish within the session, so the top has no DRC verdict and no
overall verdict from this run::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  placement    4 of 4 items passed, 158 s
    FAIL  crossings    5 of 7 items passed, 240 s
    PASS  bench        16 of 16 items passed, 260 s
    PASS  coverage     3 of 3 items passed, 377 s
    FAIL  equiv        5 of 6 items passed, 440 s
    PASS  grid         7 of 7 items passed, 528 s
    PASS  parasitics   3 of 3 items passed, 551 s
    PASS  electrical   13 of 13 items passed, 552 s
    PASS  slack        36 of 36 items passed, 557 s
    PASS  corners      11 of 11 items passed, 559 s
    PASS  macros       7 of 7 items passed, 732 s
    PASS  gatesim      24 of 24 items passed, 842 s
    PASS  power        4 of 4 items passed, 1624 s
    FAIL  rtl          5 of 6 items passed, 1699 s
    PASS  exceptions   3 of 3 items passed, 1765 s
    PASS  clocks       16 of 16 items passed, 1767 s
    PASS  constrained  19 of 19 items passed, 1767 s
    PASS  sdc          23 of 23 items passed, 1790 s
    PASS  routing      6 of 6 items passed, 2123 s
    PASS  mutants      2 of 2 items passed, 2403 s
    PASS  lvs          7 of 7 items passed, 2901 s
    PASS  ir           2 of 2 items passed, 2917 s
            fail synchroniser/rst_n: rst_n to reset_column_n[0]: stage 1 of 2 (reset_column_n[0]) must feed one flip-flop of its own clock and nothing else, and feeds g_gather[0].u_gather.east_valid[0], g_gather[0].u_gather.east_valid[1], g_gather[0].u_gather.g_po
            fail other/rst_n: rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken; see crossings/crossings.tsv (an input that the SDC times as synchronous counts once from names it)
            fail macros: 16 of 2664 macro inputs differ from the synthesised netlist: u_slice_7/scan_in[0], u_slice_7/scan_in[1], u_slice_6/scan_in[0], u_slice_6/scan_in[1], u_slice_5/scan_in[0] and 11 more
            fail macros: 16 of 2664 macro inputs differ from the RTL: u_slice_7/scan_in[0], u_slice_7/scan_in[1], u_slice_6/scan_in[0], u_slice_6/scan_in[1], u_slice_5/scan_in[0] and 11 more
