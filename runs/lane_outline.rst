lane-outline
============

The lane was rebuilt on the outline fixed at RTL freeze, at the flow of commit ddb1d67. Its
cells of lane-signoff (3,231.2 um2) at 52% call for 6,214 um2 of core. We kept one margin row at
the north and south edges and one site at the west and east edges, took 83 rows of 0.27 um and
stepped the width on the top's lane grid of 0.432 um until the top die came out square. That
gives a lane of 277.344 x 22.95 um (6,365 um2 against the limit of 6,370 um2). The odd row count
leaves VDD on the north rail, which no other file relies on, and the floorplan check no longer
asks for an even count.

In the same run the root and the two upper levels of the hand-built lane trees got double width
and spacing on M5 and M6, and global routing keeps them on those layers. On lane-signoff the two
trunk stages of ``clk_lane`` took 52 and 51 ps at the slow corner for about 40 fF each, twice what
their length needs at full width. The change took the first trunk stage to 45 ps and left the
second at 51 ps, so the mean insertion did not move (143.0 ps against 142.3 ps). The second stage
is held by its twelve leaf loads, not by its wire. This was the first of the attempts on the
insertion limit of review row F1.

Sign-off (``signoff run signoff/pmon_lane.toml --record``)::

    SIGNOFF PASS pmon_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=6365 core_area_um2=6212.9 cell_area_um2=3231.3 ... setup_slack_ns=0.047524 hold_slack_ns=0.014333

The first run without ``--record`` failed only the record check, on the die area (6,365 against
the recorded 5,958.7 um2).

.. list-table:: Before and after (slow corner for setup and insertion, fast corner for hold)
   :header-rows: 1

   * - Figure
     - lane-signoff
     - lane-outline
   * - Die
     - 269.136 x 22.14 um, 5,958.7 um2
     - 277.344 x 22.95 um, 6,365.0 um2
   * - Cell area, utilization of the core
     - 3,231.2 um2, 55.6%
     - 3,231.3 um2, 52.0%
   * - Setup, hold (sign-off)
     - +45.0 ps, +15.4 ps
     - +47.5 ps, +14.3 ps
   * - ``clk_lane`` insertion, skew (routed, our extraction)
     - 142.3 ps, 24.5 ps
     - 143.0 ps, 21.4 ps
   * - Hold buffers at the tree stage and at global routing
     - not kept
     - 3,171 and 90

.. image:: lane_outline.png

The picture shows M3 to M6 of the final GDS. The lane's own hold margin stays 20 ps in this run.
The views and the top were rebuilt from this database.
