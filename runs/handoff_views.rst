Hand-off views of the base
==========================

``make handoff-base`` built the views of the base from the routed top-r10 and
slice-r7 in 116 s with ``-j3``, each session on one thread and under 0.8 GB.
They stand in ``build/handoff/base``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``voq_top.gds``
     - the merged final GDS of top-r10, slices included
   * - ``voq_top.lef``
     - abstract, 1,250 signal pins, VDD and VSS on the M9 straps, every layer
       from M1 to M9 obstructed over the outline
   * - ``voq_top_pins.csv``
     - every pin shape with direction, edge, layer, centre and size in um
   * - ``voq_top.v``, ``voq_slice.v``
     - routed netlists of the top and of the slice
   * - ``voq_top_{slow,typical,fast}.lib``
     - timing views, one corner a session, mission mode
   * - ``voq_top_{slow,typical,fast}.spef``
     - parasitics of the top, extracted in each corner's session
   * - ``voq_top_{func,shift}_{slow,typical,fast}.sdc``
     - constraints of each mode and corner, port delays as numbers
   * - ``voq_slice.lef``, ``voq_slice_{slow,typical,fast}.lib``
     - the slice's views, which the top's netlist and parasitics need

Constraints
-----------

The project's constraints give each port delay against the register nearest
the mean clock arrival, which an integrator cannot name. The hand-off
constraints give the same delay as a number against the clock edge at the
block's pin. As the timer does with a reference register, an input maximum
and an output minimum take the register's late arrival, and the other two its
early arrival. The clock pins have no driving cell, so these arrivals are the
block's own insertion:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` early, late (ps)
     - ``ring_clk`` early, late (ps)
   * - slow
     - 382.20, 440.72
     - 249.63, 282.75
   * - typical
     - 301.02, 344.94
     - 200.23, 227.53
   * - fast
     - 257.32, 294.26
     - 174.84, 197.59

On the flat design the hand-off constraints read +12.1 ps more setup slack
at the inputs than the project's constraints at the slow corner, and up to
23.4 ps less at the outputs (+3.5 and -15.6 ps at the fast corner). The flat
design's reference register is nearest the mean of all registers, the
slices' included, while the top's sign-off takes the top's registers alone.
An output path also loses the timer's reconvergence credit between its
launching register and the reference register.

Views against flat timing
-------------------------

``make handoff-timing-base`` times every port twice under the same hand-off
constraints (mission mode), once with the top's timing view as a cell under
a shell and once on the flat design with both routed netlists and their
parasitics, and takes each port's worst path. The largest difference at one
port, view less flat, is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Worst port, flat (ps)
     - Worst port, view (ps)
     - Largest difference at a port, resets aside (ps)
     - Resets (ps)
   * - slow
     - setup
     - 36.81
     - 35.82
     - -21.56 (``ring_in_data[31]``)
     - +379.42
   * - slow
     - hold
     - 40.22
     - 40.74
     - +17.01 (``ring_in_data[31]``)
     -
   * - typical
     - setup
     - 151.80
     - 150.81
     - -15.30 (``ring_in_data[31]``)
     - +298.32
   * - typical
     - hold
     - 27.63
     - 28.22
     - +12.82 (``ring_in_data[31]``)
     -
   * - fast
     - setup
     - 211.45
     - 210.57
     - -10.61 (``ring_in_data[39]``)
     - +257.13
   * - fast
     - hold
     - 18.48
     - 21.72
     - +9.69 (``ring_in_data[31]``)
     -

By interface, at the slow corner::

    group            check  ports   flat ps  model ps worst diff  at port
    ingress inputs   setup    568     36.81     35.82      -5.07  ing0_data[138]
    ingress inputs   hold     568     40.22     40.74      +4.42  ing0_data[138]
    egress outputs   setup    568     92.87     92.19      -0.87  egr0_data[71]
    egress outputs   hold     568    130.73    130.73      -0.63  egr0_data[132]
    egress credits   setup      2    219.98    217.09      -3.41  egr0_credit
    ring inputs      setup     43   1561.00   1545.05     -21.56  ring_in_data[31]
    ring inputs      hold      43    106.68    117.18     +17.01  ring_in_data[31]
    scan inputs      setup      9    197.06    186.51     -12.77  scan_in[8]
    resets           setup      2    823.46   1112.47    +379.42  rst_n

