Paired ring pins and lane pin limits
====================================

These runs answer review row J5. lane-ring is the lane with the new north pin order, built in the
project's build folder with the flow of commit 84e63bd. top-ring-r2 is ``make signoff`` of that
commit in a clean clone with an empty build folder. It rebuilt the lane byte for byte, built the
top through two ECO rounds and signed off the lane, and its top sign-off failed on one router
short (below), so its own checks were stopped. top-ring is that build copied into the project's
build folder and carried on by ``make final-top`` and ``make signoff`` with the flow of commit
4fefef7, which adds a third ECO round. Every stage up to the second round found its inputs unchanged there, so the database
is top-ring-r2's up to that round.

- Each ring output sits one north slot east of the ring input of the same bit, half of the pairs
  west of the crossing group and half east of it. On top-eco2 the ring nets between neighbouring
  lanes ran about 58 um along the channel on M6, and some went round the die
  (``ring_addr[83]``: 499 um of M6 and 395 um of M7), so 96 lane ring inputs saw up to 3.0 ns of
  slew.
- The lane's Liberty views carry ``max_transition`` on every input and ``max_transition`` and
  ``max_capacitance`` on every output, so the top's repair and sign-off see limits at the lane
  pins (rows K1 to K3 give how they are set).
- The ECO keeps a cell that was only swapped to another threshold voltage in place and keeps its
  nets' guides (row J1). It frees a net whose pins changed (row K5), and the second round keeps
  the first round's route when it has nothing to mend after a clean route (row J2).
- The threshold-voltage stage counts and names the slew drivers that have no faster twin apart
  (row J3).

Lane
----

lane-ring ran from the floorplan on in 16.7 minutes on 8 threads, and the clean clone rebuilt its
final database byte for byte. ``signoff run signoff/pmon_lane.toml --record`` gave::

    SIGNOFF PASS pmon_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Lane before and after
   :header-rows: 1

   * - Figure
     - lane-band
     - lane-ring
   * - Setup slack (slow corner)
     - +48.8 ps
     - +30.5 ps (``rec_ready`` to the record FIFO)
   * - Hold slack (fast corner)
     - +7.2 ps
     - +2.8 ps
   * - Clock-pin slew (typical corner)
     - 49.2 ps
     - 56.2 ps (limit 60 ps)
   * - Cells synthesized, placed
     - 18,857, 19,086
     - 18,857, 19,125
   * - Wire length
     - 138,331 um
     - 137,798 um

The views' limits, from ``abstract_slow.log``: 215 outputs at 320 ps and 86 to 92 fF, the three
clock pins at 100 ps, and the other 197 inputs at 294 to 320 ps, each bisected so that the lane's
own wire keeps its cells within their limits.

Global route of the top
-----------------------

The ring nets now cross the lane that drives them straight down. The guides of the 476 ring nets
add up to 15,682 um, against 74,802 um on top-release's global route. The longest are the nets
from lane 7 back to the station (``ring_addr[132]``, 92.9 um), where top-release's longest was
``ring_data[255]`` at 944 um.

.. list-table:: Global route, in the flow's view
   :header-rows: 1

   * - Figure
     - top-release
     - top-ring
   * - Ring net guides
     - 74,802 um
     - 15,682 um
   * - Wire length
     - 429,359 um
     - 381,725 um
   * - Overflow
     - 1,924
     - 333
   * - Worst setup
     - -89.8 ps
     - -128.4 ps (``u_lane1/scan_out[0]`` to the ``scan_out[3]`` port through 76.6 fF)
   * - Worst hold
     - -15.4 ps
     - -84.1 ps
   * - Hold buffers of the tree stage
     - 10,636
     - 12,839, worst hold -11.6 ps left (RSZ-0064, scan links in ``u_counter_unit2``)

The tree stage left hold misses at the scan inputs of ``u_counter_unit2`` that its repair could
not clear, and the global route's hold was worse than top-release's. We did not trace why before
the ECO, which repairs on the routed extraction and cleared both (below).

ECO rounds
----------

Round 1 swapped four ``clk_sonet`` pads of the top to SLVT, mended 103 slew and 1 capacitance
violations in three passes, closed setup and hold under the flow's constraints, and kept the
guides of 47,909 nets::

    [INFO FLW-0091] ECO round 1, design repair pass 2: 198 cells added or changed; extraction read again for 49273 nets; 0 slew and 0 capacitance violations left
    [INFO RSZ-0032] Inserted 610 hold buffers.
    [INFO FLW-0080] ECO round 1: 1636 new or resized cells

