Run top-25: the top's ECO on the extracted wires
=================================================

Run top-25 starts from run top-23's routed database. Every stage before the
ECO had the same inputs (make found their hashes unchanged), so only the
ECO stage and the stages after it ran again, at commit 1bc6a6a, eight
threads. It closes the four sign-off misses of top-23 (runs/lane15_top20_23.rst).

What top-23's sign-off showed
-----------------------------

Read from the sign-off reports of top-23 and from sessions of our own on its
databases (scratch scripts, not kept):

- **Register branches.** Grouped by the branch root that each register
  hangs from, sign-off's clock arrivals (slow corner, midway between early
  and late) averaged 4.04 ns on the spine's two branches (``clk_east_root``
  and ``clk_east_gates_root``, 4,802 registers), 4.59 ns on the ingress
  strip's two (667 registers), and about 4.84 ns at the lanes' registers.
  The tree stage had balanced all of them to within 0.03 ns of 4.87 ns on
  its estimate. The difference lies in the wires: the spine's trunk from
  ``clk_east_feed`` to ``clk_east_middle``, routed on Metal3, took 0.277 ns
  extracted against 0.426 ns estimated, and ``clk_east_root``'s input came
  at 2.745 ns against 3.383 ns. The tree stage estimates every clock wire
  at the kit's clock resistance (2.49 ohm/um in the platform's RC table,
  against 1.54 ohm/um for Metal3 there).
- **Port-register skew.** Sign-off's mean is that of all 5,672 registers
  of clk (4.091 ns), which the spine dominates; the strip's port registers
  sat 0.5 ns after it. An own measure with sign-off's definitions (mean of
  the midway arrivals of every register, port registers walked from the
  ports and from scan_out) gave 0.533 ns with 31 over, as sign-off did.
- **Port budgets in the flow.** The constraints take their reference
  register by the mean clock arrival when they are read, and the ECO read
  them before the extracted wires, with none at all: on top-23's final
  database the flow read hold at hready +0.031 ns that way and -0.003 ns
  with the constraints read after the wires, where sign-off read
  -0.018 ns; the mean then came out at 4.0913 ns, sign-off's figure.
- **Scan setup.** Lane 0's ``scan_out[0]`` is driven by the lane's end
  lockup latch on its east edge, and chain 0's top segment lies in the
  strip 2.6 mm west. The latch drove 161 fF at a slew of 1.0 ns, and the
  wire with three buffers took 1.70 ns of the half period.
- **trst_n buffer.** The ECO's repair made the buffer ``wire26448`` and
  timed it without wire, since nets that an ECO makes have no extracted
  parasitics; sign-off read 337.2 fF.

A scratch session on top-23's final database, with the constraints read
after the wires, showed the effect of balancing before committing it: ten
cells at the branch roots took the branches to 4.89 to 4.95 ns (flow's late
arrival, lanes 4.94 ns), setup from -0.097 to +0.017 ns, hold at hready
from -0.003 to -0.030 ns ahead of any repair, and port skew from 0.533 to
0.379 ns.

What changed (flow/sdd_top/eco.tcl, flow/sdd_top/eco2.tcl, Makefile)
--------------------------------------------------------------------

- The top's ECO stage reads its constraints once the extracted wires are
  in.
- After the lanes' clock pins, the register branches are balanced to the
  lanes' registers on the extracted wires: buffers and delay cells at the
  branch roots, as the tree stage does on estimates.
- A buffer (sg13g2_buf_8) by each of lane 0's 32 scan outputs.
- Port registers are measured against the mean of all registers of clk,
  with the measure that the constraints use; the early ones would get a
  leaf buffer (none needed it).
- A second round, 5_eco2, in a session of its own: the first round's routed
  database extracted again, then repair_design, setup and hold repair and an
  incremental route. The final stage reads 5_eco2.

Figures
-------

.. list-table:: ECO rounds of top-25, slow corner unless named
   :header-rows: 1

   * - Figure
     - first round (5_eco)
     - second round (5_eco2)
   * - Lane clock pins
     - 1.214 to 1.651 ns before, 1.882 to 1.945 ns after 13 cells
       (as in top-23)
     - unchanged
   * - Register branches, flow's late arrival
     - spine 4.214 and 4.221 ns, strip 4.823 and 4.814 ns, lanes
       4.912 ns before; 4.875 to 4.949 ns after 10 cells in 4 rounds
     - unchanged
   * - Port registers against the mean of all registers
     - -0.346 to +0.363 ns (mean 4.647 ns), no trim
     - -0.342 to +0.390 ns (mean 4.721 ns), no trim
   * - Delay cells behind lane outputs
     - 72 of 384 data pins
     - none (not run again)
   * - Repair
     - 30 buffers on 9 nets (3 capacitance misses), no setup miss, 3 hold
       buffers
     - 1 buffer (3 capacitance misses), 2 hold buffers
   * - Cells changed, nets rerouted
     - 193, 153
     - 3, 3
   * - Routing
     - 0 violations after one antenna round, 967 s
     - 0 violations after one antenna round, 748 s
   * - Flow's timing after the round, own extraction
     - setup +0.500 ns, hold +0.048 ns, one net at 0.34 pF against 0.30 pF
     - setup +0.208 ns, hold +0.051 ns, no slew or capacitance miss

The second round read hold at +0.019 ns (``shadow_frame_bands[3]``, an
``hwdata`` path) and put in two hold buffers; its worst setup went from
+0.456 ns before the round to +0.208 ns after it, on ``hwdata[3]`` to
``shadow_frame_bands[1]``, so the buffers probably sit on that path (not
traced).

