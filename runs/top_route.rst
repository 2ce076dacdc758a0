First routed top
================

This run took the top from the placed square die (top placement record) through our own clock
trunks, global and detailed routing, fill and GDS, on 4 threads, with the lane views of the
lane's routed database. The lane's trees give 131.3 ps (``clk_lane``), 48.8 ps (``clk_core``)
and 51.1 ps (``clk_ring``) of mean insertion at the slow corner. Sign-off without ``drc`` failed
on eight checks, which are now on the pending list, and ``drc`` passed in a run of its own.
The database is routed with no router violation, but the clocks are not balanced on the routed
trunks, so timing misses by 836 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Clock tree, balancing and repair (``4_1_cts``)
     - 4:40
   * - Global routing (CUGR)
     - 0:06
   * - Detailed routing, 20 iterations
     - 71:35
   * - Net names, fill, final report, GDS
     - about 3 minutes
   * - Sign-off without ``drc``
     - 9:26

Clock tree
----------

The trunks, taps and pads were built as the floorplan note describes, and the three clocks were
balanced on placement estimates with M6 wire for the clock nets. The latest branch is
``clk_core`` through lane 7's mux (335.4 ps with the lane tree), so the top's own tree was padded
from 234.1 ps up to it, and the lanes nearer the top were padded to lane 7. After legalization
the branches of ``clk_core`` lay within 35 ps of each other. Hold repair at the fast corner with
a 20 ps margin added 14,569 buffers, most on scan links and SRAM inputs.

.. code-block:: text

   [INFO FLW-0072] clk_core: 335.4 ps target, 100 pads added
   [INFO FLW-0072] clk_sonet: 320.6 ps target, 55 pads added
   [INFO FLW-0072] clk_ring: 230.1 ps target, 4 pads added
   [INFO RSZ-0032] Inserted 14569 hold buffers.

Global routing
--------------

FastRoute did not converge. After its first pass it left 75,182 overflowing GCell edges, nearly
all vertical over the lanes between x = 100 and 200 um, where it kept the lane crossings on M3 and
M5, which the lanes block, and gave M7 less than 1% of its demand. Adjustments of 0.1 below M6
and none above, region adjustments that close M2 to M6 over the lanes, and removing the top's M7
straps each left between 74,700 and 74,729. 383 nets cross lane 0, most of them near the middle
(records, ring, scan and clocks), where the lanes' north pins sit within 15 um of each other.

CUGR puts the crossings on M7. It left 1,278 overflowing edges with 0.1 below M6 and no
adjustment above, and 5,418 with the stock 0.25. Its bottleneck lies on M4 in the middle of a
channel. Its trees can miss a pin where it overflows,
which stops the resizer's estimate from the routes, so global routing now runs in our own step
and repairs nothing.

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place5964/Y' and net
   'net5963' at grid (237405, 227145): found route to 2 pins, expected 3

The detailed router started from 8,439 violations and ended with none after 20 iterations. The
last to go were M4 spacing and shorts. The picture, which ``make picture-top`` draws from the
final GDS (M4 to M7 only), shows the M7 band down the middle of the die.

.. image:: top_route.png

Before and after routing
------------------------

Slack before routing is the tree stage's own, with the flow SDC and placement estimates, and
after routing sign-off's, FAB mode. Clock figures are from ``make clocks-top`` in FAB mode at the
slow corner, on placement estimates and on the final report's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Routed
   * - Setup WNS, slow (ps)
     - -4.1
     - -835.6
   * - Hold WNS, fast (ps)
     - +18.3 (20 ps margin)
     - -138.5
   * - ``clk_core`` at the lanes' ``clk_core`` pins (ps)
     - 284.4 to 301.1
     - 319.2 to 505.1
   * - ``clk_core`` at the lanes' ``clk_lane`` pins (ps)
     - 183.6 to 207.7
     - 240.4 to 392.4
   * - ``clk_core`` skew over all registers, slow (ps)
     - 65.0
     - 261.0
   * - Cells, cell area
     - 46,628, 5,706 um2
     - 46,628, 5,706 um2

On the routes, ``clk_core`` reaches lane 7's pin 186 ps after lane 0's, where the estimates put
the two 17 ps apart. The trunk did not stay on its M7 column, which the lane crossings fill. The
routed DEF gives it 207 um of M7 and 374 um of M6, and the ``clk_sonet`` trunk 201 um of M7 and
299 um of M6, so both jog sideways in the channels on the way down. Lane 7's records are launched
late against the top's registers, and the lanes' inputs miss hold. The top tree's root buffer also ended in the channel above lane 1, 42 um
below its trunk driver, for a reason not yet traced.

What failed or was not checked
------------------------------

- Slack, clocks, electrical, routing (8 shorts), ir, crossings, levels and record fail in
  sign-off. Each has a row in the pending list.
- The 8 shorts are the channels' VSS rail on M2, which overlaps each lane's M2 obstruction by
  9 nm along its north edge. The lane view must clip its M1 and M2 obstructions by half a rail.
- The clock limits (top's share at most 180 ps, insertion at most 330 ps, ``clk_core`` skew at
  most 80 ps, lanes within 10 ps) are missed in every mode. With the lane's ``clk_core`` tree at
  49 ps, a 180 ps share cannot hold while the top's 6,000-register tree takes 234 ps.
- ``drc`` ran on its own after the rest and passed on 157 of the die's 784 windows (66,880
  markers in the 16 rules that stock blocks break too are not judged).
- The scripts were changed after this run to name the new clock nets apart from their drivers.
  The final step of this run renamed 189 such nets on the routed database instead.

Trunk off the middle
--------------------

We tried one fix at global route only, on the same placement: the three trunks and their taps
70 um west of the clock pins, so that each tap reaches its lane's sinks by an equal leg along the
channel. With CUGR's routes the ``clk_core`` branches then lay within 73 ps of each other, against
218 ps with the trunks in the middle, and lane 0 and lane 7 within 4 ps at their ``clk_core``
pins. The insertion rose to about 430 ps, because the legs and the port wire to the shifted
drivers are long. The committed scripts keep the trunks under the pins.

The next run should take the shifted trunks, balance the branches from the global routes, give the
middle of the channels more room, and clip the lane view's M1 and M2 obstructions.
