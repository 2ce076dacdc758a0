lane-band
=========

The lane was rebuilt at commit 1211be9 with two changes. Its flow now repairs hold with a 10 ps
margin in place of 20 ps, which the lane-hold10 measurement called for (no flat loss at any of
the 52,904 matched endpoints). Its router keeps off M6 within 1 um of the west and east edges
(``LANE_EDGE_BAND``): obstructions fill the gaps between the supply straps there, and the view
written for the top (``lane_abstract.tcl``) clips the M6 obstruction to leave both bands open.
On top-outline the top's routes in the 2.59 um edge columns had taken M7 tracks just inside the
lanes' east edge, whose V6 landings met the lane's M6 obstruction and supply straps in 19
shorts.

Flow log lines (``2_4_floorplan_pdn.log``, ``5_2_route.log``, ``4_1_cts.log``)::

    [INFO FLW-0004] M6 edge bands of 1.0 um in 10 gaps between the supply straps
    [INFO RSZ-0046] Found 254 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 508 hold buffers.
    [INFO DRT-0199]   Number of violations = 0.

The view's M6 obstruction now reads ``RECT 1.000 0.000 276.344 22.950``.

Sign-off (``signoff run signoff/pmon_lane.toml -j 4 --record``)::

    SIGNOFF PASS pmon_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=6365 core_area_um2=6212.9 cell_area_um2=3036.3 ... setup_slack_ns=0.04879 hold_slack_ns=0.007189

The first run without ``--record`` failed only the record check, on the cell area (3,036.3
against the recorded 3,231.3 um2).

.. list-table:: Before and after (sign-off; clock figures from ``make report-lane`` on the final database, slow corner)
   :header-rows: 1

   * - Figure
     - lane-outline
     - lane-band
   * - Setup, hold (sign-off)
     - +47.5 ps, +14.3 ps
     - +48.8 ps, +7.2 ps
   * - Hold buffers (all routed cells but taps and fill)
     - 3,261 (21,761)
     - 586 (19,086)
   * - Cell area, utilization of the core
     - 3,231.3 um2, 52.0%
     - 3,036.3 um2, 48.9%
   * - ``clk_lane`` insertion, skew
     - 143.0 ps, 21.4 ps
     - 143.4 ps, 21.5 ps
   * - M6 free of the lane's wiring at the west and east edges
     - none
     - 1 um each

Cells of the routed lane by kind (``cell_growth.py``): 17,289 synthesized (2,871.9 um2), 406
port buffers (29.8), 123 clock tree (33.0), 586 hold buffers (42.7) and 682 repair (58.9).

The hold at sign-off fell by 7.1 ps, about as much as the margin, and the lane's own drop from
the repair's estimate to sign-off was 2.8 ps (10 ps aimed, 7.2 ps signed off).

.. image:: lane_band.png

The picture shows M3 to M6 of the final GDS.
