Top clock tree, planned
=======================

The top's tree (``flow/sdd_top/clock.tcl``) is built in three branches from
a root buffer beside the ``clk`` pin, which sits at mid-height on the west
edge, in the channel between lanes 1 and 2:

- Lanes: a trunk along that channel to a hub 20 um west of the lanes'
  clock pins (x = 1395.84 um on each lane's south edge), and one
  ``sg13g2_buf_8`` driver for each lane in the channel under its pin.
- Ingress strip: the registers west of the lanes, a tree of their own.
- Spine: a trunk along the same channel to the spine's west edge, where
  the spine's tree starts.

The register trees, the TAP's ``tck`` tree and the trees behind the 193
clock gates come from the tree builder, each built on its listed net only,
so the trunks stay as placed. The script then trims the lanes' pins to
each other with buffers ahead of the early drivers, and delays the root of
each register branch with delay cells and buffers until its registers'
mean arrival meets the lanes' registers' (pin arrival plus the mean of the
lane view's minimum and maximum clock tree path).

Run top-11 (commit 5dc060d, views from the routed lane of run lane-11),
slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - u_lane0
     - u_lane1
     - u_lane2
     - u_lane3
   * - lane pin arrival before trimming (ns)
     - 1.312
     - 1.159
     - 1.471
     - 1.625
   * - after four rounds of trimming (ns)
     - 1.622
     - 1.583
     - 1.588
     - 1.618

.. list-table::
   :header-rows: 1

   * - Branch
     - Mean arrival before (ns)
     - After balancing (ns)
   * - lanes' registers
     - 4.434
     - 4.404
   * - ingress strip registers
     - 1.625
     - 4.477
   * - spine registers
     - 3.673
     - 4.437

Balancing took 25 delay cells and buffers. A trial on the earlier lane
views (run lane-10) showed the register branches' own spread: the spine's
registers reached 2.83 to 4.70 ns, since the trees behind the clock gates
are built apart and the spine is 3 mm tall and 340 um wide. The tree
builder's ``-balance_levels`` did not change that spread.
