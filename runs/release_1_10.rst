Release 1.10 run
================

Release 1.10 (commit d50ba31) lays out the design again after these
changes:

- Registration: a singular pass moves the shift along the gradients' one
  direction, by ``64 (U, V) / (A + C)``, in place of the one-axis solve of
  release 1.9 (commit 3ee84db, specification Registration arithmetic,
  design review S5). Clean parts displaced on a ridge at 45 degrees or
  turned off the rows, on a ramp or alone, then register. The first pass's
  increment stays dropped.
- The testbench adds the displaced parts ``shift_e``, ``shift_g`` and
  ``shift_h`` (commit 34de67e), which fail on the release 1.9 RTL with 8, 8
  and 60 region records, a raised height in the frame run's last row and a
  ``low_relief`` run, which catch two mutants that the singular solve's
  first draw left (commit 25ca82c).
- The lane's ECO splits a tie net that is still extracted in pieces after
  its route again, one tie cell for each load cell, and routes again, up to
  twice (commit 3f6193b, design review P63).
- The top's lane clock trunk is split at the port into a north and a south
  net, each with its own root (commit f72a498, design review P64).
- The top's tree stage holds its branch-balance target (commit d50ba31,
  design review P65), after the first start below.

Before the run
--------------

The singular solve was judged on the reference model and on release 1.9's
layout before the run:

.. list-table::
   :header-rows: 1

   * - Measure
     - One-axis solve (release 1.9)
     - Singular solve (released)
   * - Parts ``shift_a`` to ``shift_d``, offset and tilt parts (reference
       model and bench)
     - no region
     - no region
   * - Parts ``shift_e``, ``shift_g``, ``shift_h`` (reference model)
     - 8, 8 and 60 region records (9,189, 9,189 and 1,647 defect heights)
     - no region
   * - 14 textured parts, half with a tilt of up to 5 LSB per pixel, an
       offset and a displacement up to 0.9 pixel, TOLERANCE 10 (reference
       model, seeds 1 to 14)
     - 19 defect heights in 4 parts
     - 12 defect heights in 1 part
   * - Workload case, heights more than 1.5 pixels outside every pit or
       bump (reference model)
     - 75
     - 75
   * - Capture range, workload texture, worst residual at 0.5, 1, 2 and 3
       pixels
     - 1, 2, 3 and 5 LSB
     - 1, 1, 2 and 3 LSB
   * - Registration case, clamp lane (3 to 6 pixels on a cubic surface)
     - 21 of 28 tiles leave defects (1,323 heights)
     - 28 of 28 tiles leave defects (1,761 heights)
   * - Slack on release 1.9's lane layout (lane-39) of the registers that
       the change touches, slow corner
     - det +0.514 ns, numerator +0.326 ns, normaliser +1.603 ns
     - the selection sits after the normaliser, off the subtractor's path

The clamp lane's tiles are displaced further than the capture range holds
(specification, Capture range), and in every one the third pass, net of
planes fitted at the previous shift, throws y back; under the one-axis
rule ten of those passes happened to be singular and kept the second
pass's shift. The engine unit bench matches the RTL to the model on 21
runs, with a longest turnaround of 20 cycles and a longest tile of 407.

The first start
---------------

The first start, a ``make signoff`` with the same arguments in a fresh
clone of commit 29c219b from 18:37 UTC, built lane-41 and top-55. Lane-41
gave SIGNOFF PASS in the recorded run (29 passed) and under the release
bars (30 passed): the ECO found no net in pieces, setup +0.436 ns, hold
+0.049 ns, 53.2% of its rows, 30.01 mW. Top-55 gave SIGNOFF PASS in the
recorded run (30 passed, setup +0.095 ns, hold +0.051 ns), but the layout
targets check read the lanes' flops 7.111 ns after clk at the slow corner
(flat) against 5.1 ns, with a skew of 0.925 ns against 0.8 ns, and the top's
own flops 6.232 to 7.017 ns.

