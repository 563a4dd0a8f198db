Top grid, clock tree and resets after top-18
============================================

Run top-18 left 3,547 routing violations after the route stage's eight
rounds, 3,513 of them shorts on Metal2 and Metal3 against the supply under
the spine's three pairs of 30 um TopMetal1 straps. ``add_pdn_connect``
from Metal1 to TopMetal1 had dropped a via stack as wide as the strap onto
every rail, so Metal2 to Metal5 were closed under each strap. Its tree also
clocked every gated register a gate and a tree after the free ones, which
cost hold at the stream inputs' skid registers and port skew.

We judged each fix on trial runs (top-19a and top-19b in runs/table.csv)
before the full run top-19.

Grid
----

The Metal1 to TopMetal1 connection now takes four cuts a rail
(``-max_columns 4``), so the Via1 to Via4 stacks are 1.52 um wide and
centred in the strap. The TopVia1 pads on Metal5 stay as wide as the strap,
1.26 um high at each rail, which leaves two thirds of the Metal5 tracks
free. The floorplan's static drop with the planned draw from the ten taps
per rail went from 0.455% to 0.49%.

Trial top-19a routed the top-18 netlist on this grid:

.. list-table::
   :header-rows: 1

   * - Round
     - top-18 violations
     - top-19a violations
   * - 0
     - 22,784
     - 14,308
   * - 1
     - 10,991
     - 4,091
   * - 2
     - 10,906
     - 3,208
   * - 3
     - 5,082
     - 71
   * - 4
     - 4,141
     - 0
   * - 7 (top-18's last)
     - 3,547
     -

The route stage now runs to convergence with its antenna rounds and fails
on any violation left. Top-19a was stopped during its antenna rounds.

Clock tree
----------

- The clock gates of each side hang on a tree of their own, rooted beside
  that side's register root. The balancing loop then aligns five branches
  by their registers' mean arrival: the lanes, the free registers of the
  strip and the spine, and the gated registers of each.
- Trial top-19b (new RTL) reported, at the end of the tree step: west 4.705,
  east 4.713, west gates 4.649, east gates 4.684 and lanes 4.706 ns, from
  0.9 to 4.7 ns before balancing.

Resets
------

- In top-19b, placement repair left lane 3's reset buffer north of the
  lane, and global routing crossed the lane on Metal2, where the abstract
  leaves no tracks (301 overflows). The lanes' resets now follow the
  clock's path: a trunk down the strip, a tap at the west end of each
  lane's south channel and a driver under the pin, kept from repair. The
  rerun global route had no overflow.
- The tck reset synchroniser's input delay counted from the core
  registers' mean arrival, so one core period left 0.4 ns for the wire
  (-2.46 ns in top-19b). Its bound is half a tck period, 25 ns.
- Shift and capture hold rst_n high, as the reset protocol in the
  specification says.

Slew
----

The lanes' ready paths into the port bank ran over two wires with 1.6 ns
edges, 0.9 ns each, which met the kit's 2.5 ns limit. The flow's
constraints repair data nets to 0.8 ns. Top-19b's tree step went from
-0.638 ns (top-19a, old RTL and tree) to -0.008 ns.
