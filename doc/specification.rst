Cannock-PMON specification
==========================

Cannock-PMON is an eight-lane performance monitor for packet-over-SONET
traffic between the framers and the switch fabric of an OTN switch. Each lane
passes its 16-octet words through unchanged at a fixed latency, finds the PPP
frames in them (HDLC-like framing), checks each frame's FCS-32, classifies it
and marks the word that closes a bad frame. One record per frame goes to the
top level, which keeps per-channel counters in SRAM and serves them, with the
configuration, over a daisy-chained register ring. The block is built in ASAP7
as a top level, ``pmon_top``, holding one hardened lane, ``pmon_lane``, placed
eight times. Ports and registers are in the interface note.

Frames
------

Each lane word carries a 4-bit channel tag. A word whose tag is below
``CHANNELS`` (12) belongs to that channel's byte stream, and the streams of the
channels are independent of each other. Words with a higher tag, and words with
``in_valid`` low, pass through and are not analysed.

Within a channel's stream:

- An octet 0x7E is a flag. Flags delimit frames.
- An octet 0x7D that is not itself escaped is an escape. It is removed, and
  the next octet is escaped: it is kept with bit 5 inverted (XOR 0x20). An
  escape can be the last octet of a word, and then escapes the first octet of
  the channel's next valid word.
- A flag that follows an escape is still a flag. It closes the frame as
  aborted.
- The octets of a frame are the kept octets between two flags, after escape
  removal, with the FCS. Their number is the frame's length, which saturates
  at 16383.
- A frame of length 0 (two adjacent flags, or a flag, an escape and a flag) is
  inter-frame fill and counts nowhere.
- A frame of length 1 to 15 is a runt. It adds 1 to its channel's runt counter,
  whatever its FCS or abort, and gives no record and no mark.
- A frame of length 16 or more gives one record and sets the mark.
- After a lane reset every channel hunts: it ignores octets until its first
  flag, which opens a frame.

The FCS-32 is that of PPP in HDLC-like framing (RFC 1662, section C.3): the
reflected polynomial 0xEDB88320, preset to 0xFFFFFFFF, over every octet of the
frame including the FCS. The frame's FCS is right when the result is 0xDEBB20E3.

A frame's class is, in this order: abort if its closing flag followed an
escape; giant if its length exceeds ``GIANT_MAX``; FCS error if its FCS is
wrong; good otherwise. Its length bin is the number of ``BIN_EDGE`` registers
whose value is at or below its length. The mark has bit 1 for an aborted frame
and bit 0 for a frame that was not aborted and whose FCS was wrong, so a giant
with a wrong FCS is marked.

Because a runt is shorter than a word, at most one frame of 16 octets or more
closes in a word, and a lane gives at most one record per lane cycle. A word
can close up to eight runts.

Counters
--------

The top keeps, for every lane and channel, 64-bit counters of frames by class
and by length bin, and 46-bit counters of the octets of good frames and of all
other frames of 16 octets or more. A record adds 1 to its class counter, 1 to
its length-bin counter and its length to one octet counter. Runt counters and
the record-drop counter are 32 bits and sit in the lane. Every counter wraps.

After ``rst_core_n`` the top clears all counters in SRAM, which takes 64
core cycles, and then counts. Records wait in the lanes' FIFOs meanwhile, and a
record that finds its FIFO full is dropped and counted in the lane's drop
counter.

Lane pipeline
-------------

The lane is a full-width strip. Words enter on the west edge and leave on the
east edge. The analysis pipeline runs alongside the pass-through registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Pass-through
     - Analysis
   * - L0
     - input register
     -
   * - L1
     -
     - flag and escape finder over 16 octets, escape carry and in-frame bit per channel
   * - L2
     -
     - keep mask, unescape, prefix count of kept octets, frame boundaries
   * - L3
     -
     - compaction of the closing segment and of the opening segment
   * - L4
     -
     - CRC data terms of both segments from a zero state, lengths, advance selects
   * - L5
     -
     - per-channel residue and length update, closing residue registered
   * - L6
     -
     - FCS compare, class, bin, runt count, record into the FIFO, mark
   * - L7
     - output register with the mark
     -