The tree stage's branch balance had taken the latest branch afresh as its
target in every round, so each buffer that overshot raised the target for
the others, and the five branches climbed together for all 60 rounds from
4.63 to 6.63 ns (129 delay cells and buffers, against 47 in top-53; design
review P65). Commit d50ba31 holds the target at the latest branch before any
edit. Trial top-57 ran the tree stage alone on a copy of top-55's placement
with lane-41's views: 9 rounds, 33 cells, target 4.638 ns, lane pins 1.14
to 1.21 ns. The first start was stopped at 21:01, in the top's run under
the release bars and the scan check, to leave the machine to the release
run, which starts again from an empty build folder. Its figures are in the
run table.

The run
-------

One ``make signoff SIGNOFF_ARGS=--release NUM_THREADS=4 ROUTE_THREADS=8
SIGNOFF_JOBS=6`` in a fresh clone of commit d50ba31 with an empty build
folder, from 20:24 to 23:22 UTC. The checkout was not changed while it ran,
apart from runs/signoff.csv, which the recorded runs write. The first start
shared the machine until 21:01, trial top-57 for two minutes, and CI
(.ci/run at d50ba31, at low priority) from 22:16 to about 22:40.

Stage times: lane-42 synthesis 33 s, placement 94 s, tree 46 s, global
route 115 s, routing 1,187 s, ECO 384 s (no net in pieces, no split),
strict antenna stage 572 s, clean after 0 rounds; top-56 placement 141 s,
tree 155 s (9 rounds of branch balance, 35 cells, target 4.612 ns), clock
75 s, global route 79 s, routing 980 s, ECO 376 s and 375 s.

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
     - SIGNOFF PASS: 30 passed (record among them)
   * - top, recorded
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, faults,
       record
   * - top, release bars
     - SIGNOFF PASS: 31 passed (record and levels among them)

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane-42
     - Top-56
   * - Outline
     - 2,551.20 x 808.92 um, 2,063,717 um2 (limit 2,080,000)
     - 3,250.56 x 3,404.94 um, 11,067,962 um2 (limit 11,160,000)
   * - Cells after synthesis
     - 43,175
     - 20,129
   * - Cells placed and routed (sign-off's count)
     - 55,900
     - 34,332
   * - Setup, worst (slow)
     - +0.235 ns
     - +0.200 ns
   * - Hold, worst (fast)
     - +0.054 ns
     - +0.051 ns
   * - Port-register skew, slow
     - 0.335 ns in func (limit 0.5 ns), 0.465 ns in shift (limit 1.2 ns)
     - 0.344 ns in func (limit 0.5 ns), 0.357 ns in shift (limit 1.2 ns)
   * - Worst load or slew, slow
     - slew 0.507 ns against 0.595 ns (``u_range_sram`` A_BIST_REN)
     - load 258.7 fF against 300 fF, slew 1.718 ns against 2.507 ns
   * - Partial parasitics
     - 0 of 55,647 loaded nets
     - 0 of 32,895 loaded nets
   * - Power (typical corner, estimate)
     - 30.02 mW, full-rate workload
     - 131.47 mW, BIST workload with each lane at its full-rate figure
   * - Static drop
     - 0.101% (VSS), 0.065% (VDD)
     - 0.682% (VDD), 0.650% (VSS)
   * - Utilization of the rows, spares counted
     - 53.3% of 1,511,186 um2 of rows (52% within 3 points)
     -
   * - Lane flops' latest arrival and skew, flat, slow
     -
     - 5.073 ns (limit 5.1 ns); skew 0.820 ns over 18,556 flops (limit
       0.8 ns): FAILS; the 20 SRAM clock pins 4.718 to 5.024 ns
   * - Lane flops' latest arrival and skew, flat, fast
     -
     - 2.244 ns and 0.394 ns
   * - Coverage, lines and branches
     - 98.90% and 97.96%
     - 99.20% and 98.58%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - Bench: longest tile, record latency, input stall, line period
     - 405 to 407 cycles; 8,192 to 8,192 cycles; 0; 1,150 cycles
     - 405 to 407 cycles; 8,192 to 8,192 cycles; 0; 1,150 cycles

Each lane's flops spread over 0.777 ns at the slow corner, the same in all
four (4.253 to 5.030 ns in ``u_lane0``), from the plane-update gain operands
earliest to the ring writer's queue addresses latest. The lanes' clock pins
came at 1.149 to 1.192 ns after the second ECO round, and their 0.043 ns
adds to the lane's own spread: 0.820 ns flat. Lane-39's own spread was
about 0.70 ns (0.723 ns flat in top-53).

Own checks
----------

All ran on the lane-42 and top-56 finals, beside the top's sign-off runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Layout targets (scripts/check_targets.tcl)
     - FAIL on the lane flops' skew, 0.820 ns at the slow corner against
       0.8 ns. The rest pass: lane flops' insertion delay 5.073 ns; lane
       utilization 53.3%; joined parasitics with 0 partly annotated
       drivers; spare groups 46 and 42, largest distances 212.7 and
       206.7 um; channels 29.82 um; chains of 747 to 752 flops; hold buffers
       2.13% and 0.59%
   * - Flat timing (scripts/flat_timing.tcl)
     - pass: every mode meets setup and hold at both corners (func
       +0.167 ns slow, hold +0.051 ns fast)
   * - The lanes' scan inputs
     - pass
   * - Scan shift and five captures (scripts/check_scan.sh)
     - pass in 2,813 s; 5,653 cycles shifted, chains of 747 to 752 flops;
       125 of 267 clock gates seen open and closed, 0 only open, 142 only
       closed
   * - March C- from AHB-Lite and the TAP (scripts/check_bist.sh)
     - pass in 345 s, BIST_CYCLES 5,127 from both, all 20 macros pass
   * - TAP (scripts/check_tap.sh)
     - pass in 120 s
   * - Four-state reset (scripts/check_x.sh)
     - pass in 86 s: 638 cycles, none with an unknown control output
   * - Planted fault
     - pass: the check fails on the planted fault and names lane 2 model1
       alone
   * - Strict antenna check on the top's GDS (scripts/check_antenna.sh)
     - pass in 1,094 s: 0 markers
   * - Abstract antenna check
     - pass on the abstract as delivered (7 of 7 stubs inside their
       limits); its self-test without diffusion areas FAILS: 6 of 7 stubs
       over, the ``clk`` stub at 175 against 200

The summary of ``make signoff`` read "part own failed: targets abstract_antenna_nodiode", after SIGNOFF PASS for the
lane's and the top's recorded and release runs, and make exited with
make's error status.

Causes and fixes
----------------

The lane flops' flat skew is the only miss of the layout targets (design
review P66). The four lanes are copies of one layout, so each spreads over
the same 0.777 ns at the slow corner, and the top adds the difference of
the lanes' clock pins, 0.043 ns after the second ECO round, whose balance
stops once every pin is within 0.07 ns of the latest. Lane-39's own spread
was about 0.70 ns, and lane-41's tree, from the same inputs as lane-42's up
to global routing, gave a sign-off clock skew of 0.948 ns against 0.869 ns,
so the lane's spread moves from run to run by about 0.1 ns. Two fixes are
open and neither was built or measured here: a bound on the lane's own flop
spread in its tree stage, with the earliest leaf nets delayed by a buffer,
and a finer balance of the lanes' pins in the top's ECO, which alone could
take back at most the 0.043 ns.

The abstract antenna check's self-test removes the diffusion areas from a
copy of ``sdd_top.lef`` and wants all seven 4 mm stubs over Ant.b's 200, to
show that a pass rests on the abstract's figures. With the split lane trunk
the ``clk`` pin drives two root buffers, whose gate area holds its stub at a
ratio of 175 (403 in top-53), so the self-test failed on six of seven.
The design is not at fault; a longer stub in the self-test, or a bound that
allows for the pin's own gate area, is open.

The strict antenna check on the top's GDS gives 0 markers, where top-53
gave 8 at one input (design review P62, which stays open since the route's
antenna rounds still repair with no margin).

No ECO script or patch falls out of use with this layout: every ECO stage
of both levels runs in it.
