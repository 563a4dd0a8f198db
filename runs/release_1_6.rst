Release 1.6 run
===============

What was run
------------

On this machine, in a fresh clone of commit c1f9c33 with an empty build
folder::

    make signoff NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

started at 19:17 UTC, beside a CI run of the same commit for its first 19
minutes. It rebuilt the lane as run lane-26, which gave SIGNOFF PASS in its
recorded run and under the release bars, and the top as run top-41, whose
second ECO round stopped the command. The top's ECO was then fixed four
times in commits, and each time the top's part went on in the same clone
and build folder with::

    make -k -j3 signoff-top signoff-own NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release
    SIGNOFF_ARGS=--release scripts/signoff_all.sh summary

Make reruns a stage only when the content of its inputs changes
(scripts/stage_hash.sh). Every fix changed flow/sdd_top/eco.tcl or eco2.tcl
alone, which no lane stage and no top stage before the ECO reads, so make
reported every lane stage and the top's stages through 5_route_modes with
their inputs unchanged, and the lane's sign-off verdicts stand for the final
commit. So the release is not the single command from an empty build folder
that was planned: like release 1.0, it is one build folder carried through
fixes of the stages that failed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - What happened
   * - 1
     - c1f9c33
     - lane-26 built (39 minutes of stages) and signed off; top-41 through
       routing and both ECO rounds, setup +0.076 ns and hold +0.051 ns
       after round 2, which then stopped: ``wire26242/X`` drove 0.39 pF
       against 0.30 pF. Round 1's repair had put buf_1 and buf_2 cells by
       the drivers of three 2 mm nets from the ingress strip to the spine.
   * - 2
     - 840afa3
     - buf_4 repeaters on every two-pin net over 1.4 mm after repair in
       both rounds (128 on 59 nets): round 1 read -0.547 ns after it, and
       round 2 stopped on an error in the capture-delay walk
   * - 3
     - 2721c8a
     - round 1 as in attempt 1; round 2 makes the driver of each two-pin
       net over 1.4 mm a buf_8 when it is a smaller buffer (12 drivers):
       setup +0.093 ns, hold +0.050 ns, no limit missed. The top's
       recorded sign-off run failed one check, parasitics: spare_6_low
       "has no or partial parasitics (unrouted or open?)"; every other
       check passed, LVS among them. The own layout-targets check failed
       on the same net (one driver partly annotated in the joined SPEF).
       The detailed router had joined the tie net of top spare group 6
       through ``spare_6_buf_0/A``'s pin shape, so extraction gave the tie
       cell and the flop's 5 pins one network and the 19 gate pins
       another, from the route stage on.
   * - 4
     - ad48dfb
     - both rounds clear the wires of every net extracted in pieces;
       routed again, spare_6_low came out joined the same way in both
       rounds, and the run was stopped
   * - 5 and 6
     - 4c3597e, 1979e89
     - the split of such a tie net stopped at once on the spare cells'
       and the net's dont_touch
   * - 7
     - 58eab4a
     - the tie net is split (spare_6_low keeps its tie cell and the flop's
       5 pins, spare_6_tie_0_split takes the other 20)

Outcome
-------

Release 1.6 was not made. After the seventh attempt (commit 58eab4a) the
top's ECO ended at setup +0.066 ns and hold +0.055 ns with no net extracted
in pieces, and its sign-off runs gave SIGNOFF FAIL (recorded run: 28 passed;
release run: 29 passed; failed in both: grid and ir). The grid check reads
``spare_6_tie_0_split/VDD`` and ``VSS`` on no supply net: the split gives the
new tie cell dont_touch before the stage's ``global_connect``, which then
passes it over. Making it dont_touch after ``global_connect`` is the fix; it
was not made or run in this session.

Own checks in that attempt: layout targets failed on ``spare groups top``
(the check held every spare input to the group's first tie cell; commit
after this record lets a group's split tie cell stand, and that form has
not been run on these finals), BIST passed (March C- from AHB-Lite and the
TAP, the planted fault failing as it must), the rest were still running or
not read when the session ended.

Figures of the lane (lane-26, SIGNOFF PASS recorded and under the release
bars at commit c1f9c33; its inputs are unchanged at 58eab4a): setup
+0.059 ns (slow), hold +0.052 ns (fast), 53,169 cells placed, 740,781 um2 of
cells, 53.1% of the rows, 29.32 mW, 0.055% static drop, port skew 0.269 ns,
worst slew 0.582 ns against 0.595 ns, 45 spare groups within 215.1 um.

Figures of the top before its ECO (top-41, stage 5_route_modes), the
release's test of the tree and the flow constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-37 (release 1.5)
     - top-41
   * - Setup before the ECO, func, capture, bist and tap (slow)
     - +0.123 ns
     - -0.018 ns (goal -0.10: met)
   * - Setup before the ECO, shift (slow)
     - +2.419 ns
     - +2.768 ns
   * - Hold before the ECO, every mode (fast)
     - -0.082 ns
     - +0.037 ns (goal -0.05: met)
   * - Lanes' clock pins, routed less tree estimate
     - 0.33 to 0.72 ns early
     - 0.012 to 0.126 ns early (goal 0.10: not met at lanes 2 and 3)
   * - Register branches, routed less estimate
     - up to 0.79 ns early
     - 0.018 to 0.170 ns early (not met at east and east_gates)
   * - ECO cells added, resized or moved over both rounds
       (scripts/eco_cell_count.tcl)
     - 306
     - 134 (seventh attempt; 129 in the third)
