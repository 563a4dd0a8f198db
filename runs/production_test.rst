Production test on the final netlists
=====================================

Our own production-test checks simulate the top's final netlist with the
lane's final netlist in all four lane instances (runs top-18 and lane-13),
in Icarus Verilog with the kit's cell models and the kit's behavioural SRAM
model. Every flop gets 0.1 ns from clock to output, and every other cell
switches in zero time.

.. list-table::
   :header-rows: 1

   * - Check
     - What it runs
   * - scripts/check_scan.sh
     - chain trace, shift through all 32 chains at 40 ns, three captures, each
       unloaded while the next pattern loads
   * - scripts/check_bist.sh
     - March C- started from AHB-Lite and from the TAP, fail bits per macro
   * - scripts/check_tap.sh
     - IDCODE and BYPASS from TDI to TDO
   * - scripts/check_x.sh
     - reset, then no unknown control output while idle and during register reads

BIST failure on the lane's final netlist
----------------------------------------

The BIST check failed on the final netlists with 16 of 20 macros failing:

.. code-block:: text

   AHB-Lite start: BIST_CYCLES 5127, done seen 5152 cycles after the start
   AHB-Lite start BIST_STATUS: fail bits 87fff (10000111111111111111)
   AHB-Lite start BIST_STATUS: lane 3  model0 pass  model1 pass  model2 pass  model3 pass  range FAIL

It passed with the lane's synthesized netlist, and with the top's
synthesized netlist only the four range macros failed. Sign-off's own
gate-level run of the bench's ``bist`` test on the same lane netlist passed.
That run uses Verilator with cells taken from Liberty and merges the clock
buffers into one net, so no flop can see a clock edge before another.

The cause is in our harness, not in the netlist. The kit's scan flops
(``sg13g2_sdfrbp_1`` and ``_2``) state their clock-to-output paths only
under ``SCE == 1'b1`` or as ``ifnone`` paths, and Icarus drops every
``ifnone`` edge path. With ``scan_en`` low a scan flop therefore switches in
the same time step as its clock, and the 0.1 ns of the SDF file never
applies. The synthesized lane uses ``sg13g2_dfrbp_1``, whose paths carry no
condition, so it kept its delay. In the final lane a register sits 24
buffers down the clock tree and a macro 25 to 27. Whether a macro samples
its BIST address, data and enables before or after the collar's registers
change them then depends only on how many zero-delay buffers each path has
and on the order in which Icarus evaluates them. The failing set followed the
depth of the top's tree to each lane's clock pin (5 buffers for lane 3, 7 to
10 for lanes 0 to 2). A stuck cell or a broken net would not do that. A
delay on the SRAM's read data could not help, because the macros' BIST
inputs already moved with the clock edge:

.. code-block:: text

   flop check on the kit's models, D rises at 1 ns, clk at 2 ns
   sg13g2_sdfrbp_2 Q moves at 2.000 ns with SCE 0
   sg13g2_sdfrbp_1 Q moves at 2.000 ns with SCE 0
   FLOP CHECK FAIL

   lane 0 range macro, first BIST writes (ps)
   282620 clk 1
   282620 A_BIST_ADDR 000000001

The harness now builds a work copy of the kit's cell models in which every
flop's clock-to-output paths carry 0.1 ns and no condition, as the kit's
other flops state them, so the SDF files are gone. A short self-test fails
every check whose flop types do not move 0.1 ns after the clock with
``SCE`` low and high. The scan check was not affected in shift, where
``SCE`` is high, but its capture cycle was.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Before
     - After
   * - top-18 final, lane-13 final
     - 16 of 20 macros fail (87fff), 5,127 cycles
     - all 20 pass from AHB-Lite and from the TAP, 5,127 cycles
   * - top-18 final, lane-13 synthesized
     - all pass
     - not run again
   * - top synthesized, lane-13 final
     - 4 range macros fail (84210)
     - not run again

Results
-------

Every run below is on the lane-13 and top-18 finals with the harness of
commit 493e235. Run times are wall-clock on a shared machine.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
     - Run time
   * - BIST
     - pass
     - 5,127 cycles from either start (done seen 5,152 cycles after the
       AHB-Lite start), 20 of 20 macros pass in the AHB-Lite, MBIST_STATUS and
       TAP-started reports
     - 619 s beside three other runs
   * - BIST, planted fault
     - fails as it must
     - lane 2 model1, word 17 bit 5 stuck at 0: fail bits 00800 in all
       three reports, the other 19 macros pass
     - 622 s beside three other runs
   * - TAP
     - pass
     - IDCODE 05dda0c1 after ``trst_n``, after an IR scan and after
       Test-Logic-Reset, 32 bits from TDI to TDO behind it, BYPASS and an
       unused code return every bit one shift later, Capture-IR 0001
     - 265 s
   * - Four-state reset
     - pass
     - 638 cycles, 0 with an unknown control output
     - 205 s
   * - Scan
     - pass
     - 32 chains of 667 to 672 flops (21,472 in all), 2,145 cycles at 40 ns
       with the capture at cycle 1,408; every unloaded bit equals its flop's
       Q after the capture, every flop on an ungated clock took its D, and
       every flop behind a clock gate took its D or held its value (0 to 96
       held a chain); no unknown bit
     - 1,647 s beside three other runs

