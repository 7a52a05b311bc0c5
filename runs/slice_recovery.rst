Slice power and area recovery
=============================

Release 1.0 places 35,184 standard cells in each slice (run slice-r7), of
which 28,090 come from synthesis. The block of eight slices and the top has
323,126 placed cells and draws 94.13 mW of standard-cell power at full load.
We took cells and power out of the slice's layout without touching its RTL,
in three routed runs, slice-v1 to slice-v3. Every run starts from the same
synthesized netlist.

Power is the block's full-load figure of the idle-power check, on the
workload window of the testbench at TT, with the routed top of release 1.0
(top-r13) and the slice of the run bound to all eight instances. Only the
slice changes between the rows.

Where slice-r7 spends its cells and power
-----------------------------------------

We split the block's workload power by instance with the same activity.
The eight slices take 66.1 mW of the 94.1 mW, 8.27 mW each on average:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count in slice-r7
     - Power per slice (mW)
   * - Flops
     - 10,247
     - 3.54
   * - Clock tree buffers
     - 1,006
     - 2.49
   * - Synthesized logic
     - 17,566
     - 0.90
   * - Repeaters of the repairs
     - 3,528
     - 0.88
   * - Hold buffers
     - 1,342
     - 0.25
   * - Port buffers
     - 670
     - 0.13
   * - Clock gates, lockup latches, ties
     - 825
     - 0.09

The 2,740 flops clocked by the root gate alone take 2.70 mW of the 3.54 mW
of the flops, because they are clocked in every cycle in which the slice
works. The other 7,507 sit behind group gates or on the ring clock and take
0.84 mW.

Repeaters
---------

Most repeaters came from the repairs inside the timing-driven global
placement, which added 3,622 of them against ideal clocks, 544 of these on
the scan enable. The repairs priced every signal wire at the platform's
32 ohm/um, the M2 and M3 value, while the router put over 70% of the wire of
nets longer than 50 um on M5 and M6, at 19 and 12 ohm/um::

    len 50-100   2514 nets  wire 179731 um  M2 3% M3 15% M4 12% M5 41% M6 28%
    len 100-1000  633 nets  wire  73720 um  M2 2% M3  6% M4  9% M5 46% M6 37%

Placement now estimates signal wires from M4 and M5 (``slice_rc.tcl``), and
global placement keeps none of its own repairs (``GPL_KEEP_OVERFLOW = 0``),
so the repairs after the tree add what the built tree needs. On the slice-r7
placement flow, the wire estimate took 619 cells off at the tree and the
unchanged placer netlist another 518. Repeaters in the routed slice fell
from 3,528 to about 2,350.

Clock tree
----------

Three parts of the tree carried buffers for few registers:

- The tree builder gave each of the 279 lockup latches a leaf buffer of its
  own, since a latch opens on the other edge. ``cts_finish.tcl`` now moves
  each latch beside the flop that feeds it and onto that flop's leaf net,
  and removes the lone buffer.
- Each of the 256 per-queue count gates had one buffer for its nine flops
  and latch. A gate with a single buffer and at most 16 loads now drives them
  as an ICGx2, which took 228 more buffers off.
- Leaves now aim at 55 ps at the slow corner (37.5 ps before), which is
  under 46 ps at the typical corner against the limit of 60 ps, and the
  twelve memories' clock buffers are BUFx6f in place of BUFx12f.

With every gate open, the last two changes took the clock power at the slow
corner after the tree from 7.58 mW to 6.74 mW, 11% less. Trees of LVT
buffers (5% less clock power, 27 ps more insertion and 100 more hold
buffers) and trees without BUFx12f (4% less, 117 more clock buffers) were
tried at the tree and dropped.

Hold buffers
------------

Of slice-r7's 1,342 hold buffers, 964 sat on the data inputs. The inputs'
minimum delay is zero at the mean clock arrival, and the input registers
came at about that mean, so the 5% derates on 150 ps of insertion at the
fast corner, the 8 ps uncertainty, the flop's hold time and the repair's
10 ps margin were all paid with buffers (slice-r7, fast corner)::

       0.0  135.9 v input external delay
      12.6  149.2 v input189/Y (BUFx2_ASAP7_75t_R)
      11.9  161.3 v hold8132/Y (BUFx2_ASAP7_75t_R)
      11.7  208.7 v hold8135/Y (BUFx2_ASAP7_75t_R)
            158.7 ^ beat_data[205]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
            174.8   data required time

