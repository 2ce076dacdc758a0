Lane crossings clear of the straps and the clock roots
=====================================================

Run top-crossings showed that three lane crossings (``net6749`` to ``net6751``), which the global
route leaves without M7, are better routed straight up an M7 column at their driver than round
the die's west edge (design review, row X2). Two fresh reviews of that script found faults in how
it picks the crossings and the column (rows Z1 to Z7 and D1 to D9). None of them changed the
three nets' guides on top-crossings, except that their columns lay right beside the top's
``clk_core`` root nets.

The change
----------

Commits ba6913d, 38335a1 and 3e7c5e3 change ``crossing_guides.tcl`` only.

- A pin within one GCell of a lane's edge counts as outside that lane, and ports count as pins.
  The test now examines 935 lane crossings, against 505.
- A lane pin's M6 run takes the first GCell row clear of the lane and reaches it on M5. A pin on
  a lane's west or east face keeps the net's own guides (FLW-0116). Only ``pmon_lane`` pins are
  treated so, not the SRAMs'.
- The column moves to the nearest one that, in every row it spans, has more M7 tracks clear of
  the straps (by the spacing table) than other nets' M7 guides, and that has no clock run of over
  10 um in it or beside it. A clock net's guides that touch in one column count as one run.

On the tree-stage database of top-gatepad the global route of ba6913d gave top-crossings'
``route.guide`` byte for byte. That of 38335a1 and 3e7c5e3 moves the three columns one GCell
clear of ``clk_core_top_net`` (26.8 um at 141.93 um) and ``clknet_0_clk_core_top_net`` (21.1 um
at 144.21 um)::

    lane crossing net6749: 5 pins, M7 column at 143.07 um (driver's at 143.64 um)
    lane crossing net6751: 4 pins, M7 column at 143.07 um (driver's at 142.50 um)
    lane crossing net6750: 4 pins, M7 column at 145.35 um (driver's at 143.07 um)
    [INFO FLW-0114] 3 of 935 lane crossings had no M7 guide and take a straight route

Runs
----

lane-clearance and top-clearance are one uninterrupted ``make signoff`` of commit 3e7c5e3 in a
clean clone with an empty build folder, from 00:30 to 02:33 (2 h 03 min), ending with status 0.
The lane's database is byte-identical to lane-gatepad's, and its GDS differs only in its date
stamps. The top's tree-stage database is byte-identical to top-gatepad's. ``signoff run
--release`` then passed at both levels from a second checkout of 3e7c5e3, each with an output
folder of its own::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    TARGETS PASSED: 0 of 27 figures missed, table in /work/s12/build/targets/checks/results.rst

The first detailed route ended with 499 violations, as on top-gatepad and top-crossings. The
first ECO round took lane 4's gate pad off, its slew repair changed 6 cells in two passes, as
many as on top-crossings, and its route ended with no violation. The later rounds kept it (FLW-0055). The
ECO's own global route found every crossing on M7 (``0 of 937 lane crossings had no M7 guide``).
The three nets on the first detailed route, with its extraction at the slow corner:

.. list-table:: The three crossings after the first detailed route
   :header-rows: 1

   * - Net
     - Worst load slew, top-crossings
     - Worst load slew, top-clearance
     - Wire capacitance, top-crossings
     - Wire capacitance, top-clearance
   * - ``net6749``
     - 235.2 ps
     - 214.7 ps
     - 40.4 fF
     - 36.6 fF
   * - ``net6750``
     - 172.8 ps
     - 177.0 ps
     - 28.6 fF
     - 28.9 fF
   * - ``net6751``
     - 183.3 ps
     - 242.2 ps
     - 31.2 fF
     - 41.6 fF

.. list-table:: top-gatepad, top-crossings and top-clearance, FAB at the slow corner unless noted
   :header-rows: 1

   * - Figure
     - top-gatepad
     - top-crossings
     - top-clearance
   * - ``clk_core``, latest register of all (flat)
     - 346.6 ps (lane 1)
     - 346.5 ps (the top's own)
     - 346.0 ps (lane 1)
   * - ``clk_core``, latest of the top's own registers (flat)
     - 345.9 ps
     - 346.5 ps
     - 344.8 ps
   * - ``clk_core`` spread over every register (flat)
     - 39.8 ps
     - 40.8 ps
     - 39.9 ps
   * - ``clk_sonet``, latest register (flat, SONET)
     - 423.7 ps
     - 426.5 ps
     - 423.0 ps
   * - Top's port registers from the mean (flat, ``clk_core``, fast)
     - 24.2 ps
     - 23.1 ps
     - 24.3 ps
   * - Setup and hold slack (sign-off)
     - +136.1 ps, +14.3 ps
     - +136.2 ps, +14.2 ps
     - +136.7 ps, +14.1 ps
   * - Flat setup and hold, worst
     - +100.5 ps, +7.3 ps
     - +100.5 ps, +7.3 ps
     - +100.5 ps, +7.3 ps
   * - Clock-pin slew (sign-off)
     - 29.8 ps
     - 32.3 ps
     - 32.0 ps
   * - Cells, wire length
     - 44,127, 252,842 um
     - 44,120, 252,904 um
     - 44,118, 252,902 um
   * - Switch test with routed delays, steady low phase (slow)
     - 484.3 ps (lane 1)
     - 484.6 ps (lane 1)
     - 484.4 ps (lane 1)

The scan flush (3 lane and 26 top chains) and the switch test on the final netlists, the switch
test with routed delays (with each limit lowered to the steady phase), the lane input slew check
(0 of 1,600 inputs over 320 ps), and the four-state runs and the reset glitch test on the RTL
passed in the same ``make signoff``. ``make views`` wrote the 22 hand-off files from the
same build afterwards.

What failed or was not done
---------------------------

- ``make check-switch-timing-500``, which keeps the 500 ps limit at every phase, fails at both
  corners (10,655 width errors at the slow corner, 10,650 at the fast one). Every one comes from
  the steady distortion (484.4 ps low at lane 1, slow corner), and no phase after a select change
  is shorter than the steady one. ``make check-switch-timing`` with ``SIM_SEED`` 2 to 5, run after
  the release on the same database, also passed, and its shortest phases were the steady ones
  (484.4 ps low and 514.0 ps high at the slow corner, 490.3 ps and 507.9 ps at the fast one).
- ``net6751`` has a longer route and more slew on the first route than on top-crossings (242.2
  against 183.3 ps), because its column moved one GCell east of its driver. The ECO's slew repair
  changed as many cells as on top-crossings.
- The M6 runs of the three nets are about 44 um long and push two M6 rows over their track count
  in the global route's guides (row D9, open).
- Rows D1 and D6 were checked on an in-memory global route and on probes only, because no net of
  the flow's own route has a lane pin or an SRAM pin.

The picture shows M3 to M6 of top-clearance's final GDS (``make picture-top PICTURE_UPPER=M6``).

.. image:: top_clearance.png
