Floorplan
=========

The die holds one top strip along the north edge and the eight lane strips stacked below it,
lane 0 nearest the top. Every lane is the same hardened ``pmon_lane`` in R0, so its pins line up
from lane to lane. Words enter every lane on the west edge and leave on the east edge. The
clocks, the ring and the records leave each lane on its north edge, next to the channel that
holds the lane's clock mux.

The sizes below come from the first synthesis of each level and are not moved when the RTL
grows, because the top's floorplan depends on the lane's outline.

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Size
     - Utilization
   * - Lane strip (die)
     - 245.000 x 23.760 um
     - 52% of its core at first synthesis
   * - Top strip
     - 245 x 68.58 um (254 rows)
     - 54% at first synthesis, SRAMs included
   * - Channel between strips (8)
     - 2.70 um (10 rows)
     -
   * - West and east edge columns
     - 2.50 um each
     -
   * - Die
     - 250.00 x 280.26 um
     -

Lane strip
----------

The lane is a full-width strip, so its height follows from its area. We size it from the cell
area of the first synthesis, with every functional flop at the area of its scan twin, because
the scan swap runs after the floorplan.

.. list-table:: Lane size at first synthesis
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 18,636
   * - Cell area
     - 2,680.2 um2
   * - Flops
     - 3,271, of which 36 synchronizer stages stay plain
   * - Scan swap (3,235 x 0.0729 um2, DFFHQNx1 to SDFHx1)
     - +235.8 um2
   * - Area to place
     - 2,916.1 um2
   * - Core for 52%
     - 5,607.8 um2, 22.90 um over a 244.89 um core width
   * - Rows
     - 86 (84.8 rounded up to an even number)
   * - Core
     - 244.890 x 23.220 um, 51.3% at first synthesis
   * - Die
     - 245.000 x 23.760 um

The core sits one site (0.054 um) inside the die at the west and east edges and one row
(0.27 um) inside at the north and south edges. With the core on the die edge, pdngen drops the
rail vias that would stick out of the die and turns the rail ends into M1 and M2 supply pins.
The floorplanner snaps the core to whole sites and rows, so one row is the smallest margin at
the north and south edges. An even row count puts VSS on both outer rails.

The lane is placed at a density of 0.62. The floorplan check allows a placed utilization of up
to 60% of the core, which leaves room for the clock tree and the hold buffers.

Pins
~~~~

Data pins are on M4 at the west and east edges, bit ``i`` of ``out_data`` at the height of bit
``i`` of ``in_data``. The other pins are on M5 on the north edge within 15 um of the centre,
clear of the M5 straps. The order and places are in the lane pin order note.

Power grid
~~~~~~~~~~

- M1 rails with M2 followpins on every row, 18 nm wide.
- M5 straps, 0.12 um wide, a VDD and VSS pair every 5.4 um.
- M6 straps, 0.288 um wide, a pair every 5.4 um. They are the lane's supply pins, and the
  top's M7 straps cross them.

Signal routing stays on M2 to M6.

Scan
~~~~

Functional flops become ``SDFH`` flops after the floorplan. Synchronizer stages (instances
``u_sync_*`` and ``u_reset_sync_*``) and the top's clock-mux flops keep their plain flops. After
global placement the flops are stitched by location into one chain per clock, starting and
ending at the north pins.

.. list-table:: Lane chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in the first placed run
   * - 0
     - ``clk_lane``
     - 2,948
   * - 1
     - ``clk_core``
     - 32
   * - 2
     - ``clk_ring``
     - 237

Placed lane
~~~~~~~~~~~

The first full-size run through detailed placement gave the figures below. Timing is read with
ideal clocks, scan flops in, 5% OCV and the mode's uncertainty, from placement parasitics.

