Runs lane-15 and top-20 to top-23
=================================

These runs were made on a new machine with an empty build folder, by
``make signoff`` from a clean checkout (lane-15 and top-20) and by ``make
top`` in a second work tree that read lane-15's build (top-21). Every stage
ran at four threads, routing at eight.

Lane-15 (commit 7adc7e4)
------------------------

The lane's inputs were those of lane-14 but for the ECO stage, which now
buffers every SRAM output whose net carries more than 90% of the kit's
64 fF at the slow corner. Every stage before the ECO gave lane-14's figures
again (placement +0.301 ns, tree +0.404 ns, global route +0.024 ns, 158 hold
buffers at global route, routing 0 violations after one antenna round),
which shows the flow repeats at a fixed thread count. The ECO read
``A_DOUT[14]`` of model macro 3 at 65.5 fF, as sign-off had in lane-14, and
``A_DOUT[17]`` at 59.2 fF, and put a buffer by each pin; it ended at
+0.053 ns setup and +0.062 ns hold on its own extraction. On this machine
the lane took 46 minutes from synthesis to hand-off (routing 25 minutes).

Top-20 (commit 7adc7e4): stopped in routing
-------------------------------------------

- The tree stage's loop that balances the lanes' clock pins added a buffer
  (about 0.1 ns) to every pin more than 0.05 ns behind the latest. The pins
  leapfrogged each other for all twenty rounds and ended at 2.380 to
  2.505 ns, about 0.5 ns later than needed; the lanes' registers then
  averaged 5.496 ns and the branches took 72 delay cells to meet them.
  Top-19's tree, with the same loop, had stopped at 1.89 to 2.03 ns: the
  loop converges or not by a few picoseconds of the lane's views.
- Detailed routing reached 0 violations, and the antenna repair then
  stopped with ODB-0373: it tried to put a diode on ``rst_lane_trunk_net``,
  which the tree stage keeps from repair (dont_touch).

Top-21 (commit 1b31e8f): the tree changes, stopped in routing
-------------------------------------------------------------

Changes, all in the top's tree and ECO stages:

- a repeater (sg13g2_buf_16) halfway along each lane clock spoke;
- the lane-pin loop adds a buffer only where the pin is more than 0.07 ns
  behind the latest, so that one step cannot take it past;
- a port-register trim (flow/sdd_top/port_skew.tcl) that raises the early
  registers on port paths of clk toward the latest, in the tree stage on
  estimated wires and again in the ECO stage on the extracted ones;
- in the ECO, a delay cell at each top flop behind a lane output with less
  than 0.15 ns of hold and more than 1 ns of setup slack.

.. list-table:: Tree stage, slow corner, estimated wires
   :header-rows: 1

   * - Figure
     - top-20
     - top-21
   * - Lane clock pins after balancing
     - 2.380 to 2.505 ns (20 rounds, not converged)
     - 1.851 to 1.921 ns (6 rounds)
   * - Mean arrival at the lanes' registers
     - 5.496 ns
     - 4.865 ns
   * - Delay cells and buffers to balance the branches
     - 72
     - 45
   * - Port registers (395) about their mean
     - not measured
     - mean 5.030 ns, 4.764 to 5.367 ns: within 0.34 ns, no trim
   * - Global route setup (flow's report)
     - -0.594 ns
     - -0.458 ns

The spoke repeaters took the lanes' pins only about 0.05 ns earlier on
estimated wires; their effect is on the routed spokes, which the ECO reads.
Top-21's routing stopped at the same ODB-0373 as top-20's.

Top-22 (commit 1261030)
-----------------------

Top-21's changes, and the antenna repair of the route and ECO stages
releases the kept nets around each repair (flow/sdd_top/antenna.tcl). It
was made in the build folder of the clean-checkout run, whose lane and
whose top stages up to placement had unchanged inputs, so make started it
at the tree stage; its tree and global route repeated top-21's figures.

- Routing: 0 violations after two antenna rounds, 27 minutes at eight
  threads.
- ECO, on the extracted wires: the lanes' clock pins came at 1.214 to
  1.651 ns (top-19: 1.615 to 2.286 ns), and 13 buffers brought them to
  1.882 to 1.945 ns. The trim found its 324 port registers within 0.36 ns
  and added nothing. 71 of the 384 top flops behind lane outputs got a
  delay cell. Setup -0.097 ns and hold +0.051 ns on the flow's
  constraints; the setup miss is lane 0's scan output into the top's chain
  at 115 MHz, which the flow times with scan_en free and sign-off's shift
  mode times at 40 ns.
- Own checks on its finals: layout targets pass (lane insertion 4.842 ns
  flat at the slow corner against 5.1 ns, skew 0.373 ns), flat timing passes
  in all five modes at both corners (worst hold +0.018 ns at the fast
  corner, setup +0.053 ns).
- Sign-off's clocks check alone (``--only clocks``): port skew 0.544 ns
  against 0.5 ns, 75 of 426 registers over, worst ``mdl_data[96]`` at
  4.624 ns against a mean of 4.08 ns. That register ends scan chain 0, so
  its output is also ``scan_out[0]``, and sign-off counts it as a port
  register; the trim's walk had left the scan ports out.

Top-23 (commits 2ddfee0 and 2d91254): the ECO stage again
---------------------------------------------------------

The ECO's trim walks from ``scan_out`` as well, and through hold delay
cells, and then finds 425 of sign-off's 426 port registers of clk. With a
goal of 0.4 ns (trial top-23a, stopped) it raised 73 leaf groups and left
0.452 ns; with 0.3 ns (top-23) it raised 173 and ended with the registers
at 4.379 to 4.857 ns about a mean of 4.494 ns, 0.363 ns on the flow's
extraction. The ECO ended at setup -0.097 ns (the same scan path) and hold
+0.031 ns, with 0 routing violations after one antenna round. Make
rebuilt the top from the ECO stage on.

Trial top-24: a second ECO round
--------------------------------

A second ECO round (flow/sdd_top/eco2.tcl on a trial branch, a session of
its own) re-extracted top-23's routed database and repaired and trimmed on
those wires. Run inside the first round's session it stopped with STA-0482
(the kit is read once a session). In its own session it read the port
registers at 4.377 to 4.855 ns about their own mean of 4.523 ns, within the
0.3 ns goal, and trimmed nothing; it was stopped in its routing.

That shows where the trim went wrong. Sign-off's port-skew mean (4.091 ns
in top-23) is its clock_latency_ns, the mean arrival over all registers of
clk, not the mean of the port registers. The trim raised the early port
registers toward the latest, which moves the mean of all registers very
little, and left the late ones, behind the splitter's clock gates, 0.533 ns
after it. The next attempt brings the late port registers earlier instead.
The trial's changes are not on main.
