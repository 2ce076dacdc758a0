Straight routes for lane crossings without M7
=============================================

Since the global route dropped its capacity cut below M6 (release 1.5), three lane crossings
(``net6749`` to ``net6751``, drivers ``place6750`` to ``place6752`` in the channel between lanes 1
and 2, loads in counter unit 2 near (100, 232) um) have run about 316 um round the die's west edge
on M3 and M4 (design review, row X2). The ECO's slew repair buffered them, and every sign-off
figure was met, but the detour is a cause of slew misses that the flow should not leave to repair.

The change
----------

``crossing_guides.tcl`` runs after the global route's trunk guides and after each ECO round's
global route. A signal net with pins below and above a lane and no M7 guide loses all its guides
and gets a straight route, as the trunks do: a guide stack from M1 to M7 at every pin's GCell, M6
along each pin's GCell row to the driver's column, and an M7 column at the driver's GCell between
the lowest and the highest pin row.

Runs
----

A first trial wrote the guides on release 1.6's tree-stage database and routed it once with the
flow's first detailed route (top-crossings-trial, 12 threads, scratch folder). The stage found the
same three nets among the lane crossings::

    crossing guides: 3 of 347 lane crossings without M7 given a straight route

That count left out the lane pins. With them, as committed, it reads::

    [INFO FLW-0114] 3 of 505 lane crossings had no M7 guide and take a straight route

The first detailed route ended with 499 violations, as on top-gatepad. With the route's
extraction, at the slow corner:

.. list-table:: The three crossings after the first detailed route
   :header-rows: 1

   * - Net
     - Worst load slew, top-gatepad
     - Worst load slew, with the guides
     - Wire capacitance, top-gatepad
     - Wire capacitance, with the guides
   * - ``net6749``
     - 417.1 ps
     - 235.2 ps
     - 38.5 fF
     - 40.4 fF
   * - ``net6750``
     - 306.4 ps
     - 172.8 ps
     - 28.3 fF
     - 28.6 fF
   * - ``net6751``
     - 388.8 ps
     - 183.3 ps
     - 37.2 fF
     - 31.2 fF

The flow then ran from the global route on, with the change, on a copy of top-gatepad's build
(top-crossings, 12 threads). The stages before it read no changed file, so they are top-gatepad's.
The first ECO round's slew repair put 6 buffers on 3 nets, against 14 on 10 nets on top-gatepad,
and its route ended with no violation. The second and third rounds kept it (FLW-0055), and the vt
stage changed no cell. The ECO's own global route found every crossing on M7::

    [INFO FLW-0114] 0 of 508 lane crossings had no M7 guide and take a straight route

Sign-off of the top passed, and so did ``make targets`` (all 27 figures), the switch test, the
switch test with routed delays, the scan flush and the lane input slew check::

    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: top-gatepad and top-crossings, FAB at the slow corner unless noted
   :header-rows: 1

   * - Figure
     - top-gatepad
     - top-crossings
   * - ``clk_core``, latest register of all (flat)
     - 346.6 ps (lane 1)
     - 346.5 ps (the top's own)
   * - ``clk_core`` spread over every register (flat)
     - 39.8 ps
     - 40.8 ps
   * - ``clk_sonet``, latest register (flat, SONET)
     - 423.7 ps
     - 426.5 ps
   * - Top's port registers from the mean (flat, ``clk_core``, fast)
     - 24.2 ps
     - 23.1 ps
   * - Setup and hold slack (sign-off)
     - +136.1 ps, +14.3 ps
     - +136.2 ps, +14.2 ps
   * - Flat setup and hold, worst
     - +100.5 ps, +7.3 ps
     - +100.5 ps, +7.3 ps
   * - Clock-pin slew (sign-off)
     - 29.8 ps
     - 32.3 ps
   * - Cells, wire length
     - 44,127, 252,842 um
     - 44,120, 252,904 um
   * - Switch test with routed delays, steady low phase (slow)
     - 484.3 ps (lane 1)
     - 484.6 ps (lane 1)

What was not done
-----------------

- top-crossings is not a clean ``make signoff``. It ran from the global route on in a copy of the
  release build, and neither the lane's sign-off, the four-state runs, the reset glitch test nor
  ``signoff run --release`` was run on it. The change is not in release 1.6.
- The margin of the latest ``clk_core`` register to 350 ps stays at about 3.5 ps, now at the top's
  own registers.
- The flow's worst setup on the first route read +2.25 ps against +8.60 ps on top-gatepad. The
  whole first route differs once three nets' guides change, and we did not trace that path.

The picture shows M3 to M6 of top-crossings' final GDS (``make picture-top PICTURE_UPPER=M6``).

.. image:: top_crossings.png
