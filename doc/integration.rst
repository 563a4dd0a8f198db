Taiko-SDD integration notes
===========================

Taiko-SDD is delivered as one hard block, ``sdd_top``, in IHP SG13G2 for a
115 MHz core clock. It contains four placed copies of the hardened lane
partition ``sdd_lane`` (``u_lane0`` to ``u_lane3``, north to south), each with
five SRAM macros, and the top's own logic in an ingress strip on the west and
a spine on the east. The chip sees only ``sdd_top``. The lane's views are
handed over as well, for hierarchical timing and for checks that read the
lane alone.

The delivered release, 1.11 (runs lane-48 and top-58, commit 23b3f03), does
not sign off by the requirements' definition, which asks for one ``make
signoff`` that gives SIGNOFF PASS at every level and passes every own check.
Both levels give SIGNOFF PASS, and the own checks fail on one item: the
strict antenna check on the top's GDS finds two gate areas at one input of
``mdl_data[89]`` at a cumulative ratio of 200.03 against 200 (Antennas at
the pins). The README gives what is open.

Every run figure below comes from that release, one ``make signoff`` under
the release bars from an empty build folder, and names its run. Figures
taken at the typical corner only, or from the SRAM's typical Liberty, are
marked as estimates.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Run
   * - ``sdd_top``
     - 3,250.56 x 3,420.06
     - top-58
   * - ``sdd_lane``
     - 2,551.20 x 812.70
     - lane-48

Every signal pin sits on the die edge with a pitch of four tracks. Pins are
0.20 um wide and 0.90 um deep. Coordinates are pin centres, along the edge,
from the lower left corner.

.. list-table:: ``sdd_top`` pins (run top-58)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Pitch (um)
   * - North
     - Metal4
     - ``haddr``, ``hburst``, ``hprot``, ``hrdata``, ``hready``,
       ``hreadyout``, ``hresp``, ``hsel``, ``hsize``, ``htrans``,
       ``hwdata``, ``hwrite``
     - x 2,897.28 to 3,073.92, over the spine
     - 1.92
   * - South
     - Metal4
     - ``scan_en``, ``scan_in[31:0]``, ``scan_out[31:0]``, ``tck``, ``tdi``,
       ``tdo``, ``tdo_en``, ``test_mode``, ``tms``, ``trst_n``
     - x 2,917.44 to 3,053.76, under the spine
     - 1.92
   * - West
     - Metal5
     - ``rst_n``, ``s_model_*``, ``clk``, ``s_range_*``
     - y 1,648.50 to 1,771.14 (``clk`` at 1,708.98)
     - 1.68
   * - East
     - Metal5
     - ``irq``, ``m_rec_*``
     - y 1,653.54 to 1,766.10
     - 1.68

.. list-table:: ``sdd_lane`` pins (run lane-48)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - West
     - Metal3
     - ``mdl_*``, ``rng_*``, ``cfg_edge_west``, ``cfg_edge_east``
     - y 468.30 to 590.94
   * - East
     - Metal3
     - ``run_*`` and ``sts_*``, then ``cfg_*``, ``bist_*``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``, north to south
     - y 268.38 to 590.94 (``run_*`` and ``sts_*`` from 485.10 up,
       ``scan_*`` at 375.90 and below)
   * - South
     - Metal2
     - ``clk`` at x 1,275.84, ``rst_n`` at x 1,271.04
     -

The lane's pins are at a pitch of 1.68 um and face the top's splitter (west)
and spine (east). Its straps ``cfg_edge_west`` and ``cfg_edge_east`` are tied
inside ``sdd_top``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Uncertainty, setup and hold
   * - clk
     - ``clk``
     - 8.695 ns, and 40 ns in shift
     - 0.26 ns and 0.05 ns
   * - tck
     - ``tck``
     - 50 ns in every mode, asynchronous to clk
     - 0.26 ns and 0.05 ns

