Flat timing against sign-off
============================

The project's flat timing check (``make check-own-flat-timing``) times the
routed top with the routed slice's netlist under each of the eight instances
and each slice's parasitics read under its instance path. In the release run
it read +17.2 ps of setup at the slow corner, where the top's sign-off reads
+33.2 ps, and +9.7 ps of hold at the fast corner against +10.2 ps. Its worst
path, ``ing0_bytes[4]`` to ``u_ingress_0.head_control[16]``, met by 17.2 ps
flat and by 38.4 ps in sign-off, and its capture clock reached the register
at 412.3 ps against 433.9 ps.

We timed the release build's files again with a probe copy of the check's
script, changing one thing a run. Each flat run took about 70 s a mode on
four threads and 3.3 GB. Two causes account for the gap, and they partly
cancel.

Parasitics of the top
---------------------

The check read the flow's extraction of the top, and sign-off extracts
afresh. The capture clock's difference lies almost all on the ``clk`` port
net, which runs up the channel on M7 to the root buffer. Both extractions
give it about 2.56 kOhm. The flow's spreads 14.1 fF to ground and 10.3 fF of
coupling (to ``rst_n`` and ``scan_in[7]``) over 54 segments. The sign-off's
has 17.3 fF to ground and 10.2 fF coupled, and puts the coupling and half of
the ground capacitance at the buffer's end of one 2.3 kOhm segment. The wire
to the root buffer then reads (late, slow corner)::

    flow's parasitics      147.74   30.09 1060.67 ^ clkbuf_0_clk/A (BUFx12f_ASAP7_75t_SL)
    sign-off's parasitics  182.02   41.79 1072.67 ^ clkbuf_0_clk/A (BUFx12f_ASAP7_75t_SL)

The capture clock is 12.6 ps later at ``clkbuf_0_clk/Y`` and 21.6 ps later
at the register. With the sign-off's parasitics of the top and nothing else
changed, it arrives at 433.85 ps, and the sign-off reads 433.9 ps.

That change alone moves the path by only 3.3 ps, because the same net lies
ahead of the register that the input delays count from. The input launches
18.4 ps later with it.

Reference register of the port delays
-------------------------------------

The top's constraints count every port delay from the register nearest the
mean clock arrival (``at_mean_arrival``). Flat, that mean takes in every
rising-edge register on ``clk``, the slices' included, which sit behind the
slices' root and entry clock gates. The mean at the slow corner is 463.7 ps
over 87,238 registers flat and 451.9 ps with the slices as views. The flat
reference falls on ``u_slice_0/u_staging.g_entry[1].data[100]`` at 500.6 ps.
The sign-off reads each slice as a macro and leaves it out of the mean, so
its reference is ``u_port_arb.strobe[2]``, at 505.1 ps on its own
parasitics and 485.3 ps on the flow's.

With that register set as the reference in a probe copy of the constraints,
and the flow's parasitics, the path goes from +17.2 to +32.4 ps and the worst
setup from +17.2 to +31.8 ps, which is 14.6 of the 16 ps.

The rest is the router's timer. On the worst path one gate,
``remap16207`` (AO221x1, B2 to Y falling), takes 38.8 ps there against
34.8 ps in OpenROAD's timer, at the same input slew (22.6 ps) and load
(1.77 fF). OpenROAD on the same files, with the slices as views, the
sign-off's parasitics and the slow corner alone, gives exactly the sign-off's
figures.

Measurements
------------

Mission mode, slow corner, on the release build's routed top and slice. The
reference is the register that the input delays count from, with its late
clock arrival. Capture is the clock arrival at
``u_ingress_0.head_control[16]``, and the path is ``ing0_bytes[4]`` to that
register.

