Unconstrained endpoints found by the flow
=========================================

After the scan chains are stitched, the flow stops if any data pin or output
port is untimed. Two runs stopped there, both on gaps in the constraints
rather than in the layout.

Run top-p1 stopped in global placement on the top's reset synchronizers::

    Warning: There are 4 unconstrained endpoints.
      u_core_level_sync.u_sync.meta$_DFF_P_/D
      u_core_reset_sync.u_sync.meta$_DFF_P_/D
      u_ring_level_sync.u_sync.meta$_DFF_P_/D
      u_ring_reset_sync.u_sync.meta$_DFF_P_/D
    [ERROR FLW-0960] global_place.tcl: unconstrained endpoints after scan stitching

The constraints bound ``rst_n`` and ``ring_rst_n`` with a ``set_max_delay``
of one core period but give the pins no input delay, so no path starts there
and the bound times nothing. An input delay of 0 on ``clk`` for ``rst_n`` and
on ``ring_clk`` for ``ring_rst_n`` lets the bound apply.

Run slice-p4 stopped the same way on the new slice output ``in_hold``, which
the slice's constraints match only with the input pattern ``in_*`` and so
leave without an output delay::

    Warning: There is 1 unconstrained endpoint.
      in_hold

The output delay of the other core outputs, 700 ps, fits it.

Both fixes belong in the constraints. To see the layouts behind them, runs
slice-p4 (after the stop), slice-p5, top-p2 and top-p3 were made with copies
of the constraints in the build folder that add exactly these delays. Their
figures hold only until the constraints carry the same lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Constraints
     - Result
   * - top-p1
     - as written
     - stopped, 4 unconstrained endpoints
   * - top-p2
     - with reset input delays
     - placed, WNS -37.2 ps
   * - slice-p4
     - as written
     - stopped, 1 unconstrained endpoint
   * - slice-p4
     - with the ``in_hold`` output delay
     - placed, WNS -98.5 ps
   * - slice-p5
     - with the ``in_hold`` output delay
     - placed, WNS +0.9 ps

The worst path of slice-p4 ran from ``beat_queue[1]`` through 27 cells of the
queue page-limit compare to ``u_writer.s1_drop``, arriving at 1,051 ps. The RTL of slice-p5 shortened it; the same endpoint then had
5.8 ps of slack, behind ``u_staging.hold`` to ``in_hold`` at 0.9 ps.
