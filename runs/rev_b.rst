Revision B from the routed base
===============================

Run rev-b-r1 is the first build of revision B by ``make rev-b``. It starts
from the routed top of run top-r10 (with the slices of slice-r7), cuts the
north strip off it and writes the results under the base's file names. The
stage took 58 s on four threads in its last build: 20 s in the stage script
(two extractions of about 5 s each, the grid in 1 s, detailed routing in
2.3 s), 12 s in the final report and 23 s in the GDS merge.

What was in the strip
---------------------

We read the base's routed DEF above y = 444.96 before the cut. It holds no
row, standard cell, fill, signal pin or signal wire, so nothing had to move.
It holds the placement blockage that keeps the strip free, the supply pins on
M9 and 37,436 shapes of the supply grid. The stage reports the same::

    [INFO FLW-1204] rev_b.tcl: base, worst setup slack 21.1 ps, hold slack 11.6 ps
    [INFO FLW-1200] rev_b.tcl: north edge from 483.84 to 444.96 um
    [INFO FLW-1203] rev_b.tcl: in the strip 0 rows, 1 blockages, 0 obstructions, 0 fill and tap cells, 0 other cells, 0 signal nets
    [INFO FLW-1204] rev_b.tcl: after the cut, worst setup slack 21.1 ps, hold slack 11.6 ps

The top's grid script ran unchanged on the cut outline, with no
parameterisation. Below the new edge the grid is the base's except at the
edge itself. We compared the supply shapes of both DEFs: 532,611 of the
base's 532,872 shapes below y = 444.96 are unchanged. The base's M6 pair at
y 443.9 to 444.4, over the margin above the north row, lies outside the new
core and is gone with its 314 vias from M5. The M9 straps and the M5 straps
in the channels now end at the new edge. The bumps land on the same 33 M9
straps.

What changed
------------

Only the outline and the supply grid changed. The NETS and COMPONENTS
sections of the two DEFs are identical byte for byte, and so are the final
netlist, the SPEF and the SDC. No corner failed after the cut, so no repair
ran. Detailed routing found no violation and rerouted nothing. The frozen
check of the sign-off gives these figures against the base's routed DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - rev-b-r1
   * - cells_added
     - 0
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 2 (the supply nets VDD and VSS, whose grid was laid again)

Before and after
----------------

The sign-off figures are from ``signoff run signoff/voq_top_rev_b.toml --only
bench,layout,timing,frozen,goals -j 4`` (17.6 minutes), and the base's from the
whole run on top-r10. The own checks are from ``make check-own-rev-b``
(13.4 minutes) and the base's own check runs on top-r10.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-r10 (base)
     - rev-b-r1
   * - Die
     - 847.80 x 483.84 um, 410,201 um²
     - 847.80 x 444.96 um, 377,237 um² (goal 377,300 at most)
   * - Setup, func, SS
     - +32.0 ps
     - +32.0 ps
   * - Hold, func, FF
     - +10.7 ps
     - +10.7 ps
   * - Flat timing, func (setup at slow, hold at fast)
     - +21.5 ps, +9.7 ps
     - +21.5 ps, +9.7 ps
   * - Sign-off static drop (VDD, VSS)
     - 3.04%, 2.93%
     - 3.04%, 2.93%
   * - Own drop check (VDD, VSS)
     - 0.71%, 1.12%
     - 0.71%, 1.12%
   * - Power on the workload
     - 580.9 mW
     - 580.9 mW
   * - Idle power of the standard cells
     - not run on top-r10 (8.6% on top-r9)
     - 8.37 of 94.79 mW, 8.8%
   * - SLVT share (top, all levels)
     - 5.2%, 6.3%
     - 5.2%, 6.3%
   * - Router violations
     - 0
     - 0
   * - Placed top cells
     - 44,480
     - 44,480

The stage's own extraction reads +21.1 ps setup and +11.6 ps hold on both the
base and revision B. The sign-off's timing is the one that counts.

Sign-off and own checks
-----------------------

The sign-off run passed 16 checks (bench, placement, macros, grid, routing,
power, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, frozen and goals). It failed the drop item, with the base's
figures and at the same places::

    FAIL  ir           0 of 2 items passed, 1054 s
            fail drop/VDD: 3.0391 % (at most 1.2), 21.3 mV at u_slice_4 (103.14, 346.836)
            fail drop/VSS: 2.926 % (at most 1.2), 20.5 mV at u_slice_2 (530.82, 97.74)