.. list-table::
   :header-rows: 1

   * - Run
     - Top's parasitics
     - Slices
     - Reference (ps)
     - Capture (ps)
     - Path (ps)
     - Worst setup (ps)
   * - flat-base (the release check)
     - flow
     - netlists
     - ``u_slice_0/u_staging.g_entry[1].data[100]``, 500.6
     - 412.3
     - +17.2
     - +17.2
   * - flat-top-spef
     - sign-off
     - netlists
     - ``u_slice_4/u_counts.g_count[55].value[8]``, 519.0
     - 433.9
     - +20.5
     - +19.3
   * - flat-ref
     - flow
     - netlists
     - ``u_port_arb.strobe[2]`` set, 485.3
     - 412.3
     - +32.4
     - +31.8
   * - flat-ref-spef
     - sign-off
     - netlists
     - ``u_port_arb.strobe[2]`` set, 505.1
     - 433.9
     - +34.3
     - +32.2
   * - view-flow
     - flow
     - views
     - ``g_gather[0].u_gather.g_port[1].label_q[21]``, 482.2
     - 412.3
     - +35.5
     - +31.8
   * - view-spef
     - sign-off
     - views
     - ``g_spine[2].u_spine.g_stream[0].payload_q[279]``, 505.6
     - 433.9
     - +33.8
     - +32.6
   * - view-spef-openroad (slow corner alone)
     - sign-off
     - views
     - ``u_port_arb.strobe[2]``, 505.1
     - 433.9
     - +38.4
     - +33.2
   * - sign-off, release run
     - sign-off
     - views
     - ``u_port_arb.strobe[2]``, 505.1
     - 433.9
     - +38.4
     - +33.2

Three other candidates changed nothing. The sign-off's own copies of the
sequential libraries, whose clock gate arcs have no ``when`` condition, left
flat-base at +17.2 ps. The second SIMPLE RVT FF library that the check's
file pattern also picks up left hold at +9.4 ps. Both sessions source the
same constraints, so the derates are the same 5%. The capture register's
clock pin slew (29.5 ps flow, 28.2 ps sign-off) follows the parasitics.

Hold
----

The flat worst hold lies inside every slice, on the scan input of
``u_ring.count_out[9]``, which the top's sign-off sees only through the
slice's view. The slice's own sign-off reads +9.4 ps on that register at the
fast corner (9.36 ps). On the sign-off's parasitics the flat check reads
9.36 ps there too, where it read 9.66 ps on the flow's.

Change
------

The check now reads the sign-off's parasitics of both levels, the SS file at
the slow corner and the FF file at the fast one, from the sign-off's output
folder (``voq_top``, or ``voq_top_rev_b`` for revision B's results, and
``voq_slice``). It must therefore run after the levels' sign-off, as it does
in ``make signoff``. It fails when a file is missing or empty, when a file
is older than its level's netlist, and when a net with a load has no
parasitics. Memory outputs that nothing reads, unloaded tie cells and one
unloaded buffer have none in either extraction (2,369 drivers in both), so
only loaded nets count.

``make check-own-flat-timing-bad`` runs two bad cases in mission mode, and
both failed as they must::

    FAIL: flat timing: 15868 loaded nets have no parasitics
    FAIL: flat timing func slow setup: WNS -21.4 ps, TNS -112.6 ps

The first reads the slice's parasitics for the top, which annotate the nets
whose names the two levels share and only warn on the rest. The second
times a 960 ps clock (``tests/cases/flat_timing_bad``). A missing file
(``FAIL: flat timing: no .../SS.spef``) and a slice extraction dated before
its netlist (``... is older than ...``) also failed when given by hand.

