Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. The faults that could be
shown with a failing case are listed here with the fix that the plan took and
the test or run that covers each. A second reading of the plan later added S1
to S4, and a clean part that failed on the design added S5. Run names refer to the top-level testbench (``+test=NAME``) and to the
flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile rising 20 LSB per pixel in x with a ridge in y, displaced by 1.3
       pixels. The shift and the offset are both taken from the same error, so
       the passes undo each other and every height is flagged at 26 LSB.
     - high
     - The accumulators also sum the gradients and their moments, and the
       plane increments are taken from the error left after the shift
       increment.
     - Model self-check, ``registration`` run (under 2 LSB of residual on the
       20 and 5 LSB per pixel ramps)
   * - R2
     - Back-to-back lines. Lane 0 needs 64 beats where the stream carries 62,
       so a two-beat skid buffer drops ``tready`` twice a line.
     - medium
     - The splitter sends each real beat to every lane that needs it in the
       cycle it arrives. The edge lanes copy their edge height into the halo.
     - ``burst`` and ``workload`` runs, stall count 0
   * - R3
     - A tile of band 0 with a negative y shift reads ring slot 31, which holds
       the previous frame or power-up contents.
     - high
     - Frames are whole bands with a checked length, ring slots are counted
       across frames and model rows are clamped to the frame.
     - ``registration`` run (first and last band at both clamp limits),
       gate-level runs from random memory contents
   * - R4
     - A pit on rows 8k+6 and 8k+7 is still open when band k's labeling ends.
     - medium
     - A band's records are the regions that its rows close. Every open
       region closes at a frame's end.
     - ``regions`` run
   * - R5
     - In the residual pass the range macro takes a read and a write every
       four cycles, and a band writer with free-running access stalls the input.
     - medium
     - A fixed four-phase port schedule and a two-word band writer queue.
     - ``burst`` run with bursts over residual passes, stall count 0
   * - R6
     - An AHB-Lite write in the first cycle after ``rst_n`` rises completes with
       OKAY while the slave is still in reset, and is lost.
     - high
     - The front end is reset by ``rst_n`` directly and holds ``hreadyout`` low
       until the synchronised reset ends.
     - ``reset_core`` and ``ahb`` runs
   * - R7
     - 17 isolated defects in one row with 16 entries. Waiting for an entry
       stops the input, and dropping the run loses a defect silently.
     - medium
     - A reserved overflow entry takes any run without a free entry, its
       record is flagged and the trailer counts it.
     - ``regions`` run
   * - R8
     - Lines every 300 cycles. Band k+1's records fall due before its tiles
       can run.
     - medium
     - A band's last range beat is accepted only once the lanes have finished
       the previous band's tiles. The late bit is set whenever a release is
       missed.
     - ``fast_input`` run
   * - R9
     - ``scan_en`` held by case analysis in every mode, so its tree and the
       change from shift to capture were never timed.
     - high
     - The shift mode leaves ``scan_en`` free and times it as a test port.
       Capture holds it at 0 after dead cycles at shift speed.
     - Shift-mode timing, scan simulation on the final netlist
   * - R10
     - Utilization was undefined, and the command's figure counts the macros.
     - medium
     - Utilization is the standard cells' area over the core less the macros
       and their keep-outs, measured by our own floorplan check.
     - Floorplan check on the placed lane
   * - R11
     - All-macro BIST draws at least 128 mA per rail, and a tap over a lane's
       middle drops 12 mV on its own.
     - medium
     - The grid is planned for 130 mA per rail, every tap lands over the
       ingress strip or the spine, and short links join the lanes' straps
       across the channels.
     - Power grid analysis at the floorplan with the taps as the only sources,
       IR check at both levels
   * - S1
     - A good tile on a rippled ramp (gx = 100 +/- 10, gy = +/- 10) with a part
       offset of 100. The raw 2x2 solve gives a shift of 0.99 pixel, the plane
       takes only the rest, and later passes correct less than the 1/64 step,
       so the tile is flagged.
     - high
     - The gradients are taken net of their own plane fit from the previous
       pass before the 2x2 sums are formed, and the first pass's shift
       increment is not applied (S5). No turnaround cycle is added.
     - Model self-check, ``registration`` run
   * - S2
     - Port registers balanced to the lanes' latency of up to 5.1 ns miss the
       4.3 ns output budget by about 1.7 ns once the tree is built, if the
       budget counts from the clock pin.
     - high
     - Port budgets count from the mean clock arrival at the registers, and
       the port registers are kept within 300 ps of that mean. The chip must
       clock the fabric with the same insertion delay, which the views
       publish.
     - Not built yet: timing after clock tree synthesis at both levels
   * - S3
     - ``m_rec_tready`` low for four bands while the overflow entry fills. The
       held record changes, mixes two bands, or loses defects, and four
       trailers have no storage.
     - medium
     - Each band's overflow record and trailer are copied into a record queue
       of four bands. When it is full the splitter holds the next band's last
       range beat.
     - ``stall`` run
   * - S4
     - A new frame length written during a frame's last band takes effect in
       some units before the band is processed, so frame-edge clamping and the
       labeler's frame end disagree.
     - medium
     - The configuration is captured once per band at the input and travels
       with the band through the lanes, the labeler and the scheduler. The
       model stream's frames are tracked separately.
     - ``config`` run
   * - S5
     - Clean parts that differ from their model by an offset only. The model
       of 60-pixel waves of 1,000 LSB plus 300 LSB (TOLERANCE 25) gave 26
       records and 663 defect heights, and the rippled ramp of S1 plus 100 LSB
       (TOLERANCE 5) a region of eight heights in its last corner tile. In the
       first pass both planes are zero, so U and V carried the offset times the
       raw gradients, and a nearly singular tile moved up to 4 pixels. With the
       first pass's increment dropped, parts displaced on a ridge that runs
       along the rows, across a ramp or alone, were singular in every pass
       that could move the shift (3,311, 472, 5,664 and 3,360 defect heights
       on four such parts), and a rule that solved one axis alone where A was
       below C / 65536 still left ridges at 45 degrees and just off the rows
       singular (8, 8 and 60 region records and 9,189, 9,189 and 1,647 defect
       heights in the reference model on three more). The singular test on
       det alone solved systems nearly of rank one in full wherever det was
       above THRESHOLD x 2^18, so a pass could move the shift pixels along a
       ridge that the data barely determined, and one axis's clamp then took
       the component across the ridge with it. At the frame's last row the
       clamped lower row gave a vertical gradient of zero where the error was
       not, so tiles of the last band missed parts displaced upwards. In the
       reference model, five ridge parts at other angles left 48 to 6,219
       defect heights in tiles that must be clean, and a ridge at 45 degrees
       60 in the last band at thresholds 64 and 256.
     - high
     - The first pass's shift increment is not applied. It fits the plane and
       the gradient plane, and the second pass, at the same shift, solves with
       the offset and tilt eliminated. A singular pass moves the shift by
       64 (U, V) / (A + C), which is the displacement's component along the
       gradients' one direction, and increments are rounded to nearest. A
       pass is also singular when det < 4 floor((a + c) / 8)^2, about a
       second eigenvalue below 0.072 of the first. A sample whose rows leave the
       frame reads the two rows inside it with the edge row's weight, so its
       value is the clamped read, takes half the inner vertical difference as
       its gradient and stays out of the shift's sums. Dropping the first increment departs from the requirements, since only
       passes two to four move the shift, although every pass still solves and
       counts singular passes. A first pass that moves the shift net of the
       error's plane was built and measured in trials: its six products of the
       pass's moments and the subtraction from U and V added about 50,000 um2
       of cells to the lane in synthesis (an estimated 57% lane utilization in
       the 815 um outline), an 18-bit form of it missed timing at placement by
       4.7 ns, and on 16 textured parts with a tilt of up to 5 LSB per pixel,
       an offset and a displacement of up to 1 pixel it left 71 false heights
       in one part where this rule leaves 9. After a first pass that moves,
       the second pass is net of a gradient plane fitted at another shift.
       Passes three and four are net of planes fitted at the previous shift in
       any case, so on the registration case's clamp lane (3 to 6 pixels on a
       cubic surface) the third pass throws y back by 1.1 to 2.7 pixels, and
       no tile of that lane ends more than 2.7 pixels up. A singular pass also
       moves where the gradients barely show a direction, so a defect can pull
       such a tile far: in the workload case 21 tiles end more than 2 pixels
       from a displacement of at most 0.9 pixel (12 under the one-axis rule),
       and 75 flagged heights lie more than 1.5 pixels outside every pit or
       bump under both rules. Both stay open.
     - Engine unit bench (clean-part runs with an offset and with a tilt, at
       the frame's first and last bands and outer lanes, ramps with a ridge in
       either direction, ridges at 45 degrees and turned off the rows),
       model self-check and test, ``shift_a`` to ``shift_e``, ``shift_g``, ``shift_h``,
       ``offset_part``, ``ramp_part`` and ``ramp_tilt_part`` runs, ``ridge_p``
       to ``ridge_y_256`` runs (no defect height in the tiles that must be
       clean)

