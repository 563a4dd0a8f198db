Test reset tree (top-36)
========================

The recovery check from ``trst_n`` to ``tdo`` and ``tdo_en``, which tck's
falling edge clocks, fell from +1.428 ns in top-32 to +0.583 ns in top-35 at
the slow corner, in shift, capture, bist and tap. The pin stands on the
south edge at x = 3,053.7 um, and its 102 flops (the TAP and the tck
crossing's status synchronisers) sit in the spine's north end, around
(2,930, 2,590) um. The flow's constraints hold ``trst_n`` low, so the net
reaches the ECO unbuffered, and the ECO's ``repair_design`` then built the
tree on its own:

.. code-block:: text

     2   77.9923    0.1444    0.1117   21.0207 ^ trst_n (in)
     2  262.2736    1.6541    1.2477   22.2684 ^ wire26273/X (sg13g2_buf_1)
     5   33.8120    0.2347    0.7377   23.0060 ^ fanout26272/X (sg13g2_buf_1)
     ...
     8   58.3944    0.3752    0.4823   24.6869 ^ fanout26268/X (sg13g2_buf_1)
                                        0.5834   slack (MET)

A single-strength buffer at the pin drove the whole 2.6 mm wire, and five
levels of ``sg13g2_buf_1`` followed.

Fix
---

The ECO's first round now plans the tree before any repair
(``plan_test_reset_tree`` in flow/sdd_top/eco.tcl). The flops are split by
position into 16 groups of at most eight, the kit's fanout limit, each with
an ``sg13g2_buf_2`` at its centre, under two ``sg13g2_buf_4`` and a root
``sg13g2_buf_8`` at the flops' centre. Four ``sg13g2_buf_8`` repeaters, about
0.7 mm apart, carry the net from the pin to the root. The pin's diode stays
on the port's net.

We replayed the ECO on top-35's routed database (both rounds, then final,
views and hand-off; the stages before the ECO were unchanged) and ran
sign-off's timing group on the result with ``--only
timing,clocks,electrical``, which passed.

.. code-block:: text

   ECO trst_n tree: 102 flops, 16 leaves, 2 middle buffers, 4 repeaters over 2710 um
   [INFO RSZ-0038] Inserted 15 buffers in 11 nets.        (top-35: 34 buffers in 12 nets)

     2   10.3522    0.0429    0.0146   21.0270 ^ trst_n (in)
     1   74.9747    0.0764    0.1441   21.1711 ^ trst_repeater_0/X (sg13g2_buf_8)
     ...
     2   22.1267    0.0408    0.1837   21.9762 ^ trst_root/X (sg13g2_buf_8)
     8   54.1149    0.1060    0.1989   22.1751 ^ trst_middle_0/X (sg13g2_buf_4)
     7   45.4701    0.1568    0.2517   22.4268 ^ trst_leaf_5/X (sg13g2_buf_2)
                                        3.0210   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slow corner unless named)
     - top-35
     - top-36
   * - recovery ``trst_n`` to ``tdo_en``, shift, capture, bist, tap
     - +0.583 ns
     - +3.021 ns
   * - setup slack, every mode
     - +0.317 ns
     - +0.323 ns
   * - shift setup slack (worst of the mode)
     - +0.583 ns
     - +2.701 ns
   * - hold slack, fast corner
     - +0.052 ns
     - +0.030 ns
   * - port-register skew from the mean (func)
     - 0.402 ns
     - 0.403 ns
   * - tck mean arrival
     - 0.866 ns
     - 0.964 ns
   * - cells after the second round, fill included
     - 179,029
     - 179,012

Hold is now the ECO's hold margin exactly, at ``u_labeler.band_last_row[6]``
from ``u_labeler.u_update.band_index[3]``, a path of the clk domain that the
tree does not touch. It is a different outcome of the same repair on a
database that the new cells changed around, not a path that got worse by the
tree. The tck tree's mean arrival is 0.1 ns later: its second wire buffer
drives 253 fF against 170 fF, after the legaliser moved cells around the
repeaters and the ECO routed that net again. Every tck budget counts from
the same tck arrival, so it costs nothing against a 50 ns period.

Not run here: the rest of sign-off, the flat timing check and the
production-test simulations. The next release run rebuilds both levels
with this change.
