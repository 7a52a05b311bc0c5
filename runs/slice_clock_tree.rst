Slice clock tree and memory clocks
==================================

The slice's ``clk`` reaches 10,014 registers through the root gate
(``u_root_gate``) and 276 group gates below it, and ``ring_clk`` reaches 233
registers. The plan takes the twelve memories' clock pins off the register
tree and hangs them on it about 50 ps early, so that the 50 ps hold check on
every memory input is met without hold buffers. All fourteen clock pins sit
on the root gate's net in the netlist.

The tree is built in three steps:

* ``cts_prepare.tcl`` moves the registers of ports that the placer left more
  than 20 um from their pins, buffers outputs left without a buffer, takes
  the memory clock pins off their net and sets the clock wire estimate to
  M5.
* The tree builder builds both trees from strong buffers of the lowest
  threshold, with a skew limit of 40 ps.
* ``cts_finish.tcl`` hangs each memory on the register tree, reads the
  constraints again with the tree built and repairs setup and hold with a
  hold margin of 10 ps.

First tries
-----------

Run slice-c1 (the netlist with 16 packets in flight) hung each memory on
one buffer beside its pins, fed straight from the tree net whose arrival
fitted best. The best nets for most memories were the root gate's own net
and the root buffer's, and the long wires to the memories loaded them. The
root gate is an ``ICGx1``, so every register behind it came late, by up to
130 ps at the fast corner, while the input registers, which have a gate of
their own on ``clk``, did not::

    Endpoint: u_writer.s1_bytes[4]$_DFFE_PP_ (clock 305.4 ps, fast)
    Startpoint: beat_bytes[4]$_DFF_P_ (clock 160.6 ps, fast)
    [INFO RSZ-0046] Found 5055 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6001 hold buffers.

Each memory now has two buffers. The first stands beside the driver of a
buffered tree net, so the tree carries only one more input pin and a short
stub. The second stands halfway to the memory. The net is chosen from the
delay from tap to memory, which is fitted over all memories after each of up
to four rounds, with each memory keeping its own miss from the fitted line.
Gate outputs are never taps.

The worst setup path of slice-c2 then ran from ``u_reader.out_data[178]``
to its pin (-17.5 ps). The register stood at y = 6 um beside the page banks'
read data, 186 um from its pin on the north edge, and 190 of 676 port
registers were more than 40 um from their pins. ``cts_prepare.tcl`` now moves
such a register, with the buffers between it and its pin, to the pin before
the tree is built (80 ports in the final run).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS, slow (ps)
     - Hold WNS, fast (ps)
     - Hold buffers
   * - slice-c1
     - memories fed straight from tree nets
     - -279.9
     - -262.9 before repair
     - 6,001
   * - slice-c2
     - two buffers a memory, taps off gate nets
     - -17.5
     - +9.2
     - 844
   * - slice-c3
     - port registers at their pins
     - +30.2
     - +10.0
     - 1,078

These three runs took the slack after the tree from placement estimates,
with a tree of low-threshold buffers. The tree of the lowest threshold took
45 ps off the insertion on the same netlist (258 to 281 ps against 303 to
323 ps in the tree builder's own report), for about 950 more cells of that
threshold.

Final run
---------

Run slice-r4 (8 packets in flight) gives these figures, from
``make slice-clocks`` on the extracted final layout, each corner in a session
of its own. Latencies are midway between early and late.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Registers
     - Latency (ps)
     - Mean (ps)
     - Spread (ps)
   * - ``clk``, slow
     - 10,014
     - 237.8 to 264.2
     - 251.9
     - 26.4
   * - ``clk``, fast
     - 10,014
     - 141.0 to 156.5
     - 149.3
     - 15.5
   * - ``ring_clk``, slow
     - 233
     - 56.3 to 58.8
     - 57.7
     - 2.5
   * - ``ring_clk``, fast
     - 233
     - 34.7 to 37.6
     - 36.4
     - 2.9

The memories are clocked 50 to 76 ps ahead of the register mean at the slow
corner and 25 to 38 ps ahead at the fast one. The taps are chosen on
placement estimates, which price the memory wires higher than the extracted
wires do, so the memories come earlier after routing than the 50 ps aimed at
(38 to 59 ps on the estimates).

Of the 1,143 hold buffers (1,055 after the tree, 88 at global route), 7 sit
on paths into memory inputs. The data and control inputs of the slice take
964, because their minimum input delay of zero at the mean clock arrival
leaves the input registers, now beside their pins, no wire to cover hold.
The scan inputs of the flops take 141.

Not done
--------

* Insertion is 240 to 265 ps at the slow corner, above the plan's 200 ps
  for a slice. The two gate levels take about 90 ps of it.
* Port registers were moved after placement rather than placed there, which
  leaves the logic behind them where the placer put it.
