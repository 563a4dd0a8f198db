Release 1.9 run
===============

Release 1.9 lays out the design again after three changes:

- Registration: a pass whose A is below C / 65536 solves y alone (and the
  mirror for x), and shift increments are rounded to nearest (commit
  a8e0588, specification Registration arithmetic, design review S5). Parts
  displaced on a ramp with a ridge across it, or on a ridge alone, then
  register. The first pass's increment stays dropped.
- The lane's outline may be 815 um tall (2,080,000 um2), so its rows are
  sized at 52% again: 157 rows, 2,551.20 x 808.92 um (commit 040d320). The
  top follows with four such lanes.
- The testbench adds the displaced parts ``shift_a`` to ``shift_d`` and the
  rippled ramp with a tilt (``ramp_tilt_part``), and the frame run's flat
  model is one height (commits d53d9ec and c8eb4ef).

Before the run
--------------

A first pass that moves the shift, with U and V taken net of the error's
plane from six products of the pass's moments, was built (an 18-bit form
in commits 9b63e9e and 040d320, a 16-bit form in the working tree only) and
measured before any full layout:

.. list-table::
   :header-rows: 1

   * - Measure
     - First pass moving (trial)
     - First pass dropped, one-axis solve (released)
   * - Cells of the accumulators and solver after synthesis (our Yosys
       read with the slow Liberty)
     - +52,000 um2 (16-bit operands), +75,000 um2 (18-bit operands, run
       lane-36)
     - +3,900 um2 (solver alone); the lane reads 667,558 um2 against
       666,514 um2 at release 1.8
   * - Lane placement (run)
     - -4.701 ns, from the plane products to the solver's vector register,
       59.3% of 158 rows (lane-36)
     - +0.293 ns, 50.0% of 157 rows (lane-38)
   * - Displaced parts ``shift_a`` to ``shift_d``, offset and tilt parts
       (reference model)
     - no defect height
     - no defect height
   * - 16 textured parts with a tilt up to 5 LSB per pixel, an offset and a
       displacement up to 1 pixel, TOLERANCE 10 (reference model)
     - 71 false heights in one part
     - 9 false heights in one part

After a first pass that moves, the second pass is net of a gradient plane
fitted at another shift, and on near-planar texture that pass can throw the
shift by pixels. The one-axis solve alone registers the displaced parts and
adds no turnaround cycle. Trial lane-37 laid out the release 1.8 netlist in
the 815 um outline through routing (+0.148 ns, 53.2%, tree-stage latency
3.25 to 4.08 ns against 3.25 to 4.09 ns in lane-35), and trial lane-38 the
released netlist through global routing (+0.154 ns, 53.3%).

The run
-------

One ``make signoff SIGNOFF_ARGS=--release NUM_THREADS=4 ROUTE_THREADS=8
SIGNOFF_JOBS=6`` in a fresh clone of commit c8eb4ef with an empty build
folder, from 12:43 to 16:10 UTC. The checkout was not changed while it
ran.

