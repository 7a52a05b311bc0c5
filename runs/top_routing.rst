Top routing
===========

The top routes its signals and clocks on M2 to M7. M8 and M9 carry only the
supply mesh, and M7 only the via stacks from M8 down to the spine's M6
straps and the slices' M6 pins. Global routing, the flow's repairs on its
parasitics, detailed routing on eight threads, fill cells and the GDS merge
each run as a stage of their own (``make top-grt``, ``top-route``,
``top-final``, ``top-gds``) from the database that the stage before saved.
ASAP7 has no antenna rules, and the antenna check after global and detailed
routing found nothing to repair.

Vertical tracks under the mesh
------------------------------

Run top-g1 ended global routing with 88 tracks of overflow, 86 of them on
M7. Two ``ring_out_data`` nets, whose output buffers stand in the spine
18 um east of the south channel, ran straight down over ``u_slice_2`` on
M7 where the router counted no free vertical track::

    M7   6514662   14811   0.23%   0 /  1 / 86
    [ERROR GRT-0116] Global routing finished with congestion.

The M8 straps lie over the slices' M6 supply pins and over the spine's M6
straps, in parallel with them, so the grid generator filled each overlap,
200 um long over a slice and 11.7 um across a channel, with one via array.
Its M7 metal is a bar across every vertical M7 track, every 5.4 um, over
the slices and in the channels alike. The ring and control nets were left
with M3 and M5 in the south channel, and the channel's mouth in the spine's
bottom rows was full. Keeping back 15% of every layer in place of a
quarter (top-g2) made it worse, at 262 tracks. Split into
single stacks every 0.512 um, eight M7 tracks, the arrays leave seven M7
tracks in eight free (``top_pdn.tcl``), and global routing ended without
overflow of the physical tracks (top-g3):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
   * - top-g1
     - none
     - 88
   * - top-g2
     - 15% kept back on M2 to M7
     - 262
   * - top-g3
     - M6 to M8 stacks split every 0.512 um
     - 0

The router still reports edges over the capacity that it keeps back for
detailed routing (306 tracks on 304 edges in top-r3, with free tracks on
each; 278 tracks on 277 edges in top-r5), mostly on M4 and M2 along the
spine.

Shorts at the slices' corners
-----------------------------

Detailed routing of top-r1 left 24 shorts on M1 and M2, two at each corner
of a slice that faces the spine::

    violation type: Short
        srcs: net:VSS inst:u_slice_0
        bbox = (204.1190, 194.3910) - (204.1210, 194.4000) on Layer M2

The spine's first and last rows lay on the slices' edges, and their outer
VSS rails, cut at the slices, touched the slices' corners where they crossed
the channels. ``top_rows.tcl`` removes those two rows before the taps go in,
so every rail of the spine lies a row inside it, and detailed routing ended
clean (top-r2 to top-r5).

Results
-------

Run top-r5 went from the netlist through the GDS in one pass of the stages,
with the slice's routed views and GDS. Sign-off's timing and electrical
checks were run on its DEF; top-r3 and top-r4 failed the electrical check
on the slew of the scan enable tree, which the clock tree's record
describes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Stage times (s): placement, tree, global route, detailed route, final, GDS
     - 108, 37, 37, 35, 28, 43
   * - Setup WNS, slow and fast (ps), flow
     - +28.0, +222.3
   * - Hold WNS, slow and fast (ps), flow
     - +31.9, +9.6
   * - Setup WNS, slow and fast (ps), sign-off, mission mode
     - +34.8, +219.4
   * - Hold WNS, slow and fast (ps), sign-off, mission mode
     - +30.8, +9.4
   * - TNS, setup and hold, both corners
     - 0
   * - Sign-off slack and electrical checks
     - pass (36 and 13 items)
   * - Global route overflow (tracks)
     - 0
   * - Router violations
     - 0
   * - Wire length (um)
     - 1,272,280, of which 31,676 on M7
   * - Vias
     - 518,191
   * - Top cells without taps and fill
     - 41,323
   * - Of them repeaters of the repairs, hold buffers, clock buffers, port buffers
     - 13,036, 5,474, 570, 1,088
   * - Fill cells, taps
     - 167,537, 3,819

The flow's slacks come from ``make top-clocks`` on its extracted
parasitics, one corner a session. Sign-off extracts afresh and times the
slices by their Liberty views, not flat.

The GDS (``6_final.gds``) takes the slices' cells from the routed slice's
own GDS. The memories inside them have no layout in the kit and stay empty
cells. The north strip above y = 444.96 holds no cell, no signal pin and no
signal wire; only the VDD and VSS straps of M9, which are the supply pins,
cross it.

Not checked: sign-off's other checks on this layout (placement, routing,
grid, drop, DRC and LVS among them), with the constraints' reset input
delays that the flow's copy adds; metal fill, which the flow leaves off;
the static drop at real bumps. The flow's own drop analysis warned that half
of each slice's M6 supply straps have no via from M8, because the M8 straps
repeat every 10.8 um and the slice's straps every 5.4 um; those straps are
joined inside the slice by its M5.