First full pass
---------------

Reading the runs of the first full pass (lane-13 and top-18) against the
sign-off reports gave a second list. Each fault is a cause, and the covering
run is the one whose figure shows it fixed. Runs lane-14 and top-19 are the
second full pass.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The flow extracted and estimated at nominal RC while sign-off scales
       capacitance by 1.12 at the slow corner. Lane-13 met setup by 0.164 ns
       in the flow and missed it by 0.242 ns at sign-off, with SRAM pin slew
       and load over.
     - high
     - Every estimate and extraction of the flow takes sign-off's scaling per
       corner, and a scripted ECO stage repairs the routed lane against its
       own scaled extraction.
     - runs/flow_parasitics.rst; lane-14 ECO and sign-off
   * - P2
     - The spine's 30 um TopMetal1 straps reached the Metal1 rails through
       stacks as wide as the strap, which closed Metal2 to Metal5 under them
       (3,513 of 3,547 routing violations in top-18, an LVS short and DRC
       markers).
     - high
     - Four cuts a rail at each crossing, centred in the strap.
     - Trial top-19a (detailed routing to 0 violations in five rounds);
       top-19 routing, LVS and DRC
   * - P3
     - The top's route stage stopped at eight rounds and left antenna repair
       out, so violations went on to sign-off.
     - medium
     - The top routes to convergence with antenna rounds, and the stage fails
       on any violation left.
     - top-19 route stage
   * - P4
     - About 30 logic levels from the run list's head to every slot's clock-gate
       enable (-0.604 ns over 514 endpoints in top-18), and 26 from the head to
       the region table.
     - high
     - Slot writes and relabels land a cycle after the decision, and the
       head's fields are registers loaded a cycle ahead (runs/rtl_freeze.rst).
     - Bench and mutants unchanged; top-19 slack
   * - P5
     - Port registers spread over 0.796 ns against 0.5 ns, because the lane
       beat registers took the stream inputs along the strip.
     - medium
     - One bank of port registers by the west pins takes every stream input,
       and the scheduler's offset allows for the added cycle.
     - top-19 clocks check
   * - P6
     - Recovery failed in capture and shift through the test-mode reset
       bypass, and in func from the reset synchroniser, and rst_n reached a
       tck register's reset pin.
     - high
     - The reset protocol of each mode is in the specification, shift and
       capture hold rst_n high, the flow times recovery and removal, the
       lanes' resets get a planned trunk, and the TAP's start toggle has its
       own tck reset synchroniser.
     - top-19 slack, recovery and removal in five modes
   * - P7
     - Gated registers, among them the stream inputs' skid registers, came
       about a gate and a tree later than the free ones (hold -0.085 ns).
     - medium
     - The clock gates of each side hang on a tree of their own, and the
       branches are balanced by their registers' mean arrival.
     - top-19 hold
   * - P8
     - Lane flops spread 0.904 ns over the four lanes at the slow corner,
       because the router made lane 1's clock spoke twice as long as the
       others (pins 0.48 ns apart).
     - medium
     - The top's ECO stage balances the lanes' clock pins on the extracted
       wires.
     - Layout targets on the top-19 finals
   * - P9
     - Lane utilization 56.4% routed against 52%.
     - low
     - The rows are sized for the routed area at 52% (growth 1.17 over the
       synthesized area), within the height that the outline limit allows (815 um).
     - lane-14 (52.5% routed)
   * - P10
     - The final-netlist BIST failed on 16 of 20 macros in the project's
       harness and passed at sign-off.
     - high
     - The harness's copy of the cell models gives every flop a clock-to-output
       delay with SCE low, which Icarus had dropped, so no race remains through
       the clock tree (runs/production_test.rst).
     - BIST from AHB-Lite and TAP, planted-fault run
   * - P11
     - The layout targets reported the TAP crossing's start synchroniser as
       split on a chain.
     - low
     - The stitch had kept the pair together. The check now finds the second
       stage by its data input, since synthesis names it after its output.
     - Layout targets on the top-19 finals
   * - P12
     - Two whole sign-off runs of lane-13 disagreed on the RTL check, behind
       two sized casts inside a concatenation.
     - medium
     - Both lines are plain concatenations, proven equal.
     - lane-14 RTL check, run twice
   * - P13
     - The flat timing script counted 128 lane-pin exception lines as unread.
     - low
     - The lanes' scan exception is only set where the lanes are views.
     - Flat timing on the top-19 finals
   * - P14
     - Slew and load misses on the top's reset and configuration trees.
     - medium
     - Repair aims 20% past the limits, and the flow repairs data nets to a
       0.8 ns slew.
     - top-19 electrical
   * - P15
     - The strip and spine had been widened from the plan without the
       specification saying so.
     - low
     - The specification gives 160 um and 460 um with the runs behind them,
       and the layout targets hold those.
     - Layout targets
   * - P16
     - Three reachable lane mutants survived.
     - medium
     - Two new checks kill two of them. The third cannot be reached by any
       stream the interface allows.
     - tb/README.rst, lane mutants 27 of 30
   * - P17
     - One SRAM read-data output, ``A_DOUT[14]`` of model macro 3, carried
       65.5 fF against the kit's 64 fF (lane-14), since the resizer does not
       buffer a net that a macro drives.
     - medium
     - The lane's ECO stage buffers, by its pin, every SRAM output whose net
       carries more than 90% of the limit on the scaled extraction.
     - lane-15 electrical (47 of 47 items)
   * - P18
     - The tree stage's loop that balances the lanes' clock pins added a
       0.1 ns buffer to every pin 0.05 ns behind the latest, so the pins
       could leapfrog each other: in top-20 all four rose by about 0.5 ns
       over twenty rounds, and with them the lanes' insertion delay.
     - medium
     - A buffer goes in only where the pin is more than 0.07 ns behind, in
       the tree stage and the ECO stage; a repeater halves each lane spoke.
     - top-21 and top-22 tree stages (pins 1.851 to 1.921 ns in six rounds);
       layout targets on the top-23 finals (lane insertion 4.842 ns flat)
   * - P19
     - Port registers spread 0.669 ns about their mean in top-19 against
       0.5 ns, the late ones behind clock gates and deeper trees.
     - medium
     - The tree and ECO stages raise the early port registers toward the
       latest, the ECO on the extracted wires. That was the wrong measure:
       sign-off counts from the mean of all registers (see P22).
     - top-23 clocks check: 0.533 ns, still over; closed by P22
   * - P20
     - Flat timing of both netlists found hold 0.09 ns worse than the
       lanes' views gave on one path (lane 2's ``mdl_ready`` to the
       splitter's ``mdl_valid[2]``, -0.026 ns in top-19).
     - low
     - The top's ECO puts a delay cell at each top flop behind a lane output
       with less than 0.15 ns of hold and over 1 ns of setup slack.
     - Flat timing on the top-23 finals (worst hold +0.044 ns)
   * - P21
     - The route stage's antenna repair stopped with ODB-0373 on the lanes'
       reset trunk, which the tree stage keeps from repair (top-20, top-21).
     - high
     - Kept nets are released around each antenna repair in the top's route
       and ECO stages.
     - top-22 route stage (0 violations after two antenna rounds)
   * - P22
     - The tree stage balanced its register branches to the lanes on
       estimated wires, which take every clock wire at the kit's clock
       resistance; routed, the spine's registers came 0.8 ns and the strip's
       0.25 ns before the lanes' (top-23). Sign-off's mean of all registers
       followed the spine, the strip's port registers sat 0.533 ns after it,
       and lane 0's scan outputs had 0.75 ns less to reach the strip.
     - high
     - The top's ECO balances the branches to the lanes again on the
       extracted wires (buffers and delay cells at the branch roots) and
       measures port registers against the mean of all registers, as the
       constraints do.
     - top-25: port skew 0.369 ns, setup +0.209 ns
       (runs/top25_eco_branches.rst)
   * - P23
     - The flow read its constraints before its parasitics, so the port
       budgets took their reference register from arrivals without wires:
       hold at ``hready`` read +0.031 ns in the top's ECO and -0.018 ns at
       sign-off (top-23).
     - medium
     - The top's ECO reads the constraints after the extracted wires. The
       lane's ECO is unchanged (it signs off).
     - top-25: hold +0.049 ns at sign-off
   * - P24
     - Lane 0's end lockup latches drive its scan outputs, and the first
       buffer on the net to the strip stood 0.9 mm away: the latch drove
       161 fF at a slew of 1.0 ns on a half-period path (top-23, -0.097 ns).
     - medium
     - The top's ECO puts a buffer by each of lane 0's 32 scan outputs.
     - top-25 setup
   * - P25
     - Nets that the ECO's repair made had no extracted wire in its view, so
       a buffer on ``trst_n`` drove 337.2 fF against 300 fF (top-23).
     - medium
     - A second ECO round in a session of its own extracts the routed
       database again and repairs on it.
     - top-25 electrical (worst 275.4 fF)
   * - P26
     - Our flat-timing check read the top's SPEF and the lane's SPEF one
       after the other, and the timer kept only one side of each net that
       crosses a lane's edge: the lanes' clock pins lost 76 fF of wire, and
       lane-to-top hold read -0.080 ns where it is +0.225 ns (top-25).
     - medium
     - The check joins both files into one SPEF of the flat design for each
       corner (scripts/merge_spef.py) and fails on a loaded driver without
       parasitics or a partly annotated driver; both failures were seen on
       a SPEF with nets taken out.
     - Flat timing on the release run's finals (runs/release_1_1.rst)
   * - P27
     - Lanes 1 to 3 hand their scan chains to the next lane through a small
       buffer in the lane that drives 259 fF of wire, in half a period from
       the end lockup latch: -1.03 ns at 115 MHz in flat timing, met in the
       lanes' views (top-25).
     - medium
     - The top's ECO puts a buffer by every lane's scan_out pin.
     - Flat timing on the release run's finals
   * - P28
     - The top's ECO balanced the lanes' clock pins with buffers between
       each lane's driver and its pin, where a small buffer drove the pin's
       117.7 fF and added up to 0.29 ns: the pins leapfrogged to
       1.887 to 1.947 ns, and the lanes' latest flop came 5.180 ns after
       clk against 5.1 ns (top-26, read with the parasitics joined). The
       layout-target check read the two SPEFs apart and had put it at
       4.839 ns.
     - high
     - The delays go ahead of each lane's driver, and the layout-target
       check reads the joined SPEF and fails on any partly annotated
       driver.
     - top-27 layout targets: 4.793 ns (runs/top26_27_lane_insertion.rst);
       top-29 of the release run 1.2: 4.790 ns
   * - P29
     - On the re-extracted wires repair_design read the inverted output of
       ``cfg_tolerance[0]`` at 612 fF against 600 fF, reported it repaired
       and changed nothing, and the ECO ended with the miss (top-27).
     - medium
     - The ECO's second round buffers every driver that repair leaves over
       its limit and fails if its own extraction still reads a miss.
     - top-28 electrical (46 of 46 items, worst 283.2 fF)
   * - P30
     - Our scan check accepted a gated flop that kept its value at the
       capture without asking whether its clock gate was closed, and its
       one random capture left most gates one way (the lanes' engine gates
       always open).
     - low
     - The chain trace names each gated flop's clock gate, the bench judges
       the flop by that gate's enable, and three captures with chosen loads
       move the enables, one of them closing the lanes' engine gates.
     - Scan check on the top-28 and top-29 finals, and its ``gate``
       corruption (runs/production_test.rst). On the top-32 and later
       finals the three draws opened only 18 of 207 gates, so a fourth
       capture loads the flops that a search of the top's enable cones
       finds to open 104 of them: 110 gates seen both ways on the top-35
       finals. A fifth capture closes them again and the search reads the
       lanes too, which gives 116 (commit c1bb518)
   * - P31
     - The strict antenna check (the kit's deck with a diode counted only
       from the layer that joins it) found 200 markers on the release 1.2
       design (top-30): gates inside the lanes behind top wires that end at
       lane inputs, up to a cumulative ratio of 2,420 against 200, which the
       top's checker cannot see since the lane's abstract has no antenna
       figures, and an SRAM address gate in each lane at 247.9, which the
       lane's checker passed.
     - high
     - The top puts a diode beside every lane input and beside every top
       gate that a lane output drives, before global routing; the lane flow
       gives each SRAM input one gate area reduced by the macro's own
       metal; ``make signoff`` runs the strict check on the top's GDS and
       fails on any marker. The flow's checker still credits a driver that
       only a higher metal joins, so the lane's part rests on that check.
     - Strict antenna check on the lane-19 and top-32 GDS files: 0 markers
       (runs/antenna_strict.rst)
   * - P32
     - Our flat timing check left out the false path to the lanes' scan
       inputs that the specification declares and the top's constraints
       apply where the lanes are views, on the ground that case analysis on
       scan_en reaches the scan flops; the kit's setup arcs on SCD carry no
       condition, so it timed those paths at clk's period in func, capture,
       bist and tap, and read -0.006 ns on the lane-19 and top-32 finals.
       The buffers of P27 answered the same reading.
     - low
     - The flat sessions of those modes take the same exception through
       the lanes' 128 scan_in pins, on the proof of
       scripts/check_lane_scan_inputs.tcl, and fail if the pins are not
       found; shift still times the paths at 40 ns.
     - Flat timing on the lane-19 and top-32 finals: pass, func +0.099 ns,
       shift +1.428 ns (runs/antenna_strict.rst)
   * - P33
     - The top's ECO timed the buffers that it puts ahead of the early
       lanes' clock drivers on nets without wires, in one row for all
       lanes, and its second round did not look at the lane pins again.
       Routed, those wires made lanes 0, 2 and 3 up to 74 ps later than
       timed, and the lanes' flat skew rose from 0.360 to 0.442 ns in
       top-32 (runs/top32_lane_clock_pins.rst).
     - low
     - Each lane's buffers stand beside its own driver, and the second
       round balances the pins again on its extraction.
     - Run top-34 (replay on top-32's routed database): skew 0.386 ns;
       release run 1.4 (top-35): skew 0.388 ns and latest lane flop
       4.953 ns at the slow corner (runs/release_1_4.rst)
   * - P34
     - The block's own input pins had no diodes, and its abstract carried
       no antenna figures, so a chip wire ending at an input would charge
       the gates behind it unseen by the chip's antenna check.
     - medium
     - The top puts a diode beside each input pin that drives a gate
       before global routing, and the block's abstract gives each signal
       pin the gate and diffusion area on its net.
     - Release run 1.4 (top-35): 144 diodes; every input that drives a
       gate shows at least 2.0154 um2 of diffusion in sdd_top.lef, every
       output its driver's; the strict antenna check on the GDS
       (runs/release_1_4.rst). No chip-level check was run with the LEF.
   * - P35
     - The flow holds ``trst_n`` low, so its 2.6 mm net from the south edge
       to the TAP reached the ECO unbuffered, and repair there hung a
       single-strength buffer and five levels of ``sg13g2_buf_1`` on it.
       Recovery at ``tdo_en``, clocked by tck's falling edge, fell to
       +0.583 ns in top-35 (top-32: +1.428 ns).
     - low
     - The ECO plans the tree before repair: four repeaters from the pin, a
       root, two middle buffers and 16 leaf buffers over groups of at most
       eight flops.
     - Run top-36 (replay on top-35's routed database): recovery
       +3.021 ns (runs/top36_test_reset_tree.rst)
   * - P36
     - Neither level carried spare cells, so a logic fix after tape-out
       would need every mask.
     - medium
     - Spare groups of 12 cells (two inverters, two NAND2, two NOR2, an
       AOI21, an OAI21, a MUX2, a buffer, a scan flop with reset and the
       group's tie cell) are placed by query in the place stage, after the
       chains are stitched, denser over control logic (Spare cells in the
       specification).
     - Layout targets check (spare groups, largest distance), seen failing
       on the release 1.5 finals with no spares; trial run lane-23: 45
       groups, largest distance 214.2 um against 300 um; trial run top-38:
       38 groups (runs/lane23_top38_trials.rst); release 1.6 run: lane-28
       45 groups within 215.1 um, top-44 44 groups within 325.6 um against
       375 um, both signed off
   * - P37
     - The top's layout stages read the func mode with ``scan_en`` free, so
       ``trst_n`` reached the ECO unbuffered, tck's root kept 16 loads and
       the lanes' scan pins were false; the ECO then built the ``trst_n``
       tree, 32 delay cells at the lanes' scan inputs and 128 buffers at
       their scan outputs on the routed database (289 cells changed in
       top-37).
     - medium
     - One merged flow SDC with ``trst_n`` live and the scan paths at four
       functional cycles (Flow constraints in the specification); the
       ``trst_n`` tree is planned in the place stage, tck's root split and
       the lanes' scan outputs buffered in the tree stage.
     - Trial run top-38: the first ECO round changed 60 cells and the
       second none, ending at setup +0.357 ns and hold +0.051 ns
       (runs/lane23_top38_trials.rst). Release 1.6 run, top-44: before the
       ECO -0.122 ns setup (one endpoint) and +0.013 ns hold in every mode,
       126 ECO cells, signed off
   * - P38
     - The top's routed database read setup -1.056 ns at detailed route
       against -0.285 ns at global route (top-37), taken for a loss in
       routing.
     - low
     - The route stage reported on placement estimates; its own
       extraction of the same database reads +0.123 ns. The route stage now
       extracts and reports as sign-off reads, and every mode is timed on
       the routed database before the ECO (stage 5_route_modes).
     - Top-37's routed database: setup +0.123 ns in func, capture, bist and
       tap, +2.419 ns in shift, hold -0.082 ns (fast) in all five; trial
       run top-38: +0.207 ns and -0.262 ns
   * - P39
     - The top's tree stage balanced on placement estimates and its
       balance was off by up to 0.8 ns once routed. On global routes the
       flow took the platform's layer values (setRC.tcl): Metal2 2.54,
       Metal3 1.54, Metal4 0.63 and Metal5 0.68 ohm/um, 2 ohm a cut, and
       nothing for TopMetal1. A least-squares fit of trial top-38's
       extracted nets with the cuts counted apart
       (scripts/fit_layer_rc.py, 15,712 nets) gives 0.44 ohm/um on Metal2
       to Metal5 and 19 to 21 ohm a cut: the extraction rules' and the
       technology LEF's own values. An earlier fit without the cuts had
       folded them into Metal2 and Metal3 (1.16 and 0.65 ohm/um).
     - medium
     - The flow's layer resistance is the extraction rules' and its cut
       resistance the technology LEF's, read from the kit at every stage
       of both levels; the layer capacitance is the fit's, TopMetal1
       included; the corners scale capacitance as sign-off does
       (kit_set_rc in flow/lib/kit.tcl). The tree stage balances on global
       routes with these values.
     - Trial runs top-39 (rules' resistance) and top-40 (and the fit's
       capacitance), against lane-23's views: lanes' clock pins within
       -0.012 to -0.143 ns of the tree stage's estimate once routed and
       register branches within -0.024 to -0.141 ns (top-38: -0.27 to
       -0.50 ns and up to -0.70 ns). The goal of 0.10 ns is not met at
       lanes 2 and 3 and two branches: their routed nets carry about half
       the estimated capacitance (lane 3's spoke 0.07 pF routed, 0.14 pF
       estimated); the cause is coupling capacitance (P55). Release 1.6
       run, top-44: lanes' pins 0.052 to 0.177 ns early, branches 0.030 to
       0.137 ns (runs/release_1_6.rst)
   * - P40
     - The lane's ECO read its constraints before its extracted wires, so
       its port budgets counted from a mean clock arrival on estimated
       wires.
     - low
     - The lane's ECO reads its constraints once the extracted wires are
       in, as the top's does.
     - Trial run lane-23: ECO from +0.038 ns setup and +0.073 ns hold to
       +0.062 ns and +0.075 ns
   * - P41
     - The README carried the run history in over 400 lines, and a reader
       could not find the state of the block in it.
     - low
     - A short README with the targets table and the closed and open
       items; the history moved to runs/history.rst.
     - README.rst
   * - P42
     - The layout targets check held the lane's utilization within 3
       points of 52%, a band that the specification did not state.
     - low
     - The specification states the band and its reason (Floorplan,
       Utilization); the figure counts the spare cells.
     - Layout targets check; trial run lane-23: 53.0% routed
   * - P43
     - Release 1.5's lane stages were built at another commit before the
       release command ran.
     - low
     - A release is one ``make signoff SIGNOFF_ARGS=--release`` from a clean
       checkout with an empty build folder at the release commit, started
       early in a session.
     - Release 1.6 run: lane-28 and top-44 from an empty build folder at
       commit 77915dc (runs/release_1_6.rst)
   * - P44
     - A reading of the flow constraints, spare cells and utilization band
       against the requirements found that the first merged flow SDC took
       lane 0's ``scan_out`` and the chains' last flops over four cycles,
       which func times at 115 MHz (top-23 had missed the first by
       0.097 ns), and gave port and lockup-latch starts more time than
       shift does.
     - high
     - The multicycle now covers ``scan_en`` (three cycles) and the paths
       into the lanes' ``scan_in`` pins (two cycles), no looser than shift
       for any start; lane 0's ``scan_out`` and the chains' ends keep the
       functional period.
     - Flow constraints in the specification. Trial run top-38 ran with the
       first form; the release 1.6 run (top-44) ran with this one and signs
       off
   * - P45
     - The same reading found that the specification puts the TAP at the
       spine's south end, while the placer puts its 102 flops at the
       north end, 2.7 mm from the south ``trst_n`` pin (run top-36).
     - low
     - The text is wrong, not the layout: the ``trst_n`` tree is planned
       from the flops where they are placed. The specification now puts
       the TAP and the BIST controller in the spine's north quarter, south
       of the AHB-Lite registers.
     - Run top-44's final placement (Registers, TAP and BIST in the
       specification)
   * - P46
     - Spare cells serve no function of the block, and the requirements
       ask that every cell serve the function.
     - low
     - Kept: a block handed to chip integration needs metal-only fixes
       after tape-out. The spares are dont-touch, named ``spare_*``,
       counted apart in the specification and the integration notes, and
       about 1% of each level's cells.
     - Layout targets check (spare groups)
   * - P47
     - Repair put its buffer for a 2.6 mm two-pin net beside the driver,
       timed on a wire-load model, and once routed that buffer drove the
       same wire: 0.48 pF against 0.30 pF, in both ECO rounds of trial
       top-38, whose second round then failed at -0.320 ns.
     - medium
     - Both ECO rounds put a repeater every 0.7 mm on each two-pin net that
       misses a slew or load limit on the extracted wires, ahead of repair.
     - Trial top-38's ECO rerun: 6 repeaters on 2 nets, no limit missed
       after either round
   * - P48
     - The ECO rounds took a cell as unchanged when its master, place and
       orientation were, so a gate whose inputs repair swapped kept its
       routed wires on the old pins; and repair timed the swap on the
       extracted parasitics of the old pins, without the wire that the swap
       moves. In trial top-39 a swap timed at +0.128 ns read -0.219 ns once
       routed and extracted; lane-24 and lane-25 swapped two gates each.
       Release 1.5's ECO rounds swapped none.
     - high
     - A cell's connections count among its state, so that a reconnected
       gate's nets are cleared and routed again, and the ECO rounds of both
       levels repair setup without pin swaps (``-skip_pin_swap``).
     - Trial top-39's ECO with both changes reads -0.243 ns, as repair
       finds nothing to gain by sizing; lane-25's ECO rerun closes at +0.053 ns setup
       and +0.052 ns hold with 5 resized cells and no swap. Release 1.6
       run: lane-28 and top-44 sign off
   * - P49
     - With the rules' layer values, trial runs top-39 and top-40 missed
       setup by 0.24 and 0.40 ns before the ECO at the singular-event
       counter (``u_ahb_regs.singular``), whose next value adds the four
       lanes' ``sts_singular`` bits through a 32-bit carry chain, with no
       size left to gain and 1.9 ns of slack on every path it launches.
     - medium
     - Both ECO rounds delay the clock of a register group behind one clock
       gate that misses setup, by buffers at the gate's output, when every
       path that the group launches keeps the delay plus 0.10 ns and no
       port register in it passes the port skew goal (useful skew, with its
       reason in flow/sdd_top/eco.tcl).
     - Trial top-40's ECO: three buffers, setup -0.402 ns before and
       +0.028 ns after both rounds, hold +0.050 ns, the latest port register
       0.447 ns after the mean (unbounded, the delay had taken one to
       0.621 ns). In top-42 the bound held the delay, and the counter
       failed sign-off by 0.081 ns (P54); top-44 needs no delay (0 cells)
   * - P50
     - The top ECO's first round repaired three 2 mm nets from the ingress
       strip to the spine with buf_1 and buf_2 cells beside their drivers,
       timed without wire, and once routed again one drove 0.39 pF against
       0.30 pF at the end of round 2 (release 1.6 run, first attempt).
       Repeaters on every such net in round 1 lost 0.55 ns of setup.
     - medium
     - After repair in round 2, the driver of each two-pin signal net over
       1.4 mm that is a buffer below buf_8 becomes a buf_8 in place.
     - First release 1.6 run (top-41): 12 drivers, no slew or load
       limit missed after round 2; top-44: 12 drivers, none missed
   * - P51
     - The detailed router joined the 25-load tie net of top spare group 6
       through a buffer's pin shape; extraction then gave 19 loads no path
       from the tie cell, and sign-off's parasitics check failed the top
       while LVS passed (release 1.6 run, third attempt). Cleared and routed
       again, the net came out the same way.
     - medium
     - Each ECO round finds every net whose extracted parasitics reach its
       loads only in part, splits such a tie net (the flop's pins keep the
       tie cell, the gate pins take a second one) and routes it again.
     - First release 1.6 run (top-41), seventh attempt: no net
       extracted in pieces after it; its split tie cell then failed grid
       and ir (P52)
   * - P52
     - The tie cell that the split of P51 adds was made dont_touch before
       the stage's ``global_connect``, which passes a dont_touch cell over,
       so ``spare_6_tie_0_split/VDD`` and ``VSS`` were on no net and
       sign-off's grid and ir checks failed the top (release 1.6 run,
       seventh attempt).
     - medium
     - The split connects the new tie cell's supply pins to the first tie
       cell's supply nets when it makes the cell.
     - No net was extracted in pieces in runs top-42 to top-44, so the
       split has not run since the fix
   * - P53
     - The lane's ECO split a 13-load net (ten antenna diodes among the
       loads) for the kit's fanout limit of 8 with two sg13g2_buf_1, timed
       on wire-load models since the new nets have no parasitics; once
       routed one drove 0.132 pF over 550 um, and sign-off's electrical
       check failed the lane at ``u_model_sram3.u_macro/A_BIST_ADDR[2]``
       (1.107 ns against 0.595 ns, run lane-27).
     - high
     - Each buffer that the lane's ECO repair adds is sized for the wire
       that its net will carry (half perimeter times 1.5, at the largest
       layer capacitance), and the stage fails when any slew or load limit
       is missed on its extracted wires.
     - Rerun of lane-27's ECO and run lane-28: fanout22184 to buf_4,
       fanout22183 to buf_2, no limit missed after the ECO
   * - P54
     - The singular-event counter adds the lanes' ``sts_singular`` bits to
       32 bits behind the lanes' clock-to-output. synth's own ABC pass
       mapped the Kogge-Stone carry that the flow gives back to a ripple of
       34 cells, since that cone was not ABC's deepest, and the path read
       -0.681 ns on the routed top before its ECO and -0.081 ns at
       sign-off (run top-42; P49's capture delay was held by the port skew
       bound).
     - high
     - The top is synthesized without synth's own ABC pass; the flow's
       ABC mapping alone keeps the prefix tree (15 cells on the path), for
       3.5% more synthesized area (Sizing in the specification).
     - Trial top-43 on lane-27's views: the placed path from -0.32 to
       +0.73 ns; the routed top before the ECO at -0.122 ns on another path
       (``queue_full``), +0.073 ns after both ECO rounds; release 1.6 run,
       top-44: the same, and sign-off's worst setup path no longer ends at
       the counter
   * - P55
     - The tree stage's estimate of the lanes' spokes came 0.15 to 0.18 ns
       late at lanes 0, 2 and 3 and 0.05 ns at lane 1 (trial top-43). The
       extraction of those spokes has no coupling capacitance (0.05 pF each,
       all to ground), and lane 1's has 0.03 pF of coupling in 0.09 pF; over
       the whole routed top coupling is 41% of the capacitance, and the
       flow's layer capacitance, a fit over all routed nets, carries that
       share. A spoke routed with no neighbour thus carries about 0.5 of the
       estimate (top-44: 0.46 to 0.48 at lanes 0, 2 and 3, 0.82 to 0.86 at
       lane 1, 0.76 on the lane trunk).
     - medium
     - The eleven nets of the clock plan that run along the strip and the
       channels route on a non-default rule with 1.17 um of spacing on
       Metal2 to Metal5, so that each is alone, and the tree stage reads
       each at the share of the fitted capacitance that it carried so
       routed in trial top-45 (spokes 0.48, east middle 0.47, east feed
       0.57, lane trunk 0.77): the global-route estimate is written as
       SPEF, those nets are scaled, and the whole is read back. The lanes'
       balance steps go between each lane's driver and pin (sg13g2_buf_8),
       since an incremental reroute of the far spoke on its rule stopped
       global routing (GRT-0116) in top-45's first attempt. The first form,
       every layer at 0.47 for the lanes' pins and the fit for the
       branches, read the trunk and the port net too low and the east
       feed and middle too high (top-45: pins 0.11 to 0.16 ns late,
       east branches 0.26 and 0.30 ns early).
     - Trial top-46 on lane-29's views: the routed lanes' pins within
       -0.011 to +0.027 ns of the estimate, the west, west gates and lane
       branches within 0.018 ns; the east branches 0.14 and 0.18 ns early
       (P58). Release 1.6 run: runs/release_1_6.rst
   * - P56
     - The strict antenna check failed the release 1.6 finals with 28
       markers inside the lane (Ant.b, Metal3 to TopMetal2) at three gates:
       the A_BIST_ADDR[2] inputs of ``u_model_sram2`` and ``u_model_sram3``
       (cumulative ratios 209.8 and 208.8 from Metal3 on: the SRAM's own
       Metal2 and the routed Metal3 joined to the gate before any diode,
       the net's ten diodes joining it only on Metal5) and input A1 of an
       sg13g2_a22oi_1 (200.8 on Metal4, its driver joined only on Metal5).
       The flow's checker, like the kit's deck, counts a diffusion anywhere
       on the net and passed all three. The release 1.6 record first put
       the SRAM markers on the lane ECO's split of that address net; trial
       lane-29 kept the net whole and found the same markers with the same
       ratios, so all three come from the lane's routing stage.
     - medium
     - The lane has a strict antenna stage after its ECO
       (flow/lib/strict_antenna.sh): the routed lane is streamed and held
       to the strict check, each marked gate input gets an
       sg13g2_antennanp beside it (in a macro, every input within 3 um of
       the marker's x), those nets are routed again, and the check runs
       again; the stage fails when markers are left after two rounds. The
       ECO also keeps a net that is over the fanout limit only by its
       diodes from repair (P57).
     - Trial lane-29: 28 markers on the ECO's database, 22 diodes (18 on
       the two SRAMs' address inputs, 4 on the a22oi's inputs), 0 markers
       after one round; SIGNOFF PASS (30 passed, setup +0.162 ns, hold
       +0.053 ns). Release 1.6 run: runs/release_1_6.rst
   * - P57
     - The ECOs cleared the wires of every net of a changed cell, and a
       buffer on one SRAM output counts as a change of that macro: run
       lane-28's ECO cleared 323 nets for 23 changed cells, every net of
       sram2 and sram3 among them, and routed them again. The resizer also
       counts antenna diodes as fanout against the kit's limit of 8, which
       sign-off does not, and the lane-28 ECO split the 13-load address
       net of P56 for that alone.
     - low
     - A cell that kept its master and place loses only the wires of the
       nets on its pins whose connection changed; added, resized and moved
       cells lose all. Nets over the fanout limit only by their diodes are
       kept from repair in both ECOs (a slew or load miss on them then
       stops the stage at its check after routing).
     - Trial lane-29: 9 changed cells, 16 nets cleared, the address net
       kept whole; release 1.6 run
   * - P58
     - The balance's delay chains (a delay cell and up to eight buffers at
       a branch's root, side by side) are joined by nets that often lie
       inside one global-routing cell, and the estimate gives each a cell's
       length of wire: the 40 such nets of trial top-46 read 0.111 pF
       estimated and 0.052 pF routed, and the east branch's root chain came
       0.124 ns early once routed (east branches 0.14 and 0.18 ns before the
       estimate). The same nets moved the west chain by 0.06 ns between the
       tree stage and the clock repair stage in top-44.
     - medium
     - Each net of the balance's own cells is read at most at its pins'
       half perimeter times 1.5 at Metal2's fitted capacitance.
     - Trial top-48: each buffer of the east chain within 0.005 ns of its
       routed delay; the east branches still early (P59). Release 1.6 run
       (runs/release_1_6.rst)
   * - P59
     - The east branches' roots hang at the end of the east middle net,
       900 um alone to the spine's west edge, and the first load there is
       the balance's first delay cell, whose delay follows its input slew
       closely. From the middle buffer's output to that cell's output the
       tree stage read 0.927 ns and the routed database 0.854 ns (trial
       top-48), and the east and east gates branches came 0.155 and
       0.180 ns before the estimate. The early east registers lower the
       mean clock arrival from which the port budgets count, and the
       splitter's port inputs missed hold by 0.114 ns before the ECO.
     - medium
     - None yet. Candidates: a buffer at the end of the middle net, so that
       no delay cell takes the long wire's slew, or the isolated nets read
       from an extraction of their own routes.
     - Open (trial top-48; release 1.6 run)
   * - P60
     - The lane's ECO lacked P51's split: in run lane-33 the router joined
       the 25-load tie net ``spare_30_low`` through a pin shape,
       ``spare_30_aoi_0/A1`` had no extracted path from the tie cell, and
       the lane failed sign-off's parasitics check, the top's levels check
       with it, and the joined parasitics of the targets and flat timing
       checks (release 1.7 run).
     - medium
     - The split of P51 is in the ECO script that both levels share, so
       each lane ECO round splits such a tie net too.
     - Copy of lane-33's routed database: 20 of 25 loads on a second tie
       cell, 0 partly annotated drivers. Release 1.8 run (lane-35): the
       net split in the ECO, 0 of 55,172 loaded nets with partial
       parasitics, SIGNOFF PASS (runs/release_1_8.rst)
   * - P61
     - The layout targets check counted the SRAMs' ``A_CLK`` pins among
       the lane flops, since the timer lists them among its registers: the
       lanes' flat skew read 0.817 ns at the slow corner in the release
       1.7 run (lane-33, top-51) where the flops alone spread 0.800 ns, and
       the latest sink, at 5.021 ns, was an SRAM clock pin. The
       requirements bound the flops.
     - low
     - The check leaves the SRAM clock pins out of the flops and gives
       them as a figure of their own.
     - Rerun of the check on lane-33 and top-51: 18,556 flops, 0.800 ns
       (4.205 to 5.005 ns), SRAM pins 4.552 to 5.021 ns. Release 1.8 run:
       0.782 ns, SRAM pins 4.632 to 5.084 ns
   * - P62
     - Top-51's 12 strict antenna markers are the two gates of one input,
       ``hold26177/A`` (``sg13g2_dlygate4sd3_1``, from the clock stage's
       hold repair, about 120 um from its driver), on
       ``u_labeler.u_run_list.g_slot[51].start_q[5]``. The flow's checker
       read its Metal2 ratio at 199.90 against 200 and left it; the strict
       deck held it over the limit. The detailed-route and ECO antenna
       rounds repair only what the flow's checker marks, with no margin.
     - low
     - None yet. Candidate: the detailed-route and ECO rounds repair with
       a ratio margin, as global routing does (20%).
     - Open; the release 1.8 run (top-52) gives 0 markers, the release
       1.9 run (top-53) 8 at the scan-data input of
       ``u_labeler.u_run_list.g_slot[69].label_q[2]``, the release 1.10 run
       (top-56) 0, the release 1.11 run (top-58) 12 at one input of
       ``mdl_data[89]``, ratio 200.03
   * - P63
     - The split of P51 can itself come out of the router joined through a
       pin shape: in the release 1.9 run lane-39's ECO split
       ``spare_12_low`` (20 of 25 loads on ``spare_12_tie_0_split``), and
       ``spare_12_tie_0_split_net`` was then extracted in pieces. The lane
       failed sign-off's parasitics check, the top's levels check with it,
       and the targets and flat-timing checks read 4 partly annotated
       drivers in the joined parasitics.
     - medium
     - The ECO extracts its routed database again in a session of its own
       and splits every tie net still in pieces, one tie cell for each load
       cell, then routes again, up to twice.
     - Copy of lane-39's build (trial lane-40): split over 8 tie cells, no
       net in pieces after the second route; sign-off's parasitics, grid,
       IR, routing, placement, DRC, LVS, electrical and slack checks pass.
       Not yet in a release run
   * - P64
     - With lanes of 808.92 um the top is 181 um taller, and its single
       lane trunk put lane 3's tap 1.7 mm from the root. The tree stage
       balanced the lanes' pins to the late lane 3, and the latest lane flop
       came 5.210 ns after clk at the slow corner against 5.1 ns (release 1.9
       run, top-53).
     - high
     - The trunk is split at the port into a north and a south net, each
       with its own root.
     - Trial top-54 (top-53's placement, lane-39's views): 5.086 ns, skew
       0.732 ns. The first start of release 1.10 (top-55) read 7.111 ns
       through P65; the release 1.10 run (top-56) is the covering run
   * - P65
     - The tree stage's branch balance took the latest branch afresh as its
       target in every round. A buffer of about 0.13 ns that took a lagging
       branch up to 0.05 ns past it raised the target for the others, and in
       top-55 the five branches climbed together for all 60 rounds, from
       4.63 to 6.63 ns, with 129 delay cells and buffers from the stage
       (47 in top-53). The ECO balanced to the lanes, and their flops came
       7.111 ns after clk at the slow corner against 5.1 ns.
     - high
     - The target is the latest branch before any edit, held for every
       round, and the stage fails if the branches are not balanced within
       60 rounds.
     - Trial top-57 (top-55's placement, tree stage alone): 9 rounds, 33
       cells, target 4.638 ns, lane pins 1.14 to 1.21 ns; release 1.10 run
       (top-56)
   * - P66
     - In the release 1.10 run the lanes' flops spread over 0.820 ns flat at
       the slow corner against 0.8 ns. Each lane's own flops spread over
       0.777 ns (lane-42; about 0.70 ns in lane-39), from the plane-update
       gain operands earliest to the ring writer's queue addresses latest,
       and the lanes' clock pins differ by 0.043 ns after the top's ECO.
       The lane's tree stage sets no bound on its own spread, and the ECO
       balances the lanes' pins only to within 0.07 ns.
     - medium
     - The tree builder balanced the lane's three kinds of branch (the
       engine behind its clock gate, the ungated registers and the row
       streamer's slot gates) on the platform's clock wire estimate, whose
       resistance is about 5.6 times the extraction rules' on Metal2 to
       Metal5, and only coarsely, so the engine's flops came about 0.4 ns
       early once routed and the other branches carried delay buffers for
       wires that the router makes fast. The tree stage now estimates clock
       wires by Metal4's extracted values, routes the lane globally, takes
       every flop's arrival there and puts a copy of the driver ahead of the
       highest clock nets whose flops are all more than 0.5 ns before the
       latest, up to eight rounds, and fails if the bound is not met.
     - Trials on global routes after the tree stage: release 1.10's RTL
       0.848 ns before, 0.412 ns routed after the rounds alone; the current
       RTL 1.153 ns before, 0.497 ns after 7 rounds with the latest flop at
       4.213 ns with the platform's estimate, and 0.499 ns after 4 rounds
       with the latest at 3.910 ns with Metal4's values; the release 1.11
       run (lane-48 and top-58), 0.579 ns flat and 4.936 ns latest
   * - P67
     - The self-test of our abstract antenna check removes the diffusion
       areas from a copy of the top's abstract and wants all seven 4 mm
       stubs over Ant.b's 200. With the split lane trunk the ``clk`` pin
       drives two root buffers, and their gate area holds its stub at 175
       (403 in top-53), so the self-test failed in the release 1.10 run.
       The check of the delivered abstract passes.
     - low
     - The self-test's stubs are 8 mm long, twice the check's, so that a
       pin's gate area alone cannot hold them.
     - Copy of top-56's abstract: 7 of 7 stubs over, ``clk`` at 350, and
       the check itself passes as before; the release 1.11 run (top-58):
       the check passes and its self-test finds 7 of 7 stubs over

Faults found in the RTL
-----------------------

Faults of the RTL that a concrete case shows, with the fix and the test that
covers each. A unit bench covers a fault that the port view cannot show.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A March C- run ends with macro 7 failing. BUSY, DONE and the fail
       bits change at one clk edge, and each crossed into tck through its own
       synchroniser. With DONE arriving 1 ns and the fail bits 3 ns after
       that edge, a tck edge 2 ns after it gives one tck period in which
       MBIST_STATUS reads DONE 1, BUSY 0 and fail 00000. A start can show the
       previous DONE with the cleared fail bits, and an end with DONE late
       shows DONE 0 with BUSY 0. A production test that takes the fail bits
       from its first DONE capture passes the failing part.
     - high
     - The 22 bits cross as one word. The clk side holds them and toggles a
       request, tck loads all of them when the synchronised toggle changes
       and acknowledges the load, and the clk side holds a new word only
       after the acknowledgement.
     - Unit bench ``tb_tck_crossing`` (run ``tck_crossing`` of the top's
       unit benches): tck edges at every 0.25 ns of its period at a run's
       start and end with unequal path delays, and a start two cycles after
       DONE
   * - F2
     - A band with 16 one-height runs in every lane row (512 runs) at
       TOLERANCE 200. The labeler takes runs from one lane at a time and
       each row streamer read only two range words ahead of its run
       ports, so the lanes' rows reached the labeler one after another at
       the range port's read rate, about 94 cycles a lane row. Every
       band's first record beat came 405 to 565 cycles late at one line
       per 1,150 cycles and 383 to 407 cycles late at the full input
       rate.
     - high
     - Each row streamer extracts its runs into a queue of 16 beats, a
       whole row, while the labeler serves the other lanes. The labeling
       budget in the specification bounds the labeling at 1,766 of the
       1,879 cycles available.
     - ``dense_runs`` run; lane unit runs ``held_rows`` and ``held_fast``
       (a row held back by ``run_ready`` follows without a gap)
