Top-19 ECO rounds
=================

The routed top of run top-19 (0 violations after seven rounds and two
antenna rounds) goes through the scripted ECO stage, which extracts the
routed database in a session of its own, reads a scaled SPEF copy per
corner and repairs against it.

First round
-----------

- The lanes' clock pins arrived between 1.615 and 2.286 ns at the slow
  corner on the extracted wires, against 1.89 to 2.03 ns at the tree stage:
  the router had made some spokes longer than placement assumed. Buffers
  between each early lane's driver and its pin brought them to 2.277 to
  2.320 ns (10 cells).
- Setup started at +0.404 ns and hold at -0.190 ns. Repair added 8 buffers
  and 75 hold buffers, and the rerouted database ended at +0.020 ns setup
  and +0.062 ns hold on the flow's own extraction.

Sign-off of that database (stopped during its DRC to make room for the
second round) passed routing, antennas, LVS, setup and recovery in every
mode, and the own checks passed scan, BIST with its planted fault, TAP and
the four-state reset check. It left these, each fixed in the second round:

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Second round
   * - trst_n fanout 102 and slew 2.741 ns at 77 TAP reset pins (shift,
       capture, and at the pins in every mode)
     - the flow's constraints hold trst_n low, so repair never buffered it
     - the ECO repairs with trst_n live
   * - ``clkbuf_0_tck`` fanout 16 against 8
     - the tree builder's root buffer of tck
     - a clone beside it takes half of the loads
   * - hold -0.041 ns, scan_in[29] to lane 3 in shift at the fast corner
     - the flow's constraints hold scan_en low at the lanes' scan_in pins
     - a delay cell at every lane scan input driven from a port (32)
   * - rst_n into the tck reset synchroniser unlisted in bist and tap
     - the crossing entry named func alone
     - listed in all three modes

The second round (same stage, same inputs plus the three edits) ended at
+0.020 ns setup and +0.062 ns hold, with 0 routing violations after one
antenna round.

Still open after top-19
-----------------------

- Port-register skew 0.669 ns against 0.5 ns (first round): the five
  branches agree on their means, but the gated branches spread about
  0.6 ns inside.
- Lane insertion delay, flat from clk, 5.278 ns against 5.1 ns at the slow
  corner (first round). Each spoke from its tap to the lane's driver takes
  1.1 to 1.5 ns along 1.3 mm of channel. A repeater halfway along every
  spoke in the tree stage is the next step.
