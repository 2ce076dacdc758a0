Floorplan
=========

The die holds one top strip along the north edge and the eight lane strips stacked below it,
lane 0 nearest the top. Every lane is the same hardened ``pmon_lane`` in R0, so its pins line up
from lane to lane. Words enter every lane on the west edge and leave on the east edge. The
clocks, the ring and the records leave each lane on its north edge, next to the channel that
holds the lane's clock mux.

The outline was fixed at RTL freeze from the routed areas of the first full pass (runs
lane-signoff and top-spine): 52% in the lane and 54% in the top strip, with the channels and edge
columns kept. The specification's limits hold the lane die to at most 6,370 um2 and the top die to
at most 79,900 um2. The die is square. With the cells of the release the two strips fall short of
the 52% and 54% design point, a miss that the specification lists (section Targets).

.. list-table:: Regions
   :header-rows: 1

   * - Region
     - Size
     - Utilization
   * - Lane strip (die)
     - 277.344 x 22.950 um (85 rows, 6,365 um2)
     - 52.0% of its core with the cells of lane-signoff
   * - Top strip
     - 282.528 x 72.900 um (270 rows)
     - 48.4% with the cells and SRAMs of top-spine
   * - Channel above each lane (8)
     - 2.970 um (11 rows)
     -
   * - Margin below lane 7
     - 2.160 um (8 rows)
     -
   * - West and east edge columns
     - 2.592 um each
     -
   * - Die
     - 282.528 x 282.420 um (79,790 um2)
     -

Lane strip
----------

The lane is a full-width strip. At RTL freeze its core was sized for the 3,231.3 um2 of cells of
the routed lane-signoff at 52%, which gives 83 rows of 277.236 um, and the width was stepped on
the lane grid of 0.432 um until the die came out square. The 83 rows leave VSS on the south rail
and VDD on the north one. The table below is the first sizing, which the freeze replaced. We size it from the cell area of the first
synthesis, with every functional flop at the area of its scan twin, because the scan swap runs
after the floorplan.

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
   * - Core width
     - 269.028 um (4,982 sites)
   * - Rows
     - 80 (77.2 would give 52%)
   * - Core
     - 269.028 x 21.600 um, 50.2% at first synthesis
   * - Die
     - 269.136 x 22.140 um

We take 80 rows rather than 78. With 78 the top strip in a square die would be 82 um tall and
43% full, and with 80 it holds the planned 54%.

The core sits one site (0.054 um) inside the die at the west and east edges and one row
(0.27 um) inside at the north and south edges. With the core on the die edge, pdngen drops the
rail vias that would stick out of the die and turns the rail ends into M1 and M2 supply pins.
The floorplanner snaps the core to whole sites and rows, so one row is the smallest margin at
the north and south edges.

The lane is placed at a density of 0.62. The floorplan check holds the placed density to at most
60% of the core, which leaves room for the clock tree and the hold buffers, and the utilization
at the floorplan to its design point. It reports the design point's miss as such while the
pending list of sign-off carries it, and fails otherwise.

Pins
~~~~

Data pins are on M4 at the west and east edges, bit ``i`` of ``out_data`` at the height of bit
``i`` of ``in_data``. The other pins are on M5 on the north edge, on every twelfth track
near the centre and clear of the M5 straps, about 90 um in all. Every lane's crossing nets rise
over the lanes above it on M7 alone, so the pins of the eight lanes stack in one column. At every
second track the pins took 20 um, and the 383 nets that cross lane 0 needed more M7 tracks than
that column holds, so global routing sent them round the die's edge on M3 to M5.

Each ring output sits one track slot east of the ring input of the same bit, half of the pairs
west of the crossing group and half east of it. The ring net from one lane to the next then
drops over the lane on M7 and moves sideways by one slot. In the first order, with every ring
input west of the crossing group and every ring output east of it, each such net also ran about
58 um along the channel on M6. On top-eco2 some of them went round the die instead
(``ring_addr[83]`` took 499 um of M6 and 395 um of M7), and 96 lane ring inputs saw up to 3.0 ns
of slew (review row J5). The order and places are in the lane pin order note.

Power grid
~~~~~~~~~~

- M1 rails with M2 followpins on every row, 18 nm wide.
- M5 straps, 0.12 um wide, a VDD and VSS pair every 5.4 um.
- M6 straps, 0.288 um wide, a pair every 5.4 um. They are the lane's supply pins, and the
  top's M7 straps cross them.

