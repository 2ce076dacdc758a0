Top on lane-band
================

These runs rebuilt the top around lane-band (hold margin 10 ps, M6 edge bands) with a denser SRAM
grid, the committed one-round ECO and a new threshold-voltage stage, from a clean top work folder
stage by stage. top-band-1 used the flow of commit d1cfcd8, top-band-2 that of commit 3a083de and
top-band-3 that of commit e0ee50e, which differ only in what the ECO keeps of the first route.
The stages up to the first detailed route ran on 9 threads, the ECO and its route on 10
(top-band-1) and 12 (top-band-2 and top-band-3). All three share the tree stage and the first
route, and top-band-3 ran in a work folder of its own (``BUILD=build/b3``).

SRAM grid
---------

On top-outline VSS dropped 14.3 mV (2.04%) at the lowest rail of the octet SRAM of counter unit
1. The SRAMs draw 164 of the top's 234 mW; the octet SRAMs draw 6.5 mW each on 102 um2, the most
for their area. Before changing the grid we repeated the drop analysis outside sign-off on
top-outline's routed database with only the SRAMs' power, each variant's grid drawn again by
pdngen (the sign-off's layer resistances, the M7 straps as sources). Its baseline equalled the
sign-off's figure.

.. list-table:: Drop with only the SRAMs' power, top-outline's routed database
   :header-rows: 1

   * - Grid
     - VSS
     - VDD
   * - top-outline: M5 pairs over the SRAMs every 2.16 um
     - 2.04%
     - 1.94%
   * - M5 pairs every 1.056 um (22 M5 tracks)
     - 1.65%
     - 1.64%
   * - the same, M7 pitch halved to 5.376 um
     - 0.91%
     - not run

The pitch of 1.056 um was taken. Halving the M7 pitch would have taken M7 tracks from the lanes'
crossing nets. Sign-off of top-band-2 reads 1.64% on VDD and 1.75% on VSS.

First detailed route
--------------------

Shared by all three runs: the tree stage added its hold buffers with the 20 ps margin, CUGR ended with
2,007 overflowing GCell edges, and the first detailed route stopped after 6 passes with 476
violations, as the flow intends.

ECO
---

All three runs::

    clk_sonet top branch: 140.5 ps behind the latest lane branch at the slow corner, 22.8 at the fast one
    clk_sonet top branch: 6 pads to SLVT, then 84.3 ps behind at the slow corner, 7.4 at the fast one
    [INFO RSZ-0046] Found 356 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 523 hold buffers.
    [INFO FLW-0080] ECO round 1: 572 new or resized cells

The first clean run of the committed ECO stopped at once in ``eco_route.tcl``::

    [ERROR DRT-0511] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The pin access step had not run in that form before (top-outline's final route was made without
it). It now takes its layers from ``set_routing_layers``.

top-band-1
----------

The ECO's route converged (0 violations after 21 passes, 20 minutes on 10 threads). Sign-off::

    SIGNOFF FAIL pmon_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, clocks; open: slack, electrical, record
    fail hold/sonet/FF: -0.02546 ns (at least 0), lane7_in_data[24] to u_lane7/in_data[24]; 954 of 15790 endpoints miss

Routing, LVS, DRC and the IR drop failed only because their pending rows for the M6 shorts and
the VSS drop no longer had anything to hold: the router found no short at the lanes' edges, and
the drop was 1.64% on VDD and 1.81% on VSS.

The hold misses were new. At the ECO's input the path to ``u_lane7/in_data[24]`` had 41.0 ps of
SONET hold at the fast corner; on the final route it had -25.5 ps. The final route had taken
``clk_sonet``'s trunk from the pin to the spines on a detour to the west (157 um of wire on the
first route, 283 um on the ECO's, from x = 140 um out to x = 49.5 um), and the spine stage read
101.6 ps at the fast corner in place of 49.6 ps. Every lane's ``clk_sonet`` pin moved about 50 ps
later against the top's own registers, from which the lane ports' SONET budgets count. The ECO
had repaired hold against the first route's clocks, so nothing covered it. The three
threshold-voltage rounds found 1,068 paths under 3 ps in the flow's view, slowed 1,066 cells
(mostly lane input buffers, L to R) and left 1,036 paths with no cell that might be slowed.

The lane-band views also raise the hold that the top must supply at the lane inputs: the lane's
hold constraint at ``in_data`` is 33.4 to 48.1 ps at the fast corner, against 24.9 to 42.5 ps for
lane-outline, because the lane now repairs its input paths with 10 ps in hand, not 20.

top-band-2
----------

The clock nets now keep the first route's global-route guides through the ECO (``held_nets.tcl``).
A clock net is held unless the first route's report names it in a violation or the ECO added or
resized a cell on it. The ECO drops every wire and every other net's guides, CUGR routes the
design again, and the held nets get their old guides back before the detailed route. A first
version that kept the clock nets' wires as special nets stopped pin access::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin

Log lines of the second version::

    [INFO FLW-0083] ECO round 1: 503 clock nets keep their guides
    [INFO FLW-0088] restored 46673 guides of 503 clock nets
    [INFO DRT-0199]   Number of violations = 0.

The route converged after 21 passes in 20 minutes on 12 threads. In the flow's view the final
route left +5.98 ps of hold (with the flow SDC's 10 ps of hold uncertainty) and no path under the
threshold-voltage stage's 3 ps target. The stage quickened 70 slew drivers in its first round
and 9 in its second, and left 23 drivers over 310 ps that were already SLVT or whose paths' hold
forbade a faster twin.

Sign-off (``signoff run signoff/pmon_top.toml -j 13``)::

    SIGNOFF FAIL pmon_top (not signed off): 22 passed; failed: routing, ir, drc, lvs, slack, clocks; open: electrical, record
    fail slew/fab/SS: 41 pins over; worst place6630/A 0.5154 ns (at most 0.32), output3678/Y 0.483 ns (at most 0.32)
    fail slew/fab/TT: 90.358 ps (at most 60), u_station.ring_out_addr[4]$_DFF_P_/CLK; 24 of 6344 pins over
    figures: ... cell_area_um2=5558.8 wire_length_um=3.553e+05 power_mw=233.82 period_ns=1 setup_slack_ns=0.023634 hold_slack_ns=0.005984

Slack, routing, LVS, IR and DRC failed only because their pending rows had nothing left to hold.
What stays open is in the pending list: slew over 0.32 ns on 41 pins at the slow corner, and
clock-pin slew of 90.4 ps at the typical corner on 24 ``u_station`` flops. Their leaf buffer
``clkbuf_leaf_6_clk_ring_top_net`` drives 15 flops in the channel below lane 0 (y from 181.2 to
182.5 um) and 9 in the top strip above it (y from 211.4 to 214.7 um), so its net crosses the
23 um lane. The tree stage's clusters (24 sinks within 40 um) do not see the lane between them.
Neither is a threshold-voltage swap.

The fresh review of this change (review rows H1 to H5) traced the slew misses to the same cause
as top-band-1's hold misses. Net ``_04614_`` (``u_station.ring_out_addr[0]`` to
``scan_out_buffer25``) is 84.1 um on the first route, which the ECO repairs against, and 199.2 um
after the ECO's route, with 453 ps of slew at its load.

top-band-3
----------

Every net that the ECO does not change now keeps the first route's guides, not only the clock
nets::

    [INFO FLW-0083] ECO round 1: 46259 nets keep their guides
    [INFO FLW-0088] restored 683272 guides of 46259 nets
    [INFO DRT-0199]   Number of violations = 0.

The route converged after 21 passes. ``_04614_`` is 84.6 um long on the final route and
``clk_sonet``'s trunk 158.6 um (159.0 um on the first route). The threshold-voltage stage
quickened 30 and then 4 drivers and left 11 over 310 ps in the flow's view. Its setup bound for
slowing a cell is now 110 ps (review row H3); no hold path needed a swap.

Sign-off (``signoff run signoff/pmon_top.toml -D build=build/b3 -j 12``)::

    SIGNOFF OPEN pmon_top (not signed off): 27 passed; open: clocks, electrical, record
    fail slew/fab/SS: 6 pins over; worst _36916_/A 0.3565 ns (at most 0.32), u_counter_unit1.snapshot[33]$_SDFFCE_PP0P_/SI 0.3461 ns (at most 0.32)
    fail slew/fab/TT: 71.593 ps (at most 60), u_station.ring_out_addr[4]$_DFF_P_/CLK; 22 of 6344 pins over
    figures: ... cell_area_um2=5558.8 wire_length_um=3.4643e+05 power_mw=233.78 period_ns=1 setup_slack_ns=0.062635 hold_slack_ns=0.011636

Every check but the three open ones passes, DRC included. Six pins at the slow corner still miss
the slew limit, by 36.5 ps at worst, and the straddling ``clk_ring`` leaf still gives 22 flops
71.6 ps of clock-pin slew at the typical corner. Both stay in the pending list. The leaf needs a
run from the tree stage (review rows G16 and H2), the slew misses a repair after the final route.

.. list-table:: Before and after (sign-off; setup at the slow corner, hold at the fast corner)
   :header-rows: 1

   * - Figure
     - top-outline
     - top-band-1
     - top-band-2
     - top-band-3
   * - Setup (FAB, SONET, shift)
     - +27.7 ps (worst)
     - +36.4 ps (worst)
     - +23.6, +23.6, +222.3 ps
     - +62.6, +62.6, +212.8 ps
   * - Hold (every mode)
     - -9.8 ps on 66 endpoints
     - -25.5 ps on 954 (SONET)
     - +6.0 ps
     - +11.6 ps
   * - Slew over 0.32 ns, slow corner
     - 146 pins, 0.517 ns worst
     - 37 pins, 0.512 ns worst
     - 41 pins, 0.515 ns worst
     - 6 pins, 0.357 ns worst
   * - Clock-pin slew (limit 60 ps)
     - 51.0 ps
     - 89.5 ps on 9 pins (typical)
     - 90.4 ps on 24 pins (typical)
     - 71.6 ps on 22 pins (typical)
   * - Router shorts at the lanes' edges
     - 19 on M6, 5 to the supply
     - 0
     - 0
     - 0
   * - LVS, DRC
     - VDD and VSS merged; 12 M6 bends
     - pass
     - pass
     - pass
   * - IR drop VDD, VSS (top, limit 2%)
     - 1.94%, 2.04%
     - 1.64%, 1.81%
     - 1.64%, 1.75%
     - 1.64%, 1.75%
   * - Cells routed, hold buffers (taps and fill apart)
     - 43,098, 10,829
     - 43,377, 11,076
     - 43,377, 11,076
     - 43,377, 11,076

Cells of the routed top-band-3 by kind (``cell_growth.py``, the same as top-band-2): 28,236 synthesized (4,296.0 um2),
2,273 port buffers (166.0), 496 clock tree (171.6), 11,076 hold buffers (807.4) and 1,296 repair
(117.7). The threshold-voltage swaps change no count.

.. image:: top_band.png

The picture shows M3 to M6 of the final GDS of top-band-3 (``make picture-top PICTURE_UPPER=M6``), without the M7 crossing bundle.
