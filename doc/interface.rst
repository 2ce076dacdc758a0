Interface
=========

This note gives what is seen at the ports and registers of ``pmon_top`` and
``pmon_lane``. A testbench or a reference model is written from it and from the
function described in the plan (the specification). Times are at the pins.

Byte and bit order
------------------

A lane word holds 16 octets. Octet ``i`` is ``data[8*i+7:8*i]``, and octet 0 is
the first on the line. Within an octet the least significant bit is the first,
as PPP in HDLC-like framing sends it, so the FCS-32 is computed over each
octet from bit 0 to bit 7.

Top ports
---------

The top's data ports belong to the lane's clock (``clk_core`` in FAB mode,
``clk_sonet`` in SONET mode). The ring ports belong to ``clk_ring``. Resets are
asynchronous inputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``clk_sonet``
     - in
     - 1
     -
     - SONET clock, 311.04 MHz, asynchronous to ``clk_core``
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 100 MHz, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_sonet_n``
     - in
     - 1
     - async
     - SONET reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - reset of every lane's own clock domain, active low
   * - ``lane<k>_in_data``
     - in
     - 128
     - lane k
     - word from framer k
   * - ``lane<k>_in_valid``
     - in
     - 1
     - lane k
     - the word is valid
   * - ``lane<k>_in_chan``
     - in
     - 4
     - lane k
     - channel tag of the word
   * - ``lane<k>_out_data``
     - out
     - 128
     - lane k
     - the word, unchanged
   * - ``lane<k>_out_valid``
     - out
     - 1
     - lane k
     - unchanged
   * - ``lane<k>_out_chan``
     - out
     - 4
     - lane k
     - unchanged
   * - ``lane<k>_out_mark``
     - out
     - 2
     - lane k
     - bit 0 FCS error, bit 1 abort, on the word that holds the closing flag
   * - ``ring_in_valid``, ``ring_in_write``
     - in
     - 1 each
     - ring
     - ring word from the host
   * - ``ring_in_addr``
     - in
     - 16
     - ring
     - station and register
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - write data, or don't care on a read
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr``
     - out
     - 1, 1, 16
     - ring
     - the word as it returns
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - read data, or the write data
   * - ``ring_out_ack``
     - out
     - 1
     - ring
     - a station owned the address
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - scan shift enable; test mode sends ``clk_core`` to every lane
   * - ``scan_in``, ``scan_out``
     - in, out
     - 26 each
     - ``clk_core``, and ``clk_ring`` for chains ``3k+2`` and 25
     - chains ``3k`` to ``3k+2`` are lane k's (lane clock, core, ring), 24 and 25 the top's core and ring chains

Lane ports
----------

``pmon_lane`` has the ports below. Its data ports belong to ``clk_lane``, the
record ports to ``clk_core`` and the ring ports to ``clk_ring``. ``in_*``,
``out_*``, ``scan_*`` and ``test_mode`` are as at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_lane``
     - in
     - 1
     -
     - the lane's clock, from its clock mux
   * - ``clk_core``, ``clk_ring``
     - in
     - 1 each
     -
     - as at the top
   * - ``rst_lane_n``
     - in
     - 1
     - async
     - lane reset, active low: the top's ``rst_lane_n``, and its ``rst_sonet_n`` while the lane is set to ``clk_sonet``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - the top's core reset
   * - ``lane_id``
     - in
     - 3
     - static
     - lane number, tied at the top
   * - ``rec_valid``
     - out
     - 1
     - ``clk_core``
     - a record is offered
   * - ``rec_chan``, ``rec_class``, ``rec_bin``, ``rec_length``
     - out
     - 4, 2, 3, 14
     - ``clk_core``
     - the record's fields
   * - ``rec_ready``
     - in
     - 1
     - ``clk_core``
     - the top takes the record
   * - ``ring_in_*``
     - in
     - 1, 1, 16, 32, 1, 1, 1
     - ``clk_ring``
     - ring word from the previous station: ``valid``, ``write``, ``addr``, ``data``, ``ack``, ``reset``, ``init``
   * - ``ring_out_*``
     - out
     - as ``ring_in_*``
     - ``clk_ring``
     - ring word to the next station
   * - ``scan_in``, ``scan_out``
     - in, out
     - 3 each
     - the chain's clock
     - chains 0 (lane clock), 1 (core) and 2 (ring)

