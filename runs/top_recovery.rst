Top cell and power recovery
===========================

The release top (top-r13) has 41,654 placed cells against the 21,399 that
synthesis gave it. We sorted them by the instance names that the flow gives
the cells it adds (the plan, section Cell counts) and worked on the three
kinds that the layout adds: hold buffers, clock buffers and the repairs'
repeaters. Every run below starts from the release placement and the
release slice views, unless it says otherwise, and is rebuilt through the
tree, global routing, detailed routing and the final database. Slacks
marked "flow" come from ``make top-clocks`` on the final database, one
corner a session.

.. list-table::
   :header-rows: 1

   * - Cells of top-r13
     - Count
   * - Synthesized
     - 21,399
   * - Repeaters of the repairs
     - 12,806
   * - Hold buffers
     - 5,690
   * - Clock buffers
     - 577
   * - Port buffers
     - 1,127
   * - Lockup latches
     - 55
   * - Total
     - 41,654

Where the hold buffers were
---------------------------

We followed each chain of hold buffers in top-r13 to its driver and its
loads:

.. list-table::
   :header-rows: 1

   * - Path
     - Hold buffers
   * - Ingress pins to the ingress FIFO entries
     - 4,127
   * - Into the spine stages
     - 609
   * - Output ports
     - 334
   * - Into the gather stages
     - 256
   * - Into the egress registers
     - 116
   * - Scan inputs of top flops
     - 110
   * - Other
     - 138

The ingress FIFO entries take the west pins directly, so their data path is
an input buffer and a few picoseconds of wire. The port budgets count from
the mean clock arrival through a reference register, and the timer gives no
common-path credit between that register's clock path and the capturing
register's. The 5% derates therefore apply to the whole insertion on both
sides. Before any repair, at the fast corner:

::

    289.3 ^ g_gather[0].u_gather.g_port[0].data_q[103]$_DFF_P_/CLK
    299.2 v u_ingress_1.g_entry[0].entry[268]$_DFF_P_/D
    338.5 ^ u_ingress_1.g_entry[0].entry[268]$_DFF_P_/CLK
      0.0   clock reconvergence pessimism
    -54.9   slack (VIOLATED)

At the slow corner, with 478 ps of insertion, 1,104 ingress endpoints
missed by up to 76 ps. Of the register-to-register ends, only 24
came under the 10 ps margin at the tree, 22 of them scan inputs.

Most of the other hold buffers went in at global routing. In top-r13 the
hold repair there reached its 10 ps margin after 753 buffers (worst slack
+10.056 ps from the eighth pass on) and went on padding ends that already
met it, up to 2,323.

Hold cells and repair (top-v1, top-v2)
--------------------------------------

The platform's list of barred cells also bars the hold cells HB1xp67 to
HB4xp67. HB4xp67 has the area of BUFx4 and 70 to 85 ps of delay at the slow
corner, two to three times that of BUFx2. The top's stages from the tree on now
take a list that frees these four and still bars every other weak cell
(``tools/layout.mk``). The placement keeps the common list, because its
repair took HB1xp67 as a plain buffer (1,188 of them in a trial placement).

Top-v1 also had the tree's leaves aim at 60 ps of slew. The tree then put
in 996 hold buffers where top-r13 had 3,367, and 427 clock buffers where it
had 577, but the global-route hold repair padded again: it met its margin
after 1,747 cells and stopped at 4,975. Top-v1 ended with 41,627 cells.

Top-v2 keeps the tree as it was and lets the global-route hold repair mend
only the ends that miss the margin (``tools/hold_padding.tcl``). On the
same tree the repair there put in 241 cells instead of 2,994. The hold
buffers left in top-v2 sit on the ingress inputs (1,368), the spine stages
(74) and scan inputs (44).

Sign-off's slack, electrical and clock checks passed on top-v2 (16 of 16
clock items, port skew 20.4 ps, clock slew 35.7 ps at the typical corner).
Flat timing, the top's scan shift through all nine chains and the idle power
check passed too. Of the 92.13 mW of the block's standard cells at full
load, the top's own cells draw 26.0 mW: registers and clock gates 8.6 mW,
repeaters 7.9 mW, other logic 4.5 mW, clock buffers 4.2 mW, port buffers
0.6 mW and hold cells 0.2 mW. The block drew 2.0 mW less than with top-r13,
whose 5,690 hold buffers sat mostly on the toggling ingress data.

The clock tree (top-v3, top-v5)
-------------------------------

The tree builder keeps the slices as sinks and delays the top's registers
until each slice's pin arrival plus its own insertion (203.0 ps slow, 128.8
ps fast, from the views) matches them. The register tree alone, with the
slices taken off before the tree is built, arrives at 410.5 ps at the slow
corner and 269.4 ps at the fast one. The outer columns' slice pins lie 320 um
from the root, and no tap reaches them sooner than about 255 ps at the slow
corner: the builder's own branches give 253 to 267 ps, and a relay from the
root 263 ps. A balance therefore needs about 460 ps at the registers, and
top-r13's 478 ps lies within 4% of that.

