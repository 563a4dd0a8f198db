Release 1.4 run
===============

What was run
------------

On this machine, with an empty build folder, in the main checkout of
commit d59ba16 (diodes at the block's input pins, antenna figures in the
block's abstract and fixed names for the lane flow's SRAM LEF copies)::

    make signoff NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

Commit f5a6bb9, which changes only flow/sdd_top/eco.tcl (the lane clock
pins, runs/top32_lane_clock_pins.rst), landed 40 minutes into the run,
while the top was in detailed routing. No stage before the top's ECO
reads that file. The ECO stage's input hash, written by make when the stage
started, equals the hash of f5a6bb9's inputs
(``c8c48275...``), so every stage of the run ran on f5a6bb9's files, and
the release is that commit. The lane was rebuilt as run lane-21 and the top
as run top-35. The run shared the machine for its first half hour with a
local ``make ci`` (passed) and with run top-34 (4 threads). The whole
command took 139 minutes and exited 0; the summary reads SIGNOFF PASS for
the recorded and release runs of both levels and "part own passed".

.. list-table::
   :header-rows: 1

   * - Step
     - Time on this machine
     - Result
   * - lane-21, synthesis to hand-off
     - 29.3 minutes of stages (routing 17.3, ECO 5.5)
     - final netlist (md5 5b8cad61) and DEF equal to lane-19's, and so its
       figures; the SRAM LEF copies now keep fixed names, so its databases
       differ from lane-19's in the library names
   * - top-35, synthesis to hand-off
     - 35.4 minutes of stages (routing 15.5, the two ECO rounds 12.0)
     - 144 diodes at the block's inputs, 664 at the lanes' inputs and 445
       at top gates behind lane outputs before global routing (global
       route -0.285 ns, 37 diodes from antenna repair against 58 in
       top-32); the ECO's lane clock pins 1.766 to 1.831 ns after its
       second round (top-32: 1.717 to 1.840 ns)
   * - the lane's recorded run
     - 23 minutes (its longest check ended at 1,386 s)
     - SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record
   * - the lane's release run
     - 15 minutes (872 s)
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels,
       faults
   * - the top's recorded run
     - 24 minutes (1,463 s), beside the own checks
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults,
       record
   * - the top's release run
     - 18 minutes (1,081 s)
     - SIGNOFF PASS: 31 passed (record among them: every recorded figure
       measured again); not applicable: frozen, rebuilt, faults
   * - own checks on the lane-21 and top-35 finals
     - about 80 minutes, one after the other, beside the top's sign-off
       runs
     - every step passes (scripts/signoff_all.sh part own): layout
       targets, flat timing, the lanes' scan inputs, scan shift and three
       captures (1,781 s), March C- from AHB-Lite and the TAP (5,127
       cycles, all 20 macros, 301 s), the TAP (IDCODE 0x05DDA0C1, BYPASS,
       114 s), the four-state reset check (638 cycles, none unknown, 84 s),
       the planted fault (found in lane 2's model1 alone) and the strict
       antenna check (0 markers, 1,114 s; it names commit 0da82c6, the
       checkout's head by then, which added only run records)

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane-21
     - Top-35
   * - Cells after synthesis
     - 41,721
     - 18,083
   * - Cells placed and routed (fill aside)
     - 52,589
     - 31,985 (1,357 antenna diodes among them)
   * - Die
     - 2,551.20 x 763.56 um, 1,947,994 um2
     - 3,250.56 x 3,223.50 um, 10,478,180 um2
   * - Setup, worst
     - +0.099 ns (slow)
     - +0.317 ns (slow), ``hready`` to ``u_ahb_front.error_first``
   * - Hold, worst
     - +0.062 ns (fast)
     - +0.052 ns (fast)
   * - Port-register skew, slow, func
     - 0.153 ns, 0 of 1,396 over 0.5 ns
     - 0.402 ns, 0 of 427 over 0.5 ns, mean 4.599 ns
   * - Worst load or slew, slow
     - slew 0.569 ns against 0.595 ns (``u_model_sram1`` A_DIN[18])
     - load 275.5 fF against 300 fF (``place19213``), slew 1.932 ns
       against 2.507 ns
   * - Power (typical corner, estimate)
     - 29.34 mW, full-rate workload
     - 128.36 mW, BIST workload with each lane at its full-rate figure
   * - Static drop
     - 0.051%
     - 0.680% (VDD), 0.634% (VSS)
   * - Lanes' latest flop and skew, flat, slow
     -
     - 4.953 ns and 0.388 ns (limits 5.1 and 0.8 ns; top-32 4.959 and
       0.442 ns)
   * - Lanes' latest flop and skew, flat, fast
     -
     - 2.200 ns and 0.233 ns (top-32 2.200 and 0.265 ns)
   * - Hold-buffer share
     - 2.56% of cell area
     - 0.94% of cell area
   * - Flat timing, worst setup and hold
     -
     - func +0.099 ns (slow), shift +0.583 ns (slow); hold +0.042 ns
       (fast)
   * - Strict antenna check
     - (inside the top)
     - 0 markers (ANTENNA CHECK PASS)

Changes against top-32
----------------------

The lanes' flat skew fell from 0.442 to 0.388 ns, as run top-34 had
shown. Their latest flop gained only 6 ps (4.959 to 4.953 ns), because the
diode at the clk pin makes every clock arrival later: the ECO read the
lane pins 19 ps later before any buffer than in top-32 (1.734 against
1.715 ns for lane 1), and the mean of all registers at sign-off moved from
4.532 to 4.599 ns.

The recovery check from ``trst_n`` to ``tdo_en`` at tck's falling edge in
shift, capture, bist and tap fell from +1.428 to +0.583 ns at the slow
corner. ``trst_n`` is left to the ECO's repair, which in top-35 built five
levels of ``sg13g2_buf_1`` under a first buffer that drives 262 fF at a
slew of 1.654 ns (top-32: three levels under the same first buffer). The
check passes, and the tree was not changed.

After the run
-------------

The scan check of commit 79fcbcb adds a fourth capture with a load aimed
at opening the top's clock gates. It ran on the lane-21 and top-35 finals
after the release run: it passes in 2,033 s with 110 of the 207 gates seen
open and closed (15 with the release run's three captures), and its
``gate`` corruption fails (runs/production_test.rst).