Stage times: lane-39 synthesis 46 s, placement 117 s, tree 82 s, global
route 130 s, routing 1,035 s, ECO 408 s (the tie net ``spare_12_low``
split, 20 of 25 loads on ``spare_12_tie_0_split``), strict antenna stage
clean after 0 rounds; top-53 placement 143 s, tree 222 s, clock 111 s,
global route 84 s, routing 1,393 s.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - lane, recorded
     - SIGNOFF FAIL: 28 passed; failed: parasitics (``spare_12_tie_0_split_net``
       has partial parasitics at every corner); not applicable: frozen,
       rebuilt, levels, faults, record
   * - lane, release bars
     - SIGNOFF FAIL: 29 passed (record among them); failed: parasitics
   * - top, recorded
     - SIGNOFF FAIL: 29 passed; failed: levels (the lane's release run
       fails); not applicable: frozen, rebuilt, record
   * - top, release bars
     - SIGNOFF FAIL: 30 passed (record among them); failed: levels

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane-39
     - Top-53
   * - Outline
     - 2,551.20 x 808.92 um, 2,063,717 um2 (limit 2,080,000)
     - 3,250.56 x 3,404.94 um, 11,067,962 um2 (limit 11,160,000)
   * - Cells after synthesis
     - 42,878
     - 20,129
   * - Cells placed and routed (sign-off's count)
     - 55,875
     - 34,411
   * - Setup, worst (slow)
     - +0.269 ns
     - +0.248 ns
   * - Hold, worst (fast)
     - +0.054 ns
     - +0.050 ns
   * - Recovery from ``trst_n`` to ``tdo_en``, shift, slow
     -
     - +2.734 ns
   * - Port-register skew, slow
     - 0.324 ns in func (limit 0.5 ns), 0.420 ns in shift (limit 1.2 ns)
     - 0.341 ns in func (limit 0.5 ns), 0.420 ns in shift (limit 1.2 ns)
   * - Worst load or slew, slow
     - slew 0.538 ns against 0.595 ns (``u_model_sram1`` A_DIN[21])
     - load 261.6 fF against 300 fF, slew 2.073 ns against 2.507 ns
   * - Partial parasitics
     - 1 of 55,628 loaded nets (``spare_12_tie_0_split_net``)
     - 0 of 32,919 loaded nets
   * - Power (typical corner, estimate)
     - 30.05 mW, full-rate workload
     - 131.60 mW, BIST workload with each lane at its full-rate figure
   * - Static drop
     - 0.078% (VSS), 0.064% (VDD)
     - 0.673% (VDD), 0.664% (VSS)
   * - Utilization of the rows, spares counted
     - 53.3% of 1,511,186 um2 of rows (52% within 3 points)
     -
   * - Lane flops' latest arrival and skew, flat, slow
     -
     - 5.210 ns (limit 5.1 ns): FAILS; skew 0.723 ns over 18,564 flops
       (limit 0.8 ns); the 20 SRAM clock pins 4.884 to 5.272 ns
   * - Lane flops' latest arrival and skew, flat, fast
     -
     - 2.271 ns and 0.326 ns
   * - Hold-buffer share
     - 2.34% of cell area
     - 0.74% of cell area
   * - Coverage, lines and branches
     - 98.90% and 98.00%
     - 99.20% and 98.59%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 26 of 30, 18 of 20
   * - Bench: longest tile, record latency, input stall, line period
     - 405 to 407 cycles; 8,192 to 8,192 cycles; 0; 1,150 cycles
     - 405 to 407 cycles; 8,192 to 8,192 cycles; 0; 1,150 cycles

The lane reads 53.3% after its ECO where lane-35 read 57.3% on 145 rows.
Top-53's lane pins came at 1.33 to 1.39 ns after the ECO, where top-52's
came at 1.16 to 1.22 ns.

Own checks
----------

All ran on the lane-39 and top-53 finals, beside the top's sign-off runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Layout targets (scripts/check_targets.tcl)
     - FAIL on the lane flops' insertion delay (5.210 ns at the slow corner)
       and on the joined parasitics (4 partly annotated drivers at both
       corners, the lane's split tie net in each lane). The rest pass: lane
       utilization 53.3%; spare groups 45 and 45, largest distances 216.4
       and 206.5 um; channels 29.82 um; chains of 751 to 756 flops; hold
       buffers 2.34% and 0.74%; lane flops' skew 0.723 ns
   * - Flat timing (scripts/flat_timing.tcl)
     - FAIL on the 4 partly annotated drivers; every mode meets setup and
       hold at both corners (func +0.269 ns slow, hold +0.050 ns fast)
   * - The lanes' scan inputs
     - pass
   * - Scan shift and five captures (scripts/check_scan.sh)
     - pass in 3,205 s; 5,681 cycles shifted, chains of 751 to 756 flops;
       123 of 267 clock gates seen open and closed, 1 only open, 143 only
       closed
   * - March C- from AHB-Lite and the TAP (scripts/check_bist.sh)
     - pass in 400 s, BIST_CYCLES 5,127 from both, all 20 macros pass
   * - TAP (scripts/check_tap.sh)
     - pass in 150 s
   * - Four-state reset (scripts/check_x.sh)
     - pass in 106 s: 638 cycles, none with an unknown control output
   * - Planted fault
     - pass: the check fails on the planted fault and names lane 2 model1
       alone, in all 3 reports
   * - Strict antenna check on the top's GDS (scripts/check_antenna.sh)
     - FAIL in 1,369 s: 8 markers (Ant.b on Metal4 to TopMetal2), the two
       gates of the scan-data input of
       ``u_labeler.u_run_list.g_slot[69].label_q[2]``, on
       ``lane_scan_out_buffer_3_net26112`` (design review P62)
   * - Abstract antenna check
     - pass; without diodes it fails, as it must (7 of 7 nets over)

The summary of ``make signoff`` read "part own failed: targets flat_timing
antenna", after SIGNOFF FAIL for the lane's and the top's recorded and
release runs, and make exited with status 2.

Causes and fixes
----------------

The lane's ECO split ``spare_12_low`` as P51 and P60 planned, and the
router then joined the new net through a pin shape in the same way (design
review P63). The ECO now extracts its routed database again in a session of
its own and splits every tie net still in pieces, one tie cell for each load
cell, and routes it again (commit 3f6193b). On a copy of lane-39's build
(trial lane-40) the check found ``spare_12_tie_0_split_net``, split it over
8 tie cells and found no net in pieces after the second route; sign-off's
parasitics, grid, IR, routing, placement, DRC, LVS, electrical and slack
checks pass on it, with setup +0.269 ns and hold +0.054 ns. The ECO stage
took 780 s against 408 s.

With lanes of 808.92 um the top is 181 um taller, and its one lane trunk,
down the whole strip from the port at mid-height, put lane 3's tap 1.7 mm
from its root (design review P64). The tree stage balanced the lanes' pins
to lane 3 at 1.25 to 1.29 ns, the ECO read them at 1.33 to 1.39 ns, and the
latest lane flop came at 5.210 ns. The trunk is now split at the port into
a north and a south net, each with its own root (commit f72a498). Trial
top-54, from top-53's placement with lane-39's views: tree-stage estimate of
the lane pins 1.21 to 1.27 ns (1.37 to 1.44 ns in top-53), pins after the
ECO 1.22 to 1.29 ns, latest lane flop 5.086 ns and skew 0.732 ns at the slow
corner, 2.217 and 0.354 ns at the fast corner. The margin of 14 ps is thin.

Neither fix has been through a release run.
