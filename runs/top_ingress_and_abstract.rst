Top: lane abstract, ingress registers and band counts
=====================================================

Run top-14 took the top from floorplan to global route on views written
from the lane's clock-stage database of run lane-12 (flow at commit
0962e66, RTL at 15a5fdc), to judge the floorplan and the lane abstract
before the lane was routed. A first try on views from the lane's placed
database gave the lane a clock latency of 24.6 ns, since that lane has no
tree yet, and the top's tree was balanced to it; those views serve for
placement only.

Lane abstract
-------------

The routed lane's exact abstract (run top-13) let the top's global router
use the gaps between the lane's own wires on Metal2 to Metal5, and the
fully bloated one (run top-12) also blocked TopMetal1, the only layer on
which the top may cross a lane. scripts/write_views.tcl now writes both
and joins them: Metal1 to Metal5 blocked over the whole lane, TopMetal1 as
drawn (the lane's supply straps).

Global route with that abstract::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          263007        105207           40.00%             1 /  2 / 3472
    Metal3          485106        183154           37.76%             3 /  1 / 11979
    Metal4          356170        123911           34.79%             1 /  1 / 1064
    Metal5          578343         67264           11.63%             3 /  0 / 1294
    TopMetal1        58347         10156           17.41%             0 /  1 /  2
    Total          1740973        489692           28.13%             8 /  5 / 17811

Of the 14,432 congested GCells, 14,190 have no capacity and lie over lanes
0 and 1, so signals had no way along the channels there. Tracing each net
wider than 400 um back through its buffers to the cell that drives it gave
the splitter's tolerance and threshold copies (68 nets), its frame-length
copy and band count (38), the lanes' configuration copies in the spine
(39), scan_en (39), the scan inputs (32) and the core reset (35). The
placement step had moved every splitter register into the ingress strip,
and the tolerance and threshold copies landed there at the height of lane
0, 2.5 mm from both the shadow registers that load them and the copies
that they feed.

Ingress timing
--------------

After the tree the top missed setup by 2.920 ns (TNS -49.14 ns), every
failing path from ``s_range_tvalid``::

    s_range_tvalid (in)                      7.618
    ...
    place10124/X (sg13g2_buf_16)             9.873   (1.042 ns on a long wire)
    _30407_/Y (sg13g2_o21ai_1)              12.359   (1.618 ns, 139 fF)
    u_splitter.bands_unsent[2]/D            14.065   slack -2.920

The registers that the valid reaches lay over 800 um of the 80 um strip,
and the band counts (``bands_unsent``, ``lane3_pending``) also take lane
3's run stream from the far side of the die.

Fixes and later runs
--------------------

- RTL (commit 556ab16): both band counts add ``band_last_beat``, the
  registered acceptance of a band's last beat, so the input valid no longer
  reaches them. The bench passes all 16 items on the change.
- Placement (commit cbba38c, run top-15): the registers that the valid
  reaches are set in a window centred on the stream ports and held there;
  the tolerance and threshold copies, the band counts, the lanes' beat
  registers and the configuration copies stay free. Refined only by an
  incremental placement, the logic between the held registers stayed in
  the spine, and paths from one held register to the next crossed the die
  twice (-3.046 ns after the tree).
- Placement (commit 762e704, run top-16): a whole timing-driven global
  placement around the held registers: -0.493 ns placed, -0.011 ns after
  the tree.
- Floorplan (commit c7edfc5, run top-17): run top-15 had left 7,177
  global-route overflows, 5,590 of them vertical over lane 1 beside the
  strip, where the beat buses to the four lanes found no room beside the
  held registers. With the strip at 160 um global routing finished without
  overflow. Setup at global route then read -4.056 ns: the hub under the
  lanes' clock pins sent three spokes across lanes, the router took them
  round the lanes, the hub drove 1.03 pF and lane 3's pin saw the clock
  3.7 ns late.
- Clock plan (commit 8dd356d, run top-18): the lane trunk runs down the
  strip to a tap at the west end of each lane's south channel, and each tap
  drives along that channel to its lane's driver.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after the tree (ns)
     - Global-route overflow
     - Setup after global route and repair (ns)
   * - top-14
     - -2.920
     - 17,811
     - not run
   * - top-15
     - -3.046
     - 7,177
     - not run
   * - top-16
     - -0.011
     - not run
     - not run
   * - top-17
     - -0.227
     - 0
     - -4.056
   * - top-18
     - -0.132
     - 0
     - -0.407

Runs top-14, top-16 and top-17 were trials on the lane's earlier views, in
a build folder of their own, and were stopped after the stage shown. In run
top-18 the paths left at global route end at the clock-gate enables of the
labeler's run list (-0.41 ns, from ``u_labeler.u_run_list.head``), about
30 logic levels.

Run top-18 through routing
--------------------------

Run top-18 (commit 8dd356d, views of run lane-13) went through make to the
GDS and the hand-off views. Global routing finished without overflow and
left -0.407 ns after repair. The detailed router stops after eight rounds
in this flow, and it left 3,547 violations::

    [INFO DRT-0199]   Number of violations = 22784.    (round 0)
    [INFO DRT-0199]   Number of violations = 10991.    (round 1)
    [INFO DRT-0199]   Number of violations = 5082.     (round 3)
    [INFO DRT-0199]   Number of violations = 3547.     (round 7)
    DETAILED ROUTE: 3547 violations after the last iteration, 0 antenna rounds

3,513 of them are shorts between a signal and VDD or VSS, 3,312 on Metal3
and 211 on Metal2, in six columns 20 to 30 um wide across the spine at a
pitch of about 77 um: the spine's three pairs of 30 um TopMetal1 straps.
The grid joins those straps to the Metal1 rails directly
(``add_pdn_connect -layers {Metal1 TopMetal1}``), so every rail under them
carries a via stack as wide as the strap through Metal2 to Metal5, and the
spine's logic is placed under the stacks. The next floorplan should keep
cells and signal routes away from those stacks, or join the straps to the
rails through narrower intermediate straps. Not tried in this session.

The flow's own extraction of the routed top gives -0.219 ns (TNS -8.66 ns)
at the slow corner and +0.26 ns of hold at the fast corner.

Sign-off of run top-18
----------------------

The whole ``signoff run`` of run top-18 (five modes, slow, typical and fast
corners, patience 2) took 61 minutes and ended::

    SIGNOFF FAIL sdd_top (not signed off): 21 passed; failed: crossings,
    routing, antenna, drc, lvs, slack, clocks, electrical; open: levels

Crossings failed only on a pending row that nothing fell under any more.
Bench, gate-level simulation of all twelve runs on the final netlist,
coverage, mutants, equivalence, the RTL check, grid, power (125.85 mW at
full rate, 117.29 mW of it the four lanes) and static drop (0.455% on VDD
with the ten taps per rail as the only sources) pass. The misses, each in
signoff/pending with its figure:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 3,546 router markers, 3,312 of them Metal3 shorts to the supplies
   * - lvs
     - VDD shorted to VSS in the spine
   * - antenna
     - 58 nets, worst ratio 365.5 against 200
   * - drc
     - 15 Metal2 and Metal3 spacing markers
   * - slack, func, slow corner
     - setup -0.604 ns (514 endpoints), hold -0.085 ns (20), recovery
       -0.189 ns (8)
   * - slack, shift and capture
     - recovery -18.116 ns and -5.935 ns through the test-mode reset bypass
   * - clocks
     - port-register skew 0.796 ns against 0.5 ns
   * - electrical
     - 111 slews and 44 loads over the limits at the slow corner
