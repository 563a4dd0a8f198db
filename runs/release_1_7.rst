Release 1.7 run
===============

Release 1.7 takes the five RTL fixes after the freeze (runs/rtl_freeze.rst:
late records of dense bands, the first-pass rule of the registration, the
BIST status word into tck, the held record beat at a BIST start and the
reset-safe engine assertions) and the ``make signoff`` harness that clears
every verdict when it starts through one layout of both levels.

First attempt: lane-32 stops in its ECO
---------------------------------------

One ``make signoff NUM_THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_ARGS=--release`` in a fresh clone of commit 780cdbd with an empty
build folder, from 00:22 UTC. The lane's stages ran to routing (placement
149 s, routing 1,900 s), and the ECO stopped on its own check after
routing::

    SUMMARY 5_eco: wns 0.169 ns, tns 0.00 ns, cells 124670, std cell area 799566 um2, utilization 57.3%
    Error: eco.tcl, 73 sdd_lane: slew or load limits missed after the ECO (build/sdd_lane/reports/5_eco.drv_after.rpt)

    u_model_sram1.u_macro/A_DIN[25]         0.60    0.63   -0.03 (VIOLATED)

The pin's only driver was ``hold21920``, an ``sg13g2_dlygate4sd3_1`` that
the route stage's hold repair had placed at x = 1,017 um, halfway between
its driver (``place14168``, ``sg13g2_buf_4``, x = 1,241 um) and the pin
(x = 793 um), so the weak delay cell drove 224 um of wire. The miss was
already in the ECO's report before its repair, and ``repair_design`` left
it. With the summary's "part lane left no status" the harness failed, as it
must: exit status 2, no level signed off.

Commit bc7a0c6 moves a delay cell that alone drives a macro input over its
slew limit beside the pin, and the ECO legalises every cell whose place
changed (it had locked every cell with an unchanged master). On a copy of
lane-32's build folder the ECO then moved ``hold21920`` 34 um below the pin,
the pin read 0.123 ns at the slow corner, the report after routing was
empty, and setup and hold were +0.169 and +0.054 ns.

Second attempt: lane-33 and top-50
----------------------------------

The same command in a fresh clone of commit bc7a0c6 with an empty build
folder, from 01:32 UTC. A mutants run at commit 36257ac, whose RTL and
testbench bc7a0c6 shares, left the top at 25 of 30 caught (bar 85%): the small case's bump under the displaced last tiles
was too gentle for a stale ring word in lane 1's odd-row, odd-column macro
(survivor 11). Commit 632f48c makes the bump steeper and 015a2b1 updates
the testbench notes; between bc7a0c6 and 015a2b1 nothing under rtl/, flow/,
constraints/, scripts/ or signoff/, and neither the Makefile nor
design.json, changed. At 02:26, with the lane in its ECO and no sign-off
part started, the clone was moved to 015a2b1 by a fast-forward pull, so
every sign-off run and own check of this run read the testbench and cases
of 015a2b1, while the layout stages read inputs that both commits hold
alike.
