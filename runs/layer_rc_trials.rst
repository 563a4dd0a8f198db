Trials lane-24, lane-25, top-39 and top-40: the flow's wire values from the kit's extraction
=============================================================================================

All four runs were built in scratch build folders from the working tree
before commit c1f9c33, at ``NUM_THREADS=4`` and ``ROUTE_THREADS=7`` (lanes)
or 8 (tops). The lanes ran ``make eco-lane`` from lane-23's synthesis and
floorplan; the tops ran their stage scripts one by one from the floorplan to
the second ECO round and stage 5_route_modes' script, against lane-23's
views. None is a release run, and none was taken to its final stage or
signed off.

Cause
-----

Trial top-38 came out of routing with the lanes' clock pins 0.27 to 0.50 ns
and the east register branches up to 0.70 ns before the tree stage's
estimate on global routes. The flow took its layer values from the
platform's setRC.tcl. scripts/fit_layer_rc.py, a least-squares fit of each
net's extracted resistance and capacitance (SPEF) against its routed length
on each layer and its cuts on each cut layer (DEF), gives on top-38's final
database (15,712 nets over 20 um)::

  resistance (ohm/um, ohm a cut): Metal2 0.438, Metal3 0.437, Metal4 0.432, Metal5 0.435,
    TopMetal1 -0.005, Via1 18.855, Via2 18.885, Via3 19.120, Via4 20.536, TopVia1 4.770; relative rms 0.063
  capacitance fF/um: Metal2 0.1471, Metal3 0.1689, Metal4 0.1708, Metal5 0.1171, TopMetal1 0.1412; relative rms 0.177
  clock nets: 1912 nets
    length um: Metal1 0, Metal2 142813, Metal3 102899, Metal4 31913, Metal5 2066, TopMetal1 0

The extraction rules give 0.44 ohm/um (RESOVER) on Metal2 to Metal5 and the
technology LEF 20 ohm a cut; the platform's values were Metal2 2.54, Metal3
1.54, Metal4 0.63 and Metal5 0.68 ohm/um, 2 ohm a cut, and none for
TopMetal1, the top's highest signal layer. The clock's wires lie mostly on
Metal2 and Metal3, where the platform's resistance is 3.5 to 5.8 times the
extraction's. The script exits with an error on a file without a
``C_UNIT`` line (run on ``/dev/null`` as its SPEF).

Trials lane-24 and top-39 take the rules' and the LEF's resistance with the
platform's capacitance; lane-25 and top-40 take the fit's capacitance as
well (commit c1f9c33). The placement stages read only the wire values, which
keep the platform's, so both tops placed alike (setup -0.524 ns).

The top's tree through routing
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-38
     - top-39
     - top-40
   * - Lanes' clock pins, tree estimate (ns, slow)
     - 1.685 to 1.741
     - 1.346 to 1.410
     - 1.330 to 1.392
   * - Lanes' clock pins, routed and extracted
     - 1.223 to 1.480
     - 1.181 to 1.387
     - 1.200 to 1.451
   * - Largest pin gap, routed less estimate
     - -0.50
     - -0.176
     - -0.143 (lanes 0 and 1: -0.012, +0.059)
   * - Register branches, estimate
     - 4.648 to 4.708
     - 4.309 to 4.345
     - 4.251 to 4.326
   * - Register branches, routed
     - 3.986 to 4.548
     - 4.150 to 4.292
     - 4.123 to 4.282
   * - Largest branch gap
     - -0.70
     - -0.169
     - -0.141
   * - Setup before the ECO, func (slow)
     - +0.207
     - -0.236
     - -0.402
   * - Hold before the ECO, every mode (fast)
     - -0.262
     - -0.077
     - -0.063

Lanes 2 and 3 and the east branches still come 0.13 to 0.18 ns early. Their
routed spokes carry about half the estimated capacitance: in top-40, lane 3's
spoke drives 0.07 pF routed against 0.14 pF on global routes, and the
repeater's net 0.06 against 0.13 pF. The cause was not found.

Before the ECO, setup misses only at four endpoints,
``u_ahb_regs.singular[28]`` to ``[31]``: the singular-event counter adds the
four lanes' ``sts_singular`` bits, which leave lane 3 4.06 ns after its
clock pin, through a 32-bit carry chain of nand2 and nor2b cells at their
largest sizes. Top-38 placed against lane-22's views had 0.4 ns less data
delay on the same path; both tops here placed against lane-23's.

The ECO rounds
--------------

.. list-table::
   :header-rows: 1

   * - ECO script
     - top-39 after rounds 1 and 2
     - top-40 after rounds 1 and 2
   * - Stock (cells taken unchanged by master and place)
     - -0.226 and -0.219 ns
     - -0.246 and -0.339 ns
   * - Reconnected cells counted, pin swaps allowed
     - -0.226 ns
     - not run
   * - Reconnected cells counted, no pin swaps
     - -0.243 ns
     - not run
   * - And capture delay behind the counter's gate, unbounded
     - not run
     - +0.124 and +0.116 ns; a port register at +0.621 ns
   * - And the delay bounded at 0.45 ns from the mean (c1f9c33)
     - not run
     - +0.028 and +0.028 ns, hold +0.047 and +0.050 ns

With the stock script, repair timed a swap of the carry chain's first
XNOR2's inputs at +0.128 ns (top-39, round 2) on the extracted parasitics of
the old pins, and the routed database read -0.219 ns. The ECO took the gate
for unchanged, since only its master, place and orientation were compared,
so its nets kept their routed wires. Without swaps, sizing had nothing to
gain (top-39: -0.243 ns). The capture delay put three buffers between the
counter's clock gate and its tree; the latest port register, which the
unbounded delay had pushed to +0.621 ns from the mean (sign-off's rule:
0.5 ns), then stood at +0.447 ns on round 2's extraction.

The lanes
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-23
     - lane-24
     - lane-25
   * - Setup after global route (slow)
     - +0.164
     - +0.088
     - +0.079
   * - Setup at the ECO, before and after
     - +0.038 and +0.062
     - -0.368 and +0.046
     - -0.464 and +0.053
   * - Hold at the ECO, after (fast)
     - +0.075
     - +0.065
     - +0.052
   * - ECO cells
     - 7
     - 12, 2 of them swapped
     - 6, 2 swapped; rerun without swaps: 5 resized, +0.053 and +0.052

Before the ECO the lanes miss setup on input paths from ``mdl_valid``, whose
budgets count from the mean clock arrival; one resized driver mends them.
The route stage reads its constraints before its extraction, so its report
(lane-25: -0.395 ns) counts those budgets from estimated wires.
