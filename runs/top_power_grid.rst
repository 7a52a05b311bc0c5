Top power grid with the slices' current
=======================================

Until top-r6 the top's IR drop analysis saw only the top's own cells, about
26 mW, and read 0.69% on VDD and 1.15% on VSS. The eight slices draw their
memories' and cells' power through the top's M9 and M8 mesh into their M6
supply pins, so the figure said little. The sign-off settings now give each
slice the full-load power of its own whole run (slice-r5: 69.4 mW, 61.7 mW
of it in the twelve memories), about 99 mA a rail a slice.

With that current the first routed top of this series read::

    fail drop/VDD: 2.9577 % (at most 1.2), 20.7 mV at u_slice_4 (103.14, 346.836)
    fail drop/VSS: 2.8521 % (at most 1.2), 20 mV at u_slice_2 (530.82, 97.74)

Cause
-----

The analysis feeds a hardened block's current at one node in the middle of
each of its supply pin shapes that the top reaches. The slice's pins are
35 M6 straps a rail, each 199.8 um long, and the top's M8 straps meet every
second one, so each slice feeds 5.8 mA into each of 16 points on a line down
its centre (x = 103.14 um for the slices of column 0). The currents of the
via stacks show it: in u_slice_4 each reached strap takes 5.83 mA, the stacks
near the centre carry about 0.7 mA each, and the average over the slice's
8,152 stacks is 11 uA. The drop is then the lateral drop along M8 and M6 from
the M9 straps, 22 and 28 um away, to that point. In the slice the same
current enters along the whole strap through the M5 straps every 5.4 um.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off ir (VDD, VSS)
     - Own check, pins cut (VDD, VSS)
   * - top-r7
     - M8 and M9 straps 1.6 um, M6 to M8 stacks every 0.512 um
     - 2.96%, 2.85%
     - 0.73%, 1.21%
   * - top-r8
     - M8 and M9 straps 2.0 um, and stacks every 0.256 um over the slices
     - not run: global routing failed (GRT-0116, 363 M7 edges); with the
       stacks back at 0.512 um it routed with 143,611 minimum-cut markers
     -
   * - top-r9
     - M8 and M9 straps 1.8 um
     - 2.76%, 2.65%
     - 0.72%, 1.17%
   * - top-r10
     - M6 to M8 stacks with square V6 cuts (the wide-power rule's bar cut
       left M7 landings under the deck's minimum, run record Whole sign-off)
     - 3.04%, 2.93%
     - 0.71%, 1.12%

The technology wants two cuts in every via from below into M8 or M9 wider
than 1.805 um, which the single stacks under 2.0 um straps broke, so the
straps stop at 1.8 um. The denser stacks over the slices took M7 tracks that
the top's nets need where they cross the slices (19 mm of the top's 35 mm of
M7 wire lies over them).

The own check (``make check-own-top-ir``) reads the routed top's DEF, cuts
each of the slice's pin shapes into 5.4 um pieces, so that each piece is fed
at its own centre, and gives the top's instances the power of the sign-off's
power check. With the pins whole it gives the sign-off's own figures (2.96%
and 2.85% on top-r7, 2.76% and 2.64% on top-r9), which is its bad case. The
length of the pieces changes little: 2.7, 5.4 and 10.8 um gave 8.18, 8.19
and 8.19 mV on VSS.

Open
----

- The sign-off's ir check stays open at the top, listed with the reason
  that the point feed cannot represent the slice's straps.
- VSS passes the own check by 0.6 mV in top-r10 (0.2 mV in top-r9).
- Both the sign-off and the own check feed each rail over all its M9 straps.
  The drop from real bumps on the 50 um grid of the plan has not been
  analysed.

Fed from the bumps
==================

Every figure above feeds each rail over the whole length of all its M9
straps, which hides the drop along M9 between bumps. The sign-off settings
and the own check now take the same feed points: each bump's 16 um pad, as
points every 2 um along each M9 strap of its net under the pad
(``signoff/voq_top.bumps.toml``, written by ``make bump-sources`` from the
bump settings of the top's flow and held to them by ``make
check-bump-sources``). A point that lies on no M9 wire of its net stops both
checks.

Fed so, top-r10 read::

    own check, slice pins in 5.4 um pieces:
      PASS: top IR VDD: worst drop 5.53 mV, 0.79 % of 0.7 V, limit 1.2 %
      FAIL: top IR VSS: worst drop 8.95 mV, 1.28 % of 0.7 V, limit 1.2 %
    sign-off ir (point feed of the slices):
      fail drop/VDD: 3.5153 % (at most 1.2), 24.6 mV at u_slice_0 (103.14, 98.124)
      fail drop/VSS: 3.3734 % (at most 1.2), 23.6 mV at u_slice_2 (530.82, 97.74)

Cause of the VSS figure
-----------------------

