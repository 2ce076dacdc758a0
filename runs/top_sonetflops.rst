SONET mux flops padded to the lanes, trim estimate
===================================================

On top-flathold the top's port registers on ``clk_sonet`` sat 181.0 ps from the top's mean
arrival in flat timing at the slow corner, against 128 ps. The top has 19 ``clk_sonet``
registers of its own, and 16 of them are the SONET side's clock mux flops. The tree stage
balanced every mux flop to the clock at its gate (review row F2), so these were clocked at 205 to
238 ps while the lanes' registers came at about 446 ps.

Commit a5cf723 pads the SONET flops to the lanes' registers at the slow corner, in a pass of their
own after ``clk_sonet``'s fast-corner balance of the top and gate branches. The core side stays at
its gate, where half a ``clk_core`` period leaves no room. A fresh review of the change (rows P1
to P5) found that the pass took the latest unpadded branch as its target, which left out lanes 4
and 5, and that its logged target could not be reproduced. Commit 682ceab takes the latest gate
branch, padded or not. The second finding had a cause in the trim step, which commit cad7411
fixes (row P3): a swapped pad master drops the estimated wires of the pad's nets, and the top
branch's first pad sits on the port net, so every branch then read 26 to 33 ps early::

    loaded: top 496.7/224.6, lane0_gate 335.5/216.5, lane0_flops 320.8/168.1, lane5_gate 352.1/220.5
    top pad14 R: top 463.8/210.6, lane0_gate 308.9/204.4, lane0_flops 295.3/155.5, lane5_gate 325.5/208.4

The tree stage's trials on top-flathold's placement (slow late and fast early latency, placement
estimate):

.. list-table:: SONET flops at the tree stage
   :header-rows: 1

   * - Trial
     - Flops' target
     - SONET flops, slow
     - Lanes' registers, slow
     - ``clk_core`` spread, slow
   * - flops with the rest, at the fast corner
     - none
     - 448 to 481 ps
     - 327 to 352 ps
     - 34.6 ps
   * - own pass, latest unpadded branch (a5cf723)
     - 309.7 ps
     - 298 to 317 ps
     - 327 to 352 ps
     - 34.6 ps
   * - own pass, latest gate branch, trim estimate (cad7411)
     - 347.8 ps (lane 4)
     - 334.6 to 350.6 ps
     - 326.6 to 347.4 ps
     - 26.9 ps

Release run
-----------

Two earlier starts of ``make signoff``, of a5cf723 and 682ceab, were stopped during the lane's
route when the review and the trials found the faults above.

``make signoff`` of cad7411 ran in a clean clone with an empty build folder, uninterrupted, at the
pinned thread counts (lane 8, top 12), from 21:44 to 00:47. The lane's final database and views
came out byte-identical to lane-flathold's, so the lane keeps that name.

- Tree stage. 11,703 hold buffers (11,887 on top-flathold), 47 pads on the SONET flops, which
  end at 334.6 to 350.6 ps at the slow corner and 171.0 to 179.6 ps at the fast one::

    clk_sonet  target 347.8 ps (max), set by lane4_gate
    [INFO FLW-0072] clk_sonet flops: 347.8 ps target (max), 47 pads added

- First global route: 236 of wire overflow (197 on top-flathold), -96.6 ps of flow setup
  (-72.0) and -53.5 ps of flow hold (-17.2), 374,446 um of wire. A separate OpenSTA session on
  that database, with the global route's parasitics, found the lane outputs in SONET at the slow
  corner at -38.6 ps and the ring inputs to ``u_station`` at -23.9 ps. The outputs' reference is
  a ``u_sonet_watch`` register about 150 ps behind the lanes there until the ECO swaps that
  branch's pads (row G1). We did not read the path behind the flow's -53.5 ps.
