Run history by release
======================

Each release of Taiko-SDD is a ``make signoff`` from an empty build folder,
which rebuilds the lane and the top as runs of their own. We keep here, by
release, the figures of earlier runs, how the rebuilds repeated and how the
scan check grew. Every run named here has its row in the run table, and a
run that decided something has its own record.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Lane run
     - Top run
   * - 1.0
     - 7adc7e4, continued to ab82d57 (design inputs of 2d91254)
     - lane-15
     - top-20 to top-23
   * - 1.1
     - 723fbab
     - lane-16
     - top-26
   * - 1.2
     - 35aa4c4
     - lane-17
     - top-29
   * - 1.3
     - 3da507c
     - lane-20
     - top-33
   * - 1.4
     - f5a6bb9
     - lane-21
     - top-35
   * - 1.5
     - 1f59e3b
     - lane-22
     - top-37
   * - 1.6
     - 77915dc
     - lane-28
     - top-44
   * - 1.7
     - 34fac81 (lane stages from the same folder's start at bc7a0c6)
     - lane-33
     - top-51
   * - 1.8
     - c4a603f
     - lane-35
     - top-52
   * - 1.9
     - c8eb4ef
     - lane-39
     - top-53
   * - 1.10
     - d50ba31
     - lane-42
     - top-56

Before release 1.0
------------------

- Lane-12 read 22.77 mW on the BIST of all macros (typical corner,
  estimate).
- Lane-14's sign-off left one SRAM output over its load limit, 65.5 fF
  against 64 fF. The lane's ECO has buffered it since lane-15.

Release 1.0
-----------

- Lane-15 closed at +0.053 ns setup at the slow corner and drew 29.33 mW
  at full rate. Lane-16 and lane-17 repeated it.
- The top did not sign off. Top-23 read -0.097 ns setup and -0.018 ns
  hold, and its port-register skew was 0.533 ns with 31 registers over.
- Top-22 was built in a working folder from the same tree database as the
  later clean rebuilds. Its clock stage's detailed placement mirrored one
  cell fewer than theirs, and it read -0.458 ns at global route against
  their -0.461 ns. We did not find the cause.

Release 1.1
-----------

- In top-25 the flat-timing check read the lane-to-lane scan paths
  1.03 ns short. Commit 723fbab buffered the lanes' scan outputs in the
  top's ECO. Those paths are false in the modes that read them (design
  review P32), and since commit 3da507c the flat check leaves them to
  shift. Sign-off times the lanes by their views and the flat check times
  them flat. Both pass on top-37, and a path that only one of them saw
  would show there.
