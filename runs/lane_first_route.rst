First routed lane
=================

The first run of ``make final-lane`` took the lane from synthesis to GDS in 17.7 minutes on 8
threads, with the hand-built tree of the clock tree trials. Global routing had no overflow and
detailed routing ended with no violation. Sign-off then failed on checks that read the layout
back:

.. code-block:: text

   fail SS: 121 of 22028 loaded nets have no or partial parasitics (unrouted or open?):
        clk_lane_leaf_68, clk_lane_leaf_28, clk_lane_leaf_38, clk_lane_leaf_41, ...
   ERROR: Cannot add cell `\clk_core_leaf_0' because a signal with the same name was
        already created at .../layout/final.v:5469.7-5469.22!

Every net of the three trees carried the name of the buffer that drives it. OpenROAD accepts
that, but a Verilog module has one name space for nets and instances, so Yosys rejected the
written netlist, which stopped equivalence, structure, crossings, power and drop analysis. The
SPEF name map listed each name twice, and the timer left those 121 nets without parasitics.
The clock figures were therefore far too good (86.6 ps of insertion and 1.2 ps of skew).

The tree builder now names each net after its driver with ``_net`` appended. Nothing else
changed, and the next run (routed lane record) placed and routed the same cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Nets renamed
   * - parasitics
     - 0 of 3 corners
     - 3 of 3
   * - equiv, structure, crossings, power, ir
     - could not run
     - pass
   * - clk_lane insertion, slow corner
     - 86.6 ps (tree nets unannotated)
     - 139.8 ps
   * - Setup WNS, FAB, slow corner
     - +39.2 ps
     - +39.8 ps
   * - Hold WNS, fast corner
     - +11.6 ps
     - +13.3 ps

The slack of the first run is not a true figure, since the tree nets had no wires in it.
