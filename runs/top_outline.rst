Top on the freeze outline
=========================

These runs rebuilt the top around lane-outline on the outline fixed at RTL freeze, with the
flow of commits 882390d to f5cbbcb. Each tree-stage idea was judged on the placement of
top-spine first, on 3 or 4 threads, and the run itself used 8.

Floorplan
---------

The floorplan script derives everything from the lane's outline::

    [INFO FLW-0046] die 282.528 x 282.420 um, lanes 277.344 x 22.950 um at a pitch of 25.920 um, top strip 72.900 um
    [INFO FLW-0047] top strip: cells 3969.595 um2, SRAMs 4562.432 um2, utilization 41.4% before scan swap, 46.9% as planned at first synthesis

The die takes 79,790 um2 against the limit of 79,900 um2. The channels shrink to 11 rows
(2.97 um), since the lane pitch stays 96 rows.

SRAM clocks and the hold buffers
--------------------------------

The trial of top-spine with smaller leaf clusters (16 sinks within 30 um) had added 14,624 hold
buffers. On top-spine's placement the same tree with the committed 24/40 clusters left 1,620 of
the 1,712 SRAM inputs under 0 ps of hold after the tree stage (-52.9 ps worst), the 16/30 clusters
1,628 (-81.1 ps worst). The cause was the SRAMs' clock pins, hung as sinks on the leaf nearest to
them. Their two pins and the wire took a leaf to about 70 fF, the SRAM was clocked 40 to 80 ps
after the registers that write it, and the register files ask for 50 ps of hold. The same leaves
gave top-spine its worst clock-pin slew (97.3 ps on ``u_counter_unit3.sum_class[63]``, whose leaf
also drove an SRAM).

Each SRAM now has its own BUFx24 in SLVT in the channel that its pins face, fed two levels above
the nearest leaf. On top-spine's placement that took the SRAM inputs under 0 ps of hold from
1,620 to 377 and the worst from -52.9 to -29.7 ps. The clusters stay at 24 sinks within 40 um.

In this run the tree stage added 10,659 hold buffers for 8,737 endpoints within its 20 ps margin.
The flow SDC now bounds the lane ports' hold against ``clk_sonet`` too, so SONET hold at the lane
ports is repaired with the rest.

Global routing
--------------

An adjustment of 0.75 on M2 to M5 over the lanes and channels only, with none over the top strip,
was tried on top-spine's tree stage. CUGR printed ``GRT-0113 Underflow in reduce`` for every
region and returned routes with -483 ps of setup and slews near 1.1 ns, against -246 ps for the
whole-die adjustment on the same database, so region adjustments were dropped. This run kept
0.75 below M6 over the whole die: 2,063 overflowing GCell edges, setup -138.8 ps and hold -3.7 ps
on CUGR's estimate.

The first detailed route stops after 6 passes (26 minutes, 508 violations left), since only its
extraction is used.

ECO
---

Repair on CUGR's routes fails (RSZ-0074, EST-0104) and the detailed router does not keep the
wires of a routed database: on top-spine it rerouted every net over them and reached 443,555
violations in its first pass. The ECO therefore repairs a routed database on its own extraction,
drops every signal wire and routes the design again. The resizer estimates the nets that it
changes from placement, and every other net keeps its extracted parasitics, so the estimate runs
first and the SPEF is read over it.

Round 1 of this run was made with the ECO of commit 882390d, which repaired the globally routed
database on the first route's extraction and routed it in the same session. The committed flow
runs both rounds on routed databases, so a clean rebuild's first round differs from this one.

- The first attempt stopped with signal 11 in ``enqueueRefPinInputDelays`` on the first timing
  report, because the flow SDC was sourced again over the stored constraints.
- The first route's extraction showed SONET hold at the lane outputs 22.9 ps short at the slow
  corner (``lane1_out_data[84]``): balanced at the fast corner, the top's ``clk_sonet`` registers
  sat 188.6 ps behind the lanes at the slow one (review row G1). The ECO now swaps pads of the
  top branch to SLVT. Nine swaps left 88.0 ps at the slow corner and -12.6 ps at the fast one.
- Swapping after the estimate stopped the resizer (EST-0104), so the swaps come first.
- The repair then added 16 slew buffers and 170 hold buffers, and the router ended clean after
  29 minutes.

Sign-off of that database (stopped after its fast checks)::

    OPEN  electrical   4 of 19 items passed
        fail slew/fab/SS: 108 pins over; worst _37115_/A2 0.6047 ns (at most 0.32)
    OPEN  slack        64 of 75 items passed
        fail setup/fab/SS: -0.036031 ns, u_lane5/rec_chan[2] to u_counter_unit5.launch_address_bin[5]$_DFF_P_/D
        fail hold/fab/FF: -0.040892 ns, u_station.lane_sonet_reset[3]$_SDFFE_PP0P_/QN to u_station.hold_cycles[34]$_SDFFE_PP0P_/SI; 80 of 15790 endpoints miss
    FAIL  lvs          6 of 7 items passed
        fail gds/wires: 17 wires, vias or pins of the database are missing from the GDS
    FAIL  routing      5 of 17 items passed
    FAIL  ir           1 of 2 items passed
        fail drop/VSS: 2.0396 % (at most 2), 14.3 mV at u_counter_unit1.u_sram_octets.u_macro

- The routing check counted 12,256 M2 shapes under minimum area and 22,425 rule markers in all.
  The router's patches were gone: net ``_11417_`` had 2 patch rectangles after the first route
  and none in this database. The ECO had written its database after its last extraction, which
  orders every wire again. It now writes the database first.