Its route ended with 2 violations, both M6 shorts of ``lane3_in_data[21]`` at lane 3's west edge,
and 10 slew misses (361 ps worst) in the flow's view. Round 2 mended the slew with 41 cells, freed
the violating net and routed again. Its route ended with one violation of the same kind::

    violation type: Short
    	srcs: net:lane5_in_data[25] inst:u_lane5
    	bbox = (3.5920, 59.7760) - (3.6270, 59.8080) on Layer M6

The wire reaches 35 nm past the lane's 1 um M6 edge band into its obstruction. The threshold-voltage
stage found nothing to do (no hold path under 3 ps and no slew driver over 310 ps).

top-ring-r2's sign-off of the top failed on that short alone::

    FAIL  routing      5 of 6 items passed, 668 s
            fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_lane5 and lane5_in_data[25] at 3.609 59.792 um
    SIGNOFF FAIL pmon_top (not signed off): 28 passed; failed: routing, record; not applicable: frozen, antenna, rebuilt, faults

The record check failed only because ``runs/signoff.csv`` still held top-eco2's figures. We
stopped that run before its own checks and added a third round (review rows L1 to L5). It added
one buffer, freed 3 of 51,025 nets and routed again in 22 minutes with no violation left::

    [INFO FLW-0080] ECO round 3: 1 new or resized cells
    [INFO FLW-0083] ECO round 3: 51022 nets keep their guides
    [INFO DRT-0199]   Number of violations = 0.

In the flow's view worst setup went from -19.3 to -21.8 ps (a path from ``test_mode``, which
sign-off holds constant) and hold from 9.65 to 8.70 ps. The threshold-voltage stage again found
nothing to do.

Sign-off
--------

``signoff run signoff/pmon_top.toml --record -j 6`` on top-ring::

    SIGNOFF PASS pmon_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` gave SIGNOFF PASS at both levels (28 and 30 checks passed) in 80 minutes with
its own checks, and ``signoff run --release`` passed at both levels.

.. list-table:: Top before and after (sign-off)
   :header-rows: 1

   * - Figure
     - top-eco2
     - top-ring
   * - Setup slack (slow corner, FAB and SONET)
     - +58.4 ps
     - +117.7 ps
   * - Setup slack (slow corner, shift)
     - +285.6 ps
     - +244.5 ps
   * - Hold slack (fast corner)
     - +11.9 ps
     - +8.1 ps
   * - Clock-pin slew (typical corner)
     - 50.1 ps
     - 37.7 ps
   * - Port registers from the mean
     - 23.1 ps
     - 18.5 ps
   * - IR drop
     - 1.77%
     - 1.65%
   * - Cells placed (hold buffers)
     - 43,576 (11,056)
     - 46,809 (14,220)
   * - Wire length
     - 345,862 um
     - 298,248 um
   * - Lane inputs over 320 ps of slew
     - 96 of 1,600, 3,022.5 ps worst
     - 0 of 1,600 (``make check-lane-slew``)

Own checks
----------

On the final netlists and parasitics of both levels:

.. list-table:: Own checks on top-ring
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-lane-slew``
     - pass, 0 of 1,600 lane inputs over 320 ps at the slow corner
   * - ``make check-scan``
     - pass, 3 lane and 26 top chains
   * - ``make check-xprop``
     - pass, lane, top, and top with ``clk_sonet`` held low and high
   * - ``make check-switch``
     - pass, 100 changes, shortest phase 500 ps
   * - ``make check-switch-timing``
     - pass as the test defines it, steady low phase 484.4 ps at lane 5 (slow corner)
   * - ``make check-reset-glitch``
     - pass
   * - ``make targets``
     - 6 of 27 figures missed (below)

.. code-block:: text

    MISS flat hold WNS                               -15.1 ps, TNS -236.7 ps (fab, fast)  [at least 0 ps]
    MISS clk_core skew                               319.6 ps (fab, slow)  [at most 80 ps]
    MISS clk_core insertion                          488.4 ps (fab, slow)  [at most 350 ps]
    MISS clk_core insertion, every register          488.4 ps (fab, slow)  [at most 350 ps]
    MISS clk_core spread, every register             319.6 ps (fab, slow)  [at most 80 ps]
    MISS port registers from the mean, top           171.6 ps (clk_sonet, sonet, slow)  [at most 40 ps]

The flat hold misses are the first stages of the lanes' record FIFO synchronizers, as on
top-eco2. The latest ``clk_core`` register is ``u_counter_unit2.fetch_address_octets[2]`` at
488.4 ps, against 398.0 ps at the latest register of top-eco2. It is in the unit whose scan links
the tree stage could not mend for hold, so one branch of the top's ``clk_core`` tree there is
late. We did not trace that branch in this pass.

The tree stage added 2,203 more hold buffers than top-release's (12,839 against 10,636), and we
did not trace why.

The picture shows M3 to M6 of the final GDS (``make picture-top PICTURE_UPPER=M6``).

.. image:: top_ring.png
   :width: 600
