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
