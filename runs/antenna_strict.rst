Strict antenna check on the release 1.2 design (runs lane-18 and top-30)
=========================================================================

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
