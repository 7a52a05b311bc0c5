Repeaters on the spine's nets
=============================

Of the 33,085 placed top cells of top-p3, 12,002 were buffers. We looked at
where they stand and tried three causes in turn on the same netlist (the
top RTL with the ingress head flops) and the placed slice's views. Each
trial was a full placement of the top, about 80 s on eight threads.

Nearly all of them (10,264 in top-p4) are put in by the repair that runs
inside the timed global placement, named ``rebuffer*``. They sit on about
4,500 point-to-point nets of 150 to 300 um, two to a net: the gather stages
one column apart, the ingress broadcast from its register to each column's
steer register, and the slices' outputs into the gather. A slice column is
213.84 um wide, so these nets are as long as the floorplan makes them, and
their drivers are single-drive flops and gates.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Buffers
     - Inverters
     - Setup WNS (ps)
     - Setup TNS (ps)
   * - top-p4
     - none
     - 12,609
     - 5,504
     - -16.1
     - -88.0
   * - top-p5
     - the repair's crosstalk cures off
     - 2,834
     - 15,524
     - -18.9
     - -35.1
   * - top-p6
     - signal wires estimated on M4 and M5
     - 11,666
     - 5,504
     - -64.8
     - -437.2
   * - top-p7
     - no repair inside the timed placement
     - 8,145
     - 5,504
     - -230.8
     - -9,327

The slacks are those after detailed placement, at the slow corner with
ideal clocks.

With the crosstalk cures off (top-p5) the repair put in about 5,000
inverter pairs where it had put buffers, so the count of repeaters stayed.
Estimating the signal wires on M4 and M5 (20 and 19 ohm/um) instead of the
platform's mean of 32 ohm/um removed 800 of them and lost 48 ps. Without the
repair inside the placement (top-p7), the repair after it still found 4,757
slew violations, 1,487 capacitance violations and 3,374 long wires, and its
6,908 buffers left the worst path 231 ps short::

    [INFO RSZ-0034] Found 4757 slew violations.
    [INFO RSZ-0036] Found 1487 capacitance violations.
    [INFO RSZ-0037] Found 3374 long wires.

So the repeaters are the cost of the spine's wire lengths under the 320 ps
slew limit of the slow corner and the 1 ns period, and not a setting of the
tools. We keep the crosstalk cures off from the first timed placement on
(``tools/noise_cures.tcl``), because no limit of the specification asks
for them, and keep the platform's wire estimate. A
smaller count would need registers that drive strongly from the start, or
registers placed every column rather than every two.

Not checked: whether the pairs of inverters route worse or better than the
buffers they replace; top-p5 is the configuration carried into the routed
runs.
