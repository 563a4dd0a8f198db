Release 1.11 run
================

Release 1.11 (commit 23b3f03) lays out the design again after these
changes:

- Registration: a pass whose system is nearly of rank one,
  ``det < 4 floor((a + c) / 8)^2``, is singular whatever the size of det,
  and a sample whose rows would leave the frame reads the two rows inside
  it with the edge row's weight, takes half the inner vertical difference
  as its gradient and stays out of the shift's sums (commits d232d87 and
  cc5c1ab, specification Registration arithmetic, design review S5). The
  square of the trace is formed in the solver's third multiplier, which the
  solve leaves free.
- The testbench adds the displaced ridge runs ``ridge_p`` to
  ``ridge_y_256`` (commit 9c5194f), and the small case's height 453 LSB
  deep moves to row 11 so that a fault in the U multiplier's double digit
  still changes its records (commit 94b26af).
- The lane's tree stage estimates clock wires by Metal4's extracted values
  and bounds the flops' clock spread on global routes at 0.5 ns (commit
  23b3f03, design review P66).
- The abstract antenna check's self-test uses 8 mm stubs (commit ab83bc0,
  design review P67).

Before the run
--------------

The registration change was judged on the reference model and the bench.
The ridge parts are those of the testbench (tb/README.rst, displaced ridge
parts). "Clean tiles" are the tiles that must hold no defect height.

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.10 arithmetic
     - Release 1.11 arithmetic
   * - ``ridge_p``, ``ridge_q``, ``ridge_r``, ``ridge_s``, ``ridge_w``:
       defect heights, of them in clean tiles (reference model)
     - 1,546 (1,334); 3,709 (3,016); 9,230 (6,219); 1,799 (1,073);
       351 (48)
     - 120 (0); 643 (0); 579 (0); 405 (0); 565 (0)
   * - ``ridge_y`` at DET_THRESHOLD 64 and 256 (reference model)
     - 60 (60), in the last band and last tile column
     - 6 (0)
   * - The seven ridge runs on the RTL (bench)
     - all fail; with records written from the release 1.10 model they
       fail on the clean-tile check alone (34, 20, 1, 39, 12, 14 and 14
       records)
     - all pass
   * - Parts ``shift_a`` to ``shift_e``, ``shift_g``, ``shift_h``, offset
       and tilt parts (reference model and bench)
     - no region
     - no region
   * - 176 ridge parts, 11 angles (k = -3 to 3), 8 displacements up to 1.34
       pixels, with and without a ramp of 50 LSB per pixel, DET_THRESHOLD
       1, 16, 64 and 256 (reference model)
     - not run
     - 13 parts leave heights in clean tiles (1 to 176, the same at every
       threshold); 6 of them in bands 1 to 3 away from the first and last
       tile columns (see Open)
   * - Workload case: tiles ending more than 2 pixels from their
       displacement; flagged heights more than 1.5 pixels outside every pit
       or bump (reference model)
     - 24 of 360; 75 of 341
     - 23 of 360; 87 of 360
   * - Capture range (specification): tiles within 1/8 pixel on 60-pixel
       waves up to 2 pixels; workload texture's worst residual at 0.5, 1, 2
       and 3 pixels
     - 29 or more; 1, 1, 2 and 3 LSB
     - 21 or more; 1, 1, 2 and 3 LSB
   * - Mutants caught, all and control (sign-off's draws, function runs)
     - top 27 of 30 and 18 of 20, lane 28 of 30 and 19 of 20
     - the same survivors at both levels, once the small case's height
       moved (before it, the lane's draw left the U multiplier's double
       digit as a fourth survivor)

The workload's extra flagged heights lie in tiles of the frame's first and
last band whose range reads past the frame (24 against 6). The texture goes
on past the model there, so those tiles are free under the rule of the
ridge runs, and with the edge rows alone the count was 141, with the
singular test alone 70.

The trace's square first had its own 18-bit squarer in the reciprocal. It
was the lane's worst path at placement (+0.235 ns) and took about 1% of the
rows, so it moved into the solver's third multiplier, which idles while the
solve runs: placement then closed at +0.327 ns and 50.5% of the rows. The
engine unit bench matches the RTL to the model on its 21 runs with both
forms.

The lane's tree stage was tried on the tree stage alone:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and tree stage
     - Flops' clock arrivals on global routes, slow corner
   * - lane-43
     - release 1.10 RTL, spread bound, through detailed routing
     - 0.848 ns before the rounds, 0.412 ns routed after 5 rounds (50 clock
       buffers); latest flop unchanged
   * - lane-44
     - commit d232d87 (own squarer), platform clock wire estimate, spread
       bound
     - 0.930 ns before the rounds, latest 4.115 ns; met the bound within
       its rounds (the round-by-round log was overwritten)
   * - lane-45
     - current RTL, platform clock wire estimate, spread bound
     - 1.153 ns before, 0.497 ns after 7 rounds, latest 4.213 ns
   * - lane-46
     - current RTL, Metal4 clock wire values, no bound
     - 0.860 ns, latest 3.915 ns
   * - lane-47
     - current RTL, Metal4 clock wire values, spread bound (released)
     - 0.856 ns before, 0.499 ns after 4 rounds, latest 3.910 ns

Lane-47 and the released lane-48 come from the same inputs up to the tree
stage and give the same rounds.

The run
-------

One ``make signoff SIGNOFF_ARGS=--release NUM_THREADS=4 ROUTE_THREADS=8
SIGNOFF_JOBS=6`` in a fresh clone of commit 23b3f03 with an empty build
folder, from 08:46 to 12:28 UTC. The checkout was not changed while it
ran, apart from runs/signoff.csv, which the recorded runs write. CI (.ci/run
at 23b3f03, fresh clone, empty HOME, at low priority) shared the machine
from 08:46 to 09:08 and passed.

Stage times: lane-48 synthesis 39 s, placement 130 s, tree 293 s (4 rounds
of the spread bound, 18 clock nets delayed), global route 133 s, routing
1,142 s, ECO 470 s (no net in pieces), strict antenna stage 688 s, clean
after 0 rounds; top-58 placement 148 s, tree 187 s (branch balance with 38
cells, target 4.608 ns), clock 104 s, global route 91 s, routing 1,618 s,
ECO 592 s and 250 s.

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
     - Lane-48
     - Top-58
   * - Outline
     - 2,551.20 x 812.70 um, 2,073,360 um2 (limit 2,080,000)
     - 3,250.56 x 3,420.06 um, 11,117,110 um2 (limit 11,160,000)
   * - Cells after synthesis
     - 43,539
     - 20,129
   * - Cells placed and routed (sign-off's count)
     - 56,900
     - 34,440
   * - Setup, worst (slow)
     - +0.079 ns (``u_solver.step[0]`` to ``u_engine.solver_y0[3]``)
     - +0.201 ns
   * - Hold, worst (fast)
     - +0.053 ns
     - +0.054 ns
   * - Port-register skew, slow
     - 0.312 ns in func (limit 0.5 ns), 0.440 ns in shift (limit 1.2 ns)
     - 0.330 ns in func (limit 0.5 ns), 0.338 ns in shift (limit 1.2 ns)
   * - Sign-off clock skew, slow
     - 0.608 ns (0.869 ns in lane-42)
     - 0.778 ns
   * - Worst load or slew, slow
     - slew 0.548 ns against 0.595 ns (``u_range_sram`` A_BIST_ADDR[1])
     - load 255.4 fF against 300 fF, slew 1.998 ns against 2.507 ns
   * - Power (typical corner, estimate)
     - 29.94 mW, full-rate workload
     - 131.16 mW, BIST workload with each lane at its full-rate figure
   * - Static drop
     - 0.082% (VDD), 0.059% (VSS)
     - 0.691% (VDD), 0.627% (VSS)
   * - Utilization of the rows, spares counted
     - 53.4% of 1,520,812 um2 of rows (52% within 3 points)
     -
   * - Lane flops' latest arrival and skew, flat, slow
     -
     - 4.936 ns (limit 5.1 ns); skew 0.579 ns over 18,656 flops (limit
       0.8 ns); lane clock pins 1.157 to 1.219 ns; the 20 SRAM clock pins
       4.301 to 4.562 ns
   * - Lane flops' latest arrival and skew, flat, fast
     -
     - 2.159 ns and 0.253 ns
   * - Coverage, lines and branches
     - 98.90% and 98.02%
     - 99.20% and 98.60%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 18 of 20
   * - Bench: longest tile, record latency, input stall, line period
     - 405 to 407 cycles; 8,192 to 8,192 cycles; 0; 1,150 cycles
     - 405 to 407 cycles; 8,192 to 8,192 cycles; 0; 1,150 cycles

With Metal4's values for clock wires, the lane's tree carries fewer delay
buffers on its ungated branches, so its latest flop comes earlier: 3.877 ns
from the lane's clock port at the slow corner on the routed lane's
extraction, against a spread of 0.517 ns over its 4,664 flops (measured on
the lane alone, outside the run's checks). Flat, the lanes' flops lie at
4.358 to 4.936 ns, and the lanes' clock pins add 0.062 ns. The insertion
delay has 164 ps of margin where release 1.10 had 27 ps.

The lane's setup margin fell from +0.235 to +0.079 ns. Its worst path runs
from the solver's step register to a multiplier operand register
(``solver_y0``). The path was not analysed further in this release.

Own checks
----------

All ran on the lane-48 and top-58 finals, beside the top's sign-off runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Layout targets (scripts/check_targets.tcl)
     - pass: lane flops' insertion delay 4.936 ns and skew 0.579 ns (slow),
       2.159 and 0.253 ns (fast); lane utilization 53.4%; joined parasitics
       with 0 partly annotated drivers; spare groups 42 and 44, largest
       distances 218.0 and 297.7 um; channels 29.82 um; chains of 751 to 756
       flops; hold buffers 1.40% and 0.61%
   * - Flat timing (scripts/flat_timing.tcl)
     - pass: every mode meets setup and hold at both corners (func
       +0.079 ns slow, hold +0.054 ns fast)
   * - The lanes' scan inputs
     - pass
   * - Scan shift and five captures (scripts/check_scan.sh)
     - pass in 3,294 s; 5,681 cycles shifted, chains of 751 to 756 flops;
       126 of 267 clock gates seen open and closed, 0 only open, 141 only
       closed
   * - March C- from AHB-Lite and the TAP (scripts/check_bist.sh)
     - pass in 417 s, BIST_CYCLES 5,127 from both, all 20 macros pass
   * - TAP (scripts/check_tap.sh)
     - pass in 173 s
   * - Four-state reset (scripts/check_x.sh)
     - pass in 119 s: 638 cycles, none with an unknown control output
   * - Planted fault
     - pass: the check fails on the planted fault and names lane 2 model1
       alone
   * - Strict antenna check on the top's GDS (scripts/check_antenna.sh)
     - FAIL in 1,587 s: 12 markers, the two gate areas of one input of the
       scan flop ``mdl_data[89]`` in the ingress strip (x 143 um, y 1,434
       um), cumulative ratio 200.03 against 200 on Metal2 and reported
       again on each layer up to TopMetal2
   * - Abstract antenna check
     - pass on the abstract as delivered (7 of 7 stubs inside their
       limits); its self-test without diffusion areas passes too: 7 of 7
       8 mm stubs over, ``clk`` at 350

The summary of ``make signoff`` read "part own failed: antenna", after
SIGNOFF PASS for the lane's and the top's recorded and release runs, and
make exited with make's error status.

Causes and fixes
----------------

The lane flops' skew, the miss of release 1.10, passes at 0.579 ns. The
lane's tree now meets its 0.5 ns bound on global routes and spreads over
0.517 ns once routed, and the lanes' clock pins add 0.062 ns. The
abstract antenna check's self-test passes with its 8 mm stubs.

The strict antenna check's markers are design review P62 again: the
detailed-route and ECO antenna rounds repair only what the flow's own
checker marks, with no margin, and that checker credits the driver's
diffusion once any layer joins it to the gate, so a ratio that the strict
deck reads at 200.03 passes there. Top-51 (199.90 in the flow's reading),
top-53 (8 markers) and now top-58 show the same cause; top-52 and top-56
had none. The candidate fix, a ratio margin in those rounds as global
routing has, was not built in this release; it changes the routed top, so
it needs a release run of its own. The item stands in signoff/pending.

No ECO script or patch falls out of use with this layout: every ECO stage
of both levels runs in it.

What went unchecked
-------------------

- The ridge parts at other angles and displacements than the bench's seven
  were run on the reference model only (Before the run), and some leave
  heights in tiles that must be clean (README, Open).
- The workload figures and the 176-part sweep were measured with scripts
  outside the repository, on the reference model.
- The lane's own flop spread on the routed lane (0.517 ns) was read outside
  the run's checks; the layout targets check reads only the flat figures.