.. list-table:: Placed lane, first full-size run
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (taps aside)
     - 17,598
   * - Flops
     - 3,255, of which 3,217 scan flops
   * - SLVT share
     - 16.2% of cells
   * - Utilization
     - 50.1% of the core
   * - Setup WNS, slow corner
     - +41.2 ps in FAB and SONET, +651 ps in shift
   * - Setup WNS, fast corner
     - +197 ps in FAB and SONET, +799 ps in shift

Top strip
---------

The top strip holds the 24 register files and the counter units. Its flops are counted at
scan-flop area, and every register file input needs room for about five hold buffers, because
the register file pins need about 50 ps of hold at every corner.

.. list-table:: Top size at first synthesis
   :header-rows: 1

   * - Figure
     - Value
   * - Flops
     - 6,156 at SDFHx1 (0.3645 um2), 2,243.9 um2
   * - Clock-mux flops (16 DFFLQN, 16 DFFASRHQN)
     - 10.7 um2
   * - Gates
     - 16,594, 1,618.8 um2
   * - Hold buffers (1,712 register file inputs x 5 x 0.0729 um2)
     - 624.0 um2
   * - Register files (16 of 8.36 x 28.0 um, 8 of 6.08 x 16.8 um)
     - 4,562.5 um2
   * - Total
     - 9,059.9 um2
   * - Strip for 54% over 245 um
     - 68.48 um, 254 rows (68.58 um)

The register file inputs count without the write masks, which are tied high. The top's first
synthesis was a flat Yosys run with RVT cells and the lanes left as boxes, so its gate count is
an estimate.

Channels and edge columns
-------------------------

A channel of 10 rows (2.7 um) lies between the top strip and lane 0 and between each pair of
lanes. It holds the lane's clock mux, right above the lane's ``clk_lane`` pin, and the ring and
record repeaters. The west and east edge columns, 2.5 um wide, hold the top's port buffers in
line with the lane pins.

The die height is 68.58 + 8 x 23.76 + 8 x 2.7 = 280.26 um, and its width 245 + 2 x 2.5 = 250 um.
Note that the die is not square at these counts. The top holds about 6,200 flops, and its strip
is 30 um taller than a square die would leave for it.

Lane port budgets
-----------------

The top's port budgets count from the top's mean clock arrival, which is also the lanes'
because every register of a clock is balanced to one insertion. The lane's budgets are the top's
plus the top's edge buffer and the wire from it to the lane pin. A ``BUFx4_ASAP7_75t_R`` at the
slow corner takes 43 ps into the lane's input pin and port buffer (about 3 fF) and 62 ps into
the top's 15 fF output load. With the 5% derate and a few um of wire we allow 50 ps at the
inputs and 70 ps at the outputs.

The record ports are registered on both sides. The top keeps 0.6 ns of the core cycle for the
wire from the lane's north edge to its counter unit, up to 200 um for lane 7. The ring runs at
10 ns and keeps the top's 4 ns budgets.

.. list-table:: Lane port budgets (max, from the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Clock
     - FAB
     - SONET
     - Shift
     - Load
   * - ``in_*``
     - ``clk_lane``
     - 0.50 ns
     - 1.50 ns
     - 4.05 ns
     -
   * - ``out_*``
     - ``clk_lane``
     - 0.57 ns
     - 1.68 ns
     - 4.07 ns
     - 3 fF
   * - ``rec_ready``, ``rec_*`` outputs
     - ``clk_core``
     - 0.60 ns
     - 0.60 ns
     - 0.60 ns
     - 5 fF
   * - ``ring_*``, ``lane_id``
     - ``clk_ring``
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns
     - 5 fF
   * - ``scan_in[k]``, ``scan_out[k]``
     - chain ``k``'s clock
     - as the data ports of that clock
     - as the data ports of that clock
     - 4.0 ns
     - 5 fF

Every minimum budget is 0 ns, and every input is driven by a ``BUFx4_ASAP7_75t_R``. The 3 fF
load is the top's edge buffer and a few um of wire. The 5 fF loads allow for the wire to the
top's first repeater. Resets are asynchronous, bounded by a 1 ns maximum delay to their
synchronizers, and have no hold check.
