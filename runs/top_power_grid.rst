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