Both levels are timed with 5% on-chip variation on cell and net delays.
Crossings between tck and clk go through two-flop synchronisers (the BIST
status as one held word behind a request and acknowledge toggle) and are
bounded to 8.695 ns with ``set_max_delay``.

The chip must clock the registers that face the block's ports with the
block's mean clock arrival, which is the reference of every port budget
below. The figures are sign-off's, with the parasitics it extracts, from the
whole sign-off of each run.

.. list-table:: Published clock figures (ns)
   :header-rows: 1

   * - Level, clock
     - Mean arrival, slow
     - Typical
     - Fast
     - Clock skew, slow
     - Port-register skew, slow
     - Run
   * - ``sdd_top``, clk
     - 4.411
     - 2.789
     - 1.893
     - 0.778
     - 0.330 (limit 0.5), 0.338 in shift (limit 1.2)
     - top-58
   * - ``sdd_top``, tck
     - 1.111
     - 0.726
     - 0.500
     - 0.043
     - 0.040 (limit 1.5)
     - top-58
   * - ``sdd_lane``, clk
     - 3.349
     - 2.121
     - 1.443
     - 0.608
     - 0.312 (limit 0.5), 0.440 in shift (limit 1.2)
     - lane-48

The lane's Liberty views publish its insertion delay as clock-tree-path arcs
on ``clk``, taken from the flow's own extraction (run lane-48).

.. list-table:: ``sdd_lane`` clock-tree-path arcs on ``clk`` (ns, run lane-48)
   :header-rows: 1

   * - Corner
     - Minimum, rise and fall
     - Maximum, rise and fall
   * - Slow
     - 3.146 and 3.236
     - 3.692 and 3.818
   * - Typical
     - 1.983 and 2.076
     - 2.338 and 2.447
   * - Fast
     - 1.366 and 1.397
     - 1.598 and 1.648

Measured flat from the top's ``clk`` pin over the 18,656 flops of the four
lanes, with the parasitics of both levels joined into one SPEF
(scripts/merge_spef.py), the latest lane flop sees 4.936 ns at the slow
corner, inside the specification's limit of 5.1 ns, and the lane flops'
skew is 0.579 ns (4.358 to 4.936 ns), inside its 0.8 ns. At the fast corner
the figures are 2.159 ns and 0.253 ns (runs lane-48 and top-58). The lanes'
clock pins arrive at 1.157 to 1.219 ns at the slow corner on the top's
extracted wires (second ECO round of run top-58). The top's own flops lie
at 4.278 to 4.987 ns flat (mean 4.643 ns) against a mean of 4.550 ns at the
lanes' flops. The lanes' SRAM clock pins are not flops and are not held to
these limits. They see 4.301 to 4.562 ns at the slow corner.

The top's ECO works on the extracted wires of the routed top. In run top-58
it balanced the lanes' clock pins with two cells and the spine's register
branches with three, put delay cells on 141 of the 394 data pins behind lane
outputs and added 27 hold buffers, 388 cells changed in all. Its second
round, on the re-extracted database, added no hold buffer and no cell at
the lanes' clock pins (7 cells changed).

Port budgets
------------

Each budget is the external delay, counted from the mean clock arrival of
the level. An input budget is the time the driving logic outside may take
after the clock edge, and an output budget is the time left for the logic
outside before the capturing edge. Every minimum delay is 0 ns. Inputs are
driven by ``sg13g2_buf_4``.

.. list-table:: ``sdd_top``
   :header-rows: 1

   * - Interface
     - Ports
     - Input (ns)
     - Output (ns)
     - Load
   * - Streams
     - ``s_range_*``, ``s_model_*``, ``m_rec_*``
     - 3.5
     - 4.3
     - 20 fF
   * - AHB-Lite, interrupt
     - ``h*``, ``irq``
     - 4.8
     - 4.3
     - 20 fF
   * - Scan and reset
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``scan_out``
     - 40% of the clk period (3.478 ns, 16 ns in shift)
     - 40% of the clk period
     - 20 fF
   * - TAP
     - ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 40% of tck (20 ns), from the mean tck arrival
     - 40% of tck (20 ns)
     - 20 fF

