Top placement with the slice abstracts
======================================

The top was placed with the eight slices as blocks, each from an abstract and
a timing view of its placed slice for each corner. Each view was written in
a session with one corner loaded, from the slice's constraints without their
driving cells. The slices stand in two rows about the spine, the south row
as built and the north row mirrored about x, with 11.88 um channels and the
north strip kept free by a placement blockage.

Run top-p2 placed, but the power grid reached the slices poorly. The M8
straps, 1.6 um wide at a 25 um pitch, met the slices' M6 supply pins only
where a strap happened to lie over a pin of its own net, and the grid
generator reported::

    [WARNING PDN-0110] No via inserted between M6 and M8 at (3.2400, 357.8760) - (203.0400, 357.8800) on VSS

The slice's M6 pins repeat every 5.4 um, VSS below VDD, and the mirrored
north row has them the other way round. Over a period, the VDD pins of the
two rows lie 0.31 um apart and the VSS pins 1.08 um apart, and both pairs are
centred on the same point. So we put the M8 straps on a 10.8 um pitch, a VDD
strap centred there and a VSS strap 5.4 um away, each 1.6 um wide. Every M8
strap then lies over a pin of its net under every slice it crosses. The
script measures the centres from the placed slices, so the straps follow a
change of slice height, and it stops if a strap can no longer cover both
rows. The spine's own M6 straps take the same phase. M9 runs under the bumps,
VDD at x = 25 + 50k um and VSS at x = 50 + 50k um.

.. list-table::
   :header-rows: 1

   * - Run
     - M8 straps
     - M6 to M8 via stacks
     - Warnings of missing vias
   * - top-p2
     - 25 um pitch
     - under 100
     - yes
   * - top-p3
     - 10.8 um pitch, on the pins' phase
     - 640
     - none

Top-p3 also cut the spine's first and last row, whose rails lay on the
slices' edges and touched their obstructions.

Timing at the slow corner after placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path
     - Slack (ps)
   * - top-p2
     - ``u_slice_4/scan_out[0]`` to ``scan_out[4]``
     - -37.2
   * - top-p2
     - ``u_ingress_1.g_entry[1].entry[265]`` to ``u_admit.free_pages[1][8]``
     - +6.4
   * - top-p3
     - ``u_ingress_1.read_ptr[1]`` to ``u_admit.free_pages[0][8]``
     - -8.6

The scan outputs carry a mission-mode output delay of 200 ps, and the path
from a slice's last scan flop runs across the slice and the die to the south
pins. In top-p3 these paths had 15 to 48 ps of slack, with the repair
buffering them better. The admission path from the ingress FIFO to the
per-slice page counters is the top's worst timed logic in both runs.

Of the 33,085 placed top cells of top-p3, 12,002 are buffers that the
repair after global placement put on the spine's long nets. Whether they
route, and how many of them timing needs, is for the routed runs.

Not checked: hold, which needs the clock tree; the static drop, which needs
the workload's power; routing of the spine.