Results of the check on the release build's files, run with ``TOP_RESULTS``,
``SLICE_RESULTS`` and ``SIGNOFF_OUT`` pointed at them (flat-final-signoff):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's parasitics (release run)
     - Sign-off's parasitics
     - Top's sign-off
   * - mission setup, slow corner
     - +17.2 ps
     - +18.6 ps
     - +33.2 ps
   * - mission hold, fast corner
     - +9.7 ps
     - +9.4 ps
     - +10.2 ps (slice +9.4 ps)
   * - shift setup, slow corner
     - +128.1 ps
     - +162.3 ps
     - +162.4 ps
   * - shift hold, fast corner
     - +9.7 ps
     - +9.4 ps
     - +10.2 ps
   * - capture clock at ``u_ingress_0.head_control[16]``
     - 412.3 ps
     - 433.9 ps
     - 433.9 ps
   * - revision B, mission setup and hold
     - +17.2 ps, +9.7 ps
     - +18.6 ps, +9.4 ps
     - +33.2 ps, +10.2 ps

Shift setup now equals the sign-off's. Its worst path runs from
``ring_rst_n`` to ``slice_ring_reset_n[0]`` under the reset's
``set_max_delay``, and it arrived 33 ps later on the flow's extraction than
on the sign-off's.

The flat check still read 14.6 ps less setup than the top's sign-off. About
13.6 ps of that is the reference register, which the constraints and the
sign-off's port helper choose (flat-ref-spef against the check), and 1 ps is
the router's timer.

Port references
---------------

On the release 1.1 candidate (slice-v6 with top-v15) the gap grew to
31.7 ps. The flat check read -7.9 ps of setup on ``ing0_sop`` to
``u_ingress_0.count[1]``, where the top's sign-off reads +23.8 ps on the
same path. The input registers of that layout sit early on the top's tree
(capture at 463 ps), and the slices' registers, which sit late, pulled the
flat mean and its reference register to 555 ps.

The port budgets of the specification are the top's, and its sign-off
counts them from the register nearest the mean arrival of the top's own
registers, since it reads each slice as a macro. It chooses that register
at each corner in a session of its own, and writes it into its constraints
as read (``timing/MODE/CORNER/effective.sdc`` under the level's output).
The check now does the same. Each mode and corner runs in a session of its
own with that corner's libraries and parasitics, reads the reference
register of ``clk`` and of ``ring_clk`` from the sign-off's constraints for
that mode and corner, and hands both to the top's constraints, which use
them in place of the mean when they are given. Its log names them, for
example::

    note: flat timing func slow: ports on clk count from u_port_arb.available[1][0]$_DFF_P_/CLK
    note: flat timing func fast: ports on clk count from g_spine[0].u_spine.g_stream[0].payload_q[54]$_DFF_P_/CLK

Results on the candidate's files (flat-ref-v15, 76 s for the four sessions
on four threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat mean as reference
     - Sign-off's reference
     - Top's sign-off
   * - mission setup, slow corner
     - -7.9 ps
     - +22.4 ps
     - +23.8 ps
   * - mission hold, fast corner
     - +9.1 ps
     - +9.1 ps
     - +10.1 ps (slice +9.1 ps)
   * - shift setup, slow corner
     - +124.2 ps
     - +124.2 ps
     - +124.1 ps

The worst setup path is the sign-off's own, and the remaining 1.4 ps is the
router's timer. A third bad case now gives the check the slice's
constraints as read, whose registers the flat design doesn't have, and it
failed as it must::

    FAIL: flat timing: no pin u_staging.g_entry[5].data[153]$_DFF_P_/CLK, the reference register of clk in
      .../voq_slice/timing/func/SS/effective.sdc

The two earlier bad cases still fail as they must. The release targets
check (``check-own-targets``) reads the worst setup and hold of every flat
session and of every level's sign-off report, and holds each to +15 ps of
setup and +5 ps of hold.

Not checked
-----------

- No ``make signoff`` with the new rule ran to its end. In run r11 the
  check ran by the release run's own step command on r11's build, with the
  references read from the top's slack check of that run, and gave the
  candidate's figures: setup +22.4 ps, hold +9.1 ps (run record Release
  runs, section Release 1.1).
- The typical corner is not timed flat.
- Which arc of AO221x1 each timer takes was not traced.
- The router's timer and OpenROAD pick different registers nearest the mean
  (view-spef against view-spef-openroad), within 0.5 ps of each other.