Top-v3 builds the register tree without the slices, behind one BUFx6f at
the foot of the channel that every register shares, and then hangs each
column's two slices on a feed buffer. The feed takes the upper-level tap,
or the root through a relay midway, that brings the slices' registers
nearest the top's at both corners. At the tree this gave 411 clock buffers
instead of 508, 921 hold buffers instead of 1,266, and slice offsets of
-17.6 to +14.0 ps at the slow corner and -6.0 to +25.7 ps at the fast one.
Routed, the registers' insertion came out at 442.4 ps against 445.8 ps in
top-v2, and the inputs to the ingress head registers lost setup:

::

    setup  WNS      -4.2 TNS        -4.9
    -4.16 ing1_bytes[1] -> u_ingress_1.head_control[16]$_DFF_P_/D, clock 436.4 ps, mean 442.4 ps

With a 15 ps setup margin on the repairs (top-v5) setup came back to +7.9 ps
(flow), with 783 more repeaters than top-v2. Neither is kept. With the slices
balanced, their insertion sets the registers' insertion to within a few
percent, and the register tree's own depth, not the slices' share of it,
sets the part that two registers do not share.

Leaves aimed at 60 ps of slew on top of top-v2 (top-v6) left 150 fewer clock
buffers but a skew of 46.5 ps, -16.0 ps of setup and +3.9 ps of hold
(flow), and were not kept either. The tree of top-v3 on the placement of
top-v7 (top-v8) gave 524 clock buffers against 583, but 36,265 cells in all
and +4.1 ps of hold at the fast corner (flow).

Repeaters (top-v4, top-v7)
--------------------------

At placement, 10,358 of the 11,924 repeaters are inverters, nearly all in
pairs, and the largest groups are:

.. list-table::
   :header-rows: 1

   * - Driver to loads
     - Nets
     - Repeaters
     - Median span (um)
   * - Slice outputs to the gather logic
     - 765
     - 2,226
     - 373
   * - Spine stage flops to the next stage
     - 758
     - 1,384
     - 97
   * - Steer selects (OAI22x1) to slice inputs
     - 539
     - 1,323
     - 72
   * - Inverters (INVx1) to logic
     - 613
     - 1,259
     - 141
   * - Gather merges (AO332x1) to gather flops
     - 510
     - 1,019
     - 191
   * - Slice outputs to other slices' inputs
     - 308
     - 964
     - 214

The flops are SDFHx1, whose output slew reaches 334 ps at 23 fF at the slow
corner, so a flop cannot drive 100 um of wire within the 320 ps limit. The
scan flops are barred from the repairs along with the other SDF cells.
Freeing them in a trial placement upsized 333 flops and left 12,192
repeaters at -84.9 ps, against 11,924 at -56.4 ps.

Barring inverters from the placement's repairs (top-v4) made them buffer
with one cell where they had put two: 8,390 repeaters at placement, at
-73.6 ps. With top-v2's later stages the top came to 35,193 cells, 2,140
fewer than top-v2, but hold failed after detailed routing on the ingress
inputs, which reach both the FIFO entries and the head registers' logic:

::

    hold   WNS      -1.3 TNS        -2.2     (fast corner)
    -1.32 ing1_eop -> u_ingress_1.g_entry[1].entry[265]$_DFF_P_/D

A 15 ps setup margin on the repairs gave +30.7 ps of setup and -4.2 ps of
hold. The setup passes that follow the hold pass at global routing sped up
the repeaters on the ingress inputs (INVx4 and INVx3 in SLVT on
``ing0_queue[2]``), and a 20 ps hold margin still ended at -5.7 ps. A repair on the routed
design with a 20 ps hold margin added 494 hold cells and reached +12.3 ps of
hold, but -4.4 ps of setup, and one with a 14 ps margin +6.0 ps of hold and
-2.9 ps of setup. The ingress inputs have little room between their setup
and hold, and the cells that mend one fall on the net that the other needs.
Top-v4 is not kept.

