lane-hold10
===========

The lane flow repairs hold with a 20 ps margin, which was chosen because flat timing at the top
was thought to see lane-internal hold a few ps worse than the lane alone. ``make hold-margin``
measured that loss on lane-signoff and top-spine, at the fast corner in every mode: it is 0.0 ps
at every one of the 52,904 matched endpoints (the eight copies of 6,613 lane endpoints), because
clock reconvergence pessimism removal takes out the whole shared clock path down to the lane's
second trunk level. The flow margin therefore only has to cover the lane's own drop from the
repair's estimate to sign-off, which was 4.6 ps on lane-signoff (20 ps aimed, 15.4 ps signed off).
We take 10 ps.

The flat misses that the same sessions found are of another kind. Forty endpoints in FAB and
shift, at -33.9 ps worst, are the first stages of the lane's record FIFO synchronizers, whose
hold the lane's SDC cuts as a crossing but which see one clock at the top in FAB, where
``clk_lane`` comes from ``clk_core``. No lane margin reaches them.

We ran the lane from the placement of lane-outline through the tree stage and global routing with
``HOLD_SLACK_MARGIN=10`` in a separate work folder, and counted the hold buffers of the globally
routed netlist by the class of the flop pins they feed (``hold_margin.py``).

.. list-table:: Hold buffers at global routing, lane-outline placement
   :header-rows: 1

   * - Class
     - Margin 20 ps (lane-outline)
     - Margin 10 ps (lane-hold10)
   * - Scan link (SI or SE only)
     - 2,372
     - 140
   * - Port input (D, from a lane input)
     - 582
     - 439
   * - Flop to flop (D, from lane registers only)
     - 93
     - 7
   * - D and SI of the same flop
     - 214
     - 0
   * - All (tree stage and global routing)
     - 3,261 (3,171 and 90)
     - 586 (508 and 78)
   * - Cells
     - 21,761
     - 19,086

At global routing the run with 10 ps had +43.1 ps of setup at the slow corner and +10.0 ps of
hold at the fast corner in FAB and shift, against +39.4 ps and +20.0 ps for lane-signoff's
global route. It was not routed in detail or signed off.

The lane of this pass keeps the 20 ps margin: the top was already built on lane-outline when the
measurement came in, and a new lane changes the hold arcs at every lane input that the top is
repaired against. The 10 ps margin is the setting for the next lane build, and the outline goal
leaves room for it, since fewer buffers only lower the lane's utilization (by about 230 um2, to
about 48%).