Pass-through
------------

Every lane word, valid or not, leaves the east pins 8 lane cycles after it was
sampled at the west pins: a word sampled at rising edge ``t`` is on the outputs
from just after edge ``t+7`` until just after edge ``t+8``. ``out_data``,
``out_valid`` and ``out_chan`` equal ``in_data``, ``in_valid`` and ``in_chan``.
``out_mark`` is zero except on a valid word of an analysed channel that holds the
flag closing a frame of 16 octets or more. On that word bit 1 is set if the
frame was aborted, and bit 0 is set if it was not aborted and its FCS was wrong.
While the lane is in reset, ``out_valid`` and ``out_mark`` are zero and the
other outputs are undefined.

Records
-------

A record is transferred at a rising edge of ``clk_core`` on which ``rec_valid``
and ``rec_ready`` are both high. ``rec_valid`` and the fields stay unchanged
while ``rec_ready`` is low. The lane sends one record for each frame of 16
octets or more that closes on an analysed channel, in the order in which the
frames closed.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``rec_chan``
     - 4
     - channel tag, below ``CHANNELS``
   * - ``rec_class``
     - 2
     - 0 good, 1 FCS error, 2 abort, 3 giant
   * - ``rec_bin``
     - 3
     - length bin, 0 to 4
   * - ``rec_length``
     - 14
     - octets after destuffing, FCS included, saturated at 16383

Ring
----

The host sends ring words into ``ring_in_*``, at most one per ``clk_ring``
cycle. Each word passes the top's station, lanes 0 to 7 and an output register,
so it comes back on ``ring_out_*`` exactly 10 ``clk_ring`` cycles after it was
sampled. The station that owns ``addr`` acts on the word and sets ``ack``. On a
read it replaces ``data`` with the register's value. On a write it loads the
register and passes ``data`` on unchanged. A word whose address no station owns
returns with ``ack`` low and its data unchanged. ``ring_in_valid`` low is an idle
cycle, and no station acts on it.

Addresses: ``addr[15:12]`` is 0 for the top's station and ``8 + k`` for lane
``k``. ``addr[11:0]`` is the register number. A station owns every register
number of its station: a read of an unlisted number returns 0, and a write to
it or to a read-only register is ignored, in both cases with ``ack`` set.
Bits outside a register's fields read 0 and are ignored on a write.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Bits
     - Default
     - Meaning
   * - 0x000
     - ``TOP_INFO``
     - RO
     - [3:0] lanes, [11:8] ``CHANNELS``
     - 8, 12
     - sizes
   * - 0x001
     - ``CLOCK_SELECT``
     - RW
     - [7:0]
     - 0
     - bit k set selects ``clk_sonet`` for lane k
   * - 0x002
     - ``CLOCK_STATUS``
     - RO
     - [7:0], [15:8], [16]
     -
     - core branch enabled per lane, SONET branch enabled per lane, ``clk_sonet`` stopped
   * - 0x003
     - ``COUNTER_ADDR``
     - RW
     - [5:0] index, [7:6] bank, [10:8] lane
     - 0
     - a write starts a counter read
   * - 0x004
     - ``COUNTER_STATUS``
     - RO
     - [0] ready, [1] busy
     -
     - ready: ``COUNTER_LOW`` and ``COUNTER_HIGH`` hold the counter that the last write of ``COUNTER_ADDR`` named. busy: the counter units are in reset or clearing
   * - 0x005
     - ``COUNTER_LOW``
     - RO
     - [31:0]
     -
     - counter bits 31 to 0
   * - 0x006
     - ``COUNTER_HIGH``
     - RO
     - [31:0]
     -
     - counter bits 63 to 32 (octet counters read 0 above bit 45)

``CLOCK_STATUS`` and busy pass two ``clk_ring`` flops, so a read shows a change
at most 3 ``clk_ring`` cycles after it. Bit 16 is set at most 20 ``clk_core``
cycles after the last rising edge of ``clk_sonet`` and cleared at most 4
``clk_core`` cycles after its first. Busy is set at most 4 ``clk_core`` cycles
after ``rst_core_n`` falls and cleared at most 67 ``clk_core`` cycles after it
rises.

Counter banks and indices:

