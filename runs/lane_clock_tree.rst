Lane clock tree trials
======================

The lane tree has to reach 3,128 ``clk_lane`` registers within 150 ps at the slow corner. The
strip is 269 um wide and 22 um tall, and the clock pin sits at the middle of its north edge,
so every branch runs up to 135 um sideways. We tried the stock tree builder and a tree of our
own on the placed database of the square-die run. Every trial estimated clock wires as M5
(``set_wire_rc -clock -layer M5``) with placement parasitics, and took about a minute on two
threads. The figures are each register's arrival midway between early and late, at the slow
corner.

Stock builder
-------------

``clock_tree_synthesis`` with sink clustering gave four or five buffer levels and a mean of
170 to 190 ps, whatever buffers, cluster sizes and balancing we gave it. Its H-tree stops once
a branch holds 15 clusters or fewer, so the last branch buffer drove up to 22 leaf buffers
spread over 55 um, and that net alone took 46 ps of wire:

.. code-block:: text

   22   70.0   50.6   39.3  126.4 ^ clkbuf_3_7_0_clk_lane/Y (BUFx24_ASAP7_75t_L)
              145.5   46.5  172.8 ^ clkbuf_leaf_71_clk_lane/A (BUFx24_ASAP7_75t_L)
   [INFO CTS-0102]  Path depth 4 - 5
   [INFO CTS-0207]  Dummy loads inserted 162

The dummy loads then slow the short branches down to the long ones.

Own tree
--------

The tree in ``flow/pmon_lane/cts.tcl`` takes the registers of four horizontal bands in runs of
32 along x and puts a leaf buffer at the centre of each run. Eight branch buffers on the
strip's middle row each drive a run of leaves, two trunk buffers drive four branches each, and
the root sits under the pin. The stock builder is then told to skip the three clocks.

.. list-table:: clk_lane arrival at the slow corner, placement parasitics
   :header-rows: 1

   * - Trial
     - Buffers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - stock, BUFx12 LVT
     - 212, 162 dummy loads
     - 176.9
     - 190.0
     - 197.8
   * - stock, BUFx24 LVT, clusters of 50
     - 74, 11 dummy loads
     - 152.0
     - 170.2
     - 188.4
   * - stock, BUFx12 and BUFx24 LVT, no dummy loads
     - 116
     - 148.6
     - 173.4
     - 201.6
   * - own, BUFx24 and BUFx12 LVT
     - 109
     - 166.8
     - 174.6
     - 189.1
   * - own, CKINVDCx20 and INVx8
     - 109
     - 173.1
     - 184.2
     - 199.6
   * - own, BUFx16f and BUFx12f SLVT
     - 109
     - 133.4
     - 140.4
     - 153.0

The inverter tree lost because a CKINVDCx20 input (11.5 fF) loads the long trunk wires, which
then took 35 ps on the root net alone. The SLVT buffers take about 23 ps a stage at the slow
corner against 27 to 30 ps for LVT, which brings four stages under 150 ps. We kept the SLVT
tree, and built ``clk_core`` (a root and two leaves) and ``clk_ring`` (a root and eight leaves)
the same way.

Note that ``estimate_parasitics -placement`` leaves clock nets without wires while the clocks
are ideal. The first reports after the tree showed 138 ps for a path that measured 228 ps once
the clocks were propagated before the estimate, so the stage propagates them first.

Not checked here: routed parasitics, hold, and the other clocks' figures. The chosen tree is
followed through routing in the routed lane record.
