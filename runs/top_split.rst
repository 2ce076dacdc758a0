Top with split clock leaves
===========================

These runs took top-band-3's placement (the tree stage onwards ran again) with three changes to
the flow. top-split ran in the project's build folder on 12 threads from the tree stage, with the
flow of commit 6cd3c22. top-eco2 added a second ECO round to it (flow of commit ce1001b), and
top-release ran ``make signoff`` in a clean clone of that flow.

- The tree stage splits every leaf of the top's own trees whose registers lie on both sides of a
  lane (review rows G16 and H2).
- The ECO reads the first route's extraction again after each design repair pass for every net
  whose pins are unchanged, estimates the others, and from the second pass buffers on a wire
  model with 4.6 times the platform's signal capacitance (review row I1).
- The place and route thread counts are pinned per level (lane 8, top 12).

Leaf split
----------

On top-band-3 the leaf ``clkbuf_leaf_6_clk_ring_top_net`` drove 15 ``u_station`` flops in the
channel below lane 0 and 9 in the top strip above it, and 22 clock pins saw 71.6 ps of slew at the
typical corner against 60 ps. The tree stage now moves the registers on the far side of a lane to
a new buffer of the leaf's kind, fed from the leaf driver's input::

    clk_ring: leaf clknet_leaf_6_clk_ring_top_net keeps its registers on side 7 of the lanes, clkbuf_leaf_6_clk_ring_top_net_side8 drives 9 on side 8
    clk_ring: leaf clknet_leaf_0_clk_ring_top_net keeps its registers on side 7 of the lanes, clkbuf_leaf_0_clk_ring_top_net_side8 drives 9 on side 8
    [INFO FLW-0095] split 8 leaves whose registers lay on both sides of a lane
    [INFO RSZ-0032] Inserted 10636 hold buffers.

All eight are ``clk_ring`` leaves. The tree stage of top-band-3 added 10,553 hold buffers. The new
buffers hang on their leaf's parent net, which now runs across several lanes (review row I2). On
placement estimates that widened the spread of the top's ``clk_ring`` registers from 39.6 to
56.5 ps at the slow corner, which the 10 ns ring clock can carry.

ECO extraction
--------------

On top-band-3 net ``_00812_`` (an SDFHx1 output with 38 um of wire, 5.3 fF to ground and 23.6 fF
of coupling) had 412 ps of slew on the first route's extraction. The resizer swapped its driver to
SLVT, estimated the net from placement at 127 ps, and left it, and the net reached sign-off at
357 ps. Over the first route's two-pin nets of 10 um or more the extracted capacitance was 1.18
times the estimate at the median, 2.62 times at the 90th percentile and 4.64 times at the 99th.
A first version of the change read a filtered SPEF after each pass, which left the changed nets
with no wire at all (review row I1). The committed version estimates those nets one by one after
the read::

    extraction read for 47108 nets, 60 nets estimated
    [INFO FLW-0091] ECO round 1, design repair pass 1: 47 cells added or changed; extraction read again for 47108 nets; 39 slew and 0 capacitance violations left
    [INFO RSZ-0038] Inserted 192 buffers in 59 nets.
    [INFO FLW-0091] ECO round 1, design repair pass 2: 192 cells added or changed; extraction read again for 47052 nets; 0 slew and 0 capacitance violations left
    [INFO RSZ-0032] Inserted 420 hold buffers.
    [INFO FLW-0080] ECO round 1: 660 new or resized cells

The first route ended with 473 violations after its 6 passes, as the flow intends, and the ECO's
route converged to 0 violations in 21 minutes.

Sign-off of top-split
---------------------