.. list-table::
   :header-rows: 1

   * - Bank
     - Counters
     - Index
     - Width
   * - 0
     - frames by class
     - ``4 * channel + class``
     - 64
   * - 1
     - frames by length bin
     - ``5 * channel + bin``
     - 64
   * - 2
     - octets of good frames and of the others
     - ``2 * channel + (class != good)``
     - 46

A counter wraps at its width. A read of an index that no record can reach
returns that word of the SRAM, which is zero after the clear. Bank 3, and bank 2
at an index of 32 or more, hold no counter and read 0. While ``ready`` is low,
``COUNTER_LOW`` and ``COUNTER_HIGH`` read 0. ``rst_ring_n`` abandons a pending
counter read and clears ready, and ``COUNTER_ADDR`` keeps its value. Power-on
acts as ``rst_ring_n``, so ready is 0 until the first read is answered.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Bits
     - Default
     - Meaning
   * - 0x000
     - ``LANE_INFO``
     - RO
     - [2:0] ``lane_id``, [11:8] ``CHANNELS``
     -
     - identity
   * - 0x001
     - ``GIANT_MAX``
     - RW
     - [13:0]
     - 1600
     - a frame of more octets is a giant
   * - 0x002 to 0x005
     - ``BIN_EDGE1`` to ``BIN_EDGE4``
     - RW
     - [13:0]
     - 64, 128, 512, 1024
     - the length bin is the number of edges at or below the length
   * - 0x006
     - ``SNAP_SELECT``
     - RW
     - [3:0]
     - 0
     - a write starts a snapshot of channel n's runt counter, or of the drop counter for 15
   * - 0x007
     - ``SNAP_STATUS``
     - RO
     - [0] ready, [1] configured
     -
     - ready: ``SNAP_DATA`` holds the snapshot that the last write of ``SNAP_SELECT`` asked for. configured: the lane holds a configuration copy taken since its last reset
   * - 0x008
     - ``SNAP_DATA``
     - RO
     - [31:0]
     - 0
     - the snapshot

Runt and drop counters are 32 bits and wrap. A runt is counted at most 8 lane
cycles after the word that closes it was sampled. A snapshot of a channel number
from ``CHANNELS`` to 14 reads 0. The count is taken on the lane's clock between
the ack of the ``SNAP_SELECT`` write and the rise of ready, which comes within
200 ns while the lane clock runs and the lane is out of reset. A request that
meets a lane reset is answered within 200 ns of the lane's release, with the
count taken after it. ``rst_ring_n`` abandons a pending snapshot and clears
ready, and ``SNAP_SELECT`` and ``SNAP_DATA`` keep their values.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Records of one counter on consecutive ``clk_core`` cycles
     - Each adds exactly once. The counter's value after the last is the sum of all of them.
   * - A counter read against a record that updates the same counter
     - Records have priority. The read takes a cycle without a record, at most ``16 * CHANNELS + 16`` core cycles after the request reaches the counter unit, and returns the value after every record that the unit took before that cycle, and none after.
   * - Two frames that close in one word
     - At most one of them has 16 octets or more. Each shorter one adds 1 to its channel's runt counter, and the longer one gives the record and the mark.
   * - Ring writes to a lane's configuration during traffic
     - The lane's clock uses the new value from a point within 400 ns of the write's ack. A frame is classified with one whole configuration, old or new, and which one is free.
   * - A write of ``COUNTER_ADDR`` or ``SNAP_SELECT`` while an earlier read is pending
     - The earlier read is abandoned. ``ready`` rises only for the last request.
   * - A write of ``COUNTER_ADDR`` while ``busy`` is set
     - The read waits for the clear to end and is then taken like any other read.
   * - ``rst_core_n`` after ``ready`` has risen
     - ``ready`` stays set, and ``COUNTER_LOW`` and ``COUNTER_HIGH`` keep the value that was read before the reset.
   * - A ring word in the first cycle after ``rst_ring_n`` ends
     - The ring leaves reset at the fourth ``clk_ring`` edge after the pin is released, and a word sampled there is handled normally. Words sampled while the reset is in force are lost.
   * - A clock change of lane k
     - Allowed only with lane k's input idle, as described in the plan's clock-switching section. Other lanes are unaffected. Frames open on the lane continue across the change.
   * - A record when the lane's record FIFO holds 8
     - The record is dropped and the drop counter adds 1. The record offered on ``rec_*`` is one of the 8 until it is taken, and its entry is free again for records that reach the FIFO four lane cycles after the transfer.
