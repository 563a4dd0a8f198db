Trials lane-23 and top-38: spare cells, merged flow constraints, tree on global routes
======================================================================================

Both runs were built in scratch build folders from the working tree before it
was committed, at ``NUM_THREADS=4`` and ``ROUTE_THREADS=8``. Lane-23 is the
whole lane flow by ``make lane`` from release 1.5's floorplan (synthesis and
floorplan inputs unchanged). Top-38 ran the top's stage scripts one by one from
the floorplan to the second ECO round, against release 1.5's lane views
(lane-22), not lane-23's. Neither is a release run, and top-38 was not taken
to its final stage or signed off.

Spare cells
-----------

The place stage puts the groups after the scan chains are stitched::

  SPARES 45 groups of 12 cells over 36914 logic cells, pitch 240 um, 20 groups at the control pitch of 120 um
  SPARES 38 groups of 12 cells over 16558 logic cells, pitch 300 um, 31 groups at the control pitch of 240 um

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-22 (release 1.5)
     - lane-23
   * - Cells after placement
     - 50,456
     - 50,996
   * - Utilization, placed and routed
     - 49.5% and 52.5%
     - 50.0% and 53.0%
   * - Setup at the ECO, before and after (slow)
     - not read
     - +0.038 and +0.062 ns
   * - Hold at the ECO, before and after (fast)
     - not read
     - +0.073 and +0.075 ns

The layout targets check fails on the release 1.5 finals, which carry no
spares (``FAIL spare groups lane 0 groups``, and the same for the distance
and for the top). On the placed trial databases of both levels its four spare
lines pass, with the largest distance from a logic cell to a group 214.2 um in
the lane (limit 300 um) and 227.0 um in the top (limit 375 um). The check was
not run on lane-23's final database.

The lane's ECO now reads its constraints after the extracted wires. It
changed 7 cells in lane-23. The whole ``signoff run`` of lane-23 in its
scratch folder gives SIGNOFF PASS (29 checks passed; lock not applicable
there, since no lock folder lies beside the scratch copy): setup +0.062 ns
and hold +0.075 ns in every mode, 53,131 placed cells, 29.32 mW and 0.052%
of static drop, with the spare cells through structure, equivalence, LVS
and the gate-level bench.

The top's flow constraints and test trees
-----------------------------------------

With ``trst_n`` live in the flow's constraints, buffer port insertion and the
timing-driven placer had put 18 buffers on its net before the place stage
plans the tree. The plan replaces them::

  trst_n tree: 18 buffers replaced, 102 flops, 16 leaves, 2 middle buffers, 4 repeaters over 2764 um

The tree stage splits tck's root (1 clone) and buffers the lanes' 128 scan
outputs, and placement and hold repair see the lanes' scan pins at four
functional cycles.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-37 (release 1.5)
     - top-38
   * - Setup after placement (slow)
     - -0.258 ns
     - -0.111 ns
   * - Setup at global route (slow, global-route estimates)
     - -0.285 ns
     - -0.150 ns
   * - Routed, extracted: setup in func, capture, bist, tap (slow)
     - +0.123 ns
     - +0.207 ns
   * - Routed, extracted: setup in shift (slow)
     - +2.419 ns
     - +2.575 ns
   * - Routed, extracted: hold in every mode (fast)
     - -0.082 ns
     - -0.262 ns
   * - Cells changed by the first ECO round
     - 289
     - 56
   * - Delay cells on lane output paths in the ECO
     - 60 of 384 data pins
     - 25 of 394 data pins
   * - After the first ECO round: setup, hold (flow constraints)
     - +0.310 ns, +0.049 ns
     - +0.187 ns, +0.051 ns

The routed figures come from the new stage 5_route_modes, one session a mode
with the extraction that the route stage now writes. Top-37's were read by the
same script from its routed database and its ECO's extraction.

The route stage's loss
----------------------

Top-37's route stage reported -1.056 ns against -0.285 ns at global route.
That report estimated the routed database from placement. The worst path ran
through repair's long-wire buffers (``wire25580``, 0.90 ns of wire at a slew
of 1.71 ns), which the extraction of the same database reads far shorter:
+0.123 ns. No slack was lost in routing. The route stage now saves its
database, extracts it as sign-off does and reports on that.