- The top's tree stage estimates clock wires at the kit's clock
  resistance, so its balance is off by up to 0.8 ns once routed. The ECO
  balances the register branches again on the extracted wires (record Run
  top-25: the top's ECO on the extracted wires). The
  tree stage's port-register trim compares the port registers with their
  own mean, where sign-off uses the mean of all registers, and the ECO
  trims against the latter.
- Top-26 gave SIGNOFF PASS, but the lanes' latest flop came 5.180 ns after
  clk, read flat, over the 5.1 ns limit. Runs top-27 and top-28 fixed
  it. Top-27 failed electrical on ``cfg_tolerance[0]``'s inverted output
  at 612.3 fF against 600 fF, which top-28 buffers.

Release 1.2
-----------

- Repeatability: the release runs 1.1 and 1.2 gave the same databases bit
  for bit, at the lane through its final stage and at the top through
  routing, with ``NUM_THREADS=4`` and ``ROUTE_THREADS=8``. Their GDS files
  were compared only by checksum, which differs.
- Rebuilt on a new machine, lane-18 and top-30 gave the same final
  netlists as lane-17 and top-29.
- The strict antenna check (scripts/check_antenna.sh, the kit's deck with
  a diode counted only from the layer that joins it) found 2 markers on the
  lane-18 GDS and 200 on the top-30 GDS. The flow's checker credits a
  driver's diffusion to a gate as soon as any layer joins them, so
  lane-18's route, which joined an SRAM input's driver only at a higher
  metal, passed the flow and failed only the strict check.
- The fix (commit 82617bb) puts a diode beside each of the 664 lane input
  pins and each of the 445 top gates that lane outputs drive, and the lane
  flow reads the SRAM LEFs with gate areas reduced by the macros' own
  metal. Lane-19, lane-21 and lane-22 pass the strict check with lane-18's
  netlist on changed routes.
- Power, beside the run (typical corner, estimates): lane-15 drew
  22.05 mW on the BIST of all macros, and this was not measured again.
  Top-29 drew 128.34 mW at full rate against 128.44 mW on the BIST
  workload, each lane counted at its full-rate 29.33 mW in both (``signoff
  run --only power`` with the workload set on the command line). The top's
  own logic draws more on the BIST (11.12 mW against 11.02 mW), so the BIST
  run stays the power check's workload, and 128.34 mW is the block's draw
  at full rate.
- Every own check passed on the lane-17 and top-29 finals, as it has in
  every release since.

Release 1.3
-----------

- Lane-19 and top-32 built the antenna fix from an empty build folder at
  commit 82617bb. The strict antenna check found 0 markers.
- Top-32 read the lanes' latest flop at 4.959 ns and their skew at
  0.442 ns, flat at the slow corner.
- Repeatability: the release run gave top-32's databases again bit for
  bit but for the clock stage's, which differed in 11 bytes that were not
  traced. The lane's databases differed from lane-19's only in the library
  names, which were the random file names of the run-time SRAM LEF copies.
  Since commit d59ba16 the copies keep fixed names.

Release 1.4
-----------

- Commit d59ba16 puts a diode beside each of the block's 144 input pins
  that drive a gate and writes the pins' antenna figures into the abstract.
  Commit f5a6bb9 balances the lanes' clock pins again in a second ECO
  round (record Lane clock pins after the top's ECO (top-32)). The top's
  ECO reads its constraints after the extracted wires, balances the lanes'
  clock pins and its register branches to the lanes on them, and then
  balances the lanes' clock pins again on the re-extracted database.
- Top-35: setup +0.317 ns, hold +0.052 ns, port-register skew 0.402 ns,
  128.36 mW on the BIST workload, recovery from ``trst_n`` to ``tdo_en``
  +0.583 ns. The lanes' latest flop came at 4.953 ns and their skew was
  0.388 ns, flat at the slow corner.
- Lane-21's final netlist and DEF equal lane-19's.
- Scan: on the top-35 finals the three random-draw captures opened 18 of
  the 207 clock gates (15 seen open and closed), because a few shared
  control flops open or close whole families of gates. Since commit
  79fcbcb a fourth capture, whose load scripts/scan_open_load.py finds,
  opens the gates. That gave 110 gates seen both ways, 3 only open and 94
  only closed.

Release 1.5
-----------

- The release run used ``NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6``, as
  every release run has (record Release 1.5 run).
- Only the top's ECO changed. It plans the tree of ``trst_n`` (design
  review P35): four repeaters over the 2.7 mm from the south pin to the
  TAP, a root, two middle buffers and 16 leaf buffers. Recovery from
  ``trst_n`` to ``tdo_en`` at tck's falling edge went from +0.583 ns to
  +3.021 ns at the slow corner, in runs top-36 and top-37 (record Test
  reset tree (top-36)).
- Against top-35, top-37's setup went from +0.317 to +0.323 ns, hold from
  +0.052 to +0.030 ns (the ECO's hold repair now ends at its margin),
  port-register skew from 0.402 to 0.403 ns and BIST-workload power from
  128.36 to 128.37 mW. The lanes' flat insertion and skew did not change.
  Top-37 draws 128.28 mW at full rate.
- Repeatability: lane-22 gave every database of lane-21 again bit for bit,
  so its figures are also those of lane-21, and of lane-19 for the final
  netlist and DEF. Its GDS differs only in the header's time stamp, and
  ``strmcmp`` finds the layouts equal. Top-37 gave top-35's databases
  through routing, but for two bytes of one net's record in the clock
  stage's, and top-36's databases from the ECO on, bit for bit.
- Every own check passed on the lane-22 and top-37 finals, among them
  scan shift and four captures through all 32 chains with each gated flop
  judged by its clock gate's enable, and flat timing in all five modes at
  both corners.

After release 1.5
-----------------

- Since commit c1bb518 the open-load search reads the lane netlist too,
  and a fifth capture with a reverse load closes the gates that the fourth
  opened and opens four that it could not. On the top-35 finals, and again
  on the top-37 finals, that gives 116 of 207 gates seen both ways, none
  only open and 91 only closed, and 1,910 gated flops never decided
  against 2,625. The 91 belong to groups in which one load can open only
  one gate (77 span gates, 11 statistics gates, 2 record queue slots and
  the overflow gate), so seeing them all would take about 80 captures.
- With five captures, the ``close`` corruption (a reversed gate tied open)
  fails, and so do ``swap``, ``break``, ``gate`` and ``open``, on the
  top-35 finals. The check takes 30 to 48 minutes, 42 with five captures
  on the release 1.5 finals.
- The chip-level check of the abstract's antenna figures
  (scripts/check_abstract_antenna.tcl, commits ecc9d41 and eb38c0b) joins
  a 4 mm chip stub to seven pins on the four edges. OpenROAD's checker
  reads the pins' diffusion and passes every stub on top-37's abstract,
  and every stub fails once the diffusion areas are removed.
- At commit eb38c0b, ``make signoff-own`` ran every own check on the
  lane-22 and top-37 finals, these two among them, and all passed. The
  whole ``make signoff`` was not run again.

Release 1.6
-----------

- One ``make signoff SIGNOFF_ARGS=--release NUM_THREADS=4 ROUTE_THREADS=8
  SIGNOFF_JOBS=6`` from a clean checkout with an empty build folder at the
  release commit, the first release built so (record Release 1.6 run).
- Spare-cell groups at both levels (45 in the lane, 44 in the top), one
  merged flow SDC for the top's layout stages with ``trst_n`` and tck live
  and the scan paths timed, the kit's layer values in every stage, ECO
  rounds that clear reconnected cells, repair without pin swaps and size
  the buffers that repair adds for their wires, and a top synthesized
  without synth's own ABC pass (design review P36 to P55).
- Against top-37, top-44's setup went from +0.323 to +0.073 ns and hold
  from +0.030 to +0.053 ns; the routed database before the ECO from
  +0.123 ns setup and -0.082 ns hold to -0.122 and +0.013 ns; the ECO
  changed 126 cells against 306. Port-register skew went from 0.403 to
  0.339 ns, the lanes' flat insertion from 4.953 to 4.571 ns and their
  flat skew from 0.388 to 0.566 ns, BIST-workload power from 128.37 to
  128.58 mW and static drop from 0.680% to 0.754% (VDD).
- The runs before it on this machine, lane-27 and top-42 at 5bd45fe, failed
  the lane's electrical check and the top's slack check, and trial top-43
  tried the synthesis change; the first release 1.6 run
  (lane-26, top-41) had failed the top's grid and ir checks.
- Every own check passed on the lane-28 and top-44 finals but the strict
  antenna check: 28 markers inside the lane, against 0 on release 1.5's
  finals (design review P56).

Release 1.7
-----------

- The five RTL fixes after the freeze and the harness that clears every
  verdict at its start (record Release 1.7 run). The row streamers' run
  queues took the lane from 41,721 to 42,835 cells after synthesis and from
  53.1% to 57.3% of its rows, over the utilization target, since the
  outline limit allows no further row.
- Against lane-28, lane-33's setup went from +0.163 to +0.169 ns and hold
  from +0.053 to +0.054 ns, power from 29.32 to 30.05 mW. Against top-44,
  top-51's setup went from +0.073 to +0.088 ns and hold from +0.053 to
  +0.060 ns, port-register skew from 0.339 to 0.360 ns, the lanes' flat
  insertion from 4.571 to 5.021 ns and their flat skew from 0.566 to
  0.817 ns (over 0.80 ns), BIST-workload power from 128.58 to 131.24 mW
  and static drop from 0.754% to 0.633% (VDD).
- Lane-32 (commit 780cdbd) stopped in its ECO on a delay cell that drove an
  SRAM input over 224 um, and top-50 in its place stage on the test reset
  tree's sanity bound.
- The lane failed sign-off's parasitics check on a spare tie net in two
  pieces, which the top's ECO already split and the lane's did not.


Release 1.8
-----------

- The design of release 1.7 laid out again, with the lane ECO's split of a
  tie net in pieces and the targets check's flop set (record Release 1.8
  run). Both levels give SIGNOFF PASS; the own checks fail on the lane's
  utilization alone (57.3%).
- Against lane-33, lane-35 differs only by the split tie net: setup
  +0.169 ns and hold +0.054 ns as before, 0 partial parasitics against 1
  net. Against top-51, top-52's setup went from +0.088 to +0.191 ns and
  hold from +0.060 to +0.056 ns, port-register skew from 0.360 to
  0.346 ns, BIST-workload power from 131.24 to 131.44 mW and static drop
  from 0.633% to 0.669% (VDD). The lane flops' flat insertion went from
  5.005 to 5.067 ns and their skew from 0.800 to 0.782 ns (lane-33 and
  top-51 read again with the flop set of c4a603f; 0.817 ns with the SRAM
  clock pins).
- The strict antenna check went from 12 markers (top-51, one hold buffer's
  input at 199.90 of 200 by the flow's checker) to 0.
- Lane-34, the first start at 9aa09a2, was stopped by hand in its route
  stage to take in the targets check's change.

Release 1.9
-----------

- The registration's one-axis solve and rounded increments, the lane
  outline up to 815 um with its rows at 52% again, and the displaced clean
  parts in the testbench (record Release 1.9 run). Both levels give
  SIGNOFF FAIL, the lane on one tie net extracted in pieces and the top on
  its levels check; the own checks fail on the lane flops' insertion delay
  (5.210 ns), on the partly annotated net and on 8 strict antenna markers
  at one top input.
- Against lane-35, lane-39 has 157 rows instead of 145 and reads 53.3%
  instead of 57.3% of its rows; setup went from +0.169 to +0.269 ns, hold
  stayed at +0.054 ns, power 30.05 mW. Against top-52, top-53 is 181 um
  taller; setup went from +0.191 to +0.248 ns, hold from +0.056 to
  +0.050 ns, BIST-workload power from 131.44 to 131.60 mW, static drop
  from 0.669% to 0.673% (VDD). The lane flops' flat insertion went from
  5.067 to 5.210 ns and their skew from 0.782 to 0.723 ns.
- Before the run, lane-36 tried a first pass that moves the shift (stopped
  in its tree stage, placement -4.701 ns), lane-37 laid out the release 1.8
  netlist in the 815 um outline and lane-38 the released netlist through
  global routing. After it, lane-40 and top-54 tried the fixes of design
  review P63 and P64 on copies of its build.

Release 1.10
------------

- The registration's singular solve, the tie-net split retry, the split lane
  trunk and the held branch-balance target (record Release 1.10 run). Both
  levels give SIGNOFF PASS, recorded and under the release bars. The own checks
  fail on the lane flops' flat skew (0.820 ns against 0.8 ns) and on the
  abstract antenna check's self-test (the ``clk`` stub at 175 without
  diffusion); the strict antenna check gives 0 markers.
- Against lane-39, lane-42 has 43,175 cells after synthesis instead of
  42,878; setup went from +0.269 to +0.235 ns, hold stayed at +0.054 ns,
  power from 30.05 to 30.02 mW, and no tie net is extracted in pieces.
  Against top-53, top-56's setup went from +0.248 to +0.200 ns, hold from
  +0.050 to +0.051 ns, BIST-workload power from 131.60 to 131.47 mW and
  static drop from 0.673% to 0.682% (VDD). The lane flops' flat insertion
  went from 5.210 to 5.073 ns and their skew from 0.723 to 0.820 ns.
- The first start at 29c219b built lane-41 (SIGNOFF PASS, recorded and
  release) and top-55 (SIGNOFF PASS, recorded), whose tree stage raised
  every clock branch by 2 ns (design review P65; lane flops 7.111 ns flat).
  It was stopped during its top's release-bar run. Trial top-57 ran the
  fixed tree stage alone on a copy of top-55's placement.
- Lane-41 and lane-42 came from the same inputs and differ from global
  routing on (+0.124 and +0.103 ns there); lane-42's own flop spread is
  0.777 ns where lane-41's sign-off clock skew read 0.948 ns and lane-42's
  0.869 ns.

Release 1.11
------------

- The registration's near-rank-one singular test and frame-edge rows, the
  ridge runs of the testbench, and the lane tree stage's clock wire values
  and spread bound (record Release 1.11 run). Both levels give SIGNOFF
  PASS, recorded and under the release bars, and the layout targets pass
  with the lane flops' skew at 0.579 ns. The own checks fail on the strict
  antenna check of the top's GDS, 12 markers at one input at a ratio of
  200.03 (design review P62).
- Against lane-42, lane-48 has 43,539 cells after synthesis instead of
  43,175 and 158 rows instead of 157; setup went from +0.235 to +0.079 ns,
  hold from +0.054 to +0.053 ns, power from 30.02 to 29.94 mW. Against
  top-56, top-58's setup went from +0.200 to +0.201 ns, hold from +0.051 to
  +0.054 ns, BIST-workload power from 131.47 to 131.16 mW and static drop
  from 0.682% to 0.691% (VDD). The lane flops' flat insertion went from
  5.073 to 4.936 ns and their skew from 0.820 to 0.579 ns.
- Lane-43 tried the spread bound on release 1.10's RTL through detailed
  routing, and lane-44 to lane-47 the tree stage alone on the new RTL
  (own squarer, shared multiplier, Metal4 clock wire values).