.. list-table:: Sign-off's slack, clocks and electrical checks (``signoff run --only slack,clocks,electrical``)
   :header-rows: 1

   * - Figure
     - top-23
     - top-25
   * - Setup, slow corner
     - -0.097 ns, 2 endpoints (lane 0's scan outputs)
     - +0.209 ns (``hwdata[3]`` to ``shadow_frame_bands[1]``)
   * - Hold, fast corner
     - -0.018 ns, 6 endpoints (``hready``, ``hwdata``)
     - +0.049 ns (``hready`` to ``access_index[1]``)
   * - Port-register skew, slow corner
     - 0.533 ns, 31 of 426 over, mean 4.091 ns
     - 0.369 ns, 0 over, mean 4.719 ns (worst
       ``u_labeler.u_table.entry_stats[259]`` at 5.088 ns, the last flop
       of a chain)
   * - Port-register skew, typical and fast corners
     - passed
     - 0.225 ns and 0.144 ns
   * - Capacitance
     - ``trst_n`` buffer 337.2 fF against 300 fF
     - worst 275.4 fF (``place19325``)

Those three checks failed only on the pending rows, which no longer had
anything under them, so the rows were removed. The whole sign-off of the
same database and the release run follow in runs/release_1_1.rst.

Own layout-target check on top-25's final database: lane insertion flat
from clk 4.843 ns at the slow corner (limit 5.10 ns), lane skew 0.373 ns,
fast corner 2.125 ns and 0.225 ns. The top's flops now lie at 4.593 to
5.371 ns (mean 4.968 ns) and the lanes' at a mean of 4.632 ns: the branches
were balanced to the lanes' pin arrival plus the midpoint of the view's
shortest and longest internal clock path (2.996 ns), which lies 0.34 ns
above the lanes' actual mean.

Flat timing on top-25's finals
------------------------------

Our flat-timing check (scripts/flat_timing.tcl) read both netlists with the
top's SPEF and one copy of the lane's SPEF for each lane. On top-25's finals
it failed: hold -0.080 ns at the slow corner in func, 6 endpoints, all from
lane outputs to the labeler (``u_lane3/run_end[1]`` to
``u_labeler.g_fifo[0].end_q[1]``), where sign-off, timing the lanes by
their views, read the same paths at +0.63 ns (slow) and +0.18 ns (fast).

Reading the check's paths showed why. A net that crosses a lane's edge
has one part in each file, and the timer kept the top's part alone: the
lanes' clock pins were driven with 32 fF where the lane's own extraction has
76 fF of wire between its clk pin and its first clock buffer (117.7 fF with
the two buffers' pins, the figure that the lane's view gives the pin). The
lanes' clocks came 0.33 ns early in the flat reading, which made lane-to-top
hold look that much worse. Checked on the same reading, none of the 22,287
drivers without parasitics drives a load (21,594 are unused Q_N outputs);
the 835 partially annotated drivers are the crossing nets.

The check now joins the files into one SPEF of the flat design for each
corner (scripts/merge_spef.py): each crossing net becomes one network,
joined at the lane pin, and the check fails where a driver with a load has
no parasitics or any driver is only partly annotated. Seen on top-25's
finals, func mode:

.. list-table::
   :header-rows: 1

   * - Reading
     - Slow corner
     - Fast corner
   * - Two files, as before
     - setup +0.053 ns, hold -0.080 ns (6 endpoints, lane to top)
     - not run in this mode alone
   * - One merged file, 0 partially annotated drivers
     - setup -1.028 ns (12 endpoints), hold +0.225 ns
     - setup +2.188 ns, hold +0.026 ns (``hready`` to ``access_index[1]``)

The merged reading shows what the two-file reading had hidden on the other
side: the paths from one lane's scan_out to the next lane's scan_in, in half
a period from the lane's end lockup latch, miss by 1.03 ns at 115 MHz. The
lane's output buffer there (``scan_out_buffer_4``, an sg13g2_buf_1) drives
259 fF of lane and top wire at a slew of 1.6 ns, and the next lane's first
cell, a delay cell, then takes 1.15 ns. Sign-off, through the lanes' views,
read these paths as met. They are timed in func, capture, bist and tap,
where scan_en is held low and the scan-data pin is not selected, but sign-off
times them, so they are fixed rather than excepted: the ECO of the next run
puts a buffer by every lane's scan_out pin, lanes 1 to 3 as well as lane 0.

Left open
---------

- The tree stage still estimates clock wires at the kit's clock resistance,
  so its balance is off by up to 0.8 ns once routed; the ECO corrects it on
  the extracted wires. Estimating the trunks at the resistance of the layer
  they are routed on is the cause's own fix and has not been tried.
- The branch target counts the lanes' internal latency as the view's
  midpoint, which the layout check read 0.34 ns above the lanes' mean; that
  reading lost the lanes' clock-pin wires (see below and
  runs/top26_27_lane_insertion.rst), and with the parasitics joined the
  lanes and the top's registers agree within 0.007 ns (top-26).
- The lane's ECO (flow/lib/eco.tcl) still reads its constraints before its
  extracted wires; the lane signs off (run lane-15) and was not rebuilt.
- The flow's own reports after the ECO rounds and in the final stage read
  the constraints before the wires (final: setup +0.219 ns, against
  sign-off's +0.209 ns).
- The tree stage's port-register trim (flow/sdd_top/port_skew.tcl) still
  compares the port registers with their own mean, and its header says
  that sign-off does the same. That is wrong: sign-off counts from the
  mean of all registers of clk. The file was left as it is so that the tree
  stays as built; the ECO's measure (flow/sdd_top/eco.tcl) is the one that
  counts.