The tree stage's estimate
-------------------------

The tree stage now balances on global routes. The routed database is still
early against its estimate, by less than before but by more than 0.10 ns:

.. list-table::
   :header-rows: 1

   * - Clock figure (slow, ns)
     - top-37 estimate
     - top-37 routed
     - top-38 estimate
     - top-38 routed
   * - Lane pins 0, 1, 2, 3
     - 1.889, 1.894, 1.945, 1.915
     - 1.564, 1.734, 1.377, 1.195
     - 1.685, 1.741, 1.693, 1.726
     - 1.411, 1.480, 1.402, 1.223
   * - Branch means west, east, west gates, east gates
     - 4.878, 4.911, 4.889, 4.903
     - 4.830, 4.122, 4.791, 4.122
     - 4.686, 4.670, 4.648, 4.685
     - 4.548, 4.024, 4.349, 3.986
   * - Lanes' registers
     - 4.891
     - 4.464
     - 4.708
     - 4.376

The cause is the layer values. The global router's estimate takes each
layer's resistance from the platform's setRC.tcl, and a least-squares fit of
top-37's extracted resistance to each net's routed length by layer (2,253
nets over 150 um, final DEF and SPEF) gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - setRC.tcl (ohm/um)
     - Extraction fit (ohm/um, vias included)
   * - Metal2
     - 2.54
     - 1.16
   * - Metal3
     - 1.54
     - 0.65
   * - Metal4
     - 0.63
     - 0.66
   * - Metal5
     - 0.68
     - 0.58

The lane spokes run on Metal3 and the register trees mostly on Metal2 and
Metal3, so the estimate makes them 2.2 to 2.4 times too resistive, and the
lane trunk on Metal4 is about right. The next step is to take the flow's
layer values from the extraction rules at every stage and rerun. Until then
the ECO balances the lanes' pins (5 cells in top-38, 12 in top-37) and the
register branches (7 and 8 cells) on the extracted wires.

The second ECO round
--------------------

Top-38's second ECO round first failed::

  Error: eco2.tcl, 56 slew or load limits missed after the ECO's second round

Two nets of 2.6 mm from the ingress strip to the spine, each driven by a
``sg13g2_buf_2`` that placement repair had put there (``place17294`` to
``place17293``, ``place19286`` to ``place19285``), missed the slew limit on
the extracted wires (3.09 ns against 2.51 ns). In both rounds repair put a
buffer beside the driver, timed on a wire-load model since the new net had
no parasitics, and once routed that buffer drove the same wire: 0.48 pF
against 0.30 pF after the first round, 0.45 pF after the second, and setup
fell to -0.320 ns. Both ECO rounds now give every two-pin net that misses a
slew or load limit on the extracted wires a ``sg13g2_buf_4`` repeater every
0.7 mm before repair. Rerun from top-38's routed database::

  ECO long net net19285: 2577 um, 3 repeaters
  ECO long net net17293: 2571 um, 3 repeaters

.. list-table::
   :header-rows: 1

   * - Figure (flow constraints)
     - top-38, first
     - top-38, with repeaters
   * - First round: cells changed
     - 56
     - 60
   * - After the first round: setup, hold
     - +0.187 ns, +0.051 ns
     - +0.357 ns, +0.051 ns
   * - Second round: cells changed
     - 4
     - 0
   * - After the second round: setup, hold, limits missed
     - -0.320 ns, +0.051 ns, 56
     - +0.357 ns, +0.051 ns, 0

The rerun also read the narrowed scan multicycle of the flow constraints
(design review P44), which the stages before the ECO had not.

On the rerun's final database, ``signoff run --only slack,clocks,electrical``
passes all three groups in the five modes (105, 40 and 46 items): setup
+0.357 ns, hold +0.051 ns, port-register skew 0.371 ns from a mean of
4.297 ns. The other sign-off checks were not run on top-38.

What was not run
----------------

- Top-38's stages before the ECO ran with the first, wider form of the
  scan multicycle. Top-38 passed only sign-off's slack, clocks and
  electrical groups. Neither trial went through ``make signoff`` or the own
  checks, and the release run 1.6 has not been made.
- The top was not built with lane-23's views.
