Lane clock pins after the top's ECO (top-32)
============================================

The top's ECO balanced the four lanes' clock pins to 1.715 to 1.766 ns at
the slow corner, but flat timing of the top-32 finals put them 0.124 ns
apart, and the lanes' flat skew rose from 0.360 ns (top-29) to 0.442 ns and
their latest flop to 4.959 ns against the specification's 5.1 ns. We
traced the difference on the lane-19 and top-32 databases and replayed a fix
on top-32's routed database.

Cause
-----

The first round of the ECO inserts buffers ahead of the early lanes' clock
drivers (``clk_eco_delay_*``, 12 cells) and times them in the session that
read the extraction from before the edits, so their new nets carry only pin
capacitance. All 12 buffers went in one row west of the drivers, at a
spacing counted over every lane, so lane 3's last buffer stood 48 um from
its driver. Once routed, those wires made lanes 0, 2 and 3 later by 49 to
74 ps. Lane 1 had no buffer and did not move. The second round extracts
again but did not look at the lane pins, so the spread went to the final
database unchanged.

The arrivals below are at the slow corner, rising edge, in ns. Every lane's
driver is an ``sg13g2_buf_8``.

.. list-table::
   :header-rows: 1

   * - Lane
     - ECO buffers
     - First round, driver A / pin
     - Final, lane view, driver A / pin
     - Flat, driver X / lane's first clock buffer
   * - 0
     - 2
     - 1.553 / 1.733
     - 1.594 / 1.782
     - 1.761 / 1.805
   * - 1
     - 0
     - 1.532 / 1.715
     - 1.534 / 1.717
     - 1.696 / 1.740
   * - 2
     - 4
     - 1.564 / 1.744
     - 1.604 / 1.793
     - 1.772 / 1.816
   * - 3
     - 6
     - 1.587 / 1.766
     - 1.648 / 1.840
     - 1.820 / 1.864

The README's 1.534 ns and 1.819 ns compared lane 1's driver input with
lane 3's driver output; at the same pin the spread is 0.124 ns in both
settings. These causes were ruled out: the driver-to-pin wires are equal in
the ECO's extraction and the final SPEF (1.5 to 1.7 fF, 3 ps), the lane
clock pins carry no diode, both settings scale capacitance by 1.12, and the
lane view's lumped pin load (117.8 fF) makes every driver 17.7 ps later than
the flat net does, which cancels in the skew. Flat, the lanes' skew is the
pins' 0.124 ns on top of 0.319 ns inside each lane.

Fix
---

flow/sdd_top/eco.tcl places each lane's buffers beside its own driver, 4 um
apart, and the second round runs the same balancing on its own extraction
(commit f5a6bb9). Run top-34 replayed both rounds and the final stage on top-32's
routed database at 4 threads in a scratch build (the flow pins 8 threads
for routing, so the routes are not the flow's), and we ran
scripts/check_targets.tcl on the result with lane-19.

.. code-block:: text

   ECO lane pins (eco2), round 0: u_lane0 1.748 u_lane1 1.717 u_lane2 1.770 u_lane3 1.807
   ECO lane pins (eco2), round 1: u_lane0 1.748 u_lane1 1.805 u_lane2 1.770 u_lane3 1.807
   PASS  lane insertion slow            4.933 ns latest over 16260 lane flops (limit 5.10 ns)
   PASS  lane skew slow                 0.386 ns, late arrivals 4.547 to 4.933 ns (limit 0.80 ns)
   PASS  lane skew fast                 0.233 ns, late arrivals 1.957 to 2.190 ns (limit 0.80 ns)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-32
     - top-34
   * - Lane pins after the ECO, ECO's extraction
     - 1.717 to 1.840 ns
     - 1.748 to 1.807 ns
   * - Lanes' latest flop, flat, slow
     - 4.959 ns
     - 4.933 ns
   * - Lanes' skew, flat, slow and fast
     - 0.442 and 0.265 ns
     - 0.386 and 0.233 ns
   * - Second round's slack at its end, setup and hold
     - +0.347 and +0.053 ns
     - +0.347 and +0.054 ns

Top-34 was not signed off, and its routes are not those of the flow.
The release run 1.4 builds the fix with the flow's thread counts. Why the
lane view's insertion is 13 to 28 ps above the flat figure, and the typical
corner, were not looked at.