The closing segment of a word holds the kept octets before its first flag,
which continue the channel's open frame. The opening segment holds the kept
octets after its last flag, which start a new frame. Frames that lie between
two flags of one word are runts or fill, so they need no FCS. Both segments are
packed against the end of a 16-octet vector, with zeros before them, so that
their CRC data term from a zero state does not depend on their place in the
word.

The residue loop in L5 is the lane's critical path. For a word that continues
a frame it computes ``R' = A(n) R xor D``, where ``R`` is the channel's stored
residue, ``n`` the length of the closing segment (0 to 16), ``A(n)`` the advance
of the CRC state over ``n`` zero octets and ``D`` the data term. The seventeen
products ``A(n) R`` are formed in parallel and one is chosen by a one-hot select
that L4 has computed. A word of the same channel in the next cycle takes ``R'``
by a forwarding select ahead of the products. When the word opens a frame, the
stored residue becomes the opening segment's residue, ``A(m) 0xFFFFFFFF xor
D_open``, whose first term is a constant chosen by ``m``. The closing residue
is registered and compared with 0xDEBB20E3 in L6.

The escape carry and the in-frame bit are rewritten at the end of L1, so the
next word of a channel reads them from the context flops in the following
cycle. The residue and length are read from the contexts in L4. When the word
ahead, then in L5, belongs to the same channel, the register in front of the
products takes that word's result instead of the context. The opening residue
is complete at the end of L4, so the merge in L5 is a two-way select. L6 forms
the class and the bin from the configuration copy of its own cycle.

A word is analysed only when the lane is enabled as the word enters L1. The
lane is disabled from a lane reset until it holds a configuration copy. While
it is disabled, every channel hunts, and words already past L1 finish as usual.

The number of channel contexts, ``CHANNELS``, was set to 12 after the first
synthesis. The plan allowed 8 to 12 and sized the lane at about 21,000 cells.
With 10 contexts the lane synthesized to 17,821 cells, and with 12 to 18,754,
with the same placed slack (+47 ps at the slow corner), so 12 comes nearest.

Per-channel context sits in flops: escape carry, in-frame, residue (32 bits),
length (14 bits, saturating) and the runt counter.

Records pass through an asynchronous FIFO of 8 entries, written on ``clk_lane``
and read on ``clk_core``, inside the lane. The read side offers one record per
core cycle, from a registered output. The offered record keeps its entry until
the top takes it, so it is one of the 8.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - FAB
     - SONET
     - Shift
     - Setup and hold uncertainty
   * - ``clk_core``
     - 1.000 ns
     - 1.000 ns
     - 10 ns
     - 30 ps, 10 ps
   * - ``clk_sonet``
     - 3.215 ns
     - 3.215 ns
     - 10 ns
     - 100 ps, 10 ps
   * - ``clk_ring``
     - 10 ns
     - 10 ns
     - 10 ns
     - 300 ps, 10 ps
   * - lane clock
     - ``clk_core``
     - ``clk_sonet``
     - ``clk_core``
     - as its source

Each lane's clock comes from a glitch-free 2:1 mux at the top level
(``pmon_clock_mux``), placed in the channel above the lane's ``clk_lane`` pin.
Its select is bit k of ``CLOCK_SELECT``. The select is taken into each source
clock by two flops on the falling edge, and the two enables are cross-coupled
so that one branch is off before the other turns on. The gating uses AND2 and
OR2 cells of the kit, instantiated in the wrapper. ``test_mode`` forces the
``clk_core`` branch.