Signal routing stays on M2 to M6, and off M6 within 1 um of the west and east edges. The lane's
view leaves M6 open in those bands, so that the top's routes along the edge columns can land V6
cuts beside the lane. Without them, those routes took M7 tracks just inside the lanes' east edge
and shorted to the lanes' M6 obstruction and supply straps (19 shorts on top-outline, none on
top-band-1 and top-band-2). The view's M6 obstruction ends 0.5 um beyond the lane's outermost
M6 route point, and never inside the bands. The lane's own M6 routes keep 3.1 um from its west
edge and 4.3 um from its east edge (lane-flathold), so the top gets 1.6 um and 2.8 um more of M6
beside each lane than the bands alone give.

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

The first full-size run through detailed placement, on the earlier 245.000 x 23.760 um outline,
gave the figures below. Timing is read with ideal clocks, scan flops in, 5% OCV and the mode's
uncertainty, from placement parasitics.

.. list-table:: Placed lane, first full-size run (245 um outline)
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
   * - Strip in the square die
     - 274.32 x 64.80 um, 54.4%

The register file inputs count without the write masks, which are tied high. The top's first
synthesis was a flat Yosys run with RVT cells and the lanes left as boxes, so its gate count is
an estimate.

The SRAMs are placed in eight slices of 34.29 um, one per counter unit. The class and bin SRAMs
sit against the top of the core at the two ends of the slice and face each other across its
logic, and the octet SRAM sits under the class SRAM. Each SRAM has a 1 um halo of placement
blockage, and the rows are cut around it.

Channels and edge columns
-------------------------

Lane origins sit on a grid of 0.432 um in x and 8 rows (2.16 um) in y, where the sites and the M1
to M5 tracks of lane and top coincide, so every lane pin lands on a top track. The lane pitch is
therefore a multiple of 8 rows, and an 85-row lane takes a channel of 11 rows (2.97 um) above it.
The channel holds the lane's clock mux right above its ``clk_lane`` pin, the clock taps and pads,
and the ring and record repeaters. Lane 7 sits 8 rows above the die edge, so that it stays on the
grid. The west and east edge columns are 2.5 um rounded up to the grid (2.592 um) and hold the
top's port buffers in line with the lane pins.

The die width is 277.344 + 2 x 2.592 = 282.528 um. The top strip takes the rows that bring the
die nearest to square: 2.16 + 8 x (22.95 + 2.97) + 72.90 = 282.42 um, of which 269 rows are core
and the last row is the top margin.

Top grid
--------

- M1 rails with M2 followpins on every row, 18 nm wide, as in the lane.
- M5 straps, 0.12 um wide, a VDD and VSS pair every 5.4 um.
- M6 straps, 0.288 um wide, a pair every 5.184 um, a fifth of the lane pitch. The offset (3.104 um
  from the core edge) centres one pair in every channel, so the channel rows reach M7 between the
  lanes.
- M7 straps, 0.288 um wide, a pair every 10.752 um from 1.04 um. They are the top's supply pins,
  cross the whole die and join the lanes' M6 pins. The offset is the first that keeps every pair
  off the lanes' west and east edges, where a pair would meet the lane pins only in part.
- Over each SRAM, M5 straps every 1.056 um cross its M4 supply rails and reach the top's M6.
  The SRAMs draw 164 of the top's 234 mW, the octet SRAMs the most for their area, and with
  straps every 2.16 um VSS dropped 2.04% at an octet SRAM (top-outline). The denser straps took
  it to 1.75% on top-band-2.
- V6 cuts between M6 and M7 are placed with a cut pitch of 0.34 x 0.08 um, which keeps them 48 nm
  apart. pdngen's own array puts them 34 nm apart, and the deck asks for 45.

Clock trunks
------------

``clk_core``, ``clk_sonet`` and ``clk_ring`` enter at the middle of the north edge. Under each pin,
in the first free rows below the SRAMs, a trunk buffer and a root buffer share the short port
net. The root buffer drives the top's own tree. The trunk buffer drives one net that drops 27 um
west of the pins to two spine buffers in the channel above lane 4. The north spine drives the taps of lanes 0 to 3 and the south spine those of lanes 4 to
7, so no tap hangs more than four lanes from its driver. Trunk and spine nets route on M6 and
M7 at the default width. The kit's width table allows no double width (32 nm, then 160 nm on M6
and M7), and the rule that the flow once gave these nets never took effect (design review, rows T2
and U1). Each tap sits in the channel above its lane, at the
spine's x, and drives that lane's clock pin, clock mux gate and mux flops along the channel.

