Esztergom-VOQ integration notes
===============================

Esztergom-VOQ (``voq_top``) is one hardened block with eight slices inside,
placed as a single macro by the chip team. Two revisions ship. The base is
847.80 x 483.84 um. Revision B is the base with the north 38.88 um strip
removed, 847.80 x 444.96 um, for the stepping in which the egress traffic
manager grows. Both have the same pins on the west, east and south edges, at
the same positions, the same bumps and the same port budgets. These notes
give what the chip team needs to place, connect, time and test the block.
What is seen at the ports cycle by cycle is specified in the Esztergom-VOQ
interface.

Outline and keep-outs
---------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - North edge
     - Views
   * - Base
     - 847.80 x 483.84
     - y 483.84, with the strip from y 444.96 holding only supply straps
     - ``build/handoff/base``
   * - Revision B
     - 847.80 x 444.96
     - y 444.96
     - ``build/handoff/rev_b``

- The block is placed as drawn (R0), with ingress on the west edge, egress
  and credits on the east edge, and clocks, resets, ring and test on the
  south edge. The north edge has no pins, because it abuts the egress
  traffic manager.
- The abstract obstructs every layer from M1 to M9 over the whole outline.
  The block's own supply mesh uses M8 and M9 everywhere, so no chip wire may
  cross the block, and chip signals reach it only at its edge pins.
- In the base the strip holds no cell, row, signal pin or signal wire. Only
  the top's M5, M6 and M8 straps and the north ends of the M9 straps run
  through it.
- Revision B keeps the slices, their placement and every pin where they are
  in the base. Its netlist differs from the base only by buffering and
  sizing.

Pins
----

Every signal pin sits on the edge of the die, 0.084 um deep. Within a west
or east group the order from south to north is valid, ready or credit, sop,
eop, queue, bytes, then data bit 0 to 255. The pin file of each revision
(``voq_top_pins.csv`` among its views) lists every pin shape with its name,
direction, use, edge, layer, centre and size in um, and is the reference for
positions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins (in, out)
     - Position of the pin centres (um)
   * - West
     - ``ing0_*``
     - M4
     - 285 (284, 1)
     - y 202.044 to 242.940
   * - West
     - ``ing1_*``
     - M6
     - 285 (284, 1)
     - y 204.304 to 240.656
   * - East
     - ``egr0_*``
     - M4
     - 285 (1, 284)
     - y 202.044 to 242.940
   * - East
     - ``egr1_*``
     - M6
     - 285 (1, 284)
     - y 204.304 to 240.656
   * - South
     - ``ring_in_*``, ``ring_out_*``
     - M5
     - 86 (43, 43)
     - x 419.820 to 427.980
   * - South
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - M7
     - 24 (15, 9)
     - x 421.712 to 426.128
   * - Top face
     - ``VDD``, ``VSS``
     - M9
     - 34 straps each
     - section Supply

The west and east groups are centred on the spine (y 222.48), and the south
groups on the channel between slice columns 1 and 2 (x 423.90). ``clk`` is
at x 423.824 and ``ring_clk`` at x 424.016.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mission (func)
     - Shift
     - Insertion at SS, early to late (ps)
     - Insertion at FF, early to late (ps)
   * - ``clk``
     - 1.000 ns
     - 10 ns
     - 382.2 to 440.7
     - 257.3 to 294.3
   * - ``ring_clk``
     - 4.000 ns, asynchronous to ``clk``
     - 10 ns
     - 249.6 to 282.8
     - 174.8 to 197.6

The insertion is that of the register that the port budgets count from,
from the block's clock pin, with the 5% on-chip variation. Every timing
check of the block uses an uncertainty of 30 ps for setup and 8 ps for hold.
The port budgets are 500 ps on ingress, 400 ps on egress and credits, and
1.6 ns on the ring, counted from that register's clock. Each revision's
constraints give them as numbers against the clock edge at the pin, for each
mode and corner.

Resets
------

Both resets are active low and asynchronous, and each is synchronized beside
its pin. Their only timing is a bound of one core period (1 ns) from the pin,
which the constraints carry and the timing views do not.

- ``rst_n`` must be low for at least six ``clk`` cycles (L_reset) and
  ``ring_rst_n`` for at least eight ``ring_clk`` cycles.