Barring only INVx1 and INVx2 (top-v7) left the placement at -62.6 ps with
8,440 repeaters, 4,134 of them larger inverters. The later stages, which
may use every inverter, put 2,809 repeaters back while they repaired setup,
and the routed top came to 36,081 cells with +31.9 ps of setup and +10.8 ps
of hold (flow). Sign-off read +33.2 ps and +9.0 ps, and flat timing +19.7
ps and +9.7 ps. The top's placement now takes this list
(``tools/layout.mk``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r13
     - top-v1
     - top-v2
     - top-v3
     - top-v4
     - top-v7
   * - Placed cells
     - 41,654
     - 41,627
     - 37,333
     - 36,765
     - 35,193
     - 36,081
   * - Synthesized cells kept
     - 21,399
     - 21,429
     - 21,362
     - 21,398
     - 21,516
     - 21,425
   * - Repeaters
     - 12,806
     - 12,622
     - 12,706
     - 12,466
     - 10,261
     - 11,249
   * - Hold buffers
     - 5,690
     - 5,968
     - 1,506
     - 1,232
     - 1,648
     - 1,628
   * - Clock buffers
     - 577
     - 427
     - 577
     - 487
     - 591
     - 583
   * - Register insertion, slow and fast (ps)
     - 451.9, 290.1
     - not measured
     - 445.8, 286.5
     - 442.4, 279.6
     - 448.8, 289.0
     - 468.9, 304.9
   * - Setup, slow (ps), flow
     - +31.8
     - not measured
     - +28.8
     - -4.2
     - +12.8
     - +31.9
   * - Hold, fast (ps), flow
     - +10.3
     - not measured
     - +10.8
     - +10.0
     - -1.3
     - +10.8
   * - Setup and hold (ps), sign-off
     - +33.2, +10.2
     - not run
     - +38.0, +10.1
     - not run
     - not run
     - +33.2, +9.0
   * - Flat setup and hold (ps)
     - +17.2, +9.7
     - not run
     - +20.0, +9.7
     - not run
     - not run
     - +19.7, +9.7
   * - Standard cells at full load and idle (mW)
     - 94.13, 8.20
     - not run
     - 92.13, 8.19 (8.9%)
     - not run
     - not run
     - 92.50, 8.29 (9.0%)

Top-v7 is the candidate, and top-v2 draws the least. With the release
slices top-v7 gives a block of 317,553 placed cells (8 x 35,184 + 36,081)
and 92.50 mW of standard cells at full load, against 323,126 and 94.13 mW
with top-r13. Of the top's own 26.4 mW in top-v7, the repeaters draw 7.4 mW
(7.9 mW in top-v2), other logic 5.1 mW (4.5 mW) and the clock buffers 4.4
mW (4.2 mW). Sign-off's clock check passed on it too, with 18.9 ps of port
skew and 30.9 ps of clock slew, and the scan shift passed through all nine
chains of its routed netlist. The flow as committed builds top-v7.

Tops on the release 1.1 slices
------------------------------

The flow of top-v7 was run again on the views of each release 1.1 slice
candidate (run record Slice power and area recovery). Cells are the top's
placed standard cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Change
     - Top cells
     - Result
   * - top-v9
     - slice-v4
     - none
     - 35,658
     - block 294,386 cells, 77.52 mW at full load
   * - top-v10
     - slice-v5
     - none
     - 36,635
     - block 77.65 mW
   * - top-v11
     - slice-v6
     - none
     - 35,547
     - sign-off's slack passes; electrical fails on two inputs whose port
       buffer the placement's repairs had taken into the logic behind
   * - top-v12
     - slice-v6
     - port buffers held from the tree on
     - 36,513
     - the two inputs still drive gates, since they lost their buffers
       during placement; not kept
   * - top-v13
     - slice-v6
     - inputs with a gate among their loads buffered again before the tree
     - 35,317
     - block 298,853 cells; sign-off's slack passes, electrical fails on
       ``ing1_bytes[8]``, which a rebuilt cone of the tree's repair took
       straight from its port; not kept
   * - top-v14
     - slice-v6
     - as top-v13, and the top's repairs rebuild no cones and swap no pins
     - 35,484
     - setup -31.1 ps at SS, slew over its limit at a port buffer, and
       ``ing1_bytes[10]`` on logic; not kept
   * - top-v15
     - slice-v6
     - as top-v13, inputs checked again after the tree's repair and every
       input net held from then on
     - 35,882
     - block 299,418 cells and 77.67 mW at full load (7.99 mW idle);
       sign-off's slack, electrical and clock checks pass (setup +23.8 ps
       at SS, hold +10.1 ps at FF, port skew 12.6 ps, clock slew 31.3 ps
       at TT); flat setup -7.9 ps

The electrical failure of top-v11::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: ing1_bytes[7], ing1_bytes[8]

At placement ``ing1_bytes[7]`` drove a repeater and a gate directly. The
inputs that drive only flops at placement are left alone, because the hold
repair after the tree puts its hold cells there. ``top_cts_prepare.tcl`` now
buffers, at its pin, every input with a gate among its loads (two in
top-v13) and holds the buffer from then on. In top-v13 the repair after the
tree then rebuilt a cone of logic with ``ing1_bytes[8]`` taken from the
port itself (``remap16096``, an AND3). Top-v14 set the flow's
``SKIP_PIN_SWAP`` for the top, which keeps the repairs from rebuilding
logic, and lost 31 ps of setup on the ingress inputs. Top-v15 instead checks
the inputs again after the tree's repair (one more input buffered) and
holds every input's net from then on, so that the repairs at global
routing cannot put logic on a port.

Not done or not checked
-----------------------

- The top gives 5,573 cells and 1.6 mW (top-v7), short of the 8,000 cells
  asked of it. The repeaters are the largest kind left, and 3,190 of them
  sat on the slice output nets of 214 to 373 um in top-r13.
- Sign-off ran only its slack, electrical and clock checks on top-v2 and
  top-v7. DRC, LVS, the grid and drop, equivalence and the function checks
  were not run on them, nor was revision B rebuilt from them.
- The slice views are those of the release. A trunk that takes the slices'
  insertion from new views was tried (top-v3) but is not in the flow.
