Release 1.3 run
===============

What was run
------------

On this machine, with an empty build folder, in a fresh worktree of commit
3da507c (the antenna fix of 82617bb and the flat-timing exception of
3da507c on top of release 1.2)::

    make signoff NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

Nothing was pulled into the worktree during the run. The lane was rebuilt
as run lane-20 and the top as run top-33. The run shared the machine for
its first hour with sign-off runs of top-32 and a local ``make ci``.
The whole command took 138 minutes and exited 0; the summary reads SIGNOFF
PASS for the recorded and release runs of both levels and "part own
passed".

.. list-table::
   :header-rows: 1

   * - Step
     - Time on this machine
     - Result
   * - lane-20, synthesis to hand-off
     - 25.5 minutes of stages (routing 13.2, ECO 5.4)
     - final netlist (md5 5b8cad61), DEF and SPEF equal to lane-19's, the
       SPEF but for its date line; every database differs from lane-19's
       in the library names, which are the run-time SRAM LEF copies'
       random file names (12 bytes in final.odb)
   * - top-33, synthesis to hand-off
     - 39.8 minutes of stages (routing 16.7, the two ECO rounds 15.2)
     - every database equal to top-32's but the clock stage's (11 bytes
       differ, not traced): global route, routing, both ECO rounds and the
       final database; final netlist (md5 41e84cfb) and DEF equal, the
       SPEF but for its date line; global route -0.285 ns with the 1,109
       diodes
   * - the lane's recorded run
     - 24 minutes (its longest check ended at 1,432 s)
     - SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record
   * - the lane's release run
     - 15 minutes (907 s)
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels,
       faults
   * - the top's recorded run
     - 24 minutes (1,466 s), beside the own checks
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults,
       record
   * - the top's release run
     - 17 minutes (1,021 s)
     - SIGNOFF PASS: 31 passed (record among them: 20 of 20 figures equal
       the recorded run's); not applicable: frozen, rebuilt, faults
   * - own checks on the lane-20 and top-33 finals
     - 73 minutes, one after the other, beside the top's sign-off runs
     - every step passes (scripts/signoff_all.sh part own; its status file
       is empty): layout targets, flat timing, the lanes' scan inputs, scan
       shift and three captures (1,623 s), March C- from AHB-Lite and the
       TAP (5,127 cycles, all 20 macros), the TAP, the four-state reset
       check, the planted fault (found in lane 2's model1 alone) and the
       strict antenna check (1,133 s)

Figures of the run
------------------

The finals equal lane-19's and top-32's, and so do the figures (runs
lane-19 and top-32 in runs/table.csv and runs/antenna_strict.rst):

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane-20
     - Top-33
   * - Cells after synthesis
     - 41,721
     - 18,083
   * - Cells placed and routed (fill aside)
     - 52,589
     - 31,868 (1,109 antenna diodes among them)
   * - Die
     - 2,551.20 x 763.56 um, 1,947,994 um2
     - 3,250.56 x 3,223.50 um, 10,478,180 um2
   * - Setup, worst
     - +0.099 ns (slow)
     - +0.346 ns (slow)
   * - Hold, worst
     - +0.062 ns (fast)
     - +0.052 ns (fast)
   * - Port-register skew, slow, func
     - 0.153 ns, 0 of 1,396 over 0.5 ns
     - 0.389 ns, 0 of 427 over 0.5 ns, mean 4.532 ns
   * - Worst load or slew, slow
     - slew 0.569 ns against 0.595 ns (``u_model_sram1`` A_DIN[18])
     - load 276.4 fF against 300 fF (``place19217``)
   * - Power (typical corner, estimate)
     - 29.34 mW, full-rate workload
     - 128.37 mW, BIST workload with each lane at its full-rate figure
   * - Static drop
     - 0.051%
     - 0.678% (VDD), 0.633% (VSS)
   * - Lanes' latest flop and skew, flat, slow
     - 
     - 4.959 ns and 0.442 ns (limits 5.1 and 0.8 ns)
   * - Flat timing, worst setup and hold
     - 
     - func +0.099 ns (slow), shift +1.428 ns (slow); hold +0.037 ns
       (fast)
   * - Strict antenna check
     - (inside the top)
     - 0 markers (ANTENNA CHECK PASS)
