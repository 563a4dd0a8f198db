RTL freeze
==========

The RTL is frozen at commit 15a5fdc. From here on, a change under rtl/
needs a reason from a report, a review item or a failing test, and its
commit message names that reason.

The last changes before the freeze, each called for by a run:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Called for by
   * - b2949fe
     - every lane pin driven from a top register (splitter beat registers,
       registered band_last_beat and cfg_* copies)
     - run top-10: placed top missed setup by 3.04 ns at the lanes' beat pins
   * - 30a480e
     - the labeler takes no run in the cycle after an abort
     - the bench's bist run: a BIST start about 6,300 cycles after a band's
       last beat left a record of the dropped band
   * - 15a5fdc
     - the record queue's full flag is a register
     - a trial top placement: the input ready's logic crossed the die twice

State at the freeze, measured by ``signoff run --only
lock,design,bench,coverage,mutants`` on the bench and cases of commit
485de91 (RTL of 30a480e; 15a5fdc changes one flag's register and passes
the same bench):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench runs
     - Lines covered
     - Branches covered
     - Mutants, all modules
     - Mutants, control
   * - sdd_top
     - 12 of 12
     - 99.36%
     - 98.90%
     - 26 of 30
     - 18 of 20
   * - sdd_lane
     - 11 of 11
     - 98.85%
     - 97.62%
     - 26 of 30
     - 18 of 20

Coverage is judged in CI (``make ci`` runs signoff's coverage check at
both levels, bar 90% of lines and branches). The surviving mutants and
the reason for each are in tb/README.rst.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 556ab16
     - the splitter's band counts (``bands_unsent``, ``lane3_pending``)
       add the registered last-beat acceptance instead of the raw one
     - run top-14 after the clock tree: -2.920 ns from ``s_range_tvalid``
       to ``u_splitter.bands_unsent`` (runs/top_ingress_and_abstract.rst);
       the bench passed all 16 items on the change
   * - dffc359
     - the run list writes and relabels its slots one cycle after the
       labeler decides them, from registers of the operation, and the head
       read applies a relabel still pending; the region update's operation
       register loads whenever the update is ready
     - run top-18 at the slow corner in func: -0.604 ns over 514 endpoints,
       worst ``u_labeler.u_run_list.head[2]`` to the clock-gate enable of
       ``g_slot[3].u_span_gate``, about 30 logic levels from the list's head
       to every slot's gate
   * - 4c0f11f
     - the TAP's start toggle is reset through its own synchroniser on tck
       (``u_tck_reset_sync``, bypassed by ``test_mode``) instead of the
       core's synchronised reset
     - run top-18 in shift at the slow corner: -18.116 ns recovery from
       ``rst_n`` to ``u_tck_crossing.start_toggle``, a tck register
   * - 4582633
     - every stream input is registered in one bank beside the west pins;
       the splitter's buffers take three entries, ``tready`` keeps one free
       for the beat in the bank, and the scheduler's launch offset is 8,189
     - run top-18 port-register skew at the slow corner: 0.796 ns against
       0.5 ns, 124 of 527 port registers over, worst the lane beat register
       ``rng_data[104]`` at 4.743 ns against a mean of 3.946 ns
   * - c4d98f4
     - the run list's head start, end and label are registers, loaded a
       cycle ahead from the slot after the head (with the pending and the
       same-cycle relabel) or, at a row end, from a copy of the current
       row's first slot
     - trial placement of the top after the run-list change: -0.37 ns from
       ``u_run_list.head`` through the 80-way head read and the relabel
       bypass to ``u_table.entry_tag`` and ``entry_offset``; run top-18
       missed by up to -0.452 ns at the same entries after routing
   * - 80db813
     - the region table's allocate, seen, merge and close strobes take the
       update's ``op_ready`` instead of the labeler's ``step``, which every
       one of them implies
     - the same two paths: the row end reached ``entry_tag``,
       ``entry_offset`` and ``entry_closed`` only through the scan's
       compares
   * - f39dbe8
     - the lane's range write and read addresses are plain concatenations
       (``{cfg_half, error_index[5:3], tile, error_index[2]}`` and its read
       twin) instead of sized sums inside a concatenation; proven equal
       under ``read_slang`` (202 and 180 equivalence cells)
     - the second whole sign-off of run lane-13 failed its RTL check on the
       registers behind these two lines, which Yosys's two readers
       elaborate differently
   * - 8065250
     - the splitter drops a band's last beat that reaches the port bank in
       the abort cycle of a BIST start
     - a directed run against the port register bank: a BIST start in the
       cycle of a band's last beat left a band in the scheduler, and every
       later band's records left after 6,338 cycles, flagged late; the
       bench's bist run now starts BIST a cycle before, in and after that
       cycle, from AHB-Lite and the TAP, and failed 20 checks on the RTL
       before the fix
   * - 6f145ea
     - the solver applies no shift increment in a tile's first pass; the
       offset and tilt of that pass go into the plane only
     - a defect-free part 300 LSB above a sinusoidal model reported 26
       records (663 heights); the offset drove nearly singular tiles' shift
       to the clamp in the first pass. Runs ``offset_part`` and
       ``ramp_part`` failed before the fix (design review S5)
   * - b4ca8ff
     - the BIST status crosses into tck as one held word with a request and
       acknowledge toggle pair, instead of 22 separate synchronisers
     - a unit bench of the crossing with unequal path delays read DONE 1,
       BUSY 0 and no fail bits for one tck period at the end of a run with
       macro 7 failing (``tb_tck_crossing``; design review F1)
   * - cfb3261
     - the record scheduler keeps an offered beat across a BIST start until
       it transfers
     - ``m_rec_tvalid`` fell one or two cycles after a write to BIST_CTRL
       with ``m_rec_tready`` low; run ``bist_abort_record`` failed before
       the fix
   * - 5618694
     - the tile engine's assertions count engine cycles since reset and
       look back only over those
     - ``turnaround`` fired at the next band after a reset within 20 engine
       cycles of a pass's last sample; run ``reset_mid_tile`` failed
       before the fix
   * - 1e0e3dc
     - each row streamer extracts a lane row's runs into a 16-beat queue
       without waiting for the labeler
     - a band with 16 one-height runs in every lane row sent its first
       record beat 405 to 565 cycles late; run ``dense_runs`` failed before
       the fix (design review F2)

