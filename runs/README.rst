Runs
====

Every run that decided something is listed here, failed ones too. Setup and hold slack are at
placement with ideal clocks unless the stage says otherwise, at the slow corner for setup and
the fast corner for hold, in the worst mode (FAB unless noted). Area is standard-cell area
without taps. A record of each run sits beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane-stock-adders
     - lane
     - placement
     - -133.3
     - not kept
     - not kept
     - n/a
     - n/a
     - not kept
     - lane_place.rst
   * - lane-place-245
     - lane
     - placement
     - +41.2
     - 0
     - -2.2
     - n/a
     - n/a
     - 2,916 (50.1%)
     - lane_place.rst
   * - lane-place-12ch
     - lane
     - placement
     - +47.3
     - 0
     - -2.3
     - n/a
     - n/a
     - not kept
     - lane_place.rst
   * - lane-place-square
     - lane
     - placement
     - +54.3
     - 0
     - -2.3
     - n/a
     - n/a
     - 2,984 (51.3%)
     - lane_place.rst
   * - lane-tree-trials
     - lane
     - clock tree, placement parasitics
     - +51.7
     - 0
     - not repaired
     - n/a
     - n/a
     - not kept
     - lane_clock_tree.rst
   * - lane-route-1
     - lane
     - GDS, sign-off FAIL
     - +39.2
     - 0
     - +11.6
     - 0
     - 0
     - 3,240 (56.0%)
     - lane_first_route.rst
   * - lane-routed
     - lane
     - GDS, sign-off OPEN
     - +39.8
     - 0
     - +13.3
     - 0
     - 0
     - 3,240 (56.0%)
     - lane_routed.rst
   * - lane-signoff
     - lane
     - GDS, sign-off PASS
     - +45.0
     - 0
     - +15.4
     - 0
     - 0
     - 3,231 (55.9%)
     - lane_signoff.rst
   * - top-place-square
     - top
     - placement
     - +56.1
     - 0
     - -10.7
     - n/a
     - n/a
     - 4,508
     - top_place.rst
   * - top-tree
     - top
     - clock tree
     - -4.1
     - -4.1
     - +18.3
     - n/a
     - n/a
     - 5,706 (strip 55.2%)
     - top_route.rst
   * - top-route-first
     - top
     - GDS, sign-off OPEN with eight checks pending
     - -835.6
     - -20,840
     - -138.5
     - 1,278
     - 0 (router), drc pass
     - 5,706 (strip 55.2%)
     - top_route.rst
   * - top-spine-trial
     - top
     - global route
     - -567.7
     - not kept
     - -319.5
     - 1,222
     - n/a
     - not kept
     - top_spine.rst
   * - top-spine-gr
     - top
     - global route
     - -212.4 (scan paths only)
     - -2,576
     - -34.7
     - 2,286
     - n/a
     - not kept
     - top_spine.rst
   * - top-spine
     - top
     - GDS, sign-off OPEN with five checks pending
     - -20.0
     - -20.0
     - -34.9
     - 2,286
     - 2 (router), drc pass
     - 5,726
     - top_spine.rst
   * - lane-outline
     - lane
     - GDS, SIGNOFF PASS
     - +47.5 (routed)
     - 0
     - +14.3 (routed)
     - n/a
     - 0 (router), drc pass
     - 3,231 (52.0%)
     - lane_outline.rst
   * - lane-hold10
     - lane
     - global route (hold margin 10 ps, not adopted)
     - +43.1 (GR)
     - 0
     - +10.0 (GR)
     - n/a
     - n/a
     - not kept (586 hold buffers, 19,086 cells)
     - lane_hold_margin.rst
   * - top-outline
     - top
     - GDS, sign-off with slack, electrical, routing, lvs and ir open
     - met (sign-off)
     - 0
     - -9.8 (sign-off)
     - 3,043 (final global route)
     - 19 (router, M6 at the lanes' east edge)
     - 5,539 (strip 47.3% routed)
     - top_outline.rst
   * - lane-band
     - lane
     - GDS, SIGNOFF PASS (hold margin 10 ps, M6 edge bands)
     - +48.8 (routed)
     - 0
     - +7.2 (routed)
     - n/a
     - 0 (router), drc pass
     - 3,036 (48.9%)
     - lane_band.rst
   * - top-band-1
     - top
     - GDS, sign-off with hold (SONET lane inputs), slew and clock-pin slew open
     - +36.4 (sign-off)
     - 0
     - -25.5 (sign-off, 954 endpoints)
     - 2,356 (ECO's global route)
     - 0 (router), drc pass
     - 5,559
     - top_band.rst
   * - top-band-2
     - top
     - GDS, sign-off with slew and clock-pin slew open
     - +23.6 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 2,356 (ECO's global route)
     - 0 (router), drc pass
     - 5,559 (43,377 cells)
     - top_band.rst
   * - top-band-3
     - top
     - GDS, sign-off OPEN (slew on 6 pins, clock-pin slew on 22)
     - +62.6 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 2,356 (ECO's global route)
     - 0 (router), drc pass
     - 5,559 (43,377 cells)
     - top_band.rst
   * - top-split
     - top
     - GDS, sign-off FAIL (a pending row with nothing left to hold), slew on the 8 loads of one net open
     - +48.1 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 2,230 (ECO's global route)
     - 0 (router), drc pass
     - 5,586 (43,556 cells)
     - top_split.rst
   * - top-eco2
     - top
     - GDS, SIGNOFF PASS in every mode, recorded
     - +58.4 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 2,108 (second ECO round's global route)
     - 0 (router), drc pass
     - 5,590 (43,576 cells)
     - top_split.rst
   * - top-release
     - lane and top
     - ``make signoff`` in a clean clone, SIGNOFF PASS at both levels, databases equal to lane-band and top-eco2
     - +58.4 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 2,108 (second ECO round's global route)
     - 0 (router), drc pass
     - 5,590 (43,576 cells)
     - top_split.rst
   * - lane-ring
     - lane
     - GDS, SIGNOFF PASS in every mode, recorded
     - +30.5 (sign-off)
     - 0
     - +2.8 (sign-off)
     - not kept
     - 0 (router), drc pass
     - 3,041 (19,125 cells)
     - top_ring.rst
   * - top-ring-r2
     - lane and top
     - ``make signoff`` of 84e63bd in a clean clone, lane SIGNOFF PASS and equal to lane-ring, top SIGNOFF FAIL on one M6 router short after the second ECO round
     - +117.3 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 333 (first global route)
     - 1 (router), drc pass
     - not kept
     - top_ring.rst
   * - top-ring
     - top
     - GDS after a third ECO round, SIGNOFF PASS in every mode, recorded, ``--release`` run
     - +117.7 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 333 (first global route)
     - 0 (router), drc pass
     - 5,837 (46,809 cells)
     - top_ring.rst
   * - top-twins-trial
     - top
     - global route from top-ring's placement, seven variants of the clock tree (b to h)
     - -68.4 (flow, global route, adopted variant h)
     - not kept
     - -16.2 (flow, global route)
     - 252 (CUGR, h)
     - n/a
     - not kept
     - top_twins.rst
   * - lane-root-trial
     - lane
     - tree stage, one BUFx24 root in place of the first trunk level, not adopted
     - +42.95 (tree stage)
     - 0
     - +10.0 (tree stage)
     - n/a
     - n/a
     - not kept
     - top_twins.rst
   * - top-twins-r1
     - lane and top
     - ``make signoff`` of 5e387ef in a clean clone, lane equal to lane-ring, stopped in the top's first ECO round (2,553 hold buffers, 413,199 router violations in the first pass)
     - -48.2 (flow, before the first ECO round)
     - -951.9 (flow)
     - -14.8 (flow)
     - 42,100 (first ECO round's global route)
     - 111,686 after 3 passes, stopped
     - not kept
     - top_twins.rst
   * - top-twins
     - top
     - GDS after two ECO rounds (the third took the second over), SIGNOFF PASS in every mode after ``--record``, ``--release`` run at both levels
     - +78.5 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 359 (second ECO round's global route)
     - 0 (router), drc pass
     - 5,731 (45,332 cells)
     - top_twins.rst
   * - lane-flathold
     - lane
     - GDS in the release run, SIGNOFF PASS in every mode, ``--release`` run, recorded
     - +37.9 (sign-off)
     - 0
     - +5.1 (sign-off)
     - not kept
     - 0 (router), drc pass
     - 3,045 (19,189 cells)
     - top_flathold.rst
   * - top-flathold
     - top
     - GDS in one uninterrupted release run (the third ECO round took the second over), SIGNOFF PASS in every mode, ``--release`` run at both levels, recorded
     - +82.7 (sign-off)
     - 0
     - +5.7 (sign-off)
     - 197 (first global route)
     - 0 (router), drc pass
     - 5,684 (44,768 cells)
     - top_flathold.rst
   * - top-sonetflops-trial
     - top
     - tree stage on top-flathold's placement, three versions of the SONET flops' pass (with the rest, latest unpadded branch, latest gate branch with the trim estimate), the last adopted
     - -0.29 (tree stage, flow)
     - -0.29 (flow)
     - +15.98 (tree stage)
     - n/a
     - n/a
     - not kept
     - top_sonetflops.rst
   * - top-sonetflops
     - top
     - GDS in one uninterrupted release run (the third ECO round took the second over), SIGNOFF PASS in every mode after ``--record``, ``--release`` run at both levels
     - +153.7 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 236 (first global route)
     - 0 (router), drc pass
     - 5,660 (44,493 cells)
     - top_sonetflops.rst
   * - top-coreflops-trial
     - top
     - tree stage on top-sonetflops' placement, six versions of the core-side mux flops' balance (slow or fast corner, RVT or SLVT pads and flops, lead, rounding), the last adopted
     - -0.29 (tree stage, flow)
     - -0.29 (flow)
     - +15.98 (tree stage)
     - n/a
     - n/a
     - not kept
     - top_coreflops.rst
   * - top-coreflops
     - top
     - GDS in one uninterrupted run of b825c28 in a clean clone (the third ECO round took the second over), every sign-off check but the record passed at the top, then SIGNOFF PASS with ``--release`` after ``--record``; not a release (flat hold -2.8 ps)
     - +117.8 (sign-off)
     - 0
     - +3.6 (sign-off)
     - 202 (first global route)
     - 0 (router), drc pass
     - 5,652 (44,347 cells)
     - top_coreflops.rst
   * - top-leafvt-trial
     - top
     - the two leaf rounds of the vt stage on top-coreflops' eco-3 database, then its three hold and slew rounds, timed with top-coreflops' sign-off extraction
     - -7.99 (flow, unchanged)
     - -125.42 (flow, unchanged)
     - +3.61 (flow, unchanged)
     - n/a
     - n/a
     - not kept
     - top_leafvt.rst
   * - top-leafvt-1
     - top
     - ``make signoff`` of 4d72d7b in a clean clone, stopped in the first ECO round's route: CUGR took the ``clk_sonet`` trunk 422 um round the die's west edge, 377 ps of slew at the spine buffers, lane input hold at -70.6 ps on 1,367 endpoints
     - -27.96 (first route, flow)
     - -404.43 (flow)
     - -70.61 (first route, flow)
     - 201 (first global route)
     - 489 (first detailed route)
     - not kept
     - top_leafvt.rst
   * - top-leafvt
     - top
     - GDS at a5cdc9a from global routing onwards, in the build folder of top-leafvt-1 (the third ECO round took the second over), SIGNOFF PASS in every mode with the record check, ``--release`` run at both levels; release 1.4
     - +127.7 (sign-off)
     - 0
     - +0.6 (sign-off)
     - 201 (first global route)
     - 0 (router), drc pass
     - 5,666 (44,528 cells)
     - top_leafvt.rst
   * - top-columns-1
     - lane
     - ``make signoff`` of a29bf1d in a clean clone, stopped in the lane's detailed route: the trunk rules asked for 48 and 64 nm, which the kit's width table does not allow (design review, row U1)
     - not kept
     - not kept
     - not kept
     - 0 (lane global route)
     - not kept
     - not kept
     - top_region.rst
   * - lane-widetrunk-trial
     - lane
     - GDS and views at 4e22725 with the 13 trunk nets at 120 nm on M5 and 160 nm on M6, added by hand and not committed, 4 threads; ``clk_lane`` latency 125.7 ps slow against 134.4 ps at the default width
     - not kept
     - not kept
     - not kept
     - 0
     - 0 (router), drc pass (36 of 84 windows)
     - not kept
     - top_region.rst
   * - top-columns-2
     - top
     - ``make signoff`` of 4e22725 in a clean clone, stopped in the first ECO round: the top's ``clk_core`` tree 150 ps behind the tree stage at global route, its registers up to 520.9 ps routed
     - -175.56 (first route, flow)
     - -38,758.57 (flow)
     - -123.16 (first route, flow)
     - 211 (first global route)
     - 518 (seventh pass of the first detailed route)
     - not kept
     - top_region.rst
   * - top-region-trial
     - top
     - four global routes of top-columns-2's tree-stage database (cut below M6 over the whole die, clocks on M4 to M7, cut asked for over the lanes only, both), scratch folders, 3 threads each
     - -48.35 (global route, cut over the lanes asked for, which CUGR ignores)
     - not kept
     - -2.73 (global route)
     - 104
     - n/a
     - n/a
     - top_region.rst
   * - lane-norule
     - lane
     - GDS at 0e80dc6 in a clean clone (the same lane as top-columns-2's), SIGNOFF PASS in every mode with the record check, ``--release`` run
     - +37.2 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 (router), drc pass
     - 3,043.7 (19,166 cells)
     - top_region.rst
   * - top-region
     - top
     - GDS at 0e80dc6 from one uninterrupted ``make signoff`` in a clean clone with an empty build folder (the second and third ECO rounds took the first over), sign-off passed every check but the record (wire length 14% below the recorded figure), then ``--record`` and ``--release`` (SIGNOFF PASS, 30 checks) from a second checkout; release 1.5
     - +136.5 (sign-off)
     - 0
     - +14.4 (sign-off)
     - 104 (first global route)
     - 0 (router), drc pass
     - 5,620.1 (44,128 cells)
     - top_region.rst
   * - top-region-pad-trial
     - top
     - lane 4's gate pad swapped from LVT to SLVT on top-region's final database, timed with its sign-off extraction: ``u_lane4/clk_lane`` 3.6 ps earlier
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not kept
     - top_region.rst
   * - top-region-padoff-trial
     - top
     - lane 4's gate pad taken off on top-region's routed database and routed again by the ECO round's script, 12 threads: ``u_lane4/clk_lane`` 22.7 ps earlier on the flow's extraction
     - -0.42 (flow)
     - -1.07 (flow)
     - +10.46 (flow)
     - n/a
     - 0 (router)
     - not kept
     - top_region.rst
   * - top-gatepad-1
     - both
     - ``make signoff`` of 771397e in a clean clone, stopped in the lane's detailed route, and an incremental run of the same commit on a copy of release 1.5's build, stopped in the first ECO round's repair: the gate pad step ran before the round took its pin sets (design review, row Y1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not kept
     - top_gatepad.rst
   * - top-gatepad-preview
     - top
     - incremental run of d418d9d on a copy of release 1.5's build from the global route on (the global route script had changed at 6819ab4), 12 threads, sign-off SIGNOFF PASS (30 checks) and every own check; databases byte-identical to top-gatepad's
     - +136.1 (sign-off)
     - 0
     - +14.3 (sign-off)
     - 104 (first global route)
     - 0 (router), drc pass
     - 5,620.0 (44,127 cells)
     - top_gatepad.rst
   * - lane-gatepad
     - lane
     - GDS at d418d9d in a clean clone (byte-identical to lane-norule), SIGNOFF PASS in every mode with the record check, ``--release`` run
     - +37.2 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 (router), drc pass
     - 3,043.7 (19,166 cells)
     - top_gatepad.rst
   * - top-gatepad
     - top
     - GDS at d418d9d from one uninterrupted ``make signoff`` in a clean clone with an empty build folder, SIGNOFF PASS (30 checks, the record check included) and all 27 own targets, then ``--release`` from a second checkout; release 1.6
     - +136.1 (sign-off)
     - 0
     - +14.3 (sign-off)
     - 104 (first global route)
     - 0 (router), drc pass
     - 5,620.0 (44,127 cells)
     - top_gatepad.rst
   * - top-crossings-trial
     - top
     - straight guides for the lane crossings without M7 written on top-gatepad's tree-stage database, global route and first detailed route, 12 threads, scratch folder: the three west-edge crossings' load slew 173 to 235 ps against 306 to 417 ps
     - +2.25 (first route, flow)
     - not kept
     - -5.71 (first route, flow)
     - 104 (global route)
     - 499 (seventh pass of the first detailed route)
     - not kept
     - top_crossings.rst
   * - top-crossings
     - top
     - GDS at f01c005's flow, run from the global route on in a copy of top-gatepad's build (12 threads), SIGNOFF PASS (30 checks) and all 27 own targets; not a clean ``make signoff``, no ``--release``
     - +136.2 (sign-off)
     - 0
     - +14.2 (sign-off)
     - 104 (first global route)
     - 0 (router), drc pass
     - 44,120 cells
     - top_crossings.rst
   * - top-clearance-grt
     - top
     - global route only, on top-gatepad's tree-stage database in a scratch folder (12 threads), with the crossing script of ba6913d (``route.guide`` byte-identical to top-crossings') and of 38335a1 and 3e7c5e3 (the three columns one GCell clear of the top's ``clk_core`` root nets)
     - not kept
     - not kept
     - not kept
     - 104
     - n/a
     - not kept
     - top_clearance.rst
   * - lane-clearance
     - lane
     - GDS at 3e7c5e3 in a clean clone (database byte-identical to lane-gatepad), SIGNOFF PASS in every mode with the record check, ``--release`` run
     - +37.2 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 (router), drc pass
     - 3,043.7 (19,166 cells)
     - top_clearance.rst
   * - top-clearance
     - top
     - GDS at 3e7c5e3 from one uninterrupted ``make signoff`` in a clean clone with an empty build folder, SIGNOFF PASS (30 checks, the record check included) and all 27 own targets as the checks then read them (three missed under the checks of 00b2a80, see top-recheck), then ``--release`` from a second checkout; release 1.7
     - +136.7 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 104 (first global route)
     - 0 (router), drc pass
     - 5,617.7 (44,118 cells)
     - top_clearance.rst
   * - lane-recheck
     - lane
     - GDS at 00b2a80 from one uninterrupted ``make signoff`` in a clean clone with an empty build folder, database byte-identical to lane-clearance's rebuild at 9d0e147, SIGNOFF PASS with the record check
     - +37.2 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 (router), drc pass
     - 3,043.7 (19,166 cells)
     - top_recheck.rst
   * - top-recheck
     - top
     - GDS at 00b2a80 from the same ``make signoff``, database byte-identical to top-clearance's rebuild at 9d0e147, SIGNOFF PASS with the record check; ``make signoff`` exits 1 on the three listed misses only (``make targets``, 3 of 29 figures, and ``make check-switch-timing-500``)
     - +136.7 (sign-off)
     - 0
     - +14.1 (sign-off)
     - 104 (first global route)
     - 0 (router), drc pass
     - 5,617.7 (44,118 cells)
     - top_recheck.rst
