Release 1.2 run
===============

What was run
------------

On this machine, with an empty build folder, in a fresh clone of commit
35aa4c4::

    make signoff NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

Nothing was pulled into the clone during the run. The lane was rebuilt as
run lane-17 and the top as run top-29.

.. list-table::
   :header-rows: 1

   * - Step
     - Time on this machine
     - Result
   * - lane-17, synthesis to hand-off
     - 55 minutes (routing 29), beside the top's synthesis and a sign-off
       run of top-28
     - every stage report and the final netlist equal to lane-15's (5_eco
       and final: setup +0.053 ns, 52.5%)
   * - top-29, synthesis to hand-off
     - 83 minutes of stages (routing 43, the two ECO rounds 24), beside
       the lane's sign-off runs
     - the databases of every stage up to routing equal to top-26's, bit
       for bit (5_groute setup -0.461 ns; 5_route 178,315 cells); the ECO
       stages are HEAD's
   * - the lane's recorded run
     - 47 minutes
     - SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record
   * - the lane's release run
     - 28 minutes
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels,
       faults
   * - the top's recorded run
     - 51 minutes, DRC the longest check
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults,
       record
   * - the top's release run
     - 32 minutes
     - SIGNOFF PASS: 31 passed (record among them: the figures equal the
       recorded run's); not applicable: frozen, rebuilt, faults
   * - own checks on the lane-17 and top-29 finals
     - 76 minutes, one after the other, beside the top's sign-off runs
     - every step passes (scripts/signoff_all.sh part own; its status file
       is empty)

Top-29's stages
---------------

Two clean rebuilds, this one and release 1.1's, gave the same top
databases bit for bit through routing at these thread counts. Top-22, built
in a working folder from the same tree database, had mirrored one cell
fewer in the clock stage's detailed placement (13,207 against 13,208
instances), and its global route then read -0.458 ns against -0.461 ns. The
cause of that one difference was not found.

The first ECO round (5_eco, 945 s) found the lanes' clock pins at 1.218 to
1.654 ns and balanced them with 9 cells ahead of their drivers to 1.592 to
1.654 ns; put 128 buffers at the lanes' scan outputs; balanced the spine's
register branches with 4 cells (east 4.202 to 4.540 ns against the lanes'
4.618 ns, the strip 4.818 and 4.830 ns); read the port registers -0.370 to
+0.345 ns from the mean of all registers (4.350 ns), so trimmed none; put
delay cells on 71 of 384 paths from lane outputs; repair added 27 buffers
on 8 nets; 272 cells changed, 242 nets rerouted, 0 violations after one
antenna round. The second round (5_eco2, 484 s) buffered no driver (none
over its load limit), added 2 hold buffers, and ended at setup +0.277 ns
and hold +0.064 ns on its own extraction.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane-17
     - Top-29
   * - Cells after synthesis
     - 41,721
     - 18,083
   * - Cells placed and routed (fill aside)
     - 52,589
     - 30,777
   * - Die
     - 2,551.20 x 763.56 um, 1,947,994 um2
     - 3,250.56 x 3,223.50 um, 10,478,180 um2
   * - Setup, worst
     - +0.053 ns (slow)
     - +0.276 ns (slow), ``hwdata[3]`` to ``shadow_frame_bands[1]``
   * - Hold, worst
     - +0.062 ns (fast)
     - +0.064 ns (fast), ``s_range_tdata[15]`` to
       ``u_splitter.port_range_data[15]``
   * - Router violations, DRC, LVS, antennas
     - 0; pass; pass; pass
     - 0; pass; pass; pass
   * - Clock latency (sign-off's mean arrival at the registers), slow
     - 2.952 ns
     - 4.367 ns
   * - Clock skew, slow
     - 0.367 ns
     - 0.955 ns
   * - Port-register skew, slow
     - 0.235 ns
     - 0.369 ns in func (0 of 426 over 0.5 ns), 0.422 ns in shift
   * - Worst load, slow
     - within limits
     - 282.4 fF against 300 fF
   * - Power (typical corner, estimate)
     - 29.33 mW, full-rate workload
     - 128.44 mW, BIST workload with each lane at its full-rate figure
   * - Static drop
     - 0.051%
     - 0.667% (VDD), 0.627% (VSS)

The own checks on the lane-17 and top-29 finals, in the release run (the
clone's scripts, commit 35aa4c4):

- layout targets, with both levels' parasitics joined: lanes' latest flop
  4.790 ns after clk at the slow corner and 2.131 ns at the fast corner,
  skew 0.360 and 0.234 ns; the top's flops 4.174 to 5.028 ns (mean
  4.599 ns) against the lanes' mean of 4.564 ns; hold buffers lane 2.56%,
  top 0.81%; lane utilization 52.5%; channels 29.82 um; chains 674 to 679
  flops;
- flat timing with one merged SPEF per corner, all five modes: setup at
  least +0.053 ns (slow) and hold at least +0.052 ns (fast);
- the lanes' scan inputs: 32 scan_in ports reach 32 scan-data pins;
- scan: all 32 chains, 674 to 679 flops, one capture at cycle 1,422, no
  mismatch (1,432 s);
- March C- from AHB-Lite and from the TAP: BIST_CYCLES 5,127, all 20
  macros pass; the planted fault is found in lane 2's model1 alone, in all
  three reports;
- TAP: IDCODE 0x05DDA0C1 after trst_n, Capture-IR 0001;
- four-state reset: 638 cycles, none with an unknown control output.

After the run, the scan check as it stands at commit 2102e7a (three
captures, each gated flop judged by its clock gate's enable) ran on the
same finals. The plain run passed in 2,873 s beside the next one, with the
figures of the top-28 finals: 32 chains, captures at cycles 1,422, 2,166
and 2,910, 207 clock gates of which 81 were seen open and closed, 5 only
open and 121 only closed, and no miss. Its ``gate`` corruption failed with
302 gate misses on chains 25 and 26 and, at the idle capture, the narrowed
no-change error on both chains (SCAN CHECK FAIL: 4 errors).

The checks that print a commit name 35aa4c4 "with local changes": the one
change in the clone was runs/signoff.csv, which the recorded runs write.

Beside the run
--------------

- ``signoff run signoff/sdd_top.toml --release`` on top-28's finals in the
  working build folder: SIGNOFF PASS, 31 passed (record among them);
  not applicable: frozen, rebuilt, faults.
- ``signoff run signoff/sdd_lane.toml --only power -D workload=test=bist``
  on lane-15: 22.05 mW on the BIST of all macros (typical corner,
  estimate), where lane-12 had read 22.77 mW.
- ``signoff run signoff/sdd_top.toml --only power -D
  workload=test=workload`` on top-29: 128.34 mW at full rate against
  128.44 mW on the BIST workload, each lane counted at its full-rate
  29.33 mW in both.

CI (``bash .ci/run`` with an empty HOME, in a fresh clone) passed at
commit 515bc7a in 26 minutes. Later commits of the landing change only the
README and this record.

Tag v1.2 is on the last commit of the landing that brought this record.