We checked the three changes on the RTL and on a fresh synthesis of the
top (flow synthesis, lanes as black boxes). The bench passed all 16 items
after each one, with unchanged figures: tile_cycles 405, record_latency_min
and record_latency_max 8,192, stall_cycles 0, line_cycles 1,150. On the
last commit ``signoff run --only lock,design,bench,coverage,mutants``
passes:

.. list-table::
   :header-rows: 1

   * - Check
     - At the freeze
     - After the three changes
   * - Lines covered
     - 99.36%
     - 99.38%
   * - Branches covered
     - 98.90%
     - 98.93%
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants, control
     - 18 of 20
     - 18 of 20

The draw now holds a survivor in the lane instead of the model skid
buffer's: lane 2's ``streamer_busy`` stuck at 0 in its idle status. The top
reads the lanes' idle status only for a BIST start, together with its own
count of bands whose trailer is still unsent, and a lane's row streamer is
busy only while its band's trailer is unsent, so no input shows the
mutant at the ports.

Logic depth to the clock-gate enables, in cells from the launching
register, measured with OpenSTA at the slow corner on the synthesized
netlist with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Before (commit f39dbe8)
     - After (commit 4582633)
   * - run list slot, span
     - 27
     - 3
   * - run list slot, label
     - 23
     - 6
   * - region update, operation register
     - 20
     - 12
   * - region update, write stage
     - 14
     - 12
   * - any other gate of the top
     - 9
     - 11

Sign-off's size check counts 19,054 cells (5,530 registers), against
18,343 (5,335 registers) in run top-18. The additions are the run list's
pending operation, the port bank, the buffers' third entries and the tck
reset synchroniser.

On the synthesized netlist the stream inputs now reach only the port bank,
and ``s_range_tready`` and ``s_model_tready`` come from one register. The
record outputs come from the scheduler's output registers alone. Two port
paths still reach registers away from their pins:

- ``hrdata`` is a multiplexer of the register file, the BIST controller's
  status at the south end of the spine and the scheduler's late status.
  Registering it would add a wait state to every read.
- ``m_rec_tready`` loads the scheduler's ``band_sent``, which the splitter
  reads at the west edge. That path is register to register.

The equivalence and crossing checks need a final database and were not
run. Not yet checked either, because they need a new layout: setup at the
labeler's data pins (top-18 also missed by up to -0.452 ns at the region
table's entries from the run list's head read, and the head read now also
applies the pending relabel), the port-register skew with the bank held at
the pins, and recovery in shift. In shift and capture ``test_mode`` still bypasses the new
synchroniser, so ``rst_n`` keeps a path to the start toggle's reset pin, and
the synchroniser's own flops take ``rst_n`` at theirs. The constraints time
``rst_n`` against clk with the test budget and bound every clk to tck path
to one core period, so that check stays open until the constraints treat
``rst_n`` to the tck synchroniser as a reset crossing.

