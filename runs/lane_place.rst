Lane placement runs
===================

These runs took ``pmon_lane`` from synthesis through detailed placement with ``make
place-lane`` and read timing with ``make timing-lane`` (ideal clocks, scan flops in, 5% OCV,
each mode's uncertainty). Figures are for FAB at the slow corner unless noted.

Adder mapping
-------------

The first run used the platform's adder map (FAx1 and HAxp5 cells) and ABC's early pass. It
missed FAB by 133.3 ps. The worst paths were the runt counters' 32-bit increments, which the
map builds as ripple chains of half adders. With ``ADDER_MAP_FILE`` empty and ``SYNTH_ARGS =
-noabc`` ABC maps the netlist once, for delay, and the same RTL placed at +41.2 ps. Both
settings stay in ``flow/pmon_lane/config.mk``.

Channel contexts
----------------

We then synthesized the lane with 10 and with 12 channel contexts, on the same strip of 245 um.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Synthesized cells
     - Flops
     - Placed WNS (ps)
   * - 10
     - 17,821
     - 3,254
     - +41.2
   * - 12
     - 18,754
     - 3,417
     - +47.3

Both are below the planned 21,000 cells, and 12 comes nearest with no loss of slack, so
``CHANNELS`` is 12.

Square die
----------

On a strip of 245 um the die came out 250 um wide and about 275 um tall, because the top
strip needs 64 um or more at 54%. We solved for the lane width at which the die is square
with 2.5 um edge columns, the lane at 52% and the top at 54%. That gives a strip of
269.136 um (a whole number of 0.432 um steps) with 80 core rows. The run on that strip:

.. code-block:: text

   ok   die 269.136 x 22.14 um
   ok   80 rows
   ok   18406 cells, 3417 flops, SLVT 17.6%
   ok   strip utilization 51.3% (2984 of 5811 um2)
   slow  setup WNS     54.3 ps  TNS        0.0 ps  hold WNS      9.7 ps
   fast  setup WNS    203.7 ps  TNS        0.0 ps  hold WNS     -2.3 ps

The worst path is the record handshake: ``rec_ready`` arrives at 600 ps, the lane's own
budget for it, and fans out through a BUFx5 to the 23 bits of the FIFO's output register.

.. code-block:: text

   Startpoint: rec_ready (input port clocked by clk_core)
   Endpoint: u_record_fifo.read_data[21]$_DFFE_PP_
      600.0  600.0 ^ input external delay
      ...
     24   24.0   53.8   50.4  743.4 v place1309/Y (BUFx5_ASAP7_75t_L)
      1    7.4   90.4  108.1  851.5 v _19766_/Y (OR3x1_ASAP7_75t_R)
                             880.3   data arrival time
                              54.3   slack (MET)

Hold is -2.3 ps at the fast corner before the clock tree, which the tree stage repairs. The
first change of the pin-order note's slot heights was missed and the floorplan check failed on
268 data pins (``FAIL 268 pins away from the place that the pin order note gives``) until the
note was corrected.

.. image:: lane_place_square.png

Not checked at this stage: clock tree, routing and every sign-off check after placement.
