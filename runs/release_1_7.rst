Release 1.7 run
===============

Release 1.7 takes the five RTL fixes after the freeze (runs/rtl_freeze.rst:
late records of dense bands, the first-pass rule of the registration, the
BIST status word into tck, the held record beat at a BIST start and the
reset-safe engine assertions) and the ``make signoff`` harness that clears
every verdict when it starts through one layout of both levels.

First attempt: lane-32 stops in its ECO
---------------------------------------

One ``make signoff NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` in a fresh clone of commit 780cdbd with an empty
build folder, from 00:22 UTC. The lane's stages ran to routing (placement
149 s, routing 1,900 s), and the ECO stopped on its own check after
routing::

    SUMMARY 5_eco: wns 0.169 ns, tns 0.00 ns, cells 124670, std cell area 799566 um2, utilization 57.3%
    Error: eco.tcl, 73 sdd_lane: slew or load limits missed after the ECO (build/sdd_lane/reports/5_eco.drv_after.rpt)

    u_model_sram1.u_macro/A_DIN[25]         0.60    0.63   -0.03 (VIOLATED)

The pin's only driver was ``hold21920``, an ``sg13g2_dlygate4sd3_1`` that
the route stage's hold repair had placed at x = 1,017 um, halfway between
its driver (``place14168``, ``sg13g2_buf_4``, x = 1,241 um) and the pin
(x = 793 um), so the weak delay cell drove 224 um of wire. The miss was
already in the ECO's report before its repair, and ``repair_design`` left
it. With the summary's "part lane left no status" the harness failed, as it
must: exit status 2, no level signed off.

Commit bc7a0c6 moves a delay cell that alone drives a macro input over its
slew limit beside the pin, and the ECO legalises every cell whose place
changed (it had locked every cell with an unchanged master). On a copy of
lane-32's build folder the ECO then moved ``hold21920`` 34 um below the pin,
the pin read 0.123 ns at the slow corner, the report after routing was
empty, and setup and hold were +0.169 and +0.054 ns.

Second attempt: lane-33, top-50 and top-51
------------------------------------------

The same command in a fresh clone of commit bc7a0c6 with an empty build
folder, from 01:32 UTC. A mutants run at commit 36257ac, whose RTL and
testbench bc7a0c6 shares, left the top at 25 of 30 caught (bar 85%): the small case's bump under the displaced last tiles
was too gentle for a stale ring word in lane 1's odd-row, odd-column macro
(survivor 11). Commit 632f48c makes the bump steeper and 015a2b1 updates
the testbench notes; between bc7a0c6 and 015a2b1 nothing under rtl/, flow/,
constraints/, scripts/ or signoff/, and neither the Makefile nor
design.json, changed. At 02:26, with the lane in its ECO and no sign-off
part started, the clone was moved to 015a2b1 by a fast-forward pull, so
every sign-off run and own check of this run read the testbench and cases
of 015a2b1, while the layout stages read inputs that both commits hold
alike.

The lane's stages ran as lane-33, with the figures of lane-32 and of its
ECO trial at every stage that both reached (placement 146 s, routing
2,000 s; ECO 748 s, which moved
``hold21920`` and left no slew or load miss; strict antenna stage 1,820 s,
4 diodes at the range macro's address pins, then 0 markers). The top,
top-50, stopped in its place stage::

    SCAN 32 chains, 5494 flops, lengths 747 to 752, 202 lockup latches, 2.0 s
    Error: place.tcl, 100 trst_n reaches 58 flops, expected the TAP's and the tck crossing's

Since the BIST status word (commit b4ca8ff) the tck crossing's flops are
reset by ``rst_n``, released on tck, so ``trst_n`` reaches the TAP's 58
flops only, and the test reset tree's sanity bound of 64 had not followed.
Commit 34fac81 sets the bound at 50. The run was stopped at 03:25 in the
lane's recorded sign-off run, the clone was moved to 34fac81 (a
fast-forward; 34fac81 changes only the top's place stage script and the
specification), and the same ``make signoff`` was started again in the
same build folder at 03:26. Every lane stage reported "inputs unchanged",
and the top was built anew as top-51 (place 150 s, tree 212 s, clock
126 s, global route 88 s, routing 1,228 s, ECO rounds 493 and 458 s).
Every sign-off part and own check of the record below ran in this second
start. So this is one ``make signoff`` at 34fac81 from a clean checkout,
whose lane stages came from the first start in the same folder rather than
from an empty one.

Top-51's placement read -1.142 ns (ideal clocks) from
``u_scheduler.stamp_head[1]`` through the release compare and a
``sg13g2_o21ai_1`` driving 0.13 pF at 1.88 ns of slew into the labeler's
region update; the tree stage's repair took it to -0.057 ns and global
routing read +0.097 ns. Sign-off's worst setup path is the same one, at
+0.088 ns.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - lane, recorded
     - SIGNOFF FAIL: 28 passed, parasitics failed (1 of 55,171 loaded
       nets with partial parasitics at each corner: ``spare_30_low``)
   * - lane, release bars
     - SIGNOFF FAIL: 29 passed (record among them), parasitics failed
   * - top, recorded
     - SIGNOFF FAIL: 28 passed; slack failed on the pending row
       ``sdd_top:slack`` of the run before, under which nothing fails
       (105 of 106 items pass), and levels failed with the lane's release
       run
   * - top, release bars
     - SIGNOFF FAIL: 29 passed (record among them: every recorded figure
       measured again); slack and levels failed as in the recorded run

The lane's tie net ``spare_30_low`` (25 loads) was in two pieces in the
extraction of every database from routing on: ``spare_30_aoi_0/A1`` had no
path from ``spare_30_tie_0/L_LO``, as top spare group 6 had in the release
1.6 run (design review P51). The top's ECO finds and splits such nets; the
lane's did not. Commit d0016f1 moves that step into the shared ECO script.
On a copy of lane-33's build folder it split the net (20 of 25 loads on a
second tie cell), routed with 0 violations, and left 0 partly annotated
drivers at setup +0.169 ns and hold +0.054 ns. No release run has
included it.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane-33
     - Top-51
   * - Cells after synthesis
     - 42,835 (lane-28: 41,721)
     - 20,129
   * - Cells placed and routed (sign-off's count)
     - 55,440
     - 34,284
   * - Setup, worst
     - +0.169 ns (slow), ``u_engine.u_interpolator.wait_load[0]`` to
       ``twist[16]``
     - +0.088 ns (slow), ``u_scheduler.stamp_head[1]`` to
       ``u_labeler.u_update.a_area[4]``
   * - Hold, worst
     - +0.054 ns (fast), ring writer to ``u_model_sram0`` A_DIN[3]
     - +0.060 ns (fast), ``u_labeler.u_update.frame_end`` to
       ``u_labeler.band_frame_end``
   * - Recovery from ``trst_n`` to ``tdo``, shift, slow
     -
     - +2.970 ns
   * - Port-register skew, slow, func
     -
     - 0.360 ns, 0 of 427 over 0.5 ns, mean 4.322 ns
   * - Worst load or slew, slow
     - slew 0.496 ns against 0.595 ns (``u_model_sram2`` A_DIN[0])
     - load 259.5 fF against 300 fF (``u_splitter.range_head[19]``), slew
       2.129 ns against 2.507 ns (``place18227/A``)
   * - Power (typical corner, estimate)
     - 30.05 mW, full-rate workload
     - 131.24 mW, BIST workload with each lane at its full-rate figure
   * - Static drop
     - 0.076% (VSS), 0.067% (VDD)
     - 0.633% (VDD), 0.632% (VSS)
   * - Utilization of the rows, spares counted
     - 57.3% (check_targets.tcl, 52% within 3 points): FAILS
     -
   * - Lanes' latest flop and skew, flat, slow
     -
     - 5.021 ns and 0.817 ns (limits 5.1 and 0.8 ns): skew FAILS
   * - Lanes' latest flop and skew, flat, fast
     -
     - 2.200 ns and 0.366 ns
   * - Hold-buffer share
     - 1.97% of cell area
     - 0.59% of cell area
   * - Flat timing, worst setup and hold
     -
     - func +0.088 ns (slow), shift +2.655 ns (slow); hold +0.052 ns
       (fast); the check FAILS on the four lanes' partly annotated tie net
   * - Coverage, lines and branches
     - 98.89% and 97.94%
     - 99.20% and 98.57%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20

Own checks
----------

All ran on the lane-33 and top-51 finals, beside the top's sign-off runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Layout targets (scripts/check_targets.tcl)
     - FAIL: lane utilization 57.3% of 1,395,682 um2 of rows (52% within 3
       points), the lanes' flat skew 0.817 ns at the slow corner (0.80 ns),
       and 4 drivers partly annotated in the joined parasitics at both
       corners (the four lanes' ``spare_30_low``); the rest pass (spare
       groups 46 and 43, largest distances 210.6 and 301.0 um, channels
       29.82 um, chains of 747 to 752 flops, hold buffers 1.97% and 0.59%)
   * - Flat timing (scripts/flat_timing.tcl)
     - FAIL on the same 4 partly annotated drivers; every mode meets setup
       and hold at both corners (func +0.088 ns slow, hold +0.052 ns fast,
       shift +2.655 ns slow)
   * - The lanes' scan inputs
     - pass
   * - Scan shift and five captures (scripts/check_scan.sh)
     - pass in 3,066 s; 126 of 267 clock gates seen open and closed, 141
       only closed
   * - March C- from AHB-Lite and the TAP (scripts/check_bist.sh)
     - pass in 406 s, BIST_CYCLES 5,127 from both, all 20 macros pass
   * - TAP (scripts/check_tap.sh)
     - pass in 152 s
   * - Four-state reset (scripts/check_x.sh)
     - pass in 105 s
   * - Planted fault
     - pass
   * - Strict antenna check on the top's GDS (scripts/check_antenna.sh)
     - FAIL in 1,288 s: 12 markers (Ant.b on Metal2 to TopMetal2, 2 each),
       all in the top cell at two gates at (2,996.3, 518.5) and (2,996.3,
       520.4) um, none inside sdd_lane; not traced
   * - Abstract antenna check
     - pass; without diodes it fails, as it must (7 of 7 nets over)

The summary of ``make signoff`` read "part own failed: targets flat_timing
antenna" and exit status 2.