Head read of the run list
-------------------------

A trial placement of the top after dffc359 (slow corner, 1.12 times the
capacitance, ideal clocks) missed setup at the region table's entries. The
worst path started at the run list's head pointer, went through the 80-way
read of the head slot and the pending relabel's compare and multiplexer,
then through the scan, the stall and ``step`` to the table's row-end
strobe:

.. code-block:: text

   Startpoint: u_labeler.u_run_list.head[1]$_DFFE_PN0P_
   Endpoint: u_labeler.u_table.entry_tag[5]$_DFFE_PP_
                                     8.41   data arrival time
                                    -0.37   slack (VIOLATED)

Since c4d98f4 the head's fields are registers, so the scan compares the
current run with registers and the 80-way read ends at those registers. The
pointer still reaches the scan through ``head_valid``, a compare of the head
with the mark. Since 80db813 the row end's strobe no longer waits for the
scan, so the entries' row-end registers have no path from the head at all.

Logic depth from the head to the table's entry registers, in cells from
the launching register, measured with OpenSTA at the slow corner on the
synthesized netlist with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before (commit 971d1b2)
     - After (commit 80db813)
   * - ``entry_tag``, ``entry_offset``, ``entry_closed``
     - 26
     - no path
   * - ``entry_open``, ``entry_seen``, from the head pointer
     - 28
     - 18
   * - ``entry_open``, ``entry_seen``, from the head's field registers
     - (no such registers)
     - 26
   * - worst arrival at an entry register
     - 24.03 ns
     - 4.28 ns (slack 3.91 ns)

The synthesized netlist holds no buffers, so the earlier arrival mostly
shows ``head[0]`` driving 507 loads. The later one has no such net and is
the better guide to the placed design. Synthesis gives 18,093 cells against
19,052, with 44 more registers (the head's fields and the copy of the
current row's first slot). The multiplexers of the old head read and its
relabel bypass go away.

We ran the bench on c4d98f4 once with the previous run list beside the new
one and compared their head outputs in every cycle with a valid head. The
12 runs compared 224,197 cycles without a difference.

On 80db813 ``signoff run --only lock,design,bench,coverage,mutants``
passes. The bench passes all 16 items with the figures unchanged
(tile_cycles 405, record_latency_min and record_latency_max 8,192,
stall_cycles 0, line_cycles 1,150). Lines are covered to 99.38% (1,928 of
1,940) and branches to 98.84% (936 of 947). Mutants are caught 26 of 30
over all modules and 18 of 20 in control, with the same six survivors as
before.

One new branch is not reached: a pop in the same cycle as a merge whose
loser is also the label of the slot after the head. This takes a region
whose previous-row runs are joined above (a U shape) and that a current run
merges with a region on its left. No case holds one yet.

Still open:

- ``entry_open`` and ``entry_seen`` are reached from the head's field
  registers through the scan's compares, the push and the allocate decision
  (26 cells), and from the head pointer through ``head_valid`` (18 cells).
- Setup at the table's entries has not been measured on a placed or routed
  top since these changes.

Reading against the specification
---------------------------------

The post-freeze changes of the top were read against the specification's
top data flow, reset and TAP sections, with directed runs on the RTL for
the corners the bench did not reach:

- The port register bank left a band in the scheduler when a BIST start met
  a band's last beat (fixed in 8065250, bench case added).
- The splitter's unit bench still expected the one-cycle report and the
  BIST and TAP unit bench lacked the tck reset; both were brought up to
  date, and CI now runs the unit benches.
- The interface document did not say that ``tready`` can fall a cycle
  early while a band's last beat is held, nor the exact cycle from which a
  configuration write counts for the next band. Both are stated now.
- A TAP start on the first three tck edges after ``rst_n`` rises now has a
  bench case (the first two are lost, as specified).
- The run list's head registers were compared in lockstep with the run list
  of 54d67bd over two million random cycles per seed, including 28,722
  pops that met a merge whose loser was on the slot after the head, with no
  difference. The same corner inside the full labeler still has no case.

After all of these, the top's sign-off bench, coverage and mutants pass
with unchanged figures (26 of 30 and 18 of 20 mutants).