The worst VSS points were top cells at the west end of the spine (x 10 to
50 um, y 216 to 236 um), not the slices, whose pins dropped 2.1 mV at most.
The voltage maps of both rails, binned by 20 x 7 um over the spine, showed
VSS 7 to 9 mV at both ends of the spine and VDD 2 to 5 mV there. Two causes
add:

- The bump columns alternated, VDD at x = 25 + 50k and VSS at 50 + 50k, so
  the last VSS column stood 50 um from the west end and 47.8 um from the
  east end, against 25 and 22.8 um for VDD. The current at the ends ran
  along the 1.8 um M8 straps from one side only.
- The ingress end of the spine draws 5.3 of the top's 25.7 mW in its first
  60 um, up to 0.6 mW in a 20 x 7 um bin, three times the block's mean
  density. There the rows' current climbs the 0.12 um M5 straps up to
  5.4 um to the next M6 strap that has a stack to M8 of its net (M5 is
  3.9 ohm/um, and a strap there carries about 0.4 mA). By hand that is
  about 4 mV at the hottest point on either rail; it was not isolated in a
  run of its own.

Strap order, stack counts and the south row's mirroring were checked and are
not the cause: each rail has the same M6 to M8 stacks over the slices
(53,040 and 54,600), in the spine (five rows of each net) and at M5 (3,431
and 3,432).

Fix
---

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Own check (VDD, VSS)
     - Sign-off ir (VDD, VSS)
   * - top-r10
     - bumps fed as above, no change to the grid
     - 0.79%, 1.28%
     - 3.52%, 3.37%
   * - top-g1
     - both rails' bumps in the same columns (x = 25 + 50k), VDD rows at
       y = 25 + 50k and VSS rows at 50 + 50k; two VDD and two VSS M9 straps
       in turn under each column, 2.88 um apart
     - VDD not run, 0.93%
     - VDD stopped, 3.34%
   * - top-r11
     - as top-g1 with the M9 straps 4.0 um apart, and M5 straps in pairs
       every 2.7 um in place of 5.4 um
     - 0.51%, 0.61%
     - 3.03%, 3.28%

In top-g1 the grid generator left out the second VDD strap of every column
without a message (it dropped straps at 1.08 and 1.8 um spacing and kept
them at 2.2 um), so VDD's feed points at x = 26.44 + 50k lay on no wire and
both checks stopped there, as they must. The VSS figure already showed the
end effect gone, with the hottest point moved to the ingress logic at
x = 48 um. The M5 pairs every 2.7 um halve the current of each strap.
top-r11 routed with no violation and met timing in the flow (worst setup
+29.2 ps at the slow corner, hold met at the fast one); its worst points are
again in the ingress logic, 3.60 mV on VDD at (45.1, 235.2) and 4.30 mV on
VSS at (43.0, 227.9), and the slices' pins drop 1.27 and 1.49 mV at most.

The sign-off's own check with the same bumps reads 3.03% and 3.28% on
top-r11, and the own check with the slice pins whole gives the same figures
(3.03% and 3.27%). The whole difference is the point feed of each slice's
current, which stays listed as open with that reason.

M7 straps over the slices
-------------------------

Fed where the stacks of top-r11 land, on every second M6 pin, the slice
dropped 0.89% on VDD and 0.83% on VSS against its 0.8% (run record Slice
power feed). top-r12 replaces the split stacks over the slices by vertical
M7 straps, 0.032 um wide, one of each net every 1.024 um, with vias to every
slice M6 pin and every M8 strap of their net. The rest of the grid is that of
top-r11.

.. list-table::
   :header-rows: 1

   * - Run
     - Own check (VDD, VSS)
     - Sign-off ir (VDD, VSS)
     - Slice, fed where the top lands (VDD, VSS)
   * - top-r11
     - 0.51%, 0.61%
     - 3.03%, 3.28%
     - 0.89%, 0.83% (on top-r10's stacks, the same over the slices)
   * - top-r12
     - 0.52%, 0.62%
     - 2.12%, 2.30%
     - 0.67%, 0.56%

The sign-off's point feed now spreads each slice's current over 35 points a
rail in place of 17, so its figure falls by a third, and still reads above
1.2%. top-r12 routed with no violation and met timing in the flow (worst
setup +37.5 ps at the slow corner, hold met at the fast one). Its worst
points are still in the ingress logic, 3.65 mV on VDD and 4.34 mV on VSS,
and the two levels add to 1.19% on VDD and 1.18% on VSS.

The ``tool:`` rows were tried again with sign-off 1.6d on top-r13 (``signoff
run signoff/voq_top.toml --only ir``, 900 s) and in the release run of release 1.0 (run
record Release runs). Both read 2.1164% on VDD and 2.3019% on VSS, the figures
of top-r12, so the rows stay. A third try, ``--only ir`` on the release 1.0
layout with sign-off 1.6d (1,303 s at two threads), read the same figures to
the last digit.
