Slice routing
=============

The slice routes on M2 to M6. Global routing runs after the tree, then the
flow's repairs on global-route parasitics, detailed routing on eight
threads, fill and the GDS merge. ASAP7 has no antenna rules, so antenna
repair finds nothing.

Overflow at the foot of the bank channels
-----------------------------------------

Run slice-g1 (8 packets in flight, the first netlist with that setting)
ended global routing with 617 tracks of overflow, all but a few at the
foot of the channels of banks 1 and 2::

    Layer  Resource  Demand  Usage   Max H / Max V / Total
    M3       871647  214518  24.61%      0 /  3 / 176
    M6       609172  180609  29.65%      3 /  0 / 219
    Total   3697995  804296  21.75%      8 /  5 / 617
    [INFO GRT-9011] Tightest area (118.6, 6.8) (120.8, 9.1) um: 116% of what
    detailed routing can fill

The memories' read data pins (``rd_out``) fill the lower 37 um of each
macro's edge. The placer put the read select of all four banks at the foot
of the channel of bank 2, and a little at bank 1, so the read data of the
other banks ran along the foot of the die to it. A soft blockage over each
bank channel keeps the select above the banks, and the read data now rises
in the channels and crosses the banks on M6. The overflow fell to 13 tracks
(slice-g2), at the ends of the channels, where the legalizer still puts a
few cells.

The platform keeps a quarter of each layer back for detailed routing. With a
tenth kept back on M2 to M6 the first global route had no overflow, but the
incremental updates after the repairs left one track over. A full global
route after the repairs (``grt_finish.tcl``) clears it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Setup WNS at global route, slow (ps)
   * - slice-g1
     - none
     - 617
     - +14.1
   * - slice-g2
     - soft blockages over the bank channels
     - 13
     - +2.7
   * - slice-r1
     - a tenth kept back, full route after the repairs
     - 0
     - +2.1

Violations at the tail table's pins
-----------------------------------

Detailed routing of slice-r1 ended after 40 s with 330 violations, all on
M4 along the east edge of the tail table (``u_pointers.u_tail_table``), which
is mirrored to face the pointer channel::

    Violations left: 184 Metal Spacing on M4, 73 Lef58SpacingEndOfLine on M4,
    36 Corner Spacing on M4, 35 Lef58EolKeepOut on M4, 2 Cut Spacing on V5.
      27 at ( 88.72 145.54 ) - ( 88.79 146.86 ): pins or wires hemmed in by
      obstructions or supply wires

The regfile's M4 pins stand 144 nm apart, on every third M4 track and twice
as dense as the page banks' pins, and are 24 nm wide, half the M5 pitch. At
x = 80.46 an M5 track crossed every pin of the tail table, and the router
put its vias inside the pins, against the macro's M4 obstruction and the
neighbouring pins. The head table had no track over its pins and routed
clean. With the tables 108 nm further west (``POINTER_X`` 80.352) no M5
track crosses a pin of either table, and slice-r2 routed with no violation
in 41 s.

Sign-off of the routed slice
----------------------------

``signoff run signoff/voq_slice.toml --only slack,electrical,clocks`` passed
slack and clocks on slice-r2 (setup +41.0 ps at SS, hold +9.4 ps at FF) and
failed electrical::

    fail slew/func/SS: 12 pins over; worst u_writer.s1_drop$_DFFE_PP_/SE
      0.3258 ns (at most 0.32), u_root_gate.u_icg/SE 0.3257 ns (at most 0.32)
    fail slew/shift/SS: 12 pins over; (the same pins)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

Both come from scan. The stitching after placement left ``scan_out[1]``
driven straight by the last flop of the ring chain, so ``cts_prepare.tcl``
now gives every output without a buffer one at its pin. The scan enable
tree was built by the placement repairs, but mission mode holds ``scan_en``
at 0, so the timer reports no slew on its nets and every later repair
passes over them. A leaf inverter driving 16 scan enables over about 50 um reached
326 ps once extracted.

A first repair of the tree after the clock tree, with the case analysis
lifted (slice-r3), found nothing to mend on placement estimates, and the
routed slew grew to 347 ps. The tree is now repaired after the repairs at
global route, on global-route parasitics, with 20% of the limit kept in
hand (``grt_finish.tcl``). That mended 7 nets with 8 buffers, and slice-r4
has no slew over the limit, with or without the case analysis.

Final run
---------

.. list-table::
   :header-rows: 1

   * - Stage of slice-r4
     - Setup WNS, slow (ps)
     - Hold WNS, slow (ps)
     - Setup WNS, fast (ps)
     - Hold WNS, fast (ps)
   * - After the tree (placement estimates)
     - +33.4
     - +26.1
     - +148.4
     - +10.0
   * - Global route (its parasitics)
     - +24.1
     - +26.7
     - +149.7
     - +9.6
   * - Routed (extracted)
     - +24.4
     - +26.1
     - +150.6
     - +9.6

TNS is zero at every stage. Figures come from ``make slice-clocks`` with the
committed constraints, one corner a session. Global routing ends with no
overflow and detailed routing with no violation (36 s on eight threads).
Stage times on four threads: placement 87 s, tree 42 s, global route 27 s,
detailed route and fill 41 s, final report and GDS 32 s, timing views for
three corners about 25 s.

The routed slice has 34,809 cells without taps and fill (33,151 placed,
28,158 synthesized), 10,524 registers, 980 tree buffers, 24 memory clock
buffers and 1,143 hold buffers. Cells of the lowest threshold are 6.5% of
the total. The scan enable tree is 11 buffers deep, with at most 68 loads a
net.

On slice-r4 the same sign-off run passes all three groups (slack 36 of 36,
electrical 13 of 13, clocks 16 of 16, in 15 minutes):

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-r2
     - slice-r4
   * - Setup slack, SS (ps)
     - +41.0
     - +28.3
   * - Hold slack, FF (ps)
     - +9.4
     - +9.5
   * - Clock latency (ps)
     - 247
     - 249
   * - Clock skew (ps)
     - 23.8
     - 26.1
   * - Port skew (ps)
     - 11.8
     - 13.4
   * - Pins over the slew limit, SS
     - 12
     - 0

Not checked here: DRC and LVS of the GDS, and the power grid and IR drop of
the routed slice.

.. image:: slice_routed.png
   :alt: Routed slice of run slice-r4, signal wires without supply straps