.. list-table:: ``sdd_lane``, split with the top
   :header-rows: 1

   * - Interface
     - Ports
     - Input (ns)
     - Output (ns)
     - Load
   * - Beats, runs, configuration, status, BIST, scan
     - ``rng_*``, ``mdl_*``, ``run_*``, ``cfg_*``, ``sts_*``, ``bist_*``,
       ``scan_*``, ``test_mode``
     - 40% of the period (3.478 ns, 16 ns in shift)
     - 40% of the period
     - 50 fF
   * - Reset
     - ``rst_n``
     - 60% of the period (5.217 ns)
     -
     -

The lane's ``rst_n`` arrives later because in scan it comes from the top's
pin through the reset bypass and the top's buffers to four lanes. The SDC in
the hand-off folders carries these budgets as absolute delays, referred to a
register at the mean clock arrival of the built tree.

Reset protocol
--------------

The tester and the system drive the resets as below (Taiko-SDD
specification, section Reset protocol). Each mode's constraints in the
hand-off folders time exactly what the protocol leaves free.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``rst_n``
     - ``trst_n``
     - What is timed
   * - func
     - asserted at any time, released on a clk edge within the input budget
       (40% of the period from the mean clock arrival)
     - held low
     - release through the core synchroniser to every core register, as
       recovery and removal against clk, and ``rst_n`` straight to the
       AHB-Lite front end as a port path
   * - bist, tap
     - as in func
     - released within the TAP input budget (40% of the tck period) after a
       rising tck edge, then held high for the access
     - as in func, and ``trst_n`` to the TAP registers as recovery and
       removal against tck, on both tck edges
   * - shift, capture
     - held high from before the first shift to after the last capture pulse
     - free
     - no release from ``rst_n``: with ``test_mode`` high the pin reaches the
       registers directly, and the tester never toggles it during scan

- The core synchroniser's output feeds a buffered reset tree. In the top
  it runs from the synchroniser down the ingress strip to a tap at the west
  end of each lane's south channel and a driver under the lane's ``rst_n``
  pin, beside the lane's clock spoke.
- ``trst_n`` has a tree of its own, built in the top's place stage: five
  repeaters over the 2.8 mm from its pin on the south edge to the TAP, then
  a root, one middle buffer and eight leaf buffers over its 58 flops (run
  top-58).
- ``rst_n`` reaches the tck synchroniser's two flops asynchronously. That
  release is a crossing from clk to tck, and the two stages absorb it.
- Reset is covered by the four-state reset check (no control output unknown
  after reset) and by the functional testbench, not by scan patterns. On
  the final netlists of runs lane-48 and top-58 the reset check found no
  control output unknown in any of its 638 cycles.

Test protocol
-------------

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
     - func, bist, tap
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - clk
     - 40 ns (25 MHz)
     - 8.695 ns
     - 8.695 ns
   * - Core reset
     - from ``rst_n``
     - from ``rst_n``
     - through the two-flop synchroniser

- ``test_mode`` is held high for a whole scan session and low in every other
  use, because it bypasses the reset synchroniser.
- ``scan_en`` changes only in dead cycles at shift speed between shift and
  capture. It is timed as a test port in the shift mode, so its tree settles
  within one 40 ns cycle.
- There are 32 chains. Chain i runs from ``scan_in[i]`` through lane 3,
  lane 2, lane 1 and lane 0, then the top's own flops, to ``scan_out[i]``.
- Chains are 751 to 756 flops long, of which 145 or 146 in each lane
  segment (runs lane-48 and top-58).
- Lockup latches (``sg13g2_dllrq_1``, transparent while the clock is low)
  end every lane segment and join the top's segments across clock branches:
  48 in each lane and 200 in the top (runs lane-48 and top-58). This gives
  the lane crossings half a shift period of hold margin.