Each check prints the commit and the netlists' checksums first, and fails
on a missing file or tool, a build warning, a time-out or a missing pass
line. Each was seen failing on a bad input: a missing netlist (all four);
the planted fault above; the lane netlist with one flop's scan input on
chain 7 tied low (scan, ``break``: chain 7 length 0, ``SCAN CHECK FAIL``);
the top netlist with ``tdi`` tied low before its input buffer (TAP, 6
errors, IDCODE and BYPASS data read as zeros); the top netlist with the
input of ``hreadyout``'s output buffer left open (four-state reset,
``MISS hreadyout is x at cycle 3``). A first attempt at
the last one, with the reset of the ``m_rec_tvalid`` register tied off,
still passed, because that register loads a known value at the first clock
edge.

Release run: lane-15 and top-23 finals
--------------------------------------

The release run (runs/release_1_0.rst) ran every check above through
scripts/signoff_all.sh on the final netlists of runs lane-15 and top-23
(top md5 45b1bdc8661833046a76c5256d5eb68e, lane md5
5b8cad615ec053d0f8fa59bf43427ac6), in the clone at commit ab82d57 whose
only local change was the sign-off record. Run times are wall-clock beside
the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
     - Run time
   * - BIST
     - pass
     - 5,127 cycles from either start (done seen 5,152 cycles after the
       AHB-Lite start), fail bits 00000 in the AHB-Lite and TAP reports, 20
       of 20 macros pass
     - 415 s
   * - BIST, planted fault
     - fails as it must
     - lane 2 model1 with a stuck cell: fail bits 00800 from the AHB-Lite
       and the TAP start, lane 2 model1 FAIL and the other 19 macros pass
     - about 13 minutes
   * - TAP
     - pass
     - IDCODE 05dda0c1 after ``trst_n`` and after Test-Logic-Reset, 32 bits
       from TDI to TDO behind it, BYPASS, Capture-IR 0001
     - 247 s
   * - Four-state reset
     - pass
     - 638 cycles, 0 with an unknown control output
     - 223 s
   * - Scan
     - pass
     - 32 chains of 674 to 679 flops (21,709 mapped for the capture; 105 of
       the top's flops off the chains, the TCK domain), 2,166 cycles at
       40 ns with the capture at cycle 1,422
     - 1,292 s
   * - Flat timing (scripts/flat_timing.tcl)
     - pass
     - worst setup +0.053 ns (slow), worst hold +0.044 ns (fast), in all
       five modes
     -
   * - Lanes' scan inputs
     - pass
     - 32 scan_in ports reach 32 scan-data pins, each of a flop whose SCE is
       scan_en
     -

Release 1.1 run and runs top-27 and top-28
------------------------------------------

The release run 1.1 (runs/release_1_1.rst) ran every check through
scripts/signoff_all.sh on the lane-16 and top-26 finals, at commit 723fbab:
every step passed. The layout-target check there still read the two SPEFs
one after the other; read with the parasitics joined (commit 9222794), it
fails top-26 on the lanes' insertion, 5.180 ns against 5.1 ns.

On the lane-15 and top-27 finals, at commit a5ebde0, and again on the
lane-15 and top-28 finals, at commit 4951420, the same steps ran in three
streams side by side (targets, flat timing, lanes' scan inputs, TAP
and four-state reset in one; scan in the second; BIST and the planted fault
in the third), and every one passed both times. Top-27's figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Release run (lane-16, top-26)
     - Run top-27 (lane-15, top-27)
   * - Layout targets
     - pass as read then (lane insertion 4.839 ns); 5.180 ns joined, fails
     - pass, joined: lane insertion 4.793 ns slow, 2.119 ns fast
   * - Flat timing, one merged SPEF, five modes
     - setup +0.053 ns, hold +0.032 ns
     - setup +0.053 ns, hold +0.045 ns
   * - March C- from AHB-Lite and the TAP
     - 5,127 cycles, 20 of 20 macros pass
     - 5,127 cycles, 20 of 20 macros pass
   * - Planted fault in lane 2's model1
     - found there alone, in all three reports
     - found there alone, in all three reports
   * - TAP
     - IDCODE 0x05DDA0C1, Capture-IR 0001, BYPASS
     - pass
   * - Four-state reset
     - 638 cycles, none unknown
     - pass
   * - Scan, 32 chains
     - 674 to 679 flops, 2,166 cycles, capture at 1,422, 1,351 s
     - pass, 2,166 cycles, capture at 1,422
   * - Lanes' scan inputs
     - 32 of 32
     - 32 of 32

Release 1.2 run: lane-17 and top-29 finals
------------------------------------------

The release run 1.2 (runs/release_1_2.rst) ran every check through
scripts/signoff_all.sh on the lane-17 and top-29 finals, at commit 35aa4c4,
one after the other beside the top's sign-off runs, and every step passed.
The lane's final netlist is lane-15's (md5 5b8cad61), and the top's has md5
f0dff757.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Layout targets, parasitics joined
     - pass
     - lanes' latest flop 4.790 ns slow and 2.131 ns fast, skew 0.360 and
       0.234 ns; hold buffers 2.56% and 0.81%; chains 674 to 679
   * - Flat timing, one merged SPEF, five modes
     - pass
     - setup +0.053 ns (slow), hold +0.052 ns (fast)
   * - Lanes' scan inputs
     - pass
     - 32 of 32
   * - Scan, 32 chains, one capture (the check at 35aa4c4)
     - pass
     - 2,166 cycles, capture at 1,422, 1,432 s
   * - March C- from AHB-Lite and the TAP
     - pass
     - 5,127 cycles, 20 of 20 macros, 523 s
   * - Planted fault in lane 2's model1
     - fails as it must
     - found there alone, in all three reports
   * - TAP
     - pass
     - IDCODE 0x05DDA0C1, Capture-IR 0001, BYPASS, 251 s
   * - Four-state reset
     - pass
     - 638 cycles, none unknown, 173 s

Clock gates at the capture
--------------------------

Until now the scan check accepted a flop behind a clock gate that kept its
value at the capture as held, without asking whether its gate was closed. The
chain trace now follows each chained flop's clock back through the tree's
buffers and inverters to the clock gate that drives it (``sg13g2_slgcp`` or
``sg13g2_lgcp``). The bench reads that gate's enable, ``GATE`` or
``GATE | SCE`` on a scan gate, 2 ns before the capture edge. A flop behind an open
gate must take its D, a flop behind a closed gate must keep its Q, and an
unknown enable is a miss. The per-chain report counts the flops judged open
and closed and the misses in a ``gate`` column, and every other column is
computed as before.

We ran it on the lane-15 and top-28 finals (top md5
243243cf976f965fe5a810e16e648378, lane md5
5b8cad615ec053d0f8fa59bf43427ac6) at commit 7719632. The third argument
``gate`` takes the top's clock gate with the most chained flops
(``u_labeler.u_update.u_job_gate``, 192 flops), ties its enable high and
clocks it through an AND with its own scan enable. Its flops still shift,
but they see no capture edge while the gate reads open.

.. list-table::
   :header-rows: 1

   * - Netlists
     - Gates open / closed
     - Gated flops open / closed
     - Gate misses
     - Result
   * - top-28 and lane-15 finals
     - 45 / 162
     - 10,296 / 4,077
     - 0
     - pass in 1,287 s beside the ``gate`` run
   * - the same, ``gate``
     - 46 / 161
     - 10,488 / 3,885
     - 91 on chains 25 and 26
     - ``SCAN CHECK FAIL: 2 errors``

.. code-block:: text

   chain   length  traced  changed   held   open closed  capture   gate   unload  unknown  flush  result
   25         679     679      149     89    586     93        0     34        0        0      0  FAIL
   26         679     679      130     80    629     50        0     57        0        0      0  FAIL
   207 clock gates at the capture: 46 open, 161 closed, 0 unknown

The 91 misses are the job gate's flops whose D differed from their Q. Every
other column of chains 25 and 26 stays clean, and their held counts are
those of the plain run, so the check as it stood would have passed this
netlist. The 14,373 gated flops sit behind 207 gates, the top's 203 and
each lane's engine gate. Only 5,435 of them had a D unlike their Q before
the edge (3,448 behind open gates, 1,987 behind closed ones), and only those
tell an open gate from a closed one in this single capture.

Three captures
--------------

One capture with one random load left most of the top's gates closed and
every lane's engine gate open, so most gated flops were judged one way only.
The scan check now captures three times. After the length search it
captures, unloads the chains while it loads the next pattern, captures
again, and unloads once more after the third capture. Every judgement of the
single capture applies at each capture, and the SRAM macros are filled again
before each. At each capture a chain must show some change if one of its
flops was due to change (D unlike Q and no closed gate), and over all
captures every chain must show some change, as before.

We chose the loads to move the gate enables:

- capture 1 takes the length search's even pattern, so it repeats the single
  capture above;
- capture 2 sets about eight flops in nine, which raises most valid and
  pending flags;
- capture 3 is even, but every lane's three idle count flops are set and its
  ``band_start`` and ``abort`` flops are cleared, so that the engine clock
  gate closes.

The later loads are drawn as flop values through the traced inversions, with
runs about as long as those of the first load. The check finds the idle
flops by name on the chains and fails unless it finds five in each lane. It
was seen failing with ``band_start`` renamed in the lane netlist (16 of 20
found). A first trial with the third load biased to zeros left the four
engine gates open at every capture, because that gate closes only with the
idle count at 7 and both ``band_start`` and ``abort`` low, which a random
load seldom gives.

We ran it on the lane-15 and top-28 finals (md5s as above). At commit
7c59d2d the plain run failed with 11 errors. At the idle capture chains 13,
14, 17 to 24 and 29 captured no change, because all their gated flops sat
behind closed gates and their other flops had D equal to Q. Every flop had
matched its D or held its Q as judged. Commit 059125b asks for a change only
where a flop was due to change, and the plain run then passed in
2,529 s beside the ``break`` run. Both runs drew the same loads, and
the figures below are the same in both.

.. list-table::
   :header-rows: 1

   * - Capture
     - Load
     - Gates open / closed
     - Gated flops judged open / closed
     - D unlike Q, open / closed
     - Misses
   * - 1 at cycle 1,422
     - even
     - 45 / 162
     - 10,296 / 4,077
     - 3,448 / 1,987
     - 0
   * - 2 at cycle 2,166
     - mostly ones
     - 74 / 133
     - 10,512 / 3,861
     - 4,593 / 655
     - 0
   * - 3 at cycle 2,910
     - idle
     - 9 / 198
     - 668 / 13,705
     - 355 / 5,363
     - 0
   * - all three
     -
     - 81 seen both ways, 5 only open, 121 only closed
     - 21,476 / 21,643
     - 8,396 / 8,005
     - 0

.. code-block:: text

   lengths 674 to 679, 3654 cycles shifted, captures at cycles 1422, 2166, 2910
   207 clock gates over 3 captures: 81 seen open and closed, 5 only open, 121 only closed, 0 never known
   14373 gated flops had D unlike Q 8396 times behind an open gate and 8005 times behind a closed one
   2604 gated flops decided open and closed, 4035 only open, 3982 only closed, 3752 never

Every chain passed with no capture, gate, unload or flush miss and no
unknown bit. Summed over the captures a chain changed 129 to 557 bits, and
each gated flop behind a closed gate held its value (8,005 in all, one for
each closed flop whose D differed from its Q). Against the single capture,
the gated flops decided behind an open gate at least once rose from 3,448 to
6,639, and behind a closed gate from 1,987 to 6,586. The lanes' flops were
judged behind a closed gate for the first time.

The gates seen one way only are these:

.. list-table::
   :header-rows: 1

   * - Gates
     - Seen
   * - 79 of the run list's 80 span gates
     - closed
   * - 11 of the run list's 80 label gates
     - closed
   * - the region table's 12 statistics gates
     - closed
   * - the splitter's 8 lane gates and 6 buffer gates
     - closed
   * - 2 of the record queue's 4 slot gates, 1 of the labeler's 2 FIFO
       gates, ``u_update.u_overflow_gate`` and ``u_scheduler.u_next_gate``
     - closed
   * - 1 run list label gate, ``u_update.u_op_gate``,
       ``u_scheduler.u_output_gate``, ``u_bist.u_clock_gate`` and
       ``u_ahb_regs.u_singular_gate``
     - open

A span gate and a statistics gate open only for the one slot or entry that
a write names, so three captures cannot open most of them.

The corruptions still fail:

.. code-block:: text

   gate, at 7c59d2d (u_labeler.u_update.u_job_gate, 192 flops)
   chain   length  traced  changed   held   open closed  capture   gate   unload  unknown  flush  result
   25         679     679      324    385   1251    786        0    117        0        0      0  FAIL
   26         679     679      304    373   1365    672        0    185        0        0      0  FAIL
   SCAN CHECK FAIL: 15 errors

   break, at 059125b (u_band_writer.entry_data[1][17] on lane chain 7, scan input tied low)
   7          171     0   171        5        0  lane u_lane0 scan_out[7] tied to 1'b0
   chain   length  traced  changed   held   open closed  capture   gate   unload  unknown  flush  result
   7            0       0        0      0      0      0        0      0        0        0      0  FAIL
   ERROR chain lengths 0 to 679 differ by more than 5%
   SCAN CHECK FAIL: 2 errors

The ``gate`` run counts 302 gate misses, 91, 102 and 109 at the three
captures. Its other 13 errors come from the change rule of 7c59d2d at the
idle capture: the 11 chains of the plain run, and chains 25 and 26, whose
job-gate flops were due to change and so still count under the narrowed
rule. The ``gate`` run was not repeated at 059125b.

At commit 2102e7a both runs were repeated on the lane-17 and top-29 finals
of the release run 1.2 (top md5 f0dff757), side by side. The plain run
passed in 2,873 s with the same figures as on the top-28 finals (81 gates
seen both ways, 5 only open, 121 only closed; 8,396 and 8,005 decided flops;
no miss). The ``gate`` run failed:

.. code-block:: text

   ERROR chain 25 captured no change at capture 3
   ERROR chain 26 captured no change at capture 3
   25         679     679      324    385   1251    786        0    117        0        0      0  FAIL
   26         679     679      304    373   1365    672        0    185        0        0      0  FAIL
   SCAN CHECK FAIL: 4 errors

Its 302 gate misses are 91, 102 and 109 at the three captures, and the
narrowed no-change rule of 059125b fails chains 25 and 26 at the idle
capture, where the job gate's flops were due to change.

What was not run or not checked
-------------------------------

- The scan check was not moved to Verilator, so it was not made faster.
  The kit's cell models are built on user-defined primitives, and the check
  needs four-state values to report unknown captures. With three captures
  it takes 38 to 48 minutes beside one other run, most of it in the shift, where every
  chain toggles the logic behind it.
- The capture runs at the 40 ns shift period, not at 115 MHz, and no run
  uses the extracted delays. Timing in every mode is left to static timing.
- Each run simulates the whole chip. The lane's final netlist is never
  simulated alone, so its lane-level figures are those of its four
  instances.
- The BIST runs use the kit's behavioural SRAM model, which has no timing.
- 103 of the top's scan flops are off the chains, as planned for the TCK
  domain. The chain trace counts them but no run tests them.
- The scan check makes three captures. 121 of the 207 gates were seen
  only closed and 5 only open, and 3,752 of the 14,373 gated flops had D
  equal to Q at every capture, so no capture told whether their gate
  worked. Only 2,604 gated flops were decided both ways.
- The idle load names the lane's idle count, ``band_start`` and ``abort``
  flops. If they are renamed the check fails and the names must be updated.
- No corruption was run for a flop that takes its D behind a closed gate,
  and the netlists hold no ``sg13g2_lgcp`` cell, so that branch of the
  trace has not run. The change rule of 059125b was not seen failing.

Few open gates on the top-32 and later finals
---------------------------------------------

On the top-32 finals and on the lane-21 and top-35 finals of the release
run 1.4 (commit f5a6bb9, top md5 ecf6af07ce60dfc831eea14ecfc0b51d, lane
md5 5b8cad61 as lane-15) the three
captures opened 9, 12 and 10 of the 207 gates, against 45, 74 and 9 on
top-28 and top-29, and only 15 gates were seen both ways instead of 81. The
lane netlist and the check were the same, so we looked at the load first.

We read every mapped flop's Q 2 ns before the first two capture edges of the
top-35 finals and compared it with the value that the load meant to give
that flop. Every flop held its value, so the trace, the parities and the
load are right:

.. list-table::
   :header-rows: 1

   * - Capture
     - Flops
     - Q at 1
     - Q unlike the load
   * - 1, even, all flops
     - 21,709
     - 48.9%
     - not recorded
   * - 2, ones, all flops
     - 21,709
     - 88.7%
     - 0
   * - 2, ones, top
     - 5,469
     - 89.5%
     - 0
   * - 2, ones, lanes
     - 16,240
     - 88.4%
     - 0

The enables decode a few control flops that a whole family of gates shares,
so one drawn bit opens or closes the family. At the ones capture we read the
inputs of the enable cones:

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable
     - Inputs at the ones capture
     - Open
   * - the run list's 80 label gates
     - a write to the slot, or ``relabel_pending`` with the slot's
       ``label_q`` equal to ``relabel_loser``
     - ``write_pending`` 0, ``relabel_pending`` 1, ``relabel_loser`` 1110,
       63 slots at 1111 and none at 1110
     - 0
   * - the splitter's 8 lane and 6 buffer gates
     - a pop or push with ``halt`` low, where ``halt`` is ``bist_busy`` or
       a BIST start
     - ``bist_busy`` 1
     - 0
   * - the region table's 12 statistics gates
     - a job in its statistics phase whose ``stats_write_index`` names the
       entry
     - ``stats_write_index`` 15, which names no entry
     - 0
   * - the record queue's 4 slot gates
     - a job in its write phase whose ``write_slot`` names the slot
     - ``write_slot`` 3
     - 1

At the even capture ``relabel_pending`` was 0 and both BIST starts were 1.
With ``relabel_loser[0]`` at 1 (chain 4, position 584, a 1 in eight of nine
draws) the 63 label gates at 1111 would have opened, which accounts for
most of the 74 of top-28. The draws follow chain positions, and the
stitching of the newer top puts these flops elsewhere. The check has no
defect, so we left the three captures as they were.

Fourth capture with an open load
--------------------------------

Most of the top's gates open for one slot, entry or lane only, or need a
few shared flops at chosen values, so we added a fourth capture whose load
is aimed at them. ``scripts/scan_open_load.py`` reads the top's netlist, the
cell functions from the kit's Liberty file and the capture map. For each top
gate it looks for values of the chained flops in the enable cone that raise
the enable in three-valued evaluation, with lane outputs, flops off the
chains and free ports unknown, and with the ports that the bench holds
still at their capture values. Values found for one gate are kept for the next. It makes 20 passes
in different orders and keeps the one that opens the most gates. The fourth
load is even but for those flops, and the bench fails if a justified gate
does not read open at the fourth capture. The first three captures draw the
same loads as before and repeat their figures exactly.

On the top-35 finals the search takes about 40 s and sets 395 flops,
which justify 104 of the 203 top gates:

.. list-table::
   :header-rows: 1

   * - Capture
     - Load
     - Gates open / closed
     - D unlike Q, open / closed
   * - 1 at cycle 1,422
     - even
     - 9 / 198
     - 3,327 / 2,065
   * - 2 at cycle 2,166
     - ones
     - 12 / 195
     - 4,344 / 994
   * - 3 at cycle 2,910
     - idle
     - 10 / 197
     - 304 / 5,363
   * - 4 at cycle 3,654
     - open
     - 109 / 98
     - 4,250 / 1,534

.. list-table::
   :header-rows: 1

   * - Figure
     - Three captures
     - Four captures
   * - gates seen open and closed
     - 15
     - 110
   * - gates seen only open / only closed
     - 3 / 189
     - 3 / 94
   * - gated flops decided open and closed
     - 2,483
     - 3,400
   * - gated flops never decided
     - 3,766
     - 2,625
   * - run time
     - 1,781 s
     - 2,033 s beside the ``gate`` run

.. code-block:: text

   207 clock gates over 4 captures: 110 seen open and closed, 3 only open, 94 only closed, 0 never known
   3400 gated flops decided open and closed, 4645 only open, 3703 only closed, 2625 never
   104 of 104 justified gates read open at the open load
   SCAN CHECK PASS
   check_scan: pass in 2033 s

The ``gate`` corruption took ``u_labeler.u_update.u_job_gate``, which these
finals put on chains 21 and 22, and failed in 2,003 s with 335 gate
misses (82, 80, 89 and 84 at the four captures):

.. code-block:: text

   ERROR chain 22 captured no change at capture 3
   21         679     679      659    345   2020    696        0    106        0        0      0  FAIL
   22         679     679      751    532   2040    676        0    229        0        0      0  FAIL
   SCAN CHECK FAIL: 3 errors

Not checked:

- 78 span gates, 11 statistics gates and 2 record queue slots still open
  for one slot or entry per load and stay closed. The labeler's FIFO gates
  depend on the lanes' run outputs, which the search leaves unknown, and one
  of them was never seen open. ``u_update.u_overflow_gate`` and
  ``u_scheduler.u_next_gate`` were not justified in the kept pass.
- The job gate, the BIST clock gate and ``u_ahb_regs.u_singular_gate``
  were seen only open. The search aims gates open, never closed.
- The lane's only gate, the engine gate, is left to the idle load. The
  search reads the top netlist alone.
- The release run 1.4 made the three-capture check of commit f5a6bb9; the
  four-capture check ran on its finals afterwards, at commit 9fd3d2b,
  whose scripts equal those of the commit that added this section.

Corruptions with four captures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We added an ``open`` corruption that ties low the GATE input of the
justified top gate with the most chained flops, so that the gate reads
closed at the open load while the chains and the shift clock stay intact.
It is applied after the open-load search, which must see the intact enable
to justify the gate. On the corrupted netlist the search would find a
constant enable, drop the gate, and leave the bench nothing to judge.

The three corruptions ran side by side on the top-35 and lane-21 finals
(md5 ecf6af07 and 5b8cad61), with this section's script:

.. list-table::
   :header-rows: 1

   * - Corruption
     - What it does
     - Result
     - Errors
     - Time
   * - ``swap``
     - exchanges the scan inputs of two top flops on chains 3 and 4
     - ``SCAN CHECK FAIL: 3 errors``
     - chains 3 and 4 end at each other's scan input and are not mapped,
       chain lengths 0 to 679 differ by more than 5%
     - 1,952 s
   * - ``break``
     - ties low the scan input of ``u_band_writer.entry_data[1][17]`` on
       lane chain 7
     - ``SCAN CHECK FAIL: 2 errors``
     - chain 7 traced to 0 flops, chain lengths 0 to 679 differ by more
       than 5%
     - 1,896 s
   * - ``open``
     - ties low the enable of ``u_labeler.u_update.u_job_gate`` (192
       chained flops)
     - ``SCAN CHECK FAIL: 1 errors``
     - the job gate reads 0 at capture 4, 103 of 104 justified gates read
       open
     - 1,919 s

.. code-block:: text

   swap
   ERROR chain 3
   ERROR chain 4
   ERROR chain lengths 0 to 679 differ by more than 5%
   7 of 7 justified gates read open at the open load
   SCAN CHECK FAIL: 3 errors

   break
   7          171     0   171        5        0  lane u_lane0 scan_out[7] tied to 1'b0
   ERROR chain 7
   ERROR chain lengths 0 to 679 differ by more than 5%
   104 of 104 justified gates read open at the open load
   SCAN CHECK FAIL: 2 errors

   open
   ERROR justified gate u_labeler.u_update.u_job_gate.u_cell reads 0 at capture 4
   103 of 104 justified gates read open at the open load
   SCAN CHECK FAIL: 1 errors

The ``open`` run gives only the new judgement. The job gate's flops hold
at every capture, as a closed gate asks, so no gate or capture miss is
counted, and all 32 chains pass their capture and flush checks. The job
gate was open at all four plain captures and now reads closed at each, so
each capture sees one gate fewer open than the plain run (8, 11, 9 and 108
against 9, 12, 10 and 109).

The ``swap`` run's search justifies only 7 gates, because the flops of the
two unmapped chains count as unknown and many enable cones need them. Its
fourth capture therefore judges little, and the run fails on the trace
alone. The ``break`` run loses only chain 7, and its search still
justifies 104 of 199 gates.

Fifth capture with a reverse load
---------------------------------

After the fourth capture 3 gates were seen only open and 94 only closed on
the top-35 finals. We read the enable of each group before changing the
check:

.. list-table::
   :header-rows: 1

   * - Gates
     - Enable
     - Why the four captures missed them
   * - ``u_update.u_job_gate``, ``u_bist.u_clock_gate``,
       ``u_ahb_regs.u_singular_gate``
     - ``busy`` with the read port free, a BIST start or ``busy`` or
       ``done_pulse``, any lane's ``sts_singular``
     - each is the OR of a few flops, so every load opened it, and the
       search only opens gates
   * - the run list's 80 span gates
     - ``write_pending`` with ``write_slot`` naming the slot
     - one slot per load
   * - the region table's 12 statistics gates, ``u_update.u_overflow_gate``
       and the record queue's 4 slot gates
     - a job writing the entry or the overflow entry, or a band end pushed
       into the slot that the queue's ``write_slot`` names
     - one of these 17 per load, because ``job_phase`` and
       ``job_overflow`` choose between them
   * - the labeler's 2 FIFO gates
     - ``run_valid`` of the lane that ``lane`` names, with room in the
       FIFO, into the slot that ``fifo_write_slot`` names
     - ``run_valid`` and ``run_eor`` are lane outputs, which the search
       left unknown
   * - ``u_scheduler.u_next_gate``
     - a record to emit while ``m_rec_tvalid`` is high and
       ``m_rec_tready`` low
     - the bench held ``m_rec_tready`` high at every capture

The section above says that the next gate was not justified in the kept
pass. In fact no pass could justify it, because the search held
``m_rec_tready`` high as the bench did.

We changed two things. ``scripts/scan_open_load.py`` now reads the lane
netlist too. A top net driven by a lane output leads into that lane
instance, and a lane input leads back out to the top net at its pin, so the
lanes' chained flops take part in the cones and the four engine gates are
searched like the top's gates. The open load then justifies 110 of the 207
gates, among them the engine gates and FIFO gate 0. The search fails if it
joins no lane output or input.

The check then makes a fifth capture with a reverse load. Its search first
opens the gates that the open load left out and then closes those that the
open load opened, and it keeps the pass that opens the most and, after
that, closes the most. The fourth and fifth captures then show every gate
justified at the fourth both ways, whatever the random loads did. The bench
holds ``m_rec_tready`` low at this capture alone, and the search is told the
same on its command line. A reversed gate that does not read its justified
state fails the check.

On the top-35 finals the reverse load sets 73 flops. It opens span gate 0,
FIFO gate 1, record queue slot 0 and the next gate, and it closes 108 of
the 110 gates that the open load opened. Label gate 0 stays open, because
span gate 0's write opens it too, and no pass closed ``u_update.u_op_gate``
together with the job gate. The search takes about 2 minutes.

We ran the check with the scripts of commit c1bb518 on the top-35 and
lane-21 finals (md5 ecf6af07 and 5b8cad61). The plain and ``close`` runs
printed commit 2e2407b, whose search lacked only the guard on the lane
join, and on these netlists both searches write the same load byte for
byte. The ``open`` and ``gate`` runs printed commit 7d7b8bb, whose files
equal those of c1bb518. Both were folded into c1bb518 with these figures.
The plain run passed in 2,579 s beside the ``close`` run. The first three
captures repeat their figures. The fourth differs from the previous
section's because its load now sets lane flops too.

.. list-table::
   :header-rows: 1

   * - Capture
     - Load
     - Gates open / closed
     - D unlike Q, open / closed
   * - 1 at cycle 1,422
     - even
     - 9 / 198
     - 3,327 / 2,065
   * - 2 at cycle 2,166
     - ones
     - 12 / 195
     - 4,344 / 994
   * - 3 at cycle 2,910
     - idle
     - 10 / 197
     - 304 / 5,363
   * - 4 at cycle 3,654
     - open
     - 110 / 97
     - 4,112 / 1,531
   * - 5 at cycle 4,398
     - reverse
     - 6 / 201
     - 145 / 5,309

.. list-table::
   :header-rows: 1

   * - Figure
     - Four captures (commit 953f74f)
     - Five captures (commit c1bb518)
   * - gates justified at the open load
     - 104 of the top's 203
     - 110 of 207
   * - gates seen open and closed
     - 110
     - 116
   * - gates seen only open / only closed
     - 3 / 94
     - 0 / 91
   * - gated flops decided open and closed
     - 3,400
     - 4,953
   * - gated flops never decided
     - 2,625
     - 1,910
   * - cycles
     - 4,398
     - 5,142
   * - run time
     - 2,033 s beside the ``gate`` run
     - 2,579 s beside the ``close`` run

.. code-block:: text

   open load: 110 of 207 clock gates justified open by 400 flop values
   reverse load: 4 more justified open, 108 of the 110 justified closed, by 73 flop values
   207 clock gates over 5 captures: 116 seen open and closed, 0 only open, 91 only closed, 0 never known
   4953 gated flops decided open and closed, 3054 only open, 4456 only closed, 1910 never
   110 of 110 justified gates read open at the open load
   112 of 112 reversed gates read as justified at the reverse load
   SCAN CHECK PASS
   check_scan: pass in 2579 s

The 91 gates seen only closed are 77 span gates, 11 statistics gates,
record queue slots 1 and 2, and the overflow gate.

Corruptions with five captures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new judgement got its own corruption. ``close`` ties high the GATE input
of the top gate with the most chained flops that the reverse load closes,
after the search, as ``open`` does. On these finals that is the job gate
again. All five corruptions ran on the same finals, two at a time, with the
scripts of commit c1bb518 (the ``swap`` and ``break`` runs with this
record's text as the only local change). Times are wall-clock, read from
the log files, on a machine shared with place-and-route runs.

.. list-table::
   :header-rows: 1

   * - Corruption
     - Result
     - Errors
     - Time
   * - ``close``
     - ``SCAN CHECK FAIL: 1 errors``
     - the job gate reads 1 at capture 5, 111 of 112 reversed gates read
       as justified, every chain passes
     - 42 min
   * - ``open``
     - ``SCAN CHECK FAIL: 1 errors``
     - the job gate reads 0 at capture 4, 109 of 110 justified gates read
       open
     - 40 min
   * - ``gate``
     - ``SCAN CHECK FAIL: 4 errors``
     - 434 gate misses on chains 21 and 22 (82, 80, 89, 84 and 99 at the
       five captures), chain 22 captured no change at captures 3 and 5
     - 40 min
   * - ``swap``
     - ``SCAN CHECK FAIL: 3 errors``
     - chains 3 and 4 end at each other's scan input, chain lengths 0 to
       679 differ by more than 5%
     - 39 min
   * - ``break``
     - ``SCAN CHECK FAIL: 2 errors``
     - chain 7 traced to 0 flops, chain lengths 0 to 679 differ by more
       than 5%
     - 41 min

.. code-block:: text

   close
   ERROR reversed gate u_labeler.u_update.u_job_gate.u_cell reads 1 at capture 5, expected 0
   gate 185 u_labeler.u_update.u_job_gate.u_cell 5 0 0 433 0
   110 of 110 justified gates read open at the open load
   111 of 112 reversed gates read as justified at the reverse load
   SCAN CHECK FAIL: 1 errors

   open
   ERROR justified gate u_labeler.u_update.u_job_gate.u_cell reads 0 at capture 4
   109 of 110 justified gates read open at the open load
   SCAN CHECK FAIL: 1 errors

   gate
   ERROR chain 22 captured no change at capture 3
   ERROR chain 22 captured no change at capture 5
   21         679     679      677    575   2123   1272        0    139        0        0      0  FAIL
   22         679     679      751    855   2169   1226        0    295        0        0      0  FAIL
   SCAN CHECK FAIL: 4 errors

In the ``close`` run the job gate's flops took their D at all five
captures, as an open gate asks, so only the new judgement fails. The
``swap`` run's search justifies 12 gates at the open load and closes all 12
at the reverse load, because the flops of the two unmapped chains count as
unknown. The ``break`` run leaves
chain 7 unmapped, so its bench knows 203 gates, and its search still
justifies 110 of them.

Not checked:

- 77 span gates, 11 statistics gates, record queue slots 1 and 2 and the
  overflow gate are still seen only closed. A load opens one span gate and
  one of the other 17, so seeing them all would take about 80 captures,
  and each capture adds 744 cycles.
- The reverse load's choice inside a family is free. It took record queue
  slot 0, which a random capture had already opened on these finals, so
  one of its four openings added nothing. The search does not know what
  the random loads open.
- ``u_ahb_regs.u_singular_gate`` and ``u_ahb_regs.u_overflow_runs_gate``
  are seen both ways, but no flop behind them ever had D unlike Q at a
  closed capture. Each counter adds the very inputs whose OR is its
  enable, so a closed gate always has D equal to Q, and no capture can
  show its flops holding.
- 1,910 gated flops had D equal to Q at every capture. The loads aim at
  the enables, not at the data behind the gates.
- ``m_rec_tready`` is low at the fifth capture in the bench and on the
  search's command line. If the two disagree, the next gate reads closed
  and the check fails.
- The idle load still finds the lanes' idle flops by name. The engine
  gates are now also opened by the fourth load and closed by the fifth.

Five captures on the release 1.5 finals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run 1.5 made the four-capture check of commit 1f59e3b, which
passed. The five-capture check of commit e2741a5 then ran on its finals,
lane-22 and top-37 (md5 5b8cad61 and 2206059c), beside the local CI run
and passed in 2,509 s with the figures of the top-35 finals:

.. code-block:: text

   5         4398 reverse     1125   5309    308  14065        0      0        0        0      0  6/201/0, 145/5309
   207 clock gates over 5 captures: 116 seen open and closed, 0 only open, 91 only closed, 0 never known
   4953 gated flops decided open and closed, 3054 only open, 4456 only closed, 1910 never
   110 of 110 justified gates read open at the open load
   112 of 112 reversed gates read as justified at the reverse load
   SCAN CHECK PASS

The corruptions were not run again on these finals.
