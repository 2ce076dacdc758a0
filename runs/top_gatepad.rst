Lane 4's gate pad taken off in the first ECO round
=================================================

On top-region, the run of release 1.5, the latest ``clk_core`` register lay at 357.9 ps against
350 ps, in lane 4 (``u_lane4/u_analysis.u_crc_terms.open_residue[20]``). Lane 4's gate branch
was the only one with a pad. The tree stage had added ``clk_core_lane4_gate_pad1`` because on its
wire estimates that branch lay 15.2 ps before the latest gate (326.1 against 341.3 ps). Routed,
the pad took 23.6 ps, and lane 4's clock pin came out 16.6 to 18.0 ps behind its neighbours'. A
trial that took the pad off on the routed database (top-region-padoff-trial) moved the pin 22.7 ps
earlier. The gate pads only narrow the spread, which had 33.6 ps to spare, so the flow now takes
them off where routing shows that they have made a lane late.

The change
----------

The first ECO round measures each lane's gate branch on the first route's extraction at the slow
corner, as the tree stage's balance does (clock pin plus the lane view's mean register latency).
A padded branch that lies behind the latest unpadded gate branch gives up its pads, the one
nearest the tap first, until its estimate is no longer behind. The pad's input net then drives
the gate directly, and the round routes it again with every other net it changes.

A fresh review of commit 771397e, the first form (design review, rows Y1 to Y7), found that the
step ran before the round took its nets' pin sets. The tap net kept its guides, which cover the
gate's gcell on M6 only, and its extraction from before the edit. We stopped both starts of that
commit (run top-gatepad-1: a clean ``make signoff`` in the lane's route, and an incremental run in
the first ECO round's repair). Commit d418d9d takes the pin sets first and reads the kept extraction after a removal.

Runs
----

``make signoff`` of d418d9d ran in a clean clone with an empty build folder, at the pinned thread
counts, from 19:28 (runs lane-gatepad and top-gatepad). Beside it an incremental run on a copy of
release 1.5's build repeated the ECO stage onwards (top-gatepad-preview). The two runs wrote
byte-identical routed databases, DEF and netlists, and the lane and the top's stages up to the
first route are byte-identical to lane-norule's and top-region's.

The first ECO round::

    clk_core lane4 gate branch: 324.6 ps against 316.1 ps at the latest unpadded gate, 1 of 1 pads taken off, about 302.8 ps after
    [INFO FLW-0112] ECO round 1: 1 clk_core gate pads taken off
    extraction read for 48266 nets, 1 nets estimated
    worst slack max 8.60
    worst slack min -4.68
    [INFO RSZ-0046] Found 65 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.

The kept extraction still holds other nets' coupling to the removed pad's output net, which gives
144 ``STA-1650`` warnings in the round (row Y7). The round's route ended with no violation, the
second and third rounds kept it (FLW-0055), and the vt stage changed no cell::

    [INFO FLW-0102] VT clock round 1: latest clk_core register 345.9 ps slow, 232.2 ps fast, 0 of 257 top leaves slowed

Sign-off passed at both levels, the top's record check included (the record of top-region)::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make targets`` meets all 27 figures::

    clk_core insertion                 at most 350 ps  345.9 ps (fab, slow)
    clk_core insertion, every register at most 350 ps  346.6 ps (fab, slow)
    clk_core spread, every register    at most 80 ps   39.8 ps (fab, slow)
    flat hold WNS                      at least 0 ps   7.3 ps, TNS 0.0 ps (fab, fast)

Lane 4's latest register now lies at 334.9 ps, 23.0 ps earlier, and the latest register of all is
lane 1's (``u_lane1/u_analysis.u_crc_terms.open_residue[20]``, 346.6 ps). The top's own registers
lie at 308.7 to 345.9 ps, 2.8 and 2.5 ps earlier than on top-region (311.5 to 348.4 ps),
because the ECO's route differs. The margin to 350 ps is 3.4 ps.

.. list-table:: top-region and top-gatepad, FAB at the slow corner unless noted
   :header-rows: 1

   * - Figure
     - top-region
     - top-gatepad
   * - ``clk_core``, latest register of all (flat)
     - 357.9 ps (lane 4)
     - 346.6 ps (lane 1)
   * - ``clk_core``, latest register in lane 4 (flat)
     - 357.9 ps
     - 334.9 ps
   * - ``clk_core``, the top's own registers (flat)
     - 311.5 to 348.4 ps
     - 308.7 to 345.9 ps
   * - ``clk_core`` spread over every register (flat)
     - 46.4 ps
     - 39.8 ps
   * - ``clk_sonet``, latest register (flat, SONET)
     - 424.6 ps
     - 423.7 ps
   * - Top's port registers from the mean (flat, ``clk_core``, fast)
     - 25.8 ps
     - 24.2 ps
   * - Setup and hold slack (sign-off)
     - +136.5 ps, +14.4 ps
     - +136.1 ps, +14.3 ps
   * - Flat setup and hold, worst
     - +100.5 ps, +7.3 ps
     - +100.5 ps, +7.3 ps
   * - Cells, wire length
     - 44,128, 252,849 um
     - 44,127, 252,842 um
   * - Switch test with routed delays, steady low phase (slow)
     - 484.5 ps
     - 484.3 ps (lane 1)

Every own check on the final netlists passed (the scan flush of all 26 top and 3 lane chains, the
four-state runs, the switch test with a shortest phase of 500 ps, the switch test with routed
delays, the reset glitch test, and 0 of 1,600 lane inputs over 320 ps of slew), and ``make
signoff`` ended without an error, for the first time. ``signoff run --release`` from a second
checkout of d418d9d, each level with an output folder of its own, then passed::

    SIGNOFF PASS pmon_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS pmon_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make views`` wrote the 22 hand-off files from the same build, and the integration notes' clock
tables, drop figures and views-against-flat table now come from top-gatepad and lane-gatepad.

What was not done
-----------------

- The step decides on the gate branches alone and on the lane views' mean latency (rows Y2 and
  Y4). That it moved the latest register is shown only by the flat targets above.
- It leaves lane 4 the earliest lane (row Y3), and lane 4's earliest register (306.8 ps) is now the
  earliest of all, 1.9 ps before the top's own. The spread over every register still fell, from
  46.4 to 39.8 ps, because the latest register moved by more.
- The three lane crossings of row X2 still run round the die's west edge, and the switch test's
  steady phase stays under 500 ps.

The picture shows M3 to M6 of the final GDS (``make picture-top PICTURE_UPPER=M6``).

.. image:: top_gatepad.png
