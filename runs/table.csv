run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc,cells,std_cell_area_um2,utilization_pct,note
lane-1,sdd_lane,3_place,-1.599,-143.09,not run,not run,not run,53656,737561,59.4,rows at 52% of the netlist area; registers not yet named after the RTL
lane-2,sdd_lane,3_place,-1.989,-491.77,not run,not run,not run,50835,719379,59.3,same sizing; worst path cfg_edge_east to rng_ready
top-2,sdd_top,2_floorplan,not run,not run,not run,not run,not run,,,,lane views written from the floorplan of lane-2; drop 0.41% VDD and 0.34% VSS from the taps
lane-3,sdd_lane,3_place,-2.588,-711.29,not run,not run,not run,48597,704258,50.8,rows sized for 12% repair growth
top-3,sdd_top,3_place,-6.281,-112.64,not run,not run,not run,24228,558383,29.6,views from the placed lane without clock tree; drop 0.41% VDD and 0.34% VSS
lane-4,sdd_lane,3_place,-2.068,-74.62,not run,not run,not run,48742,703630,51.5,scan_en held at 0 in placement; register paths no worse than -0.23 ns
lane-4,sdd_lane,4_clock,-55.834,-142940.48,0.05,not run,not run,51618,758318,55.5,scan_en left as one wire; 1978 hold buffers
lane-5,sdd_lane,3_place,-2.118,-90.54,not run,not run,not run,49398,708547,51.8,scan_en free in placement
lane-5,sdd_lane,4_clock,-2.120,-43.73,0.08,not run,not run,52616,767736,56.2,insertion 2.57 to 3.25 ns and skew 0.68 ns at slow; 1119 hold buffers
lane-6,sdd_lane,3_place,0.064,0.00,not run,not run,not run,48101,689584,50.1,newer RTL; the strap paths no longer fail
lane-6,sdd_lane,4_clock,-0.508,-1.56,0.14,not run,not run,51067,745911,54.2,insertion 2.68 to 3.36 ns and skew 0.68 ns at slow; 1729 hold buffers
top-6,sdd_top,3_place,-2.045,-15.36,not run,not run,not run,23687,551008,29.3,views from lane-6 after its tree; drop 0.40% VDD and 0.34% VSS; top clock ideal
lane-7,sdd_lane,3_place,-0.088,-0.19,not run,not run,not run,47913,686613,49.5,check failed: utilization 48.9% below the band
lane-7,sdd_lane,4_clock,-0.250,-0.25,0.08,not run,not run,50738,740364,53.4,insertion 2.60 to 3.18 ns and skew 0.59 ns at slow; 1055 hold buffers
top-7,sdd_top,3_place,-2.457,-11.44,not run,not run,not run,21251,499002,26.5,views from lane-7 after its tree; drop 0.41% VDD and 0.34% VSS; top clock ideal
lane-8,sdd_lane,3_place,0.007,0.00,not run,not run,not run,46244,668808,50.7,rows sized for 8% repair growth; check passed at 50.6%
lane-8,sdd_lane,4_clock,0.049,0.00,0.08,not run,not run,48999,721487,54.7,insertion 2.68 to 3.16 ns and skew 0.48 ns at slow; 1867 hold buffers (4.2% of cell area)
top-8,sdd_top,3_place,-2.512,-13.58,not run,not run,not run,21211,498849,27.2,views from lane-8 after its tree; drop 0.41% VDD and 0.34% VSS; top clock ideal
lane-9,sdd_lane,3_place,-0.088,-0.15,not run,not run,not run,45753,656221,50.9,commit 62eb1d9; registered lane outputs; netlist without ABC fanout buffers (41228 cells); 32 chains of 126 to 127 flops and 33 lockups
lane-9,sdd_lane,4_clock,-0.266,-3.60,0.10,not run,not run,48632,711105,55.1,commit 62eb1d9; scan_out false outside shift; insertion 2.61 to 3.24 ns and skew 0.64 ns at slow (macro clock pins included); 1388 hold buffers
top-9,sdd_top,3_place,-3.671,-307.10,not run,not run,not run,22720,518839,28.6,commit 62eb1d9; views from lane-9; 32 chains of 657 to 662 flops and 192 lockups; top clock ideal; worst paths splitter to lane inputs
lane-10,sdd_lane,3_place,0.112,0.00,not run,not run,not run,46109,659124,51.1,commit fec4590; residual packing fixed for the Yosys reading; 32 chains of 126 to 127 flops and 33 lockups
lane-10,sdd_lane,4_clock,-0.398,-1.21,0.06,not run,not run,48980,713770,55.3,commit fec4590; insertion 2.58 to 3.26 ns and skew 0.68 ns at slow (macro clock pins included); 1345 hold buffers; worst paths the band writer's frame-length registers
top-10,sdd_top,3_place,-3.037,-71.29,not run,not run,not run,22627,519149,28.6,commit fec4590; views from lane-10; 32 chains of 657 to 662 flops and 191 lockups; top clock ideal; worst paths splitter to lane inputs
lane-11,sdd_lane,3_place,0.112,0.00,not run,not run,not run,50071,688028,53.3,commit 5dc060d; tie nets split (3987 tie cells); 32 chains of 126 to 127 flops and 33 lockups
lane-11,sdd_lane,4_clock,0.034,0.00,not run,not run,not run,51915,725920,56.3,port budgets read again with the tree; 940 hold buffers
lane-11,sdd_lane,5_groute,0.025,0.00,not run,0,not run,52116,728712,56.5,global route without overflow; 154 more hold buffers
lane-11,sdd_lane,5_route,-0.008,-0.01,not run,0,0,52141,728848,56.5,detailed route 0 violations after one antenna round; 57 min at 8 threads; cells without fill
lane-11,sdd_lane,final,-0.344,-10.70,0.20,0,0,52141,728848,56.5,extracted with the kit's RCX rules; worst paths model_synced to the ring writer's queue
top-11,sdd_top,4_clock,-4.4,not recorded,not run,not run,not run,not recorded,not recorded,not recorded,commit 5dc060d on lane-11 views; planned tree balanced (runs/top_clock_plan.rst); input paths from s_range_tvalid and the run list's clock-gate enables
top-12,sdd_top,5_groute,not recorded,not recorded,not run,15521,not run,not recorded,not recorded,not recorded,lane abstract with every layer blocked (TopMetal1 too); signals had only the channels
top-13,sdd_top,5_groute,not recorded,not recorded,not run,1506,not run,not recorded,not recorded,not recorded,exact lane abstract after 15 rounds; top wires in the gaps between the lane's own routes
lane-12,sdd_lane,3_place,0.301,0.00,not run,not run,not run,50150,688806,53.4,commit 29468e0; repair aims 0.4 ns past the period and 20% inside slew and capacitance limits; bist_en and test_mode buffered
lane-12,sdd_lane,4_clock,0.265,0.00,not run,not run,not run,51914,725328,56.2,872 hold buffers and 77 tree delay buffers
lane-12,sdd_lane,5_groute,0.189,0.00,not run,0,not run,52157,728893,56.5,198 more hold buffers; setup margin 0.2 ns at global route
lane-12,sdd_lane,5_route,0.249,0.00,not run,0,0,117857,728915,56.5,0 violations after one antenna round; 31 min at 8 threads; cells with fill
lane-12,sdd_lane,final,-0.105,-0.12,0.08,0,0,117857,728915,56.5,extracted with the kit's RCX rules; worst path inside the tile engine
top-14,sdd_top,4_clock,-2.920,-49.14,not run,not run,not run,30707,654269,30.0,trial on lane-12 clock-stage views; every failing path from s_range_tvalid; splitter registers over 800 um of the strip
top-14,sdd_top,5_groute,not run,not run,not run,17811,not run,not run,not run,not run,lane abstract with Metal1 to Metal5 blocked; 14190 of 14432 congested GCells over lanes 0 and 1; stopped during repair
top-15,sdd_top,3_place,-3.060,-343.32,not run,not run,not run,27823,572429,26.3,commit cbba38c on lane-12 views; 223 ingress registers held near the ports; ideal clocks
top-15,sdd_top,4_clock,-3.046,-281.34,not run,not run,not run,30387,650281,29.9,held registers refined incrementally; logic between them left in the spine
top-15,sdd_top,5_groute,-17.801,not run,-3.295,7177,not run,not run,not run,not run,5590 overflows vertical over lane 1 beside the strip; slack before repair; stopped
top-16,sdd_top,3_place,-0.493,-111.43,not run,not run,not run,27825,570781,26.2,trial (flow of 762e704): whole global placement around the held registers; synthesis keeps array indices; ideal clocks
top-16,sdd_top,4_clock,-0.011,-0.02,not run,not run,not run,30712,649352,29.8,trial on lane-12 views
top-17,sdd_top,3_place,-0.714,-281.58,not run,not run,not run,27790,570075,23.5,trial: ingress strip 160 um (die 3250.56 x 3057.18 um); ideal clocks
top-17,sdd_top,4_clock,-0.227,-24.90,not run,not run,not run,30619,652605,27.0,trial on lane-12 views
top-17,sdd_top,5_groute,-4.056,-506.35,not run,0,not run,32351,690002,28.5,no overflow; the lane clock hub's spokes routed round the lanes (1.03 pF on the hub); stopped
lane-13,sdd_lane,3_place,0.431,0.00,not run,not run,not run,50117,687743,53.3,commit 3c1e407; synthesis keeps the arrays' register indices
lane-13,sdd_lane,4_clock,0.300,0.00,not run,not run,not run,51914,724809,56.2,902 hold buffers and 78 tree delay buffers
lane-13,sdd_lane,5_groute,0.175,0.00,not run,0,not run,52096,727574,56.4,144 more hold buffers
lane-13,sdd_lane,5_route,0.383,0.00,not run,0,0,117671,727607,56.4,0 violations after one antenna round; 39 min at 8 threads; cells with fill
lane-13,sdd_lane,final,0.164,0.00,0.18,0,0,117671,727607,56.4,extracted with the kit's RCX rules at nominal RC
top-18,sdd_top,3_place,-0.471,-17.96,not run,not run,not run,27731,569622,23.5,commit 8dd356d on lane-13 views; ideal clocks
top-18,sdd_top,4_clock,-0.132,-0.24,not run,not run,not run,30480,649063,26.8,lane clock along the strip and each lane's south channel
top-18,sdd_top,5_groute,-0.407,-55.14,not run,0,not run,30708,653146,27.0,no overflow; 5 hold buffers; worst paths end at the run list's clock-gate enables
top-18,sdd_top,5_route,-0.140,-0.26,not run,0,3547,171065,653146,27.0,"cells with fill; eight detailed rounds (the stage's limit): 3547 violations left, nearly all shorts on Metal3 and Metal2 against the supply vias under the spine's TopMetal1 straps; 59 min at 8 threads"
top-18,sdd_top,final,-0.219,-8.66,0.26,0,3547,171065,653146,27.0,extracted with the kit's RCX rules at nominal RC
lane-13,sdd_lane,signoff,-0.242,-0.95,-0.005,0,0,52096,727607,56.4,whole sign-off in five modes: 25 checks pass; setup 8 endpoints and hold 1 endpoint; 3 SRAM input slews and 1 SRAM output load over; power 29.32 mW; drop 0.060%
top-18,sdd_top,signoff,-0.604,-119.9,-0.085,0,3546,30704,653146,27.0,whole sign-off in five modes (func slow figures): 21 checks pass; routing shorts; LVS VDD-VSS short; 58 antenna nets; 15 DRC markers; recovery in shift and capture; port skew 0.796 ns; power 125.85 mW; drop 0.455%
lane-14,sdd_lane,3_place,0.301,0.00,not run,not run,not run,50456,690345,49.5,"145 rows (growth 1.17 at 52%, die 2551.20 x 763.56 um); slow corner at 1.12 times nominal capacitance from here on"
lane-14,sdd_lane,4_clock,0.404,0.00,not run,not run,not run,52345,729089,52.2,recovery and removal checks seen by repair
lane-14,sdd_lane,5_groute,0.024,0.00,not run,0,not run,52587,732504,52.5,no overflow
lane-14,sdd_lane,5_route,-0.135,-0.14,not run,0,0,125559,732510,52.5,"cells with fill; 0 violations, one antenna round; 65 min at 8 threads beside other runs; slack on placement estimates"
lane-14,sdd_lane,5_eco,0.053,0.00,0.062,0,0,125558,732557,52.5,ECO on the routed lane against its own scaled extraction: started at +0.053 setup and +0.034 hold; 2 buffers and 2 hold buffers; 0 violations after rerouting 4 nets
lane-14,sdd_lane,final,0.053,0.00,0.062,0,0,125558,732557,52.5,per-corner SPEF copies (capacitance 1.12 and 0.88)
top-19a,sdd_top,5_route,not run,not run,not run,0,0,31009,661075,27.3,trial: top-18 netlist and lane-13 views with the four-cut grid; detailed routing 14308 / 4091 / 3208 / 71 / 0 violations in five rounds (top-18 left 3547 after eight); stopped during antenna rounds
top-19b,sdd_top,4_clock,-0.008,-0.01,not run,not run,not run,32764,684034,28.3,trial: RTL with the port bank and registered run-list writes; gates on their own trees; 0.8 ns flow slew; global route then overflowed 301 times where lane 3's reset buffer sat beyond the lane
lane-14,sdd_lane,signoff,0.053,0.00,0.062,0,0,52587,732557,52.5,"whole sign-off in five modes: 26 checks pass; slack failed only on the two lane-13 pending rows that nothing fails under any more; open: one SRAM output load (A_DOUT[14] 65.5 fF against 64 fF) and the RTL check (265 registers, as in lane-13's second run); power 29.33 mW; drop 0.051%; die 1,947,990 um2"
top-19,sdd_top,3_place,-0.474,-0.64,not run,not run,not run,27521,578765,22.8,"lane-14 views; die 3250.56 x 3223.50 um; four-cut grid (floorplan drop 0.52% at the planned draw); one endpoint over, lane 3's ready into s_model_tready"
top-19,sdd_top,4_clock,-1.445,-1.78,not run,not run,not run,30400,657627,25.9,gates on their own trees and lane resets from the strip; branch means 5.49 to 5.55 ns at the slow corner; lanes' pins 2.21 ns
top-19,sdd_top,5_groute,-0.576,-0.58,-0.037,0,not run,30569,659299,26.0,no overflow; one endpoint over (lane 0's scan output into the model skid register in the flow's scan_en-free constraints)
top-19,sdd_top,5_route,-1.468,-1.92,not run,0,0,178389,659778,26.0,cells with fill; 0 violations in seven rounds and two antenna rounds (14281 / 3699 / 3007 / 49 / 3 / 3 / 0); 39 min at 8 threads; slack on placement estimates
top-19,sdd_top,5_eco,0.020,0.00,0.062,0,0,178405,661156,26.1,ECO against the scaled extraction: started at +0.404 setup and -0.190 hold; lanes' clock pins from 1.615-2.286 to 2.277-2.320 ns with 10 buffers; 75 hold buffers and 8 buffers; 0 violations after one antenna round
top-19,sdd_top,final,0.020,0.00,0.062,0,0,178405,661156,26.1,per-corner SPEF copies
top-19,sdd_top,5_eco,0.020,0.00,0.062,0,0,178417,661804,26.1,"second ECO round (the committed stage): tck root split, delay cells at the 32 lane scan inputs from ports, trst_n repaired live; 0 violations after one antenna round"
lane-15,sdd_lane,3_place,0.301,0.00,not run,not run,not run,50456,690345,49.5,release run from a clean checkout at 7adc7e4 on a new machine; every stage before the ECO repeats lane-14's figures
lane-15,sdd_lane,4_clock,0.404,0.00,not run,not run,not run,52345,729089,52.2,
lane-15,sdd_lane,5_groute,0.024,0.00,not run,0,not run,52587,732504,52.5,no overflow; 158 hold buffers
lane-15,sdd_lane,5_route,-0.135,-0.14,not run,0,0,125559,732510,52.5,"cells with fill; 0 violations, one antenna round; 25 min at 8 threads"
lane-15,sdd_lane,5_eco,0.053,0.00,0.062,0,0,125558,732586,52.5,ECO buffered A_DOUT[14] (65.5 fF) and A_DOUT[17] (59.2 fF) of model macro 3; 2 hold buffers
lane-15,sdd_lane,final,0.053,0.00,0.062,0,0,125558,732586,52.5,46 min from synthesis to hand-off
lane-15,sdd_lane,signoff,0.053,0.00,0.062,0,0,52589,732586,52.5,recorded whole run SIGNOFF PASS (29 checks; the first recorded run failed only on two pending rows that nothing failed under any more); release run SIGNOFF PASS (30 checks); power 29.33 mW; drop 0.051%
top-20,sdd_top,3_place,-0.529,-1.61,not run,not run,not run,27491,578777,22.8,release run at 7adc7e4 with lane-15's views
top-20,sdd_top,4_clock,-1.810,-4.78,not run,not run,not run,30345,655906,25.9,lane-pin balancing leapfrogged for 20 rounds: pins 2.380 to 2.505 ns; 72 branch delay cells
top-20,sdd_top,5_groute,-0.594,-2.12,not run,0,not run,30431,657513,25.9,no overflow
top-20,sdd_top,5_route,not run,not run,not run,0,0,not run,not run,not run,"stopped: 0 violations, then ODB-0373 when antenna repair put a diode on the kept rst_lane_trunk_net"
top-21,sdd_top,4_clock,-1.794,-3.69,not run,not run,not run,30258,654735,25.8,1b31e8f: spoke repeaters; lane pins 1.851 to 1.921 ns in 6 rounds; 45 branch delay cells; 395 port registers within 0.34 ns
top-21,sdd_top,5_groute,-0.458,-1.93,not run,0,not run,30407,656976,25.9,no overflow
top-21,sdd_top,5_route,not run,not run,not run,0,0,not run,not run,not run,stopped at the same ODB-0373 as top-20
top-22,sdd_top,5_route,-1.857,-5.50,not run,0,0,178322,657450,25.9,1261030 (kept nets released around antenna repair); tree and global route as top-21; 0 violations after two antenna rounds; 27 min at 8 threads
top-22,sdd_top,5_eco,-0.097,-0.11,0.051,0,0,178360,660340,26.0,lane pins 1.214-1.651 ns extracted balanced to 1.882-1.945 ns with 13 buffers; 71 delay cells behind lane outputs; the setup miss is a scan path in the flow's scan_en-free constraints
top-22,sdd_top,signoff,not run,not run,not run,0,0,not run,not run,not run,"clocks check alone: port skew 0.544 ns (75 of 426 over; worst mdl_data[96] at 4.624 ns, the end of scan chain 0); own checks: targets pass (lane insertion 4.842 ns) and flat timing pass"
top-23a,sdd_top,5_eco,not run,not run,not run,0,not run,not run,not run,not run,2ddfee0: trim walks from scan_out; goal 0.4 ns left 0.452 ns on the flow's timing; stopped
top-23,sdd_top,5_eco,-0.097,-0.11,0.031,0,0,178454,662271,26.1,2d91254: trim goal 0.3 ns raised 173 leaf groups (425 port registers 4.379 to 4.857 ns about 4.494 ns on the flow's timing); 72 delay cells behind lane outputs; 0 violations after one antenna round
top-23,sdd_top,final,-0.097,-0.11,0.031,0,0,178454,662271,26.1,per-corner SPEF copies
top-23,sdd_top,signoff,-0.097,-0.11,-0.018,0,0,30888,662271,26.1,recorded whole run SIGNOFF FAIL: 27 pass (DRC and LVS among them); slack (setup -0.097 ns 2 endpoints; hold -0.018 ns 6 endpoints); clocks (port skew 0.533 ns 31 of 426 over); electrical (trst_n buffer 337.2 fF against 300 fF); power 128.54 mW; drop 0.667%
top-24,sdd_top,5_eco,-0.097,not run,0.031,not run,not run,not run,not run,not run,"trial on a side branch, not on main: a second ECO round on top-23's ECO database in a session of its own; port registers within 0.332 ns of their own mean, so no trim; 1 capacitance buffer and 6 hold buffers; stopped in detailed routing at the end of the session"
top-25,sdd_top,5_eco,0.500,0.00,0.048,0,0,178375,660344,26.0,"1bc6a6a, from top-23's routed database: constraints read after the extracted wires; 32 buffers at lane 0's scan outputs; 10 cells at the register branch roots (spine 4.21 to 4.88 ns, strip 4.82 to 4.95 ns, lanes 4.91 ns, flow's late arrival); port registers -0.346 to +0.363 ns from the mean of all registers; 72 delay cells behind lane outputs; 0 violations after one antenna round"
top-25,sdd_top,5_eco2,0.208,0.00,0.051,0,0,178383,660389,26.0,"second round on the first round's re-extracted database: 1 capacitance buffer and 2 hold buffers; 0 violations after one antenna round"
top-25,sdd_top,final,0.219,0.00,not run,0,0,178383,660389,26.0,"per-corner SPEF copies; the final report reads the constraints before the wires"
top-25,sdd_top,signoff (slack clocks electrical),0.209,not run,0.049,0,not run,not run,not run,not run,"signoff run --only slack,clocks,electrical: setup +0.209 ns, hold +0.049 ns, port skew 0.369 ns (0 of 426 over), capacitance worst 275.4 fF; failed only on the four pending rows with nothing under them, which were removed"
top-25,sdd_top,signoff,0.209,0.00,0.049,0,0,30694,660389,26.0,"whole run without --record: SIGNOFF FAIL only on record (figures against top-23's recorded ones, setup -0.097 then); 30 checks pass, DRC and LVS among them; power 128.45 mW; drop 0.672%; port skew 0.369 ns"
top-25,sdd_top,flat timing,-1.028,-5.09,0.225,not run,not run,not run,not run,not run,"func slow with one merged SPEF (scripts/merge_spef.py): 12 lane-to-lane scan endpoints 1.03 ns short; read from two files as before, hold -0.080 ns on 6 lane-to-top endpoints, since each crossing net kept one side only"
lane-16,sdd_lane,signoff,0.053,0.00,0.062,0,0,52589,732586,52.5,"release 1.1 run from an empty build folder (723fbab): every stage report equal to lane-15's; recorded run SIGNOFF PASS (29 checks), release run SIGNOFF PASS (30 checks)"
top-26,sdd_top,5_groute,-0.461,-1.94,not run,0,not run,30407,656976,25.9,"release 1.1 run from an empty build folder: same inputs as top-22's global route, which read -0.458 ns; the stage does not repeat exactly at eight threads"
top-26,sdd_top,5_route,-1.857,-5.50,not run,0,0,178315,657422,25.9,"0 violations after three antenna rounds; 7 cells fewer than top-22's routed database"
top-26,sdd_top,5_eco,0.370,0.00,0.040,0,0,178359,662530,26.1,"723fbab: 13 lane-pin cells (pins 1.887 to 1.947 ns), 128 buffers at the lanes' scan outputs, 10 branch cells, 67 delay cells behind lane outputs; 0 violations after one antenna round"
top-26,sdd_top,5_eco2,0.304,0.00,0.047,0,0,178363,662595,26.1,"4 hold buffers on the re-extracted wires"
top-26,sdd_top,signoff,0.301,0.00,0.045,0,0,30785,662595,26.1,"recorded run SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks); own checks pass in the run; lanes' latest flop 5.180 ns flat with the parasitics joined (4.839 ns as read in the run), over 5.1 ns"
top-27,sdd_top,5_eco,0.517,0.00,0.061,0,0,not run,not run,not run,"a5ebde0, on top-22's routed database: lane-pin delays ahead of the drivers, 9 cells (pins 1.587 to 1.651 ns); 4 branch cells; 72 delay cells behind lane outputs; 0 violations after one antenna round"
top-27,sdd_top,5_eco2,0.302,0.00,0.066,0,0,178357,662512,26.1,"2 hold buffers on the re-extracted wires"
top-27,sdd_top,signoff,0.302,0.00,0.066,0,0,30777,662512,26.1,"recorded run SIGNOFF FAIL: 29 pass (DRC and LVS among them), electrical fails on cfg_tolerance[0]'s Q_N at 612.3 fF against 600 fF; port skew 0.371 ns; lanes' latest flop 4.793 ns flat with the parasitics joined; own checks all pass"
top-28,sdd_top,5_eco2,0.210,0.00,0.066,0,0,not run,662541,26.1,"4951420, on top-27's first round: a buffer by cfg_tolerance[0] for the 4 loads of its Q_N (612 fF against 600 fF), 2 hold buffers; no slew or load miss on its own extraction"
top-28,sdd_top,signoff,0.210,0.00,0.067,0,0,30779,662541,26.1,"recorded run SIGNOFF PASS (30 checks); port skew 0.371 ns; worst load 283.2 fF; power 128.44 mW; drop 0.672%; own checks all pass (lanes' latest flop 4.793 ns joined, flat timing setup +0.053 ns hold +0.045 ns)"
top-28,sdd_top,signoff,0.210,0.00,0.067,0,0,30779,662541,26.1,"release bars on the working build (signoff run --release): SIGNOFF PASS (31 checks, record among them); no rebuild"
lane-17,sdd_lane,signoff,0.053,0.00,0.062,0,0,52589,732586,52.5,"release 1.2 run from an empty build folder (35aa4c4): final database equal to lane-15's bit for bit; recorded run SIGNOFF PASS (29 checks), release run SIGNOFF PASS (30 checks)"
top-29,sdd_top,5_groute,-0.461,-1.94,not run,0,not run,30407,656976,25.9,"release 1.2 run from an empty build folder: every database through this stage equal to top-26's bit for bit"
top-29,sdd_top,5_route,-1.857,-5.50,not run,0,0,178315,657422,25.9,"equal to top-26's routed database bit for bit"
top-29,sdd_top,5_eco,0.423,0.00,0.046,0,0,178354,662416,26.1,"35aa4c4: 9 lane-pin cells ahead of the drivers (pins 1.592 to 1.654 ns), 128 buffers at the lanes' scan outputs, 4 branch cells, 71 delay cells behind lane outputs; 0 violations after one antenna round"
top-29,sdd_top,5_eco2,0.277,0.00,0.064,0,0,178359,662497,26.1,"no driver over its load limit; 2 hold buffers on the re-extracted wires"
top-29,sdd_top,signoff,0.276,0.00,0.064,0,0,30777,662497,26.1,"recorded run SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks); port skew 0.369 ns; worst load 282.4 fF; power 128.44 mW (128.34 mW at full rate); drop 0.667%; own checks pass in the run (lanes' latest flop 4.790 ns flat, joined)"
lane-18,sdd_lane,signoff,0.053,0.00,0.062,0,0,52589,732586,52.5,"rebuild of b999b63 from an empty build folder on a new machine: final netlist equal to lane-17's (md5 5b8cad61); recorded run SIGNOFF PASS (29 checks), release run SIGNOFF PASS (30 checks); strict antenna check on its GDS: 2 markers (runs/antenna_strict.rst)"
top-30,sdd_top,signoff,0.276,0.00,0.064,0,0,30777,662497,26.1,"rebuild of b999b63 from an empty build folder on a new machine: final netlist equal to top-29's (md5 f0dff757); recorded run SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks); own checks pass; strict antenna check on its GDS: 200 markers, ANTENNA CHECK FAIL (runs/antenna_strict.rst)"
top-31,sdd_top,5_eco2,0.198,0.00,not read,0,0,not read,not read,not read,"working tree of 22569e6 on lane-18, from global routing: 664 diodes beside the lane inputs (largest displacement 42.1 um); global route -0.324 ns, routing 0 violations after three antenna rounds, ECO +0.431 ns; not signed off; strict antenna check on its GDS: 30 markers (runs/antenna_strict.rst)"
lane-19,sdd_lane,signoff,0.099,0.00,0.062,0,0,52589,732586,52.5,"82617bb from an empty build folder: SRAM LEFs read through a copy with gate areas reduced by the macro's own metal; final netlist equal to lane-18's (md5 5b8cad61), routes differ (11 jumpers on 11 nets at global route); recorded run SIGNOFF PASS (29 checks), release run SIGNOFF PASS (30 checks); strict antenna check: 0 markers"
top-32,sdd_top,5_groute,-0.285,-0.28,not read,0,not run,31506,663501,26.2,"82617bb on lane-19: 664 diodes beside the lane inputs and 445 beside top gates behind lane outputs before global routing (largest displacement 52.1 um)"
top-32,sdd_top,5_route,-1.055,-1.67,not read,0,0,178871,663778,26.2,"0 violations after two antenna rounds"
top-32,sdd_top,5_eco,0.234,0.00,not read,0,0,178933,668877,26.4,"0 violations after two antenna rounds; a first build stopped here on a diode named after a gate whose name SPEF escapes"
top-32,sdd_top,5_eco2,0.347,0.00,not read,0,0,178939,668996,26.4,"0 violations after one antenna round"
top-32,sdd_top,signoff,0.346,0.00,0.052,0,0,31868,668996,26.4,"recorded run SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks); port skew 0.389 ns; worst load 276.4 fF; power 128.37 mW (BIST workload); drop 0.678%; own checks on lane-19 and top-32 pass (flat timing with 3da507c's script: func +0.099 ns; the earlier script read -0.006 ns on a lane-to-lane scan path, design review P32); strict antenna check 0 markers (runs/antenna_strict.rst)"
lane-20,sdd_lane,signoff,0.099,0.00,0.062,0,0,52589,732586,52.5,"release 1.3 run from an empty build folder (3da507c): final netlist, DEF and SPEF equal to lane-19's (SPEF but for its date); databases differ only in the SRAM LEF copies' random file names; recorded run SIGNOFF PASS (29 checks), release run SIGNOFF PASS (30 checks)"
top-33,sdd_top,signoff,0.346,0.00,0.052,0,0,31868,668996,26.4,"release 1.3 run from an empty build folder (3da507c): every database but the clock stage's (11 bytes, not traced) equal to top-32's, netlist and DEF too; recorded run SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks); own checks in the run: every step passes, the strict antenna check with 0 markers and flat timing func +0.099 ns; whole command 138 minutes"
top-34,sdd_top,5_eco2,0.347,0.00,0.054,0,0,178938,669016,26.4,"replay of f5a6bb9's ECO on top-32's routed database at 4 threads in a scratch build, not signed off: lane pins 1.748 to 1.807 ns (top-32 1.717 to 1.840), flat lane skew 0.386 ns and latest lane flop 4.933 ns at the slow corner (top-32 0.442 and 4.959 ns) by scripts/check_targets.tcl; runs/top32_lane_clock_pins.rst"
lane-21,sdd_lane,signoff,0.099,0.00,0.062,0,0,52589,732586,52.5,"release 1.4 run from an empty build folder (f5a6bb9): final netlist and DEF equal to lane-19's; SRAM LEF copies under fixed names; recorded run SIGNOFF PASS (29 checks), release run SIGNOFF PASS (30 checks)"
top-35,sdd_top,5_groute,-0.285,-0.29,not read,0,not run,31629,664170,26.2,"release 1.4 run (f5a6bb9) on lane-21: 144 diodes beside the block's input pins, 664 beside the lane inputs and 445 beside top gates behind lane outputs before global routing; antenna repair 37 diodes (top-32: 58)"
top-35,sdd_top,5_route,-1.056,-1.68,not read,0,0,178981,664480,26.2,"0 violations after two antenna rounds"
top-35,sdd_top,5_eco,0.309,0.00,not read,0,0,179014,669579,26.4,"lane clock-pin buffers beside each lane's driver (12 cells); 0 violations after one antenna round"
top-35,sdd_top,5_eco2,0.319,0.00,not read,0,0,179029,669722,26.4,"lane pins balanced again on the second extraction (1 cell, lane pins 1.766 to 1.831 ns); 0 violations after one antenna round"
top-35,sdd_top,signoff,0.317,0.00,0.052,0,0,31985,669722,26.4,"release 1.4 run from an empty build folder (f5a6bb9), 139 minutes: recorded run SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks); port skew 0.402 ns (mean 4.599 ns); worst load 275.5 fF; power 128.36 mW (BIST workload); drop 0.680%; lanes flat 4.953 ns latest, 0.388 ns skew; own checks pass, strict antenna check 0 markers; trst_n to tdo_en recovery +0.583 ns (top-32 +1.428)"
top-36,sdd_top,5_eco,0.310,0.00,not read,0,0,178995,669722,26.4,"replay of the ECO on top-35's routed database with the planned trst_n tree (23 cells; repair added 15 buffers against 34)"
top-36,sdd_top,5_eco2,0.324,0.00,not read,0,0,179012,669873,26.4,"second round as in top-35; 0 violations after one antenna round"
top-36,sdd_top,signoff,0.323,0.00,0.030,0,0,179012,669873,26.4,"signoff --only timing,clocks,electrical: pass; trst_n to tdo_en recovery +3.021 ns (top-35 +0.583); port skew 0.403 ns; rest of sign-off and own checks not run"
lane-22,sdd_lane,signoff,0.099,0.00,0.062,0,0,52589,732586,52.5,"release 1.5 run from an empty build folder (1f59e3b; lane stages at dd21066, whose lane inputs are equal): every database equal to lane-21's bit for bit, GDS equal by strmcmp; recorded run SIGNOFF PASS (29 checks), release run SIGNOFF PASS (30 checks)"
top-37,sdd_top,5_route,-1.056,-1.68,not read,0,0,178981,664480,26.2,"release 1.5 run: databases equal to top-35's through routing but two bytes of one net record in the clock stage's"
top-37,sdd_top,5_eco2,0.324,0.00,not read,0,0,179012,669873,26.4,"ECO databases equal to top-36's bit for bit (planned trst_n tree)"
top-37,sdd_top,signoff,0.323,0.00,0.030,0,0,31988,669873,26.4,"release 1.5 run from an empty build folder (1f59e3b), 123 minutes after the lane: recorded run SIGNOFF PASS (30 checks), release run SIGNOFF PASS (31 checks); trst_n to tdo_en recovery +3.021 ns; port skew 0.403 ns (mean 4.610 ns); worst load 272.3 fF; power 128.37 mW (BIST workload), 128.28 mW full rate; drop 0.680%; lanes flat 4.953 ns latest, 0.388 ns skew; own checks pass, strict antenna check 0 markers"
lane-23,sdd_lane,3_place,0.301,0.00,not run,not run,not run,50996,698020,50.0,"trial in a scratch build folder: 45 spare groups (540 cells), largest distance 214.2 um"
lane-23,sdd_lane,4_clock,0.403,0.00,not run,not run,not run,52888,736806,52.8,trial
lane-23,sdd_lane,5_groute,0.164,0.00,not run,0,not run,53129,740226,53.0,trial
lane-23,sdd_lane,5_route,0.060,0.00,0.062,0,0,125434,740232,53.0,"trial; figures from the route stage's own extraction"
lane-23,sdd_lane,5_eco,0.062,0.00,0.075,0,0,125434,740284,53.0,"trial; ECO reads its constraints after the extracted wires: from +0.038 ns setup, 7 cells changed"
top-38,sdd_top,3_place,-0.111,-0.92,not run,not run,not run,27995,585362,23.1,"trial against lane-22's views: merged flow constraints, trst_n tree planned (18 placer buffers replaced), 38 spare groups"
top-38,sdd_top,4_clock,-0.257,-4.05,not run,not run,not run,30816,667108,26.3,"trial; tree balanced on global routes, repair on global routes"
top-38,sdd_top,5_groute,-0.150,-0.97,0.065,0,not run,32105,674452,26.6,trial
top-38,sdd_top,5_route,0.207,0.00,-0.262,0,0,178764,674714,26.6,"trial; extracted, every mode: setup +0.207 ns (shift +2.575), hold -0.262 ns; lane pins 0.27 to 0.50 ns before the tree stage's estimate"
top-38,sdd_top,5_eco,0.187,0.00,0.051,0,0,178781,675497,26.6,"trial; 56 cells changed (top-37: 289)"
top-38,sdd_top,5_eco2,-0.320,not read,0.051,0,0,178786,not read,not read,"trial; failed: two 2.6 mm two-pin nets from the strip to the spine left 0.45 to 0.48 pF on repair's buffers in both rounds"
lane-23,sdd_lane,signoff,0.062,0.00,0.075,0,0,53131,740284,53.0,"trial: whole signoff run in the scratch folder, SIGNOFF PASS (29 checks; lock not compared there, since no lock folder lies beside the scratch copy); power 29.32 mW; drop 0.052%; skew at port registers 0.269 ns"
top-38,sdd_top,5_eco2,0.357,0.00,0.051,0,0,not read,not read,not read,"trial rerun of both ECO rounds from top-38's routed database with repeaters on long two-pin nets (6 on 2 nets of 2.6 mm): first round 60 cells, second round 0, no slew or load limit missed"
top-38,sdd_top,signoff,0.357,0.00,0.051,0,0,not read,not read,not read,"trial: signoff run --only slack,clocks,electrical on the ECO rerun's final database: all three pass in five modes; port skew 0.371 ns (mean 4.297 ns); other checks not run"
lane-24,sdd_lane,5_eco,0.046,0.00,0.065,0,0,125364,741649,53.1,"trial: layer and cut resistance from the extraction rules and the LEF; ECO 12 cells, 2 swapped gates not rerouted (stock ECO script)"
top-39,sdd_top,5_route,-0.236,-0.65,-0.077,0,not read,178719,670753,26.5,"trial against lane-23's views, rules' resistance: lane pins 0.02 to 0.18 ns and branches 0.05 to 0.17 ns before the tree estimate (top-38: up to 0.50 and 0.70)"
top-39,sdd_top,5_eco2,-0.219,-0.58,0.051,0,0,178760,673318,26.6,"trial: stock ECO; a pin swap timed at +0.128 ns left its wires on the old pins"
lane-25,sdd_lane,5_eco,0.053,0.00,0.052,0,0,125342,740781,53.1,"trial: and layer capacitance from the fit; ECO rerun without pin swaps, 5 resized cells"
top-40,sdd_top,5_route,-0.402,-1.33,-0.063,0,not read,178833,670397,26.4,"trial against lane-23's views, rules' resistance and fitted capacitance: lane pins -0.14 to +0.06 ns and branches -0.02 to -0.14 ns from the tree estimate; setup misses only at u_ahb_regs.singular[28:31]"
top-40,sdd_top,5_eco2,0.028,0.00,0.050,0,0,178880,672756,26.5,"trial: ECO of c1f9c33 (no pin swaps, capture delay behind the counter's gate bounded by port skew): 3 capture buffers, latest port register +0.447 ns from the mean"
lane-26,sdd_lane,signoff,0.059,0.00,0.052,0,0,53169,740781,53.1,"release 1.6 run at c1f9c33: SIGNOFF PASS recorded (29 checks) and under the release bars (30); same databases as lane-25's ECO rerun"
top-41,sdd_top,5_route,-0.018,-0.02,0.037,0,not read,178850,674102,26.6,"release 1.6 run: before the ECO, every mode (shift +2.768); lane pins 0.012 to 0.126 ns and branches 0.018 to 0.170 ns before the tree estimate"
top-41,sdd_top,signoff,0.066,0.00,0.055,0,0,not read,not read,not read,"release 1.6 run, seventh attempt at 58eab4a: SIGNOFF FAIL (grid, ir): the split tie cell spare_6_tie_0_split left off the supply nets; ECO 134 cells (top-37: 306)"
lane-27,sdd_lane,signoff,0.163,0.00,0.053,0,0,53169,740870,53.1,"release 1.6 rerun at 5bd45fe from an empty build folder on a new machine: SIGNOFF FAIL (electrical): u_model_sram3 A_BIST_ADDR[2] 1.107 ns against 0.595 ns behind a buf_1 that the ECO added for the fanout limit"
top-42,sdd_top,5_route,-0.681,-2.06,-0.087,0,not read,178725,671185,26.5,"same run: before the ECO, every mode (shift +2.773); the singular-event counter's carry, a ripple of 34 cells"
top-42,sdd_top,signoff,-0.081,-0.13,0.040,0,0,178740,673053,26.5,"same run: recorded sign-off SIGNOFF FAIL (slack: u_lane3/sts_singular to u_ahb_regs.singular[30]), every other check passed; lane-27's views"
top-43,sdd_top,5_route,-0.122,-0.12,0.013,0,not read,,,,"trial at 77915dc on lane-27's views: top synthesized without synth's ABC pass; before the ECO, every mode (shift +2.564), worst path to queue_full; lane pins 0.052 to 0.177 ns and branches 0.030 to 0.137 ns before the tree estimate"
top-43,sdd_top,5_eco2,0.073,0.00,0.053,0,0,180815,692927,27.3,"trial: after both ECO rounds"
lane-28,sdd_lane,signoff,0.163,0.00,0.053,0,0,53184,740881,53.1,"release 1.6 run at 77915dc, one make signoff from an empty build folder: SIGNOFF PASS recorded (29 checks) and under the release bars (30); ECO sized 2 added buffers"
top-44,sdd_top,5_route,-0.122,-0.12,0.013,0,not read,,,,"same run: before the ECO, every mode (shift +2.564); as trial top-43"
top-44,sdd_top,signoff,0.073,0.00,0.053,0,0,34447,692927,27.3,"same run: SIGNOFF PASS recorded (30 checks) and under the release bars (31); ECO 126 cells (top-37: 306); own strict antenna check FAIL, 28 markers inside the lane"
lane-29,sdd_lane,signoff,0.162,0.00,0.053,0,0,not read,not read,not read,"trial on lane-28's routed database: ECO of 0bc66d6 (9 cells, 16 nets) and the strict antenna stage (28 markers, 22 diodes, 0 after one round); SIGNOFF PASS (30 checks), 29.32 mW"
top-45,sdd_top,5_route,0.058,not read,-0.025,0,not read,not read,not read,not read,"trial on lane-28's views: eleven strip and channel clock nets on a spaced rule, all at 0.47 of the fitted capacitance in the tree estimate; lanes' pins 0.107 to 0.164 ns after the estimate, east branches 0.261 to 0.299 ns before it"
top-46,sdd_top,5_route,-0.089,not read,-0.120,0,not read,not read,not read,not read,"trial on lane-29's views: each isolated net at its own share; east branches 0.138 to 0.175 ns early (short nets of the balance's own cells read at a cell's length of wire, design review P58); stopped in its ECO"
top-48,sdd_top,5_route,-0.120,not read,-0.114,0,not read,not read,not read,not read,"trial at 0345cb7 on lane-29's views: balance nets at 1.5 times their half perimeter; lanes' pins and three branches within 0.045 ns, east branches 0.155 and 0.180 ns early (design review P59); not taken through its ECO"
lane-30,sdd_lane,signoff,not read,not read,not read,0,0,not read,not read,not read,"release run of 0bc66d6, stopped at 09:23 in the top's routing: the clock stage mirrored one cell more than lane-28's from an equal placement; strict antenna stage 28 markers to 0; recorded sign-off SIGNOFF PASS (29 checks)"
lane-31,sdd_lane,signoff,0.162,0.00,0.053,0,0,not read,not read,not read,"release run of 0345cb7 from an empty build folder: SIGNOFF PASS recorded (29) and release (30); strict antenna stage 28 markers, 22 diodes, 0 after one round; 41,721 cells after synthesis"
top-49,sdd_top,signoff,-1.152,not read,0.049,0,0,not read,not read,not read,"same run: before the ECO -0.120 ns setup, -0.114 ns hold; the ECO's second round left three buf_1 on abort_inspection's net timed without wire; SIGNOFF FAIL (slack only, 31 endpoints), flat timing -1.149 ns; 128.35 mW"
lane-32,sdd_lane,5_eco,0.169,0.00,0.054,0,not read,124670,799566,57.3,"release 1.7 run of 780cdbd from an empty build folder: the ECO stopped on u_model_sram1 A_DIN[25], 0.63 ns against 0.60 ns, driven by a delay cell 224 um away; the top was not built"
lane-33,sdd_lane,signoff,0.169,0.00,0.054,0,0,55440,799582,57.3,"release 1.7 run at 34fac81 (stages from the first start at bc7a0c6, same inputs): ECO moved the delay cell beside A_DIN[25]; strict antenna stage 4 diodes; SIGNOFF FAIL (parasitics: spare_30_low in two pieces) recorded (28 passed) and release (29); 30.05 mW; 42,835 cells after synthesis"
top-50,sdd_top,3_place,not read,not read,not run,not run,not run,not read,not read,not read,"release 1.7 run at bc7a0c6: place stage stopped, trst_n reaches the TAP's 58 flops against a sanity bound of 64"
top-51,sdd_top,5_route,0.030,not read,-0.024,0,not read,,,,"release 1.7 run at 34fac81: before the ECO, func, capture, bist and tap (shift +2.656); placement -1.142 ns (ideal clocks) from u_scheduler.stamp_head into the labeler's region update, tree stage -0.057, global route +0.097"
top-51,sdd_top,signoff,0.088,0.00,0.060,0,0,34284,693162,27.3,"same run: SIGNOFF FAIL recorded (28 passed): slack on the stale pending row sdd_top:slack (105 of 106 items pass) and levels (the lane fails); ECO 320 and 28 cells; 131.24 mW"
lane-34,sdd_lane,5_route,not read,not read,not read,not read,not read,not read,not read,not read,"release 1.8 first start at 9aa09a2 from an empty build folder: stopped by hand eight minutes in, in the route stage, to take in the targets check's flop set (c4a603f); no result used"
lane-35,sdd_lane,signoff,0.169,0.00,0.054,0,0,55440,799590,57.3,"release 1.8 run at c4a603f from an empty build folder: ECO split spare_30_low (20 of 25 loads on a second tie cell); strict antenna stage 4 diodes; SIGNOFF PASS recorded (29 passed) and release (30); 0 partial parasitics; 30.05 mW; 42,835 cells after synthesis"
top-52,sdd_top,5_route,0.191,0.00,0.030,0,0,,,,"release 1.8 run at c4a603f: before the ECO, every mode (shift +2.695); placement -0.086 ns (ideal clocks), tree stage +0.005, global route +0.084"
top-52,sdd_top,signoff,0.191,0.00,0.056,0,0,34262,691987,27.3,"same run: SIGNOFF PASS recorded (30 passed, levels on the lane's release run) and release (31); ECO 299 cells; 131.44 mW; strict antenna 0 markers; own checks fail on lane utilization alone"
lane-36,sdd_lane,3_place,-4.701,-260.83,not run,not run,not run,67925,902366,59.3,"trial at 040d320 (first pass moving the shift with U and V net of the error's plane, 18-bit operands): 742,489 um2 synthesized (666,514 at release 1.8), 158 rows at the 815 um cap; worst path from the plane products to the solver's vector register; stopped by hand in the tree stage, design taken out"
lane-37,sdd_lane,5_route,0.148,0.00,not read,0,0,55294,799430,53.2,"trial of the 815 um outline on the release 1.8 netlist (483199a): 156 rows, 2,551.20 x 805.14 um; global route +0.117 ns; tree stage latency 3.25 to 4.08 ns (release 1.8: 3.25 to 4.09); stopped by hand in the ECO stage"
lane-38,sdd_lane,5_groute,0.154,0.00,not run,not read,not run,55864,805724,53.3,"trial at a8e0588 (one-axis solves, rounded increments): 667,558 um2 synthesized, 157 rows, 2,551.20 x 808.92 um; placement +0.293 ns, tree stage +0.267 ns"
lane-39,sdd_lane,signoff,0.269,0.00,0.054,0,0,55875,805940,53.3,"release 1.9 run at c8eb4ef from an empty build folder: 157 rows, 2,551.20 x 808.92 um; ECO split spare_12_low (20 of 25 loads on spare_12_tie_0_split) and the new net came out of routing in pieces: SIGNOFF FAIL on parasitics alone (29 passed, recorded and release); strict antenna clean after 0 rounds; 30.05 mW; 42,878 cells after synthesis"
top-53,sdd_top,signoff,0.248,0.00,0.050,0,0,,694175,,"same run: SIGNOFF FAIL on levels alone (the lane's release run fails; 29 passed recorded, 30 release); 3,250.56 x 3,404.94 um; ECO lane pins 1.33 to 1.39 ns; latest lane flop 5.210 ns flat (targets FAIL), skew 0.723 ns; 131.6 mW"
lane-40,sdd_lane,5_eco,0.269,0.00,0.054,0,0,55884,806005,53.3,"trial at 3f6193b on a copy of lane-39's build: the ECO found spare_12_tie_0_split_net in pieces after its route, split it over 8 tie cells and routed again, 0 nets in pieces; sign-off parasitics, grid, IR, routing, placement, DRC, LVS, electrical and slack pass"
top-54,sdd_top,final,0.060,0.00,not read,0,not run,,693400,26.1,"trial of the split lane trunk (72f35dc) from top-53's placement with lane-39's views: ECO lane pins 1.22 to 1.29 ns, latest lane flop 5.086 ns flat and skew 0.732 ns at the slow corner (check_targets.tcl; SPEF joined fails on lane-39's tie net)"
lane-41,sdd_lane,signoff,0.436,0.00,0.049,0,0,55869,804628,53.2,"first start of release 1.10 at 29c219b from an empty build folder (singular solve, tie-net split retry, split lane trunk): ECO found no net in pieces; SIGNOFF PASS recorded (29 passed) and under the release bars (30 passed); 30.01 mW; 43,175 cells after synthesis"
top-55,sdd_top,signoff,0.095,0.00,0.051,0,0,,698508,,"same start: SIGNOFF PASS recorded (30 passed); the tree stage's branch balance climbed for 60 rounds (129 cells, branches 4.63 to 6.63 ns), latest lane flop 7.111 ns flat and skew 0.925 ns at the slow corner (targets FAIL); stopped at 21:01 in the release-bar run and the scan check"
lane-42,sdd_lane,signoff,0.235,0.00,0.054,0,0,55900,805115,53.3,"release 1.10 run at d50ba31 from an empty build folder: same inputs as lane-41, differs from global routing on; ECO found no net in pieces; SIGNOFF PASS recorded (29 passed) and under the release bars (30 passed); strict antenna clean after 0 rounds; 30.02 mW; 43,175 cells after synthesis"
top-56,sdd_top,signoff,0.200,0.00,0.051,0,0,,694558,,"same run: branch balance in 9 rounds (35 cells, target 4.612 ns); SIGNOFF PASS recorded (30 passed), under the release bars (31 passed, the lane's release run among them); ECO lane pins 1.149 to 1.192 ns; latest lane flop 5.073 ns flat, lane flop skew 0.820 ns (targets FAIL); 131.47 mW"
top-57,sdd_top,4_1_tree,not read,not read,not run,not run,not run,,,,"trial of d50ba31 (branch target held) on a copy of top-55's placement with lane-41's views, tree stage alone: balanced in 9 rounds with 33 cells, target 4.638 ns, lane pins 1.14 to 1.21 ns"
lane-43,sdd_lane,5_route,0.124,0.00,-0.003,0,0,,,,"trial of the flop clock spread bound on release 1.10's RTL (f08abca) from an empty build folder: tree stage 0.848 ns of spread on global routes before its rounds, 0.498 ns after 5 rounds (50 clock buffers); 0.412 ns routed with extracted parasitics, latest flop unchanged; ECO and sign-off not run"
lane-44,sdd_lane,4_clock,0.123,0.00,not read,not run,not run,,,54.4,"tree stage of d232d87 (own 18-bit squarer in the reciprocal) with the spread bound and the platform's clock wire estimate: 0.930 ns before the rounds, latest flop 4.115 ns on global routes; met the bound; placement +0.235 ns on the squarer's path, 51.1%"
lane-45,sdd_lane,4_clock,0.032,0.00,not read,not run,not run,56634,808043,53.1,"tree stage of cc5c1ab (square in the solver's third multiplier) with the spread bound and the platform's clock wire estimate: 1.153 ns before, 0.497 ns after 7 rounds, latest flop 4.213 ns on global routes; placement +0.327 ns, 50.5%"
lane-46,sdd_lane,4_clock,0.276,0.00,not read,not run,not run,56690,808190,53.1,"tree stage of cc5c1ab with Metal4's extracted values for clock wires and no spread bound: 0.860 ns on global routes, latest flop 3.915 ns, engine flops 0.4 ns before the rest"
lane-47,sdd_lane,4_clock,0.013,0.00,not read,not run,not run,56689,808283,53.1,"tree stage of cc5c1ab with Metal4's clock wire values and the spread bound (as released in 23b3f03): 0.856 ns before, 0.499 ns after 4 rounds, latest flop 3.910 ns on global routes"
lane-48,sdd_lane,signoff,0.079,0.00,0.053,0,0,56900,811425,53.4,"release 1.11 run at 23b3f03 from an empty build folder: tree stage as lane-47 (4 rounds, 0.499 ns on global routes); ECO found no net in pieces; SIGNOFF PASS recorded (29 passed) and under the release bars (30 passed); strict antenna clean after 0 rounds; 29.94 mW; 43,539 cells after synthesis; 158 rows, 2,551.20 x 812.70 um"
top-58,sdd_top,signoff,0.201,0.00,0.054,0,0,,695075,,"same run: branch balance with 38 cells, target 4.608 ns; SIGNOFF PASS recorded (30 passed) and under the release bars (31 passed); strict antenna check 12 markers at one input of mdl_data[89], ratio 200.03 (FAIL); ECO lane pins 1.157 to 1.219 ns; latest lane flop 4.936 ns flat, lane flop skew 0.579 ns (targets pass); 131.16 mW; 3,250.56 x 3,420.06 um"