- Power-on is both pins low together, held for at least eight ``ring_clk``
  cycles, after which the pins may rise in either order. This is the only event
  that clears the egress credit counts. Ingress opens only when the core has
  initialised and the ring's first copy of the thresholds has reached it, so
  it waits for both resets.
- At any other time the pins must not be low together, and neither pin may
  fall until 24 ``clk`` cycles and eight ``ring_clk`` cycles after the other
  has risen. Resets closer than that can be taken as power-on, which clears
  the credits while the receiver holds none back, so the egress ports stop,
  and clears the slices' counters.
- After a core reset alone, ``ingN_ready`` can first rise 34 cycles after
  ``rst_n`` rises at the pin (L_init). A ring word is served from the fifth
  ``ring_clk`` edge after ``ring_rst_n`` rises.

What each reset alone does to queues, counters and ports is specified in the
Esztergom-VOQ interface, section Resets.

Egress credits
--------------

Egress has no ready. The block counts credits per port, starting at zero at
power-on, and the receiver returns its whole buffer of B beats as credit
pulses from the first cycle after both reset pins have risen. The receiver
must not pulse ``egrN_credit`` during power-on. Pulses during a core reset
alone or a ring reset alone are counted. For a beat every cycle the
receiver's buffer must hold at least

    B_min = L_issue + L_credit + T_rx = 8 + 6 + T_rx

beats, where T_rx is the receiver's own time from taking a beat to pulsing
its credit. A receiver that pulses in the next cycle (T_rx = 1) needs 15
beats. A smaller buffer is safe but slows the port. B must not exceed 4,095.

Register ring
-------------

The ring carries 42-bit words on ``ring_clk`` (``ring_in_valid``,
``ring_in_data``, ``ring_out_valid``, ``ring_out_data``), registered at every
node. A word takes 18 ring cycles from ``ring_in`` to ``ring_out``, and words
can be sent in every ring cycle. ``ring_out_*`` come from flops. The word
format and the registers are in the Esztergom-VOQ interface, section
Register ring.

Scan
----

Scan uses mux-D flops, with separate chains for each clock and nine chains
at the top. In shift mode ``scan_en`` and ``test_mode`` are high, and
both clocks run at 100 MHz. ``test_mode`` high also takes both reset pins
past their synchronizers, so the tester controls the resets. In operation
both are low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Order from ``scan_in``
     - Flops
     - Lockup latches
     - Inverting
   * - 0
     - ``clk``
     - ``u_slice_0``, then top flops
     - 11,194
     - 286
     - no
   * - 1
     - ``clk``
     - ``u_slice_1``, then top flops
     - 10,919
     - 289
     - yes
   * - 2
     - ``clk``
     - ``u_slice_2``, then top flops
     - 11,268
     - 285
     - no
   * - 3
     - ``clk``
     - ``u_slice_3``, then top flops
     - 10,562
     - 282
     - no
   * - 4
     - ``clk``
     - ``u_slice_4``, then top flops
     - 11,165
     - 286
     - yes
   * - 5
     - ``clk``
     - ``u_slice_5``, then top flops
     - 10,608
     - 286
     - no
   * - 6
     - ``clk``
     - ``u_slice_6``, then top flops
     - 10,854
     - 283
     - no
   * - 7
     - ``clk``
     - ``u_slice_7``, then top flops
     - 10,572
     - 282
     - no
   * - 8
     - ``ring_clk``
     - ``u_slice_0`` to ``u_slice_7``, then top flops
     - 2,002
     - 8
     - no

- A lockup latch stands wherever a chain leaves one branch of a clock tree
  for another, and at the end of every slice chain. Each opens on the falling
  edge and adds no shift cycle, so a chain's length is its count of flops.
- The longest chain sets the shift time, 112.7 us a load at 100 MHz.
- The scan pins take 20% of the chain's clock period outside the block.
- The counts are those of the base (top-r10 with slice-r7), checked by a
  shift through every chain of the routed netlists. Revision B changes no
  chain.

Supply
------

