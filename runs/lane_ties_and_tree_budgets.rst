Lane tie cells and port budgets after the tree
==============================================

Two faults in the lane's flow came to light on the way to its first
global route (run lane-11, commit after b2949fe). Both were in every
earlier lane run.

Port budgets read before the tree
---------------------------------

The clock stage read the constraints once, with ideal clocks, and never
again. The port budgets count from the registers' mean clock arrival,
which exists only once the tree stands, so the stage's hold repair saw
every input arrive about 3 ns before the capturing registers' clock and
padded each input path with delay cells:

.. code-block:: text

   Startpoint: cfg_frame_bands[5] (input port clocked by clk)
   Endpoint: u_band_writer.config_frame_lines[1][0]$_DFFE_PP_
      3.48    6.49 v input external delay
      0.65    7.15 v hold15057/X (sg13g2_dlygate4sd3_1)
      ...
                 -3.41   slack (VIOLATED)

Read with the tree, as sign-off reads them, the same database missed
setup by 3.41 ns on such paths and by 2.80 ns overall. The clock stage now
sets ``::clock_tree_built`` and reads the constraints again after the
tree, and the routing stages read them that way from the start.

.. list-table::
   :header-rows: 1

   * - Lane clock stage
     - Hold buffers
     - Setup WNS, budgets with the tree (ns)
   * - budgets read before the tree (run lane-10)
     - 1,345
     - -2.80 at global route
   * - budgets read again after the tree (run lane-11)
     - 940
     - +0.034 after the stage, +0.025 after global route

Tie cells never split
---------------------

Global routing warned of a net with 3,955 terminals. It was one
``sg13g2_tiehi`` driving the reset pins of every register without a
reset and the SRAMs' tied inputs. ``repair_tie_fanout`` had been given
``[get_full_name [get_lib_pins */sg13g2_tiehi/L_HI]]``, which reads
``L_HI``, and it does nothing, without a message, when the argument does
not name the library. The flow now passes the library's name
(``split_tie_nets`` in ``flow/lib/stage.tcl``), and the placed lane holds
3,987 tie cells next to their loads. Utilization after placement rose
from 51.1% to 53.3%, and setup after placement was unchanged at
+0.112 ns. The top had the same fault.

Pin access before global routing
--------------------------------

The first try of the global route stage ran the router's pin access first,
as the stock flow does. Each incremental global route after a repair then
computed pin access again for every moved cell, eight minutes each time
at four threads. The stage now leaves pin access to the detailed router.
