Strict antenna check: the release 1.2 design (lane-18, top-30) and its fix (top-31, lane-19, top-32)
====================================================================================================

What was run
------------

``make signoff SIGNOFF_ARGS=--release`` from an empty build folder at commit
b999b63 (the release 1.2 design; no design or flow file changed since tag
v1.2) on a newly provisioned machine, NUM_THREADS=4 and ROUTE_THREADS=8:

- lane run lane-18: final netlist equal to lane-15's and lane-17's (md5
  5b8cad61 of final.v); recorded run SIGNOFF PASS (29 checks), release run
  SIGNOFF PASS (30 checks).
- top run top-30: final netlist equal to top-29's (md5 f0dff757 of
  final.v); recorded run SIGNOFF PASS (30 checks, setup +0.276 ns, hold
  +0.064 ns, power 128.44 mW), release run SIGNOFF PASS (31 checks).
- every own check passed on those finals (targets, flat timing, the lanes'
  scan inputs, scan, BIST from AHB-Lite and the TAP, the planted fault, the
  TAP, the four-state reset check).
- The whole command took 116 minutes on this machine (lane stages 23,
  top stages 34), against about 3 h 40 min for the release run 1.2.

Then scripts/check_antenna.sh ran on both final GDS files with 4 threads.
It runs a copy of the kit's antenna deck, written at run time, in which a
diffusion protects a gate for a layer only when the net as etched up to that
layer joins it, so that every gate is held to the no-diode limits of the
SG13G2 Layout Rules, section 7.1 (Ant.b 200 for the cumulative metal ratio,
Ant.d 20 for vias). The kit's own deck counts any diffusion anywhere on the
net and then applies the diode limit (20,000); sign-off does not make this
check. Its self-test (``scripts/check_antenna.sh --self-test``) fails on a
gate with a long Metal2 strip and no diode and on one whose diode only
Metal3 joins, and passes on one whose diode Metal1 joins.

Result
------

============  ========  =================================================
GDS           time      markers
============  ========  =================================================
sdd_lane      549 s     2 (one gate pair, cumulative ratio 247.9 at Metal3)
sdd_top       1,180 s   2 in the lane cell (the same gate pair, in all four
                        lanes) and 198 in the top cell: Ant.b_Metal3 76,
                        Ant.b_Metal4 192, Ant.b_Metal5 to TopMetal2 198
============  ========  =================================================

ANTENNA CHECK FAIL at both levels. The release 1.2 design does not pass
the strict antenna check.

Causes, read from the markers' positions and ratios:

1. All 198 markers of the top cell lie on gates inside the lanes' outlines,
   most within 100 um of a lane's east or west edge, where the lane's input
   pins are; their cumulative ratios run from 200.2 to 2,419.7 (median
   777.4; 184 over 220). The lane's abstract carries no antenna figures, so
   the top's antenna check and repair count a lane input as a pin without
   gate area and never check a top wire that ends there, while that wire
   charges the lane's gates whenever the lower metals are etched before the
   layer that joins the top's driver.
2. The pair in the lane cell is a gate inside the SRAM macro
   u_model_sram2.u_macro, behind one of its address pins A_ADDR[2],
   A_ADDR[3], A_BIST_ADDR[2] or A_BIST_ADDR[3] (the macro's pins under the
   marker): the lane's route reaches the pin's net from its driver only at
   Metal4, so at Metal2 (ratio 69.7) and Metal3 (173.3) the gate has no
   protection, 247.9 in sum. OpenROAD's checker, which reads the layer
   rules of the technology LEF, passed it.

Fix under way (not landed): one sg13g2_antennanp beside each lane input
pin at the top, placed before global routing (664 diodes), in a top run
from global routing; for cause 2, a diode on that address net in the lane.
Until both are built and the check passes, the antenna check is listed as
a miss of the own checks (``make signoff`` runs it and fails on it).

The fix: runs top-31, lane-19 and top-32
----------------------------------------

Top-31 (built from global routing on lane-18, with the working tree of
commit 22569e6 and a first version of flow/sdd_top/lane_diodes.tcl; not
signed off): one sg13g2_antennanp beside each of the 664 lane input pins
(clock pins aside), placed before global routing, largest displacement
42.1 um. Global route -0.324 ns, routing 0 violations after three antenna
rounds, ECO +0.431 ns and second round +0.198 ns. The strict check found
30 markers (Ant.b at Metal2 2, Metal3 4, and Metal4 to TopMetal2 6 each),
against 200 on top-30. They were not located one by one.

Commit 82617bb then added two changes, and both levels were built from an
empty build folder on a new machine (NUM_THREADS=4, ROUTE_THREADS=8):

1. The lane flow reads each SRAM LEF through a run-time copy
   (``kit_antenna_lef`` in flow/lib/kit.tcl) in which every input pin
   carries one gate area, reduced by the macro's own metal and cut areas
   behind the pin (ANTENNAPARTIALMETALAREA, ANTENNAPARTIALCUTAREA) against
   the limits of Ant.b (200) and Ant.d (20). OpenROAD's checker leaves that
   metal out and takes the largest of a pin's gate areas whatever its
   layer; the copy makes its ratio on an SRAM pin equal to the layout
   rules' with the macro's metal counted in. For the address pins the gate
   area goes from 0.20085 to 0.140064 um2.