- The top's clock-tree stage puts a buffer beside each of the lanes'
  128 scan outputs (run top-58), so that a lane's end lockup latch drives
  only a short wire and not the channel or the ingress strip.
- Scan flops are ``sg13g2_sdfrbp_1``. Clock gates are ``sg13g2_slgcp_1`` with
  their test enable on ``scan_en``.
- The 86 flops on tck (the TAP and its side of the crossings) are not on
  the chains (run top-58).

On the final netlists of runs lane-48 and top-58 our scan check traced all
32 chains from ``scan_in[i]`` through the four lanes to ``scan_out[i]`` and
passed its check of every flop type. Its simulation then shifted through
every chain with five captures in between (5,681 shift cycles, captures at
cycles 1,576, 2,397, 3,218, 4,039 and 4,860) and found no mismatch and no
unknown value in any chain. The captures load different patterns into the
chains, so that 126 of the 267 clock gates were seen both open and closed.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``trst_n``
resets it asynchronously to Test-Logic-Reset with IDCODE selected, and
Capture-IR loads 0001. ``tdo`` changes on the falling edge of ``tck``, and
``tdo_en`` is high in Shift-IR and Shift-DR. Boundary scan belongs to the
chip.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x05DD_A0C1
   * - MBIST_START
     - 1000
     - 1 bit, a 1 shifted in starts March C- at Update-DR
   * - MBIST_STATUS
     - 1001
     - 22 bits, captured in Capture-DR: 19:0 fail bits, 20 DONE, 21 BUSY
   * - BYPASS
     - 1111 and every other code
     - 1 bit

On the final netlists of runs lane-48 and top-58 our TAP check read IDCODE
as 0x05DD_A0C1 after ``trst_n``, after Test-Logic-Reset and after loading
the instruction, and Capture-IR gave 0001 each time. BYPASS and an unused
code each returned the shifted data one bit later.

Memory BIST
~~~~~~~~~~~

March C- runs on all 20 macros at once and takes 5,127 clk cycles, 10 x 512
operations and the pipeline. The bench's ``bist`` test reads this count in
BIST_CYCLES after a start from either port, with every macro passing, on
the RTL and on the final netlist in the sign-offs of runs lane-48 and
top-58. Our BIST check on the final netlists of these runs started March C-
once from AHB-Lite and once from the TAP. Both runs ended with DONE set,
BIST_CYCLES at 5,127 and all 20 macros passing, in BIST_STATUS and in
MBIST_STATUS. With one bit of ``u_model_sram1`` in lane 2 held stuck in the
SRAM's behavioural model, the same check fails and names that macro alone.

.. list-table::
   :header-rows: 1

   * - Port
     - Start
     - Result
   * - AHB-Lite
     - write 1 to bit 0 of BIST_CTRL (0x02C)
     - BIST_STATUS (0x030): 19:0 fail bits, bit 5k + m for macro m of lane
       k, 24 DONE, 25 BUSY, 26 started from AHB-Lite, 27 started from the
       TAP. BIST_CYCLES (0x034): length of the last run. STATUS (0x014):
       4 BIST_DONE, 5 BIST_ABORT. ``irq`` when IRQ_BIST_EN is set.
   * - TAP
     - MBIST_START, Update-DR with a 1
     - MBIST_STATUS

A start from the TAP crosses into the clk domain as a toggle through a
two-flop synchroniser and reaches the controller three to four clk cycles
after Update-DR. The status that the TAP reads crosses back as one word. The
clk side holds BUSY, DONE and the fail bits and toggles a request, tck loads
all 22 bits when the synchronised toggle changes, and the clk side holds a
new word only after tck has acknowledged the load. A capture therefore never
mixes two states of the controller: one with DONE set holds that run's fail
bits, so a test can poll MBIST_STATUS until DONE and take the fail bits from
that capture. The tck copy is cleared by ``rst_n`` and kept through
``trst_n``.