The trunk keeps clear of the column over the lanes' north pins because the lane crossings fill
M7 there. On the first routed top a single trunk from the pin to lane 7 jogged on M6 round
them and reached lane 7 186 ps after lane 0.

Global routing does not keep the trunks straight on its own. CUGR ran the three trunk nets 200 to
422 um where the straight route is about 158 um, and the detours changed from run to run (design
review, row M10). The worst took the ``clk_sonet`` trunk down the die's west edge, with 377 ps of
slew at the spine buffers, and left every lane's ``clk_sonet`` branch far behind the balance
that the tree stage had made on the straight route (run top-leafvt-1). After CUGR the flow
therefore replaces each trunk's M6 and M7 guides with the straight route: along the driver's row
on M6, down an M7 column and along the spines' row on M6. In one shared column the router put the
three trunks on adjacent tracks, where the ``clk_sonet`` trunk's capacitance was mostly coupling
to the other two and the ``clk_ring`` trunk took about 25 ps more than CUGR's own straight route
(row T1, run top-leafvt). Since commit 4e22725 each trunk has a column of its own, three GCells
wide, between the M7 straps beside the north spine buffers. The columns keep a GCell clear of each
other and of the taps' column, where the spines run on M7 (rows U3 and U4). The M6 runs along
the driver row and the spines' row stay shared.

Lanes nearer the spine, and the top's own tree, are padded with buffers in front of those sinks
until every register of the clock, counting the lane's tree from its view, sees the same
insertion as the latest branch, on placement estimates after the tree. Each padding round
measures every branch again, because pads on one branch change the load on the tap that the
others share. ``clk_core`` and ``clk_ring`` are balanced at the slow
corner, ``clk_sonet`` at the fast corner, where its hold binds, and the ECO then swaps pads of the
top's ``clk_sonet`` branch to SLVT until it sits at most 90 ps behind the lanes at the slow corner.
The SONET side's mux flops are padded last, to the latest lane's registers at the slow corner.
They are 16 of the top's 19 ``clk_sonet`` registers, so they set the mean arrival against which
the port registers are held, and clocked at their gate they put it 181.0 ps ahead of the lanes'
port registers on top-flathold. The port budgets themselves count from the register nearest the
mean that the clock reaches on a rising edge, and the mux flops take an inverted clock, so that
register is one of the three others. Their enable changes on the falling edge, so half a
``clk_sonet`` period (1.6 ns) is left for its setup at the gate.

The core side's mux flops are padded after the rest of ``clk_core``, at the fast corner, to
25 ps ahead of the latest lane's registers there, with pad counts rounded down. Until release 1.3
they were clocked at their gate, about 165 ps from the pin, which put the ``clk_core`` spread over
every register at 246.2 ps. The other registers alone lay 72 ps apart routed at both corners, so
the flops must land inside the window that those leave (about 327 to 414 ps at the slow corner,
and below 407 ps to stay off the insertion figure, and 194 to 283 ps at the fast one on release
1.3). A chain of BUFx2 pads keeps 0.42 (RVT) to 0.5 (SLVT) of its slow-corner delay at the fast
corner, against about 0.65 for the taps and trees, so a chain balanced at the slow corner left the
flops early at the fast one. The chain is therefore balanced at the fast corner, with SLVT pads,
and the flops then sit 12 to 26 ps behind their lane's registers at the slow corner on the tree
stage. Their enable changes on the falling edge and must settle at the gate before the next
rising edge there. At the gate the flops left it 267 ps of setup or more at sign-off of
top-sonetflops. Padded, and with RVT flops, lane 3 kept 31.1 ps at the tree stage, so the 16 flops
are SLVT, as the mux gates are. That cut the enable's clock-to-output from 155 ps to 82 ps at the
slow corner, and every lane kept 137.0 ps or more at the tree stage (design review, rows Q1 to
Q10).

The SRAM clock pins are taken off before the tree is built. Each SRAM then gets its own BUFx24 in
the channel its pins face, fed from a twin of the level-2 tree buffer above its nearest leaf, so
that it is clocked a little ahead of the registers that write it. The twin sits beside that
tree buffer and drives only SRAM buffers, which keeps their long wires off the tree's own nets.
The tree builder moves each root buffer to the root of its tree, so the root buffers are put back
beside their trunk drivers after it, which keeps the port net short. Clock nets that drive no
register route on M6 and M7 only. The top's own tree uses clusters of at most 24 sinks within
40 um, because larger clusters left up to 265 ps of slew at the clock pins. The tree builder does
not see the lanes, so a leaf whose registers lie on both sides of a lane is split after it. The
registers on the far side get a buffer of their own, fed from the leaf's parent net. One such
leaf crossed lane 0 on top-band-3 and gave 71.6 ps of clock-pin slew.

