SRAM clock twins and root buffers
=================================

These runs are the second and third attempts on review row F1, the ``clk_core`` insertion of at
most 350 ps and spread of at most 80 ps over every register. On top-ring the latest register lay
at 488.4 ps, in ``u_counter_unit2``, and 1,656 of the top's own registers (counter units 0 to 2)
lay 80 to 100 ps behind the others. We traced the cause on top-ring's routed database.

- The SRAM clock buffers hung on the tree's level-2 nets. ``clknet_2_1_0`` carried eight of them
  along the die's north edge, up to 60 um from its driver, besides its eight tree buffers. The
  stage through ``clkbuf_5_12__f`` then took 116.1 ps where its siblings took 51 to 63 ps.
- The tree builder moves the root buffer of each clock (``clk_core_top``) to the root of its own
  tree, 26 um below the trunk driver, so the clock port net that the chip's BUFx4 drives ran 75 um
  and took 42 to 50 ps at the slow corner with 94 ps of slew.
- The top's branch is padded on the tree stage's estimate, which takes every clock wire as M6,
  while the top's leaf nets route on M2 to M5. At global route the top's registers came 33 to
  48 ps later than that estimate and the lane branches 1 to 4 ps later.

The change (commits e83cfe4 and 5e387ef) gives each such level-2 net a twin, a buffer of the same
kind beside its driver that drives only the SRAM buffers, and puts each root buffer back beside
its trunk driver after the tree builder. It also balanced ``clk_core``'s top branch with a 30 ps
route allowance, which commit 8bb3755 withdrew (below).

Trials at global route
----------------------

top-twins-trial ran the tree stage and CUGR's global route from top-ring's placed database, once
per variant, on 8 threads (trial b on 4), and measured ``clk_core`` late at the slow corner in
FAB. The flow's own constraints give the slack, so it counts scan and ``test_mode`` paths that
sign-off holds constant.

.. list-table:: ``clk_core`` at global route, top-twins-trial
   :header-rows: 1

   * - Trial
     - Change against top-ring's flow
     - Top registers (ps)
     - Lane branches (ps)
     - Port and net (ps)
     - Flow setup, hold (ps)
   * - b
     - none
     - 321.0 to 505.4
     - 337.9 to 376.7
     - not traced
     - -128.5, -84.1
   * - c
     - trunk and root beside the pin, twins amid the SRAMs
     - 388.7 to 481.7
     - 353.7 to 390.2
     - not traced
     - -254.1, -172.1
   * - d
     - root next to the trunk at the tree stage, twins amid the SRAMs
     - 411.1 to 495.6
     - 392.7 to 432.6
     - not traced
     - -117.2, -16.4
   * - e
     - twins amid the SRAMs
     - 357.1 to 455.4
     - 337.3 to 377.1
     - 34.6
     - -176.8, -28.4
   * - f
     - e with the 30 ps allowance
     - 335.3 to 438.9
     - 333.4 to 372.4
     - 38.1
     - -86.1, -32.2
   * - g
     - f with the roots moved back after the tree builder
     - 295.4 to 396.5
     - 337.6 to 376.0
     - 24.1
     - -87.0, -42.5
   * - h
     - g with the twins beside their level-2 drivers (adopted)
     - 292.5 to 373.2
     - 366.4 to 404.8
     - 28.3
     - -68.4, -16.2

Trial c put every lane 12 to 25 ps later at the tree stage, because the trunk net grew by the
48 um between the old trunk row and the pin. In trial d the root buffer still ended where
top-ring had it, since the tree builder moves it (review row M1). Trial e's twins amid the SRAMs
stretched the root net (row M2). The lane branches of h lie about 30 ps above g's, and the
trace puts the difference in the trunk net, which CUGR routed longer (a load of 43.8 fF against
35.8 fF in g). The detailed route follows that net's guides (row M10). Trial d was not traced.

The third attempt was on the lane. A trial of the lane's tree stage (lane-root-trial) let a
BUFx24 root drive the eight trunk buffers along the middle row, without the two buffers of the
first trunk level. On the tree stage's estimate the mean ``clk_lane`` latency fell from 151.4 to
146.0 ps, but the latest register moved from 163.1 to 163.8 ps and the earliest from 145.8 to
124.3 ps, so the latest register gained nothing and the lane was left as it was.

First release run
-----------------

top-twins-r1 was ``make signoff`` of commit 5e387ef in a clean clone with an empty build folder.
It rebuilt the lane's database and netlist byte for byte (lane-ring's). At the top's global route
it matched trial h. Its first ECO round found the top's registers ahead of the lanes and mended
hold at the lane inputs::

    [INFO RSZ-0046] Found 1295 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2553 hold buffers.
    total displacement      22588.1 u
    [INFO DRT-0199]   Number of violations = 413199.

