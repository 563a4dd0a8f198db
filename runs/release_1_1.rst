Release 1.1 run
===============

What was run
------------

On this machine, with an empty build folder, in a fresh clone of commit
1bc6a6a::

    make signoff NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

While the top was in its route stage, flat timing on run top-25's finals
(runs/top25_eco_branches.rst) showed the lane-to-lane scan paths short and
the flat check's own reading at fault. Commit 723fbab (the top's ECO buffers
every lane's scan outputs; flat timing reads one merged SPEF per corner) was
pulled into the clone before the top's ECO stage started, so make ran the
ECO stages and everything after them with 723fbab's inputs. Every stage
before them has the same inputs at both commits (make's stage hashes), so
the run is one of 723fbab. The lane's stages, the top's synthesis to route,
and the lane's two sign-off runs had finished or were running by then; their
inputs are unchanged at 723fbab.

The lane was rebuilt as run lane-16 and the top as run top-26.

.. list-table::
   :header-rows: 1

   * - Step
     - Time on this machine
     - Result
   * - lane-16, synthesis to hand-off
     - 59 minutes (routing 33), beside the top's flow and other runs
     - every stage report equal to lane-15's (5_route, 5_eco and final:
       setup +0.053 ns, 125,558 cells, 52.5%)
   * - top-26, synthesis to hand-off
     - 86 minutes of stages (routing 44), beside the lane's sign-off runs
     - place, tree and clock stages equal to top-25's; global route read
       setup -0.461 ns where top-25's had -0.458 ns, and routing left 7
       fewer cells (178,315): the top's global route and repair do not
       repeat exactly at eight threads
   * - the lane's recorded run
     -
     - SIGNOFF PASS: 29 passed; not applicable: frozen, rebuilt, levels,
       faults, record
   * - the lane's release run
     -
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels,
       faults
   * - the top's recorded run
     -
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults, record
   * - the top's release run
     -
     - SIGNOFF PASS: 31 passed (record among them: the figures equal the
       recorded run's); not applicable: frozen, rebuilt, faults
   * - own checks on the lane-16 and top-26 finals
     -
     - every step passes (scripts/signoff_all.sh part own; the summary
       reads "part own passed")

Top-26's ECO
------------

The first round (5_eco, 981 s) found the lanes' clock pins at 1.218 to
1.654 ns and balanced them with 13 cells to 1.887 to 1.947 ns; put 128
buffers at the lanes' scan outputs; balanced the register branches with 10
cells (spine 4.202 to 4.865 ns, strip 4.818 and 4.830 to 4.945 and
4.956 ns, lanes 4.911 ns, the flow's late arrival); read the port registers
-0.347 to +0.368 ns from the mean of all registers (4.637 ns), so trimmed
none; put delay cells on 67 of 384 paths from lane outputs; repair added 27
buffers on 8 nets and 3 hold buffers; 281 cells changed, 244 nets rerouted,
0 violations after one antenna round. Its own extraction then read setup
+0.370 ns and hold +0.040 ns. The second round (5_eco2, 435 s) read hold at
+0.008 ns on the re-extracted wires and added 4 hold buffers; it ended at
setup +0.304 ns and hold +0.047 ns.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane-16
     - Top-26
   * - Cells after synthesis
     - 41,721
     - 18,083
   * - Cells placed and routed (fill aside)
     - 52,589
     - 30,785
   * - Die
     - 2,551.20 x 763.56 um, 1,947,994 um2
     - 3,250.56 x 3,223.50 um, 10,478,180 um2
   * - Setup, worst
     - +0.053 ns (slow)
     - +0.301 ns (slow), ``hwdata[3]`` to ``shadow_frame_bands[1]``
   * - Hold, worst
     - +0.062 ns (fast)
     - +0.045 ns (fast), ``hwdata[11]`` to ``shadow_tolerance[11]``
   * - Router violations, DRC, LVS, antennas
     - 0; pass; pass; pass
     - 0; pass; pass; pass
   * - Clock latency (sign-off's mean arrival at the registers), slow
     - 2.952 ns
     - 4.705 ns
   * - Clock skew, slow
     - 0.367 ns
     - 0.894 ns
   * - Port-register skew, slow
     - 0.235 ns
     - 0.365 ns in func (0 of 426 over 0.5 ns), 0.381 ns in shift
   * - Worst load
     - within limits
     - 282.4 fF against 300 fF
   * - Power (typical corner, estimate)
     - 29.33 mW, full-rate workload
     - 128.48 mW, BIST workload with each lane at its full-rate figure
   * - Static drop
     - 0.051%
     - 0.667% (VDD), 0.627% (VSS)

The own checks on the lane-16 and top-26 finals, in the release run:

- layout targets: pass as the check then read the flat clock (lane
  insertion 4.839 ns slow, skew 0.364 ns; hold buffers lane 2.56%, top
  0.82%; channels 29.82 um; chains 674 to 679 flops). Read again with both
  levels' parasitics joined (commit 9222794, after the run), the lanes'
  latest flop is 5.180 ns after clk at the slow corner, over the
  specification's 5.1 ns: see runs/top26_27_lane_insertion.rst;
- flat timing with one merged SPEF per corner, all five modes: setup at
  least +0.053 ns (slow) and hold at least +0.032 ns (fast), 0 partly
  annotated drivers, every driver without parasitics unloaded;
- the lanes' scan inputs: 32 scan_in ports reach 32 scan-data pins;
- scan: all 32 chains, 674 to 679 flops, 2,166 shift cycles with a capture
  at cycle 1,422, no mismatch (1,351 s);
- March C- from AHB-Lite and from the TAP: BIST_CYCLES 5,127, all 20
  macros pass; the planted fault is found in lane 2's model1 alone, in all
  three reports;
- TAP: IDCODE 0x05DDA0C1 after trst_n, Capture-IR 0001;
- four-state reset: 638 cycles, none with an unknown control output.

The checks that print a commit name 723fbab "with local changes": the one
change in the clone was runs/signoff.csv, which the recorded runs write.

Tag v1.1 was not set: the lanes' insertion, read correctly, misses its
limit in top-26, and the fix (runs top-27 and top-28,
runs/top26_27_lane_insertion.rst; top-28 signs off in its recorded run)
has not had its own release run.

CI (``bash .ci/run`` with an empty HOME, in a fresh clone) passed at
commits 723fbab (25 minutes) and 4951420 (30 minutes). Later commits change
only documents, records, the pending list and the layout picture.
