Top leaf buffers slowed for the clk_core spread, and a larger ring allowance
============================================================================

On top-coreflops the ``clk_core`` spread over every register was 80.8 ps flat at the slow corner
(79.8 ps fast), against 80 ps, and flat hold missed by 2.8 ps at the ring inputs to
``u_station`` at the fast corner. Both misses stopped that run from being a release. Flat, the
earliest and the latest ``clk_core`` registers were both the top's own. At the tree stage those
registers lay within 37.9 ps of each other, so the spread came from routing.

Cause
-----

We dumped the arrival of each of the top's 6,080 ``clk_core`` registers on the tree-stage
database (placement estimate) and on the final one (sign-off extraction), grouped by leaf buffer.
The western leaves came out where the tree stage had put them, and the eastern ones about 50 ps
later::

    leaf                              x, y (um)   tree stage (mean)   routed (max)
    clkbuf_leaf_90_clk_core_top_net   123, 253    326.8 ps            325.4 ps
    clkbuf_leaf_228_clk_core_top_net  250, 242    346.5 ps            404.8 ps

Along the path to the latest register the level-2 net ``clknet_2_3_0_clk_core_top_net`` made the
difference. Its wire delay to ``clkbuf_5_28__f`` rose from 8.9 ps on the estimate to 33.1 ps
routed (slow, late), with the slew at that buffer's input from 48.8 to 109.8 ps. The net's eight
sinks lie within a box of 96 x 48 um round its driver, and two of them 38 um away, but the router
ran it 144 um on M6 and 158 um on M7, down from y = 234 um to y = 210 um along the strip and back
up. The net has no non-default rule, and clock nets that drive no register route on M6 and M7
only. We did not find why the router took the southern track.

Fix
---

Commit f11d844 added two rounds ahead of the vt stage's hold and slew rounds
(``flow/pmon_top/eco_clock_vt.tcl``). Each slows the leaf buffers of the earliest top registers by
one step of threshold voltage, which keeps the footprint, the pins and every wire. A leaf is
slowed when its earliest register lies more than 70 ps before the latest ``clk_core`` register at
either corner and its latest register at least 25 ps before it. Commit 6f1dd7d let ring input
data arrive 45 ps rather than 30 ps ahead of the reference edge in the top's flow constraints, for
hold repair only.

A fresh review of both commits (design review, rows W1 to W8) found three faults. With both
corners in one session the script took the fast corner's early arrivals, where flat timing takes
the late ones (65.9 ps of spread against 79.8 ps on the same registers), so its fast test never
fired. Its lane term (view mean plus 15.3 ps) lay about 20 ps under the lanes' latest register
flat. And the 45 ps allowance was not derived from the data. Flat timing takes the ring inputs'
reference from a lane ring register 46.6 ps ahead of the flow's, so flat hold there is the flow's
minus 46.6 ps plus the allowance, and with 45 ps the vt stage's 3 ps target would have left only
1.4 ps flat. The first start of ``make signoff`` of these commits was stopped in the lane's global
route. Commit 4d72d7b takes each corner's late arrivals from the paths' tags, enters the lanes at
their views' mean without the added 15.3 ps, so the latest can only be underestimated, and raises
the allowance to 60 ps (about 16 ps flat at the 3 ps target).

Trial
-----

The two rounds ran on top-coreflops' ``5_4_eco_3.odb`` with the flow's extraction of that
database, followed by the three hold and slew rounds as in the flow (run top-leafvt-trial). We
timed the results with top-coreflops' sign-off extraction, which fits the database since no wire
changed, late at each corner as flat timing does::

    [INFO FLW-0102] VT clock round 1: latest clk_core register 404.8 ps slow, 278.0 ps fast, 18 of 257 top leaves slowed
    [INFO FLW-0102] VT clock round 2: latest clk_core register 404.8 ps slow, 278.0 ps fast, 18 of 257 top leaves slowed
    [INFO FLW-0090] VT ECO round 1: 1 hold paths under 3.0 ps, 1 cells slowed, 0 paths without a cell that may be slowed; ...

