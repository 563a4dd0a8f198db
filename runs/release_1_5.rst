Release 1.5 run
===============

What was run
------------

On this machine, with an empty build folder, in a clean checkout. The lane
was built first, at commit dd21066, with ``make lane NUM_THREADS=4
ROUTE_THREADS=8``. The checkout then moved to commit 1f59e3b, which changes
only flow/sdd_top/eco.tcl (the planned ``trst_n`` tree, run top-36) and
documents, and the release command ran in the same build folder::

    make signoff NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

No lane stage reads the changed file, and make reported every lane stage's
inputs unchanged, so every stage of both levels ran on 1f59e3b's files, and
the release is that commit. The lane was rebuilt as run lane-22 and the top
as run top-37. The lane stages took 28.4 minutes, beside run top-36 and its
sign-off group, and the release command 123 minutes, beside
scan-check work on the release 1.4 finals (up to three cores). It exited
0; the summary reads SIGNOFF PASS for the recorded and release runs of both
levels and "part own passed".

.. list-table::
   :header-rows: 1

   * - Step
     - Time on this machine
     - Result
   * - lane-22, synthesis to hand-off
     - 28.4 minutes of stages (routing 15.9, ECO 6.1)
     - every database equal to lane-21's bit for bit, from the floorplan to
       the final database, with the same netlist (md5 5b8cad61) and DEF
       (md5 823acbba); the GDS differs in its header's time stamp only, and
       ``strmcmp`` finds no difference in the layout
   * - top-37, synthesis to hand-off
     - 37.3 minutes of stages (routing 17.1, the two ECO rounds 12.2)
     - databases equal to top-35's through routing, but for two bytes of
       one net's record (``clk_delay_3825569``) in the clock stage's (11
       bytes of that stage in release 1.3); from the ECO on equal to top-36's bit for bit (final
       netlist md5 2206059c)
   * - the lane's recorded run
     - 25 minutes (its longest check ended at 1,505 s)
     - SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record
   * - the lane's release run
     - 15 minutes (890 s)
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels,
       faults
   * - the top's recorded run
     - 26 minutes (1,531 s), beside the own checks
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults,
       record
   * - the top's release run
     - 17 minutes (1,008 s)
     - SIGNOFF PASS: 31 passed (record among them: every recorded figure
       measured again); not applicable: frozen, rebuilt, faults
   * - own checks on the lane-22 and top-37 finals
     - about 85 minutes, one after the other, beside the top's sign-off
       runs
     - every step passes (scripts/signoff_all.sh part own): layout
       targets (183 s), flat timing, the lanes' scan inputs, scan shift and
       four captures (2,203 s), March C- from AHB-Lite and the TAP (5,127
       cycles, all 20 macros, 351 s), the TAP (IDCODE 0x05DDA0C1, BYPASS,
       133 s), the four-state reset check (638 cycles, none unknown,
       106 s), the planted fault (found in lane 2's model1 alone) and the
       strict antenna check (0 markers, 1,156 s)

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane-22
     - Top-37
   * - Cells after synthesis
     - 41,721
     - 18,083
   * - Cells placed and routed (fill aside)
     - 52,589
     - 31,988 (1,356 antenna diodes among them)
   * - Die
     - 2,551.20 x 763.56 um, 1,947,994 um2
     - 3,250.56 x 3,223.50 um, 10,478,180 um2
   * - Setup, worst
     - +0.099 ns (slow)
     - +0.323 ns (slow), ``hready`` to ``u_ahb_front.error_first``
   * - Hold, worst
     - +0.062 ns (fast)
     - +0.030 ns (fast), ``u_labeler.u_update.band_index[3]`` to
       ``u_labeler.band_last_row[6]``
   * - Recovery from ``trst_n`` to ``tdo_en``, slow
     -
     - +3.021 ns (top-35: +0.583 ns)
   * - Port-register skew, slow, func
     - 0.153 ns, 0 of 1,396 over 0.5 ns
     - 0.403 ns, 0 of 427 over 0.5 ns, mean 4.610 ns
   * - Worst load or slew, slow
     - slew 0.569 ns against 0.595 ns (``u_model_sram1`` A_DIN[18])
     - load 272.3 fF against 300 fF (``place19217``), slew 1.927 ns
       against 2.507 ns
   * - Power (typical corner, estimate)
     - 29.34 mW, full-rate workload
     - 128.37 mW, BIST workload with each lane at its full-rate figure;
       128.28 mW at full rate (``signoff run --only power -D
       workload=test=workload`` after the run)
   * - Static drop
     - 0.051%
     - 0.680% (VDD), 0.634% (VSS)
   * - Lanes' latest flop and skew, flat, slow
     -
     - 4.953 ns and 0.388 ns (limits 5.1 and 0.8 ns)
   * - Lanes' latest flop and skew, flat, fast
     -
     - 2.200 ns and 0.233 ns
   * - Hold-buffer share
     - 2.56% of cell area
     - 0.94% of cell area
   * - Flat timing, worst setup and hold
     -
     - func +0.099 ns (slow), shift +2.701 ns (slow, top-35 +0.583 ns);
       hold +0.030 ns (fast)
   * - Scan gates over four captures
     -
     - 110 of 207 seen open and closed, 3 only open, 94 only closed, as
       on the top-35 finals
   * - Strict antenna check
     - (inside the top)
     - 0 markers (ANTENNA CHECK PASS)

Changes against release 1.4
---------------------------

Only the top's ECO changed. Its planned ``trst_n`` tree takes the recovery
check at ``tdo`` and ``tdo_en`` from +0.583 to +3.021 ns, and shift's worst
setup slack, flat and in sign-off, from +0.583 to +2.701 ns. The ECO's hold
repair now ends at its margin, +0.030 ns, on a clk-domain path that the tree
does not touch (runs/top36_test_reset_tree.rst). Setup gains 6 ps, and the
lanes' flat insertion and skew are unchanged to the picosecond.

The clean rebuild also settles the lane's repeatability with fixed names for
the run-time SRAM LEF copies (commit d59ba16): lane-22's databases equal
lane-21's at every stage.

After the run
-------------

The five-capture scan check of commit e2741a5, merged after the release
commit, ran on the lane-22 and top-37 finals and passed in 2,509 s with
116 of 207 clock gates seen open and closed, as on the top-35 finals
(runs/production_test.rst). The chip-level check of the abstract's antenna
figures (scripts/check_abstract_antenna.tcl, commit ecc9d41) passes on
top-37's ``sdd_top.lef`` and fails on a copy without its diffusion areas
(runs/abstract_antenna.rst).

At commit eb38c0b, with both in its own part, ``make signoff-own`` ran
every own check once more on the lane-22 and top-37 finals (make reported
every stage of both levels unchanged) and passed: layout targets, flat
timing, the lanes' scan inputs, scan shift and five captures (2,485 s),
March C- from AHB-Lite and the TAP (303 s), the TAP (121 s), the
four-state reset check (90 s), the planted fault, the strict antenna check
(0 markers, 967 s) and the abstract antenna check, which passes on the
abstract and fails on every one of its 7 stubs without the diffusion
areas. The whole ``make signoff``, with the sign-off runs of both levels,
was not run again.
