Trunk columns, trunk rules, and a global route without a cut below M6
=====================================================================

Release 1.4 left four trunk rows of the design review open. The three asynchronous clock trunks
shared one M7 column (row T1), the double-width rules of the lane's and the top's trunks had
never taken effect (row T2), the ECO's ``clk_sonet`` pad step measured without parasitics (row
T6), and the trunk guide script carried run history (row T7). This record covers the runs that
followed, two of them stopped, and the global route change that the second one called for.

First start: trunk rules that would take effect
-----------------------------------------------

Commit a29bf1d wrote both ``create_ndr`` rules as layer and value pairs, read them back, cut the
M7 gap beside the north spine buffers in three for the trunks, and read the round's extraction
before the pad step. ``make signoff`` of that commit started in a clean clone (run
top-columns-1). The lane's tree stage took the rule this time::

    [INFO FLW-0093] 13 clock trunk nets at double width

A fresh review of the commit (design review, rows U1 to U6) found that the kit's width table
allows 24 or 120 nm on M5 and 32 or 160 nm on M6 and M7, so 48 and 64 nm wires would fail the
DRC deck (rules M5.W.3, M6.W.3 and M7.W.3). It also found that the tree stage's placement
estimates ignore a net's rule, and that the middle third of the strap gap lay on the three north
spines. We stopped the run in the lane's detailed route. Commit 4e22725 took both rules out and
gave the trunks columns a GCell clear of the spines and of each other.

Trial: lane trunks at the next allowed widths
---------------------------------------------

To learn what wide trunks would give, the lane was built once more with its 13 trunk nets at
120 nm on M5 and 160 nm on M6 (run lane-widetrunk-trial, 4 threads, from a checkout of 4e22725
with the rule added by hand, not committed). Its detailed route ended with no violation, and the
DRC deck found nothing judged in it (36 of the die's 84 windows). The lane's views give the mean
register latency behind each clock pin:

.. list-table:: Lane register latency behind each clock pin, from the lane's views
   :header-rows: 1

   * - Pin
     - Default width, slow
     - Wide trunks, slow
     - Default width, fast
     - Wide trunks, fast
   * - ``clk_lane``
     - 134.4 ps
     - 125.7 ps
     - 95.2 ps
     - 88.9 ps
   * - ``clk_core``
     - 45.0 ps
     - 43.2 ps
     - 31.0 ps
     - 29.8 ps
   * - ``clk_ring``
     - 63.8 ps
     - 59.0 ps
     - 47.6 ps
     - 43.9 ps

Wide trunks take 8.7 ps off the lane's ``clk_lane`` tree at the slow corner, against the 65.8 ps
by which row F1's insertion was missed on release 1.4. The top's balance would also need to see
the rule (row U2). We did not adopt it.

Second start: the top's own tree round the strip's congestion
-------------------------------------------------------------

``make signoff`` of 4e22725 started in a clean clone with an empty build folder (run
top-columns-2). Without the rule object the lane is no longer byte-identical to lane-flathold.
Its global route repaired 40 hold endpoints where lane-flathold's repaired 64, and its views put
``clk_lane`` 2.8 ps earlier at the slow corner. The trunk guides took their new columns::

    [INFO FLW-0104] clk_core trunk: 14 M6 and M7 guides replaced by a straight route, M7 column 109.44 to 111.15 um between straps at 109.09 and 119.17 um, spines at 113.80 to 114.08 um
    [INFO FLW-0104] clk_sonet trunk: 21 M6 and M7 guides replaced by a straight route, M7 column 115.14 to 116.85 um between straps at 109.09 and 119.17 um, spines at 113.80 to 114.08 um
    [INFO FLW-0104] clk_ring trunk: 16 M6 and M7 guides replaced by a straight route, M7 column 117.42 to 119.13 um between straps at 109.09 and 119.17 um, spines at 113.80 to 114.08 um

The global route itself was far worse than on top-leafvt. Its clock report put the top's own
``clk_core`` registers at 487.7 ps at the slow corner, where the tree stage had put them at
338.1 ps (373.3 ps at global route on top-leafvt), and the first ECO round read the first
detailed route at -175.56 ps of setup and -123.16 ps of hold on 2,655 endpoints (-26.29 ps and
-28.30 ps on 453 on top-leafvt). The route's own extraction gave::

    fab    slow clk_core  registers mean  452.9  min  329.4  max  520.9  skew 191.5 ps
    fab    fast clk_core  registers mean  276.0  min  185.7  max  332.2  skew 146.5 ps

The latest register, in counter unit 1, lay behind one stage of 195.1 ps, the level-1 net
``clknet_0_clk_core_top_net`` from the tree's root to ``clkbuf_2_0_0``. CUGR had given that net
461 um of M6 and M7 guides, against a half perimeter of 200 um over its nine pins, and the
level-2 net behind it 262 um for 92 um. The tree's upper nets drive no register, so they route
on M6 and M7 only. The global route's 0.75 capacity cut on M2 to M5 applied over the whole die,
which pushed the top strip's signal nets onto M6 and M7 as well. We stopped the run in the first
ECO round.

Trial: where the cut applies
----------------------------

On top-columns-2's tree-stage database we ran the global route alone with four settings (run
top-region-trial, scratch folders, 3 threads each). The figures are the global route's own
report, before the trunk guides are laid. Overflow is as CUGR reports it, against the capacity
after the cut:

