Slice static drop fed at the top's via stacks
=============================================

The slice's supply pins are its 35 pairs of horizontal M6 straps, each
199.8 um long. Until now its sign-off ir check fed every one of them, as the
report's note says::

    note: static, with ideal supplies: VDD over its 35 pin shapes on M6; VSS over its 35 pin shapes on M6

At the top, the M8 straps lie over every second M6 strap of a rail and reach
it through single M6-M7-M8 stacks every 0.512 um along the overlap. The
other straps take their current from the slice's M5. The slice's share of
the drop was therefore measured with a feed that the top does not give.

Feed
----

``make slice-feed`` reads the routed top's DEF (top-r10 as rebuilt, with
slice-r7) and the slice's abstract, finds the stacks that land on each
slice's M6 pins of their own net and takes them into the slice's own
coordinates. Straps are counted from 1 at the bottom of the slice.

.. list-table::
   :header-rows: 1

   * - Rail
     - Slices
     - Straps reached
     - Stacks
   * - VDD
     - all eight
     - 17 of 35 (2, 4, ..., 34)
     - 6,630
   * - VSS
     - south row (``u_slice_0`` to ``u_slice_3``, R0)
     - 17 of 35 (3, 5, ..., 35)
     - 6,630
   * - VSS
     - north row (``u_slice_4`` to ``u_slice_7``, MX)
     - 18 of 35 (1, 3, ..., 35)
     - 7,020

The VDD feed is the same in every slice. The north row also reaches the
lowest VSS strap, beside the page banks, and the south row's VSS stacks are
a subset of the north row's, so the south row's feed is the worst and is
used. The stacks are thinned to one point for each 5.4 um of a strap (the
pitch of the slice's M5 straps), at the mean position of the stacks on it.
That gives 37 points a strap and 629 a rail in the committed feed file.

Runs
----

Every run is ``signoff run signoff/voq_slice.toml --only power,ir`` on
slice-r7, with the workload's power (69.38 mW, 61.62 mW of it in the
memories) at the typical corner, and only the feed changed. The feeds of the
last two runs were written by hand into the build folder for these runs
(the generator with ``--window 0``, and the committed points copied onto
every strap) and are not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Feed
     - VDD
     - VSS
   * - slice-ir-pins
     - all 35 pin shapes a rail, as before
     - 0.593% (4.15 mV)
     - 0.558% (3.91 mV)
   * - slice-ir-feed
     - the committed feed, 629 points a rail
     - 0.888% (6.22 mV)
     - 0.833% (5.83 mV)
   * - slice-ir-feed-full
     - every stack, 6,630 points a rail
     - 0.888% (6.22 mV)
     - 0.833% (5.83 mV)
   * - slice-ir-every
     - 37 points on each of the 35 straps, as if the top reached every
       strap (no such top exists yet)
     - 0.593% (4.15 mV)
     - 0.558% (3.91 mV)

The thinned feed and the feed at every stack agree to 0.0003%, so the
thinning is a fair representation. The worst point stays at the tail
table's register file in every run::

    fail drop/VDD: 0.88814 % (at most 0.8), 6.22 mV at u_pointers.u_tail_table.u_ram (84.532, 148.704)
    fail drop/VSS: 0.83286 % (at most 0.8), 5.83 mV at u_pointers.u_tail_table.u_ram (84.532, 148.32)

The two pointer register files draw 1.5 mW each in a small area and are the
worst points with either feed. The extra drop comes from the unreached
straps, whose current now runs through M5 to the reached ones. Worst drop at
each memory, in mV:

.. list-table::
   :header-rows: 1

   * - Memory
     - VDD, pins
     - VDD, feed
     - VSS, pins
     - VSS, feed
   * - tail table (register file)
     - 4.15
     - 6.22
     - 3.91
     - 5.83
   * - head table (register file)
     - 3.30
     - 4.95
     - 3.31
     - 4.93
   * - page links
     - 2.52
     - 3.55
     - 2.41
     - 3.61
   * - descriptors
     - 0.97
     - 1.45
     - 0.89
     - 1.35
   * - page banks (eight)
     - 0.75 to 1.07
     - 1.30 to 1.74
     - 0.75 to 1.07
     - 1.41 to 1.83

Result on top-r10
-----------------

- Fed at the stacks, the slice's drop check failed by 0.09% on VDD and
  0.03% on VSS.
- Fed at 37 points on every strap, the slice reads the figures of the pin
  feed to five digits. A top that reaches every M6 strap of a slice brings
  the slice back to within its share.
- ``make check-own-slice-feed`` passes on top-r10, and its bad cases (a feed
  one point short, and a test top whose stacks miss the slice pins) fail as
  they must.

M7 straps over the slices (top-r12)
-----------------------------------

An M8 strap cannot meet both pins of a pair, because a slice's VDD and VSS
pins stand 0.384 um apart and two 1.8 um straps need 1.0 um between them.
top-r12 therefore puts vertical M7 straps over the slices, one of each net
every 1.024 um on the tracks that the split stacks took, each with vias to
every slice M6 pin and every M8 strap of its net. A via from a pin counts
in the feed when a via to M8 stands on it or on the same M7 strap within the
slice. The feed then reaches every strap::

    VDD u_slice_0 N: 35 of 35 straps, 6825 stacks, longest stretch to a stack 0.680 um
    VSS u_slice_0 N: 35 of 35 straps, 6825 stacks, longest stretch to a stack 0.680 um

and ``signoff run signoff/voq_slice.toml --only power,ir`` with the new feed
(1,295 points a rail) reads::

    pass drop/VDD: 0.67271 % (at most 0.8), 4.71 mV at u_pointers.u_tail_table.u_ram (84.532, 148.704)
    pass drop/VSS: 0.55843 % (at most 0.8), 3.91 mV at u_pointers.u_tail_table.u_ram (84.532, 148.32)

VDD reads 0.08% more than with whole pins and VSS the same; the cause of
that difference was not examined. The slice's row leaves the pending list. The top's own check reads
0.52% and 0.62% on top-r12 (run record Top power grid), so the two levels
add to 1.19% on VDD and 1.18% on VSS, within the specification's 2%.