- The hold misses follow from the new routes. The ``clk_ring`` leaf net that clocks
  ``hold_cycles[34]`` grew from 181 to 215 um, and its leaf took 87.4 ps at the fast corner.
  Round 2 repairs with 15 ps of hold margin and 10% of slew and capacitance margin.
- The VSS drop sits on the eight octet SRAMs (9 to 14 mV). Their 1.0 mW enters through the
  macro grid's M5 straps every 2.16 um and the top's M6 pairs every 5.184 um. The grid is drawn
  at the floorplan stage, so no ECO round can change it.

Round 2 first stopped on EST-0104 (fillers removed after the estimate) and then three times on
GRT-0076: CUGR left a repaired net without guides, in the repair's own session and in a fresh
one, with the old guides, tracks and parasitics of every net removed. Without the repair the
same database routed. The cells of the earlier route keep their pin access points in the
database and the repair's new cells have none. With ``pin_access`` run first, CUGR routed the
repaired database. The round also bars the flow's dont-use cells again, since a repair without
the bar had chosen HB4xp67 delay cells, removes fillers first and routes in a session of its own.

Round 2 then ran to the detailed route, and did not converge. Its repair (27 slew buffers and 178
hold buffers with 15 ps of margin) left hold met at +15.0 ps on the extraction of round 1, but
legalizing the new cells around the locked ones moved 5,897 um of cells in all (HPWL +4%,
against +0% in round 1). CUGR then reported 8,476 overflowing GCell edges against 3,043 for the
unrepaired database, and the router stood at 6,671 violations after 7 passes (27,574 after the
first), mostly shorts on M6. We stopped it, and the flow keeps one round.

The final database is round 1's netlist and placement, routed again by ``eco_route.tcl`` without
a repair, so that the router's patches are kept. A clean build runs the committed ECO, whose one
round repairs the first route's database with 15 ps of hold margin and 10% of slew margin, so its
figures will differ from these.

That route ran 64 passes in 38 minutes on 14 threads and ended with 19 M6 shorts, every one at
the lanes' east edge (x from 279.48 to 279.94 um, lanes 1 to 4), between a top net and the
lane's obstruction, as on top-spine at lane 7. The cause, the lane view's M6 obstruction up to
its edge against the top's M6 wires that end at the east pins, is not fixed in this pass. On its
own extraction the route gave (flow SDC, both corners)::

    worst slack max -96.33
    worst slack min -9.82
    tns max -155.34
    _47124_/A                             320.00  517.26 -197.26 (VIOLATED)

Sign-off of the final database (``signoff run signoff/pmon_top.toml --record``)::

    OPEN  slack        72 of 75 items passed
        fail hold/fab/FF: -0.009822 ns (at least 0), u_counter_unit6.written_class[30]$_DFF_P_/QN to u_counter_unit6.written_class[24]$_DFF_P_/SI; 66 of 15790 endpoints miss
    OPEN  electrical   10 of 19 items passed
        fail slew/fab/SS: 146 pins over; worst _47124_/A 0.5173 ns (at most 0.32)
    FAIL  lvs          6 of 7 items passed
        fail shorts: 1 shorts: VDD to VSS to net2817 to net2920
    FAIL  routing      4 of 6 items passed
        fail rules/Short/M6: 19 ...
    FAIL  clocks       24 of 25 items passed
        fail pending/*: nothing fails under the pending row pmon_top:clocks: remove the row
    FAIL  ir           1 of 2 items passed
        fail drop/VSS: 2.0396 % (at most 2), 14.3 mV at u_counter_unit1.u_sram_octets.u_macro

The clock-pin slew now passes (the row in the pending list was stale and is gone): the SRAMs are
off the leaves. The M6 shorts at the lanes' east edge reach the lanes' supply straps, so the
extracted layout merges VDD and VSS; this is the first item for the next pass.

.. list-table:: Before and after (sign-off, slow corner for setup and slew, fast corner for hold)
   :header-rows: 1

   * - Figure
     - top-spine
     - top-outline
   * - Die
     - 274.32 x 274.32 um
     - 282.528 x 282.42 um
   * - Setup
     - -20.0 ps, 1 endpoint
     - met in every mode
   * - Hold
     - -34.9 ps, 161 endpoints (FAB), 866 (SONET)
     - -9.8 ps, 66 endpoints in every mode
   * - Clock-pin slew (typical corner)
     - 97.3 ps, 162 pins over 60 ps
     - within 60 ps
   * - Slew over 0.32 ns (slow corner)
     - 70 pins, 0.87 ns worst
     - 146 pins, 0.52 ns worst
   * - Router shorts
     - 2 (M6, lane 7 east edge)
     - 19 (M6, lanes 1 to 4 east edge), 5 of them to the supply
   * - VSS drop
     - 1.72%
     - 2.04%

.. list-table:: Cells of the routed top by kind (``cell_growth.py``)
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
   * - kept from synthesis
     - 28,236
     - 4,295.9
   * - hold buffers
     - 10,829
     - 794.4
   * - port buffers
     - 2,273
     - 166.0
   * - repair
     - 1,275
     - 113.4
   * - clock tree, pads and SRAM clock buffers
     - 485
     - 169.6
   * - all but taps and fill
     - 43,098
     - 5,539.3
   * - taps and end caps
     - 7,282
     - 212.3

The lane of lane-outline has 17,289 cells kept from synthesis, 3,261 hold buffers, 682 repair
cells, 406 port buffers and 123 clock cells (21,761 in all, 3,231.3 um2). Over lane 0 the final
global route carries 480 nets across on M7, 275 of them within 20 um of the centre, against
625 M7 tracks there (44%).

.. image:: top_outline.png