.. list-table:: Top's own clk_core registers, top-coreflops' database and sign-off extraction, late arrivals
   :header-rows: 1

   * - Database
     - Slow
     - Fast
     - Worst clock-pin slew behind the slowed leaves (slow)
   * - top-coreflops, final
     - 324.0 to 404.8 ps (80.8 ps)
     - 198.1 to 278.0 ps (79.9 ps)
     - 25.9 ps
   * - first version (f11d844), 18 leaves to LVT and 16 on to RVT
     - 334.9 to 404.8 ps (69.9 ps)
     - not measured late (61.5 ps early)
     - 28.6 ps
   * - 4d72d7b, the same 18 leaves to LVT and on to RVT
     - 336.2 to 404.8 ps (68.6 ps)
     - 203.5 to 278.0 ps (74.5 ps)
     - 28.6 ps

The 432 registers behind the slowed leaves, all in counter unit 3, moved by 13.3 to 15.1 ps at the
slow corner and by 4.9 to 6.3 ps at the fast one. No other register moved. The fast corner stays
above the script's 70 ps goal because RVT is the slowest step. The hold and slew rounds behind
them gave the same figures as on top-coreflops (flow setup -7.99 ps, hold -0.59 ps before and
+3.61 ps after one swap, TNS -125.42 ps). These figures are the top's registers alone. The lane
registers lie inside that range (345.1 to 390.9 ps slow flat on top-coreflops), and flat timing
comes from the full run. The trial used the old ring allowance, and the new one changes the top's
flow constraints, so the full run rebuilds the top from synthesis and its figures will differ.

First run of the change
-----------------------

``make signoff`` of 4d72d7b started in a clean clone with an empty build folder (run
top-leafvt-1). The lane came out byte-identical to lane-flathold again, and the top's tree stage
added the same pads as on top-coreflops, with 11,338 hold buffers (11,185) for the larger ring
allowance. After the first detailed route the first ECO round read much worse hold than on
top-coreflops::

    worst slack min -70.61                      (top-coreflops: -30.51)
    [INFO RSZ-0046] Found 1367 endpoints with hold violations.      (446)
        final |       0 |     316 |            0 |    +0.4% | -37.064 | -24270.385 | u_lane3/in_data[84]
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every lane's data inputs missed hold, and the slew report named the SONET spine buffers::

    clk_sonet_spine_south/A               320.00  377.35  -57.35 (VIOLATED)
    clk_sonet_spine_north/A               320.00  376.93  -56.93 (VIOLATED)

CUGR had routed ``clk_sonet_trunk_net`` from the trunk buffer at (142, 233) um west along the
top strip on M6 to the die's edge, down the edge column on M7 and back east to the spine
buffers at (112, 105) um. Its guides held 280 um of M6 and 142 um of M7, against 88 um and
143 um on top-coreflops, and the routed net carried 50.9 fF of wire against 29.7 fF. The straight
route is about 158 um. The three trunk nets' guides came to 200, 422 and 161 um (``clk_core``,
``clk_sonet``, ``clk_ring``) on this run and 219, 230 and 161 um on top-coreflops, while every
spine net kept its length. The tree stage balances on the straight route, so each detour leaves
the lanes of that clock behind the top's own registers by its wire delay. That is row M10's
case, now for ``clk_sonet`` and far larger. We stopped the run during the first ECO round's
route.

Commit a5cdc9a replaces the M6 and M7 guides of the three trunk nets after CUGR with a straight
route five GCells wide: along the trunk driver's row on M6 to the north spine buffer's column,
down that column on M7 and along the spines' row on M6. The three trunks share the column at
x = 111.15 um, which lies between two M7 straps. The same ``make signoff`` was then started again
in that build folder (run top-leafvt), where the lane's stages and the top's stages up to the tree
stage found their inputs unchanged, so only global routing onwards ran again.