A clock-stop detector on ``clk_core`` watches a toggle flop on ``clk_sonet``.
When it has seen no change for 16 core cycles it reports ``clk_sonet`` stopped
in ``CLOCK_STATUS`` and clears both falling-edge flops of every SONET branch
asynchronously. The clock is then stopped, so the clear cannot shorten a pulse,
and a lane set to ``clk_core`` can switch even though ``clk_sonet`` has no
edges. Because both flops are cleared, only the first can go metastable when
the clear is released with ``clk_sonet`` running again. The detector and the
toggle flop are reset only at power-on, and the detector powers up in the
stopped state, so a lane clock cannot stick high through power-on on a board
whose ``clk_sonet`` is idle. Note that a ``clk_sonet`` that stops for longer
than 16 ns and restarts inside the detector's latency can give one short pulse
on SONET lanes, which must then be reset. After a longer stop the SONET
branches come back once the detector sees ``clk_sonet`` run, and the SONET lanes
continue where they stopped, open frames included. The first three rising
edges of ``clk_sonet`` after the restart do not reach those lanes, so words
sent on them are not sampled.

The mode SDCs hold only the dead branch's enable at 0: FAB holds the SONET
branch, SONET the core branch, and shift sets ``test_mode`` and ``scan_en``. No
clock is generated at the mux output, so lane registers belong to the source
clock in each mode.

All paths between a lane's own clock and ``clk_core`` or ``clk_ring`` are
crossings inside the lane (record FIFO, ring station, configuration copy), so
lanes in mixed settings need no mode of their own.

Clock switching
---------------

A lane changes clock with its input idle. The framer keeps ``in_valid`` low
from at least 10 lane cycles before the ring write of ``CLOCK_SELECT`` until
``CLOCK_STATUS`` shows the new branch enabled. The last valid word has then left
the east pins, so ``out_valid`` is low while the lane clock stops, which lasts
up to three cycles of each source clock. Frames open on the lane's channels
continue across the change, and no word is lost. The other lanes are not
affected. The enables change only while their own clock is low, so no high
pulse is cut. The switch test checks in a netlist simulation that no lane clock
high or low time falls under 500 ps. The switch timing test repeats this with
the routed delays, and there the 500 ps figure is not met. The clock path from
the pin to each lane delays a falling edge more than a rising one, so the
steady low phase of ``clk_core`` at the lane pins is under 500 ps before any
change (484.4 ps at the slow corner and 490.3 ps at the fast one, both at lane
1 on top-clearance). The high and low times of a 1 GHz clock add up to
1000 ps, so both reach 500 ps only where the path from the pin delays a rising
and a falling edge exactly alike. The miss stands in the sign-off pending
list. A second run of the same test takes each steady phase as the limit of
its level and shows that no change makes a phase shorter than the steady one.

Resets
------

Every reset is asserted and released asynchronously at the pins. In each
clock domain that uses it, it passes two flops of that clock on both edges, so
that no register sees a reset change inside its setup window. Functional flops
reset synchronously, because no ASAP7 scan flop has an asynchronous reset. In
test mode the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_core_n``
     - Resets the counter units and the top's core logic, and both sides of every lane's record FIFO, whose records are lost. The counters are cleared after it ends. Configuration, clock selects, runt counters and drop counters are kept.
   * - ``rst_lane_n``
     - Resets every lane's own clock domain: pass-through, analysis, contexts, runt and drop counters, and both sides of the record FIFO. Configuration and clock selects are kept, and so are the counters in SRAM.
   * - ``rst_sonet_n``
     - Acts as ``rst_lane_n`` on every lane whose ``CLOCK_SELECT`` bit is set, with its clock running. It does not reach the clock muxes or the clock-stop detector.
   * - ``rst_ring_n``
     - Clears the ring stages and every pending ring handshake (snapshots and counter reads). Configuration, clock selects and all counters are kept.
   * - all four together
     - Power-on: as each of them, and every configuration register and clock select takes its default.