``signoff run signoff/pmon_top.toml -j 12``::

    SIGNOFF FAIL pmon_top (not signed off): 27 passed; failed: clocks; open: electrical, record
    fail pending/*: nothing fails under the pending row pmon_top:clocks: remove the row
    fail slew/fab/SS: 8 pins over; worst _39783_/A 0.555 ns (at most 0.32), _36689_/A 0.5547 ns (at most 0.32)

The clock-pin slew now passes (50.9 ps), so its pending row was removed. The slew misses of
top-band-3 are gone. The 8 pins over the limit now are the loads of one net, ``net2575``, which
the port buffer ``input2576`` drives from the ``test_mode`` pin. On the first route it had 203 ps
of slew at ``_39783_/A``. The ECO's setup repair swapped one of its loads (``_36689_``) from RVT
to SLVT in place, and ``held_nets.tcl`` counts every resized cell as touched, so the net lost the
first route's guides and took the ECO's new global route. That route, and the detailed route in
it, took the net from 44.6 um to 226.3 um of M6. It runs 88 um east along y = 214.5 um, climbs to
the die's north edge on M7 at x = 247.5 um and comes back west along it, where the first route had
climbed on M7 at x = 137 um, in the lanes' pin column. Its slew went to 633 ps, and the
threshold-voltage stage's swap of ``input2576`` to SLVT took it to 555 ps. We first read the net
as held, and added a second ECO round that repairs only slew and capacitance on the first round's
route (top-eco2). The fresh review of that change found the swap (review row J1). Holding nets
whose cells were only swapped in place would treat the cause, and is not done in this pass. A
trial of the first round made that way, outside the flow, held 46,401 nets in place of 46,399,
and its route left no slew miss in the flow's view (worst setup -18.2 ps under the flow's
constraints, against -233.1 ps in top-split's first round, and hold +11.4 ps).

.. list-table:: top-band-3 and top-split at sign-off
   :header-rows: 1

   * - Figure
     - top-band-3
     - top-split
   * - Setup WNS (FAB, SONET at SS)
     - +62.6 ps
     - +48.1 ps
   * - Hold WNS (FF, every mode)
     - +11.6 ps
     - +11.5 ps
   * - Slew over 0.32 ns
     - 6 pins, 0.357 ns
     - 8 pins of one net, 0.555 ns
   * - Clock-pin slew (TT)
     - 71.6 ps on 22 pins
     - 50.9 ps, within limit
   * - IR drop
     - 1.75%
     - 1.76%
   * - Cells placed (lanes and SRAMs apart)
     - 43,377
     - 43,556

Second ECO round (top-eco2)
---------------------------

The second round repairs slew and capacitance on the first round's routed extraction, with the
same extraction reads, and runs no timing repair. Every net that it
does not change keeps its guides, and the design is routed again. In the project's build folder
it ran on top-split's first round (the stamps of the two ECO stages were written by hand for the
new script, whose first round does the same as 6cd3c22's)::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO FLW-0091] ECO round 2, design repair pass 1: 6 cells added or changed; extraction read again for 47775 nets; 8 slew and 0 capacitance violations left
    [INFO RSZ-0038] Inserted 15 buffers in 5 nets.
    [INFO FLW-0091] ECO round 2, design repair pass 2: 15 cells added or changed; extraction read again for 47770 nets; 0 slew and 0 capacitance violations left
    [INFO FLW-0080] ECO round 2: 21 new or resized cells
    [INFO FLW-0083] ECO round 2: 47769 nets keep their guides
    [INFO DRT-0199]   Number of violations = 0.

The route converged after 17 passes in 21 minutes. The threshold-voltage rounds then found no hold
path under 3 ps and no top cell over the slew limit in the flow's view. The 7 drivers over 310 ps
that they count are ``u_lane0`` to ``u_lane6``, whose ring outputs reach the next lane's ring
inputs at up to 3,022 ps (review rows J3 and J5, below). The round's buffers on the test_mode net
left -25.3 ps on the path from ``test_mode`` to ``u_station.chain_out_data[30]`` under the flow's
constraints, which sign-off does not time because every mode holds ``test_mode`` constant (row
J4). Sign-off, with the pending list empty
(``signoff run signoff/pmon_top.toml -j 12 --record``)::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=29457 die_area_um2=79792 core_area_um2=79105 cell_area_um2=5589.7 wire_length_um=3.4586e+05 power_mw=233.77 period_ns=1 setup_slack_ns=0.058361 hold_slack_ns=0.011914 ...
    SIGNOFF PASS pmon_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: top-band-3, top-split and top-eco2 at sign-off
   :header-rows: 1

   * - Figure
     - top-band-3
     - top-split
     - top-eco2
   * - Verdict
     - OPEN
     - FAIL (pending row)
     - PASS
   * - Setup WNS (FAB, SONET at SS)
     - +62.6 ps
     - +48.1 ps
     - +58.4 ps
   * - Hold WNS (FF, every mode)
     - +11.6 ps
     - +11.5 ps
     - +11.9 ps
   * - Slew over 0.32 ns
     - 6 pins
     - 8 pins
     - none
   * - Clock-pin slew (TT)
     - 71.6 ps
     - 50.9 ps
     - 50.1 ps
   * - Port registers from the mean (FAB, SS)
     - 24.7 ps
     - not read
     - 23.1 ps
   * - IR drop (worst rail)
     - 1.75%
     - 1.76%
     - 1.77%
   * - Cells placed (lanes and SRAMs apart)
     - 43,377
     - 43,556
     - 43,576

Cells of the routed top-eco2 by kind (``cell_growth.py``): 28,236 synthesized (4,296.0 um2),
2,273 port buffers (166.0), 504 clock tree (175.1), 11,056 hold buffers (806.0) and 1,507 repair
(146.6). Against top-band-3 the tree has the 8 split buffers and the repair 211 more cells, from
the ECO's extraction reads and its second round.

.. image:: top_release.png

The picture shows M3 to M6 of the final GDS of top-eco2 (``make picture-top PICTURE_UPPER=M6``),
without the M7 crossing bundle.

Clean rebuild (top-release)
---------------------------

``make signoff`` ran in a clean clone of the repository, with its build folder empty, on the
pinned thread counts (lane 8, top 12). The clone was made at f0607aa and took ce1001b before its
first ECO stage began, so every stage ran with the flow of ce1001b. Its make was stopped once,
after the first ECO stage, and started again to read the make file with the second round, and it
went on from its content stamps. The records of 4870e40 (the top's row in ``runs/signoff.csv``
and the empty pending list) were taken in before its sign-off runs.

Its databases equal the ones built in the project's folder byte for byte: the lane's
``6_final.odb`` equals lane-band's, and the top's ``4_cts.odb``, ``5_2_route.odb``,
``5_4_eco_1.odb`` and ``6_final.odb`` equal top-split's and top-eco2's. The GDS files differ only
in their time stamps. Every sign-off figure is the same as top-eco2's but the simulator's run
time::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the same databases in the project's folder gave the same two lines.

Lane ring inputs
----------------

The fresh review of the second round traced the threshold-voltage stage's 7 remaining slew drivers
to the lanes. Each lane's ring outputs drive the next lane's ring inputs across that lane, on M7 in
the lanes' pin column, and the router takes some of these nets about 1 mm round (``ring_addr[83]``
has 181 fF). The lane's written Liberty gives its pins no ``max_transition`` or
``max_capacitance``, so neither the flow's repair nor sign-off sees a limit there. A new own
check, ``make check-lane-slew``, times the lane inputs of the routed top with sign-off's parasitics
at the slow corner against the 320 ps of the lane's own input cells. On top-eco2 it fails::

    LANE_SLEW over u_lane5/ring_in_addr[3] 3022.5 ps
    LANE_SLEW over u_lane7/ring_in_data[31] 2651.0 ps
    LANE_SLEW 96 of 1600 lane inputs over 320.0 ps

With a limit of 4,000 ps the same check passes, so it is not stuck on its failure. The fix needs
the lane's views to carry its pin limits and the ring nets to avoid the pin column's M7 bundle,
which rebuilds the top from synthesis (review row J5). It is open.