The input gate is now fed from the ungated tree so that the input registers
come about 25 ps ahead of the mean at the slow corner. The gate's enable
comes from ``in_valid`` at the port, and a tap is only taken while that
enable keeps 25 ps of setup, which bounds how early the registers can come.
In slice-v3 they stand 34 ps ahead at the slow corner and 18 ps at the fast
one, against the port skew limit of 50 ps. Hold repair may also use the HB
delay cells, which the dont-use pattern of the smallest cells had barred.
On the slice-r7 placement the tree had 1,254 hold buffers, 805 with the
inputs early and no bound from the enable, 609 with the delay cells alone
and 528 with both. The repairs now keep 20 ps of setup in hand.

Tries that failed
-----------------

- A shallow scan enable tree of our own (leaves of 64 loads, then groups of
  12) replaced the 252 cells that the placement repairs had built, with 182.
  The repairs after the tree then buffered its long upper nets with another
  412 cells, 93 more than the repairs' own tree reached in slice-v3, so it
  went out before slice-v3.
- Power recovery on the global routes (``repair_timing -recover_power``)
  changed no cell in the flow, whose dont-use list bars the sizes below x1.
  In a session without that list it resized 3,634 cells for 0.7% of the
  standard-cell power at the slow corner.
- The input registers were first moved to the tap that came nearest 25 ps
  early, with no bound from the gate's enable. The enable then missed setup
  by 4.6 ps after repair.
- In slice-v1 a lockup latch whose feeding flop had moved to its pin stayed
  behind on a long leaf wire, and the clock slew check failed at 71.9 ps
  against 60 (``scan_lockup_0_18/CLK``, typical corner). Latches have stood
  beside their flops since slice-v2.

Results
-------

Setup and hold are the sign-off's worst slacks over all modes, setup at SS
and hold at FF. Insertion is the clock arrival at the registers, midway
between early and late, from ``make slice-clocks`` on the final layout.

.. list-table::
   :header-rows: 1

   * - Run
     - slice-r7
     - slice-v1
     - slice-v2
     - slice-v3
   * - Placed cells
     - 35,184
     - 33,322
     - 32,938
     - 32,651
   * - Synthesized cells that remain
     - 28,090
     - 28,209
     - 28,119
     - 28,118
   * - Repeaters of the repairs
     - 3,528
     - 2,535
     - 2,551
     - 2,349
   * - Hold buffers
     - 1,342
     - 665
     - 597
     - 536
   * - Clock tree buffers (with memory clocks)
     - 1,006
     - 690
     - 449
     - 426
   * - Port buffers, lockup latches, ties
     - 1,218
     - 1,223
     - 1,222
     - 1,222
   * - Insertion at SS, min to max (mean), ps
     - 233 to 261 (250)
     - 209 to 258 (247)
     - 218 to 258 (246)
     - 207 to 254 (241)
   * - Setup at SS, sign-off (ps)
     - +24.9
     - +20.9
     - +38.4
     - +38.7
   * - Hold at FF, sign-off (ps)
     - +9.4
     - +9.5
     - +7.7
     - +7.3
   * - Port skew at SS (ps)
     - 15.8
     - not reported
     - 26.5
     - passes, under 50
   * - Clock slew at TT (ps)
     - 35.2
     - 71.9 (fails)
     - 45.7
     - passes, under 60
   * - Block standard-cell power, full load (mW)
     - 94.13
     - 90.94
     - 90.10
     - 89.98
   * - Block standard-cell power, idle (mW)
     - 8.20
     - 7.99
     - not measured
     - 7.92

slice-v1 had the placement changes, the latches on their leaves, the early
inputs and the delay cells, and a scan enable tree of our own. slice-v2 added
the small gates driving their registers, the slower leaves, the smaller
memory clock buffers, the latch placement and the setup margin. slice-v3 is
slice-v2 without our scan enable tree.

The whole sign-off of slice-v3 is not a pass. Slack, clocks, electrical,
equivalence, LVS, routing, power and the bench pass, but the static drop
fails at two row ends beside the pointer macros, where the placement put
the root buffer of the gated tree and three memory clock buffers side by
side::

    fail drop/VDD: 0.908 % (at most 0.8), 6.36 mV at macro_clock_feed_8 (78.894, 140.67)
    fail drop/VSS: 1.4407 % (at most 0.8), 10.1 mV at macro_clock_drive_2 (78.894, 152.28)

In slice-r7 the worst drop was 0.67% in the tail table itself, and the
memory clock buffers stood elsewhere. The next run must keep the memory
clock buffers and the tree's buffers off the rows that end at the pointer
macros, and needs the whole sign-off again. Until then slice-r7 stays the
signed-off slice. The drop check and the rest of that run are in its own
folder, not in the release build.