.. list-table:: Global route of top-columns-2's tree stage
   :header-rows: 1

   * - Setting
     - Overflow
     - Setup
     - Hold
     - ``clk_core`` top branch, slow
     - ``clk_core`` spread, slow
   * - As run (cut over the whole die, clocks on M6 and M7)
     - 211
     - -264.00 ps
     - -162.39 ps
     - 487.7 ps
     - 164.0 ps
   * - Clocks on M4 to M7
     - 178
     - -296.43 ps
     - -165.72 ps
     - 526.4 ps
     - 163.2 ps
   * - Cut asked for over the lanes and channels only, which CUGR ignores
     - 104
     - -48.35 ps
     - -2.73 ps
     - 345.1 ps
     - 44.8 ps
   * - Both
     - 14
     - -58.65 ps
     - -8.38 ps
     - 365.0 ps
     - 41.1 ps

Clock nets on lower layers alone made the top's tree later still. With the cut asked for only
from the die's south edge to the lanes' north edge, the top's tree came out 7 ps behind the tree
stage. Commit 0e80dc6 made that change. A fresh review of it (design review, rows X1 to X4)
then showed that CUGR reads no region adjustment. With the region over the lanes, over the whole
die, over the strip alone or with none, the guide files are byte-identical, so the third row is
the route with no cut at all. Counted against the full capacity on both routes, the tracks over
capacity fall from 152.5 to 117.7, about a quarter, and not by half as the reported overflow
suggests. Without the cut three lane crossings (``net6749`` to ``net6751``, from the channel
between lanes 1 and 2 to counter unit 2) lost their M7 runs and went round the die's west edge on
M3 and M4, 316 um for a 120 um span, with 627 to 636 ps of slew at their loads on the global
route. Commit 6819ab4 drops the region call and says in the comment that M2 to M5 carry no cut.
On the same tree-stage database its global route writes a byte-identical ``5_1_grt.odb`` and
guide file.

Run
---

``make signoff`` of 0e80dc6 ran in a clean clone with an empty build folder, at the pinned thread
counts, from 15:40 (runs lane-norule and top-region). The lane came out byte-identical to
top-columns-2's lane, and the top's tree stage byte-identical to top-columns-2's, whose global
route it then repeated with the new script.

- Global route: the figures of the trial's third row, and the trunks took their columns.
- First detailed route: 499 violations. The first ECO round read the route with setup met and
  hold nearly met before repair (top-leafvt: -26.29 ps and -28.30 ps on 453 endpoints)::

    clk_sonet top branch: 139.6 ps behind the latest lane branch at the slow corner, 9.4 at the fast one
    clk_sonet top branch: 6 pads to SLVT, then 79.9 ps behind at the slow corner, -7.0 at the fast one
    worst slack max 8.60
    worst slack min -4.68
    [INFO RSZ-0046] Found 65 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.

  Its slew repair put 14 buffers on 10 nets, among them the loads of the three crossings that
  went round the west edge (417 ps of slew at the first route), and its route ended with no
  violation. The second and third rounds found nothing to mend and kept it (FLW-0055). The vt
  stage's rounds changed no cell, because the flow's hold was +11.26 ps and no top leaf lay
  70 ps before the latest register::

    [INFO FLW-0102] VT clock round 1: latest clk_core register 348.4 ps slow, 233.2 ps fast, 0 of 257 top leaves slowed

Sign-off passed in the lane with its record check. At the top every check but the record passed.
The record check failed on wire length alone, which fell by 14% with the cut below M6 gone::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    fail wire_length_um: 2.5285e+05, recorded as 2.9366e+05 (within 5.87e+03)
    SIGNOFF FAIL pmon_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``make targets`` meets 26 of its 27 figures. The top's own ``clk_core`` registers now lie within
350 ps (348.4 ps at the latest, in counter unit 1), and only lane 4's registers lie past it::

    clk_core insertion                 at most 350 ps  348.4 ps (fab, slow)            pass
    clk_core insertion, every register at most 350 ps  357.9 ps (fab, slow), missed
    clk_core spread, every register    at most 80 ps   46.4 ps (fab, slow)             pass
    flat hold WNS                      at least 0 ps   7.3 ps, TNS 0.0 ps (fab, fast)  pass

