Top on the clock spine
======================

These runs took the top from the first routed top to a second routed database. Each idea was
judged at the tree stage or at global route, on 4 threads, and the final run was routed on 8.
The runs before the last used the placed database of the first routed top, with the lane's
earlier views, or the current lane (pins spread) where noted.

Clock trunks
------------

The first routed top hung all eight taps of a clock on one trunk net from the pin to lane 7,
which reached lane 7 186 ps after lane 0 once routed. The trunk now drops 27 um west of the
pins, clear of the lane crossings, to two spine buffers in the channel above lane 4, at double
width and spacing. On the earlier placement the ``clk_core`` lane pins then lay within 15 ps of
each other before padding (229.8 to 244.8 ps, mean register latency with the lane's tree), and
within 43 ps after padding on CUGR's routes.

The trunk driver first sat 27 um west of the pin, and the port net took 52 ps. Under the pin it
takes less, and the taps are now BUFx6f.

Crossings round the die edge
----------------------------

With the trunk fixed, the global route still missed setup by 567.7 ps. Two causes showed in the
paths and the routes.

- The placer drew an OR gate of lane 6's clock mux into the top strip, 160 um from its flops,
  towards the select register, so the path between the enables missed its 1 ns bound. The six
  glue gates of each mux are now fixed beside it, and the gated-clock checks gained about 265 ps.
- Nets between the top strip and a lower lane ran round the die's edge on M3 and M4. One record
  net took 300 um of M4 and 102 um of M5, and ``rec_ready`` to lane 6 380 um for a 107 um drop.
  We first spread the lane's north pins over about 90 um (lane sign-off record), which did not
  change this. The layer adjustment did: with 0.75 below M6 the same net runs 107 um on M7.

.. list-table:: Global route of one tree stage (current lane), CUGR
   :header-rows: 1

   * - Adjustment below M6
     - Overflow
     - Setup WNS (ps)
     - Hold WNS (ps)
     - ``rec_ready`` to lane 6
   * - 0.1
     - 1,573
     - -379.5
     - -352.5
     - 380 um, no M7
   * - 0.5
     - 1,266
     - -232.5
     - -84.8
     - 392 um, no M7
   * - 0.5, resistance-aware
     - 1,266
     - -232.5
     - -84.8
     - the same
   * - 0.75
     - 2,286
     - -212.4 (scan paths only)
     - -34.7
     - 118 um, 107 um of M7

Slack is the flow SDC's, on estimates from the routes, at the slow corner for setup and the fast
one for hold. The flow SDC times scan paths at 1 ns, where sign-off holds ``scan_en`` in FAB and
SONET and gives shift 10 ns. A FastRoute run with 0.1 below M6 was stopped before it ended.

Tree stage
----------

With the lane's edge rows empty, the mux flops balanced to their gate and the glue gates beside
the mux, hold repair at the tree stage added 415 buffers, against 14,569 on the first tree. The
tree stage ended at -6.1 ps of setup and -0.6 ps of hold on placement estimates.

.. code-block:: text

   [INFO FLW-0051] 165 blockages keep cells out of the 15 lane edge rows
   [INFO FLW-0049] released 64 clock mux cells and 48 glue gates
   [INFO FLW-0072] clk_core: 363.4 ps target, 54 pads added
   [INFO RSZ-0032] Inserted 415 hold buffers.

Repair on the routes
--------------------

Repairs after global routing did not work here, so none is made.

- Pads added in odb to rebalance the clocks left the estimator stale, and the next repair
  stopped with EST-0104.
- Setup repair stopped on a net whose CUGR tree misses a pin (RSZ-0074).
- A slew repair alone, followed by an incremental reroute of the changed nets, left ``clk_core``
  paths 270 ps short, where CUGR's own routes failed only scan paths.
- An ECO on the first routed database (extraction, slew, setup and hold repair with 977 hold
  buffers, 2,049 nets to route again) spent over 20 minutes in FastRoute's incremental step and
  was stopped. The flow has no ECO stage yet.

Routed top (top-spine)
----------------------

The final run routed the tree stage above with CUGR at 0.75 below M6 and no repair after it, on
8 threads. The detailed router started from 17,629 violations and ended its 64 iterations with
2 M6 shorts at lane 7's east edge, in 62 minutes. Sign-off then ran every check in every mode. Its IR drop was 1.72% on the worst rail, under the
2% limit, now that the lane edge rows hold no cells.

.. code-block:: text

   OPEN  slack        66 of 75 items passed, 264 s
         fail setup/fab/SS: -0.01998 ns, u_counter_unit0.snapshot[15]$_SDFFCE_PP0P_/QN to
              u_station.chain_out_data[15]$_DFF_P_/D; 1 of 15853 endpoints miss
         fail hold/fab/FF: -0.034934 ns, u_counter_unit7.launch_address_class[4]$_DFF_P_/QN to
              u_counter_unit7.u_sram_class.u_macro/raddr_in[4]; 161 of 15790 endpoints miss
   OPEN  clocks       21 of 24 items passed, 981 s
         fail slew/fab/TT: 97.288 ps (at most 60), 162 of 6344 pins over
   PASS  drc          3 of 3 items passed, 2160 s
   FAIL  routing      5 of 7 items passed, 929 s
         fail rules/Short/M6: 2 ... inst:u_lane7 and net3607 at 271.635 9.296 um, inst:u_lane7 and
              net3626 at 271.635 16.144 um

The first whole run failed on these two shorts and on the rows for ``ir``, ``levels`` and the
old shorts, which had nothing left under them. With the pending list corrected a second whole
run gave:

.. code-block:: text

   SIGNOFF OPEN pmon_top (not signed off): 25 passed; open: routing, slack, clocks, electrical,
   record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-route-first
     - top-spine
   * - Setup WNS, slow (ps)
     - -835.6
     - -20.0 (one endpoint, every mode)
   * - Hold WNS, fast (ps)
     - -138.5
     - -34.9 (161 endpoints in FAB, 866 in SONET)
   * - Clock-pin slew, typical (ps)
     - 265.3 (987 pins over 60)
     - 97.3 (162 pins over 60)
   * - Mean insertion of the top's registers, slow (ps)
     - 345.6
     - 376.2
   * - Port registers from the mean (ps)
     - not kept
     - 21.5
   * - Slew misses, slow
     - 308 pins
     - 70 pins, one output over 46 fF
   * - Shorts
     - 8 (VSS to the lane view)
     - 2 (M6 at lane 7's east edge)
   * - IR drop, worst rail
     - 19.6% (VSS)
     - 1.72%
   * - Hold buffers at the tree stage
     - 14,569
     - 415
   * - Cells, cell area (lanes and SRAMs apart)
     - 46,628, 5,706 um2
     - 45,829, 5,726 um2

The own checks ran on this database: the scan flush of all 26 chains at the top and 3 in the
lane, the four-state runs and the switch test (shortest lane clock phase 500 ps) pass.

.. image:: top_spine.png

What failed or was not checked
------------------------------

- Slack, clocks, electrical, two shorts and the record stand in the pending list. The setup miss
  sits behind a 59 fF net that slew repair on the routes would buffer. The hold misses are the
  SRAM inputs of counter unit 7, whose clocks routing moved later, and lane 0's data inputs in
  SONET mode.
- A rerun of the tree stage with 50 ps of hold margin in hand stopped at the buffer cap after
  15,772 hold buffers on the SRAM inputs (RSZ-0060), so the committed tree stage keeps 20 ps.
- A further rerun of the tree stage with leaf clusters of 16 sinks in 30 um, slew and capacitance
  repair with 20% in hand, and the mux flops kept out of the balancing target (which fell from
  363.4 to 354.4 ps) added 14,624 hold buffers at 20 ps of margin, against 415. The cause was not
  traced before the end of the session, and the run was stopped in detailed routing. Its changes
  are not in the flow.
- The mean insertion of the top's registers (376.2 ps) is over the 350 ps limit on ``clk_core``
  (review row F1).
- No ECO stage exists yet.