A start stops inspection: both streams stall and every band in flight is
dropped (BIST_ABORT is set when one was). Starts from both ports in one
cycle give one run with both source bits set, and a start while BIST runs is
ignored. A TAP start is lost while ``rst_n`` is low and for the two tck
cycles after it rises.

Power grid
----------

The block has one supply pair, VDD and VSS, at 1.2 V nominal. The chip feeds
it at 20 TopMetal2 taps, ten per rail, five on the north and five on the
south edge. Each tap lies on the outermost TopMetal2 strap of its rail,
where that strap crosses one of the rail's wide TopMetal1 straps: two in the
ingress strip and three in the spine.

.. list-table:: Taps of ``sdd_top`` (run top-58), TopMetal2
   :header-rows: 1

   * - Rail
     - x (um)
     - y, south (um)
     - y, north (um)
   * - VDD
     - 93 to 107, 173 to 187, 2,850.87 to 2,880.87, 3,004.19 to 3,034.19,
       3,157.51 to 3,187.51
     - 22.78 to 32.78
     - 3,401.26 to 3,411.26
   * - VSS
     - 53 to 67, 133 to 147, 2,774.21 to 2,804.21, 2,927.53 to 2,957.53,
       3,080.85 to 3,110.85
     - 5.78 to 15.78
     - 3,384.26 to 3,394.26

Inside the block, 10 um TopMetal2 straps run east-west, 57 per rail at a
pitch of 60.33 um over the whole die (run top-58), and join
every TopMetal1 strap they cross. TopMetal1 straps run north-south: pairs
14 um wide in the ingress strip, 30 um wide in the spine, and 4 um links
across the channels in line with the lanes' straps. The wide straps reach
the Metal1 rails through via arrays of at most four cuts at each crossing,
so that signal tracks pass under them. The lane's supply pins are its own
TopMetal1 straps, 4 um wide and full height, 34 per rail at a pitch of
75.60 um (VSS from x 19.3 um, VDD 8 um east of it, run lane-48). Below them
each lane has Metal5 straps east-west and Metal1 rails.

The static-drop limit is 2% per rail at 1.25 times peak draw, which is 1.6%
at peak draw, shared as 0.6% for the lane and 1.0% for the top.

.. list-table:: Measured draw and static drop
   :header-rows: 1

   * - Level
     - Full-rate inspection
     - BIST of all macros
     - Static drop, VDD and VSS
     - Runs
   * - ``sdd_lane``
     - 29.94 mW
     - not measured
     - 0.082% (0.98 mV) and 0.059% (0.71 mV), at 29.94 mW
     - lane-48
   * - ``sdd_top``, lanes included
     - not measured
     - 131.16 mW, of which 11.38 mW is the top's own logic and
       29.94 mW each lane at full rate
     - 0.691% (8.29 mV) and 0.627% (7.52 mV), at 131.16 mW
     - top-58 (lanes from lane-48)

All draw figures, and the drops computed from them, are estimates: the power
check runs at the typical corner only, takes its activity from a simulation
without cell delays (glitch power left out), and reads the SRAMs' typical
Liberty. At the top the power check counts each lane with its own run's
full-rate draw, so the top's figure on the BIST workload joins the top's own
logic at its BIST activity to the lanes' full-rate draw. The lane's draw on
the BIST of all macros and the top's draw at full rate need power runs of
their own on other workloads, and neither was run in this release.
Each level's drop is inside its share.
The top's worst drop on VDD is on the west edge of the ingress strip,
level with the ``clk`` pin, at ``hold26524`` (x 29 um, y 1,708 um), and on
VSS in the ingress strip at the clock buffer
``clkbuf_5_30__f_clk_west_net`` (x 181 um, y 1,864 um, run top-58).

Routing layers and keep-outs
----------------------------

