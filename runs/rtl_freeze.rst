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
