Runs top-26 to top-28: the lanes' insertion delay read flat
============================================================

Top-26 is the top of the release 1.1 run (runs/release_1_1.rst), built from
an empty build folder at commit 723fbab. Top-27 reran only the top's ECO
stages at commit a5ebde0 on the routed database of top-22 (the same inputs
as top-26's route stage, which did not repeat exactly: see the release
record).

The lanes' insertion delay, read again
--------------------------------------

The layout-target check (scripts/check_targets.tcl) measured the lanes'
flops flat from clk with the top's SPEF and one copy of the lane's SPEF per
lane, read one after the other. That reading lost the lane side of every
net that crosses a lane's edge (runs/top25_eco_branches.rst), among them
the 76 fF of wire between each lane's clk pin and its first clock buffer.
From commit 9222794 the check reads the SPEF that scripts/merge_spef.py
joins, and fails on any partly annotated driver (seen failing on a lane
SPEF without its scan_en net: 3 drivers).

.. list-table:: Lanes' flops, flat from clk (ns)
   :header-rows: 1

   * - Run, reading
     - Latest, slow
     - Skew, slow
     - Latest, fast
     - Lanes' mean against the top's, slow
   * - top-26, two files (in the release run)
     - 4.839
     - 0.364
     - 2.137
     - 4.632 against 4.954
   * - top-26, joined
     - 5.180 (limit 5.1, fails)
     - 0.362
     - 2.265
     - 4.961 against 4.954
   * - top-27, joined
     - 4.793
     - 0.368
     - 2.119
     - 4.565 against 4.614

Joined, top-26's lanes and top registers agree within 0.007 ns, so the
ECO's branch balance had been right; but the lanes' insertion was over the
specification's 5.1 ns, and the two-file reading had hidden it since run
top-21 (the spoke repeater was judged on that reading).

The cause was the ECO's balance of the lanes' clock pins. It put each delay
buffer between the lane's driver and the pin, where an sg13g2_buf_2 drives
the pin's 117.7 fF (76 fF of lane wire and two sg13g2_buf_16 inputs) and
added up to 0.29 ns a step. In top-26 the pins began at 1.218 to 1.654 ns
and ended at 1.887 to 1.947 ns after 13 cells, each pin overtaking the
latest in turn. Top-27 puts the buffers ahead of the driver, where one adds
about 0.1 ns: the pins ended at 1.587 to 1.651 ns after 9 cells, and the
branch balance then needed 4 cells where top-26's had needed 10.

Top-27's ECO
------------

The first round (5_eco, 929 s) balanced the lanes' clock pins with 9 cells
ahead of the drivers (1.218 to 1.654 ns, as in top-26, to 1.587 to
1.651 ns); put 128 buffers at the lanes' scan outputs; balanced the spine's
branches with 4 cells (4.214 and 4.221 ns to 4.551 and 4.560 ns, flow's
late arrival), against the lanes' 4.619 ns; the strip's branches, at 4.823
and 4.814 ns, were already later and kept their delay; read the port
registers -0.369 to +0.340 ns from the mean of all registers (4.360 ns), so
trimmed none; put delay cells on 72 of 384 paths from lane outputs; repair
added 30 buffers on 9 nets and 3 hold buffers; 279 cells changed, 246 nets
rerouted, 0 violations after one antenna round, setup +0.517 ns and hold
+0.061 ns on its own extraction. The second round (5_eco2, 474 s) read hold
at +0.038 ns, added 2 hold buffers and ended at setup +0.302 ns and hold
+0.066 ns.

Sign-off and own checks of top-27
---------------------------------

The recorded sign-off of top-27 (``signoff run --record``, 10 cores)
passed 29 checks, DRC, LVS and slack among them (setup +0.302 ns slow,
``hwdata[3]``; hold +0.066 ns fast, ``hready``; port-register skew 0.371 ns
from a mean of 4.382 ns, 0 of 426 over), and failed electrical: the
inverted output (Q_N) of ``cfg_tolerance[0]`` drives 612.3 fF against
600 fF at the slow corner in five modes. The ECO's own extraction read it
too, after the first round, before the second and after it; repair_design
reported the net repaired and changed nothing. In top-26 the same output
passed. Every own check passed on the lane-15 and top-27 finals
(runs/production_test.rst).

The next round (flow/sdd_top/eco2.tcl) puts a buffer by every driver that
repair_design leaves over its limit, and fails if its own extraction still
reads a slew or load miss.

Top-28
------

Top-28 reran only the ECO's second round (commit 4951420) on top-27's first
round. After repair_design, the round buffers every driver that is still
over its load limit on the re-extracted wires, and it fails if its own
extraction reads a slew or load miss at its end. It put an sg13g2_buf_8 by
``cfg_tolerance[0]`` for the 4 loads of its inverted output, with 2 hold
buffers, in 542 s, and ended at setup +0.210 ns and hold +0.066 ns with no
slew or load miss.

Its recorded sign-off (10 cores) gives SIGNOFF PASS, 30 checks: setup
+0.210 ns (slow, ``hwdata[3]`` to ``shadow_frame_bands[1]``), hold
+0.067 ns (fast, ``hready`` to ``access_index[1]``), port-register skew
0.371 ns from a mean of 4.382 ns (0 of 426 over), worst load 283.2 fF
against 300 fF, all 46 electrical items, DRC, LVS, antennas, routing,
power 128.44 mW (estimate) and static drop 0.672%. Its recorded figures are
in runs/signoff.csv. Every own check passes on the lane-15 and top-28
finals, run as the steps of scripts/signoff_all.sh part own in three
streams side by side: layout targets with the parasitics joined (lanes'
latest flop 4.793 ns slow and 2.119 ns fast, skew 0.368 ns; hold buffers
0.81% of the top's cell area), flat timing with one merged SPEF in five
modes (setup +0.053 ns, hold +0.045 ns), the lanes' scan inputs, scan
(32 chains, 2,166 cycles, 1,328 s), March C- from AHB-Lite and the TAP
(5,127 cycles, 20 of 20 macros) with the planted fault found in lane 2's
model1 alone, the TAP and the four-state reset.

Top-28 has had no run under the release bars and no rebuild from an empty
build folder.