The block uses every layer up to TopMetal2 over its whole outline, so no
chip wire may cross it. The chip reaches it only at its pins and taps.

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
     - Owns
     - Wire by layer (mm)
   * - ``sdd_lane``
     - Metal2 to Metal5
     - Metal1 rails, Metal5 straps, TopMetal1 pin straps
     - Metal1 to Metal5 over its whole outline, TopMetal1 at its straps
     - Metal2 558, Metal3 1,009, Metal4 249, Metal5 909 (run lane-48)
   * - ``sdd_top``
     - Metal2 to TopMetal1
     - Metal1 rails, TopMetal1 straps and links, TopMetal2 straps
     - everything outside the lanes, TopMetal1 over the lanes between their
       straps, and TopMetal2 everywhere
     - Metal2 985, Metal3 813, Metal4 689, Metal5 33, TopMetal1 16 (run top-58)

The lane's abstract blocks Metal1 to Metal5 over the whole lane and shows
TopMetal1 as drawn. Each pair of lane straps blocks 12 um of TopMetal1, so
the top crosses a lane on TopMetal1 in the gaps of 63.6 um between them
(run lane-48).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Lane macros
     - one row along the north edge, R0, 5.34 um below it, with the row's
       ends 10.08 um from the west edge and 9.92 um from the east edge and
       19.68 to 20.16 um between macros (run lane-48)
   * - Lane keep-out
     - 15 um under the macros' pin edge, 10 um beside each macro, no cells
   * - Lane core margins
     - 2.40 um east and west, 3.78 um north and south (run lane-48)
   * - Top margins
     - about 40 um around the strip, the lanes and the spine (39.90 um north
       of ``u_lane0`` and south of ``u_lane3``). From the die edge to the
       rows 3.84 um west and east, 3.78 um south and 6.72 um north (run
       top-58)
   * - Ingress strip and spine
     - 160 um and 460 um
   * - Channels between lanes
     - 29.82 um (run top-58), soft blockages, so that only clock and repair
       buffers are placed there
   * - Lane origins
     - x 199.68 um, y 2,567.46 (``u_lane0``), 1,724.94, 882.42 and 39.90 um
       (``u_lane3``), orientation N (run top-58)

Antennas at the pins
--------------------

Each input of ``sdd_top`` that drives a gate has one ``sg13g2_antennanp``
beside its pin, inside the core (144 diodes in run top-58, and the 26 inputs
that drive nothing have none). The diodes are placed before global routing,
so that the router joins each one below the pin's layer. Inside the block,
each lane input pin and each top gate behind a lane output carries a diode
as well (664 and 455 in run top-58).

Inside the lane, a stage after the lane's ECO holds the routed lane to the
strict antenna check (the kit's deck with a diffusion counted only from the
layer that joins it to the gate) and puts a diode beside each gate that it
marks, for at most two rounds. The flow's own checker counts a diffusion
anywhere on the net, so a gate that its driver or diode joins only on a
higher metal passes that checker and fails the strict one. The lane's flow
also reads the SRAM views with each input's gate area reduced, so that its
checker counts the macro's own metal behind the pin. In run lane-48 the
strict check gave no marker on the routed lane, so the stage added no
diode.

On the top's layout, lanes included, the strict check of run top-58 gives
12 markers: the two gate areas of one input of the scan flop
``mdl_data[89]`` in the ingress strip (x 143 um, y 1,434 um) reach a
cumulative ratio of 200.03 against Ant.b's 200 on Metal2, and the deck
reports them again on each layer above. Sign-off's antenna check passes the
same layout.