On top-ring the same round inserted 610 hold buffers, legalization moved cells by 1,411 um and
the route began with 17,499 violations. The channels above the lanes, where the lane input
buffers sit, could not take the new buffers, and the round's global route overflowed on 42,100
GCell edges (411 on top-ring). We stopped the run after three passes of the detailed router
(111,686 violations) and withdrew the allowance (review row M4).

Release run
-----------

top-twins is ``make signoff`` of commit 8bb3755, which withdrew the allowance, carried on in
top-twins-r1's build folder. The lane and the top's synthesis, floorplan and placement found their
inputs unchanged there, so they are that clean clone's, and every later stage ran again. The tree
stage and the global route gave what trial h gave, less the allowance: the top's ``clk_core``
registers at a mean of 358.9 ps against lane branches of 350.9 to 389.4 ps at global route.

- The first ECO round found 647 hold misses and inserted 746 hold buffers. Legalization moved
  cells by 1,079.7 um in all, and its route ended with no violation.
- The second round mended four slew misses with 34 cells and routed again, with no violation.
- The third round took the second round's database over before any repair::

    [INFO FLW-0055] ECO round 3: no slew or capacitance violation and no routing violation left, so the route of round 2 stands

- The threshold-voltage rounds found nothing to swap.

The lane's sign-off passed. The top's sign-off passed every check but the record, since setup
slack moved from the recorded +117.7 ps to +78.5 ps::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    fail setup_slack_ns: 0.078528, recorded as 0.11768 (within 0.02)
    SIGNOFF FAIL pmon_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/pmon_top.toml --record`` on the same databases then gave::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pmon_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on the same databases gave SIGNOFF PASS at the top (30 checks) and at the
lane (28 checks).

The worst setup path now runs from lane 4's ``scan_out[1]`` through the top's port buffer to
``scan_out[13]``, whose 0.5 ns output budget counts from the top's mean register arrival. That
arrival is about 40 ps earlier than on top-ring, because the top's registers are no longer
clocked late behind the overloaded level-2 net, so the output budgets lost the same 40 ps.

.. list-table:: top-ring and top-twins, FAB at the slow corner unless noted
   :header-rows: 1

   * - Figure
     - top-ring
     - top-twins
   * - ``clk_core``, latest register of all (flat)
     - 488.4 ps (``u_counter_unit2``)
     - 408.7 ps (lane 3's registers)
   * - ``clk_core``, spread over every register (flat)
     - 319.6 ps
     - 232.9 ps
   * - The top's own registers, mux flops apart (flat)
     - 323.5 to 488.4 ps, mean 393.9 ps
     - 313.6 to 397.3 ps, mean 353.6 ps
   * - Lane clocks, latest register (flat)
     - 379.3 to 408.4 ps
     - 382.3 to 408.7 ps
   * - Setup slack (sign-off)
     - +117.7 ps
     - +78.5 ps
   * - Hold slack (sign-off, fast corner)
     - +8.1 ps
     - +9.4 ps
   * - Clock-pin slew (typical corner)
     - 37.7 ps
     - 34.6 ps
   * - Hold buffers, tree stage and first ECO round
     - 12,839 and 610
     - 11,965 and 746
   * - Cells placed, wire length
     - 46,809, 298,248 um
     - 45,332, 295,408 um
   * - IR drop (top)
     - 1.65%
     - 1.65%

``make targets`` still misses 6 of its 27 figures: the four ``clk_core`` figures of row F1, flat
hold at the lanes' record FIFO synchronizers (-15.1 ps at the fast corner, as before) and the
top's port registers on ``clk_sonet`` (175.8 ps from the mean, 171.6 ps on top-ring). The spread
comes from the 16 clock mux flops, clocked at their gate at 175.8 to 190.5 ps (row F2). Over the
other registers it is 95.1 ps.

The routed top's cells by kind (``tests/targets/cell_growth.py`` on the final database, which now
counts the SRAM twins as clock tree):

.. list-table:: Cells of the routed top, top-twins
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Synthesized
     - 28,236
     - 4,295.9
   * - Port buffers
     - 2,273
     - 166.0
   * - Clock tree
     - 513
     - 182.6
   * - Hold buffers
     - 12,711
     - 926.6
   * - Repair
     - 1,599
     - 159.7
   * - All but taps and fill
     - 45,332
     - 5,730.8

The picture shows M3 to M6 of the final GDS (``make picture-top PICTURE_UPPER=M6``).

.. image:: top_twins.png