Each reset must be held for at least 300 ns with the clocks that it reaches
running. That covers two synchronizer flops in every clock (30 ns on
``clk_ring``), the ten ring stages that carry the ring's reset and power-on
fields (100 ns), the record FIFO's handshake between its two sides, and a
counter read that was requested just before ``rst_ring_n`` and is answered
just after the station leaves reset (up to 274 ns with 12 channels). Power-on
needs all four resets asserted together for the same 300 ns. All four resets
are asserted together only for a power-on, for at least 300 ns. While two
resets are asserted, a third is asserted no sooner than 10 ns after the fourth
is released.

The top does not pass ``rst_sonet_n`` to a lane pin directly. For each lane a
flop on ``clk_ring`` is set while the synchronized ``rst_sonet_n`` is asserted
and the lane's ``CLOCK_SELECT`` bit is set, and it stays set for at least 30
ring cycles and until the synchronized reset is released. The lane's
``rst_lane_n`` pin is the top's ``rst_lane_n`` and the inverse of that flop, so a
lane never sees a reset pulse shorter than the minimum. A lane that is
switched to ``clk_sonet`` while ``rst_sonet_n`` is asserted is therefore reset,
and frames open on it are lost. The flop is set at most 4 ``clk_ring`` cycles
after ``rst_sonet_n`` falls, or after the select write when that comes later,
and is cleared at most 4 ``clk_ring`` cycles after the later of the pin's rise
and the end of the hold. A lane that is moved off ``clk_sonet`` while the flop
is set stays in reset until it clears.

Every port starts to take transfers a fixed number of its own cycles after its
reset pin is released, and the cycle before that is free:

.. list-table::
   :header-rows: 1

   * - Port
     - First cycle that is handled
   * - ring words after ``rst_ring_n``
     - the word sampled at the fourth ``clk_ring`` edge after the release; words at the first three may be lost
   * - lane words after ``rst_lane_n``
     - analysis starts once the configuration copy has arrived, within 300 ns of the release. The pass-through carries words from the fourth lane edge after the release
   * - records after ``rst_core_n``
     - ``rec_ready`` rises after the clear, 64 core cycles after the synchronized release

While a reset is being asserted, the port goes on taking transfers for up to
three cycles of its clock before it stops. At power-on from an unknown state
the clock selects take their defaults only when power-on has reached the top's
station, at most four ``clk_ring`` cycles after the resets are asserted, and a
lane's reset acts a few cycles after its clock runs. The lane outputs are
therefore free for the first 60 ns of power-on.

No port takes a transfer while the logic behind it is in reset: ``rec_ready``
is low while the counter unit is in reset or clearing, ``rec_valid`` is low while
the FIFO's read side is in reset, lane inputs are ignored and ``out_valid`` is low
while the lane is in reset, and ring words are lost while the ring is in reset.

The record FIFO is reset as one unit. Either of ``rst_lane_n`` and
``rst_core_n`` clears both pointers, and each side stays in reset until the
other side's reset has been released, so a reset of one side never replays or
loses entries unseen. Each side holds on the other side's own synchronized
reset, never on the other side's held reset, so the two cannot hold each other
in reset for good. A record that closes within four lane cycles of a FIFO
reset's assertion may be dropped and counted, or lost, and which is free.
Records that close while the write side is in reset are lost and are not
counted as drops. After ``rst_core_n`` alone, the write side takes records
again at most 30 ns after the pin is released. ``rst_lane_n`` reaches the read
side through a synchronizer on ``clk_core``, so after its assertion
``rec_valid`` can stay high for up to 4 lane cycles and 5 core cycles.

``rst_ring_n`` is synchronized once, at the top's station, and travels down the
ring as the registered ``reset`` field, so every station leaves reset in step
with the first word that can reach it. The top decodes power-on (all four
resets asserted together) and sends it down the ring as the ``init`` field.

Configuration copy
------------------

