Top clock tree
==============

``clk`` enters at the south pin in the channel between columns 1 and 2 and
runs up the channel on M7 to a root buffer in the spine's bottom rows. The
tree builder then spreads it along the spine with low-threshold buffers
(``BUFx12f`` to ``BUFx4f``), estimated on M5, to the top's 7,022 registers,
its 20 clock gates and the eight slices' ``clk`` pins. ``ring_clk`` takes
the same channel to its own tree of 58 buffers, with the slices'
``ring_clk`` pins among its sinks. The flow's repair after the tree is
skipped, and ``top_cts_finish.tcl`` reads the constraints again with the
tree built, so that the port delays follow the tree's mean arrival, and
repairs setup and hold at both corners with a hold margin of 10 ps.

A slice's registers see the clock at its pin plus the slice's own insertion.
The routed slice's timing views give that insertion as clock tree paths,
tables over the input slew: at 20 ps of slew, the mean of the early and late
path is 201.7 ps at the slow corner and 128.0 ps at the fast one. The top's
tree must therefore bring the slices' pins about 200 ps ahead of its own
registers.

Balancing the slices
--------------------

We first took the slices' pins off the tree before it was built and hung
each on a tap of the finished register tree through two buffers, chosen by
arrival and distance and then by the feed's size at both corners. With the
placed slice's views, whose insertion was 0, that came within 48 ps
(top-c2). With the routed views the outer columns found no net of the tree
early enough near their pins. A buffered trunk along the spine and a chain
of four buffers ahead of the register tree brought them within 16 to 45 ps
at the slow corner, but the trunk's long wires scale less than cells
between corners, and at the fast corner the outer slices came 84 ps late
(top-c6).

Left on the tree as sinks, the slices are balanced by the tree builder
itself, which reads their insertion from the views' clock tree paths and
delays the top's registers to match (top-c8). That needs no script of our
own, and it is what the flow does now.

.. list-table::
   :header-rows: 1

   * - Run
     - Slices
     - Register insertion, slow (ps)
     - Slice offsets, slow (ps)
     - Slice offsets, fast (ps)
     - Hold buffers at the tree
   * - top-c2
     - hung on taps, placed views
     - 388
     - -21 to +48
     - -11 to +36
     - 2,212
   * - top-c6
     - hung on taps and a trunk, routed views
     - 507
     - +16 to +45
     - +9 to +84
     - 4,201
   * - top-c8
     - sinks of the tree, routed views
     - 497
     - -19 to -12
     - -10 to -4
     - 2,593

An offset is the slice's pin arrival plus its insertion, less the mean
arrival at the top's registers; a negative offset has the slice's registers
early.

Routed tree
-----------

The figures of run top-r5 come from ``make top-clocks``, which times each
corner in a session of its own on the flow's extracted parasitics, with
clock arrivals taken midway between early and late. Skew here is the spread
of the top's register clock pins, gated branches included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow, after the tree
     - Fast, after the tree
     - Slow, routed
     - Fast, routed
   * - ``clk`` insertion, mean (ps)
     - 484.1
     - 312.5
     - 457.2
     - 298.4
   * - ``clk`` skew (ps)
     - 26.0
     - 32.7
     - 41.8
     - 31.2
   * - ``ring_clk`` insertion, mean (ps)
     - 309.9
     - 205.5
     - 299.5
     - 203.1
   * - ``ring_clk`` skew (ps)
     - 6.5
     - 8.6
     - 16.0
     - 11.7
   * - Slice ``clk`` offsets (ps)
     - -35 to -4
     - -23 to +4
     - -25 to -2
     - -16 to +4
   * - Clock gates' clock (ps)
     - 351 to 405
     - 227 to 271
     - 324 to 376
     - 213 to 254
   * - Worst enable setup at a gate (ps)
     - +260.5
     - +613.2
     - +209.5
     - +585.6

The clock gates see the clock 80 to 130 ps ahead of their registers, and
their enables have over 200 ps in hand.

The cost is the depth. The tree builder adds the 200 ps that the slices ask
for as levels in every branch (17 levels, 512 buffers for ``clk``), so the
top's insertion is about 460 ps at the slow corner, above the 450 ps of the
plan, and most of it lies beyond the point where two registers' clocks part.
The 5% derates on that part are what the hold repair pays for: 2,686 buffers
after the tree and 2,789 more on global-route parasitics in top-r5. Putting
the slices' delay into the common trunk instead (top-c6) would keep it out
of the register-to-register checks, but needs a balance of the slices that
holds at both corners, which our trunk did not give.

Scan enable
-----------

``scan_en`` drives about 7,190 pins: every scan flop's enable, the clock
gates' test enables and the slices' ``scan_en`` pins. The repairs after
placement build its buffer tree from the pin in the south channel, 14
levels deep with at most 46 loads a net. The mission-mode constraints hold
it at 0, so later repairs take it for constant, and sign-off found 71 of its
pins over the 320 ps slew limit at the slow corner in top-r3. Lifting the
case analysis for one more repair on the global routes
(``top_scan_enable.tcl``) resized 9 cells and added 13 buffers, and the
electrical check passed (top-r5). The router's own option for nets of ports
under case analysis, tried first, buffers the port's net alone and left 68
pins over (top-r4).

Not checked: sign-off's own timing of these layouts, and flat timing through
the slices. The slices' offsets rest on the views' clock tree paths, not on
their registers' arrivals.