Routing spreads the top's own tree. On top-coreflops its ``clk_core`` registers lay within
37.9 ps of each other at the tree stage (323.8 to 361.7 ps at the slow corner) and within 80.8 ps
routed (324.0 to 404.8 ps), which made them the spread over every register. The eastern half came
out about 50 ps late. The router ran the level-2 net that feeds it
(``clknet_2_3_0_clk_core_top_net``) 303 um on M6 and M7, down to y = 210 um and back, for sinks
that lie within 38 um of its driver, and that net's wire delay to its far buffers rose from 7 to
9 ps on the estimate to 27 to 33 ps. The western registers came out where the tree stage had put
them. The vt stage therefore starts with two rounds that slow the leaf buffers of the earliest
top registers by one step of threshold voltage each (BUFx24 from SLVT to LVT, then to RVT), which
changes no wire. A leaf is slowed when its earliest register lies more than 70 ps before the
latest ``clk_core`` register at either corner, with late arrivals at each corner as flat timing
takes them, and its latest register at least 25 ps before it. The lanes enter at their clock pins
plus their views' mean latency, which lies about 35 ps under their latest register flat, so the
latest can only be underestimated, and that only slows fewer leaves. This step leaves the latest
register, and so the insertion of row F1, where it is.

On top-coreflops' routed database with its sign-off extraction, both rounds slowed the same 18
leaves, all in counter unit 3. Their 432 registers moved by 13.3 to 15.1 ps at the slow corner
and by 4.9 to 6.3 ps at the fast one, and no other register moved. The top's registers then lay
at 336.2 to 404.8 ps (68.6 ps) slow and 203.5 to 278.0 ps (74.5 ps) fast. The fast corner stays
above the 70 ps goal, since RVT is the slowest step. The hold rounds behind them found the same
single miss as before, and the worst clock-pin slew behind a slowed leaf rose from 25.9 to 28.6 ps
at the slow corner. On top-leafvt, with the trunk guides, the top's registers came out
within 62.2 ps of each other (353.6 to 415.8 ps), so the step slowed no leaf, and the spread over
every register was 72.6 ps flat. On top-region they lie within 36.9 ps (the slow corner), and the
step again slowed no leaf.

Clock insertion
---------------

The plan gave ``clk_core`` 150 ps in the lane and 180 ps at the top. The stage delays measured on
the routed top-outline and lane-outline, late at the slow corner in FAB, show where the time
goes.

.. list-table:: ``clk_core`` to lane 0's registers, top-outline and lane-outline
   :header-rows: 1

   * - Stage
     - Delay (ps)
   * - Port and its net (BUFx4 driver)
     - 27.0
   * - Trunk buffer under the pin
     - 26.8
   * - Trunk net down to the spine, spine buffer
     - 65.1
   * - Spine net to the tap, tap buffer
     - 41.1
   * - AND2 and OR2 of the clock mux
     - 42.9
   * - Lane's tree, mean over its registers
     - 143.0
   * - Lane 0's registers, mean
     - about 346

The top's share to the lane pins is 194.5 ps (lane 7) to 203.1 ps (lane 0), most of it wire over
the 255 um from the pins to lane 7. In the lane, the first trunk stage took 45 ps, the second
51 ps and the leaves 31 ps. The latest register of the clock therefore lies just over 350 ps,
and the split that the plan gave cannot hold with this structure. The double-width lane trunks
were the first attempt (first trunk stage 52 to 45 ps, no change in the mean). Their rule never
took effect (design review, row T2), so the trunks stayed at the default width, and that attempt
did not test wider trunks.