The configuration registers live in each lane's ring station on ``clk_ring``.
The lane's own clock works from a copy, which a four-phase handshake refreshes
without end: the ring side loads a transfer register and raises a request, the
lane side takes the copy and raises an acknowledge, and both then fall. A ring
write therefore reaches the lane within two rounds, under 400 ns, and a lane
reset or power-on restarts the handshake, after which the full configuration
is sent again. After a lane reset the lane does not analyse until
it holds a copy taken after the reset ended. The lane side leaves reset in the
acknowledged state, so the ring side drops its request and loads the transfer
register afresh before the lane takes its first copy. The transfer register is
loaded only while the request and the synchronized acknowledge are both low,
and it has no reset. The copy never waits on the host, so ``rst_ring_n`` leaves
it running, and only power-on restarts its ring side. ``SNAP_STATUS`` bit 1 is
the lane's own flag that it holds a copy, synchronized into ``clk_ring``. Every
copy equals the registers at one ``clk_ring`` edge, so a series of writes can
be seen part-way through.

Counter reads
-------------

A write of ``COUNTER_ADDR`` crosses into ``clk_core``. The named lane's counter
unit reads the counter in the next cycle without a record, through the same
forwarding path as a record, so it sees every update in flight. The value lands
in a snapshot register with a ready bit, which crosses back to ``clk_ring``. The
ring never waits on ``clk_core``. Each channel closes at most one frame of 16
octets or more in 17 of its octets, so at most ``16 * CHANNELS`` records arrive
back to back, and the read waits at most ``16 * CHANNELS + 16`` core cycles,
plus the 64-cycle clear when it meets ``rst_core_n``. A ring-side handshake
controller leaves reset waiting for the far acknowledge to be low, so an answer
to a request made before ``rst_ring_n`` is never taken as the answer to one made
after it.

Seen from the ring, ``COUNTER_STATUS`` shows ready at most ``16 * CHANNELS +
16`` core cycles and 5 ``clk_ring`` cycles after the top's station sampled the
write of ``COUNTER_ADDR``. The 5 ring cycles cover the station's register and
the crossings both ways.

Latency and throughput
----------------------

Latency is 8 lane cycles from west pin to east pin in both modes. Each lane
takes 16 octets per lane cycle and gives up to one record per lane cycle. The
counter units take one record per core cycle from each lane.

A record reaches its counter unit at most 16 lane cycles and 8 core cycles
after the word that closes its frame was sampled at the west pins, unless the
unit is in reset or clearing. A counter read therefore counts every frame that
closed at least that long before its request reached the unit, and a lane
reset loses no record of a frame that closed that long before the reset.

Targets
-------

Beside the limits that the sign-off tool holds at each level, the block must
meet the targets below on the routed layouts of both levels. The project's own
checks measure them (``make targets``), and ``make signoff`` runs those checks
after the sign-off runs of the lane and the top.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Lane latency, west pins to east pins
     - at most 10 lane cycles, the same in FAB and SONET
   * - ``clk_core`` skew and insertion
     - skew at most 80 ps, insertion 350 ps to match the neighbours
   * - Skew and insertion of each lane clock
     - skew at most 100 ps, insertion 600 ps to match the neighbours in FAB and SONET
   * - Every register on ``clk_core`` in FAB, top and lanes together, slow corner
     - insertion at most 350 ps, spread at most 80 ps
   * - Every register on ``clk_sonet`` in SONET, top and lanes together, slow corner
     - insertion at most 600 ps
   * - Port registers against their level's mean clock arrival
     - within 80% of sign-off's port window of 5% of the period (40 ps at 1 ns, 128 ps at 3.215 ns, 400 ps at 10 ns)
   * - SLVT cells of each level
     - at most 35% of its logic cells
   * - Utilization of the lane strip and of the top strip at the floorplan
     - 52% and 54%, each within one point below
   * - Height of each channel between strips
     - at most 10 um
   * - Static IR drop of each rail, top and lane added
     - at most 3% (2% at the top, 1% in the lane)
   * - Flat setup and hold slack
     - not negative