``sdd_top.lef`` gives each signal pin the gate and diffusion area of the
cells on its net, summed from the kit's cell LEF (``ANTENNAGATEAREA`` under
``ANTENNAMODEL OXIDE1``, and ``ANTENNADIFFAREA``, without a layer). The
block's own metal is left out, so the chip's checker counts the chip's wire
alone. OpenROAD's checker reads these figures: on top-58's abstract a 4 mm
chip stub on the pin's layer passes at seven pins on the four edges, each
held to the limit that its pin's diffusion gives (40,308 at most inputs).
With the diffusion areas removed, 8 mm stubs at the same pins all break
Ant.b's 200 (``clk``, which drives two root buffers, at 350). In run
top-58 every input that drives a gate shows at least the diode's
2.0154 um2 of diffusion, and every output its driver's diffusion
(0.2992 um2 or more). The lane's figures are written to
``sdd_lane.antenna`` (pin, gate area, diffusion area, in um2), which the
top's abstract reads for the lane pins on its nets; the lane's LEF is kept
as the top's flow reads it, without antenna figures.

Spare cells
-----------

Each level carries groups of spare cells for metal-only fixes. The
specification gives the mix, the pattern and the distance bound. The place
stage lists each level's groups in ``reports/3_place.spares.txt`` of the
level's build folder, with the group's index, its planned centre and the
part of the logic that it serves. The legalized places are in the level's
DEF and database.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Cell of group g
     - ``spare_<g>_<kind>_<n>``, kind one of ``inv``, ``nand``, ``nor``,
       ``aoi``, ``oai``, ``mux``, ``buf``, ``flop``, ``tie``
   * - Tie cell of group g
     - ``spare_<g>_tie_0`` (``sg13g2_tielo``)
   * - Tie net of group g
     - ``spare_<g>_low``
   * - Second tie cell and net of group g, where an ECO split the tie net
       (specification, Spare cells)
     - ``spare_<g>_tie_0_split`` on ``spare_<g>_tie_0_split_net``. Runs
       lane-48 and top-58 have none

A query such as ``get_cells spare_*_mux_*`` finds every spare multiplexer,
and ``spare_<g>_*`` one whole group. The table counts the groups and cells
of runs lane-48 and top-58.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area, um2
     - Farthest logic cell from a group
   * - ``sdd_lane``
     - 42, 16 of them at the control pitch
     - 504
     - 7,163
     - 218.0 um
   * - ``sdd_top``
     - 44, 36 of them at the control pitch
     - 528
     - 7,504
     - 297.7 um

Metal-only fix
~~~~~~~~~~~~~~

The base layers, contacts and every cell stay as they are. A fix changes
the signal wiring and vias only, Metal1 to Metal5 in a lane and Metal1 to
TopMetal1 in the top. The supply grid stays. We take the nearest group that
has the cells the fix needs and, for each spare input used:

- cut its Metal1 link to the tie net at the pin and wire it to the new
  driver,
- wire its output to the loads that the fix moves, after cutting them off
  their old driver,
- leave every unused input on the tie net, so that no input floats.

A spare flop joins the clock tree at the output of the nearest leaf buffer
of clk, whose other loads are flops of the same branch. The extra wire
adds to that branch's insertion delay, so the fix is extracted and timed
again against the lane's insertion and skew limits. RESET_B goes to the
local reset net of the logic being fixed, D to the new logic.

To keep the flop under test, it is put on a chain between two neighbouring
chain flops of the same clock branch. The Q of the upstream flop then
drives the spare's SCD, the spare's Q drives the downstream flop's SCD, and
SCE goes to the nearest ``scan_en`` buffer. That chain grows by one flop,
so the test patterns are generated again. A spare flop left with SCE low is
off the chains and is counted as such by the scan check.

Hand-off files
--------------

