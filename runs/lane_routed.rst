Routed lane
===========

This run took the placed lane of the square-die run through the clock tree, routing, fill and
GDS with ``make final-lane`` on 8 threads, in 11.2 minutes (tree 0:53, global route 1:40,
detailed route 7:02, final report 1:04). A first attempt was ended by an outside signal 28 s
into the tree stage and was started again unchanged. After comments and message numbers in the
tree scripts changed, the stages ran once more in 13.3 minutes on a busier machine. The tree
database had the same hash, and sign-off read the same wire length, vias and slack.

Clock tree
----------

The hand-built tree of the clock tree trials was used, with nets named apart from their
drivers (first routed lane record). Hold repair at the fast corner, with the flow SDC that
leaves ``scan_en`` and ``test_mode`` free and a 20 ps margin, found 2,951 endpoints short
and added 3,263 buffers, most of them on the scan links and the pass-through stages, where
one flop drives the next with no logic between. Global routing added 38 more.

.. code-block:: text

   [INFO RSZ-0046] Found 2951 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3263 hold buffers.

Stages
------

Figures come from ``make report-lane`` (one corner per session, FAB, midway arrivals) and, for
the final database, match sign-off's. Insertion, skew and port offset are for ``clk_lane``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - Util.
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Insertion, slow (ps)
     - Skew, slow (ps)
     - Port offset, slow (ps)
   * - placement
     - 18,406
     - 2,966.9
     - 51.3%
     - +54.3 (ideal clocks)
     - -2.3
     -
     -
     -
   * - tree
     - 21,790
     - 3,237.3
     - 56.0%
     - +50.6
     - +19.8
     - 140.4
     - 19.6
     - 10.5
   * - global route
     - 21,828
     - 3,240.0
     - 56.0%
     - +39.4
     - +20.0
     - 141.6
     - 28.1
     - 16.8
   * - final
     - 21,828
     - 3,240.0
     - 56.0%
     - +39.8
     - +13.3
     - 139.8
     - 27.9
     - 16.6

TNS was 0 at every stage. Global routing had no overflow (32.2% of the M2 to M6 resources
used), and detailed routing went from 6,274 violations after its first pass to 0 after six
more. The worst setup path is unchanged from placement, ``rec_ready`` at its 600 ps budget
into the record FIFO's output register.

Sign-off
--------

``signoff run signoff/pmon_lane.toml --record`` said SIGNOFF OPEN, with 24 checks passed and
two open:

.. code-block:: text

   OPEN  gatesim      2 of 24 items passed
   OPEN  rtl          4 of 5 items passed
   SIGNOFF OPEN pmon_lane (not signed off): 24 passed; open: gatesim, rtl

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, FAB and SONET (ps)
     - +39.8
     - +138.5
     - +192.9
   * - Setup WNS, shift (ps)
     - +630.3
     - +753.7
     - +821.6
   * - Hold WNS, every mode (ps)
     - +45.4
     - +25.2
     - +13.3
   * - clk_lane mean arrival (ps)
     - 139.8
     - 110.6
     - 96.0
   * - clk_core mean arrival (ps)
     - 57.3
     - 45.0
     - 38.9
   * - clk_ring mean arrival (ps)
     - 59.7
     - 46.5
     - 40.2
   * - clk_lane port registers from the mean (ps)
     - 16.6
     - 14.6
     - 13.8

The clock slew at the typical corner is 52.5 ps against a limit of 60, at
``u_analysis.u_compact.packed_open[87]``. Power on the workload is 6.56 mW, and the static drop
0.39% (2.7 mV). DRC found no marker beyond the stock ones, and LVS, routing and placement
passed.

The two open checks are in the pending list. The netlist runs of the testbench fail from every
start on lanes 5 and 6, while the RTL runs pass and all 212 lane outputs are proved equal to
the RTL. The RTL comparison pairs registers by name, and synthesis names the bits of unpacked
arrays by a flat index (``stage_chan[0][9]``, ``length_context[0][36]``), so 236 registers meet
the wrong partner. Neither comes from the layout.

The recorded figures went into ``runs/signoff.csv``. The testbench then changed its counter
read (``bench_read_latency_ns`` from 230 to 240 ns), the next run failed ``record`` on it, and
we recorded the bench figures again with ``--only bench --record``. The last full run said
``SIGNOFF OPEN pmon_lane (not signed off): 25 passed; open: gatesim, rtl``.

The lane views for the top (``make abstract-lane``) were then written from this database, one
corner per session, in 59 s.

.. image:: lane_routed.png

Not checked: flat timing with the top, which needs the top's routed database. No ECO was needed.
