Abstract antenna figures at the chip level (top-37's abstract)
===============================================================

``sdd_top.lef`` gives each signal pin the gate area (``ANTENNAGATEAREA``
under ``ANTENNAMODEL OXIDE1``) and the diffusion area (``ANTENNADIFFAREA``)
of the cells on its net, and every input that drives a gate has a diode of
2.0154 um2 beside its pin. Until now no chip-level antenna check had read
these figures, so it was not known whether a chip's checker takes them and
whether they hold a long chip wire that ends at one of the block's inputs.

What was run
------------

scripts/check_abstract_antenna.tcl models the chip side. It reads the kit's
technology and cell LEFs and the abstract, makes a chip block of
11,250.56 x 11,223.50 um with one ``sdd_top`` at (4,500, 4,500) um, and
gives seven pins a net of their own. Each net has a single straight stub
of 4,000 um from the pin's centre outward across the block edge, on the pin's
layer at the layer's width (0.2 um), written with odb's wire encoder. The
output ``tdo`` has no gate of its own, so its stub ends at the input of an
``sg13g2_buf_1`` through Via3, Via2 and Via1, and ``tdo``'s diffusion must
protect that gate. Then ``check_antennas -verbose`` runs, and the script
reads every line of its report.

We ran it on the release 1.5 hand-off of run top-37
(``sdd_top.lef``, md5 dc388d3aa9ceeb3dc8cd117ae00b270e) with OpenROAD 26Q2
and 2 threads, once as it is and once with ``ANTENNA_MODE=nodiode``, which
reads a copy of the abstract with its 281 ``ANTENNADIFFAREA`` lines removed.
Each run takes about 0.2 s.

.. code-block:: text

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   ABSTRACT ANTENNA CHECK PASS plain: 7 nets, none over its limit

   check_abstract_antenna: 281 ANTENNADIFFAREA lines removed
   [INFO ANT-0002] Found 7 net violations.
   [INFO ANT-0001] Found 7 pin violations.
   ABSTRACT ANTENNA CHECK FAIL nodiode: 7 of 7 nets over their limit (7 gate ratios, ...)

Result
------

The checker reads the input pins' diffusion and applies the diode limit
of the technology LEF's table at 2.0154 um2 (40,308), so each input stub
passes with a wide margin. Without the diffusion the limit falls to Ant.b's
200 (SG13G2 Layout Rules, section 7.1), and every stub breaks it, the one
behind ``tdo`` as well.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge, layer
     - Gate area (um2)
     - Cumulative ratio
     - Limit
     - Limit, no diffusion
   * - ``clk``
     - west, Metal5
     - 3.1200
     - 256.39
     - 40,308
     - 200 (over)
   * - ``rst_n``
     - west, Metal5
     - 0.7254
     - 1,102.74
     - 40,308
     - 200 (over)
   * - ``s_range_tdata[0]``
     - west, Metal5
     - 0.1092
     - 7,325.37
     - 40,308
     - 200 (over)
   * - ``haddr[10]``
     - north, Metal4
     - 0.1092
     - 7,325.37
     - 40,308
     - 200 (over)
   * - ``tck``
     - south, Metal4
     - 1.4508
     - 551.37
     - 40,308
     - 200 (over)
   * - ``m_rec_tready``
     - east, Metal5
     - 0.1807
     - 4,426.84
     - 40,308
     - 200 (over)
   * - ``tdo`` (to the buffer's A)
     - south, Metal4
     - 0.1807
     - 4,428.92 at Metal4
     - 14,172
     - 200 (over)

``clk`` has the largest gate area, and a first version with 2 mm stubs
left it at 128.18 without the diode, under the limit, so only five of the
six inputs failed there. The stubs are 4 mm since, and the ``nodiode`` step
of scripts/signoff_all.sh now asks that every stub fail; with 2 mm stubs
that step fails. The buffer behind ``tdo`` is held to 200 at Metal2 and Metal3
(ratios 0.80 and 1.60) in both runs, and gets the limit of ``tdo``'s
0.7086 um2 only at Metal4, where the stub joins the pin.

Bad inputs
----------

Every one of these runs prints a FAIL line and exits with status 1:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - no file at the LEF path (also the default path in a checkout without
       a build)
     - ``FAIL, missing build/sdd_top/handoff/sdd_top.lef``
   * - the abstract cut short at 30,000 bytes
     - ``FAIL, cannot read ...: ODB-0292``
   * - the cell LEF given as the abstract
     - ``FAIL, no macro sdd_top``
   * - ``tck`` renamed in the abstract
     - ``FAIL, no pin tck on sdd_top``
   * - ``rst_n`` without its gate area
     - ``FAIL, no gate found on net chip_rst_n for pin rst_n``
   * - the abstract without diffusion areas, plain mode
     - ``ABSTRACT ANTENNA CHECK FAIL plain: 7 of 7 nets over their limit``
   * - the same, ``nodiode`` mode
     - ``FAIL, no ANTENNADIFFAREA line``
   * - ``ANTENNA_MODE=strict``
     - ``FAIL, unknown ANTENNA_MODE strict``

The script also fails on a report line that it does not read, on a chosen
net that the report leaves out, and when its count of marked nets differs
from the one that ``check_antennas`` returns. No bad input reached these
branches, since the report comes from the tool.

Because the check is fast, scripts/signoff_all.sh runs it in its own part
after the strict antenna check, once as it is and once in ``nodiode`` mode,
which must fail with its FAIL line on every net. We ran those two steps with the script's
``step`` function on the release 1.5 hand-off (both pass, and both fail
when the abstract is missing). A whole ``make signoff`` was not run.

What it leaves out
------------------

- The abstract carries no metal of the block, so the checker counts the
  chip's wire alone. The block's own route from the pin to its gates is in
  the block's layout and is checked there by the strict antenna check, but
  the two together on one gate are checked nowhere.
- Seven of the block's signal pins are checked, each with one straight
  stub on the pin's layer. A chip route over several layers and the other
  pins were not modelled.
- Only OpenROAD's checker was run. No chip GDS was made, so the kit's
  deck did not see the block in a chip.