This is the same point-fed reading of the slices' current as on the base
(run record Top power grid with the slices' current), so revision B gets the
base's pending row, and the own drop check stands in. With that row, a run
with ``--only ir`` reads the same figures as open. An earlier run with
``--only lock,frozen,goals`` passed lock and frozen.

``make check-own-rev-b`` passed every check: the floorplan against the base
(outline, 8 of 8 slices and 1,250 of 1,250 signal pins as in the base, widest
channel 11.88 um), its bad case (a pin moved by one track fails on the pins),
flat timing in both modes, the scan shift through all nine chains, idle power,
the SLVT share and the own drop check.

Paths not taken
---------------

The base gives the stage no cell to move and no failing corner. Both paths
were tried once on scratch copies of the stage, which are not kept. With the
repair forced, it resized 117 cells, raised hold from +11.6 to +14.5 ps and
routed with no violation. With one spine buffer first moved into the strip,
the stage found it and its two nets, put it in the highest row and routed
both nets with no violation.

Not run
-------

DRC, LVS, equivalence, the RTL match, structure, crossings, gate-level
simulation, coverage, mutants, size and levels were not run on revision B.
They belong to the whole sign-off run. The final netlist is the base's
byte for byte, so the logic checks should give the base's results, but the
GDS is new and DRC and LVS must run on it.

Revision B on the new grid (rev-b-r2)
=====================================

rev-b-r2 is the same stage on top-r13, whose grid takes the bumps of both
rails in shared columns, M5 pairs every 2.7 um and M7 straps over the
slices, and whose ring port nets route at double spacing (run records Top
power grid and Slice power feed). The stage took 78 s and gave the same
report as on top-r10::

    [INFO FLW-1204] rev_b.tcl: base, worst setup slack 31.8 ps, hold slack 10.3 ps
    [INFO FLW-1203] rev_b.tcl: in the strip 0 rows, 1 blockages, 0 obstructions, 0 fill and tap cells, 0 other cells, 0 signal nets
    [INFO FLW-1204] rev_b.tcl: after the cut, worst setup slack 31.8 ps, hold slack 10.3 ps

A whole sign-off run of revision B (``signoff run
signoff/voq_top_rev_b.toml -j 6 --record``) was started beside the base's
and stopped in its DRC check after 1,761 s, so that the base's run could
have the machine to itself. Up to then it had passed 25 checks (lock, size,
structure, placement, design, frozen, rtl, equiv, crossings, grid, bench,
parasitics, electrical, slack, corners, coverage, macros, power, routing,
gatesim, lvs, clocks, exceptions, constrained, sdc), and its ir item was
open under its pending row::

    OPEN  ir           0 of 2 items passed, 1761 s
            fail drop/VDD: 2.1164 % (at most 1.2), 14.8 mV at u_slice_3 (744.66, 98.124)
            fail drop/VSS: 2.3019 % (at most 1.2), 16.1 mV at u_slice_0 (103.14, 97.74)

DRC, mutants, levels, goals and record did not run. A second whole run
(``-j 12``), started once the base's had ended, had passed 26 checks,
mutants and lvs among them, with ir open under its row, and was in DRC
(115 of 765 windows after 37 minutes) when the work had to stop. Revision B
therefore has no verdict from this round.

``make check-own-rev-b`` passed every check on rev-b-r2: the outline
(847.80 x 444.96 um), the 8 slices and 1,250 signal pins as in the base, and
the pin check's bad case; flat timing (func setup +17.2 ps at the slow
corner, hold +9.7 ps at the fast one); the scan shift through all nine
chains (2,002 to 11,267 stages); idle power, 8.20 of 94.13 mW (8.7%); the
SLVT share, 6.8% at the top and 6.5% in all; and the own drop check fed at
the bumps, 0.51% on VDD and 0.62% on VSS, the base's figures.

In the release run
------------------

The release run (run record Release runs, section Release 1.0) rebuilt revision B from a clean
clone with the base, ran its whole sign-off at ``-j 14`` after the base's,
and reached the end of DRC for the first time (6,542 s for the whole level,
most of it in DRC's 765 windows). Revision B passes 29 checks, frozen and
its outline goal among them, and is open on its drop item alone, under its
``tool:`` row::

    PASS  frozen       3 of 3 items passed, 570 s
    PASS  drc          3 of 3 items passed, 6542 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN voq_top_rev_b (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The drop reads 2.1164% on VDD and 2.3019% on VSS, the base's figures.