Gated vectors, stubs and the release 1.1 candidate
--------------------------------------------------

The four bit-at-a-time vectors now have a clock gate for every sixteen bits
(run record Slice vector clock gates). Every run below has that RTL and
slice-v3's flow, and pairs the slice with a top laid out again on the
slice's own views with the flow of top-v7 (run record Top cell and power
recovery). Power and cells are the block's.

- slice-v4 is slice-v3's flow on the gated RTL. With its top (top-v9) the
  block places 294,386 cells (8 x 32,341 + 35,658) and draws 77.52 mW at
  full load and 8.15 mW idle (10.5%), against 89.98 mW for slice-v3 with
  the release top. The top's own flow accounts for about 1.6 mW of that
  (top-v7 with the release slices), so the gates and the tree that they
  changed took about 10.9 mW. Its static drop was not run, and its memory
  clock buffers stood where slice-v3's had.
- slice-v5 moves every clock cell on the stub of a row that ends at a
  memory back over the row's last M5 strap (35 cells, the tree's roots
  among them). The block drew 77.65 mW with its top (top-v10), but the slice
  placed 32,926 cells, 585 more than slice-v4, and the clock slew check
  failed at TT by 0.14 ps on three pins of a leaf whose buffer had moved::

      fail slew/func/TT: 60.137 ps (at most 60), u_writer.s1_eop$_DFFE_PP_/CLK; 3 of 10590 pins over

- slice-v6 moves only the memory clock buffers (two cells) and is the
  candidate: it places 32,942 cells, and the sign-off's slack,
  electrical, clock and drop checks pass on it: setup +33.1 ps at SS, hold
  +9.1 ps at FF, port skew 43.9 ps, clock slew 43.9 ps at TT and a static
  drop of 0.67% (at most 0.8%). The other sign-off checks were not run on
  it. Its top and the block's figures are in the README, section Release
  1.1.
- slice-v7 took the repairs' setup margin from 20 to 12 ps. It placed
  33,094 cells, more than slice-v6, because the placement and the repairs
  took another course, and is not kept.
- slice-v8 let the tied pins of each memory share a tie cell, sixteen and
  then four pins a tie (268 ties a slice, 220 of them on the descriptor
  table's unused data pins). The tree's repair split them again in the same
  stage, one tie a pin::

      [INFO FLW-1017] cts_prepare.tcl: 201 ties of memory pins removed, the rest shared by up to 4 pins
      [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 201, moved 0, removed 0 buffers behind them.

  The step was taken out again. Its run with sixteen pins a tie ended at
  32,350 cells, but only because the repairs took another course, as in
  slice-v7.

Between runs whose inputs differ a little, the slice's placed cells move by
up to 750 (32,341 to 33,094) through the repairs at the tree and at global
routing, which insert 1,300 to 1,800 buffers or none at all after the same
placement. A run repeated with the same inputs gives the same count.

Not reached, and not run
------------------------

- The block's targets are not met by the slice alone. With slice-v3 and the
  top of release 1.0 unchanged, the block places 302,862 cells against
  300,000 and draws 89.98 mW against 84.7. The slice's share of the power
  fell by 0.52 mW a slice (4.15 mW over eight), about 6%.
- The flops clocked by the root gate alone are the largest item left. Four
  256-bit vectors among them (``u_pointers.available``,
  ``u_pointers.nonempty``, ``u_free_pages.bitmap``, ``u_counts.count_valid``)
  take 1.02 mW per slice, about 8 mW in the block, all of it in their clock
  pins: their outputs drew under 0.1 uW of switching power per slice in the
  workload window (run slice-v1). Group gates on them would take most of that
  off, but that is a change of the RTL and is not made here.
- The insertion is still about 240 ps at the slow corner against the plan's
  200 ps. The root gate and the group gates each keep a buffer level, and a
  tree built by our own script was not tried.
- slice-v3 has a worst hold slack of +7.3 ps at FF against +9.4 ps in
  slice-r7, on the input paths (``in_bytes[11]`` to ``beat_bytes[11]``).
  It meets the limit of +5 ps, and flat timing of the release top with
  slice-v3 in all eight places gives +9.5 ps of hold and +30.6 ps of setup.
- The scan shift check passes on the routed slice-v3, and its SLVT share
  is 9.5%. Flat timing, the scan shift check and the bench were not run on
  slice-v1 and slice-v2.
- The slice's timing views were not rebuilt and the top was not laid out
  again, so the top's synthesis and tree still see slice-r7's views. The
  block figures above pair slice-v3 with the routed top-r13.