Each level's folder is filled by make. ``make top`` builds the lane first,
since the top reads the lane's views and layout.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``final.gds``
     - layout, with the lanes' in the top's and the SRAM macros' in the lane's
     - ``make lane``, ``make top``
   * - ``sdd_lane.lef``, ``sdd_top.lef``
     - abstract with pins, supply straps and blockages; ``sdd_top``'s pins
       carry their antenna gate and diffusion areas
     - ``make lane``, ``make top``
   * - ``sdd_lane.antenna``, ``sdd_top.antenna``
     - each signal pin's gate and diffusion area on its net, in um2
     - ``make lane``, ``make top``
   * - ``sdd_LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C,
       from the routed layout with its extracted parasitics
     - ``make lane``, ``make top``
   * - ``final.v``
     - final netlist, scan chains and lockup latches included
     - ``make lane``, ``make top``
   * - ``final.spef``
     - parasitics at nominal RC
     - ``make lane``, ``make top``
   * - ``final_slow.spef``, ``final_typ.spef``, ``final_fast.spef``
     - the same parasitics with the capacitance at 1.12, 1.0 and 0.88 times
       nominal, as sign-off scales them
     - ``make lane``, ``make top``
   * - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``bist.sdc``, ``tap.sdc``
     - each mode's constraints, with the port budgets resolved against the
       built clock tree
     - ``make lane``, ``make top``
   * - ``final.odb``
     - routed database
     - ``make lane``, ``make top``
   * - sign-off's parasitics and report (``build/signoff/LEVEL``)
     - SPEF per corner as sign-off extracts it, and every check's figures
     - ``make signoff``

The folders are ``build/sdd_lane/handoff`` and ``build/sdd_top/handoff``.
``make all`` makes both, and ``make signoff`` rebuilds both levels and runs
the whole sign-off and our own checks on the final netlists. The hand-off
folders of runs lane-48 and top-58 hold every file of the table that
``make lane`` and ``make top`` write. Each timing view is written in an
OpenROAD session of its own with only its corner loaded, so that the fast
view carries the fast clock-to-output delays (the lane's rising-edge
outputs start at 1.64 ns in the fast view and 3.80 ns in the slow one, run
lane-48).

Open items
----------

The sign-off status of each level is given in the README. Run lane-48
passes 29 checks in its recorded sign-off and 30 under the release bars.
Run top-58 passes 30 checks in its recorded sign-off and 31 under the
release bars, its check of the lane's release run among them. Every check that applies passes at both levels, among them slack,
clocks, electrical, routing, parasitics, sign-off's antenna check, DRC, LVS,
equivalence, gate-level simulation, power and static drop.

.. list-table:: Closest margins of ``sdd_top`` (run top-58)
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Where
   * - Setup, slow corner
     - +0.201 ns
     - 0 ns
     - ``hready`` to ``u_ahb_front.error_first``
   * - Hold, fast corner
     - +0.054 ns
     - 0 ns
     - ``u_scheduler.record_count[3]`` to ``u_scheduler.next_data[27]``
   * - Port-register skew on clk, slow corner
     - 0.330 ns, 0 of 428 port registers over
     - 0.5 ns
     - ``u_labeler.u_run_list.g_slot[58].label_q[2]`` at 4.081 ns against a
       mean of 4.411 ns
   * - Capacitance, slow corner
     - 255.4 fF
     - 300 fF
     - output of the placement buffer ``place18529``
   * - Lanes' latest flop, flat, slow corner
     - 4.936 ns
     - 5.1 ns
     - lane flops, both levels' parasitics joined

For runs lane-48 and top-58 these items are open or were not measured:

- Flat timing joins both levels' parasitics into one SPEF per corner
  (scripts/merge_spef.py). 27,314 drivers have no parasitics, and the
  check finds that none of them drives a load. No driver is partly
  annotated. Flat timing meets setup in every mode at the slow corner (func
  +0.079 ns) and hold at the fast corner (+0.054 ns). Its
  timing of the lanes is flat, and sign-off times them by their views, so
  the two can disagree.
- Capture in our scan check runs at 40 ns with zero-delay cells, so it
  shows the captured logic values but not at-speed capture, which only
  sign-off's capture mode times.
- The antenna figures in ``sdd_top.lef`` leave out the block's own metal
  on each pin's net, and no chip-level antenna check has been run with
  them.
