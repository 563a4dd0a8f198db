Release 1.0 run
===============

What was run
------------

On a new machine with an empty build folder, in a fresh clone of commit
7adc7e4::

    make signoff NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

It stopped twice, and each stop was fixed in a commit and the run went on
in the same clone and build folder. Make reruns a stage only when the
content of its inputs changes (scripts/stage_hash.sh), so every stage that
was not rerun had the same inputs at the final commit.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - What happened
   * - lane-15, synthesis to hand-off
     - 7adc7e4
     - built in 46 minutes; the lane's design inputs are unchanged since
   * - the lane's sign-off part
     - 7adc7e4
     - SIGNOFF ERROR at once: signoff refuses to write the record in a
       release run. scripts/signoff_all.sh now makes the recorded run first
       and the release run after it, in a folder of its own (75f1a63)
   * - lane-15 recorded run, first
     - 75f1a63
     - SIGNOFF FAIL only because two pending rows (the SRAM output load and
       the RTL check) had nothing left to fail; the rows went (01209ac)
   * - lane-15 recorded run, second
     - 01209ac
     - SIGNOFF PASS, 29 checks
   * - lane-15 release run
     - 01209ac
     - SIGNOFF PASS, 30 checks
   * - top-20
     - 7adc7e4
     - routing stopped with ODB-0373 in the antenna repair; the top's tree
       and ECO changes of trial top-21 and the antenna fix (1261030)
   * - top-22, from the tree stage
     - 1261030
     - built; sign-off's clocks check alone read port skew 0.544 ns, which
       led to the ECO changes of 2ddfee0 and 2d91254
   * - top-23, from the ECO stage
     - 2d91254
     - built
   * - top-23 recorded run
     - ab82d57
     - SIGNOFF FAIL, 27 checks pass; slack, clocks and electrical fail
   * - top-23 release run
     - ab82d57
     - SIGNOFF FAIL, 28 checks pass (record among them: the figures equal
       the recorded run's); slack, clocks and electrical fail
   * - own checks on the lane-15 and top-23 finals
     - ab82d57
     - every step passes (scripts/signoff_all.sh part own)

Tag v1.0 is on the last commit of the landing that brought this record.
The design inputs of both levels at that commit, and at every later
commit of this record, are those of 2d91254; later commits change
documents, records, the pending list and scripts/signoff_all.sh only.
scripts/signoff_all.sh also read the verdict line of a level wrongly until
955361a (it wanted the bare words SIGNOFF PASS, which signoff follows with
the level and its counts), so the lane's part logged its two passing runs
as failures; the verdicts above are read from the sign-off logs.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Recorded run
     - Release run (``--release``)
   * - ``sdd_lane`` (lane-15)
     - SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels,
       faults
   * - ``sdd_top`` (top-23)
     - SIGNOFF FAIL: 27 passed; failed: slack, clocks, electrical; not
       applicable: frozen, rebuilt, faults, record
     - SIGNOFF FAIL: 28 passed; failed: slack, clocks, electrical; not
       applicable: frozen, rebuilt, faults

The lane is signed off; the top is not. The top's misses:

- setup -0.097 ns at the slow corner in func, capture, bist and tap, two
  endpoints, each in half a period from a falling-edge lockup latch of
  lane 0: ``scan_out[0]`` to the splitter's ``model_head[35]`` scan-data
  pin (-0.097 ns) and ``scan_out[11]`` to the labeler's
  ``g_slot[16].label_q[0]`` (-0.012 ns);
- hold -0.018 ns at the fast corner in all five modes, six endpoints:
  ``hready`` to ``access_index[1]`` to ``[3]`` (-0.018 to -0.010 ns) and
  ``hwdata[1]``, ``[3]`` and ``[7]`` to ``shadow_frame_bands``
  (-0.006 to -0.001 ns);
- port-register skew 0.533 ns against 0.5 ns at the slow corner in func,
  capture, bist and tap, 31 of 426 registers over, worst ``mdl_data[96]``
  at 4.624 ns against a mean of 4.091 ns;
- capacitance 337.2 fF against 300 fF on one buffer of ``trst_n``
  (``wire26448``) in shift, capture, bist and tap at the slow and typical
  corners.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane-15
     - Top-23
   * - Cells after synthesis
     - 41,721
     - 18,083
   * - Cells placed and routed (fill aside)
     - 52,589
     - 30,888
   * - Die
     - 2,551.20 x 763.56 um, 1,947,994 um2 (goal at most 1,952,000)
     - 3,250.56 x 3,223.50 um, 10,478,180 um2 (goal at most 10,500,000)
   * - Setup, worst
     - +0.053 ns (slow)
     - -0.097 ns (slow)
   * - Hold, worst
     - +0.062 ns (fast)
     - -0.018 ns (fast)
   * - Router violations, DRC, LVS, antennas
     - 0; pass; pass; pass
     - 0; pass; pass; pass
   * - Clock latency (sign-off's mean arrival at the registers), slow
     - 2.952 ns
     - 4.091 ns
   * - Clock skew, slow
     - 0.367 ns
     - 1.282 ns (sign-off's clock_skew_ns figure)
   * - Port-register skew, slow
     - 0.235 ns
     - 0.533 ns on the clocks check's items for clk (sign-off's
       port_skew_ns figure reads 0.711 ns)
   * - Power (typical corner, estimate)
     - 29.33 mW, full-rate workload
     - 128.54 mW: the top's logic on the BIST workload, each lane at
       29.33 mW
   * - Static drop
     - 0.051% (0.616 mV)
     - 0.667%
   * - Wire length
     - 2,554,599 um
     - 2,420,065 um
   * - Utilization of the rows (scripts/check_targets.tcl)
     - 52.5%
     - 26.1%
   * - Lane insertion delay flat from clk (scripts/check_targets.tcl)
     - 4.842 ns slow, 2.125 ns fast (limit 5.1 ns)
     -
   * - Lane skew flat from clk
     - 0.373 ns slow, 0.225 ns fast (limit 0.8 ns)
     -
   * - Hold-buffer share of cell area
     - 2.56%
     - 0.99%
   * - Channels between lanes
     -
     - 29.82 um (limit 30 um)
   * - Scan chains
     - 32 segments of 126 to 127 flops, each ending on a lockup latch
     - 32 chains of 674 to 679 flops, 0.74% apart

Own checks on the final netlists
--------------------------------

scripts/signoff_all.sh ran each on the final netlists of lane-15 and
top-23; every step passed. Figures and run times are in
runs/production_test.rst.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Layout targets (scripts/check_targets.tcl)
     - pass, every item (figures above)
   * - Flat timing, five modes, slow and fast (scripts/flat_timing.tcl)
     - pass: worst setup +0.053 ns, worst hold +0.044 ns
   * - Lanes' scan inputs
     - pass: 32 of 32
   * - Scan shift and capture, 32 chains at 40 ns
     - pass: 674 to 679 flops a chain, capture at cycle 1,422 of 2,166
   * - March C- from AHB-Lite and the TAP
     - pass: 5,127 cycles, 20 of 20 macros
   * - March C- with a fault planted in lane 2's model1 macro
     - fails as it must, naming that macro alone
   * - TAP: IDCODE and BYPASS
     - pass: IDCODE 05dda0c1
   * - Four-state reset
     - pass: 638 cycles, no unknown control output
