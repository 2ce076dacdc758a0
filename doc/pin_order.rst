Lane pin order
==============

This note is generated from the routed lane by ``make pin-order`` and must not be edited by
hand.

Every signal pin of ``pmon_lane`` has a fixed edge, layer and place, so that the eight lanes
line up under each other and the top can place its edge buffers and clock muxes once. The die
is 277.344 um wide and 22.950 um high. Its origin is the south-west corner, and every position
below is the centre of a pin shape. Side pins are 0.024 um wide on M4 and north pins 0.024 um
wide on M5. The placed lane is checked against the tables below by
``tests/check_floorplan.tcl``.

Data pins
---------

Words enter on the west edge and leave on the east edge, on M4. Bit ``i`` of ``out_data``
leaves at the height at which bit ``i`` of ``in_data`` enters, and the same holds for valid and
the channel tag, so the pass-through registers and the top's edge buffers sit on straight
horizontal lines. Valid and the channel tag sit between data bits 63 and 64, at mid-height,
because they reach every channel context. The control pins take slots 64 to 70. The pins
``out_mark[0:1]`` have no west partner, and their west slots stay empty.

Slots are counted from 0 at the south end, empty slots included, and slot ``n`` lies at height
``y0 + n * p``. The pitch is the widest whole number of M4 tracks at which the 135 slots fit
the lane with 0.5 um to spare at each end, and the block is centred and snapped to an M4 track.

.. list-table:: Edge slot geometry
   :header-rows: 1

   * - Figure
     - Value
   * - Slot 0 height
     - 1.836 um
   * - Slot pitch
     - 0.144 um

.. list-table:: West and east edges
   :header-rows: 1

   * - Slots
     - West (M4)
     - East (M4)
   * - 0 to 63
     - ``in_data[0:63]``
     - ``out_data[0:63]``
   * - 64
     - ``in_valid``
     - ``out_valid``
   * - 65 to 68
     - ``in_chan[0:3]``
     - ``out_chan[0:3]``
   * - 69 to 70
     - empty
     - ``out_mark[0:1]``
   * - 71 to 134
     - ``in_data[64:127]``
     - ``out_data[64:127]``

North pins
----------

Clocks, resets, records, ring, scan and ``lane_id`` leave the north edge on M5, near the lane's
centre, where the record FIFO and the ring station sit. The clocks are in the middle, right
under the top's clock mux for the lane. Each ring output lies one position east of the ring
input of the same bit, so the ring net from a lane's ``ring_out_*`` to the next lane's
``ring_in_*`` drops straight down over the lane. The first half of the ring pairs lies west of
the clocks and records, the rest east of them. A row such as ``ring_in_addr[0:15]`` interleaved
with ``ring_out_addr[0:15]`` stands for ``ring_in_addr[0]``, ``ring_out_addr[0]``,
``ring_in_addr[1]`` and so on.

The pins take every twelfth M5 track, nearest the centre first, and skip the tracks that would
come within M5 spacing of a supply strap. The 147 pins run from 93.900 um to 183.756 um, a span
of 89.856 um about the centre at 138.672 um. Positions are counted from 0 at the west end.

.. list-table:: North edge
   :header-rows: 1

   * - Position
     - Pin
   * - 0
     - ``ring_in_valid``
   * - 1
     - ``ring_out_valid``
   * - 2
     - ``ring_in_write``
   * - 3
     - ``ring_out_write``
   * - 4 to 35
     - ``ring_in_addr[0:15]`` interleaved with ``ring_out_addr[0:15]``
   * - 36 to 53
     - ``ring_in_data[0:8]`` interleaved with ``ring_out_data[0:8]``
   * - 54 to 56
     - ``lane_id[0:2]``
   * - 57 to 59
     - ``scan_in[0:2]``
   * - 60
     - ``scan_en``
   * - 61
     - ``test_mode``
   * - 62
     - ``rst_lane_n``
   * - 63
     - ``rst_core_n``
   * - 64
     - ``clk_ring``
   * - 65
     - ``clk_lane``
   * - 66
     - ``clk_core``
   * - 67
     - ``rec_ready``
   * - 68
     - ``rec_valid``
   * - 69 to 72
     - ``rec_chan[0:3]``
   * - 73 to 74
     - ``rec_class[0:1]``
   * - 75 to 77
     - ``rec_bin[0:2]``
   * - 78 to 91
     - ``rec_length[0:13]``
   * - 92 to 94
     - ``scan_out[0:2]``
   * - 95 to 140
     - ``ring_in_data[9:31]`` interleaved with ``ring_out_data[9:31]``
   * - 141
     - ``ring_in_ack``
   * - 142
     - ``ring_out_ack``
   * - 143
     - ``ring_in_reset``
   * - 144
     - ``ring_out_reset``
   * - 145
     - ``ring_in_init``
   * - 146
     - ``ring_out_init``
