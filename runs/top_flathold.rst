Flat hold in the flow, clipped lane obstruction
================================================

On top-twins the own targets' flat timing missed hold in every mode at the fast corner, while
sign-off, which times the top with the lane's views, passed.

- In FAB and shift 20 of the 32 misses (down to -15.1 ps) were the record FIFO's synchronizer
  first stages in the lanes. Their launching register sat on the lane's ``clk_core`` and the stage
  on ``clk_lane``, which in these modes comes from ``clk_core`` through the clock mux. The lane's
  constraints exempt the crossing from hold, because the clocks are asynchronous in SONET, so
  neither level repaired it. At the slow corner the write side missed by 6.7 ps.
- In every mode at the fast corner 12 ring inputs to ``u_station`` missed by up to 9.2 ps. Their
  budget counts from a register at the mean arrival of ``clk_ring``, which flat timing finds among
  the lanes' own ring registers, 20.3 ps earlier than the views put it.

Commits 5110382 and abf3055 add both as flow-only requirements (the floorplan note, section
Flow-only hold requirements). The lane's flow asks 80 ps plus the hold time at each of the 12
first stages, and the top's flow lets ring data arrive 30 ps before its reference. The same
commits clip the lane view's M6 obstruction to 0.5 um beyond the lane's own M6 routes (review
row L1) and give the top's Liberty views pin limits. A fresh review of the change gave rows N1 to
N7, whose fixes went into abf3055 before the run.

Release run
-----------

``make signoff`` of abf3055 ran in a clean clone with an empty build folder, uninterrupted, at
the pinned thread counts (lane 8, top 12). It took 2 hours 53 minutes to the end of the own
checks. ``make views`` and ``make integration-clocks`` then ran on the same build.

- Lane (lane-flathold). The tree stage found 276 hold endpoints and inserted 574 buffers, 11 and
  54 more than on lane-ring. The first stages now take 98 to 111 ps from the clock pin at the
  fast corner against 88 ps required. The abstract reported::

    [INFO FLW-0060] M6 obstruction from 2.632 to 273.536 um (2838 M6 route points, outermost at 3.132 and 273.036 um)

- Top (top-flathold). The tree stage inserted 11,887 hold buffers, and the first global route
  gave -72.0 ps of flow setup and -17.2 ps of hold (-160.8 and -23.4 ps on top-twins), with
  375,842 um of wire. The first detailed route left 489 violations (537 on top-twins), which the
  first ECO round's route cleared. That round inserted 302 hold buffers. The second found 17 slew
  misses on the first round's route, mended them with 40 cells and routed with no violation, and
  the third took it over::

    [INFO FLW-0055] ECO round 3: no slew or capacitance violation and no routing violation left, so the route of round 2 stands

- The threshold-voltage rounds slowed two cells on hold paths under 3 ps.

Sign-off passed at both levels, the record check against top-twins' and lane-ring's figures
included::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the same databases passed at both levels. ``signoff run --record``
on them, from a second checkout of abf3055, then wrote this run's figures to ``runs/signoff.csv``::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pmon_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: top-twins and top-flathold, FAB at the slow corner unless noted
   :header-rows: 1

   * - Figure
     - top-twins
     - top-flathold
   * - Flat hold, worst (``make targets``)
     - -15.1 ps (FAB fast), -9.2 ps (SONET fast)
     - +5.1 ps (FAB and SONET fast), +29.3 ps (slow)
   * - Flat setup, worst
     - +72.9 ps (SONET)
     - +77.7 ps (SONET)
   * - Setup slack (sign-off)
     - +78.5 ps
     - +82.7 ps
   * - Hold slack (sign-off, fast corner)
     - +9.4 ps
     - +5.7 ps
   * - Lane setup and hold (sign-off)
     - +30.5 ps, +2.8 ps
     - +37.9 ps, +5.1 ps
   * - ``clk_core``, latest register of all (flat)
     - 408.7 ps
     - 406.7 ps (lane 3's registers)
   * - ``clk_core``, spread over every register (flat)
     - 232.9 ps
     - 235.8 ps
   * - The top's own registers, mux flops apart (flat)
     - 313.6 to 397.3 ps, mean 353.6 ps
     - 341.1 to 398.2 ps, mean 367.8 ps
   * - Clock mux flops (flat, falling edge)
     - 175.8 to 190.5 ps
     - 170.9 to 186.0 ps
   * - Spread over every register but the mux flops
     - 95.1 ps
     - 65.6 ps
   * - Top port registers on ``clk_sonet`` from the mean (flat)
     - 175.8 ps
     - 181.0 ps
   * - Clock-pin slew (typical corner)
     - 34.6 ps
     - 38.0 ps
   * - Hold buffers, lane and top
     - 573 and 12,711
     - 637 and 12,215
   * - Cells placed at the top, wire length
     - 45,332, 295,408 um
     - 44,768, 292,083 um

``make targets`` misses 5 of its 27 figures, the four ``clk_core`` figures of row F1 and the top's
port registers on ``clk_sonet``. Flat timing now passes in every mode and corner. The worst flat
hold (+5.1 ps) is the lane's own, as at the lane's sign-off.

The routed top's cells by kind (``tests/targets/cell_growth.py`` on the final database):

.. list-table:: Cells of the routed top, top-flathold
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Synthesized
     - 28,236
     - 4,295.9
   * - Port buffers
     - 2,272
     - 166.0
   * - Clock tree
     - 513
     - 180.6
   * - Hold buffers
     - 12,215
     - 890.5
   * - Repair
     - 1,532
     - 151.0
   * - All but taps and fill
     - 44,768
     - 5,684.0

The lane by the same count: 17,289 synthesized, 406 port buffers, 122 clock tree, 637 hold
buffers and 735 repair, 19,189 in all (3,045.4 um2).

The picture shows M3 to M6 of the final GDS (``make picture-top PICTURE_UPPER=M6``).

.. image:: top_flathold.png
