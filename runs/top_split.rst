Top with split clock leaves
===========================

These runs took top-band-3's placement (the tree stage onwards ran again) with three changes to
the flow. top-split ran in the project's build folder on 12 threads from the tree stage, with the
flow of commit 6cd3c22. top-release ran ``make signoff`` in a clean clone and is recorded below.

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
of slew at ``_39783_/A``. The ECO did not change it, and its route held the first route's guides,
yet the detailed router took it from 44.6 um to 226.3 um of M6: it runs 88 um east along
y = 214.5 um, climbs to the die's north edge on M7 at x = 247.5 um and comes back west along it,
where the first route had climbed on M7 at x = 137 um, in the lanes' pin column. Its slew went to
633 ps, and the threshold-voltage stage's swap of ``input2576`` to SLVT took it to 555 ps.
No margin on the first route covers a change of that size, so a second ECO round was added, which
repairs only slew and capacitance on the first round's route (top-release).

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
