Release 1.8 run
===============

Release 1.8 lays out the design of release 1.7 again with two changes after
that run: the lane's ECO splits a spare tie net that extraction reads in
pieces, as the top's already did (commit d0016f1, design review P60), and
the layout targets check holds the lane flops, without the SRAMs' clock
pins, to the insertion and skew limits (commit c4a603f, design review P61).
The RTL, the testbench and the constraints are those of release 1.7.

The run
-------

One ``make signoff SIGNOFF_ARGS=--release NUM_THREADS=4 ROUTE_THREADS=8
SIGNOFF_JOBS=6`` in a fresh clone of commit c4a603f with an empty build
folder, from 06:35 to 10:08 UTC. The checkout was not changed while it ran.

A first start at commit 9aa09a2, in its own fresh clone and empty folder,
was stopped by hand after eight minutes, in the lane's route stage (run
lane-34), to take in the change of the targets check; its clone and build
folder were removed and the run above started anew. No result of it is
used.

Stage times: lane-35 synthesis 35 s, placement 108 s, tree 50 s, global
route 96 s, routing 1,500 s, ECO 594 s (the tie net ``spare_30_low`` split,
20 of 25 loads on ``spare_30_tie_0_split``), strict antenna stage 1,401 s
(10 markers on the ECO's database, 4 diodes at the range macro's address
pins ``A_ADDR[6:7]`` and ``A_BIST_ADDR[6:7]``, then 0 markers); top-52
placement 130 s, tree 180 s, clock 75 s, global route 74 s, routing 749 s,
ECO rounds 371 and 379 s (299 cells added, resized, moved or reconnected
in the first).

Top-52's placement read -0.086 ns (ideal clocks) where top-51's read
-1.142 ns, from the same top netlist (20,129 cells) and place script with
the lane's new views; the tree stage read +0.005 ns, global route
+0.084 ns, routing +0.191 ns. Sign-off's worst setup path is
``u_labeler.u_run_list.head[5]`` to ``u_labeler.head_start[5]`` at
+0.191 ns.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - lane, recorded
     - SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record
   * - lane, release bars
     - SIGNOFF PASS: 30 passed (record among them); not applicable: frozen,
       rebuilt, levels, faults
   * - top, recorded
     - SIGNOFF PASS: 30 passed (levels among them, on the lane's release
       run); not applicable: frozen, rebuilt, faults, record
   * - top, release bars
     - SIGNOFF PASS: 31 passed (record among them: every recorded figure
       measured again); not applicable: frozen, rebuilt, faults

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane-35
     - Top-52
   * - Cells after synthesis
     - 42,835
     - 20,129
   * - Cells placed and routed (sign-off's count)
     - 55,440
     - 34,262
   * - Setup, worst
     - +0.169 ns (slow), ``u_engine.u_interpolator.wait_load[0]`` to
       ``twist[16]``
     - +0.191 ns (slow), ``u_labeler.u_run_list.head[5]`` to
       ``u_labeler.head_start[5]``
   * - Hold, worst
     - +0.054 ns (fast), ring writer to ``u_model_sram0`` A_DIN[3]
     - +0.056 ns (fast), ``u_splitter.model_tag[16]`` to
       ``u_splitter.u_model_buffer.spare_data[16]``
   * - Recovery from ``trst_n`` to ``tdo_en``, shift, slow
     -
     - +2.984 ns
   * - Port-register skew, slow, func
     -
     - 0.346 ns (limit 0.5 ns from the mean)
   * - Worst load or slew, slow
     - slew 0.496 ns against 0.595 ns (``u_model_sram2`` A_DIN[0])
     - load 268.4 fF against 300 fF (``u_splitter.model_head[30]``), slew
       2.255 ns against 2.507 ns (``place19494/A``)
   * - Partial parasitics
     - 0 of 55,172 loaded nets
     - 0 of 32,808 loaded nets
   * - Power (typical corner, estimate)
     - 30.05 mW, full-rate workload
     - 131.44 mW, BIST workload with each lane at its full-rate figure
   * - Static drop
     - 0.076% (VSS), 0.067% (VDD)
     - 0.669% (VDD), 0.625% (VSS)
   * - Utilization of the rows, spares counted
     - 57.3% (check_targets.tcl, 52% within 3 points): FAILS
     - 27.3% (no target)
   * - Lane flops' latest arrival and skew, flat, slow
     -
     - 5.067 ns and 0.782 ns over 18,556 flops (limits 5.1 and 0.8 ns);
       the 20 SRAM clock pins 4.632 to 5.084 ns
   * - Lane flops' latest arrival and skew, flat, fast
     -
     - 2.237 ns and 0.378 ns
   * - Hold-buffer share
     - 1.97% of cell area
     - 0.59% of cell area
   * - Flat timing, worst setup and hold
     -
     - func +0.169 ns (slow), shift +2.695 ns (slow); hold +0.056 ns
       (fast); 0 partly annotated drivers
   * - Coverage, lines and branches
     - 98.89% and 97.94%
     - 99.20% and 98.57%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - Bench: longest tile, record latency, input stall, line period
     - 405 cycles; 8,192 to 8,192 cycles; 0; 1,150 cycles
     - 405 to 407 cycles; 8,192 to 8,192 cycles; 0; 1,150 cycles

Own checks
----------

All ran on the lane-35 and top-52 finals, beside the top's sign-off runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Layout targets (scripts/check_targets.tcl)
     - FAIL on lane utilization alone: 57.3% of 1,395,682 um2 of rows (52%
       within 3 points). The rest pass: spare groups 46 and 40, largest
       distances 210.6 and 295.4 um; channels 29.82 um; chains of 747 to
       752 flops; hold buffers 1.97% and 0.59%; the joined parasitics with
       0 partly annotated drivers; lane flops' insertion and skew above
   * - Flat timing (scripts/flat_timing.tcl)
     - pass: every mode meets setup and hold at both corners
   * - The lanes' scan inputs
     - pass
   * - Scan shift and five captures (scripts/check_scan.sh)
     - pass in 3,196 s; 124 of 267 clock gates seen open and closed, 1
       only open, 142 only closed
   * - March C- from AHB-Lite and the TAP (scripts/check_bist.sh)
     - pass in 441 s, BIST_CYCLES 5,127 from both, all 20 macros pass
   * - TAP (scripts/check_tap.sh)
     - pass in 155 s
   * - Four-state reset (scripts/check_x.sh)
     - pass in 113 s
   * - Planted fault
     - pass: the check fails on the planted fault and names lane 2 model1
       alone
   * - Strict antenna check on the top's GDS (scripts/check_antenna.sh)
     - pass in 1,591 s: 0 markers
   * - Abstract antenna check
     - pass; without diodes it fails, as it must (7 of 7 nets over)

The summary of ``make signoff`` read "part own failed: targets", after
SIGNOFF PASS for the lane's and the top's recorded and release runs, and
make exited with status 2.

Top-51's strict antenna markers, traced
---------------------------------------

The 12 markers of the release 1.7 run (two gates, Ant.b on Metal2 to
TopMetal2) are the NMOS and PMOS gates of one input, ``hold26177/A``, an
``sg13g2_dlygate4sd3_1`` that the top's clock stage placed for hold about
120 um from its driver on ``u_labeler.u_run_list.g_slot[51].start_q[5]``.
Read on top-51's final database, ``check_antennas -net`` gives that pin a
Metal2 ratio of 199.90 against 200, so the flow's checker passed it and no
round repaired it (design review P62). On top-52's GDS the strict check
gives no marker (above).