Unless a row says otherwise, a target holds in every mode (FAB, SONET, shift)
at the slow and the fast corner. The plan split the ``clk_core`` insertion into
150 ps in the lane and 180 ps at the top, 330 ps in all. That split is
withdrawn: on top-spine the pin, trunk, spine, tap and mux gates alone took
212 ps to lane 7's clock pin at the slow corner, mostly in wire over the
255 um from the pins, and the lane's tree 142 ps behind it. Each mode's lane
clock is now held over every register of that clock, so that the top's mean
arrival is a true reference for the lane ports. The port budgets count from
the register nearest that mean which the clock reaches on a rising edge, so
for ``clk_sonet``, whose mux flops take an inverted clock, it is one of the
top's three other registers (the integration notes, section Port budgets). The
figures are read as follows.

- Latency is the smallest number of registers on a path from an ``in_*`` pin
  to an ``out_*`` pin of the lane's final netlist, with ``scan_en`` low. Every
  east pin must give the same count, so the mark leaves with its word. Longer
  paths run through the channel contexts and carry earlier words. Every
  register on these paths must hang on ``clk_lane``, which carries
  ``clk_core`` in FAB and ``clk_sonet`` in SONET, and the top must add no
  register between its lane ports and the lane pins.
- Skew and insertion come from flat timing of the top with every lane as its
  own netlist, with each level's extracted parasitics, and with the clocks
  propagated from the top's pins. Insertion is the late latency of a
  register's active edge, 5% derate included, and skew is the spread of those
  latencies over the registers of one tree. The ``clk_core`` tree holds the
  top's ``clk_core`` registers and those on each lane's ``clk_core`` pin. A
  lane clock holds the registers on that lane's ``clk_lane`` pin. Register
  files count as macros, not registers.
- A tree's insertion is that of its latest register. At the slow corner it
  must match the neighbours' trees, so it lies at its figure or at most one
  skew figure under it (``clk_core`` in every mode, each lane clock in FAB and
  SONET). At the fast corner and for the lane clocks in shift the figure is a
  ceiling. The lane clocks miss this target, because they are built to the
  ``clk_core`` insertion. In FAB a lane clock is ``clk_core``, and every
  register of a clock is balanced to one insertion for the top's port
  reference, so 500 to 600 ps in FAB would put the lane registers 150 to
  250 ps behind the top's ``clk_core`` registers. The miss stands in the
  sign-off pending list.
- Port registers capture from a data input or launch to an output. Clock
  inputs, resets and the static test inputs are left out. For the lane the
  mean is taken over all lane registers of the clock, with the lane timed
  alone. For the top it is taken over the top's own registers, as in the top's
  sign-off run, and the port registers include the lane registers that the
  top's ports reach in flat timing.
- Utilization is a design point, not a ceiling. It is judged as the
  floorplan sizes the strips: the logic cells of the floorplan database, after
  the scan swap and before placement, plus the macros, over the region's area.
  Taps and fill are left out. The lane strip is the lane's core. The top strip
  starts one lane pitch above the bottom of lane 0 and ends at the top edge of
  the die. The routed utilization of every region (cells and taps over its
  area) is reported beside it without a limit, and so are the channels, the
  west and east columns and the margin under lane 7. The release misses the
  design point (48.1% in the lane strip and 43.9% in the top strip, release
  1.7), because the outline was fixed at RTL freeze from the routed areas of
  lane-signoff and top-spine, which held more cells than the release. The miss
  stands in the sign-off pending list.
- The IR drop of a rail is the sum of the static drops that the two levels'
  whole sign-off runs report for it.
- Flat slack is read with the top's mode SDC. In FAB and shift a lane clock is
  ``clk_core``, so the crossings inside a lane between ``clk_lane`` and
  ``clk_core`` are timed there as paths of one clock.
