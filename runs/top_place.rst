Top placement
=============

The first top placement used a lane strip of 245 um, and the die only came out square with
15 um edge columns (275.24 x 274.86 um). Setup slack at the slow corner with ideal clocks was
+45.0 ps in FAB, +65.9 ps in SONET and +422.5 ps in shift, and the worst FAB path was lane 7's
``scan_out[0]`` to the top's ``scan_out[21]`` port, about 250 um up the die through two buffers.

After the lane strip was widened to 269.136 um (lane placement record), the top was placed again
on a square die with edge columns on the 0.432 um grid. We read its timing with the lane's
timing script on the top's placed database, per mode:

.. code-block:: text

   fab    slow  setup WNS     56.1 ps  TNS        0.0 ps  hold WNS     33.3 ps
          fast  setup WNS    240.0 ps  TNS        0.0 ps  hold WNS    -10.7 ps
   sonet  slow  setup WNS     56.1 ps  TNS        0.0 ps  hold WNS     33.3 ps
   shift  slow  setup WNS    434.0 ps  TNS        0.0 ps  hold WNS     33.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 274.32 x 274.32 um
   * - Standard cells (taps aside)
     - 30,296 cells, 4,508 um2
   * - Channels between strips
     - 3.78 um (14 rows)

The worst FAB path is the clock-gating check of ``u_clock_mux7.u_gate_core``, whose enable
flop switches on the falling edge. Fast-corner hold is -10.7 ps before the clock tree, which
the tree stage repairs. The picture shows the top strip with the eight SRAM slices along the
north edge, the eight lane strips below it and the clock muxes and lane-side buffers in the
channels above each lane.

.. image:: top_place.png

The clock tree and global routing of the top were started on this database with the
committed top scripts. The last trial (global route after the tree) did not meet the plan:

.. code-block:: text

   Nets with overflow: 1201.
   Total wire overflow:   1278
   clk_core   top          slow   382.8 ps
   clk_core   lane0_pin    slow   396.4 ps
   clk_core   lane7_pin    slow   572.0 ps
   clk_core   lane7_flops  slow   601.1 ps
   clk_core   spread       slow   218.3 ps

These arrivals are from CUGR's global routes. On placement estimates the same tree had every
``clk_core`` branch within 35 ps of the others, and the spread came from the trunk's route, not
from missing pads. The first routed top record follows the run to GDS and sign-off.
