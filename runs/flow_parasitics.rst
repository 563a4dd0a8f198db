Flow parasitics against sign-off's
==================================

Run lane-13 met setup by 0.164 ns on the flow's own extraction and missed
it by 0.242 ns in sign-off (8 endpoints, ``u_engine.offset`` to the plane
update's adder). Both extract with the same rules file and via
resistances, and sign-off's three SPEF files differ only in their
``*C_UNIT`` line: 1.12 pF at the slow corner, 1 at typical and 0.88 at
the fast corner. The flow read one nominal SPEF for every corner.

We timed the lane-13 routed database in one session per parasitics file,
slow corner only, with the functional constraints:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup slack (ns)
   * - flow, ``final.spef`` (nominal)
     - +0.164
   * - sign-off, ``slow_1p08V_125C.spef`` (capacitance x 1.12)
     - -0.242

The second figure equals sign-off's to the picosecond, so the whole gap
was the capacitance scaling.

Fix
---

- ``kit_set_rc`` sets the platform's layer and wire values for each
  loaded corner, capacitance scaled by 1.12 (slow) and 0.88 (fast).
  Every stage that estimates parasitics takes it.
- ``extract_corner_parasitics`` writes the nominal SPEF and a scaled copy
  per corner (``final_slow.spef``, ``final_typ.spef``,
  ``final_fast.spef``), and reads each into its own corner. The views and
  the hand-off take the copies.
- The flow now enables recovery, removal and clock-gating checks, as
  sign-off does, so that repair sees them.
- A scripted ECO stage (``5_eco``) repairs the routed database against the
  scaled extraction. A trial of it on the lane-13 routed database started
  from -0.242 ns setup, sign-off's figure, and -0.028 ns hold, where
  sign-off's fast corner read -0.005 ns.

Result on lane-14
-----------------

Lane-14 was built with the scaled corners from placement on, and its ECO
stage found little to do:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-13 (sign-off)
     - lane-14 ECO, before
     - lane-14 (sign-off)
   * - Setup, slow corner
     - -0.242 ns, 8 endpoints
     - +0.053 ns
     - +0.053 ns
   * - Hold, fast corner
     - -0.005 ns, 1 endpoint
     - +0.034 ns
     - +0.062 ns
   * - SRAM input slew over the limit
     - 3 pins
     - 2 slew and 2 load misses on the flow's 10% margin
     - 0
   * - SRAM output load over the limit
     - 1 pin (65.5 fF)
     -
     - 1 pin (``A_DOUT[14]``, 65.5 fF against 64 fF)

The ECO added 2 buffers and 2 hold buffers and rerouted 4 nets to 0
violations. The one output load it left is open in signoff/pending.