- The ingress, egress, credit, ready, ring output and scan output paths agree
  within 5.1 ps at every corner.
- The ring and scan inputs run about 200 um from the south pins up the
  channel to their first buffer in the spine. At ``ring_in_data[31]`` the
  driving cell takes 66.2 ps into the view's pin and 37.6 ps into the routed
  wire, because the view gives the pin a lumped capacitance where the wire's
  resistance shields the driver from part of it. The view is pessimistic for
  setup by up to 21.6 ps and optimistic for hold by up to 17.0 ps, both at
  the slow corner.
- The reset pins are bounded by a maximum delay that ignores clock latency.
  The view turns it into a setup check against ``clk`` with the insertion
  counted, so it reads 257 to 379 ps more slack. The resets are synchronized
  beside their pins, and the integrator must take their bound from the
  constraints, not from the view.

The shift constraints, timed by hand at the slow and fast corners on the same
views, give the same differences at every port but the resets. In shift mode
``test_mode`` takes the reset pins past their synchronizers to the region
reset registers, which a mission-mode view does not hold: flat timing gives
``ring_rst_n`` 138.88 ps at the slow corner, against 1,112.47 ps from the
view. The project's flat check on the same layouts (``make
check-own-flat-timing``) passes with the worst setup slack of 21.5 ps in
func and 138.9 ps in shift at the slow corner, the latter on the same reset
path.

Reading the views back
----------------------

Every view reads in the open OpenROAD with no error and no warning that
names it: the abstract with the technology LEF, each timing view, the top's
netlist linked with the slice's views, each corner's parasitics on it and
both modes' constraints. The parasitics leave 17 drivers unannotated, all of
them without a load: the ``out_valid`` pin of each slice, which the top does
not use, eight unused carry outputs of full adders, and the repair buffer
``rebuffer5483``, which drives nothing. The GDS, read in KLayout, has the
one top cell ``voq_top`` over exactly the abstract's outline, and holds the
four memory masters as empty cells, because the kit's memories have no
layout. ``make check-handoff-bad`` fails on each fault of its small block
(abstract and timing view cut short, a loaded net without parasitics,
constraints that compute a delay, a port missing in the pin file, and a GDS
larger than its abstract with a second top cell and a cell without layout)
and on a view that leaves a hold check out.

Two things changed on the way:

- The grid marks each supply strap's end at the die edge as a pin shape, on
  M6, M8 and M9 (151 shapes for VDD). The abstract and the pin file keep the
  17 VDD and 16 VSS straps on M9 alone, where the bumps feed them.
- The timer's slack property of a port read the view's output arcs without
  their derate (268.66 ps at ``egr0_bytes[0]`` against 234.49 ps in the path
  report), so each port's slack is taken from its worst path.

Not checked
-----------

- The GDS is a copy of the signed-off one. Its read back checks the top
  cell, the outline and the empty cells, and leaves DRC and LVS to the
  sign-off of the same file.
- The kit has one set of extraction rules, so the three parasitic files hold
  the same wires. The typical corner is timed here and not at sign-off.
- The port comparison runs in mission mode. The shift figures above were
  taken by hand.
- No top port path reaches a memory, so the port figures do not rest on the
  memories' typical-only views. The slices' timing views do, and the block's
  timing view inherits their estimates for paths inside the slices.

On top-r13 and revision B
-------------------------

``make -j3 handoff handoff-timing-base handoff-timing-rev-b`` on top-r13 and
rev-b-r2 built and read back the views of both revisions. The abstracts now
carry 34 VDD and 34 VSS straps on M9, four under each bump column. The port
comparison gives the same figures for both revisions, whose netlists and
parasitics are the same. Largest difference at one port, view minus flat,
resets left out:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - -16.4 ps (``scan_in[8]``)
     - +13.2 ps (``scan_in[8]``)
   * - typical
     - -11.9 ps
     - +10.7 ps
   * - fast
     - -9.1 ps
     - +8.2 ps

The worst ports moved from the ring inputs, whose nets now route at double
spacing, to the ring-clock scan input. Ingress inputs agree within 5.1 ps
and egress outputs within 0.7 ps at the slow corner.