Lane 4's registers lie 9 to 18 ps behind the other lanes' (339.9 to 348.9 ps). Its gate branch is
the only one with a pad: the tree stage added ``clk_core_lane4_gate_pad1`` to bring the branch up
to its target, and routed, that pad's 23.6 ps leaves ``u_lane4/clk_lane`` 18.0 ps behind lane 3's
and 16.6 ps behind lane 5's at the slow corner (sign-off extraction). The pad is already LVT. On
the final database with the sign-off extraction, swapping it to SLVT took only 3.6 ps off
``u_lane4/clk_lane`` (run top-region-pad-trial, no wire changed), so the pad must come off, which
needs a new route of that net in an ECO round. From the tap's output to the gate's output lane 4's
branch takes 40.6 ps, against 18.7 ps on lane 3's and 19.1 ps on lane 5's, so without the pad
lane 4 would reach its gate about 22 ps earlier, and the top's own 348.4 ps would be the latest
register.

A trial then took the pad off on top-region's routed database and routed it again with the ECO
round's own script (run top-region-padoff-trial, 12 threads, scratch folder). Its route ended
with no violation, and the flow's extraction of the result gave::

    ECO round 9 after repair
    worst slack max -0.42
    worst slack min 10.46

(-0.18 and +11.26 ps before). With the lanes entered at their clock pins plus their views' mean
latency, on the flow's extraction of each database:

.. list-table:: ``clk_core`` at the slow corner, FAB, flow extraction
   :header-rows: 1

   * - Database
     - Lane 4
     - Latest other lane (lane 1)
     - Top's own registers
   * - top-region, final
     - 326.1 ps
     - 317.1 ps
     - 311.5 to 348.4 ps
   * - pad taken off
     - 303.4 ps
     - 317.1 ps
     - 311.9 to 348.6 ps

Flat, lane 1's latest register lies 31.8 ps after this figure (348.9 ps), so the latest register
would be lane 1's or the top's, at about 349 ps, within the limit by about 1 ps. These figures come
from the flow's extraction and the lanes' views, not from sign-off or flat timing, and the trial
did not run them. The change, an ECO step in the flow, and the sign-off, record and release runs
after it did not fit this session.

.. list-table:: top-leafvt and top-region, FAB at the slow corner unless noted
   :header-rows: 1

   * - Figure
     - top-leafvt
     - top-region
   * - ``clk_core``, latest of the top's own registers (flat)
     - 415.8 ps
     - 348.4 ps
   * - ``clk_core``, latest register of all (flat)
     - 415.8 ps
     - 357.9 ps (lane 4)
   * - ``clk_core``, spread over every register (flat)
     - 72.6 ps
     - 46.4 ps
   * - ``clk_sonet``, latest register (flat, SONET)
     - 453.1 ps
     - 424.6 ps
   * - Setup slack (sign-off)
     - +127.7 ps
     - +136.5 ps
   * - Hold slack (sign-off, fast corner)
     - +0.6 ps
     - +14.4 ps
   * - Flat setup and hold, worst
     - +104.9 ps, +0.6 ps
     - +100.5 ps, +7.3 ps
   * - Top port registers from the mean (flat)
     - 27.5 ps (``clk_core``)
     - 25.8 ps (``clk_core``, fast)
   * - Clock-pin slew
     - 40.0 ps
     - 29.9 ps
   * - Hold buffers at the top
     - 11,841
     - 11,691
   * - Cells placed at the top, wire length
     - 44,528, 292,519 um
     - 44,128, 252,849 um
   * - Lane: setup, hold, hold buffers (sign-off)
     - +37.9 ps, +5.1 ps, 637
     - +37.2 ps, +7.3 ps, 614

The routed top's cells by kind (``tests/targets/cell_growth.py`` on the final database):

.. list-table:: Cells of the routed top and lane, top-region and lane-norule
   :header-rows: 1

   * - Kind
     - Top cells
     - Top area (um2)
     - Lane cells
     - Lane area (um2)
   * - Synthesized
     - 28,236
     - 4,295.8
     - 17,289
     - 2,871.9
   * - Port buffers
     - 2,271
     - 165.7
     - 406
     - 29.8
   * - Clock tree
     - 615
     - 187.1
     - 122
     - 32.8
   * - Hold buffers
     - 11,691
     - 852.3
     - 614
     - 44.8
   * - Repair
     - 1,315
     - 119.2
     - 735
     - 64.6
   * - All but taps and fill
     - 44,128
     - 5,620.1
     - 19,166
     - 3,043.7

The checks on the final netlists pass: the scan flush of all 3 lane and 26 top chains, the
four-state runs, the switch test (shortest phase 500 ps), the switch test with routed delays
(steady low phase 484.5 ps at lane 1, slow corner, and no phase shorter than the steady one), the
reset glitch test and the lane input slew check (0 of 1,600 inputs over 320 ps). ``make views``
wrote the 22 hand-off files from this build, and ``make integration-clocks`` the clock tables of
the integration notes.

``signoff run --release`` of the lane from a second checkout of 0e80dc6, with an output folder of
its own, passed::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``signoff run`` refuses ``--record`` and ``--release`` together, so the top's figures were
recorded in one run and released in the next, from the same checkout. The record run passed::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pmon_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release run then passed against the new figures::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The picture shows M3 to M6 of the final GDS (``make picture-top PICTURE_UPPER=M6``).

.. image:: top_region.png
