make signoff over an earlier run's verdicts
===========================================

``make signoff`` used to run the three parts with ``-$(MAKE) -k`` and then
judge them from build/signoff_all, whose status files and sign-off logs are
removed only when a part starts. build/ is a link to a folder that outlives
the checkout, so a level whose flow failed left the previous run's verdicts
in place, and the summary passed on them.

We planted a passing run's files in an empty build folder (an empty status
file for lane, top and own, and "SIGNOFF PASS" as the last line of both
levels' logs) and ran ``make signoff YOSYS=false``, so that both syntheses
fail at once. At commit bea01f3, with the old target:

.. code-block:: text

   make[1]: Target 'signoff-own' not remade because of errors.
   make: [Makefile:234: signoff] Error 2 (ignored)
   signoff_all: sdd_lane: SIGNOFF PASS sdd_lane: 30 passed (planted, earlier run)
   signoff_all: sdd_top: SIGNOFF PASS sdd_top: 30 passed (planted, earlier run)
   signoff_all: part own passed
   old harness exit 0

The target now starts with ``scripts/signoff_all.sh start``, which clears
every part's status and log and stamps the start with the commit. The summary
takes no log or status older than the stamp, and the target fails when make
failed to build a part. The same planted folder with commit 3909640:

.. code-block:: text

   signoff_all: part lane left no status
   signoff_all: part top left no status
   signoff_all: part own left no status
   make: *** [Makefile:237: signoff] Error 1
   new harness exit 2

A summary run alone over the planted files, dated before a new stamp, fails
on each of them ("build/signoff_all/sdd_lane.log is missing or older than the
start of this run", exit 1). No test of the harness is kept.