2. The top puts a diode beside each top gate that a lane output drives
   (445), as well as beside each lane input (664): the abstract gives the
   lane's output drivers no diffusion, and a driver joins a top net only at
   the lane pin's layer. The diodes are numbered, since a gate's name can
   hold characters that SPEF escapes (a first build of top-32 stopped in
   the ECO stage on such a name in the extracted SPEF).

============  ================================================  ===========
Run           build                                             strict check
============  ================================================  ===========
lane-19       final netlist equal to lane-18's (md5 5b8cad61);  0 markers
              routes differ: global route found 53 antenna      (576 s)
              violations at a margin of 20%, put 11 jumpers on
              11 nets and 43 diodes, routing 0 violations after
              one antenna round; SIGNOFF PASS recorded (29
              checks, setup +0.099 ns, hold +0.062 ns) and under
              the release bars (30 checks)
top-32        1,109 diodes before global routing; global route  0 markers
              -0.285 ns, routing 0 violations after two         (1,100 s)
              antenna rounds, ECO +0.234 ns, second round
              +0.347 ns (final netlist md5 41e84cfb)
============  ================================================  ===========

ANTENNA CHECK PASS on both GDS files.

What this does not show:

- In lane-19 the netlist is lane-18's, and only the routes changed. The
  SRAM net behind lane-18's markers (``u_model_sram2``'s BIST address,
  driven from a buffer about 540 um east) now passes in the strict check,
  and OpenROAD's checker reads it with its driver's diffusion credited at
  Metal3 (ratio 208 on the reduced gate area, limit 28,272). The flow's
  checker credits a driver's diffusion to a gate's wire as soon as the two
  are joined on any layer, as lane-18 showed; the reduced gate areas do not
  change that. A later route of the lane can bring such a marker back. The
  strict check in ``make signoff``, on the top's GDS with all four lanes,
  is what catches it.
- Which of the two top changes removed which of top-31's 30 markers was
  not measured: top-32 has both, and lane-19 besides.
- The block's own LEF (written by write_abstract_lef, like the lane's)
  carries no antenna figures either, so a chip wire that ends at one of
  ``sdd_top``'s inputs is not checked against the gates behind it, and the
  block puts no diodes at its own pins (doc/integration.rst, open items).

Sign-off and own checks on lane-19 and top-32
---------------------------------------------

``make signoff-lane`` and ``make signoff-top signoff-own`` with
``SIGNOFF_ARGS=--release`` and ``SIGNOFF_JOBS=4`` on those finals, at
commit 82617bb:

=======================  ====================================================
Step                     Result
=======================  ====================================================
sdd_lane, recorded       SIGNOFF PASS, 29 checks (setup +0.099 ns, hold
                         +0.062 ns, power 29.34 mW, drop 0.051%)
sdd_lane, release bars   SIGNOFF PASS, 30 checks
sdd_top, recorded        SIGNOFF PASS, 30 checks (setup +0.346 ns, hold
                         +0.052 ns, port skew 0.389 ns, worst load 276.4 fF,
                         power 128.37 mW, drop 0.678%)
sdd_top, release bars    SIGNOFF PASS, 31 checks
layout targets           pass: lanes' latest flop 4.959 ns and skew 0.442 ns
                         flat at the slow corner (top-29: 4.790 and 0.360),
                         hold buffers 2.56% and 0.93%, chains 674 to 679
flat timing              FAIL: -0.006 ns at one endpoint in func, capture,
                         bist and tap at the slow corner (below)
lanes' scan inputs       pass
scan                     pass (1,896 s)
BIST, planted fault      pass: 5,127 cycles from AHB-Lite and the TAP, all
                         20 macros pass; the planted fault is found in lane
                         2's model1 alone
TAP, four-state reset    pass
strict antenna           pass, 0 markers
=======================  ====================================================

The flat-timing miss is a path from ``u_lane2``'s lockup latch, launched
on the falling edge, through the top's scan-out buffer to ``u_lane1``'s
scan_in[4] and on to the SCD pin of ``model_rd_data[67]``: arrival
12.134 ns against 12.128 ns required. The specification (Timing
exceptions) declares this path false in the modes that hold scan_en low,
and the top's constraints do so where the lanes are views; the flat
sessions had skipped that exception on the ground that case analysis on
scan_en reaches the scan flops, but the kit's setup arcs on SCD carry no
condition. Commit 3da507c gives the flat sessions of those modes the same
exception through the lanes' 128 scan_in pins (design review P32). Run
again on the same finals with it, flat timing passes:

=======  ======  =========  ========
mode     corner  setup WNS  hold WNS
=======  ======  =========  ========
func     slow    +0.099     +0.241
func     fast    +2.307     +0.037
shift    slow    +1.428     +0.241
shift    fast    +3.587     +0.037
=======  ======  =========  ========

Capture, bist and tap read the same as func (13 min 24 s for the ten
sessions).