- The first detailed route left 496 violations, which the first ECO round's route cleared. That
  round moved the top's ``clk_sonet`` branch from 151.6 to 86.6 ps behind the lanes at the slow
  corner with 7 SLVT pads and inserted 23 hold buffers (302 on top-flathold). The second mended
  slew with 22 cells and routed with no violation, and the third took it over::

    [INFO FLW-0055] ECO round 3: no slew or capacitance violation and no routing violation left, so the route of round 2 stands

- The flow's own worst setup after the first ECO round is -44.9 ps (TNS -1045 ps), on the scan
  enable pins of ``u_station``, which the flow times from the core clock edge into ``clk_ring``
  under the 1 ns crossing bound. The mode constraints hold ``scan_en`` static, so sign-off does
  not time these paths. No later round repairs setup (review row J4).

Sign-off passed every check at the lane and every check but the record at the top. The record
check compares with release 1.2's figures, and the top's setup slack moved beyond 2% of the
period because it improved::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.15367, recorded as 0.082666 (within 0.02)
    SIGNOFF FAIL pmon_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``signoff run --record`` on the same databases, from second checkouts of cad7411, wrote this
run's figures to ``runs/signoff.csv``. The lane's rows did not change. With those figures
committed (ae25542, records only), a plain ``signoff run`` of the top and ``signoff run
--release`` at both levels, on the same databases, passed::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` and ``make integration-clocks`` then ran on the same build.

.. list-table:: top-flathold and top-sonetflops, FAB at the slow corner unless noted
   :header-rows: 1

   * - Figure
     - top-flathold
     - top-sonetflops
   * - Top port registers on ``clk_sonet`` from the mean (flat)
     - 181.0 ps (slow), 124.1 ps (fast)
     - 25.8 ps (slow), 44.3 ps (fast)
   * - The top's own ``clk_sonet`` registers, mean (flat, slow and fast)
     - 265.4 ps, 173.2 ps
     - 368.8 ps, 214.6 ps
   * - SONET mux flops (flat, slow)
     - 205.4 to 237.9 ps
     - 351.1 to 362.4 ps
   * - Setup slack (sign-off)
     - +82.7 ps
     - +153.7 ps
   * - Hold slack (sign-off, fast corner)
     - +5.7 ps
     - +6.6 ps
   * - Flat setup and hold, worst (``make targets``)
     - +77.7 ps, +5.1 ps
     - +104.9 ps, +1.5 ps (ring inputs to ``u_station``, fast)
   * - ``clk_core``, latest register of all (flat)
     - 406.7 ps (lane 3)
     - 406.9 ps (counter unit 7)
   * - ``clk_core``, spread over every register (flat)
     - 235.8 ps
     - 246.2 ps
   * - Core mux flops (flat, falling edge)
     - 170.9 to 186.0 ps
     - 160.6 to 176.8 ps
   * - Spread over every register but the core mux flops
     - 65.6 ps
     - 72.5 ps
   * - Clock-pin slew (typical corner)
     - 38.0 ps
     - 33.0 ps
   * - Hold buffers at the top
     - 12,215
     - 11,939
   * - Cells placed at the top, wire length
     - 44,768, 292,083 um
     - 44,493, 293,184 um

``make targets`` misses 4 of its 27 figures, the ``clk_core`` figures of row F1. The port register
figure now passes at both levels (top 29.3 ps against 40 ps, on ``clk_core``).

The routed top's cells by kind (``tests/targets/cell_growth.py`` on the final database):

.. list-table:: Cells of the routed top, top-sonetflops
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - Synthesized
     - 28,236
     - 4,296.0
   * - Port buffers
     - 2,272
     - 166.0
   * - Clock tree
     - 543
     - 182.8
   * - Hold buffers
     - 11,939
     - 870.4
   * - Repair
     - 1,503
     - 144.9
   * - All but taps and fill
     - 44,493
     - 5,660.0

The picture shows M3 to M6 of the final GDS (``make picture-top PICTURE_UPPER=M6``).

.. image:: top_sonetflops.png