The block is fed on its M9 straps, which are its supply pins. Both rails'
bumps stand in the same 17 columns at x = 25, 75, ..., 825, each rail's on a
50 um grid: VDD rows at y = 25, 75, ..., 425 and VSS rows at y = 50, 100,
..., 400. Under each column lie four M9 straps, 1.8 um wide over the whole
height, VDD centred at x - 6 and x + 2 and VSS at x - 2 and x + 6. The
analysis takes 16 um square pads, each joining the two straps of its own
net. No bump lies in the revision B strip, so both revisions take the same
bumps. The block places no bumps or pads.

The static drop may be 2% per rail for the block. It is shared out because
the two levels' drops add:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - What the analysis assumes
     - Figure
   * - Slice
     - 0.8%
     - fed only where the top's vias land on its M6 pins (every pin, from
       the top's M7 straps), memories at 3 mW a page bank and 1.5 mW each
       other, cells at the sustained workload's activity
     - 0.67% on VDD and 0.56% on VSS (slice-r7 under top-r12, sign-off ir
       check)
   * - Top
     - 1.2%
     - fed at the bumps, as points every 2 um along each strap under its
       pad, each slice drawing its full load of 69.4 mW along its M6 pins
     - 0.52% on VDD and 0.62% on VSS in the project's own check (top-r12);
       the sign-off check, which feeds each slice at one point a pin, reads
       2.12% and 2.30% and stays open

The two levels add to 1.19% on VDD and 1.18% on VSS. The figures and their
causes are in the run records Top power grid and Slice power feed.

Views and corners
-----------------

``make handoff`` builds the views of both revisions (``make handoff-base``
or ``make handoff-rev-b`` builds one) and reads each of them back in the open
OpenROAD. Nothing of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners or modes
   * - Layout
     - ``voq_top.gds``, slices included, memories as empty cells
     -
   * - Abstract
     - ``voq_top.lef``
     -
   * - Pin placement
     - ``voq_top_pins.csv``
     -
   * - Netlists
     - ``voq_top.v``, and ``voq_slice.v`` for the eight slice instances
     -
   * - Timing views
     - ``voq_top_CORNER.lib``, library ``voq_top_CORNER``
     - slow (SS 0.63 V 100 C), typical (TT), fast (FF)
   * - Parasitics
     - ``voq_top_CORNER.spef``
     - slow, typical, fast
   * - Constraints
     - ``voq_top_MODE_CORNER.sdc``
     - func and shift at each corner
   * - Slice views
     - ``voq_slice.lef``, ``voq_slice_CORNER.lib``
     - slow, typical, fast

- The timing views are written in mission mode, one corner a session, with
  no driving cell on the clock pins. They hold nominal delays and are timed
  with the same 5% derates as the block. At the ports they agree with flat
  timing within 5.1 ps, except on the ring and scan inputs, where the view
  is up to 21.6 ps pessimistic for setup and 17.0 ps optimistic for hold at
  SS, and on the reset pins (run record Hand-off views of the base).
- The constraints are self-contained. They set the clocks, uncertainty,
  derates, driving cells of the data inputs, loads of 5 fF, the crossing
  bounds and each mode's case analysis, and give every port delay as a
  number.
- The kit has one set of extraction rules, so the three parasitic files hold
  the same wires, each extracted on its own.
- The top's netlist and parasitics name ``voq_slice``, so the slice's netlist
  and views go with them.
- The GDS holds the four memory masters (``fakeram_256x128``,
  ``fakeram7_256x32``, ``fakeregfile_128x64``, ``fakeram7_64x256``) as empty
  cells, because the kit's memories are abstracts without layout.

Estimates
---------

The memories are the kit's fakeram abstracts, with typical-only timing.
Timing inside the slices takes their typical view with a 10% derate, and
their power is taken as the specification states it, 3 mW a page-bank macro
and 1.5 mW each other macro. Every figure that rests on them is an
estimate: the slices' timing views and so the block's arcs through the
slices, the memory clock offsets, the block's power and both levels' drop
figures. The block's port paths reach no memory.

Not analysed
------------

- Current density in the grid and at the bumps (the kit gives no limit),
  and the drop with a bump missing.
- Crosstalk and signal integrity at the chip's wires to the edge pins.
- The typical corner at sign-off, which times the slow and fast corners.
- The reset pins' test-mode paths in the timing views, which hold mission
  mode only. The constraints of the shift mode bound them.