The second attempt followed top-ring, where the latest register lay at 488.4 ps in counter
unit 2. The SRAM buffers then hung on the tree's level-2 nets, and one such net carried eight of
them along the die's north edge, so the registers of counter units 0 to 2 came up to 100 ps after
the others. The SRAM twins and the root buffers beside their trunks, with a 30 ps allowance in
the balance that was later withdrawn, took the top's own registers from 321 to 505 ps to 292 to
373 ps at global route, and the ``clk_core`` port and its net from about 36 to 26 ps (the run
record of top-twins-trial). The
lane branches stay at 334 to 405 ps at global route, most of it in the trunk, spine, tap, mux
gates and the lane's tree as in the table above. The third attempt, a lane tree whose root drives
the eight trunk buffers directly, left the latest lane register where it was (163.1 to
163.8 ps on the tree stage's estimate) and was not adopted.

The largest step came from the global route. Its capacity cut of 0.75 on M2 to M5 over the whole
die pushed the top strip's signal nets onto M6 and M7, where the top tree's upper nets must route,
and CUGR ran those nets round them, by 150 ps on top-columns-2. CUGR reads no region adjustment,
so M2 to M5 now carry no cut at all (design review, rows X1 and X2). On top-region, the run of
release 1.5, the top's own ``clk_core`` registers lie within 348.4 ps and the spread over every
register is 46.4 ps. The latest register lies in lane 4, at 357.9 ps, because lane 4's gate branch
carries the one pad that the tree stage gave it and the routed branch ends 16.6 to 18.0 ps behind
its neighbours. Lane trunks at 120 nm on M5 and 160 nm on M6, the next widths that the kit allows,
took 8.7 ps off the lane's ``clk_lane`` tree (run lane-widetrunk-trial) and were not adopted.

The gate pads only narrow the spread, so the first ECO round takes a lane's gate pads off when
the routed branch lies behind the latest unpadded gate branch (design review, rows Y1 to Y7). On
top-gatepad, the run of release 1.6, that moved lane 4's latest register to 334.9 ps. Every
``clk_core`` register then lies within 346.6 ps (lane 1), the top's own within 345.9 ps, and the
spread over every register is 39.8 ps. On top-clearance, the run of release 1.7, whose global
route gives three lane crossings a straight route on M7 (design review, rows X2, Z1 to Z4 and D1
to D7), every register lies within 346.0 ps (lane 1), the top's own within 344.8 ps, and the
spread is 39.9 ps. The margin to the 350 ps limit is 4.0 ps, and the top's own registers moved
by 2.5 ps between two routes of the same tree, so a later change to the top strip's routing can
take it.

Channel rows
------------

The rows that touch a lane's north or south edge hold no cells. Their rail on the lane's edge
gets no via stack, because a stack there would meet the lane's M3 to M5 obstructions, so it is
fed only from the die's edges. On the first routed top a clock buffer in such a row saw 19.6%
of VSS drop. Each channel keeps 12 rows for the taps, pads, clock mux cells and repair buffers.

The clock mux cells of a lane sit in rows 1 and 2 of the channel above it, right above its
``clk_lane`` pin, and the six glue gates in front of the mux flops and gates in row 3. The glue
gates are placed with the mux because the placer drew one of them 160 um away into the top
strip, towards the select register, and the 1 ns bound between the enables was then missed.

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

Flow-only hold requirements
---------------------------

Sign-off times the top with the lane's views, and our own targets also time both levels flat.
Two hold checks appear only in the flat timing, so the flow constraints carry them and the mode
constraints do not.

- In FAB and shift ``clk_lane`` comes from ``clk_core`` through the top's clock mux, so the
  record FIFO's synchronizer first stages (12 per lane) get a hold check across the lane's two
  clocks. On top-twins those clocks sat up to 83.2 ps apart there, and the worst stage needed
  88.9 ps from the launching clock pin (lane 7's write reset at the slow corner, with hold time
  and uncertainty). The lane's flow asks for 80 ps plus the stage's own hold time (6 to 18 ps)
  and its 10 ps hold margin. Sign-off leaves the crossing without a hold check, because the
  clocks are asynchronous in SONET.
- The ring inputs' budgets count from a register at the mean arrival of ``clk_ring``. Flat, that
  mean takes in the lanes' own ring registers, and on top-twins the ring inputs to ``u_station``
  had 20.3 ps less hold slack at the fast corner than at sign-off. The top's flow lets ring data
  arrive 60 ps before the reference edge. Flat timing takes its reference from a lane's ring
  register, which on top-coreflops lay 46.6 ps ahead of the top register that the flow takes
  (140.9 against 187.5 ps at the fast corner), so flat hold at the ring inputs is the flow's minus
  46.6 ps plus the allowance. The first allowance of 30 ps left five ring inputs up to 2.8 ps short
  flat (``ring_in_addr[10]`` into ``u_station``). With 60 ps the vt stage's hold target of 3 ps
  leaves about 16 ps flat, which covers a move of the reference like the 23.2 ps seen between
  top-twins and top-coreflops only in part.
