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

Run
---

The top's stages from global routing onwards ran again at a5cdc9a in the same build folder, at
the pinned thread counts, from 09:58. The lane and the top's stages up to the tree stage were
kept, because their inputs are the same at 4d72d7b and a5cdc9a, which their content stamps
check. No clean run of a5cdc9a was made.

- Global route: 201 of wire overflow, as on top-leafvt-1, since the guides are laid after it.
  Its slack report still describes CUGR's detour (row T4).
- First detailed route: 489 violations, none on a trunk or spine net. The first ECO round read
  -28.30 ps of flow hold on 453 endpoints before repair (top-coreflops -30.51 ps on 446),
  inserted 166 hold buffers (494) and changed 757 cells, and its route ended clean. The second
  round read -11.49 ps of flow setup and +4.14 ps of flow hold, and the third took the second
  over::

    [INFO FLW-0055] ECO round 3: no slew or capacitance violation and no routing violation left, so the route of round 2 stands

- The vt stage's leaf rounds slowed no leaf. The top's own registers now lay within 70 ps of the
  latest, which had moved later::

    [INFO FLW-0102] VT clock round 1: latest clk_core register 415.8 ps slow, 279.9 ps fast, 0 of 257 top leaves slowed

  Its hold rounds took the flow's hold from -12.69 ps to +0.58 ps with three swaps, and left one
  path under their 3 ps target with no cell that may be slowed.

Sign-off passed at both levels, the top's record check included, since every recorded figure
lies within 2% of top-coreflops'::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst hold at sign-off and flat is +0.6 ps, at the fast corner in every mode, from
``u_counter_unit0.launch_address_class[0]`` to the read address of ``u_counter_unit0``'s class
SRAM, whose 50 ps hold time comes from the typical-only register file view. ``make targets``
meets 25 of its 27 figures::

    clk_core skew                 at most 80 ps   70.3 ps (fab, slow)                pass
    clk_core insertion            at most 350 ps  415.8 ps (fab, slow)               FAIL
    clk_core spread, every register  at most 80 ps  72.6 ps (fab, slow)             pass
    flat hold WNS                 at least 0 ps   0.6 ps, TNS 0.0 ps (fab, fast)     pass

The ring inputs to ``u_station`` are no longer among the worst flat hold paths. The top's own
``clk_core`` registers lie at 353.6 to 415.8 ps at the slow corner (324.0 to 404.8 ps on
top-coreflops), about 30 ps later in the west and 11 ps later in the east. The west's root path
took the delay: the port net's first pad stage went from 38.5 to 47.7 ps (its load from 0.9 to
3.6 fF) and the root's wire to the level-2 buffer from 19.0 to 25.4 ps, next to the trunk guides'
M6 run along the driver row. We did not trace it further. The latest register, in counter unit 7,
sets the insertion figure of row F1.

.. list-table:: top-coreflops and top-leafvt, FAB at the slow corner unless noted
   :header-rows: 1

   * - Figure
     - top-coreflops
     - top-leafvt
   * - ``clk_core``, spread over every register (flat)
     - 80.8 ps
     - 72.6 ps
   * - ``clk_core``, latest register of all (flat)
     - 404.8 ps
     - 415.8 ps
   * - ``clk_sonet``, latest register (flat, SONET)
     - 424.3 ps
     - 453.1 ps
   * - Setup slack (sign-off)
     - +117.8 ps
     - +127.7 ps
   * - Hold slack (sign-off, fast corner)
     - +3.6 ps
     - +0.6 ps
   * - Flat setup and hold, worst
     - +104.9 ps, -2.8 ps
     - +104.9 ps, +0.6 ps
   * - Top port registers from the mean (flat)
     - 24.2 ps (``clk_core``), 44.6 ps (``clk_sonet``, fast)
     - 27.5 ps (``clk_core``), 42.5 ps (``clk_sonet``, fast)
   * - Clock-pin slew (typical corner)
     - 37.2 ps
     - 40.0 ps
   * - SLVT share, top
     - 6.3%
     - 6.3%
   * - Hold buffers at the top
     - 11,679
     - 11,841
   * - Cells placed at the top, wire length
     - 44,347, 293,656 um
     - 44,528, 292,519 um

The routed top's cells by kind (``tests/targets/cell_growth.py`` on the final database):

.. list-table:: Cells of the routed top, top-leafvt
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
     - 621
     - 188.5
   * - Hold buffers
     - 11,841
     - 863.2
   * - Repair
     - 1,558
     - 152.6
   * - All but taps and fill
     - 44,528
     - 5,666.3

A ``signoff run --record`` of the top from a second checkout, started while ``make signoff`` was
still signing off the lane in the default folder, failed its levels check (no lane run had
judged the GDS at that moment) and gave a power figure without the lanes (182.0 mW against
234.3 mW), so its figures were not committed. ``signoff run --release`` of the top and of the lane on the
same databases, each from a checkout of a5cdc9a with an output folder of its own, passed::

    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The checks on the final netlists pass: the scan flush of all 3 lane and 26 top chains, the
four-state runs, the switch test (shortest phase 500 ps), the switch test with routed delays
(steady low phase 482.1 ps at lane 1, slow corner, and no phase shorter than the steady one), the
reset glitch test and the lane input slew check (0 of 1,600 inputs over 320 ps). ``make views``
wrote the 22 hand-off files from this build.

The picture shows M3 to M6 of the final GDS (``make picture-top PICTURE_UPPER=M6``).

.. image:: top_leafvt.png
